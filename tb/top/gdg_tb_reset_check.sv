`timescale 1ns/1ps

// Handshake checks of the crossings and the subsystem boundary around every reset

// One rule: no transfer on a handshake while a reset behind it is asserted. The reset
// counts only when it was already high at the falling edge before, so a reset that
// rises in the same time step as the clock edge is never blamed for that edge. LAG
// edges of a reset are let pass where the specification allows a latency.
module gdg_tb_handshake_rule #(
  parameter string NAME = "handshake",
  parameter int    LAG = 0
) (
  input logic clk,
  input logic fire,
  input logic in_reset
);
  import gdg_tb_pkg::*;

  logic held = 0;
  int   edges = 0;

  always @(negedge clk) held <= in_reset;

  always @(posedge clk) begin
    if (held && in_reset) begin
      edges++;
      if (edges > LAG) begin
        handshake_checks++;
        if (fire) handshake_fail($sformatf("%m: %s transfer while the logic behind it is in reset", NAME));
      end
    end else begin
      edges = 0;
    end
  end
endmodule

// Bound to every gdg_async_fifo: the crossing is reset as a unit, so neither side may
// move a word while either reset input is high. The fill high-water marks are kept
// for the rate report.
module gdg_tb_crossing_check #(
  parameter int DEPTH_LOG2 = 4
) (
  input logic                wr_clk,
  input logic                wr_rst,
  input logic                wr_valid,
  input logic                wr_ready,
  input logic [DEPTH_LOG2:0] wr_count,
  input logic                rd_clk,
  input logic                rd_rst,
  input logic                rd_valid,
  input logic                rd_ready
);
  import gdg_tb_pkg::*;

  string path;
  int    high_water = 0;

  initial path = instance_of($sformatf("%m"));

  gdg_tb_handshake_rule #(.NAME("crossing write side")) write_side (
    .clk(wr_clk), .fire(wr_valid && wr_ready), .in_reset(wr_rst || rd_rst));
  gdg_tb_handshake_rule #(.NAME("crossing read side")) read_side (
    .clk(rd_clk), .fire(rd_valid && rd_ready), .in_reset(wr_rst || rd_rst));

  always @(posedge wr_clk) begin
    if (!wr_rst && int'(wr_count) > high_water) begin
      high_water = int'(wr_count);
      crossing_high_water[path] = high_water;
      crossing_depth[path] = 1 << DEPTH_LOG2;
    end
  end
endmodule

// What a port shows in the first cycle after a reset ends. A transfer presented then
// must be accepted or refused as the specification's boundary tables say (EXPECT 1
// accepted, 0 refused, -1 either). An exempt transfer may be refused even where EXPECT
// is 1. The resets seen and the transfers presented are counted for the case's
// expect_presented step.
module gdg_tb_after_reset #(
  parameter string DOMAIN = "domain",
  parameter string PORT = "port",
  parameter int    EXPECT = -1
) (
  input logic clk,
  input logic in_reset,
  input logic valid,
  input logic ready,
  input logic exempt = 1'b0
);
  import gdg_tb_pkg::*;

  logic was_reset = 0;

  always @(posedge clk) begin
    if (was_reset && !in_reset) begin
      string key = {DOMAIN, " ", PORT};
      after_reset_seen[key] = after_reset_seen.exists(key) ? after_reset_seen[key] + 1 : 1;
      if (!after_reset_presented.exists(key)) after_reset_presented[key] = 0;
      if (valid) after_reset_presented[key]++;
      if (valid)
        $display("%0t first cycle after the %s reset: %s %s", $time, DOMAIN, PORT, ready ? "accepted" : "refused");
      if (valid && ready && EXPECT == 0)
        handshake_fail($sformatf("%s accepted in the first cycle after the %s reset", PORT, DOMAIN));
      if (valid && !ready && !exempt && EXPECT == 1)
        handshake_fail($sformatf("%s refused in the first cycle after the %s reset", PORT, DOMAIN));
    end
    was_reset <= in_reset;
  end
endmodule

// Every crossing and boundary port of gudgeon_top, each against the resets of the
// logic on both of its sides
module gdg_tb_boundary_check (
  input logic        core_clk,
  input logic        sdram_clk,
  input logic        usb_clk,
  input logic        tx_clk,
  input logic [1:0]  rx_clk,

  input logic        core_rst,
  input logic [1:0]  sdram_rst,
  input logic        usb_rst,
  input logic [1:0]  port_rst,
  input logic [1:0]  tx_rst,
  input logic [1:0]  rx_rst,
  input logic [1:0]  port_core_rst,
  input logic [1:0]  tx_core_rst,
  input logic [1:0]  rx_core_rst,
  input logic [1:0]  rx_clock_lost,
  input logic [1:0]  rx_mac_rst,
  input logic [1:0]  framer_rst,

  // subsystem boundary
  input logic        desc_valid,
  input logic        desc_ready,
  input logic        desc_last,
  input logic        cpl_ack_valid,
  input logic        cpl_ack_ready,
  input logic [3:0]  req_free,
  input logic [4:0]  cpl_count,
  input logic [31:0] cpl_word,
  input logic [1:0]  mem_req_valid,
  input logic [1:0]  mem_req_ready,
  input logic [1:0]  mem_rd_valid,
  input logic [1:0]  mem_wr_resp_valid,
  input logic [1:0]  msg_valid,
  input logic [1:0]  msg_ready,
  input logic [1:0]  msg_last,
  input logic [1:0]  msg_conf_valid,
  input logic [5:0]  msg_conf_status,
  input logic [1:0]  link_up,
  input logic [3:0]  engine_busy,

  // register bus, landing and SDRAM bridge intake
  input logic        reg_valid,
  input logic        reg_ready,
  input logic [1:0]  land_fire,
  input logic        window_fire,
  input logic [1:0]  dram_req_valid,
  input logic [1:0]  dram_req_ready,
  input logic [1:0]  dram_req_header,

  // crossings, by channel and port
  input logic [1:0]  command_write,
  input logic [1:0]  command_read,
  input logic [1:0]  read_data_write,
  input logic [1:0]  read_data_read,
  input logic [1:0]  response_write,
  input logic [1:0]  response_read,
  input logic [1:0]  rx_write,
  input logic [1:0]  rx_read,
  input logic [1:0]  tx_write,
  input logic [1:0]  tx_read,
  input logic [1:0]  framer_offer,
  input logic [1:0]  message_room,
  input logic [1:0]  framer_take,
  input logic        host_write,
  input logic        host_pending,
  input logic        host_read,
  input logic        reply_write,
  input logic        reply_read,

  // pins
  input logic        usb_rxf_n,
  input logic        usb_rd_n,
  input logic        usb_wr_n,
  input logic        usb_oe_n,
  input logic [1:0]  eth_tx_ctl,
  input logic [1:0]  eth_rx_ctl
);
  import gdg_tb_pkg::*;

  // message and descriptor starts
  logic [1:0] in_message = 0;
  logic       in_descriptor = 0;
  logic [1:0] msg_start;
  logic       desc_start;

  assign msg_start  = msg_valid & ~in_message;
  assign desc_start = desc_valid && !in_descriptor;

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++)
      if (msg_valid[p] && msg_ready[p]) in_message[p] <= !msg_last[p];
    if (desc_valid && desc_ready) in_descriptor <= !desc_last;
    if (core_rst) begin
      in_message <= 0;
      in_descriptor <= 0;
    end
  end

  // Core reset: nothing moves at the boundary or on the core side of a crossing
  gdg_tb_handshake_rule #(.NAME("core reset: descriptor")) core_desc (
    .clk(core_clk), .fire(desc_valid && desc_ready), .in_reset(core_rst));
  gdg_tb_handshake_rule #(.NAME("core reset: completion acknowledgement")) core_cpl_ack (
    .clk(core_clk), .fire(cpl_ack_valid && cpl_ack_ready), .in_reset(core_rst));
  gdg_tb_handshake_rule #(.NAME("core reset: register bus")) core_register (
    .clk(core_clk), .fire(reg_valid && reg_ready), .in_reset(core_rst));
  gdg_tb_handshake_rule #(.NAME("core reset: memory window request")) core_window (
    .clk(core_clk), .fire(window_fire), .in_reset(core_rst));
  gdg_tb_handshake_rule #(.NAME("core reset: response, confirmation or link")) core_levels (
    .clk(core_clk), .fire(|{mem_rd_valid, mem_wr_resp_valid, msg_conf_valid, link_up}), .in_reset(core_rst));
  gdg_tb_handshake_rule #(.NAME("core reset: USB host bytes, core side")) core_host (
    .clk(core_clk), .fire(host_read), .in_reset(core_rst));
  gdg_tb_handshake_rule #(.NAME("core reset: USB reply bytes, core side")) core_reply (
    .clk(core_clk), .fire(reply_write), .in_reset(core_rst));

  for (genvar c = 0; c < 2; c++) begin : channel
    gdg_tb_handshake_rule #(.NAME("core reset: memory request")) core_request (
      .clk(core_clk), .fire(mem_req_valid[c] && mem_req_ready[c]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: SDRAM bridge intake")) core_intake (
      .clk(core_clk), .fire(dram_req_valid[c] && dram_req_ready[c]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: command crossing, core side")) core_command (
      .clk(core_clk), .fire(command_write[c]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: read data crossing, core side")) core_read_data (
      .clk(core_clk), .fire(read_data_read[c]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: response crossing, core side")) core_response (
      .clk(core_clk), .fire(response_read[c]), .in_reset(core_rst));

    // The SDRAM side is not checked against a core reset. The controller finishes
    // its burst, taking the rest of a write's beats, and its read data and write
    // response enter the crossing, which is cleared before the core side reopens it.

    // SDRAM channel reset: the bridge intake answers with err, the crossing is shut
    gdg_tb_handshake_rule #(.NAME("SDRAM reset: command crossing, core side")) sdram_command (
      .clk(core_clk), .fire(command_write[c]), .in_reset(sdram_rst[c]));
    gdg_tb_handshake_rule #(.NAME("SDRAM reset: read data crossing, core side")) sdram_read_data (
      .clk(core_clk), .fire(read_data_read[c]), .in_reset(sdram_rst[c]));
    gdg_tb_handshake_rule #(.NAME("SDRAM reset: response crossing, core side")) sdram_response (
      .clk(core_clk), .fire(response_read[c]), .in_reset(sdram_rst[c]));
    gdg_tb_handshake_rule #(.NAME("SDRAM reset: command crossing, SDRAM side")) sdram_command_sdram (
      .clk(sdram_clk), .fire(command_read[c]), .in_reset(sdram_rst[c]));
    gdg_tb_handshake_rule #(.NAME("SDRAM reset: read data crossing, SDRAM side")) sdram_read_data_sdram (
      .clk(sdram_clk), .fire(read_data_write[c]), .in_reset(sdram_rst[c]));
    gdg_tb_handshake_rule #(.NAME("SDRAM reset: response crossing, SDRAM side")) sdram_response_sdram (
      .clk(sdram_clk), .fire(response_write[c]), .in_reset(sdram_rst[c]));
  end

  for (genvar p = 0; p < 2; p++) begin : port
    gdg_tb_handshake_rule #(.NAME("core reset: landing")) core_landing (
      .clk(core_clk), .fire(land_fire[p]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: message")) core_message (
      .clk(core_clk), .fire(msg_valid[p] && msg_ready[p]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: receive crossing, core side")) core_rx (
      .clk(core_clk), .fire(rx_read[p]), .in_reset(core_rst));
    gdg_tb_handshake_rule #(.NAME("core reset: transmit crossing, core side")) core_tx (
      .clk(core_clk), .fire(tx_write[p]), .in_reset(core_rst));

    // A reset of the port or of either of its domains: the link down and every
    // confirmation link down. Messages are still taken, because the message buffer
    // and the transport run on the core reset alone, and each fails with link down.
    gdg_tb_handshake_rule #(.NAME("transmit or receive reset: link_up")) domain_link (
      .clk(core_clk), .fire(link_up[p]), .in_reset(tx_rst[p] || rx_rst[p]));
    gdg_tb_handshake_rule #(.NAME("port reset: link_up")) port_link (
      .clk(core_clk), .fire(link_up[p]), .in_reset(port_rst[p]));
    gdg_tb_handshake_rule #(.NAME("port reset: confirmation other than link down")) port_confirmation (
      .clk(core_clk), .fire(msg_conf_valid[p] && msg_conf_status[3*p +: 3] != 3'd1),
      .in_reset(port_rst[p] || tx_rst[p] || rx_rst[p]));

    // Transmit side: the framer takes nothing and the crossing is shut at once, and
    // TX_CTL falls after its pin register
    gdg_tb_handshake_rule #(.NAME("transmit reset: framer")) tx_framer (
      .clk(core_clk), .fire(framer_take[p]), .in_reset(framer_rst[p]));
    gdg_tb_handshake_rule #(.NAME("transmit reset: transmit crossing, core side")) tx_core (
      .clk(core_clk), .fire(tx_write[p]), .in_reset(port_rst[p] || tx_rst[p]));
    gdg_tb_handshake_rule #(.NAME("transmit reset: transmit crossing, MAC side")) tx_mac (
      .clk(tx_clk), .fire(tx_read[p]), .in_reset(port_rst[p] || tx_rst[p]));
    gdg_tb_handshake_rule #(.NAME("transmit reset: TX_CTL"), .LAG(1)) tx_pin (
      .clk(tx_clk), .fire(eth_tx_ctl[p]), .in_reset(port_rst[p] || tx_rst[p]));

    // Receive side: the crossing is shut at once
    gdg_tb_handshake_rule #(.NAME("receive reset: receive crossing, MAC side")) rx_mac (
      .clk(rx_clk[p]), .fire(rx_write[p]), .in_reset(port_rst[p] || rx_rst[p]));
    gdg_tb_handshake_rule #(.NAME("receive reset: receive crossing, core side")) rx_core (
      .clk(core_clk), .fire(rx_read[p]), .in_reset(port_rst[p] || rx_rst[p]));
    gdg_tb_handshake_rule #(.NAME("lost receive clock: receive crossing, core side")) rx_lost (
      .clk(core_clk), .fire(rx_read[p]), .in_reset(rx_clock_lost[p]));
  end

  // USB reset: no register access and no new descriptor, the USB pins idle
  gdg_tb_handshake_rule #(.NAME("USB reset: register bus")) usb_register (
    .clk(core_clk), .fire(reg_valid && reg_ready), .in_reset(usb_rst));
  gdg_tb_handshake_rule #(.NAME("USB reset: descriptor start")) usb_descriptor (
    .clk(core_clk), .fire(desc_start && desc_ready), .in_reset(usb_rst));
  gdg_tb_handshake_rule #(.NAME("USB reset: host bytes, core side")) usb_host_core (
    .clk(core_clk), .fire(host_read), .in_reset(usb_rst));
  gdg_tb_handshake_rule #(.NAME("USB reset: reply bytes, core side")) usb_reply_core (
    .clk(core_clk), .fire(reply_write), .in_reset(usb_rst));
  gdg_tb_handshake_rule #(.NAME("USB reset: host bytes, USB side")) usb_host (
    .clk(usb_clk), .fire(host_write), .in_reset(usb_rst));
  gdg_tb_handshake_rule #(.NAME("USB reset: reply bytes, USB side")) usb_reply (
    .clk(usb_clk), .fire(reply_read), .in_reset(usb_rst));
  gdg_tb_handshake_rule #(.NAME("USB reset: RD#, WR# or OE# low")) usb_pins (
    .clk(usb_clk), .fire(!usb_rd_n || !usb_wr_n || !usb_oe_n), .in_reset(usb_rst));

  // First cycle after each reset, at the boundary and the core side of the crossings
  gdg_tb_after_reset #(.DOMAIN("core"), .PORT("descriptor"), .EXPECT(0)) core_after_desc (
    .clk(core_clk), .in_reset(core_rst), .valid(desc_valid), .ready(desc_ready));
  for (genvar i = 0; i < 2; i++) begin : core_after
    gdg_tb_after_reset #(.DOMAIN("core"), .PORT(i == 0 ? "request_a" : "request_b"), .EXPECT(0)) request (
      .clk(core_clk), .in_reset(core_rst), .valid(mem_req_valid[i]), .ready(mem_req_ready[i]));
    gdg_tb_after_reset #(.DOMAIN("core"), .PORT(i == 0 ? "message0" : "message1"), .EXPECT(-1)) message (
      .clk(core_clk), .in_reset(core_rst), .valid(msg_start[i]), .ready(msg_ready[i]));
  end
  gdg_tb_after_reset #(.DOMAIN("core"), .PORT("host_bytes"), .EXPECT(-1)) core_after_host (
    .clk(core_clk), .in_reset(core_rst), .valid(host_pending), .ready(host_read));

  logic core_was_reset = 0;
  logic core_first_after = 0;

  always @(posedge core_clk) begin
    if (core_first_after) begin
      handshake_checks++;
      if (!(desc_ready && cpl_ack_ready))
        handshake_fail($sformatf("desc_ready %0b and cpl_ack_ready %0b, both 1 in the second cycle after a core reset",
                                 desc_ready, cpl_ack_ready));
    end
    core_first_after <= 0;
    if (core_was_reset && !core_rst) begin
      handshake_checks++;
      core_first_after <= 1;
      if (desc_ready || cpl_ack_ready || req_free != 4'd8 || cpl_count != 0 || cpl_word != 0 ||
          mem_req_valid != 0 || mem_req_ready != 0 || mem_rd_valid != 0 || mem_wr_resp_valid != 0 ||
          (msg_ready & ~msg_valid) != 0 || msg_conf_valid != 0 || link_up != 0 || engine_busy != 0)
        handshake_fail($sformatf({"boundary in the first cycle after a core reset: desc_ready %0b cpl_ack_ready %0b ",
                                  "req_free %0d cpl_count %0d cpl_word %0h mem_req_valid %b mem_req_ready %b ",
                                  "mem_rd_valid %b mem_wr_resp_valid %b msg_valid %b msg_ready %b ",
                                  "msg_conf_valid %b link_up %b engine_busy %b"},
                                 desc_ready, cpl_ack_ready, req_free, cpl_count, cpl_word, mem_req_valid,
                                 mem_req_ready, mem_rd_valid, mem_wr_resp_valid, msg_valid, msg_ready,
                                 msg_conf_valid, link_up, engine_busy));
    end
    core_was_reset <= core_rst;
  end

  for (genvar c = 0; c < 2; c++) begin : channel_after
    localparam string DOMAIN = c == 0 ? "sdram_a" : "sdram_b";
    gdg_tb_after_reset #(.DOMAIN(DOMAIN), .PORT("request"), .EXPECT(-1)) request (
      .clk(core_clk), .in_reset(sdram_rst[c]), .valid(mem_req_valid[c]), .ready(mem_req_ready[c]));
    // A write's header cycle is never taken, because the bridge pushes the header then
    // and takes the beats from the next cycle on.
    gdg_tb_after_reset #(.DOMAIN(DOMAIN), .PORT("intake"), .EXPECT(1)) intake (
      .clk(core_clk), .in_reset(sdram_rst[c]), .valid(dram_req_valid[c]), .ready(dram_req_ready[c]),
      .exempt(dram_req_header[c]));
    gdg_tb_after_reset #(.DOMAIN(DOMAIN), .PORT("command_crossing"), .EXPECT(0)) command (
      .clk(core_clk), .in_reset(sdram_rst[c]), .valid(1'b1), .ready(command_write[c]));
    gdg_tb_after_reset #(.DOMAIN(DOMAIN), .PORT("read_crossing"), .EXPECT(0)) read_data (
      .clk(core_clk), .in_reset(sdram_rst[c]), .valid(1'b1), .ready(read_data_read[c]));
  end

  for (genvar p = 0; p < 2; p++) begin : port_after
    localparam string WHOLE = p == 0 ? "port0" : "port1";
    localparam string TX = p == 0 ? "port0_tx" : "port1_tx";
    localparam string RX = p == 0 ? "port0_rx" : "port1_rx";
    // A message offered while the link is still down is taken if the transmit ring
    // has room for it, and confirmed with link down
    gdg_tb_after_reset #(.DOMAIN(WHOLE), .PORT("message"), .EXPECT(1)) message (
      .clk(core_clk), .in_reset(port_core_rst[p]), .valid(msg_start[p] && message_room[p]), .ready(msg_ready[p]));
    gdg_tb_after_reset #(.DOMAIN(WHOLE), .PORT("link_up"), .EXPECT(0)) link (
      .clk(core_clk), .in_reset(port_core_rst[p]), .valid(1'b1), .ready(link_up[p]));
    gdg_tb_after_reset #(.DOMAIN(TX), .PORT("message"), .EXPECT(1)) tx_message (
      .clk(core_clk), .in_reset(tx_core_rst[p]), .valid(msg_start[p] && message_room[p]), .ready(msg_ready[p]));
    gdg_tb_after_reset #(.DOMAIN(TX), .PORT("link_up"), .EXPECT(0)) tx_link (
      .clk(core_clk), .in_reset(tx_core_rst[p]), .valid(1'b1), .ready(link_up[p]));
    gdg_tb_after_reset #(.DOMAIN(TX), .PORT("transmit_crossing"), .EXPECT(0)) transmit (
      .clk(core_clk), .in_reset(tx_core_rst[p]), .valid(1'b1), .ready(tx_write[p]));
    gdg_tb_after_reset #(.DOMAIN(RX), .PORT("message"), .EXPECT(1)) rx_message (
      .clk(core_clk), .in_reset(rx_core_rst[p]), .valid(msg_start[p] && message_room[p]), .ready(msg_ready[p]));
    gdg_tb_after_reset #(.DOMAIN(RX), .PORT("link_up"), .EXPECT(0)) rx_link (
      .clk(core_clk), .in_reset(rx_core_rst[p]), .valid(1'b1), .ready(link_up[p]));
    gdg_tb_after_reset #(.DOMAIN(RX), .PORT("receive_crossing"), .EXPECT(0)) receive (
      .clk(core_clk), .in_reset(rx_core_rst[p]), .valid(1'b1), .ready(rx_read[p]));

    // A frame on the receive pins as the receive MAC leaves reset is not passed on,
    // and a control frame or message offered to the framer as it leaves reset waits
    gdg_tb_after_reset #(.DOMAIN(RX), .PORT("rx_pins"), .EXPECT(0)) rx_pins (
      .clk(rx_clk[p]), .in_reset(rx_mac_rst[p]), .valid(eth_rx_ctl[p]), .ready(rx_write[p]));
    gdg_tb_after_reset #(.DOMAIN(WHOLE), .PORT("rx_pins"), .EXPECT(0)) port_rx_pins (
      .clk(rx_clk[p]), .in_reset(rx_mac_rst[p]), .valid(eth_rx_ctl[p]), .ready(rx_write[p]));
    gdg_tb_after_reset #(.DOMAIN(TX), .PORT("framer"), .EXPECT(0)) framer (
      .clk(core_clk), .in_reset(framer_rst[p]), .valid(framer_offer[p]), .ready(framer_take[p]));
    gdg_tb_after_reset #(.DOMAIN(WHOLE), .PORT("framer"), .EXPECT(0)) port_framer (
      .clk(core_clk), .in_reset(framer_rst[p]), .valid(framer_offer[p]), .ready(framer_take[p]));
  end

  gdg_tb_after_reset #(.DOMAIN("usb"), .PORT("register"), .EXPECT(0)) usb_after_register (
    .clk(core_clk), .in_reset(usb_rst), .valid(reg_valid), .ready(reg_ready));
  gdg_tb_after_reset #(.DOMAIN("usb"), .PORT("descriptor"), .EXPECT(0)) usb_after_descriptor (
    .clk(core_clk), .in_reset(usb_rst), .valid(desc_start), .ready(desc_ready));
  gdg_tb_after_reset #(.DOMAIN("usb"), .PORT("pins"), .EXPECT(0)) usb_after_pins (
    .clk(usb_clk), .in_reset(usb_rst), .valid(!usb_rxf_n), .ready(!usb_rd_n));
  gdg_tb_after_reset #(.DOMAIN("usb"), .PORT("host_bytes"), .EXPECT(0)) usb_after_host (
    .clk(core_clk), .in_reset(usb_rst), .valid(1'b1), .ready(host_read));
endmodule
