`timescale 1ns/1fs

// Framer, MACs and receive buffer in a loop, without the transport
module tb_eth_datapath;

  import gdg_pkg::*;

  localparam logic [47:0] LOCAL_MAC = 48'h02_00_00_00_00_01;

  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_clk_90 = 1'b0;
  logic rst = 1'b1;
  logic core_reset = 1'b0;
  logic core_side_rst;
  logic tx_flush;

  assign core_side_rst = rst | core_reset;

  always #10.0 core_clk = ~core_clk;
  always #(4.0 * 1.0001) tx_clk = ~tx_clk;
  initial begin
    #(2.0 * 1.0001);
    forever #(4.0 * 1.0001) tx_clk_90 = ~tx_clk_90;
  end

  // message side
  logic         msg_valid = 1'b0;
  logic         msg_ready;
  logic [31:0]  msg_addr;
  logic [10:0]  msg_len;
  logic [5:0]   msg_id;
  logic [127:0] msg_data;
  logic [15:0]  msg_strb;
  logic         msg_last = 1'b0;
  logic         head_valid;
  logic [31:0]  head_address;
  logic [10:0]  head_length;
  logic [5:0]   head_id;
  logic [8:0]   head_start;
  logic [6:0]   head_beats;
  logic         tx_beat_rd_en;
  logic [8:0]   tx_beat_rd_addr;
  logic [143:0] tx_beat_rd_data;
  logic         write_done;

  logic         control_valid = 1'b0;
  logic         control_ready;
  logic [7:0]   control_opcode;
  logic [15:0]  control_sequence;

  gdg_eth_tx_buffer tx_buffer (
    .clk(core_clk), .rst(core_side_rst), .enable(1'b1),
    .msg_valid, .msg_ready, .msg_addr, .msg_len, .msg_id, .msg_data, .msg_strb, .msg_last,
    .head_valid, .head_address, .head_length, .head_id, .head_start, .head_beats, .head_pop(write_done),
    .beat_rd_en(tx_beat_rd_en), .beat_rd_addr(tx_beat_rd_addr), .beat_rd_data(tx_beat_rd_data));

  logic        out_valid;
  logic        out_ready;
  logic [35:0] out_data;
  logic [15:0] write_sequence = '0;

  gdg_eth_tx_framer framer (
    .clk(core_clk), .rst(core_side_rst), .local_mac(LOCAL_MAC), .peer_mac(LOCAL_MAC),
    .control_valid, .control_ready, .control_opcode, .control_epoch(8'h33),
    .control_sequence, .control_status(8'h00),
    .write_valid(head_valid && !write_done), .write_done, .write_epoch(8'h44), .write_sequence,
    .head_address, .head_length, .head_start, .head_beats,
    .beat_rd_en(tx_beat_rd_en), .beat_rd_addr(tx_beat_rd_addr), .beat_rd_data(tx_beat_rd_data),
    .out_valid, .out_ready, .out_data, .idle());

  always_ff @(posedge core_clk) if (write_done) write_sequence <= write_sequence + 1'b1;

  logic        tx_word_valid;
  logic        tx_word_ready;
  logic [35:0] tx_word;
  logic [4:0]  tx_word_count;

  gdg_async_fifo #(.WIDTH(36), .DEPTH_LOG2(4)) tx_crossing (
    .wr_clk(core_clk), .wr_rst(core_side_rst), .wr_valid(out_valid), .wr_ready(out_ready), .wr_data(out_data),
    .wr_count(), .rd_clk(tx_clk), .rd_rst(rst), .rd_valid(tx_word_valid), .rd_ready(tx_word_ready),
    .rd_data(tx_word), .rd_count(tx_word_count));

  logic       tx_en;
  logic       tx_er;
  logic [7:0] tx_data;
  logic       underrun;
  logic       frame_sent;
  logic       flip = 1'b0;

  gdg_sync2 flush_sync (.clk(tx_clk), .rst, .d(core_reset), .q(tx_flush));

  gdg_eth_tx_mac tx_mac (
    .clk(tx_clk), .rst, .flush(tx_flush),
    .rd_valid(tx_word_valid), .rd_ready(tx_word_ready), .rd_data(tx_word), .rd_count(tx_word_count),
    .tx_en, .tx_er, .tx_data, .frame_sent, .underrun);

  // pins in a loop
  logic       txc;
  logic       tx_ctl;
  logic [3:0] txd;
  logic       rx_clk;
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rx_data;
  tri1        mdio;

  gdg_eth_io io (
    .tx_clk, .tx_clk_90, .tx_en, .tx_er, .tx_data,
    .rx_clk, .rx_dv, .rx_er, .rx_data,
    .mdc(1'b0), .mdio_out(1'b0), .mdio_oe(1'b0), .mdio_in(), .phy_reset_n(1'b1),
    .eth_txc(txc), .eth_tx_ctl(tx_ctl), .eth_txd(txd),
    .eth_rxc(txc), .eth_rx_ctl(tx_ctl), .eth_rxd(txd ^ {3'b000, flip}),
    .eth_mdc(), .eth_mdio(mdio), .eth_reset_n());

  logic        rx_wr_valid;
  logic        rx_wr_ready;
  logic [35:0] rx_wr_data;
  logic [4:0]  rx_wr_count;
  logic        rx_word_valid;
  logic        rx_word_ready;
  logic [35:0] rx_word;

  gdg_eth_rx_mac rx_mac (
    .clk(rx_clk), .rst, .rx_dv, .rx_er, .rx_data,
    .wr_valid(rx_wr_valid), .wr_ready(rx_wr_ready), .wr_data(rx_wr_data), .wr_count(rx_wr_count));

  gdg_async_fifo #(.WIDTH(36), .DEPTH_LOG2(4)) rx_crossing (
    .wr_clk(rx_clk), .wr_rst(rst), .wr_valid(rx_wr_valid), .wr_ready(rx_wr_ready), .wr_data(rx_wr_data),
    .wr_count(rx_wr_count), .rd_clk(core_clk), .rd_rst(core_side_rst), .rd_valid(rx_word_valid), .rd_ready(rx_word_ready),
    .rd_data(rx_word), .rd_count());

  logic         frame_valid;
  logic [7:0]   frame_opcode;
  logic [7:0]   frame_epoch;
  logic [15:0]  frame_sequence;
  logic [31:0]  frame_address;
  logic [10:0]  frame_length;
  logic [7:0]   frame_status;
  logic [8:0]   frame_start;
  logic [6:0]   frame_beats;
  logic         beat_rd_en = 1'b0;
  logic [8:0]   beat_rd_addr;
  logic [143:0] beat_rd_data;
  logic [9:0]   release_pointer = '0;
  logic         frame_dropped;

  gdg_eth_rx_buffer rx_buffer (
    .clk(core_clk), .rst(core_side_rst), .flush(1'b0), .local_mac(LOCAL_MAC),
    .in_valid(rx_word_valid), .in_ready(rx_word_ready), .in_data(rx_word),
    .frame_valid, .frame_ready(1'b1), .frame_opcode, .frame_epoch, .frame_sequence, .frame_address,
    .frame_length, .frame_status, .frame_start, .frame_beats,
    .beat_rd_en, .beat_rd_addr, .beat_rd_data, .release_pointer, .frame_dropped);

  // checks
  int passed = 0;
  int failed = 0;
  int underruns = 0;
  int drops = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %t: %s (sent %0d)", $realtime, what, sent_frames);
    end
  endtask

  function automatic logic [7:0] pattern(input int serial, input int k);
    return 8'((serial * 131 + k * 7 + (k >> 8) * 29) ^ (serial >> 3));
  endfunction

  always_ff @(posedge tx_clk) if (!rst && underrun) underruns++;
  always_ff @(posedge core_clk) if (frame_dropped) drops++;

  int bad_verdicts = 0;
  int ready_in_reset = 0;

  // frames whose FCS itself is wrong, whatever else happened to them
  always_ff @(posedge rx_clk)
    if (!rst && rx_mac.state == 3'd3 && !rx_dv && rx_mac.crc != 32'hDEBB20E3) bad_verdicts++;
  always_ff @(posedge core_clk) if (core_reset && (msg_ready || rx_word_ready && rx_word_valid)) ready_in_reset++;

  // expected frames, WRITE and control frames each in order
  logic [31:0] expect_address [$];
  int          expect_length [$];
  int          expect_serial [$];
  int          expect_control [$];
  int          frames_seen = 0;
  logic [7:0]  ring_bytes [512][16];
  logic        ring_strobes [512][16];

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (rx_buffer.lane_write[lane]) begin
        for (int i = 0; i < 4; i++) begin
          ring_bytes[rx_buffer.write_pointer[8:0]][4*lane+i]   <= rx_buffer.word[8*i +: 8];
          ring_strobes[rx_buffer.write_pointer[8:0]][4*lane+i] <= rx_buffer.group == 2'(lane) && rx_buffer.strobe[i];
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst && frame_valid) begin
      if (frame_opcode == FR_WRITE && expect_address.size() != 0) begin
        logic [31:0] address;
        int          length;
        int          serial;
        bit          good;
        address = expect_address.pop_front();
        length  = expect_length.pop_front();
        serial  = expect_serial.pop_front();
        good = frame_address == address && int'(frame_length) == length && frame_epoch == 8'h44;
        for (int k = 0; k < length; k++) begin
          logic [31:0] a;
          logic [8:0]  beat;
          a    = address + 32'(k);
          beat = frame_start + 9'((a >> 4) - (address >> 4));
          good &= ring_bytes[beat][a[3:0]] == pattern(serial, k) && ring_strobes[beat][a[3:0]];
        end
        good &= int'(frame_beats) == int'((address[3:0] + 32'(length) - 1) >> 4) + 1;
        check(good, $sformatf("WRITE frame %0d (length %0d, address %h) got length %0d address %h beats %0d", serial, length, address, frame_length, frame_address, frame_beats));
      end else if (frame_opcode == FR_ACK && expect_control.size() != 0) begin
        int serial;
        serial = expect_control.pop_front();
        check(frame_epoch == 8'h33 && frame_sequence == 16'(serial), $sformatf("control frame %0d got %0d epoch %h", serial, frame_sequence, frame_epoch));
      end else begin
        check(1'b0, $sformatf("unexpected frame with opcode %0d", frame_opcode));
      end
      frames_seen++;
      release_pointer <= release_pointer + 10'(frame_beats);
    end
  end

  task automatic send_message(input int serial, input int length, input logic [31:0] address);
    int beats;
    beats = int'((address[3:0] + 32'(length) - 1) >> 4) + 1;
    expect_address.push_back(address);
    expect_length.push_back(length);
    expect_serial.push_back(serial);
    @(negedge core_clk);
    for (int b = 0; b < beats; b++) begin
      msg_valid = 1'b1;
      msg_addr  = address;
      msg_len   = 11'(length);
      msg_id    = 6'(serial);
      msg_last  = b == beats - 1;
      for (int i = 0; i < 16; i++) begin
        int k;
        k = (b * 16 + i) - int'(address[3:0]);
        msg_data[8*i +: 8] = k >= 0 && k < length ? pattern(serial, k) : 8'h00;
        msg_strb[i]        = k >= 0 && k < length;
      end
      #1;
      while (!msg_ready) begin
        @(negedge core_clk);
        #1;
      end
      @(negedge core_clk);
    end
    msg_valid = 1'b0;
    msg_last  = 1'b0;
  endtask

  task automatic send_control(input logic [7:0] opcode, input int serial);
    expect_control.push_back(serial);
    @(negedge core_clk);
    control_valid    = 1'b1;
    control_opcode   = opcode;
    control_sequence = 16'(serial);
    #1;
    while (!control_ready) begin
      @(negedge core_clk);
      #1;
    end
    @(negedge core_clk);
    control_valid = 1'b0;
  endtask

  int sent_frames = 0;

  always_ff @(posedge tx_clk) if (!rst && frame_sent) sent_frames++;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    #100;
    rst = 1'b0;
    #2us;

    // every length class, every lane offset
    for (int n = 0; n < 48; n++) begin
      int length;
      int offset;
      length = n < 16 ? n + 1 : n < 32 ? 1024 - (n - 16) * 61 : $urandom_range(1024, 1);
      offset = (n * 37) % (1025 - length);
      send_message(n, length, 32'h0001_0000 + 32'(n) * 32'h400 + 32'(offset));
      if (n % 5 == 0) send_control(FR_ACK, n);
    end
    #200us;
    check(frames_seen == 48 + 10, $sformatf("all frames arrived (%0d)", frames_seen));
    check(drops == 0, "no frame dropped");
    check(underruns == 0, "no underrun");

    // one corrupted frame is dropped, the next lands
    send_message(100, 700, 32'h0002_0123);
    void'(expect_address.pop_back());
    void'(expect_length.pop_back());
    void'(expect_serial.pop_back());
    @(posedge tx_ctl);
    #1us;
    @(negedge txc) flip = 1'b1;
    @(negedge txc) flip = 1'b0;
    #10us;
    send_message(101, 33, 32'h0002_0801);
    #20us;
    check(drops == 1, "corrupted frame dropped");
    check(frames_seen == 59, "frame after the corrupted one arrived");

    // core reset alone, in the middle of a 1 KB frame
    bad_verdicts = 0;
    send_message(102, 1024, 32'h0003_0000);
    void'(expect_address.pop_back());
    void'(expect_length.pop_back());
    void'(expect_serial.pop_back());
    @(posedge tx_ctl);
    #3us;
    core_reset = 1'b1;
    #1us;
    check(ready_in_reset == 0, "nothing accepted during the core reset");
    @(negedge core_clk) core_reset = 1'b0;
    release_pointer = '0;
    send_message(103, 77, 32'h0003_0405);
    #20us;
    check(bad_verdicts == 1, $sformatf("frame cut by the core reset ends with a bad FCS (%0d)", bad_verdicts));
    check(underruns == 0, "no underrun reported for the cut frame");
    check(frames_seen == 60, "first message after the core reset arrives");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "datapath testbench failed");
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "watchdog");
  end

endmodule
