`timescale 1ns/1ps

// Top-level testbench of gudgeon_top. A case file (+case=FILE) is a list of
// steps. Every request is run on the C++ model at posting, and its completion
// is checked against the model's bytes in the SDRAM or peer models.
module tb_top;
  import gdg_tb_pkg::*;
  `include "gdg_model_dpi.svh"

  localparam logic [15:0] REG_ID          = 16'h0000;
  localparam logic [15:0] REG_VERSION     = 16'h0004;
  localparam logic [15:0] REG_STATUS      = 16'h000C;
  localparam logic [15:0] REG_RESET_HOLD  = 16'h0010;
  localparam logic [15:0] REG_RESET_PULSE = 16'h0014;
  localparam logic [15:0] REG_REJECTED    = 16'h0024;
  localparam logic [15:0] REG_CPL_COUNT   = 16'h0030;
  localparam logic [15:0] REG_ECC_INJECT  = 16'h0104;
  localparam logic [15:0] REG_PORT_BASE   = 16'h0200;
  localparam logic [15:0] REG_TRACE_CTRL  = 16'h0400;
  localparam logic [15:0] REG_TRACE_STAT  = 16'h0404;
  localparam logic [15:0] REG_SCRATCH     = 16'h0008;
  localparam logic [15:0] REG_MEMWIN_ADDR = 16'h0500;
  localparam logic [15:0] REG_MEMWIN_DATA = 16'h0504;

  localparam logic [47:0] DUT_MAC [2] = '{48'h02_47_45_43_00_00, 48'h02_47_45_43_00_01};
  localparam logic [47:0] PEER_MAC [2] = '{48'h02_50_45_45_52_00, 48'h02_50_45_45_52_01};

  // Pins
  logic        clk25 = 0;
  logic        button_n = 0;
  wire  [3:0]  led;
  wire         usb_clk;
  wire  [7:0]  usb_data;
  wire         usb_rxf_n;
  wire         usb_txe_n;
  wire         usb_rd_n;
  wire         usb_wr_n;
  wire         usb_oe_n;
  wire         usb_siwu_n;
  wire         eth_txc [2];
  wire         eth_tx_ctl [2];
  wire  [3:0]  eth_txd [2];
  wire         eth_rxc [2];
  wire         eth_rx_ctl [2];
  wire  [3:0]  eth_rxd [2];
  wire         eth_mdc [2];
  wire         eth0_mdio;
  wire         eth1_mdio;
  wire         eth_reset_n [2];
  wire         sdram_clk [2];
  wire         sdram_cke [2];
  wire         sdram_cs_n [2];
  wire         sdram_ras_n [2];
  wire         sdram_cas_n [2];
  wire         sdram_we_n [2];
  wire  [1:0]  sdram_ba [2];
  wire  [12:0] sdram_address [2];
  wire  [3:0]  sdram_dqm [2];
  wire  [31:0] sdrama_dq;
  wire  [31:0] sdramb_dq;

  pullup (eth0_mdio);
  pullup (eth1_mdio);

  always #20.0 clk25 = ~clk25;

  gudgeon_top dut (
    .clk25(clk25), .button_n(button_n), .led(led),
    .usb_clk(usb_clk), .usb_data(usb_data), .usb_rxf_n(usb_rxf_n), .usb_txe_n(usb_txe_n),
    .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n), .usb_siwu_n(usb_siwu_n),
    .eth0_txc(eth_txc[0]), .eth0_tx_ctl(eth_tx_ctl[0]), .eth0_txd(eth_txd[0]),
    .eth0_rxc(eth_rxc[0]), .eth0_rx_ctl(eth_rx_ctl[0]), .eth0_rxd(eth_rxd[0]),
    .eth0_mdc(eth_mdc[0]), .eth0_mdio(eth0_mdio), .eth0_reset_n(eth_reset_n[0]),
    .eth1_txc(eth_txc[1]), .eth1_tx_ctl(eth_tx_ctl[1]), .eth1_txd(eth_txd[1]),
    .eth1_rxc(eth_rxc[1]), .eth1_rx_ctl(eth_rx_ctl[1]), .eth1_rxd(eth_rxd[1]),
    .eth1_mdc(eth_mdc[1]), .eth1_mdio(eth1_mdio), .eth1_reset_n(eth_reset_n[1]),
    .sdrama_clk(sdram_clk[0]), .sdrama_cke(sdram_cke[0]), .sdrama_cs_n(sdram_cs_n[0]),
    .sdrama_ras_n(sdram_ras_n[0]), .sdrama_cas_n(sdram_cas_n[0]), .sdrama_we_n(sdram_we_n[0]),
    .sdrama_ba(sdram_ba[0]), .sdrama_a(sdram_address[0]), .sdrama_dqm(sdram_dqm[0]), .sdrama_dq(sdrama_dq),
    .sdramb_clk(sdram_clk[1]), .sdramb_cke(sdram_cke[1]), .sdramb_cs_n(sdram_cs_n[1]),
    .sdramb_ras_n(sdram_ras_n[1]), .sdramb_cas_n(sdram_cas_n[1]), .sdramb_we_n(sdram_we_n[1]),
    .sdramb_ba(sdram_ba[1]), .sdramb_a(sdram_address[1]), .sdramb_dqm(sdram_dqm[1]), .sdramb_dq(sdramb_dq)
  );

  // The simulation I/O cells have no output delay, so the clock reaches the SDRAM
  // models 3.25 ns after the pin clock to stand for the ODDRX1F, the output buffer
  // and the board (assumed typical figures), 6.53 ns after sdram_clk in all. Without
  // it, read data would arrive before the controller's capture edge instead of
  // around it. It must stay under 3.42 ns, or the models see command hold fail.
  localparam real BOARD_CLOCK_DELAY = 3.25;

  logic sdram_clk_board [2];

  always @(sdram_clk[0]) sdram_clk_board[0] <= #(BOARD_CLOCK_DELAY) sdram_clk[0];
  always @(sdram_clk[1]) sdram_clk_board[1] <= #(BOARD_CLOCK_DELAY) sdram_clk[1];

  // Models
  gdg_tb_sdram #(.NAME("sdram_a")) sdram_a (
    .clk(sdram_clk_board[0]), .cke(sdram_cke[0]), .cs_n(sdram_cs_n[0]), .ras_n(sdram_ras_n[0]),
    .cas_n(sdram_cas_n[0]), .we_n(sdram_we_n[0]), .ba(sdram_ba[0]), .a(sdram_address[0]),
    .dqm(sdram_dqm[0]), .dq(sdrama_dq)
  );

  gdg_tb_sdram #(.NAME("sdram_b")) sdram_b (
    .clk(sdram_clk_board[1]), .cke(sdram_cke[1]), .cs_n(sdram_cs_n[1]), .ras_n(sdram_ras_n[1]),
    .cas_n(sdram_cas_n[1]), .we_n(sdram_we_n[1]), .ba(sdram_ba[1]), .a(sdram_address[1]),
    .dqm(sdram_dqm[1]), .dq(sdramb_dq)
  );

  gdg_tb_ft232h #(.NAME("usb")) usb (
    .clkout(usb_clk), .data(usb_data), .rxf_n(usb_rxf_n), .txe_n(usb_txe_n),
    .rd_n(usb_rd_n), .wr_n(usb_wr_n), .oe_n(usb_oe_n), .siwu_n(usb_siwu_n)
  );

  gdg_tb_rgmii_peer #(.NAME("peer0")) peer0 (
    .txc(eth_txc[0]), .tx_ctl(eth_tx_ctl[0]), .txd(eth_txd[0]),
    .rxc(eth_rxc[0]), .rx_ctl(eth_rx_ctl[0]), .rxd(eth_rxd[0]), .phy_reset_n(eth_reset_n[0])
  );

  gdg_tb_rgmii_peer #(.NAME("peer1")) peer1 (
    .txc(eth_txc[1]), .tx_ctl(eth_tx_ctl[1]), .txd(eth_txd[1]),
    .rxc(eth_rxc[1]), .rx_ctl(eth_rx_ctl[1]), .rxd(eth_rxd[1]), .phy_reset_n(eth_reset_n[1])
  );

`ifndef GDG_NETLIST
  // Field, burst and order rules of the subsystem boundary
  gdg_tb_protocol_check protocol_check (
    .clk(dut.core_clk), .rst(dut.core_rst), .desc_ready(dut.desc_ready), .cpl_ack_ready(dut.cpl_ack_ready),
    .mem_req_valid(dut.mem_req_valid), .mem_req_ready(dut.mem_req_ready), .mem_req_write(dut.mem_req_write),
    .mem_req_addr(dut.mem_req_addr), .mem_req_beats(dut.mem_req_beats), .mem_req_tag(dut.mem_req_tag),
    .mem_req_data(dut.mem_req_data), .mem_req_strb(dut.mem_req_strb), .mem_req_last(dut.mem_req_last),
    .mem_rd_valid(dut.mem_rd_valid), .mem_rd_tag(dut.mem_rd_tag), .mem_rd_last(dut.mem_rd_last),
    .mem_wr_resp_valid(dut.mem_wr_resp_valid), .mem_wr_resp_tag(dut.mem_wr_resp_tag),
    .msg_valid(dut.msg_valid), .msg_ready(dut.msg_ready), .msg_last(dut.msg_last), .msg_id(dut.msg_id),
    .msg_conf_valid(dut.msg_conf_valid), .msg_conf_id(dut.msg_conf_id), .msg_conf_status(dut.msg_conf_status));

  // Handshake checks around resets, on every crossing and at the subsystem boundary
  bind gdg_async_fifo gdg_tb_crossing_check #(.DEPTH_LOG2(DEPTH_LOG2)) crossing_check (.*);

  logic [1:0] landing_fire;
  assign landing_fire  = {|(dut.land_req_valid[1] & dut.land_req_ready[1]),
                          |(dut.land_req_valid[0] & dut.land_req_ready[0])};

  gdg_tb_boundary_check boundary_check (
    .core_clk(dut.core_clk), .sdram_clk(dut.sdram_clk), .usb_clk(usb_clk), .tx_clk(dut.tx_clk),
    .rx_clk({eth_rxc[1], eth_rxc[0]}),
    .core_rst(dut.core_rst), .sdram_rst(dut.sdram_rst), .usb_rst(dut.usb_rst),
    .port_rst(dut.port_rst_async), .tx_rst(dut.port_tx_rst_async), .rx_rst(dut.port_rx_rst_async),
    .port_core_rst({dut.port1.port_rst_core, dut.port0.port_rst_core}),
    .tx_core_rst({dut.port1.tx_domain_reset, dut.port0.tx_domain_reset}),
    .rx_core_rst({dut.port1.rx_domain_reset, dut.port0.rx_domain_reset}),
    .rx_clock_lost(~dut.port_rx_clock_good),
    .rx_mac_rst({dut.port1.rx_mac_rst, dut.port0.rx_mac_rst}),
    .framer_rst({dut.port1.framer_rst, dut.port0.framer_rst}),
    .desc_valid(dut.desc_valid), .desc_ready(dut.desc_ready), .desc_last(dut.desc_last),
    .cpl_ack_valid(dut.cpl_ack_valid), .cpl_ack_ready(dut.cpl_ack_ready), .req_free(dut.req_free),
    .cpl_count(dut.cpl_count), .cpl_word(dut.cpl_word),
    .mem_req_valid(dut.mem_req_valid), .mem_req_ready(dut.mem_req_ready),
    .mem_rd_valid(dut.mem_rd_valid), .mem_wr_resp_valid(dut.mem_wr_resp_valid),
    .msg_valid(dut.msg_valid), .msg_ready(dut.msg_ready), .msg_last(dut.msg_last),
    .msg_conf_valid(dut.msg_conf_valid), .msg_conf_status(dut.msg_conf_status), .link_up(dut.link_up),
    .engine_busy(dut.engine_busy),
    .reg_valid(dut.reg_valid), .reg_ready(dut.reg_ready), .land_fire(landing_fire),
    .window_fire(|(dut.win_req_valid & dut.win_req_ready)),
    .dram_req_valid({dut.dram_req_valid[1], dut.dram_req_valid[0]}),
    .dram_req_ready({dut.dram_req_ready[1], dut.dram_req_ready[0]}),
    .dram_req_header({dut.dram_req_write[1] && dut.sdram_b.bridge.intake_state == 2'd0,
                      dut.dram_req_write[0] && dut.sdram_a.bridge.intake_state == 2'd0}),
    .command_write({dut.sdram_b.bridge.command_fifo.wr_valid && dut.sdram_b.bridge.command_fifo.wr_ready,
                    dut.sdram_a.bridge.command_fifo.wr_valid && dut.sdram_a.bridge.command_fifo.wr_ready}),
    .command_read({dut.sdram_b.bridge.command_fifo.rd_valid && dut.sdram_b.bridge.command_fifo.rd_ready,
                   dut.sdram_a.bridge.command_fifo.rd_valid && dut.sdram_a.bridge.command_fifo.rd_ready}),
    .read_data_write({dut.sdram_b.bridge.read_fifo.wr_valid && dut.sdram_b.bridge.read_fifo.wr_ready,
                      dut.sdram_a.bridge.read_fifo.wr_valid && dut.sdram_a.bridge.read_fifo.wr_ready}),
    .read_data_read({dut.sdram_b.bridge.read_fifo.rd_valid && dut.sdram_b.bridge.read_fifo.rd_ready,
                     dut.sdram_a.bridge.read_fifo.rd_valid && dut.sdram_a.bridge.read_fifo.rd_ready}),
    .response_write({dut.sdram_b.bridge.response_fifo.wr_valid && dut.sdram_b.bridge.response_fifo.wr_ready,
                     dut.sdram_a.bridge.response_fifo.wr_valid && dut.sdram_a.bridge.response_fifo.wr_ready}),
    .response_read({dut.sdram_b.bridge.response_fifo.rd_valid && dut.sdram_b.bridge.response_fifo.rd_ready,
                    dut.sdram_a.bridge.response_fifo.rd_valid && dut.sdram_a.bridge.response_fifo.rd_ready}),
    .rx_write({dut.port1.rx_crossing.wr_valid && dut.port1.rx_crossing.wr_ready,
               dut.port0.rx_crossing.wr_valid && dut.port0.rx_crossing.wr_ready}),
    .rx_read({dut.port1.rx_crossing.rd_valid && dut.port1.rx_crossing.rd_ready,
              dut.port0.rx_crossing.rd_valid && dut.port0.rx_crossing.rd_ready}),
    .tx_write({dut.port1.tx_crossing.wr_valid && dut.port1.tx_crossing.wr_ready,
               dut.port0.tx_crossing.wr_valid && dut.port0.tx_crossing.wr_ready}),
    .tx_read({dut.port1.tx_crossing.rd_valid && dut.port1.tx_crossing.rd_ready,
              dut.port0.tx_crossing.rd_valid && dut.port0.tx_crossing.rd_ready}),
    .message_room({dut.port1.tx_buffer.room, dut.port0.tx_buffer.room}),
    .framer_offer({dut.port1.control_valid || dut.port1.write_valid, dut.port0.control_valid || dut.port0.write_valid}),
    .framer_take({(dut.port1.control_valid && dut.port1.framer.control_ready) || dut.port1.framer.write_taken,
                  (dut.port0.control_valid && dut.port0.framer.control_ready) || dut.port0.framer.write_taken}),
    .host_write(dut.usb_bridge.host_to_core.wr_valid && dut.usb_bridge.host_to_core.wr_ready),
    .host_pending(dut.usb_bridge.host_to_core.rd_valid),
    .host_read(dut.usb_bridge.host_to_core.rd_valid && dut.usb_bridge.host_to_core.rd_ready),
    .reply_write(dut.usb_bridge.core_to_host.wr_valid && dut.usb_bridge.core_to_host.wr_ready),
    .reply_read(dut.usb_bridge.core_to_host.rd_valid && dut.usb_bridge.core_to_host.rd_ready),
    .usb_rxf_n(usb_rxf_n), .usb_rd_n(usb_rd_n), .usb_wr_n(usb_wr_n), .usb_oe_n(usb_oe_n),
    .eth_tx_ctl({eth_tx_ctl[1], eth_tx_ctl[0]}), .eth_rx_ctl({eth_rx_ctl[1], eth_rx_ctl[0]}));
`endif

  // Results
  int passed = 0;
  int failed = 0;
  int reported = 0;
  bit planted = 0;

  function automatic void check(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      if (reported < 50) begin
        reported++;
        if (planted) $display("%0t caught: %s", $time, what);
        else $display("%0t FAIL %s", $time, what);
      end
    end
  endfunction

  // Host memory through the SDRAM backdoor (channel = A[10])
  function automatic int unsigned channel_address(int unsigned address);
    return {6'b0, address[26:11], address[9:0]};
  endfunction

  function automatic void host_poke(int unsigned address, logic [7:0] value);
    if (address[10]) sdram_b.poke_byte(channel_address(address), value);
    else sdram_a.poke_byte(channel_address(address), value);
  endfunction

  function automatic logic [7:0] host_peek(int unsigned address);
    return address[10] ? sdram_b.peek_byte(channel_address(address))
                       : sdram_a.peek_byte(channel_address(address));
  endfunction

  function automatic real host_written_at(int unsigned address);
    return address[10] ? sdram_b.byte_written_at(channel_address(address))
                       : sdram_a.byte_written_at(channel_address(address));
  endfunction

  // Peers by port number
  function automatic void peer_queue(int port, gdg_tb_message message);
    if (rate_recording) rate_frames[port].push_back(message);
    if (port == 0) peer0.queue_write(message);
    else peer1.queue_write(message);
  endfunction

  function automatic bit peer_idle(int port);
    return port == 0 ? peer0.idle() : peer1.idle();
  endfunction

  function automatic logic [7:0] peer_peek(int port, int unsigned address);
    return port == 0 ? peer0.peek(address) : peer1.peek(address);
  endfunction

  function automatic real peer_written_at(int port, int unsigned address);
    return port == 0 ? peer0.written_at(address) : peer1.written_at(address);
  endfunction

  // A port reset or link loss may cut the frame on the wire
  function automatic void allow_cut_frame(int port);
    if (port == 0) peer0.bad_frames_allowed++;
    else peer1.bad_frames_allowed++;
  endfunction

  // Address space: everything is allocated once, so regions never overlap
  int unsigned next_host = 32'h0010_0000;
  int unsigned next_remote [2] = '{32'h4000_0000, 32'h4000_0000};

  function automatic int unsigned allocate_host(int unsigned bytes, int unsigned align);
    int unsigned base = (next_host + align - 1) & ~(align - 1);
    next_host = base + bytes;
    return base;
  endfunction

  function automatic int unsigned allocate_remote(int port, int unsigned bytes);
    int unsigned base = (next_remote[port] + 1023) & ~32'd1023;
    next_remote[port] = base + bytes + 1024;
    return base;
  endfunction

  // Scatter list shapes: 0 one element, 1 random split, 2 as many elements as allowed
  typedef struct {
    int unsigned address;
    int unsigned length;
  } element_t;

  function automatic void make_list(int unsigned total, int max_elements, int shape, bit remote,
                                    int port, output element_t list [$]);
    int unsigned cuts [$];
    int count;
    list = {};
    count = shape == 0 ? 1 : shape == 2 ? max_elements : 2 + int'($urandom_range(max_elements - 2));
    cuts.push_back(0);
    for (int i = 1; i < count; i++) begin
      int unsigned cut;
      do cut = 1 + $urandom_range(total - 2);
      while (cut inside {cuts});
      cuts.push_back(cut);
    end
    cuts.sort();
    cuts.push_back(total);
    for (int i = 0; i < count; i++) begin
      element_t element;
      element.length = cuts[i + 1] - cuts[i];
      if (remote) element.address = allocate_remote(port, element.length) + (shape == 0 ? 0 : $urandom_range(1023));
      else element.address = allocate_host(element.length + 64, shape == 0 ? 1024 : 1) +
                             (shape == 0 ? 0 : $urandom_range(47));
      list.push_back(element);
    end
  endfunction

  // Bytes [offset, offset + length) of a list's stream, as list pieces
  function automatic void stream_pieces(element_t list [$], int unsigned offset, int unsigned length,
                                        ref element_t pieces [$]);
    int unsigned position = 0;
    foreach (list[i]) begin
      int unsigned low = position > offset ? position : offset;
      int unsigned high = position + list[i].length < offset + length ? position + list[i].length
                                                                      : offset + length;
      if (low < high) begin
        element_t piece;
        piece.address = list[i].address + (low - position);
        piece.length = high - low;
        pieces.push_back(piece);
      end
      position += list[i].length;
    end
  endfunction

  // Requests
  gdg_tb_request outstanding [int];
  gdg_tb_request finished [$];
  int            next_tag = 0;
  int            expected_sequence = 0;
  element_t      last_sources [$];
  element_t      last_outputs [$];
  int            last_k = 0;
  int            last_m = 0;

  function automatic int allocate_tag();
    for (int i = 0; i < 256; i++) begin
      int tag = (next_tag + i) % 256;
      if (!outstanding.exists(tag)) begin
        next_tag = tag + 1;
        return tag;
      end
    end
    return -1;
  endfunction

  // Accepted status sets: names joined by '|'
  function automatic int parse_status_set(string text, output bit use_model);
    int mask = 0;
    int start = 0;
    use_model = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == "|") begin
        string name = text.substr(start, i - 1);
        case (name)
          "ok":        mask |= 1 << SUCCESS;
          "link_down": mask |= 1 << LINK_DOWN;
          "ecc":       mask |= 1 << ECC_ERROR;
          "memory":    mask |= 1 << MEMORY_ERROR;
          "message":   mask |= 1 << MESSAGE_FAILED;
          "remote":    mask |= 1 << REMOTE_MEMORY_ERROR;
          "model":     use_model = 1;
          "any":       mask = -1;
          default:     check(0, $sformatf("unknown status name '%s' in case file", name));
        endcase
        start = i + 1;
      end
    end
    return mask;
  endfunction

  // Build a descriptor on the model, run it and keep the expected bytes
  function automatic gdg_tb_request model_request(string label, int opcode, int k, int m,
                                                  int destination, element_t sources [$],
                                                  element_t outputs [$], int breakage,
                                                  longint unsigned lost_mask, int code_m,
                                                  ref logic [31:0] words [$]);
    gdg_tb_request request = new();
    request.label = label;
    request.tag = allocate_tag();
    request.k = k;
    request.m = m;
    request.destination = destination;

    gdg_model_build_begin(request.tag, opcode, k, m, destination);
    if (lost_mask != 0) void'(gdg_model_build_recovery(code_m, lost_mask));
    else gdg_model_build_cauchy();
    foreach (sources[i]) void'(gdg_model_build_source(sources[i].address, sources[i].length));
    foreach (outputs[i]) void'(gdg_model_build_output(outputs[i].address, outputs[i].length));
    words = {};
    for (int i = 0; i < DESC_WORDS; i++) words.push_back(gdg_model_build_word(i));

    // Bad requests: break one field of a good one
    case (breakage)
      BAD_OPCODE:      words[0][11:8] = 4'h7;
      BAD_K:           words[0][17:12] = 6'd33;
      BAD_M:           words[0][20:18] = 3'd5;
      BAD_DESTINATION: words[0][22:21] = 2'd3;
      BAD_SOURCE_LIST: words[35] = words[35] - 1;
      BAD_OUTPUT_LIST: words[163] = words[163] + 1;
      BAD_ADDRESS:     words[34] = words[35] > 1 ? 32'h0800_0000 - words[35] / 2 : 32'h0800_0000;
      default: ;
    endcase

    gdg_model_desc_clear();
    foreach (words[i]) gdg_model_desc_word(i, words[i]);
    check(gdg_model_desc_overlap() == 0, $sformatf("%s: test request has no overlapping lists", label));
    request.model_status = gdg_model_run();
    model_checksums(request);

    foreach (outputs[i]) begin
      request.region_low.push_back(outputs[i].address);
      request.region_high.push_back(outputs[i].address + outputs[i].length);
      if (request.model_status == SUCCESS)
        for (int unsigned j = 0; j < outputs[i].length; j++) begin
          int unsigned address = outputs[i].address + j;
          request.out_address.push_back(address);
          request.out_value.push_back(destination == 0 ? 8'(gdg_model_mem_read8(address))
                                                       : 8'(gdg_model_peer_read8(destination - 1, address)));
        end
    end
    return request;
  endfunction

  function automatic void fill_sources(element_t sources [$]);
    foreach (sources[i])
      for (int unsigned j = 0; j < sources[i].length; j++) begin
        logic [7:0] value = 8'($urandom);
        host_poke(sources[i].address + j, value);
        gdg_model_mem_write8(sources[i].address + j, value);
      end
  endfunction

  task automatic post_request(gdg_tb_request request, logic [31:0] words [$], string expect_text,
                              output int answer);
    request.accepted = parse_status_set(expect_text, request.use_model_status);
    request.post_time = $realtime;
    outstanding[request.tag] = request;
    if (capture_name != "") run_capture(request, words, answer);
    else usb.post(words, answer);
    if (answer != 0) outstanding.delete(request.tag);
  endtask

  task automatic step_post(int k, int m, int destination, int shape, string expect_text,
                           int breakage);
    element_t sources [$];
    element_t outputs [$];
    logic [31:0] words [$];
    gdg_tb_request request;
    int answer;
    int source_elements = shape == 2 ? 64 : 24;
    int output_elements = shape == 2 ? 16 : 8;

    make_list(16384 * k, source_elements, shape, 0, 0, sources);
    make_list(16384 * m, output_elements, shape, destination != 0, destination - 1, outputs);
    fill_sources(sources);
    request = model_request($sformatf("%0d+%0d to %0d", k, m, destination), 1, k, m, destination,
                            sources, outputs, breakage, 0, 0, words);
    post_request(request, words, expect_text, answer);
    check(answer == 0, $sformatf("%s: POST accepted (answer %0d)", request.label, answer));
    if (breakage == 0 && destination == 0) begin
      last_sources = sources;
      last_outputs = outputs;
      last_k = k;
      last_m = m;
    end
  endtask

  // Output stream byte of a request, as the model wrote it
  function automatic logic [7:0] recovered_byte(gdg_tb_request request, element_t outputs [$], int offset);
    element_t piece [$];
    stream_pieces(outputs, offset, 1, piece);
    return 8'(gdg_model_mem_read8(piece[0].address));
  endfunction

  // Recovery of the strips in lost_mask from the last host encode
  task automatic step_recover(longint unsigned lost_mask, string expect_text);
    element_t sources [$];
    element_t outputs [$];
    logic [31:0] words [$];
    gdg_tb_request request;
    int answer;
    int count = gdg_model_recovery_count(last_k, last_m, lost_mask);

    check(count > 0, $sformatf("recovery plan exists for mask 0x%0h", lost_mask));
    if (count <= 0) return;
    for (int s = 0; s < last_k; s++) begin
      int strip = gdg_model_recovery_source(last_k, last_m, lost_mask, s);
      if (strip < last_k) stream_pieces(last_sources, 16384 * strip, 16384, sources);
      else stream_pieces(last_outputs, 16384 * (strip - last_k), 16384, sources);
    end
    make_list(16384 * count, 8, 1, 0, 0, outputs);
    request = model_request($sformatf("recover 0x%0h", lost_mask), 2, last_k, count, 0, sources,
                            outputs, 0, lost_mask, last_m, words);

    // Recovered strips must equal the originals
    for (int r = 0; r < count; r++) begin
      int strip = gdg_model_recovery_output(last_k, last_m, lost_mask, r);
      element_t original [$];
      int wrong = 0;
      int offset = 0;
      if (strip < last_k) stream_pieces(last_sources, 16384 * strip, 16384, original);
      else stream_pieces(last_outputs, 16384 * (strip - last_k), 16384, original);
      foreach (original[i]) begin
        for (int unsigned j = 0; j < original[i].length; j++)
          if (8'(gdg_model_mem_read8(original[i].address + j)) != recovered_byte(request, outputs, 16384 * r + offset + int'(j)))
            wrong++;
        offset += int'(original[i].length);
      end
      check(wrong == 0, $sformatf("model recovers strip %0d (%0d bytes differ)", strip, wrong));
    end
    post_request(request, words, expect_text, answer);
    check(answer == 0, $sformatf("%s: POST accepted", request.label));
  endtask

  // Trace captures through the host program
  import "DPI-C" function int gdg_host_start(input string command);
  import "DPI-C" function int gdg_host_take();
  import "DPI-C" function void gdg_host_give(input int value, input int lost);
  import "DPI-C" function int gdg_host_finish();

  string capture_name = "";
  string capture_pattern = "";
  bit    capture_after_reset = 0;
  int    capture_drop_byte = -1;
  bit    capture_overflow = 0;
  logic [31:0] capture_also_words [$];
  string capture_expect = "";
  int    capture_inject = -1;
  int    capture_inject_polls = 0;

  // The host program owns the FT232H model while it runs. Bytes go through pipes,
  // and the byte numbered drop_byte (counting from 0) from the FPGA is lost on the way.
  task automatic run_host(string command, int drop_byte, output int exit_status);
    int delivered = 0;
    bit closed = 0;
    usb.lock();
    exit_status = -1;
    if (gdg_host_start(command) != 0) begin
      check(0, $sformatf("host program starts (%s)", command));
      usb.unlock();
      return;
    end
    while (!closed || usb.to_fpga.size() != 0) begin
      @(posedge usb.clkout);
      while (!closed && usb.to_fpga.size() < 64) begin
        int value = gdg_host_take();
        if (value == -2) closed = 1;
        if (value < 0) break;
        usb.to_fpga.push_back(8'(value));
      end
      while (usb.from_fpga.size() != 0) begin
        logic [7:0] value = usb.from_fpga.pop_front();
        gdg_host_give(int'(value), int'(delivered++ == drop_byte));
      end
    end
    exit_status = gdg_host_finish();

    // A host program that gave up leaves replies to its last commands behind
    repeat (exit_status == 0 ? 200 : 6000) @(posedge usb.clkout);
    if (exit_status == 0)
      check(usb.from_fpga.size() == 0, $sformatf("no reply left over after the host program (%0d bytes)",
                                                usb.from_fpga.size()));
    usb.from_fpga.delete();
    usb.unlock();
  endtask

  // Every byte of every source element, 64 to a line
  function automatic void write_capture_memory(string path, logic [31:0] words [$]);
    int fd = $fopen(path, "w");
    check(fd != 0, $sformatf("%s can be written", path));
    if (fd == 0) return;
    for (int first = 0; first < words.size(); first += DESC_WORDS) begin
      for (int e = 0; e < int'(words[first + 1][6:0]); e++) begin
        int unsigned address = words[first + 34 + 2 * e];
        int unsigned length = words[first + 35 + 2 * e];
        for (int unsigned offset = 0; offset < length; offset += 64) begin
          string line = $sformatf("%07X ", address + offset);
          for (int unsigned i = offset; i < length && i < offset + 64; i++)
            line = {line, $sformatf("%02X", host_peek(address + i))};
          $fdisplay(fd, "%s", line);
        end
      end
    end
    $fclose(fd);
  endfunction

  // Posts the request through the host program, which arms the trace, waits for the
  // completion and writes the capture folder. The completion record comes back through
  // a file so that the scoreboard checks it as usual.
  task automatic run_capture(gdg_tb_request request, logic [31:0] words [$], output int answer);
    string root;
    string work;
    string host;
    string rtl = "unknown";
    string folder;
    string descriptor_file;
    string also_file;
    string completion_file;
    string command;
    logic [31:0] all_words [$];
    string destination;
    int fd;
    int exit_status;
    bit netlist = 0;
`ifdef GDG_NETLIST
    netlist = 1;
`endif

    answer = -1;
    check(capture_after_reset, $sformatf("capture %s starts after its own core reset", capture_name));
    capture_after_reset = 0;
    if (!$value$plusargs("capture_root=%s", root) || !$value$plusargs("host_program=%s", host)) begin
      check(0, "+capture_root and +host_program given for a capture");
      return;
    end
    void'($value$plusargs("capture_rtl=%s", rtl));
    work = root;
    void'($value$plusargs("capture_work=%s", work));
    folder = {root, "/", capture_name};
    descriptor_file = {work, "/", capture_name, ".descriptor"};
    completion_file = {work, "/", capture_name, ".completion"};
    void'($system($sformatf("rm -rf %s %s %s && mkdir -p %s %s", folder, descriptor_file, completion_file, folder,
                            work)));

    fd = $fopen(descriptor_file, "w");
    foreach (words[i]) $fdisplay(fd, "%08X", words[i]);
    $fclose(fd);
    all_words = words;
    foreach (capture_also_words[i]) all_words.push_back(capture_also_words[i]);
    write_capture_memory({folder, "/memory.txt"}, all_words);

    case (words[0][22:21])
      2'd1: destination = "peer0";
      2'd2: destination = "peer1";
      default: destination = "host";
    endcase
    command = $sformatf("%s --link fd:3,4 --timeout 120 capture %s %s --completion %s", host, descriptor_file,
                        folder, completion_file);
    command = {command, $sformatf(" --info pattern=%s --info k=%0d --info m=%0d --info destination=%s", capture_pattern,
                                  words[0][17:12], words[0][20:18], destination)};
    command = {command, $sformatf(" --info netlist=%0d --info rtl=%s", netlist, rtl)};
    if (capture_expect != "") command = {command, " --info expect=", capture_expect};

    // A second request posted right behind the first goes into the same capture
    if (capture_also_words.size() != 0) begin
      also_file = {work, "/", capture_name, ".also"};
      fd = $fopen(also_file, "w");
      foreach (capture_also_words[i]) $fdisplay(fd, "%08X", capture_also_words[i]);
      $fclose(fd);
      command = {command, " --also ", also_file};
    end
    if (capture_inject >= 0)
      command = {command, $sformatf(" --inject 0x%02x --inject-polls %0d", capture_inject, capture_inject_polls)};
    pause_poller();
    $display("%0t capture %s: %s", $time, capture_name, command);

    // A planted overflow holds the flag behind TRACE_STATUS, which exists only in the RTL
    if (capture_overflow) begin
`ifndef GDG_NETLIST
      force dut.trace.overflow = 1'b1;
`else
      check(0, "a planted trace overflow needs the RTL");
`endif
    end
    run_host(command, capture_drop_byte, exit_status);
`ifndef GDG_NETLIST
    if (capture_overflow) release dut.trace.overflow;
`endif

    if (capture_drop_byte >= 0 || capture_overflow) begin
      check(exit_status == 1, $sformatf("capture %s with a planted fault is refused (exit %0d)", capture_name,
                                        exit_status));
      fd = $fopen({folder, "/trace.txt"}, "r");
      check(fd == 0, $sformatf("refused capture %s has no trace", capture_name));
      if (fd != 0) $fclose(fd);
      void'($system($sformatf("rm -rf %s", folder)));
      outstanding.delete(request.tag);
      answer = 0;
    end else begin
      logic [31:0] record [$];
      check(exit_status == 0, $sformatf("host program captures %s (exit %0d)", capture_name, exit_status));
      fd = 0;
      if (exit_status == 0) fd = $fopen(completion_file, "r");
      if (fd != 0) begin
        logic [31:0] value;
        while ($fscanf(fd, "%h", value) == 1) record.push_back(value);
        $fclose(fd);
      end
      if (record.size() == CPL_WORDS * (1 + capture_also_words.size() / DESC_WORDS)) begin
        cpl_visible_time = $realtime;
        answer = 0;
        for (int first = 0; first < record.size(); first += CPL_WORDS)
          handle_completion(record[first:first + CPL_WORDS - 1]);
      end else begin
        check(0, $sformatf("capture %s returns a completion record (%0d words)", capture_name, record.size()));
        outstanding.delete(request.tag);
      end
    end
    $display("%0t capture %s done", $time, capture_name);
    capture_drop_byte = -1;
    capture_overflow = 0;
    capture_also_words = {};
    capture_expect = "";
    capture_inject = -1;
    capture_name = "";
    poller_enable = 1;
  endtask

  // A core reset that leaves both ports disabled, for captures that need no link. Setting
  // the ports up again would cost the millisecond the PHY models take to link.
  task automatic step_capture_reset();
    logic [31:0] value;
    bit ok;
    pause_poller();
    usb.core_reset();
    #300.0;
    usb.reg_read(REG_ID, value, ok);
    check(ok && value == 32'h4745_4331, "register read right after a core reset");
    capture_after_reset = 1;
    outstanding.delete();
    expected_sequence = 0;
    allow_cut_frame(0);
    allow_cut_frame(1);
    poller_enable = 1;
  endtask

  // Status name in the host program's case.txt for a status of the case file
  function automatic string host_status_name(string text);
    case (text)
      "ok":      return "SUCCESS";
      "ecc":     return "ECC_ERROR";
      "memory":  return "MEMORY_ERROR";
      "message": return "MESSAGE_FAILED";
      "remote":  return "REMOTE_MEMORY_ERROR";
      default:   return text.toupper();
    endcase
  endfunction

  // A request for the next capture, posted by the host program right behind the
  // captured one
  task automatic step_capture_also(int k, int m, int destination, string expect_text);
    element_t sources [$];
    element_t outputs [$];
    logic [31:0] words [$];
    gdg_tb_request request;

    make_list(16384 * k, 24, 1, 0, 0, sources);
    make_list(16384 * m, 8, 1, destination != 0, destination - 1, outputs);
    fill_sources(sources);
    request = model_request($sformatf("%0d+%0d to %0d", k, m, destination), 1, k, m, destination,
                            sources, outputs, 0, 0, 0, words);
    request.accepted = parse_status_set(expect_text, request.use_model_status);
    request.post_time = $realtime;
    outstanding[request.tag] = request;
    foreach (words[i]) capture_also_words.push_back(words[i]);
    capture_expect = capture_expect == "" ? host_status_name(expect_text)
                                          : {capture_expect, ",", host_status_name(expect_text)};
  endtask

  // Pulls the cables of the listed ports (0, 1 or 01) in one step once every one of
  // them has 15 frames open, and prints the core cycle
  task automatic pull_on_full_window(string ports, real limit);
`ifdef GDG_NETLIST
    check(0, "pull_on_full_window needs the transport state, which a netlist build leaves out");
`else
    bit pull [2];
    bit full = 0;
    real start = $realtime;
    pull[0] = ports == "0" || ports == "01";
    pull[1] = ports == "1" || ports == "01";
    while (!full && $realtime - start < limit) begin
      @(posedge dut.core_clk);
      full = (!pull[0] || dut.port0.transport.window_used == 4'd15) &&
             (!pull[1] || dut.port1.transport.window_used == 4'd15);
    end
    check(full, $sformatf("15 frames open on port %s before the cable pull", ports));
    if (!full) return;
    $display("%0t cable pull of port %s with full windows", $time, ports);
    for (int p = 0; p < 2; p++)
      if (pull[p]) begin
        allow_cut_frame(p);
        fence_running_requests(p);
        gdg_model_set_link(p, 0);
      end
    fork
      if (pull[0]) peer0.cable_pull();
      if (pull[1]) peer1.cable_pull();
    join
`endif
  endtask

  // The captured request's status leads the expected list. A double-bit injection makes
  // it ECC_ERROR unless the case names one.
  task automatic step_capture();
    string expect_text = capture_inject >= 0 && capture_inject[5] ? "ecc" : "ok";
    capture_name = tokens[1];
    if (tokens[2] == "encode" && tokens.size() == 7) expect_text = tokens[6];
    if (expect_text != "ok" || capture_expect != "")
      capture_expect = capture_expect == "" ? host_status_name(expect_text)
                                            : {host_status_name(expect_text), ",", capture_expect};
    if (tokens[2] == "recover" && arguments(3)) begin
      capture_pattern = $sformatf("0x%03x", tokens[3].atohex());
      step_recover(tokens[3].atohex(), expect_text);
    end else if (tokens[2] == "encode" && (tokens.size() == 7 || arguments(5))) begin
      capture_pattern = "encode";
      step_post(tokens[3].atoi(), tokens[4].atoi(), destination_code(tokens[5]), 1, expect_text, 0);
    end else begin
      check(0, $sformatf("capture %s: unknown kind '%s'", tokens[1], tokens[2]));
    end
    capture_name = "";
  endtask

  // Host memory through the register window, checked at the SDRAM pins
  task automatic step_window(int count);
    int unsigned base = allocate_host(4 * count + 64, 4) + 4 * $urandom_range(7);
    logic [31:0] values [$];
    logic [31:0] readback [$];
    int wrong = 0;
    bit ok;
    for (int i = 0; i < count; i++) values.push_back($urandom);
    usb.reg_write(REG_MEMWIN_ADDR, base);
    usb.burst_write(REG_MEMWIN_DATA, values);
    usb.reg_write(REG_MEMWIN_ADDR, base);
    usb.burst_read(REG_MEMWIN_DATA, count, readback, ok);
    foreach (values[i]) begin
      for (int b = 0; b < 4; b++)
        if (host_peek(base + 4 * i + b) != values[i][8*b +: 8]) wrong++;
      gdg_model_mem_write32(base + 4 * i, values[i]);
    end
    check(wrong == 0, $sformatf("%0d window words written at 0x%08x reach the SDRAM (%0d bytes wrong)",
                                count, base, wrong));
    check(ok && readback == values, "window words read back");
  endtask

`ifndef GDG_NETLIST
  // Timing the interface document gives to the host: hk_tick first rises at the 50th
  // edge after the core reset's release edge and then every 50th, ENGINE_STATUS bit e
  // falls 37 cycles before CPL_COUNT counts the engine's record, and behind the bridge
  // the request queue never drops a descriptor. Cycles count edges since the release.
  // GDG_TB_WRONG_TIMING plants wrong figures and a dropped descriptor, and every one of
  // these three checks must then fail.
`ifdef GDG_TB_WRONG_TIMING
  localparam int TICK_PERIOD = 49;
  localparam int BUSY_LEAD = 36;

  initial begin
    #200000.0;
    force dut.desc_rejected_count = 16'd1;
    #100.0;
    release dut.desc_rejected_count;
  end
`else
  localparam int TICK_PERIOD = 50;
  localparam int BUSY_LEAD = 37;
`endif

  int tick_errors = 0;
  int tick_checks = 0;
  int busy_errors = 0;
  int busy_checks = 0;
  int boundary_drops = 0;
  int core_cycle = 0;
  int next_tick = 0;
  logic [3:0] busy_before = '0;
  int busy_fall [$];

  always @(posedge dut.core_clk) begin
    if (dut.core_rst) begin
      core_cycle = 0;
      next_tick = TICK_PERIOD + 1;
      busy_before = '0;
      busy_fall.delete();
    end else begin
      core_cycle++;

      if (dut.hk_tick || core_cycle == next_tick) begin
        tick_checks++;
        if (!dut.hk_tick || core_cycle != next_tick) begin
          tick_errors++;
          if (tick_errors <= 5)
            $display("%0t hk_tick %0d at cycle %0d after the core reset, expected at %0d", $time, dut.hk_tick,
                     core_cycle, next_tick);
        end
        next_tick = core_cycle + TICK_PERIOD;
      end

      for (int e = 0; e < 4; e++)
        if (busy_before[e] && !dut.engine_busy[e]) busy_fall.push_back(core_cycle - 1 + BUSY_LEAD);
      busy_before = dut.engine_busy;

      if (dut.subsystem.completion_queue.writing &&
          dut.subsystem.completion_queue.write_word == 6'(CPL_WORDS - 1) &&
          dut.subsystem.completion_queue.header_word[18]) begin
        busy_checks++;
        if (busy_fall.size() == 0 || busy_fall[0] != core_cycle) begin
          busy_errors++;
          if (busy_errors <= 5)
            $display("%0t record counted at cycle %0d, ENGINE_STATUS fell for cycle %0d", $time, core_cycle,
                     busy_fall.size() == 0 ? -1 : busy_fall[0] - BUSY_LEAD);
        end
        if (busy_fall.size() != 0) void'(busy_fall.pop_front());
      end

      if (dut.desc_rejected_count != 16'd0) boundary_drops++;
    end
  end
`endif

  // Completions. A record counts as seen from the cycle it enters the completion queue
  // at the subsystem boundary, because the USB round trip alone would hide a completion
  // that overtakes its last writes by a microsecond. CPL_COUNT may follow an
  // acknowledgement a cycle late, so a new record is only believed after three cycles.
  bit  poller_enable = 1;
  bit  poller_busy = 0;
  real cpl_visible_time = 0.0;
  real record_time [int];
  int  records_seen = 0;
  int  acks_seen = 0;
  int  stable_cycles = 0;

`ifdef GDG_NETLIST
  // The netlist keeps no cpl_count net, so the count is rebuilt from the queue's own
  // strobes: a record is counted when its last word is written and dropped on removal.
  logic [4:0] cpl_count = '0;

  always @(posedge dut.core_clk or posedge dut.core_rst) begin
    if (dut.core_rst) cpl_count <= '0;
    else cpl_count <= cpl_count + 5'(dut.\subsystem.completion_queue.writing  &&
                                     dut.\subsystem.completion_queue.write_word  == 6'(CPL_WORDS - 1))
                                - 5'(dut.\subsystem.completion_queue.remove );
  end
  wire cpl_removed = dut.\subsystem.completion_queue.remove ;
`else
  wire [4:0] cpl_count = dut.cpl_count;
  wire cpl_removed = dut.subsystem.completion_queue.remove;
`endif

  always @(posedge dut.core_clk) begin
    int total;
    if (dut.core_rst) begin
      records_seen = 0;
      acks_seen = 0;
      stable_cycles = 0;
    end else begin
      // an acknowledgement that matches no head removes nothing
      if (cpl_removed) acks_seen++;
      total = int'(cpl_count) + acks_seen;
      stable_cycles = total > records_seen ? stable_cycles + 1 : 0;
      if (stable_cycles >= 3) begin
        for (int sequence_number = records_seen; sequence_number < total; sequence_number++)
          record_time[sequence_number % 65536] = $realtime;
        records_seen = total;
        stable_cycles = 0;
      end
    end
  end

  function automatic void late_write_scan(gdg_tb_request request);
    int late = 0;
    bit dispatch_error = request.status >= BAD_OPCODE && request.status <= BAD_ADDRESS;
    real limit = dispatch_error ? request.post_time : request.complete_time;
    foreach (request.region_low[i])
      for (int unsigned address = request.region_low[i]; address < request.region_high[i]; address++) begin
        real written = request.destination == 0 ? host_written_at(address)
                                                : peer_written_at(request.destination - 1, address);
        if (written > limit) late++;
      end
    if (dispatch_error)
      check(late == 0, $sformatf("%s: no write to the outputs of a bad request (%0d bytes)", request.label, late));
    else
      check(late == 0, $sformatf("%s: no write after the completion was read (%0d bytes)", request.label, late));
  endfunction

  // These two are kept out of line, because Verilator would otherwise unroll their loops
  // into every inlined caller, which made the top-level build several times slower.
  function automatic void model_checksums(gdg_tb_request request);
    /* verilator no_inline_task */
    foreach (request.checksum[i]) request.checksum[i] = gdg_model_checksum(i);
  endfunction

  function automatic int checksum_mismatches(logic [31:0] words [$], gdg_tb_request request, int status,
                                             bit ran);
    /* verilator no_inline_task */
    int wrong = 0;
    for (int i = 0; i < 32; i++) begin
      logic [31:0] expected = status == SUCCESS && ran ? request.checksum[i] : 32'h0;
      if (words[2 + i] != expected) begin
        if (wrong < 4)
          $display("%0t %s: completion word %0d is 0x%08x, model 0x%08x (k %0d, status 0x%02x)", $time,
                   request.label, 2 + i, words[2 + i], expected, request.k, status);
        wrong++;
      end
    end
    return wrong;
  endfunction

  function automatic void handle_completion(logic [31:0] words [$]);
    int tag = int'(words[0][7:0]);
    int status = int'(words[0][15:8]);
    bit ran = words[0][18];
    gdg_tb_request request;
    int wrong = 0;
    int unwritten = 0;
    int wrong_checksums = 0;

    check(words[0][31:19] == 0 && words[1][31:16] == 0 && words[34] == 0 && words[35] == 0,
          $sformatf("completion reserved bits and words 34 and 35 are zero (0x%08x 0x%08x 0x%08x 0x%08x)",
                    words[0], words[1], words[34], words[35]));
    check(int'(words[1][15:0]) == expected_sequence,
          $sformatf("completion sequence %0d, expected %0d", words[1][15:0], expected_sequence));
    expected_sequence = (int'(words[1][15:0]) + 1) % 65536;

    if (!outstanding.exists(tag)) begin
      check(0, $sformatf("completion for tag %0d that is not outstanding (status 0x%02x)", tag, status));
      return;
    end
    request = outstanding[tag];
    outstanding.delete(tag);
    $display("%0t completion: tag %0d %s, status 0x%02x, engine %0d, sequence %0d", $time, tag,
             request.label, status, words[0][17:16], words[1][15:0]);
    request.status = status;
    request.ran = ran;
    request.engine = int'(words[0][17:16]);
    request.record = words;
    request.complete_time = cpl_visible_time;
    if (record_time.exists(int'(words[1][15:0])) && record_time[int'(words[1][15:0])] < cpl_visible_time)
      request.complete_time = record_time[int'(words[1][15:0])];
    finished.push_back(request);

    if (request.use_model_status)
      check(status == request.model_status,
            $sformatf("%s: status 0x%02x, model 0x%02x", request.label, status, request.model_status));
    else
      check(status < 32 && request.accepted[status],
            $sformatf("%s: status 0x%02x not accepted (mask 0x%0h)", request.label, status,
                      request.accepted));
    if (status >= BAD_OPCODE && status <= BAD_ADDRESS)
      check(!ran, $sformatf("%s: dispatch error did not run on an engine", request.label));
    if (status == SUCCESS || (status >= ECC_ERROR && status <= REMOTE_MEMORY_ERROR))
      check(ran, $sformatf("%s: ran bit set", request.label));

    // Checksum words: the model's for a request that succeeded, 0 for every other record
    if (!request.own_checksum) begin
      wrong_checksums = checksum_mismatches(words, request, status, ran);
      check(wrong_checksums == 0, $sformatf("%s: completion words 2 to 33 match the model (%0d wrong)", request.label,
                                            wrong_checksums));
    end

    if (status == SUCCESS) begin
      real last_write = 0.0;
      foreach (request.out_address[i]) begin
        int unsigned address = request.out_address[i];
        logic [7:0] actual;
        real written;
        if (request.destination == 0) begin
          actual = host_peek(address);
          written = host_written_at(address);
        end else begin
          actual = peer_peek(request.destination - 1, address);
          written = peer_written_at(request.destination - 1, address);
        end
        if (actual != request.out_value[i]) begin
          if (wrong < 4)
            $display("%0t %s: byte 0x%08x is 0x%02x, model 0x%02x", $time, request.label, address,
                     actual, request.out_value[i]);
          wrong++;
        end
        if (written < request.post_time || written > request.complete_time) unwritten++;
        if (written > last_write) last_write = written;
      end
      $display("%0t   last output byte written %.0f ns before the record entered the queue", $time,
               request.complete_time - last_write);
      check(wrong == 0, $sformatf("%s: %0d output bytes match the model (%0d wrong)", request.label,
                                  request.out_address.size(), wrong));
      check(unwritten == 0, $sformatf("%s: every output byte written before its completion (%0d not)",
                                      request.label, unwritten));
    end else if (!ran) begin
      late_write_scan(request);
    end
  endfunction

  task automatic read_one_completion();
    logic [31:0] words [$];
    bit ok;
    cpl_visible_time = $realtime;
    usb.cpl_read_head(words, ok);
    check(ok, "completion head read answered");
    if (!ok) return;
    handle_completion(words);
    usb.cpl_ack(words[1][15:0]);
  endtask

  task automatic completion_poller();
    forever begin
      if (poller_enable) begin
        int count;
        bit ok;
        poller_busy = 1;
        usb.cpl_count(count, ok);
        if (ok && count > 0) read_one_completion();
        poller_busy = 0;
        if (!ok || (count == 0 && outstanding.size() == 0)) #2000.0;
      end else begin
        #1000.0;
      end
    end
  endtask

  task automatic pause_poller();
    poller_enable = 0;
    while (poller_busy) #100.0;
  endtask

  // Landing traffic from the peers into host memory
  gdg_tb_message landing [$];
  int landing_checked = 0;
  real landing_start = 0.0;

  function automatic gdg_tb_message landing_message(int unsigned address, int length);
    gdg_tb_message message = new(address);
    for (int i = 0; i < length; i++) begin
      logic [7:0] value = 8'($urandom);
      message.payload.push_back(value);
      gdg_model_mem_write8(address + i, value);
    end
    landing.push_back(message);
    return message;
  endfunction

  // Channel selects blocks: 0 A only, 1 B only, 2 both. One frame per 1 KB block.
  task automatic step_land(int port, int channel, int bytes, int frame_bytes);
    int frames = (bytes + frame_bytes - 1) / frame_bytes;
    int unsigned base = allocate_host(2048 * frames + 2048, 2048);
    int queued = 0;
    for (int unsigned block = base; queued < bytes; block += 1024) begin
      if (channel == 2 || int'(block[10]) == channel) begin
        peer_queue(port, landing_message(block, frame_bytes));
        queued += frame_bytes;
      end
    end
  endtask

  // Frames that overlap another port's frame are judged by the random rounds instead
  bit landing_shared [int unsigned];

  function automatic void check_acknowledged(gdg_tb_message message);
    int wrong = 0;
    int late = 0;
    if (landing_shared.exists(message.address)) return;
    foreach (message.payload[i]) begin
      if (host_peek(message.address + i) != message.payload[i]) wrong++;
      if (host_written_at(message.address + i) > message.done_time ||
          host_written_at(message.address + i) < 0.0) late++;
    end
    check(wrong == 0 && late == 0,
          $sformatf("landed frame at 0x%08x acknowledged only after it was written (%0d wrong, %0d late)",
                    message.address, wrong, late));
    landing_checked++;
  endfunction

  task automatic landing_checker();
    forever begin
      #1000.0;
      while (peer0.acknowledged.size() != 0) check_acknowledged(peer0.acknowledged.pop_front());
      while (peer1.acknowledged.size() != 0) check_acknowledged(peer1.acknowledged.pop_front());
    end
  endtask

  task automatic wait_landed(real limit);
    real start = $realtime;
    while (!(peer_idle(0) && peer_idle(1)) && $realtime - start < limit) #1000.0;
    check(peer_idle(0) && peer_idle(1), "every landing frame acknowledged");
  endtask

  // Both ports land regions while the engines encode each one as soon as it is in
  task automatic step_land_encode(int k, int m, int destination, int rounds);
    int unsigned regions [$];
    gdg_tb_message round_messages [$][$];
    real start = $realtime;
    int bytes = 0;
    landing_start = start;
    rate_begin();
    for (int r = 0; r < rounds; r++) begin
      gdg_tb_message messages [$];
      int unsigned base = allocate_host(16384 * k, 1024);
      regions.push_back(base);
      for (int b = 0; b < 16 * k; b++) begin
        gdg_tb_message message = landing_message(base + 1024 * b, 1024);
        messages.push_back(message);
        peer_queue(b % 2, message);
        bytes += 1024;
      end
      round_messages.push_back(messages);
    end
    for (int r = 0; r < rounds; r++) begin
      element_t sources [$];
      element_t outputs [$];
      logic [31:0] words [$];
      gdg_tb_request request;
      int answer;
      element_t whole;
      foreach (round_messages[r][i])
        while (round_messages[r][i].status != 0) #1000.0;
      whole.address = regions[r];
      whole.length = 16384 * k;
      sources.push_back(whole);
      make_list(16384 * m, 4, 1, destination != 0, destination - 1, outputs);
      request = model_request($sformatf("landed %0d+%0d round %0d", k, m, r), 1, k, m, destination,
                              sources, outputs, 0, 0, 0, words);
      post_request(request, words, "ok", answer);
      check(answer == 0, $sformatf("%s: POST accepted", request.label));
    end
    $display("%0t landed %0d bytes on two ports in %.1f us (%.1f MB/s)", $time, bytes,
             ($realtime - start) / 1000.0, 1000.0 * bytes / ($realtime - start));
  endtask

  // Landing rate against the wire. Each port's frames are taken in the order the peer
  // sent them, and the steady part is the middle three quarters of them, so the ramp at
  // the start and the drain at the end are left out. The wire rate is their payload over
  // the time between the first and the last of them leaving the peer, and the landed rate
  // is the same payload over the time between the first and the last of them reaching
  // the SDRAM pins in full.
  bit            rate_recording = 0;
  gdg_tb_message rate_frames [2][$];
  real           rate_start_time = 0.0;
  real           steady_low = 0.0;
  real           steady_high = 0.0;
  real           sample_time [$];
  longint        sample_cycles [2][$];
  longint        sample_beats [2][$];

  logic [31:0] dropped_at_start [2];

  task automatic rate_begin();
    rate_recording = 1;
    rate_frames[0].delete();
    rate_frames[1].delete();
    rate_start_time = $realtime;
    peer0.ack_delay_clear();
    peer1.ack_delay_clear();
    reg_read_checked(REG_PORT_BASE + 16'h0C, dropped_at_start[0]);
    reg_read_checked(REG_PORT_BASE + 16'h10C, dropped_at_start[1]);
  endtask

  always begin
    #1000.0;
    if (rate_recording) begin
      sample_time.push_back($realtime);
      sample_cycles[0].push_back(sdram_a.cycle);
      sample_cycles[1].push_back(sdram_b.cycle);
      sample_beats[0].push_back(longint'(sdram_a.read_beats) + longint'(sdram_a.write_beats));
      sample_beats[1].push_back(longint'(sdram_b.read_beats) + longint'(sdram_b.write_beats));
    end
  end

  function automatic real frame_landed_at(gdg_tb_message message);
    real last = -1.0;
    foreach (message.payload[i]) begin
      real written = host_written_at(message.address + i);
      if (written > last) last = written;
    end
    return last;
  endfunction

  // Share of SDRAM cycles with a data beat on channel c between two times
  function automatic real channel_busy(int c, real low, real high);
    int first = -1;
    int last = -1;
    foreach (sample_time[i]) begin
      if (first < 0 && sample_time[i] >= low) first = i;
      if (sample_time[i] <= high) last = i;
    end
    if (first < 0 || last <= first) return -1.0;
    return real'(sample_beats[c][last] - sample_beats[c][first]) /
           real'(sample_cycles[c][last] - sample_cycles[c][first]);
  endfunction

  task automatic expect_line_rate(real tolerance);
    steady_low = 1.0e18;
    steady_high = 0.0;
    for (int p = 0; p < 2; p++) begin
      gdg_tb_message frames [$] = rate_frames[p];
      int count = frames.size();
      int low = count / 8;
      int high = count - 1 - count / 8;
      real bytes = 0.0;
      real on_wire;
      real landed;
      real landed_low;
      real landed_high;
      int retried = 0;
      check(count >= 16, $sformatf("port %0d landed enough frames for a rate (%0d)", p, count));
      if (count < 16) continue;
      frames.sort() with (item.sent_time);
      foreach (frames[i]) if (frames[i].attempts != 1) retried++;
      for (int i = low; i < high; i++) bytes += frames[i].length();
      landed_low = frame_landed_at(frames[low]);
      landed_high = frame_landed_at(frames[high]);
      on_wire = 1000.0 * bytes / (frames[high].sent_time - frames[low].sent_time);
      landed = landed_high > landed_low ? 1000.0 * bytes / (landed_high - landed_low) : 0.0;
      if (landed_low < steady_low) steady_low = landed_low;
      if (landed_high > steady_high) steady_high = landed_high;
      $display("rate: port %0d frames %0d to %0d of %0d, %.0f bytes, wire %.2f MB/s, landed %.2f MB/s (%.2f %%), %0d sent twice",
               p, low, high, count, bytes, on_wire, landed, 100.0 * landed / on_wire, retried);
      check(retried == 0, $sformatf("port %0d landed every frame without a retry (%0d were sent twice)", p, retried));
      begin
        logic [31:0] dropped;
        reg_read_checked(REG_PORT_BASE + 16'(256 * p + 'h0C), dropped);
        check(dropped == dropped_at_start[p], $sformatf("port %0d dropped no frame while landing (PORT_RX_DROPPED %0d to %0d)",
                                                        p, dropped_at_start[p], dropped));
      end
      check(landed >= on_wire * (1.0 - tolerance / 100.0) && landed <= on_wire * (1.0 + tolerance / 100.0),
            $sformatf("port %0d lands %.2f MB/s, within %.1f %% of %.2f MB/s on the wire", p, landed, tolerance, on_wire));
    end
  endtask

  // Each of the 15 frames of the window covers 1,074 bytes of line for a 1,024-byte
  // payload (preamble, header, FCS and gap), so the ACK of frame n must reach its sender
  // before frame n + 15 would start, which is 14 frames and a gap after frame n ends.
  // +ack_window_ns replaces that time, to see the check fail.
  task automatic expect_ack_window(int directions);
    int seen = 0;
    int window_override = 0;
    bit overridden = $value$plusargs("ack_window_ns=%d", window_override);
    for (int p = 0; p < 2; p++)
      for (int d = 0; d < 2; d++) begin
        int    count = p == 0 ? peer0.ack_delay_count[d] : peer1.ack_delay_count[d];
        int    length = p == 0 ? peer0.ack_delay_length[d] : peer1.ack_delay_length[d];
        real   delay = p == 0 ? peer0.ack_delay_max[d] : peer1.ack_delay_max[d];
        int    frame = p == 0 ? peer0.ack_delay_sequence[d] : peer1.ack_delay_sequence[d];
        real   at = p == 0 ? peer0.ack_delay_at[d] : peer1.ack_delay_at[d];
        string way = d == 0 ? "received" : "sent";
        real   window = overridden ? real'(window_override) : 8.0 * (14.0 * real'(length + 50) + 12.0);
        if (count == 0) begin
          $display("ack: port %0d, frames %s: none", p, way);
          continue;
        end
        seen++;
        $display("ack: port %0d, frames %s: %0d of up to %0d bytes, largest delay %.2f us (frame %0d, ACK at %.1f us), window %.2f us",
                 p, way, count, length, delay / 1000.0, frame, at / 1000.0, window / 1000.0);
        check(delay <= window, $sformatf("port %0d, frames %s: every ACK within the window (%.2f us against %.2f us)",
                                         p, way, delay / 1000.0, window / 1000.0));
      end
    $display("ack: the peers waited for the window %0d and %0d times", peer0.window_waits, peer1.window_waits);
    check(seen >= directions, $sformatf("ACK delays measured in %0d port directions, %0d expected", seen, directions));
  endtask

  // Our transport taking an ACK or NACK of its current epoch is the time our
  // transmitter sees it
`ifndef GDG_NETLIST
  always @(posedge dut.core_clk) begin
    if (dut.port0.transport.take_frame && dut.port0.transport.tx_current &&
        ((dut.port0.transport.frame_opcode == gdg_pkg::FR_ACK && dut.port0.transport.in_window) ||
         (dut.port0.transport.frame_opcode == gdg_pkg::FR_NACK && dut.port0.transport.nack_in_window)))
      peer0.ack_taken(int'(dut.port0.transport.frame_sequence), dut.port0.transport.frame_opcode == gdg_pkg::FR_NACK);
    if (dut.port1.transport.take_frame && dut.port1.transport.tx_current &&
        ((dut.port1.transport.frame_opcode == gdg_pkg::FR_ACK && dut.port1.transport.in_window) ||
         (dut.port1.transport.frame_opcode == gdg_pkg::FR_NACK && dut.port1.transport.nack_in_window)))
      peer1.ack_taken(int'(dut.port1.transport.frame_sequence), dut.port1.transport.frame_opcode == gdg_pkg::FR_NACK);
  end
`endif

  // Channel busy shares over the steady part, and buffer and crossing high-water marks
  task automatic rate_report();
    real moved = 0.0;
    real first = 1.0e18;
    real last = rate_start_time;
    foreach (finished[i])
      if (finished[i].post_time >= rate_start_time && finished[i].destination == 0) begin
        moved += 16384.0 * (finished[i].k + finished[i].m);
        if (finished[i].post_time < first) first = finished[i].post_time;
        if (finished[i].complete_time > last) last = finished[i].complete_time;
      end
    if (last > first && moved > 0.0) begin
      $display("rate: engines read and wrote %.0f bytes of host memory in %.1f us (%.2f MB/s)", moved,
               (last - first) / 1000.0, 1000.0 * moved / (last - first));
      for (int c = 0; c < 2; c++)
        $display("rate: channel %s busy %.1f %% of SDRAM cycles with a data beat while the engines ran, from %.1f to %.1f us",
                 c == 0 ? "A" : "B", 100.0 * channel_busy(c, first, last), first / 1000.0, last / 1000.0);
    end
    if (steady_high > steady_low)
      for (int c = 0; c < 2; c++)
        $display("rate: channel %s busy %.1f %% of SDRAM cycles with a data beat in the steady part, from %.1f to %.1f us",
                 c == 0 ? "A" : "B", 100.0 * channel_busy(c, steady_low, steady_high), steady_low / 1000.0,
                 steady_high / 1000.0);
`ifndef GDG_NETLIST
    $display("rate: receive ring of port 0 high-water %0d of %0d", ring_high_water[0], dut.port0.rx_buffer.RING_BEATS);
    $display("rate: receive ring of port 1 high-water %0d of %0d", ring_high_water[1], dut.port1.rx_buffer.RING_BEATS);
    foreach (crossing_high_water[path])
      $display("rate: crossing %s high-water %0d of %0d", path, crossing_high_water[path], crossing_depth[path]);
`endif
  endtask

`ifndef GDG_NETLIST
  int ring_high_water [2] = '{0, 0};

  always @(posedge dut.core_clk) begin
    if (int'(dut.port0.rx_buffer.used) > ring_high_water[0]) ring_high_water[0] = int'(dut.port0.rx_buffer.used);
    if (int'(dut.port1.rx_buffer.used) > ring_high_water[1]) ring_high_water[1] = int'(dut.port1.rx_buffer.used);
  end
`endif

  // Registers
  logic [31:0] reset_hold = 0;

  task automatic reg_read_checked(logic [15:0] address, output logic [31:0] value);
    bit ok;
    usb.reg_read(address, value, ok);
    check(ok, $sformatf("register 0x%04x read answered", address));
  endtask

  task automatic configure_ports();
    for (int p = 0; p < 2; p++) begin
      logic [15:0] base = REG_PORT_BASE + 16'(256 * p);
      usb.reg_write(base + 16'h14, DUT_MAC[p][31:0]);
      usb.reg_write(base + 16'h18, {16'h0, DUT_MAC[p][47:32]});
      usb.reg_write(base + 16'h1C, PEER_MAC[p][31:0]);
      usb.reg_write(base + 16'h20, {16'h0, PEER_MAC[p][47:32]});
      usb.reg_write(base, 32'h3);
    end
  endtask

  task automatic wait_status(logic [31:0] mask, logic [31:0] value, real limit, string what);
    logic [31:0] status;
    real start = $realtime;
    bit ok;
    do begin
      usb.reg_read(REG_STATUS, status, ok);
      if ((status & mask) != value) #5000.0;
    end while ((status & mask) != value && $realtime - start < limit);
    check((status & mask) == value, $sformatf("%s (STATUS 0x%08x)", what, status));
  endtask

  task automatic bring_up();
    logic [31:0] value;
    bit ok;
    real start;
    button_n = 0;
    #2000.0;
    button_n = 1;
    start = $realtime;
    do begin
      #2000.0;
      usb.reg_read(REG_ID, value, ok);
    end while ((!ok || value != 32'h4745_4331) && $realtime - start < 200000.0);
    check(ok && value == 32'h4745_4331, $sformatf("ID register reads GEC1 (0x%08x)", value));
    reg_read_checked(REG_VERSION, value);
    check(value == 32'h0001_0000, "VERSION register");
    configure_ports();
    wait_status(32'h3F, 32'h3F, 3.0e6, "PLLs locked, SDRAMs ready and both links up");
  endtask

  function automatic int domain_bit(string name);
    case (name)
      "sdram_a": return 0;
      "sdram_b": return 1;
      "port0":   return 2;
      "port1":   return 3;
      "usb":     return 4;
      "port0_tx": return 5;
      "port0_rx": return 6;
      "port1_tx": return 7;
      "port1_rx": return 8;
      default: begin
        check(0, $sformatf("unknown reset domain '%s'", name));
        return 0;
      end
    endcase
  endfunction

  // Port of a port or port-domain reset bit, -1 for the others
  function automatic int domain_port(int position);
    case (position)
      2, 5, 6: return 0;
      3, 7, 8: return 1;
      default: return -1;
    endcase
  endfunction

  // A reset of the whole port or of its transmit domain cuts the frame on the wire
  function automatic void allow_reset_cut(int position);
    if (position inside {2, 3, 5, 7}) allow_cut_frame(domain_port(position));
  endfunction

  // First cycles after resets, as the boundary checker saw them. A mark is taken at
  // the first reset of a domain after the last expect_presented of it.
  int reset_marks [string];
  int presented_marks [string];
  int resets_issued [string];

  function automatic void mark_reset(string domain);
`ifndef GDG_NETLIST
    foreach (after_reset_seen[key])
      if (key.len() > domain.len() && key.substr(0, domain.len()) == {domain, " "} && !reset_marks.exists(key)) begin
        reset_marks[key] = after_reset_seen[key];
        presented_marks[key] = after_reset_presented.exists(key) ? after_reset_presented[key] : 0;
        resets_issued[key] = 0;
      end
    foreach (resets_issued[key])
      if (key.len() > domain.len() && key.substr(0, domain.len()) == {domain, " "}) resets_issued[key]++;
`endif
  endfunction

  // Wait until an engine holds a message that the port has no room for yet
  task automatic wait_message_held(int port, real limit);
`ifndef GDG_NETLIST
    real start = $realtime;
    bit held = 0;
    while (!held && $realtime - start < limit) begin
      @(posedge dut.core_clk);
      held = dut.msg_valid[port] && !dut.msg_ready[port] && dut.link_up[port];
    end
    check(held, $sformatf("a message waits for room on port %0d", port));
`else
    check(0, "wait_message_held needs the boundary signals, which a netlist build leaves out");
`endif
  endtask

  // The framer's control request is held high from the next cycle in which the framer
  // is in reset through the first cycle after its reset, so that the checker sees a
  // transfer offered then. A framer that works takes nothing meanwhile, so nothing
  // of the forced request goes anywhere.
  task automatic offer_to_framer(int port);
`ifndef GDG_NETLIST
    if (port == 0) begin
      do @(negedge dut.core_clk); while (!dut.port0.framer_rst);
      force dut.port0.control_valid = 1'b1;
      do @(negedge dut.core_clk); while (dut.port0.framer_rst);
      @(negedge dut.core_clk);
      release dut.port0.control_valid;
    end else begin
      do @(negedge dut.core_clk); while (!dut.port1.framer_rst);
      force dut.port1.control_valid = 1'b1;
      do @(negedge dut.core_clk); while (dut.port1.framer_rst);
      @(negedge dut.core_clk);
      release dut.port1.control_valid;
    end
`else
    check(0, "offer_to_framer needs the port's internal signals, which a netlist build leaves out");
`endif
  endtask

  // A RESET_PULSE bit raised by the testbench in the next cycle rather than through a
  // register write, so that the reset starts while the message still waits
  task automatic reset_now(string name);
`ifndef GDG_NETLIST
    int position = domain_bit(name);
    allow_reset_cut(position);
    mark_reset(name);
    @(negedge dut.core_clk);
    force dut.reset_pulse = 9'(1) << position;
    @(negedge dut.core_clk);
    release dut.reset_pulse;
`else
    check(0, "reset_now needs the reset control signals, which a netlist build leaves out");
`endif
  endtask

  task automatic expect_presented(string domain, string port, real limit);
`ifndef GDG_NETLIST
    string key = {domain, " ", port};
    int mark = reset_marks.exists(key) ? reset_marks[key] : 0;
    int presented_mark = presented_marks.exists(key) ? presented_marks[key] : 0;
    int issued = resets_issued.exists(key) && resets_issued[key] > 0 ? resets_issued[key] : 1;
    real start = $realtime;
    while ((!after_reset_seen.exists(key) || after_reset_seen[key] < mark + issued) && $realtime - start < limit)
      #100.0;
    check(after_reset_seen.exists(key) && after_reset_seen[key] >= mark + issued,
          $sformatf("all %0d %s resets ended with the %s port watched", issued, domain, port));
    if (after_reset_seen.exists(key) && after_reset_seen[key] > mark)
      check(after_reset_presented[key] > presented_mark,
            $sformatf("a transfer was presented at the %s port in the first cycle after %0d %s resets",
                      port, after_reset_seen[key] - mark, domain));
    reset_marks.delete(key);
    presented_marks.delete(key);
    resets_issued.delete(key);
`else
    check(0, "expect_presented needs the boundary checker, which a netlist build leaves out");
`endif
  endtask

  task automatic step_reset(string name);
    logic [31:0] value;
    bit ok;
    if (name == "core") begin
      pause_poller();
      mark_reset(name);
      usb.core_reset();
      #300.0;
      usb.reg_read(REG_ID, value, ok);
      check(ok && value == 32'h4745_4331, "register read right after a core reset");
      capture_after_reset = 1;
      outstanding.delete();
      expected_sequence = 0;
      allow_cut_frame(0);
      allow_cut_frame(1);
      configure_ports();
      wait_status(32'h3F, 32'h3F, 3.0e6, "links up again after the core reset");
      poller_enable = 1;
    end else if (name == "usb") begin
      pause_poller();
      mark_reset(name);
      usb.reg_write(REG_RESET_PULSE, 32'h10);
      #400.0;
      usb.reg_read(REG_ID, value, ok);
      check(ok && value == 32'h4745_4331, "register read queued behind a USB reset");
      poller_enable = 1;
    end else begin
      allow_reset_cut(domain_bit(name));
      mark_reset(name);
      usb.reg_write(REG_RESET_PULSE, 32'(1) << domain_bit(name));
    end
  endtask

  task automatic step_hold(string name, int value);
    int position = domain_bit(name);
    reset_hold[position] = value[0];
    if (value != 0) begin
      allow_reset_cut(position);
      mark_reset(name);
    end
    usb.reg_write(REG_RESET_HOLD, reset_hold);
    if (domain_port(position) >= 0) gdg_model_set_link(domain_port(position), value == 0);
  endtask

  // A completion read, a USB reset, and the same completion read again
  task automatic step_usb_reset_completion(real limit);
    logic [31:0] first [$];
    logic [31:0] second [$];
    int count = 0;
    bit ok;
    real start = $realtime;
    pause_poller();
    while (count == 0 && $realtime - start < limit) begin
      usb.cpl_count(count, ok);
      if (count == 0) #2000.0;
    end
    check(count > 0, "a completion waits for the USB reset test");
    cpl_visible_time = $realtime;
    if (count > 0) begin
      usb.cpl_read_head(first, ok);
      usb.reg_write(REG_RESET_PULSE, 32'h10);
      #5000.0;
      usb.cpl_read_head(second, ok);
      check(ok && first == second, "completion head survives a USB reset before its acknowledgement");
      handle_completion(second);
      usb.cpl_ack(second[1][15:0]);
    end
    poller_enable = 1;
  endtask

  // Post small requests with no completion reads until the queue answers full
  task automatic step_fill_queue(int count);
    logic [31:0] rejected_before;
    logic [31:0] rejected_after;
    int full = 0;
    pause_poller();
    reg_read_checked(REG_REJECTED, rejected_before);
    for (int i = 0; i < count; i++) begin
      element_t sources [$];
      element_t outputs [$];
      logic [31:0] words [$];
      gdg_tb_request request;
      int answer;
      make_list(16384, 1, 0, 0, 0, sources);
      make_list(16384, 1, 0, 0, 0, outputs);
      fill_sources(sources);
      request = model_request($sformatf("queue fill %0d", i), 1, 1, 1, 0, sources, outputs, 0, 0, 0,
                              words);
      post_request(request, words, "ok", answer);
      check(answer == 0 || answer == 1, $sformatf("POST %0d answered (%0d)", i, answer));
      if (answer == 1) full++;
    end
    reg_read_checked(REG_REJECTED, rejected_after);
    check(full > 0, $sformatf("queue answered full (%0d of %0d)", full, count));
    check(rejected_after[15:0] - rejected_before[15:0] == 16'(full),
          $sformatf("REQ_REJECTED counts the %0d drops (from %0d to %0d)", full, rejected_before[15:0],
                    rejected_after[15:0]));
    poller_enable = 1;
  endtask

  task automatic wait_requests(real limit);
    real start = $realtime;
    while (outstanding.size() != 0 && $realtime - start < limit) #1000.0;
    check(outstanding.size() == 0, $sformatf("every request completed (%0d left)", outstanding.size()));
    foreach (outstanding[tag])
      $display("%0t outstanding: tag %0d %s", $time, tag, outstanding[tag].label);
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] actual;
    reg_read_checked(address, actual);
    check((actual & mask) == value, $sformatf("register 0x%04x is 0x%08x, expected 0x%08x under 0x%08x",
                                              address, actual, value, mask));
  endtask

  // A landing already under way when the link drops may still finish this long after
  localparam real ABANDON_MARGIN_NS = 20000.0;

  // Stalls inside the design. These force internal signals by name, so a rename in
  // the RTL breaks the build here rather than silently stalling nothing.
  task automatic step_stall_channel(int channel, bit stall);
`ifdef GDG_NETLIST
    check(0, "stall_channel needs the controller signals, which a netlist build leaves out");
`else
    if (stall) begin
      if (channel == 0) force dut.sdram_a.ctrl.start_check = 1'b0;
      else force dut.sdram_b.ctrl.start_check = 1'b0;
      return;
    end
    check((channel == 0 ? dut.sdram_a.bridge.outstanding_count : dut.sdram_b.bridge.outstanding_count) != 0,
          $sformatf("channel %0d held open requests while it was stalled", channel));
    if (channel == 0) release dut.sdram_a.ctrl.start_check;
    else release dut.sdram_b.ctrl.start_check;
`endif
  endtask

  task automatic step_stall_landing(int port, bit stall);
`ifdef GDG_NETLIST
    check(0, "stall_landing needs the port signals, which a netlist build leaves out");
`else
    if (port == 0) begin
      if (stall) force dut.port0.land_ready = 1'b0;
      else release dut.port0.land_ready;
    end else begin
      if (stall) force dut.port1.land_ready = 1'b0;
      else release dut.port1.land_ready;
    end
`endif
  endtask

  // Reset a channel a set number of its cycles after a whole read burst has entered
  // its crossing, which the response entry behind its data marks (MC-3). The reset
  // is as long as a RESET_PULSE one.
  task automatic step_reset_after_read(int channel, int cycles);
`ifdef GDG_NETLIST
    check(0, "reset_after_read needs the bridge signals, which a netlist build leaves out");
`else
    if (channel == 0) begin
      do @(posedge dut.sdram_clk); while (!(dut.sdram_a.bridge.rsp_valid && !dut.sdram_a.bridge.rsp_data[12]));
      repeat (cycles) @(posedge dut.sdram_clk);
      force dut.sdram_a.sdram_rst = 1'b1;
    end else begin
      do @(posedge dut.sdram_clk); while (!(dut.sdram_b.bridge.rsp_valid && !dut.sdram_b.bridge.rsp_data[12]));
      repeat (cycles) @(posedge dut.sdram_clk);
      force dut.sdram_b.sdram_rst = 1'b1;
    end
    repeat (64) @(posedge dut.core_clk);
    @(negedge dut.sdram_clk);
    if (channel == 0) release dut.sdram_a.sdram_rst;
    else release dut.sdram_b.sdram_rst;
`endif
  endtask

  // Wait until a message sits in the port's transmit buffer while the link is synced
  // (transport state 2)
  task automatic wait_tx_queued(int port, real limit);
`ifdef GDG_NETLIST
    check(0, "wait_tx_queued needs the transport state, which a netlist build leaves out");
`else
    real start = $realtime;
    bit queued = 0;
    while (!queued && $realtime - start < limit) begin
      @(posedge dut.core_clk);
      queued = port == 0 ? dut.port0.head_valid && dut.port0.transport.tx_state == 2'd2
                         : dut.port1.head_valid && dut.port1.transport.tx_state == 2'd2;
    end
    check(queued, $sformatf("a message queued for transmit on port %0d", port));
`endif
  endtask

  // Nothing from before a link loss may reach the peer after it (MC-15)
  task automatic fence_running_requests(int port);
    foreach (outstanding[tag])
      if (outstanding[tag].destination == port + 1)
        foreach (outstanding[tag].region_low[i]) begin
          if (port == 0) peer0.fence_region(outstanding[tag].region_low[i], outstanding[tag].region_high[i]);
          else peer1.fence_region(outstanding[tag].region_low[i], outstanding[tag].region_high[i]);
        end
  endtask

  // Frames the peer gave up at a link loss must not land afterwards
  function automatic void abandoned_scan(int port);
    gdg_tb_message lost [$];
    real limit;
    int late = 0;
    lost = port == 0 ? peer0.abandoned : peer1.abandoned;
    limit = (port == 0 ? peer0.link_loss_time : peer1.link_loss_time) + ABANDON_MARGIN_NS;
    foreach (lost[i])
      foreach (lost[i].payload[j])
        if (host_written_at(lost[i].address + j) > limit) late++;
    if (lost.size() != 0)
      check(late == 0, $sformatf("none of %0d frames abandoned at the link loss of port %0d landed later (%0d bytes did)",
                                 lost.size(), port, late));
  endfunction

  // Control outputs must be known once the reset is over
  bit x_check_enable = 0;
  int unknown_outputs = 0;

  always @(posedge clk25) begin
    if (x_check_enable) begin
      if ($isunknown({usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, led})) unknown_outputs++;
      for (int c = 0; c < 2; c++)
        if ($isunknown({sdram_cke[c], sdram_cs_n[c], sdram_ras_n[c], sdram_cas_n[c], sdram_we_n[c],
                        sdram_dqm[c]})) unknown_outputs++;
      for (int p = 0; p < 2; p++)
        if ($isunknown({eth_tx_ctl[p], eth_reset_n[p], eth_mdc[p]})) unknown_outputs++;
    end
  end

  // Scoreboard self-test: the testbench plays the hardware's part through the backdoors
  function automatic void emulate_outputs(gdg_tb_request request, int skip);
    foreach (request.out_address[i]) begin
      int unsigned address = request.out_address[i];
      if (i == skip) continue;
      if (request.destination == 0) begin
        if (address[10]) sdram_b.poke_logged(channel_address(address), request.out_value[i]);
        else sdram_a.poke_logged(channel_address(address), request.out_value[i]);
      end else if (request.destination == 1) begin
        peer0.memory[address] = request.out_value[i];
        peer0.memory_time[address] = $realtime;
      end else begin
        peer1.memory[address] = request.out_value[i];
        peer1.memory_time[address] = $realtime;
      end
    end
  endfunction

  function automatic void emulate_completion(gdg_tb_request request, int status, bit ran, int flipped_word = -1,
                                             bit fill_checksums = 0);
    logic [31:0] words [$];
    words = {};
    for (int w = 0; w < CPL_WORDS; w++) words.push_back(32'h0);
    words[0] = {13'h0, ran, 2'b00, 8'(status), 8'(request.tag)};
    words[1] = 32'(expected_sequence);
    if ((status == SUCCESS && ran) || fill_checksums)
      for (int i = 0; i < words.size() - 4; i++) words[2 + i] = request.checksum[i];
    if (flipped_word >= 0) words[flipped_word] ^= 32'h0000_0100;
    cpl_visible_time = $realtime;
    handle_completion(words);
  endfunction

  // Run one emulated request; with a fault the checks must fail and are then discounted
  task automatic selftest_request(int k, int m, int destination, int breakage, int fault, string what);
    element_t sources [$];
    element_t outputs [$];
    logic [31:0] words [$];
    gdg_tb_request request;
    int failures = failed;
    int answer;
    int flipped_word = -1;
    planted = fault != 0;
    make_list(16384 * k, 24, 1, 0, 0, sources);
    make_list(16384 * m, 8, 1, destination != 0, destination - 1, outputs);
    fill_sources(sources);
    request = model_request(what, 1, k, m, destination, sources, outputs, breakage, 0, 0, words);
    request.accepted = parse_status_set(breakage != 0 ? "model" : "ok", request.use_model_status);
    request.post_time = $realtime;
    outstanding[request.tag] = request;
    #100.0;
    if (breakage == 0) begin
      emulate_outputs(request, fault == 2 ? 77 : -1);
      if (fault == 1) begin
        int unsigned address = request.out_address[5];
        if (destination == 0) host_poke(address, ~request.out_value[5]);
        else if (destination == 1) peer0.memory[address] = ~request.out_value[5];
        else peer1.memory[address] = ~request.out_value[5];
      end
    end else if (fault == 4) begin
      host_poke(request.region_low[0], 8'h00);
      if (request.region_low[0][10]) sdram_b.poke_logged(channel_address(request.region_low[0]), 8'h00);
      else sdram_a.poke_logged(channel_address(request.region_low[0]), 8'h00);
    end
    #100.0;
    case (fault)
      7: flipped_word = 2 + k - 1;
      8: flipped_word = 2 + k;
      9: flipped_word = 2;
      10: flipped_word = 35;
      default: ;
    endcase
    if (fault == 11) begin
      request.accepted |= 1 << MEMORY_ERROR;
      emulate_completion(request, MEMORY_ERROR, 1, -1, 1);
    end else begin
      emulate_completion(request, fault == 3 ? MEMORY_ERROR : request.model_status, breakage == 0, flipped_word);
    end
    if (fault == 5) emulate_completion(request, request.model_status, breakage == 0);
    if (fault == 6) begin
      #100.0;
      emulate_outputs(request, -1);
    end
    if (fault == 4 || fault == 6) late_write_scan(request);
    planted = 0;
    if (fault != 0) begin
      bit caught = failed > failures;
      failed = failures;
      check(caught, $sformatf("self-test: %s is caught", what));
    end
  endtask

  task automatic scoreboard_selftest();
    selftest_request(8, 4, 0, 0, 0, "8+4 host emulated");
    selftest_request(3, 2, 1, 0, 0, "3+2 peer0 emulated");
    selftest_request(8, 1, 0, BAD_ADDRESS, 0, "bad address emulated");
    selftest_request(4, 1, 0, 0, 1, "a wrong output byte");
    selftest_request(4, 1, 2, 0, 1, "a wrong peer byte");
    selftest_request(4, 1, 0, 0, 2, "a byte never written (DR-3)");
    selftest_request(4, 1, 0, 0, 3, "a status outside the accepted set");
    selftest_request(2, 1, 0, 0, 5, "a second completion of one request");
    selftest_request(2, 1, 0, 0, 6, "a write after the completion");
    selftest_request(8, 1, 0, BAD_OPCODE, 4, "a bad request that wrote memory");
    selftest_request(32, 1, 0, 0, 0, "32+1 host emulated");
    selftest_request(3, 1, 0, 0, 7, "a wrong checksum of the last source");
    selftest_request(3, 1, 0, 0, 8, "a checksum word past k");
    selftest_request(8, 1, 0, BAD_K, 9, "a checksum word in a record rejected at dispatch");
    selftest_request(2, 1, 0, 0, 10, "a nonzero word 35");
    selftest_request(4, 1, 0, 0, 11, "checksums in a record that ended with a memory error");
  endtask

  // Silent peer, in-band speed and duplex, and the MDIO input

  // link_up of each port as its LED shows it
  function automatic bit led_link_up(int port);
    return led[1 + port];
  endfunction

  function automatic void peer_syncs(int port, output real times [$], output logic [7:0] epochs [$]);
    times = port == 0 ? peer0.sync_start_time : peer1.sync_start_time;
    epochs = port == 0 ? peer0.sync_start_epoch : peer1.sync_start_epoch;
  endfunction

  // Start on the wire of the first SYNC of the port's latest epoch, with the epoch
  // before it (-1 when there is none)
  function automatic real sync_train_start(int port, output int epoch, output int epoch_before);
    real times [$];
    logic [7:0] epochs [$];
    int first;
    peer_syncs(port, times, epochs);
    epoch = -1;
    epoch_before = -1;
    if (times.size() == 0) return -1.0;
    first = times.size() - 1;
    while (first > 0 && epochs[first - 1] == epochs[first]) first--;
    epoch = int'(epochs[first]);
    if (first > 0) epoch_before = int'(epochs[first - 1]);
    return times[first];
  endfunction

  real give_up_time [2] = '{-1.0, -1.0};
  int  give_up_epoch [2] = '{-1, -1};
  int  epoch_before_give_up [2] = '{-1, -1};

  // The exchange start is taken as the start of its first SYNC on the wire, which
  // trails it by the framer and the transmit crossing (under 1 us), so the window
  // is widened to 498 us at the bottom. The LED is polled every 10 ns.
  task automatic expect_give_up(int port);
    real start = $realtime;
    real train_start;
    real delay;
    int epoch;
    int epoch_before;

    while (!led_link_up(port) && $realtime - start < 20000.0) #10.0;
    check(led_link_up(port), $sformatf("link_up of port %0d is 1 while the port syncs", port));
    while (led_link_up(port) && $realtime - start < 1.0e6) #10.0;
    if (led_link_up(port)) begin
      check(0, $sformatf("port %0d gave up on its peer within 1 ms (link_up still 1)", port));
      return;
    end

    give_up_time[port] = $realtime;
    train_start = sync_train_start(port, epoch, epoch_before);
    give_up_epoch[port] = epoch;
    epoch_before_give_up[port] = epoch_before;
    delay = (give_up_time[port] - train_start) / 1000.0;
    $display("%0t give-up: link_up of port %0d fell %.3f us after the first SYNC of epoch %0d started on the wire",
             $time, port, delay, epoch);
    check(train_start >= 0.0 && delay >= 498.0 && delay <= 500.0,
          $sformatf("port %0d gave up 498 to 500 us after the first SYNC of epoch %0d (%.3f us)", port, epoch, delay));
  endtask

  // Every request to the port that ends after the give-up enters the completion queue
  // within max_us of it
  task automatic expect_ended_at_give_up(int port, real max_us);
    real start = $realtime;
    real longest = 0.0;
    int open;
    int ended = 0;
    int late = 0;
    int epoch;
    int epoch_before;
    real train_start = sync_train_start(port, epoch, epoch_before);

    do begin
      open = 0;
      foreach (outstanding[tag]) if (outstanding[tag].destination == port + 1) open++;
      if (open != 0) #1000.0;
    end while (open != 0 && $realtime - start < 1000.0 * (max_us + 100.0));

    foreach (finished[i])
      if (give_up_time[port] >= 0.0 && finished[i].destination == port + 1 &&
          finished[i].complete_time >= give_up_time[port]) begin
        real delay = (finished[i].complete_time - give_up_time[port]) / 1000.0;
        $display("%0t give-up: %s entered the completion queue with status 0x%02x %.3f us after the give-up, %.3f us after the first SYNC",
                 $time, finished[i].label, finished[i].status, delay, (finished[i].complete_time - train_start) / 1000.0);
        ended++;
        if (delay > longest) longest = delay;
        if (delay > max_us) late++;
      end
    check(open == 0 && ended != 0 && late == 0,
          $sformatf("every request to port %0d ended within %.1f us of the give-up (%0d open, %0d ended, the last after %.3f us)",
                    port, max_us, open, ended, longest));
  endtask

  // The epoch of the exchange is kept across the give-up, and SYNC still goes out every 20 us
  task automatic expect_sync_train(int port);
    real times [$];
    logic [7:0] epochs [$];
    real train_start;
    real last = -1.0;
    int epoch;
    int epoch_before;
    int count = 0;
    int irregular = 0;

    peer_syncs(port, times, epochs);
    train_start = sync_train_start(port, epoch, epoch_before);
    foreach (times[i])
      if (train_start >= 0.0 && times[i] >= train_start) begin
        if (last >= 0.0 && (times[i] - last < 18500.0 || times[i] - last > 21500.0)) irregular++;
        last = times[i];
        count++;
      end
    $display("%0t sync train: port %0d sent %0d SYNC of epoch %0d from %.1f us, the last %.1f us ago", $time, port,
             count, epoch, train_start / 1000.0, ($realtime - last) / 1000.0);
    check(give_up_time[port] >= 0.0 && epoch == give_up_epoch[port] && train_start < give_up_time[port],
          $sformatf("port %0d kept epoch %0d across the give-up (SYNC of epoch %0d from %.1f us)", port,
                    give_up_epoch[port], epoch, train_start / 1000.0));
    check(count >= 2 && irregular == 0,
          $sformatf("port %0d sent SYNC every 20 us (%0d SYNC, %0d gaps outside 18.5 to 21.5 us)", port, count,
                    irregular));
    check(last > give_up_time[port] && $realtime - last < 21500.0,
          $sformatf("port %0d still sends SYNC after the give-up (the last %.1f us ago)", port,
                    ($realtime - last) / 1000.0));
  endtask

  // Confirmations at the subsystem boundary, by port
`ifndef GDG_NETLIST
  real timeout_confirmed [2][$];
  real last_confirmation [2] = '{-1.0, -1.0};
  int  delivered [2] = '{0, 0};
  int  delivered_early = 0;

  always @(posedge dut.core_clk) begin
    for (int p = 0; p < 2; p++)
      if (dut.msg_conf_valid[p]) begin
        automatic int status = int'(dut.msg_conf_status[3 * p +: 3]);
        last_confirmation[p] = $realtime;
        if (status == 3) timeout_confirmed[p].push_back($realtime);
        if (status == 0) begin
          delivered[p]++;
          if (delivered[p] > (p == 0 ? peer0.acked_total : peer1.acked_total)) begin
            delivered_early++;
            if (delivered_early <= 5)
              $display("%0t port %0d confirmed its message %0d as delivered, but its peer has acknowledged %0d frames",
                       $time, p, delivered[p], p == 0 ? peer0.acked_total : peer1.acked_total);
          end
        end
      end
  end
`endif

  // The acknowledgement timer restarts when an ACK moves the window or a frame enters an
  // empty one, which it does when the framer has handed it over, before the frame ends on
  // the wire. The reference is therefore the later of the peer's last ACK, plus 2 us for
  // its way into our transport, and the end of the first of our WRITE frames that ended
  // after it. Every confirmation of the port must come within max_us of the reference,
  // and every request to the port that ends after the last ACK must enter the completion
  // queue within 5 us more.
  task automatic expect_done_after_ack(int port, real max_us);
    real last_ack = port == 0 ? peer0.last_ack_time : peer1.last_ack_time;
    real writes [$];
    real reference;
    real limit;
    real longest = 0.0;
    int open;
    int ended = 0;
    int late = 0;

    check(last_ack >= 0.0, $sformatf("peer %0d sent an ACK before it went quiet", port));
    writes = port == 0 ? peer0.write_end_time : peer1.write_end_time;
    reference = last_ack + 2000.0;
    foreach (writes[i])
      if (writes[i] > last_ack) begin
        if (writes[i] > reference) reference = writes[i];
        break;
      end
    limit = reference + 1000.0 * (max_us + 100.0);
    do begin
      open = 0;
      foreach (outstanding[tag]) if (outstanding[tag].destination == port + 1) open++;
      if (open != 0) #1000.0;
    end while (open != 0 && $realtime < limit);

    $display("%0t quiet peer: last ACK left peer %0d at %.3f us, timer reference %.3f us after it", $time, port,
             last_ack / 1000.0, (reference - last_ack) / 1000.0);
    foreach (finished[i])
      if (finished[i].destination == port + 1 && finished[i].complete_time > last_ack) begin
        real delay = (finished[i].complete_time - reference) / 1000.0;
        $display("%0t quiet peer: %s ended with status 0x%02x %.3f us after the reference", $time, finished[i].label,
                 finished[i].status, delay);
        ended++;
        if (delay > longest) longest = delay;
        if (delay > max_us + 5.0) late++;
      end
    check(open == 0 && ended != 0 && late == 0,
          $sformatf("every request to port %0d ended within %.0f us of the timer reference (%0d open, %0d ended, the last after %.3f us)",
                    port, max_us + 5.0, open, ended, longest));
`ifdef GDG_NETLIST
    check(0, "expect_done_after_ack times the confirmations at the subsystem boundary, which a netlist build leaves out");
`else
    begin
      real first_timeout = -1.0;
      for (int i = 0; i < timeout_confirmed[port].size(); i++)
        if (first_timeout < 0.0 && timeout_confirmed[port][i] > last_ack) first_timeout = timeout_confirmed[port][i];
      $display("%0t quiet peer: first timeout confirmation %.3f us, last confirmation %.3f us after the reference",
               $time, (first_timeout - reference) / 1000.0, (last_confirmation[port] - reference) / 1000.0);
      check(first_timeout >= 0.0 && first_timeout - last_ack >= 199000.0 && first_timeout - reference <= 200000.0,
            $sformatf("port %0d timed its window out 199 us or more after the last ACK and 200 us or less after the reference (%.3f and %.3f us)",
                      port, (first_timeout - last_ack) / 1000.0, (first_timeout - reference) / 1000.0));
      check(last_confirmation[port] - reference <= 1000.0 * max_us,
            $sformatf("port %0d confirmed its last message within %.0f us of the reference (%.3f us)", port, max_us,
                      (last_confirmation[port] - reference) / 1000.0));
    end
`endif
  endtask

  // The port rejoined in the epoch its peer took after the give-up, not the one before
  task automatic expect_rejoin(int port);
    logic [31:0] status;
    real taken = port == 0 ? peer0.sync_taken_time : peer1.sync_taken_time;
    logic [7:0] peer_epoch = port == 0 ? peer0.rx_epoch : peer1.rx_epoch;
    reg_read_checked(REG_PORT_BASE + 16'(256 * port) + 16'h4, status);
    check(give_up_time[port] >= 0.0 && taken > give_up_time[port],
          $sformatf("port %0d rejoined through a SYNC its peer took after the give-up", port));
    check(status[15:8] == peer_epoch && int'(status[15:8]) != epoch_before_give_up[port],
          $sformatf("port %0d sends epoch %0d, the one its peer took, and not epoch %0d of before the exchange", port,
                    status[15:8], epoch_before_give_up[port]));
    check(status[7] == 1'b0 && status[0] == 1'b1,
          $sformatf("port %0d link up and no longer peer lost (PORT_STATUS 0x%08x)", port, status));
  endtask

  // The PHY changes mode at the next gap between frames
  task automatic step_phy_mode(int port, string speed, string duplex);
    int code = speed == "10" ? 0 : speed == "100" ? 1 : speed == "1000" ? 2 : -1;
    real start = $realtime;
    check(code >= 0 && (duplex == "full" || duplex == "half"),
          $sformatf("phy_mode takes 10, 100 or 1000 and full or half ('%s %s')", speed, duplex));
    if (code < 0) return;
    if (port == 0) peer0.set_mode(code, duplex == "full");
    else peer1.set_mode(code, duplex == "full");
    while ((port == 0 ? peer0.mode_pending : peer1.mode_pending) && $realtime - start < 50000.0) #100.0;
    check(!(port == 0 ? peer0.mode_pending : peer1.mode_pending),
          $sformatf("PHY %0d changed its mode at a gap between frames", port));
    gdg_model_set_link(port, code == 2 && duplex == "full");
  endtask

  // The testbench drives the MDIO pin with a new random level 5 ns after every core edge
  // and notes the pin at the edge that takes each PORT_STATUS read, and at the three
  // edges before it (bit i is the pin i cycles before the read).
`ifndef GDG_NETLIST
  bit         mdio_drive [2] = '{0, 0};
  logic       mdio_level [2] = '{1'b1, 1'b1};
  logic [3:0] mdio_history [2] = '{4'hF, 4'hF};
  logic [3:0] mdio_at_read [2][$];

  assign eth0_mdio = mdio_drive[0] ? mdio_level[0] : 1'bz;
  assign eth1_mdio = mdio_drive[1] ? mdio_level[1] : 1'bz;

  always @(posedge dut.core_clk) begin
    mdio_history[0] = {mdio_history[0][2:0], eth0_mdio};
    mdio_history[1] = {mdio_history[1][2:0], eth1_mdio};
    for (int p = 0; p < 2; p++)
      if (dut.reg_valid && dut.reg_ready && !dut.reg_write && dut.reg_addr == REG_PORT_BASE + 16'(256 * p + 4))
        mdio_at_read[p].push_back(mdio_history[p]);
    #5.0;
    for (int p = 0; p < 2; p++) if (mdio_drive[p]) mdio_level[p] = 1'($urandom);
  end
`endif

  task automatic expect_mdio(int port, int reads);
`ifdef GDG_NETLIST
    check(0, "expect_mdio needs the register bus, which a netlist build leaves out");
`else
    int wrong = 0;
    int live = 0;
    int one_flop = 0;
    mdio_at_read[port].delete();
    mdio_drive[port] = 1;
    for (int i = 0; i < reads; i++) begin
      logic [31:0] value;
      logic [3:0] pins;
      reg_read_checked(REG_PORT_BASE + 16'(256 * port) + 16'h4, value);
      if (mdio_at_read[port].size() == 0) begin
        check(0, $sformatf("PORT_STATUS read of port %0d seen on the register bus", port));
        break;
      end
      pins = mdio_at_read[port].pop_front();
      if (value[2] != pins[2] && value[2] != pins[3]) wrong++;
      if (pins[2] == pins[3] && pins[0] != pins[2]) live++;
      if (pins[2] == pins[3] && pins[1] != pins[2]) one_flop++;
    end
    mdio_drive[port] = 0;
    $display("%0t mdio: port %0d, %0d reads, %0d not the pin of two or three cycles before, %0d tell it from the pin of the read cycle, %0d from the cycle before",
             $time, port, reads, wrong, live, one_flop);
    check(wrong == 0, $sformatf("PORT_STATUS[2] of port %0d is the MDIO pin two or three core cycles before the read (%0d of %0d reads not)",
                                port, wrong, reads));
    check(live >= 4 && one_flop >= 4,
          $sformatf("reads that tell the synchronized pin from the pin of the read cycle (%0d) and of the cycle before (%0d), 4 of each needed",
                    live, one_flop));
`endif
  endtask

  // Closing checks of the confirmations
  function automatic void message_checks();
`ifdef GDG_NETLIST
    $display("not run: one confirmation per message and none before its ACK, whose checks watch signals a netlist build leaves out");
`else
    check(delivered_early == 0,
          $sformatf("no message confirmed as delivered before its peer acknowledged its frame (%0d were)", delivered_early));
    check(protocol_check.open_messages(0) == 0 && protocol_check.open_messages(1) == 0,
          $sformatf("every admitted message confirmed (%0d on port 0 and %0d on port 1 not, of %0d and %0d)",
                    protocol_check.open_messages(0), protocol_check.open_messages(1),
                    protocol_check.messages_admitted[0], protocol_check.messages_admitted[1]));
`endif
  endfunction
`include "tb_random.svh"
`include "tb_reset_readout.svh"
`include "tb_usb_steps.svh"

  // Case file
  string tokens [$];

  function automatic void split_line(string line);
    int start = -1;
    tokens = {};
    for (int i = 0; i <= line.len(); i++) begin
      byte c = i < line.len() ? line.getc(i) : " ";
      if (c == "#") begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        return;
      end
      if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
        if (start >= 0) tokens.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic string joined_tokens();
    string text = "";
    foreach (tokens[i]) text = {text, " ", tokens[i]};
    return text;
  endfunction

  function automatic int destination_code(string name);
    case (name)
      "host":  return 0;
      "peer0": return 1;
      "peer1": return 2;
      default: begin
        check(0, $sformatf("unknown destination '%s'", name));
        return 0;
      end
    endcase
  endfunction

  function automatic int shape_code(string name);
    case (name)
      "flat":  return 0;
      "split": return 1;
      "max":   return 2;
      default: begin
        check(0, $sformatf("unknown list shape '%s'", name));
        return 1;
      end
    endcase
  endfunction

  function automatic int bad_code(string name);
    case (name)
      "opcode":      return BAD_OPCODE;
      "k":           return BAD_K;
      "m":           return BAD_M;
      "destination": return BAD_DESTINATION;
      "source_list": return BAD_SOURCE_LIST;
      "output_list": return BAD_OUTPUT_LIST;
      "address":     return BAD_ADDRESS;
      default: begin
        check(0, $sformatf("unknown bad request kind '%s'", name));
        return BAD_OPCODE;
      end
    endcase
  endfunction

  function automatic bit arguments(int count);
    check(tokens.size() == count + 1, $sformatf("'%s' takes %0d arguments", tokens[0], count));
    return tokens.size() == count + 1;
  endfunction

  task automatic run_step();
    string key = tokens[0];
    case (key)
      "ci", "seed", "timeout_us", "wall_s": ;
      "drift": if (arguments(3)) begin
        if (tokens[1].atoi() == 0) begin
          peer0.ppm = tokens[2].atoreal();
          peer0.ppm_step = tokens[3].atoreal();
        end else begin
          peer1.ppm = tokens[2].atoreal();
          peer1.ppm_step = tokens[3].atoreal();
        end
      end
      "post": if (arguments(5))
        step_post(tokens[1].atoi(), tokens[2].atoi(), destination_code(tokens[3]), shape_code(tokens[4]),
                  tokens[5], 0);
      "random_meet": if (arguments(1)) step_random_meet(tokens[1].atoi());
      "expect_core_reopen": if (arguments(1)) expect_core_reopen(tokens[1].atoi());
      "expect_port_rejoin": if (arguments(2)) expect_port_rejoin(tokens[1].atoi(), tokens[2].atoi());
      "bad": if (arguments(1)) step_post(8, 1, 0, 1, "model", bad_code(tokens[1]));
      "recover": if (arguments(2)) step_recover(tokens[1].atohex(), tokens[2]);
      "land": if (tokens.size() == 5) step_land(tokens[1].atoi(), tokens[2].atoi(), tokens[3].atoi(), tokens[4].atoi());
              else if (arguments(3)) step_land(tokens[1].atoi(), tokens[2].atoi(), tokens[3].atoi(), 1024);
      "land_encode": if (arguments(4))
        step_land_encode(tokens[1].atoi(), tokens[2].atoi(), destination_code(tokens[3]), tokens[4].atoi());
      "wait": wait_requests(20.0e6);
      "wait_landed": wait_landed(20.0e6);
      "delay_us": if (arguments(1)) #(1000.0 * tokens[1].atoreal());
      "reset": if (arguments(1)) step_reset(tokens[1]);
      "reset_in_readout": if (arguments(1)) reset_in_readout(tokens[1].atoi(), 5.0e6);
      "expect_reset_readouts": if (arguments(1)) expect_reset_readouts(tokens[1].atoi());
      "hold": if (arguments(2)) step_hold(tokens[1], tokens[2].atoi());
      "expect_presented": if (arguments(2)) expect_presented(tokens[1], tokens[2], 100000.0);
      "offer_to_framer": if (arguments(1)) begin
        int port = tokens[1].atoi();
        fork offer_to_framer(port); join_none
      end
      "reset_when_held": if (arguments(2)) begin
        wait_message_held(tokens[2].atoi(), 2.0e6);
        reset_now(tokens[1]);
      end
      "cable_pull": if (arguments(1)) begin
        allow_cut_frame(tokens[1].atoi());
        fence_running_requests(tokens[1].atoi());
        if (tokens[1].atoi() == 0) peer0.cable_pull(); else peer1.cable_pull();
        gdg_model_set_link(tokens[1].atoi(), 0);
      end
      "cable_return": if (arguments(1)) begin
        allow_cut_frame(tokens[1].atoi());
        if (tokens[1].atoi() == 0) peer0.cable_return(); else peer1.cable_return();
        gdg_model_set_link(tokens[1].atoi(), 1);
      end
      "clock_stop": if (arguments(1)) begin
        allow_cut_frame(tokens[1].atoi());
        if (tokens[1].atoi() == 0) peer0.stop_clock(); else peer1.stop_clock();
      end
      "clock_start": if (arguments(1)) begin
        if (tokens[1].atoi() == 0) peer0.start_clock(); else peer1.start_clock();
      end
      "link": if (arguments(2))
        wait_status(32'(1) << (4 + tokens[1].atoi()), 32'(tokens[2].atoi()) << (4 + tokens[1].atoi()),
                    3.0e6, $sformatf("link %s is %s", tokens[1], tokens[2]));
      "corrupt_tx": if (arguments(2)) begin
        if (tokens[1].atoi() == 0) peer0.corrupt_sent_index = peer0.writes_sent + tokens[2].atoi();
        else peer1.corrupt_sent_index = peer1.writes_sent + tokens[2].atoi();
      end
      "corrupt_rx": if (arguments(2)) begin
        if (tokens[1].atoi() == 0) peer0.corrupt_received_index = peer0.writes_received + tokens[2].atoi();
        else peer1.corrupt_received_index = peer1.writes_received + tokens[2].atoi();
      end
      "remote_error": if (arguments(2)) begin
        if (tokens[1].atoi() == 0)
          peer0.memory_error_received_index = peer0.writes_received + tokens[2].atoi();
        else peer1.memory_error_received_index = peer1.writes_received + tokens[2].atoi();
      end
      "stall_channel": if (arguments(2)) step_stall_channel(tokens[1].atoi(), tokens[2].atoi() != 0);
      "stall_landing": if (arguments(2)) step_stall_landing(tokens[1].atoi(), tokens[2].atoi() != 0);
      "reset_after_read": if (arguments(2)) step_reset_after_read(tokens[1].atoi(), tokens[2].atoi());
      "wait_tx_queued": if (arguments(1)) wait_tx_queued(tokens[1].atoi(), 2.0e6);
      "error_window": if (arguments(2)) begin
        if (tokens[1].atoi() == 0) peer0.error_window = tokens[2].atoi();
        else peer1.error_window = tokens[2].atoi();
      end
      "abandon_on_loss": if (arguments(1)) begin
        if (tokens[1].atoi() == 0) peer0.requeue_on_loss = 0;
        else peer1.requeue_on_loss = 0;
      end
      "expect_outstanding": if (arguments(1))
        check(outstanding.size() == tokens[1].atoi() && cpl_count == 0,
              $sformatf("%s requests outstanding and no record queued (%0d outstanding, %0d queued)",
                        tokens[1], outstanding.size(), cpl_count));
      "expect_nacks": if (arguments(2)) begin
        int count = tokens[1].atoi() == 0 ? peer0.nacks_received : peer1.nacks_received;
        check(count == tokens[2].atoi(), $sformatf("peer %s received %0d NACK, expected %s", tokens[1], count,
                                                   tokens[2]));
      end
      "ecc": if (arguments(3))
        usb.reg_write(REG_ECC_INJECT, {26'h0, tokens[3] == "double", tokens[3] == "single",
                                       2'(tokens[2].atoi()), 2'(tokens[1].atoi())});
      "peer_silent": if (arguments(2)) begin
        if (tokens[1].atoi() == 0) peer0.sync_silent = tokens[2].atoi() != 0;
        else peer1.sync_silent = tokens[2].atoi() != 0;
      end
      "write_register": if (arguments(2)) usb.reg_write(16'(tokens[1].atohex()), 32'(tokens[2].atohex()));
      "write": if (arguments(2)) begin
        pause_poller();
        usb.reg_write(16'(tokens[1].atohex()), 32'(tokens[2].atohex()));
        #10000.0;
        poller_enable = 1;
      end
      "expect_register": if (arguments(3))
        expect_register(16'(tokens[1].atohex()), tokens[2].atohex(), tokens[3].atohex());
      "fill_queue": if (arguments(1)) step_fill_queue(tokens[1].atoi());
      "usb_reset_completion": step_usb_reset_completion(5.0e6);
      "usb_gaps": if (arguments(2)) begin
        usb.rx_gap_percent = tokens[1].atoi();
        usb.tx_stall_percent = tokens[2].atoi();
      end
      "usb_cut", "usb_gapped", "usb_replies_then_reset", "usb_expect_reset_replies", "usb_hold_tx", "usb_release_tx",
        "usb_send", "usb_expect_bytes": usb_step(tokens);
      "trace_arm": usb.reg_write(REG_TRACE_CTRL, 32'h5);
      "capture": if (tokens.size() >= 3) step_capture();
                 else check(0, "capture takes a name and a kind");
      "capture_drop": if (arguments(1)) capture_drop_byte = tokens[1].atoi();
      "capture_overflow": capture_overflow = 1;
      "capture_inject": if (tokens.size() == 5) begin
        capture_inject = {tokens[3] == "double", tokens[3] == "single", 2'(tokens[2].atoi()), 2'(tokens[1].atoi())};
        capture_inject_polls = tokens[4].atoi();
      end else check(0, "capture_inject takes an engine, an output, single or double, and a poll count");
      "capture_reset": step_capture_reset();
      "capture_also": if (arguments(4))
        step_capture_also(tokens[1].atoi(), tokens[2].atoi(), destination_code(tokens[3]), tokens[4]);
      "pull_on_full_window": if (arguments(1)) begin
        string ports = tokens[1];
        fork pull_on_full_window(ports, 5.0e6); join_none
      end
      "hold_acks": if (arguments(2)) begin
        if (tokens[1].atoi() == 0) peer0.hold_acks = tokens[2].atoi() != 0;
        else peer1.hold_acks = tokens[2].atoi() != 0;
      end
      "window": if (arguments(1)) step_window(tokens[1].atoi());
      "scratch": begin
        logic [31:0] readback [$];
        bit ok;
        usb.burst_write(REG_SCRATCH, '{32'h1111_1111, 32'h2222_2222, 32'h5CA7_C4ED});
        usb.burst_read(REG_SCRATCH, 3, readback, ok);
        check(ok && readback.size() == 3 && readback[0] == 32'h5CA7_C4ED && readback[2] == 32'h5CA7_C4ED,
              "burst write and read of SCRATCH");
      end
      "trace_read": if (arguments(1)) begin
        logic [35:0] entries [$];
        logic [31:0] status;
        bit ok;
        reg_read_checked(REG_TRACE_STAT, status);
        check(status[1] && status[31:16] != 0, $sformatf("trace triggered with entries (0x%08x)", status));
        usb.trace_read(tokens[1].atoi(), entries, ok);
        check(ok && entries.size() == tokens[1].atoi(), "trace entries read out");
      end
      "expect_trace_within": if (arguments(1)) begin
        logic [31:0] status;
        reg_read_checked(REG_TRACE_STAT, status);
        $display("trace: %0d entries used, triggered %0b, full %0b, overflow %0b", status[31:16],
                 status[1], status[2], status[3]);
        check(status[1] && !status[2] && !status[3] && int'(status[31:16]) <= tokens[1].atoi(),
              $sformatf("trace of the request within %0d entries (0x%08x)", tokens[1].atoi(), status));
      end
      "expect_status_count": if (arguments(2)) begin
        bit use_model;
        int mask = parse_status_set(tokens[1], use_model);
        int count = 0;
        foreach (finished[i]) if (mask[finished[i].status]) count++;
        check(count == tokens[2].atoi(), $sformatf("%0d completions with status %s, expected %s", count,
                                                   tokens[1], tokens[2]));
      end
      "rate_begin": rate_begin();
      "expect_line_rate": if (arguments(1)) expect_line_rate(tokens[1].atoreal());
      "rate_report": rate_report();
      "expect_ack_window": if (arguments(1)) expect_ack_window(tokens[1].atoi());
      "expect_landing_rate": if (arguments(1)) begin
        real last = landing_start;
        real bytes = 0.0;
        real rate;
        foreach (landing[i]) begin
          bytes += landing[i].length();
          if (landing[i].done_time > last) last = landing[i].done_time;
        end
        rate = last > landing_start ? 1000.0 * bytes / (last - landing_start) : 0.0;
        check(rate >= 2.0 * 119.2 * tokens[1].atoreal() / 100.0,
              $sformatf("two ports land %.1f MB/s, at least %s%% of 238.4 MB/s", rate, tokens[1]));
      end
      "no_retries": begin
        int retried = 0;
        foreach (landing[i]) if (landing[i].attempts != 1) retried++;
        check(retried == 0, $sformatf("no landing frame was sent twice (%0d were)", retried));
      end
      "clean_channel": if (arguments(1)) begin
        int retried = 0;
        foreach (landing[i])
          if (int'(landing[i].address[10]) == tokens[1].atoi() && landing[i].attempts != 1) retried++;
        check(retried == 0, $sformatf("no frame for channel %s lost (%0d resent)", tokens[1], retried));
      end
      "peer_mute": if (arguments(2)) begin
        int frames = tokens[2] == "off" ? -1 : tokens[2].atoi();
        if (tokens[1].atoi() == 0) begin
          if (frames < 0) peer0.muted = 0; else peer0.mute(frames);
        end else begin
          if (frames < 0) peer1.muted = 0; else peer1.mute(frames);
        end
      end
      "stale_control": if (arguments(2)) begin
        if (tokens[1].atoi() == 0) peer0.send_stale(tokens[2].atoi());
        else peer1.send_stale(tokens[2].atoi());
      end
      "expect_give_up": if (arguments(1)) expect_give_up(tokens[1].atoi());
      "expect_sync_train": if (arguments(1)) expect_sync_train(tokens[1].atoi());
      "expect_ended_at_give_up": if (arguments(2)) expect_ended_at_give_up(tokens[1].atoi(), tokens[2].atoreal());
      "expect_done_after_ack": if (arguments(2)) expect_done_after_ack(tokens[1].atoi(), tokens[2].atoreal());
      "expect_rejoin": if (arguments(1)) expect_rejoin(tokens[1].atoi());
      "expect_unrun_count": if (arguments(2)) begin
        bit use_model;
        int mask = parse_status_set(tokens[1], use_model);
        int count = 0;
        foreach (finished[i]) if (mask[finished[i].status] && !finished[i].ran) count++;
        check(count == tokens[2].atoi(), $sformatf("%0d completions with status %s that did not run, expected %s", count,
                                                   tokens[1], tokens[2]));
      end
      "phy_mode": if (arguments(3)) step_phy_mode(tokens[1].atoi(), tokens[2], tokens[3]);
      "expect_mdio": if (arguments(2)) expect_mdio(tokens[1].atoi(), tokens[2].atoi());
      default: check(0, $sformatf("unknown step '%s'", key));
    endcase
  endtask

  initial begin
    string path;
    string line;
    string steps [$];
    int fd;
    int seed = 1;
    real timeout_us = 20000.0;

    if ($test$plusargs("scoreboard_selftest")) begin
      gdg_model_reset();
      scoreboard_selftest();
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0) $fatal(1, "scoreboard self-test failed");
      $finish;
    end

    if (!$value$plusargs("case=%s", path)) begin
      $display("usage: +case=FILE or +scoreboard_selftest");
      $fatal(1, "no case file");
    end
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open case file %s", path);
    while ($fgets(line, fd) != 0) begin
      split_line(line);
      if (tokens.size() == 0) continue;
      if (tokens[0] == "seed" && tokens.size() == 2) seed = tokens[1].atoi();
      if (tokens[0] == "timeout_us" && tokens.size() == 2) timeout_us = tokens[1].atoreal();
      steps.push_back(line);
    end
    $fclose(fd);
    void'($value$plusargs("seed=%d", seed));
    $display("case %s, seed %0d, %0d steps", path, seed, steps.size());
    void'($urandom(seed));

    fork
      begin
        #(1000.0 * timeout_us);
        check(0, $sformatf("case finished within %.0f us", timeout_us));
        $display("%0d passed, %0d failed", passed, failed);
        $fatal(1, "time-out");
      end
    join_none

    gdg_model_reset();
    gdg_model_set_link(0, 1);
    gdg_model_set_link(1, 1);
    peer0.local_mac = PEER_MAC[0];
    peer0.remote_mac = DUT_MAC[0];
    peer1.local_mac = PEER_MAC[1];
    peer1.remote_mac = DUT_MAC[1];
    peer0.ppm = 120.0;
    peer0.ppm_step = -0.0004;
    peer1.ppm = -150.0;
    peer1.ppm_step = 0.0003;

    bring_up();
    x_check_enable = 1;
    fork
      completion_poller();
      landing_checker();
    join_none

    foreach (steps[i]) begin
      split_line(steps[i]);
      $display("%0t step:%s", $time, joined_tokens());
      run_step();
    end

    // Closing checks
    wait_requests(20.0e6);
    wait_landed(20.0e6);
    #2000.0;
    while (peer0.acknowledged.size() != 0) check_acknowledged(peer0.acknowledged.pop_front());
    while (peer1.acknowledged.size() != 0) check_acknowledged(peer1.acknowledged.pop_front());
    foreach (finished[i]) late_write_scan(finished[i]);
    abandoned_scan(0);
    abandoned_scan(1);
    check(peer0.error_window == 0 && !peer0.reset_before_ack && peer1.error_window == 0 && !peer1.reset_before_ack,
          "every error window was used up and ended in a peer reset");
    check(unknown_outputs == 0, $sformatf("no unknown control output after reset (%0d samples)", unknown_outputs));
    check(gdg_model_error_count() == 0, "model reports no errors");
    check(sdram_a.errors == 0, $sformatf("SDRAM A timing clean (%0d errors)", sdram_a.errors));
    check(sdram_b.errors == 0, $sformatf("SDRAM B timing clean (%0d errors)", sdram_b.errors));
    check(usb.errors == 0, $sformatf("FT232H protocol clean (%0d errors)", usb.errors));
`ifdef GDG_NETLIST
    $display("not run: handshakes around resets, whose checkers watch signals a netlist build leaves out");
    $display("not run: boundary burst and order rules, whose checker watches signals a netlist build leaves out");
`else
    $display("boundary rules: %0d write bursts, %0d read bursts, %0d answers in request order",
             protocol_check.write_bursts, protocol_check.read_bursts, protocol_check.responses_in_order);
    check(protocol_check.errors == 0,
          $sformatf("boundary bursts, strobes and answer order as specified (%0d write bursts, %0d read bursts, %0d answers in order, %0d errors)",
                    protocol_check.write_bursts, protocol_check.read_bursts, protocol_check.responses_in_order,
                    protocol_check.errors));
    check(handshake_errors == 0, $sformatf("no handshake while the logic behind it was in reset (%0d of %0d checks)",
                                           handshake_errors, handshake_checks));
    check(tick_checks > 0 && tick_errors == 0,
          $sformatf("hk_tick every 50 cycles from the 50th after each core reset (%0d of %0d ticks wrong)",
                    tick_errors, tick_checks));
    check(busy_errors == 0 && busy_fall.size() == 0,
          $sformatf("ENGINE_STATUS falls %0d cycles before CPL_COUNT counts the record (%0d of %0d wrong, %0d unmatched)",
                    BUSY_LEAD, busy_errors, busy_checks, busy_fall.size()));
    check(boundary_drops == 0, "no descriptor dropped at the boundary behind the bridge");
`endif
    message_checks();
    check(peer0.errors == 0, $sformatf("port 0 frames well formed (%0d errors)", peer0.errors));
    check(peer1.errors == 0, $sformatf("port 1 frames well formed (%0d errors)", peer1.errors));
    $display("%0d requests completed, %0d landing frames checked", finished.size(), landing_checked);
    $display("peer 0: %0d frames in (%0d WRITE, %0d landed), %0d out (%0d WRITE), %0d ACK, %0d NACK, %0d STATUS, %0d SYNC sent",
             peer0.frames_received, peer0.writes_received, peer0.writes_landed, peer0.frames_sent, peer0.writes_sent,
             peer0.acks_received, peer0.nacks_received, peer0.status_received, peer0.syncs_sent);
    $display("peer 1: %0d frames in (%0d WRITE, %0d landed), %0d out (%0d WRITE), %0d ACK, %0d NACK, %0d STATUS, %0d SYNC sent",
             peer1.frames_received, peer1.writes_received, peer1.writes_landed, peer1.frames_sent, peer1.writes_sent,
             peer1.acks_received, peer1.nacks_received, peer1.status_received, peer1.syncs_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "case failed");
    $finish;
  end

endmodule
