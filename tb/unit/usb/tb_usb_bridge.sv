// USB bridge against an FT232H synchronous FIFO model, a register responder and a descriptor sink
`timescale 1ns/1ps

module tb_usb_bridge;

  import gdg_pkg::*;

  int passed = 0;
  int failed = 0;
  bit corrupt = 0;

  task automatic check(input string name, input logic [31:0] got, input logic [31:0] expected);
    logic [31:0] want;
    want = corrupt ? ~expected : expected;
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got 0x%08h, expected 0x%08h", name, got, want);
    end
  endtask

  // clocks with drift
  logic usb_clk = 1'b0;
  logic core_clk = 1'b0;
  realtime usb_half = 8.333;
  realtime core_half = 10.0;

  bit usb_stopped = 1'b0;

  initial forever begin
    #(usb_half);
    if (!usb_stopped) usb_clk = ~usb_clk;
  end
  initial forever #(core_half) core_clk = ~core_clk;

  // Both clocks wander by up to 0.5% every 1.5 us so that the crossings see every phase.
  initial forever begin
    #1500;
    usb_half  = 8.333 * (1.0 + (real'($urandom % 101) - 50.0) / 10000.0);
    core_half = 10.0 * (1.0 + (real'($urandom % 101) - 50.0) / 10000.0);
  end

  // resets
  logic usb_rst = 1'b0;
  logic core_rst;
  logic core_por = 1'b0;
  logic core_reset_request;
  int   core_reset_count = 0;
  int   core_reset_left = 0;

  // CORE_RESET stretched to 64 core cycles, as the reset controller does
  always @(posedge core_clk) begin
    if (core_por) core_reset_left = 0;
    else if (core_reset_request) begin
      core_reset_left = 64;
      core_reset_count++;
    end else if (core_reset_left > 0) core_reset_left--;
  end

  assign core_rst = core_por | (core_reset_left > 0);

  // housekeeping tick, one core cycle in 50 as from the divider
  logic hk_tick = 1'b0;
  int   hk_count = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      hk_count = 0;
      hk_tick <= 1'b0;
    end else begin
      hk_count = (hk_count + 1) % 50;
      hk_tick <= hk_count == 0;
    end
  end

  // pins
  wire  [7:0] usb_data;
  logic       usb_data_oe;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;

  // register bus and descriptor port
  logic        reg_valid;
  logic        reg_ready = 1'b0;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_rvalid = 1'b0;
  logic [31:0] reg_rdata = 32'd0;
  logic        desc_valid;
  logic        desc_ready = 1'b0;
  logic [31:0] desc_data;
  logic        desc_last;
  logic [3:0]  req_free = 4'd8;
  logic [15:0] cmd_dropped;

  gdg_usb_bridge dut (
    .usb_clk, .usb_rst, .core_clk, .core_rst, .hk_tick,
    .usb_data, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata,
    .desc_valid, .desc_ready, .desc_data, .desc_last, .req_free,
    .core_reset_request, .post_rejected_count(), .cmd_dropped_count(cmd_dropped));

  // Core cycle of the last byte the decoder took and of the last drop it counted. The
  // count is sampled before its own edge updates it, so a drop is seen a cycle late.
  longint core_cycle = 0;
  longint last_take = 0;
  longint last_drop = 0;
  longint take_gap = 0;
  logic [15:0] dropped_before = 16'd0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (dut.command_valid && dut.command_ready) begin
      take_gap  = core_cycle - last_take;
      last_take = core_cycle;
    end
    if (cmd_dropped > dropped_before) last_drop = core_cycle - 1;
    dropped_before = cmd_dropped;
  end

  // FT232H byte buffers, host side
  logic [7:0] to_device [0:65535];
  logic [7:0] to_host [0:65535];
  int to_device_wr = 0;
  int to_device_rd = 0;
  int to_host_wr = 0;
  int to_host_rd = 0;

  int rxf_gap = 20;
  int txe_gap = 20;
  int pin_errors = 0;
  int bytes_lost = 0;
  int rxf_under_strobe = 0;
  int txe_under_strobe = 0;
  int turnarounds = 0;
  bit last_was_write = 1'b0;
  bit oe_was_low = 1'b0;

  // TXE# held high from the first edge that offers reply byte txe_hold_from on, as by a
  // host that leaves its replies unread, and TXE# let low for the edge after every
  // refusal
  bit txe_hold = 1'b0;
  bit hold_started = 1'b0;
  int txe_hold_from = 0;
  int hold_refusals = 0;
  bit txe_low_after_refusal = 1'b0;

  // A refused reply byte that WR# gives up must be the next byte written.
  bit         refused = 1'b0;
  logic [7:0] refused_byte;
  bit         byte_set_aside = 1'b0;
  logic [7:0] set_aside_byte;
  bit         read_while_aside = 1'b0;
  int set_aside_count = 0;
  int reads_while_aside = 0;
  int set_aside_errors = 0;
  int refusals_without_room = 0;

  task automatic pin_error(input string what);
    pin_errors++;
    if (pin_errors <= 5) $display("pin protocol at %0t: %s", $realtime, what);
  endtask

  // FT232H model
  // We decide on the levels seen at the edge, then change the flags and the bus 1 ns
  // later, which stands in for the chip's output delay.
  assign usb_data    = !usb_oe_n ? to_device[to_device_rd[15:0]] : 8'hzz;
  assign usb_data_oe = dut.io.data_oe_q;

  always @(posedge usb_clk) begin : ft232h
    bit read_taken;
    bit write_taken;
    logic [7:0] written;

    read_taken  = !usb_rd_n && !usb_rxf_n;
    write_taken = !usb_wr_n && !usb_txe_n;
    written     = usb_data;

    if (!usb_rst) begin
      if (!usb_rd_n && !oe_was_low) pin_error("RD# low without OE# low a cycle before");
      if (!usb_oe_n && usb_data_oe) pin_error("FPGA drives the bus while OE# is low");
      if (!usb_wr_n && !usb_data_oe) pin_error("WR# low with the bus released");
      if (!usb_wr_n && !usb_rd_n) pin_error("RD# and WR# both low");
    end
    oe_was_low = !usb_oe_n && !usb_rst;
    if (!usb_rst && !usb_rd_n && usb_rxf_n) rxf_under_strobe++;
    if (!usb_rst && !usb_wr_n && usb_txe_n) txe_under_strobe++;
    if (!usb_rst && !usb_oe_n && last_was_write) turnarounds++;
    if (!usb_wr_n) last_was_write = 1'b1;
    else if (!usb_oe_n) last_was_write = 1'b0;

    // refused bytes given up and written later
    if (usb_rst) begin
      refused = 1'b0;
      byte_set_aside = 1'b0;
    end else begin
      if (refused && usb_wr_n) begin
        set_aside_count++;
        if (!byte_set_aside) begin
          byte_set_aside = 1'b1;
          set_aside_byte = refused_byte;
          read_while_aside = 1'b0;
        end else if (refused_byte !== set_aside_byte) set_aside_errors++;
      end
      if (byte_set_aside && read_taken && !read_while_aside) begin
        read_while_aside = 1'b1;
        reads_while_aside++;
      end
      if (byte_set_aside && write_taken) begin
        if (written !== set_aside_byte) set_aside_errors++;
        byte_set_aside = 1'b0;
      end
      refused = !usb_wr_n && usb_txe_n;
      refused_byte = usb_data;
      if (refused && hold_started) hold_refusals++;
      if (refused && !dut.pins.usb_rxf_n_q && !dut.pins.room) refusals_without_room++;
    end

    // a byte read from the FT232H must find room in the crossing
    if (dut.host_valid && !dut.skid.wr_ready) bytes_lost++;

    #1;
    if (read_taken) to_device_rd++;
    if (write_taken) begin
      to_host[to_host_wr[15:0]] = written;
      to_host_wr++;
    end
    usb_rxf_n = !(to_device_rd != to_device_wr && ($urandom % 100) >= rxf_gap);
    usb_txe_n = !(($urandom % 100) >= txe_gap);
    if (txe_low_after_refusal && refused) usb_txe_n = 1'b0;
    if (txe_hold && to_host_wr >= txe_hold_from && (!usb_wr_n || hold_started)) begin
      usb_txe_n = 1'b1;
      hold_started = 1'b1;
    end
  end

  // register responder
  // One access is open at a time, as in the register block, and a read answers
  // between 1 and read_latency_max cycles after it was taken.
  bit          log_write [0:4095];
  logic [15:0] log_addr [0:4095];
  logic [31:0] log_data [0:4095];
  int log_count = 0;
  int read_latency_max = 6;
  int ready_percent = 70;
  int read_wait = -1;
  int bus_errors = 0;
  bit          held_valid = 1'b0;
  bit          held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  always @(posedge core_clk) begin
    if (core_rst) begin
      reg_ready  <= 1'b0;
      reg_rvalid <= 1'b0;
      read_wait  = -1;
      held_valid = 1'b0;
    end else begin
      reg_rvalid <= 1'b0;

      // valid must hold its payload until taken
      if (held_valid) begin
        if (!reg_valid) bus_errors++;
        else if (reg_write !== held_write || reg_addr !== held_addr ||
                 (reg_write && reg_wdata !== held_wdata)) bus_errors++;
      end
      held_valid = reg_valid && !reg_ready;
      held_write = reg_write;
      held_addr  = reg_addr;
      held_wdata = reg_wdata;

      if (reg_valid && reg_ready) begin
        log_write[log_count] = reg_write;
        log_addr[log_count]  = reg_addr;
        log_data[log_count]  = reg_write ? reg_wdata : $urandom;
        if (!reg_write) read_wait = $urandom % read_latency_max;
        log_count++;
      end

      if (read_wait == 0) begin
        reg_rvalid <= 1'b1;
        reg_rdata  <= log_data[log_count - 1];
      end
      if (read_wait >= 0) read_wait--;

      reg_ready <= read_wait < 0 && !(reg_valid && reg_ready && !reg_write) &&
                   ($urandom % 100) < ready_percent;
    end
  end

  // descriptor sink
  logic [31:0] desc_got [0:4095];
  int desc_words = 0;
  int desc_done = 0;
  int desc_errors = 0;
  int desc_ready_percent = 80;
  bit in_descriptor = 1'b0;
  int word_in_descriptor = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      desc_ready <= 1'b0;
      in_descriptor = 1'b0;
      word_in_descriptor = 0;
    end else begin
      if (in_descriptor && !desc_valid) begin
        desc_errors++;
        $display("descriptor cut after %0d words at %0t", word_in_descriptor, $realtime);
        in_descriptor = 1'b0;
        word_in_descriptor = 0;
      end
      if (desc_valid && desc_ready) begin
        desc_got[desc_words % 4096] = desc_data;
        desc_words++;
        if (desc_last !== (word_in_descriptor == DESC_WORDS - 1)) desc_errors++;
        if (desc_last) begin
          desc_done++;
          in_descriptor = 1'b0;
          word_in_descriptor = 0;
        end else begin
          in_descriptor = 1'b1;
          word_in_descriptor++;
        end
      end
      desc_ready <= ($urandom % 100) < desc_ready_percent;
    end
  end

  // expected traffic
  // A reply byte is either a literal or byte `shift` of the data of access number
  // `value` in the responder log, which is known only once the read has been taken.
  bit          expect_write [0:4095];
  logic [15:0] expect_addr [0:4095];
  logic [31:0] expect_data [0:4095];
  int expect_count = 0;
  bit          reply_from_log [0:65535];
  int          reply_value [0:65535];
  int          reply_shift [0:65535];
  int reply_count = 0;
  logic [31:0] expect_desc [0:4095];
  int expect_desc_words = 0;
  int log_base = 0;
  int reply_base = 0;
  int desc_base = 0;

  // bytes held back by the host and sent later in pieces
  bit         staging = 1'b0;
  logic [7:0] staged [0:4095];
  int staged_count = 0;
  int staged_sent = 0;

  task automatic put(input logic [7:0] value);
    if (staging) begin
      staged[staged_count] = value;
      staged_count++;
    end else begin
      to_device[to_device_wr[15:0]] = value;
      to_device_wr++;
    end
  endtask

  task automatic send_staged(input int count);
    for (int i = 0; i < count && staged_sent < staged_count; i++) begin
      to_device[to_device_wr[15:0]] = staged[staged_sent];
      to_device_wr++;
      staged_sent++;
    end
  endtask

  task automatic put16(input logic [15:0] value);
    put(value[7:0]);
    put(value[15:8]);
  endtask

  task automatic put32(input logic [31:0] value);
    for (int i = 0; i < 4; i++) put(value[8*i +: 8]);
  endtask

  task automatic expect_access(input bit write, input logic [15:0] addr, input logic [31:0] data);
    expect_write[expect_count] = write;
    expect_addr[expect_count]  = addr;
    expect_data[expect_count]  = data;
    expect_count++;
  endtask

  task automatic expect_literal(input logic [7:0] value);
    reply_from_log[reply_count] = 1'b0;
    reply_value[reply_count] = int'(value);
    reply_count++;
  endtask

  task automatic expect_read_word(input int access);
    for (int i = 0; i < 4; i++) begin
      reply_from_log[reply_count] = 1'b1;
      reply_value[reply_count] = access;
      reply_shift[reply_count] = 8 * i;
      reply_count++;
    end
  endtask

  // host commands
  task automatic command_write(input logic [15:0] addr, input logic [31:0] data);
    put(8'h01);
    put16(addr);
    put32(data);
    expect_access(1'b1, addr, data);
  endtask

  task automatic command_read(input logic [15:0] addr);
    put(8'h02);
    put16(addr);
    expect_literal(8'hA2);
    expect_read_word(expect_count);
    expect_access(1'b0, addr, 32'd0);
  endtask

  task automatic command_write_burst(input logic [15:0] addr, input int count);
    logic [31:0] data;
    put(8'h03);
    put16(addr);
    put16(16'(count - 1));
    for (int i = 0; i < count; i++) begin
      data = $urandom;
      put32(data);
      expect_access(1'b1, addr, data);
    end
  endtask

  task automatic command_read_burst(input logic [15:0] addr, input int count);
    put(8'h04);
    put16(addr);
    put16(16'(count - 1));
    expect_literal(8'hA4);
    for (int i = 0; i < count; i++) begin
      expect_read_word(expect_count);
      expect_access(1'b0, addr, 32'd0);
    end
  endtask

  task automatic command_post(input bit accepted);
    logic [31:0] data;
    put(8'h05);
    for (int i = 0; i < DESC_WORDS; i++) begin
      data = {8'(i), 24'($urandom)};
      put32(data);
      if (accepted) begin
        expect_desc[expect_desc_words % 4096] = data;
        expect_desc_words++;
      end
    end
    expect_literal(8'hA5);
    expect_literal(accepted ? 8'h00 : 8'h01);
  endtask

  task automatic command_core_reset();
    put(8'h06);
  endtask

  task automatic command_random();
    logic [15:0] addr;
    addr = 16'($urandom) & 16'hFFFC;
    case ($urandom % 5)
      0: command_write(addr, $urandom);
      1: command_read(addr);
      2: command_write_burst(addr, 1 + $urandom % 6);
      3: command_read_burst(addr, 1 + $urandom % 6);
      default: put(8'h07 + 8'($urandom % 8'hF0));
    endcase
  endtask

  // wait for the bridge to finish everything expected, then compare
  task automatic settle(input string name);
    int cycles;
    logic [7:0] want;
    cycles = 0;
    while ((log_count - log_base != expect_count || to_host_wr - reply_base < reply_count ||
            desc_words - desc_base < expect_desc_words || to_device_rd != to_device_wr) &&
           cycles < 200000) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (200) @(posedge core_clk);
    check({name, ": finished in time"}, 32'(cycles < 200000), 32'd1);
    check({name, ": register accesses"}, 32'(log_count - log_base), 32'(expect_count));
    for (int i = 0; i < expect_count && log_base + i < log_count; i++) begin
      check($sformatf("%s: access %0d kind", name, i), 32'(log_write[log_base + i]),
            32'(expect_write[i]));
      check($sformatf("%s: access %0d address", name, i), 32'(log_addr[log_base + i]),
            32'(expect_addr[i]));
      if (expect_write[i])
        check($sformatf("%s: access %0d data", name, i), log_data[log_base + i], expect_data[i]);
    end
    check({name, ": reply bytes"}, 32'(to_host_wr - reply_base), 32'(reply_count));
    for (int i = 0; i < reply_count && reply_base + i < to_host_wr; i++) begin
      if (reply_from_log[i]) want = 8'(log_data[log_base + reply_value[i]] >> reply_shift[i]);
      else                   want = 8'(reply_value[i]);
      check($sformatf("%s: reply byte %0d", name, i), 32'(to_host[(reply_base + i) % 65536]),
            32'(want));
    end
    check({name, ": descriptor words"}, 32'(desc_words - desc_base), 32'(expect_desc_words));
    for (int i = 0; i < expect_desc_words && desc_base + i < desc_words; i++) begin
      if (desc_got[(desc_base + i) % 4096] !== expect_desc[i % 4096]) begin
        check($sformatf("%s: descriptor word %0d", name, i), desc_got[(desc_base + i) % 4096],
              expect_desc[i % 4096]);
        break;
      end
    end
    check({name, ": descriptor stream"}, 32'(desc_errors), 32'd0);
    check({name, ": register bus handshake"}, 32'(bus_errors), 32'd0);
    check({name, ": FT232H pins"}, 32'(pin_errors), 32'd0);
    check({name, ": host bytes lost at the crossing"}, 32'(bytes_lost), 32'd0);
    check({name, ": refused byte written next"}, 32'(set_aside_errors), 32'd0);
    start_next();
  endtask

  task automatic start_next();
    log_base = log_count;
    reply_base = to_host_wr;
    desc_base = desc_words;
    expect_count = 0;
    reply_count = 0;
    expect_desc_words = 0;
    desc_errors = 0;
    bus_errors = 0;
    pin_errors = 0;
    bytes_lost = 0;
    set_aside_errors = 0;
  endtask

  // USB reset of a few cycles, with the host dropping what it had not sent
  task automatic usb_reset(input bit purge);
    @(posedge usb_clk);
    #2;
    if (purge) to_device_wr = to_device_rd;
    usb_rst = 1'b1;
    repeat (8) @(posedge usb_clk);
    #1 usb_rst = 1'b0;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // every byte sent so far has reached the decoder
  task automatic wait_taken();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge core_clk);
      quiet = to_device_rd == to_device_wr && !dut.skid_valid && !dut.command_valid ? quiet + 1 : 0;
    end
  endtask

  // hold the next byte back until the decoder has waited `cycles` since its last one
  task automatic wait_gap(input longint cycles);
    wait_taken();
    while (core_cycle - last_take < cycles) @(posedge core_clk);
  endtask

  // The timeout drops a command between 999 and 1,000 us after its last byte, which
  // is 49,951 to 50,000 core cycles, since the bench's clocks drift.
  task automatic expect_drop(input string name, input logic [15:0] count);
    longint gap;
    wait_taken();
    while (cmd_dropped == dropped_before && core_cycle - last_take < 55000) @(posedge core_clk);
    wait_core(2);
    gap = last_drop - last_take;
    check({name, ": dropped"}, 32'(cmd_dropped), 32'(count));
    check({name, ": dropped 999 to 1,000 us after the last byte"}, 32'(gap >= 49951 && gap <= 50000), 32'd1);
    $display("%s: dropped %0d core cycles after the last byte", name, gap);
  endtask

  // The host's way back into step: send nothing for 2 ms, so that a cut command is
  // dropped, then discard replies until none has come for 1 ms.
  task automatic resynchronize();
    int quiet;
    wait_core(100000);
    quiet = 0;
    while (quiet < 50000) begin
      int seen;
      seen = to_host_wr;
      @(posedge core_clk);
      quiet = to_host_wr == seen ? quiet + 1 : 0;
    end
    start_next();
  endtask

  // TXE# refuses reply byte `taken` of this step and everything after it
  task automatic hold_replies(input int taken);
    txe_hold_from = reply_base + taken;
    hold_refusals = 0;
    hold_started = 1'b0;
    txe_hold = 1'b1;
  endtask

  // wait for the first reply byte that the hold refuses
  task automatic wait_refusal(input string name);
    int cycles;
    cycles = 0;
    while (hold_refusals == 0 && cycles < 20000) begin
      @(posedge usb_clk);
      cycles++;
    end
    check({name, ": reply byte refused by the hold"}, 32'(hold_refusals > 0), 32'd1);
  endtask

  // The host stops taking replies after `taken` bytes, sends the staged bytes in pieces
  // of `size` 100 us apart, the first of them before the hold, and takes replies again
  // 1.5 ms after the first refusal. Everything staged must be done during the hold.
  task automatic pieces_behind_held_reply(input string name, input int taken, input int size);
    logic [15:0] dropped_at_start;
    int aside_at_start;
    longint hold_start;
    dropped_at_start = cmd_dropped;
    aside_at_start = set_aside_count;
    hold_replies(taken);
    send_staged(size);
    wait_refusal(name);
    hold_start = core_cycle;
    while (staged_sent < staged_count) begin
      wait_core(5000);
      send_staged(size);
    end
    while (core_cycle - hold_start < 75000) @(posedge core_clk);
    check({name, ": register accesses made during the hold"}, 32'(log_count - log_base), 32'(expect_count));
    check({name, ": descriptor words during the hold"}, 32'(desc_words - desc_base), 32'(expect_desc_words));
    check({name, ": host bytes read during the hold"}, 32'(to_device_wr - to_device_rd), 32'd0);
    check({name, ": reply bytes at the host during the hold"}, 32'(to_host_wr - reply_base), 32'(taken));
    check({name, ": CMD_DROPPED unchanged"}, 32'(cmd_dropped), 32'(dropped_at_start));
    check({name, ": refused byte set aside"}, 32'(set_aside_count > aside_at_start), 32'd1);
    $display("%s: %0d refused bytes set aside", name, set_aside_count - aside_at_start);
    txe_hold = 1'b0;
    settle(name);
    staged_count = 0;
    staged_sent = 0;
  endtask

  // watchdog
  initial begin
    #40ms;
    failed++;
    $display("FAIL watchdog: testbench did not finish");
    $display("usb_bridge: %0d passed, %0d failed", passed, failed);
    $fatal(1, "usb bridge testbench hung");
  end

  initial begin : host
    int words_before;
    int cycles;

    if ($test$plusargs("corrupt")) corrupt = 1'b1;

    // power-up, with a reset edge so that every asynchronous reset fires
    #1;
    core_por = 1'b1;
    usb_rst = 1'b1;
    repeat (10) @(posedge core_clk);
    #1 core_por = 1'b0;
    repeat (4) @(posedge usb_clk);
    #1 usb_rst = 1'b0;
    wait_core(50);

    // each command, byte order of every field
    command_write(16'h1234, 32'hA1B2_C3D4);
    command_read(16'h5678);
    settle("write and read");

    command_write_burst(16'h0408, 5);
    command_read_burst(16'h0410, 6);
    settle("bursts");

    command_post(1'b1);
    settle("post, queue free");

    req_free = 4'd0;
    command_post(1'b0);
    settle("post, queue full");
    req_free = 4'd3;

    // long bursts against a slow host
    txe_gap = 70;
    command_write_burst(16'h0504, 120);
    command_read_burst(16'h0504, 120);
    settle("long bursts");
    txe_gap = 20;

    // two posts back to back behind a slow request queue
    desc_ready_percent = 20;
    command_post(1'b1);
    command_post(1'b1);
    command_read(16'h0020);
    settle("posts back to back");
    desc_ready_percent = 80;

    // unknown bytes between commands
    put(8'h00);
    put(8'h07);
    put(8'hA2);
    put(8'hFF);
    command_read(16'h0000);
    put(8'h80);
    command_write(16'h0008, 32'h0102_0304);
    settle("unknown command bytes");

    // random mix with flags dropping often
    rxf_gap = 50;
    txe_gap = 50;
    read_latency_max = 12;
    ready_percent = 40;
    for (int i = 0; i < 60; i++) command_random();
    command_post(1'b1);
    for (int i = 0; i < 20; i++) command_random();
    settle("random commands, busy flags");

    rxf_gap = 0;
    txe_gap = 0;
    ready_percent = 100;
    read_latency_max = 1;
    for (int i = 0; i < 40; i++) command_random();
    settle("random commands, free flags");
    rxf_gap = 20;
    txe_gap = 20;
    ready_percent = 70;
    read_latency_max = 6;

    // core reset from the host, then a read in the same stream
    begin : core_reset_case
      int resets_before;
      resets_before = core_reset_count;
      command_core_reset();
      wait_core(400);
      check("core reset pulse", 32'(core_reset_count - resets_before), 32'd1);
      command_read(16'h0000);
      settle("read after core reset");
    end

    command_core_reset();
    command_read(16'h0004);
    settle("read right behind CORE_RESET");

    // CORE_RESET behind a READ_BURST whose reply backs up while the host does not
    // read for 1.5 ms: the reset waits for the reply crossing to empty, every reply
    // byte reaches the host, and no command is dropped meanwhile.
    begin : reply_delivered
      int resets_before;
      txe_gap = 100;
      resets_before = core_reset_count;
      command_read_burst(16'h0008, 8);
      command_core_reset();
      command_read(16'h0004);
      wait_core(75000);
      check("CORE_RESET waits while reply bytes are in the crossing", 32'(core_reset_count - resets_before), 32'd0);
      check("no command dropped while the reply backs up", 32'(cmd_dropped), 32'd0);
      txe_gap = 20;
      cycles = 0;
      while (core_reset_count == resets_before && cycles < 10000) begin
        @(posedge core_clk);
        cycles++;
      end
      check("CORE_RESET taken once the reply has left the crossing", 32'(core_reset_count - resets_before), 32'd1);
      check("reply bytes sent before the core reset", 32'(to_host_wr - reply_base >= 8 * 4 + 1 - 2), 32'd1);
      settle("every reply byte delivered across CORE_RESET");
    end

    // USB reset in the middle of a post
    put(8'h05);
    for (int i = 0; i < 100; i++) put32($urandom);
    cycles = 0;
    while (to_device_rd < to_device_wr - 300 && cycles < 10000) begin
      @(posedge usb_clk);
      cycles++;
    end
    usb_reset(1'b1);
    wait_core(100);
    start_next();
    command_post(1'b1);
    settle("post after a USB reset cut one");

    // USB reset in the middle of a read reply
    txe_gap = 90;
    command_read(16'h0030);
    cycles = 0;
    while (to_host_wr - reply_base < 2 && cycles < 10000) begin
      @(posedge usb_clk);
      cycles++;
    end
    usb_reset(1'b1);
    txe_gap = 20;
    wait_core(100);
    start_next();
    wait_core(200);
    check("no reply bytes after the USB reset", 32'(to_host_wr - reply_base), 32'd0);
    command_read(16'h0034);
    settle("read after a USB reset cut a reply");

    // descriptor stream across a USB reset
    desc_ready_percent = 5;
    command_post(1'b1);
    words_before = desc_words;
    cycles = 0;
    while (desc_words - words_before < 20 && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    usb_reset(1'b0);
    reply_count = 0;
    cycles = 0;
    while (desc_words - desc_base < DESC_WORDS && cycles < 100000) begin
      @(posedge core_clk);
      cycles++;
    end
    desc_ready_percent = 80;
    reply_base = to_host_wr;
    settle("descriptor stream across a USB reset");

    // access in the first cycles after a USB reset ends
    @(posedge usb_clk);
    #2 usb_rst = 1'b1;
    to_device_wr = to_device_rd;
    command_read(16'h0100);
    repeat (8) @(posedge usb_clk);
    #1 usb_rst = 1'b0;
    settle("read queued across a USB reset");

    // USB reset in the middle of a post, reset held in the core domain as well
    put(8'h05);
    for (int i = 0; i < 50; i++) put32($urandom);
    cycles = 0;
    while (to_device_rd < to_device_wr - 50 && cycles < 10000) begin
      @(posedge usb_clk);
      cycles++;
    end
    usb_reset(1'b1);
    wait_core(100);
    start_next();
    command_read(16'h0020);
    command_post(1'b1);
    command_read(16'h0024);
    settle("commands after a cut post");

    // Commands cut short and finished at once with 0x00 filler: the zeros are taken as
    // their missing fields, and the filler after them is dropped as command bytes.
    put(8'h01);
    put16(16'h0008);
    expect_access(1'b1, 16'h0008, 32'd0);
    repeat (776) put(8'h00);
    put(8'h03);
    put16(16'h0504);
    put16(16'd3);
    put32(32'h1122_3344);
    put(8'hAA);
    put(8'hBB);
    expect_access(1'b1, 16'h0504, 32'h1122_3344);
    expect_access(1'b1, 16'h0504, 32'h0000_BBAA);
    expect_access(1'b1, 16'h0504, 32'd0);
    expect_access(1'b1, 16'h0504, 32'd0);
    repeat (64) put(8'h00);
    put(8'h05);
    for (int i = 0; i < 10; i++) begin
      logic [31:0] data;
      data = $urandom;
      put32(data);
      expect_desc[expect_desc_words % 4096] = data;
      expect_desc_words++;
    end
    for (int i = 10; i < DESC_WORDS; i++) begin
      expect_desc[expect_desc_words % 4096] = 32'd0;
      expect_desc_words++;
    end
    expect_literal(8'hA5);
    expect_literal(8'h00);
    repeat (776) put(8'h00);
    put(8'h04);
    put(8'h10);
    expect_literal(8'hA4);
    expect_read_word(expect_count);
    expect_access(1'b0, 16'h0010, 32'd0);
    repeat (776) put(8'h00);
    put(8'h02);
    expect_literal(8'hA2);
    expect_read_word(expect_count);
    expect_access(1'b0, 16'h0000, 32'd0);
    repeat (776) put(8'h00);
    command_read(16'h0000);
    settle("cut commands completed by 0x00 filler");

    // Commands cut mid-field and left idle: each is dropped and counted, its register
    // writes already made stay made, and the next command is decoded from its first byte.
    rxf_gap = 0;
    check("CMD_DROPPED starts at 0", 32'(cmd_dropped), 32'd0);
    put(8'h01);
    put16(16'h0008);
    put16(16'h5566);
    expect_drop("WRITE cut in its data", 16'd1);
    command_write(16'h0008, 32'h0BAD_F00D);
    command_read(16'h0008);
    settle("commands after a dropped WRITE");

    put(8'h03);
    put16(16'h0504);
    put16(16'd4);
    put32(32'h1357_9BDF);
    put32(32'h2468_ACE0);
    put(8'h77);
    expect_access(1'b1, 16'h0504, 32'h1357_9BDF);
    expect_access(1'b1, 16'h0504, 32'h2468_ACE0);
    expect_drop("WRITE_BURST cut after two words", 16'd2);
    command_read(16'h0504);
    settle("WRITE_BURST cut: its first two words written");

    put(8'h05);
    for (int i = 0; i < 10; i++) put32($urandom);
    expect_drop("POST cut after ten words", 16'd3);
    command_post(1'b1);
    settle("POST after a dropped POST");

    put(8'h04);
    put16(16'h0404);
    put(8'h02);
    expect_drop("READ_BURST cut in its count", 16'd4);
    command_read(16'h0404);
    settle("READ after a dropped READ_BURST");

    // a gap just under the timeout completes the command
    put(8'h01);
    put16(16'h0008);
    put(8'h11);
    put(8'h22);
    wait_gap(49880);
    put(8'h33);
    wait_taken();
    check("gap of 997.6 to 999.0 us inside a WRITE", 32'(take_gap >= 49880 && take_gap < 49951), 32'd1);
    $display("gap inside the WRITE: %0d core cycles", take_gap);
    put(8'h44);
    expect_access(1'b1, 16'h0008, 32'h4433_2211);
    command_read(16'h0000);
    settle("WRITE with a gap just under the timeout");
    check("no drop for a gap just under the timeout", 32'(cmd_dropped), 32'd4);

    // a WRITE_BURST whose register writes are held back for 1.5 ms is not dropped
    ready_percent = 0;
    command_write_burst(16'h0504, 6);
    wait_core(75000);
    ready_percent = 70;
    settle("WRITE_BURST held by the register bus for 1.5 ms");
    check("no drop while the register bus holds a burst", 32'(cmd_dropped), 32'd4);

    // The count saturates, and a USB reset and a core reset clear it.
    usb_reset(1'b1);
    wait_core(100);
    start_next();
    check("CMD_DROPPED cleared by a USB reset", 32'(cmd_dropped), 32'd0);
    force dut.decoder.cmd_dropped_count = 16'hFFFE;
    @(posedge core_clk);
    release dut.decoder.cmd_dropped_count;
    wait_core(2);
    put(8'h02);
    put(8'h00);
    expect_drop("READ cut in its address", 16'hFFFF);
    put(8'h02);
    wait_taken();
    wait_core(51000);
    check("CMD_DROPPED saturates at 65,535", 32'(cmd_dropped), 32'hFFFF);
    command_core_reset();
    wait_core(400);
    check("CMD_DROPPED cleared by a core reset", 32'(cmd_dropped), 32'd0);
    command_read(16'h0000);
    settle("READ after the count was cleared");
    rxf_gap = 20;

    // usb_clk stops in the middle of a reply: no register access stays open, and the
    // reply goes on when the clock returns
    begin : clock_stop
      int open_cycles;
      command_read_burst(16'h0404, 40);
      cycles = 0;
      while (to_host_wr - reply_base < 30 && cycles < 100000) begin
        @(posedge core_clk);
        cycles++;
      end
      usb_stopped = 1'b1;
      wait_core(100);
      open_cycles = 0;
      for (int i = 0; i < 3000; i++) begin
        @(posedge core_clk);
        if (reg_valid) open_cycles++;
      end
      check("no register access open while usb_clk is stopped", 32'(open_cycles), 32'd0);
      check("reply waits while usb_clk is stopped", 32'(to_host_wr - reply_base < 40 * 4 + 1), 32'd1);
      usb_stopped = 1'b0;
      settle("READ_BURST across a stopped usb_clk");

      // a descriptor that is streaming finishes with usb_clk stopped
      desc_ready_percent = 5;
      command_post(1'b1);
      cycles = 0;
      while (desc_words - desc_base < 10 && cycles < 100000) begin
        @(posedge core_clk);
        cycles++;
      end
      usb_stopped = 1'b1;
      cycles = 0;
      while (desc_words - desc_base < DESC_WORDS && cycles < 100000) begin
        @(posedge core_clk);
        cycles++;
      end
      check("descriptor finishes with usb_clk stopped", 32'(desc_words - desc_base), 32'(DESC_WORDS));
      usb_stopped = 1'b0;
      desc_ready_percent = 80;
      settle("POST across a stopped usb_clk");

      // The FT232H is reset while its clock is stopped, and the host gets back in
      // step as the interface document describes.
      command_read_burst(16'h0404, 200);
      cycles = 0;
      while (to_host_wr - reply_base < 100 && cycles < 100000) begin
        @(posedge core_clk);
        cycles++;
      end
      usb_stopped = 1'b1;
      wait_core(500);
      to_device_wr = to_device_rd;
      usb_stopped = 1'b0;
      resynchronize();
      command_read(16'h0000);
      settle("framing regained after the FT232H was reset");
      check("nothing dropped when no command was cut", 32'(cmd_dropped), 32'd0);
    end

    // RD# falls at the third usb_clk edge after a USB reset ends
    begin : read_after_reset
      int edges;
      rxf_gap = 0;
      @(posedge usb_clk);
      #2 usb_rst = 1'b1;
      to_device_wr = to_device_rd;
      command_read(16'h0100);
      repeat (8) @(posedge usb_clk);
      #1 usb_rst = 1'b0;
      edges = 0;
      while (usb_rd_n && edges < 20) begin
        @(posedge usb_clk);
        #1 edges++;
      end
      check("RD# falls at the third usb_clk edge after a USB reset", 32'(edges), 32'd3);
      settle("read as a USB reset ends");
      rxf_gap = 20;
    end

    // Replies left unread for 1.5 ms while the host sends a command in pieces. The
    // refused reply byte must be set aside so that the pieces are read at once, and it
    // must reach the host first when TXE# falls.
    command_read(16'h0610);
    staging = 1'b1;
    command_write(16'h0614, 32'h8D7C_6B5A);
    command_read(16'h0618);
    staging = 1'b0;
    pieces_behind_held_reply("WRITE in pieces behind a held READ reply", 3, 3);

    command_read(16'h0620);
    staging = 1'b1;
    command_write_burst(16'h0624, 8);
    command_read(16'h0628);
    staging = 1'b0;
    pieces_behind_held_reply("WRITE_BURST in pieces behind a held READ reply", 1, 7);

    command_read(16'h0630);
    staging = 1'b1;
    command_post(1'b1);
    staging = 1'b0;
    pieces_behind_held_reply("POST in pieces behind a held READ reply", 4, 200);

    // The decoder waits for reply room inside a READ_BURST while its reply is held, so
    // the host-byte crossing fills up behind it. Reading stops with bytes left in the
    // FT232H, and none is lost or dropped.
    begin : held_without_room
      logic [15:0] dropped_at_start;
      int aside_at_start;
      int without_room_at_start;
      longint hold_start;
      dropped_at_start = cmd_dropped;
      aside_at_start = set_aside_count;
      command_read_burst(16'h0640, 40);
      staging = 1'b1;
      command_write_burst(16'h0644, 16);
      command_read(16'h0648);
      staging = 1'b0;
      hold_replies(3);
      wait_refusal("held READ_BURST reply");
      hold_start = core_cycle;
      while (staged_sent < staged_count) begin
        send_staged(24);
        wait_core(5000);
      end
      while (core_cycle - hold_start < 75000) @(posedge core_clk);
      check("held READ_BURST reply: host bytes left in the FT232H", 32'(to_device_wr - to_device_rd > 0), 32'd1);
      check("held READ_BURST reply: reply bytes at the host during the hold", 32'(to_host_wr - reply_base), 32'd3);
      check("held READ_BURST reply: CMD_DROPPED unchanged", 32'(cmd_dropped), 32'(dropped_at_start));
      check("held READ_BURST reply: refused byte set aside", 32'(set_aside_count > aside_at_start), 32'd1);
      $display("held READ_BURST reply: %0d of %0d host bytes read during the hold",
               staged_count - (to_device_wr - to_device_rd), staged_count);

      // TXE# at random from here, so that some bytes are refused with the crossing full
      without_room_at_start = refusals_without_room;
      txe_gap = 70;
      txe_hold = 1'b0;
      settle("WRITE_BURST behind a READ_BURST reply held for 1.5 ms");
      check("held READ_BURST reply: refusals with host bytes waiting and no room",
            32'(refusals_without_room > without_room_at_start), 32'd1);
      $display("held READ_BURST reply: %0d refusals with host bytes waiting and no room",
               refusals_without_room - without_room_at_start);
      txe_gap = 20;
      staged_count = 0;
      staged_sent = 0;
    end

    // CORE_RESET read behind a held READ reply while three of its bytes are still in
    // the reply crossing: the core reset must wait until TXE# falls and they have left.
    begin : core_reset_behind_hold
      int resets_at_start;
      int aside_at_start;
      int at_host;
      longint hold_start;
      resets_at_start = core_reset_count;
      aside_at_start = set_aside_count;
      command_read(16'h0658);
      hold_replies(1);
      wait_refusal("CORE_RESET behind a held reply");
      hold_start = core_cycle;
      command_core_reset();
      command_read(16'h065C);
      while (core_cycle - hold_start < 75000) @(posedge core_clk);
      check("CORE_RESET behind a held reply: host bytes read during the hold", 32'(to_device_wr - to_device_rd), 32'd0);
      check("CORE_RESET behind a held reply: refused byte set aside", 32'(set_aside_count > aside_at_start), 32'd1);
      check("CORE_RESET behind a held reply: no core reset during the hold", 32'(core_reset_count - resets_at_start), 32'd0);
      txe_hold = 1'b0;
      cycles = 0;
      while (core_reset_count == resets_at_start && cycles < 10000) begin
        @(posedge core_clk);
        cycles++;
      end
      at_host = to_host_wr - reply_base;
      check("CORE_RESET behind a held reply: core reset once TXE# falls", 32'(core_reset_count - resets_at_start), 32'd1);
      check("CORE_RESET behind a held reply: first READ's reply out before the core reset", 32'(at_host >= 4), 32'd1);
      $display("CORE_RESET behind a held reply: %0d of 5 reply bytes at the host when the core reset started", at_host);
      settle("READ, CORE_RESET and READ behind a held reply");
    end

    // CORE_RESET and a READ sent while the last reply byte before them waits on TXE#.
    // The reply crossing is empty, so the core reset goes ahead, and the byte set aside
    // still reaches the host ahead of the second READ's reply.
    begin : core_reset_behind_refusal
      int resets_at_start;
      int aside_at_start;
      longint hold_start;
      resets_at_start = core_reset_count;
      aside_at_start = set_aside_count;
      command_read(16'h0650);
      hold_replies(4);
      wait_refusal("CORE_RESET behind a refused byte");
      hold_start = core_cycle;
      command_core_reset();
      command_read(16'h0654);
      while (core_cycle - hold_start < 75000) @(posedge core_clk);
      check("CORE_RESET behind a refused byte: byte set aside", 32'(set_aside_count > aside_at_start), 32'd1);
      check("CORE_RESET behind a refused byte: core reset during the hold", 32'(core_reset_count - resets_at_start), 32'd1);
      check("CORE_RESET behind a refused byte: reply bytes at the host during the hold", 32'(to_host_wr - reply_base), 32'd4);
      txe_hold = 1'b0;
      settle("READ, CORE_RESET and READ behind a refused byte");
    end

    // A USB reset drops the byte set aside with the rest of the reply. TXE# stays high
    // until the step has restarted, so a byte kept through the reset would be counted.
    begin : usb_reset_with_byte_aside
      int aside_at_start;
      command_read(16'h0660);
      hold_replies(2);
      wait_refusal("USB reset with a byte set aside");
      aside_at_start = set_aside_count;
      put(8'h01);
      put16(16'h0664);
      cycles = 0;
      while (set_aside_count == aside_at_start && cycles < 10000) begin
        @(posedge usb_clk);
        cycles++;
      end
      check("USB reset with a byte set aside: byte set aside", 32'(set_aside_count > aside_at_start), 32'd1);
      usb_reset(1'b1);
      wait_core(100);
      start_next();
      txe_hold = 1'b0;
      wait_core(500);
      check("no reply byte after a USB reset dropped the byte set aside", 32'(to_host_wr - reply_base), 32'd0);
      command_read(16'h0668);
      settle("READ after a USB reset with a byte set aside");
    end

    // Commands sent a few at a time while TXE# changes at random, so that reply bytes
    // are refused with host bytes waiting, then again with TXE# low on the edge right
    // after each refusal, where the interface has just given the byte up.
    begin : random_pieces
      int aside_at_start;
      int reads_at_start;
      rxf_gap = 10;
      txe_gap = 60;
      for (int pass = 0; pass < 2; pass++) begin
        string name;
        name = pass == 0 ? "commands in pieces, TXE# at random" : "commands in pieces, TXE# low after each refusal";
        txe_low_after_refusal = pass == 1;
        aside_at_start = set_aside_count;
        reads_at_start = reads_while_aside;
        for (int i = 0; i < 150; i++) begin
          command_random();
          wait_core($urandom % 40);
        end
        settle(name);
        check({name, ": refused bytes set aside"}, 32'(set_aside_count - aside_at_start > 0), 32'd1);
        check({name, ": host bytes read while a byte was set aside"}, 32'(reads_while_aside - reads_at_start > 0), 32'd1);
        $display("%s: %0d refused bytes set aside, %0d with host bytes read meanwhile", name,
                 set_aside_count - aside_at_start, reads_while_aside - reads_at_start);
      end
      txe_low_after_refusal = 1'b0;
      rxf_gap = 20;
      txe_gap = 20;
    end

    // the flags must really have dropped under an active strobe
    check("RXF# rose under RD#", 32'(rxf_under_strobe > 10), 32'd1);
    check("TXE# rose under WR#", 32'(txe_under_strobe > 10), 32'd1);
    check("bus turned from write to read", 32'(turnarounds > 10), 32'd1);
    check("refused reply bytes set aside", 32'(set_aside_count > 0), 32'd1);
    $display("strobe cycles with the flag high: RD# %0d, WR# %0d, turnarounds %0d",
             rxf_under_strobe, txe_under_strobe, turnarounds);
    $display("refused reply bytes set aside: %0d, %0d of them with host bytes read meanwhile",
             set_aside_count, reads_while_aside);

    $display("usb_bridge: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "usb bridge testbench failed");
    $finish;
  end

endmodule
