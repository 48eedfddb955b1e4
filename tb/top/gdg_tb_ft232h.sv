`timescale 1ns/1ps

// FT232H in synchronous FIFO mode, with the host side of our USB command set
module gdg_tb_ft232h #(
  parameter string NAME = "usb",
  parameter real   HALF_PERIOD = 8.333,
  parameter real   T_CO = 5.0,
  parameter int    RESPONSE_TIMEOUT = 20000
) (
  output logic       clkout,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  localparam logic [7:0] CMD_WRITE       = 8'h01;
  localparam logic [7:0] CMD_READ        = 8'h02;
  localparam logic [7:0] CMD_WRITE_BURST = 8'h03;
  localparam logic [7:0] CMD_READ_BURST  = 8'h04;
  localparam logic [7:0] CMD_POST        = 8'h05;
  localparam logic [7:0] CMD_CORE_RESET  = 8'h06;

  localparam logic [15:0] REG_CPL_COUNT  = 16'h0030;
  localparam logic [15:0] REG_CPL_ACK    = 16'h0034;
  localparam logic [15:0] REG_CPL_HEAD   = 16'h0040;
  localparam logic [15:0] REG_TRACE_ADDR = 16'h0408;
  localparam logic [15:0] REG_TRACE_LO   = 16'h040C;
  localparam logic [15:0] REG_TRACE_HI   = 16'h0410;

  logic [7:0] to_fpga [$];
  logic [7:0] from_fpga [$];

  int  errors;
  int  bytes_in;
  int  bytes_out;
  int  rx_gap_percent = 0;
  int  tx_stall_percent = 0;
  bit  clock_running = 1;
  real last_in_time = 0.0;

  // Host not reading: TXE# held high from a byte count on, for a time or until release_tx
  bit  tx_held = 0;
  int  tx_hold_at = -1;
  real tx_hold_length = 0.0;
  real tx_release_time = -1.0;
  real tx_held_since = 0.0;
  real tx_released_at = 0.0;

  logic [7:0] presented;
  bit         oe_seen;

  assign data = !oe_n ? presented : 8'hzz;

  initial begin
    errors = 0;
    bytes_in = 0;
    bytes_out = 0;
    oe_seen = 0;
    clkout = 0;
    rxf_n = 1;
    txe_n = 1;
    presented = 8'h00;
    forever begin
      #(HALF_PERIOD);
      if (clock_running) clkout = ~clkout;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("%0t %s: ERROR %s", $time, NAME, text);
  endfunction

  // FIFO side
  always @(posedge clkout) begin
    bit take;
    bit give;

    if (!oe_n && !wr_n && !txe_n) fail("write strobed while OE# has the bus turned to the FT232H");
    if (!rd_n && !rxf_n) begin
      if (!oe_seen) fail("RD# low without OE# low in the cycle before");
      void'(to_fpga.pop_front());
      bytes_in++;
      last_in_time = $realtime;
    end
    if (!wr_n && !txe_n) begin
      from_fpga.push_back(data);
      bytes_out++;
    end
    oe_seen = !oe_n;

    if (tx_hold_at >= 0 && bytes_out >= tx_hold_at) begin
      tx_held = 1;
      tx_hold_at = -1;
      tx_held_since = $realtime;
      tx_release_time = tx_hold_length > 0.0 ? $realtime + tx_hold_length : -1.0;
    end
    if (tx_held && tx_release_time >= 0.0 && $realtime >= tx_release_time) begin
      tx_held = 0;
      tx_released_at = $realtime;
    end

    take = to_fpga.size() != 0 && ($urandom_range(99) >= rx_gap_percent);
    give = ($urandom_range(99) >= tx_stall_percent) && !tx_held;
    #(T_CO);
    rxf_n = !take;
    txe_n = !give;
    if (to_fpga.size() != 0) presented = to_fpga[0];
  end

  // A length of 0 holds until release_tx
  function automatic void hold_tx(real length, int after_bytes);
    tx_hold_at = bytes_out + after_bytes;
    tx_hold_length = length;
  endfunction

  function automatic void release_tx();
    tx_hold_at = -1;
    if (tx_held) begin
      tx_held = 0;
      tx_released_at = $realtime;
    end
  endfunction

  // Host byte stream, one command at a time in the order the callers asked
  int next_ticket = 0;
  int now_serving = 0;

  task automatic lock();
    int ticket = next_ticket++;
    while (now_serving != ticket) @(posedge clkout);
  endtask

  task automatic unlock();
    now_serving++;
  endtask

  task automatic send_byte(logic [7:0] value);
    to_fpga.push_back(value);
  endtask

  task automatic send_half(logic [15:0] value);
    send_byte(value[7:0]);
    send_byte(value[15:8]);
  endtask

  task automatic send_word(logic [31:0] value);
    for (int i = 0; i < 4; i++) send_byte(value[8*i +: 8]);
  endtask

  task automatic receive_byte(output logic [7:0] value, output bit ok);
    int waited = 0;
    while (from_fpga.size() == 0 && waited < RESPONSE_TIMEOUT) begin
      @(posedge clkout);
      waited++;
    end
    ok = from_fpga.size() != 0;
    value = ok ? from_fpga.pop_front() : 8'h00;
  endtask

  task automatic receive_word(output logic [31:0] value, output bit ok);
    logic [7:0] part;
    value = '0;
    ok = 1;
    for (int i = 0; i < 4 && ok; i++) begin
      receive_byte(part, ok);
      value[8*i +: 8] = part;
    end
  endtask

  // A missing or wrong answer is reported through ok, not as a protocol error
  task automatic expect_marker(logic [7:0] marker, output bit ok);
    logic [7:0] value;
    receive_byte(value, ok);
    if (!ok) $display("%0t %s: no response, expected 0x%02x", $time, NAME, marker);
    else if (value != marker) begin
      $display("%0t %s: response 0x%02x, expected 0x%02x", $time, NAME, value, marker);
      ok = 0;
    end
  endtask

  task automatic wait_drained();
    while (to_fpga.size() != 0) @(posedge clkout);
  endtask

  // Commands
  task automatic reg_write(logic [15:0] address, logic [31:0] value);
    lock();
    send_byte(CMD_WRITE);
    send_half(address);
    send_word(value);
    wait_drained();
    unlock();
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value, output bit ok);
    lock();
    send_byte(CMD_READ);
    send_half(address);
    expect_marker(8'hA2, ok);
    value = '0;
    if (ok) begin
      receive_word(value, ok);
      if (!ok) $display("%0t %s: short read response at 0x%04x", $time, NAME, address);
    end
    unlock();
  endtask

  task automatic burst_write(logic [15:0] address, logic [31:0] values [$]);
    lock();
    send_byte(CMD_WRITE_BURST);
    send_half(address);
    send_half(16'(values.size() - 1));
    foreach (values[i]) send_word(values[i]);
    wait_drained();
    unlock();
  endtask

  task automatic burst_read(logic [15:0] address, int count, output logic [31:0] values [$],
                            output bit ok);
    logic [31:0] value;
    lock();
    values = {};
    send_byte(CMD_READ_BURST);
    send_half(address);
    send_half(16'(count - 1));
    expect_marker(8'hA4, ok);
    for (int i = 0; i < count && ok; i++) begin
      receive_word(value, ok);
      values.push_back(value);
    end
    if (!ok) $display("%0t %s: short burst read at 0x%04x", $time, NAME, address);
    unlock();
  endtask

  // Post a descriptor; status 0 accepted, 1 queue full, -1 no answer
  task automatic post(logic [31:0] words [$], output int status);
    logic [7:0] value;
    bit ok;
    lock();
    send_byte(CMD_POST);
    foreach (words[i]) send_word(words[i]);
    expect_marker(8'hA5, ok);
    status = -1;
    if (ok) begin
      receive_byte(value, ok);
      if (ok) status = int'(value);
      else $display("%0t %s: POST answer without status", $time, NAME);
    end
    unlock();
  endtask

  task automatic core_reset();
    lock();
    send_byte(CMD_CORE_RESET);
    wait_drained();
    unlock();
  endtask

  task automatic send_raw(logic [7:0] bytes [$]);
    lock();
    foreach (bytes[i]) send_byte(bytes[i]);
    wait_drained();
    unlock();
  endtask

  // Completions
  task automatic cpl_count(output int count, output bit ok);
    logic [31:0] value;
    reg_read(REG_CPL_COUNT, value, ok);
    count = int'(value[4:0]);
  endtask

  task automatic cpl_read_head(output logic [31:0] words [$], output bit ok);
    logic [31:0] value;
    words = {};
    ok = 1;
    for (int w = 0; w < 36 && ok; w++) begin
      reg_read(REG_CPL_HEAD + 16'(4 * w), value, ok);
      words.push_back(value);
    end
  endtask

  task automatic cpl_ack(logic [15:0] sequence_number);
    reg_write(REG_CPL_ACK, {16'h0000, sequence_number});
  endtask

  task automatic cpl_read(output logic [31:0] words [$], output bit ok);
    cpl_read_head(words, ok);
    if (ok) cpl_ack(words[1][15:0]);
  endtask

  // Trace readout, 36-bit entries from index 0
  task automatic trace_read(int count, output logic [35:0] entries [$], output bit ok);
    logic [31:0] low;
    logic [31:0] high;
    entries = {};
    reg_write(REG_TRACE_ADDR, 32'h0);
    ok = 1;
    for (int i = 0; i < count && ok; i++) begin
      reg_read(REG_TRACE_LO, low, ok);
      if (ok) reg_read(REG_TRACE_HI, high, ok);
      entries.push_back({high[3:0], low});
    end
  endtask

endmodule
