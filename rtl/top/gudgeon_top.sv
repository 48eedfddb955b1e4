// Prototype top level: clocks, resets, pins and the parts around the subsystem
module gudgeon_top (
  input  logic        clk25,
  input  logic        button_n,
  output logic [3:0]  led,

  // FT232H synchronous FIFO
  input  logic        usb_clk,
  inout  wire  [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n,

  // RGMII port 0
  output logic        eth0_txc,
  output logic        eth0_tx_ctl,
  output logic [3:0]  eth0_txd,
  input  logic        eth0_rxc,
  input  logic        eth0_rx_ctl,
  input  logic [3:0]  eth0_rxd,
  output logic        eth0_mdc,
  inout  wire         eth0_mdio,
  output logic        eth0_reset_n,

  // RGMII port 1
  output logic        eth1_txc,
  output logic        eth1_tx_ctl,
  output logic [3:0]  eth1_txd,
  input  logic        eth1_rxc,
  input  logic        eth1_rx_ctl,
  input  logic [3:0]  eth1_rxd,
  output logic        eth1_mdc,
  inout  wire         eth1_mdio,
  output logic        eth1_reset_n,

  // SDRAM channel A, left side
  output logic        sdrama_clk,
  output logic        sdrama_cke,
  output logic        sdrama_cs_n,
  output logic        sdrama_ras_n,
  output logic        sdrama_cas_n,
  output logic        sdrama_we_n,
  output logic [1:0]  sdrama_ba,
  output logic [12:0] sdrama_a,
  output logic [3:0]  sdrama_dqm,
  inout  wire  [31:0] sdrama_dq,

  // SDRAM channel B, right side
  output logic        sdramb_clk,
  output logic        sdramb_cke,
  output logic        sdramb_cs_n,
  output logic        sdramb_ras_n,
  output logic        sdramb_cas_n,
  output logic        sdramb_we_n,
  output logic [1:0]  sdramb_ba,
  output logic [12:0] sdramb_a,
  output logic [3:0]  sdramb_dqm,
  inout  wire  [31:0] sdramb_dq
);

  // clocks
  logic core_clk;
  logic tx_clk_pll;
  logic tx_clk;
  logic tx_clk_90_pll;
  logic tx_clk_90;
  logic sdram_clk;
  logic sdram_clk_pin_pll;
  logic sdram_clk_pin;
  logic usb_clk_global;
  logic eth0_rxc_global;
  logic eth1_rxc_global;
  logic pll_core_locked;
  logic pll_sdram_locked;

  gdg_pll_core pll_core (
    .clk_ref(clk25), .core_clk, .tx_clk(tx_clk_pll), .tx_clk_90(tx_clk_90_pll),
    .locked(pll_core_locked));

  // The pin clock lags sdram_clk by 157.5 degrees (3.28 ns), the phase with the
  // largest worst slack over every path of the SDRAM interface budget.
  gdg_pll_sdram #(.PIN_CPHASE(2), .PIN_FPHASE(6)) pll_sdram (
    .clk_ref(clk25), .sdram_clk, .sdram_clk_pin(sdram_clk_pin_pll), .locked(pll_sdram_locked));

  // Global buffers of the clocks that reach clock pins only. nextpnr 0.11.1 hands out
  // the global networks in reverse netlist order, each buffer taking the lowest free
  // one, and only networks 0 to 7 reach fabric inputs. These instance names sort
  // before every other cell, so these six clocks are served last and core_clk,
  // sdram_clk and the four engine enables get networks that reach their enables and
  // block RAM clocks. flow/check_routing.py fails the route when a buffer is left out.
  // Both receive clocks are held to top-edge buffers beside their pins, since the placer
  // once put port 1's on the bottom edge behind 6.8 ns of fabric routing.
  gdg_global_buffer DCC_TX_CLK        (.signal_in(tx_clk_pll),        .signal_out(tx_clk));
  gdg_global_buffer DCC_TX_CLK_90     (.signal_in(tx_clk_90_pll),     .signal_out(tx_clk_90));
  gdg_global_buffer DCC_SDRAM_CLK_PIN (.signal_in(sdram_clk_pin_pll), .signal_out(sdram_clk_pin));
  gdg_global_buffer DCC_USB_CLK       (.signal_in(usb_clk),           .signal_out(usb_clk_global));
  gdg_global_buffer #(.SITE("X67/Y0/TDCC9"))  DCC_ETH0_RXC (.signal_in(eth0_rxc), .signal_out(eth0_rxc_global));
  gdg_global_buffer #(.SITE("X67/Y0/TDCC10")) DCC_ETH1_RXC (.signal_in(eth1_rxc), .signal_out(eth1_rxc_global));

  // resets
  logic       core_rst;
  logic [1:0] sdram_rst;
  logic       usb_rst;
  logic [1:0] port_rst_async;
  logic [1:0] port_tx_rst_async;
  logic [1:0] port_rx_rst_async;
  logic       core_reset_request;
  logic [8:0] reset_pulse;
  logic [8:0] reset_hold;

  gdg_reset_control reset_control (
    .core_clk, .sdram_clk, .usb_clk(usb_clk_global), .button_n, .pll_core_locked, .pll_sdram_locked,
    .core_reset_request, .reset_pulse, .reset_hold,
    .core_rst, .sdram_rst, .usb_rst, .port_rst_async, .port_tx_rst_async, .port_rx_rst_async);

  // housekeeping tick
  logic hk_tick;

  gdg_hk_divider #(.DIVIDE(50)) hk_divider (.clk(core_clk), .rst(core_rst), .tick(hk_tick));

  // register bus and descriptor posting
  logic        reg_valid;
  logic        reg_ready;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;
  logic        desc_valid;
  logic        desc_ready;
  logic [31:0] desc_data;
  logic        desc_last;
  logic [3:0]  req_free;
  logic [15:0] post_rejected_count;
  logic [15:0] cmd_dropped_count;

  assign usb_siwu_n = 1'b1;

  gdg_usb_bridge usb_bridge (
    .usb_clk(usb_clk_global), .usb_rst, .core_clk, .core_rst, .hk_tick,
    .usb_data, .usb_rxf_n, .usb_txe_n,
    .usb_rd_n, .usb_wr_n, .usb_oe_n,
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata,
    .desc_valid, .desc_ready, .desc_data, .desc_last, .req_free,
    .core_reset_request, .post_rejected_count, .cmd_dropped_count);

  // subsystem boundary
  logic [4:0]   cpl_count;
  logic [5:0]   cpl_word_index;
  logic [31:0]  cpl_word;
  logic         cpl_ack_valid;
  logic         cpl_ack_ready;
  logic [15:0]  cpl_ack_sequence;
  logic [1:0]   mem_req_valid;
  logic [1:0]   mem_req_ready;
  logic [1:0]   mem_req_write;
  logic [43:0]  mem_req_addr;
  logic [7:0]   mem_req_beats;
  logic [11:0]  mem_req_tag;
  logic [255:0] mem_req_data;
  logic [31:0]  mem_req_strb;
  logic [1:0]   mem_req_last;
  logic [1:0]   mem_rd_valid;
  logic [255:0] mem_rd_data;
  logic [11:0]  mem_rd_tag;
  logic [1:0]   mem_rd_last;
  logic [1:0]   mem_rd_err;
  logic [1:0]   mem_wr_resp_valid;
  logic [11:0]  mem_wr_resp_tag;
  logic [1:0]   mem_wr_resp_err;
  logic [1:0]   msg_valid;
  logic [1:0]   msg_ready;
  logic [63:0]  msg_addr;
  logic [21:0]  msg_len;
  logic [11:0]  msg_id;
  logic [255:0] msg_data;
  logic [31:0]  msg_strb;
  logic [1:0]   msg_last;
  logic [1:0]   msg_conf_valid;
  logic [11:0]  msg_conf_id;
  logic [5:0]   msg_conf_status;
  logic [1:0]   link_up;
  logic [5:0]   ecc_inject;
  logic         ecc_inject_arm;
  logic [3:0]   engine_busy;
  logic [15:0]  ecc_corrected_count;
  logic [15:0]  desc_rejected_count;

  ec_subsystem subsystem (
    .clk(core_clk), .rst(core_rst), .hk_tick,
    .desc_valid, .desc_ready, .desc_data, .desc_last, .req_free,
    .cpl_count, .cpl_word_index, .cpl_word, .cpl_ack_valid, .cpl_ack_ready, .cpl_ack_sequence,
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_beats,
    .mem_req_tag, .mem_req_data, .mem_req_strb, .mem_req_last,
    .mem_rd_valid, .mem_rd_data, .mem_rd_tag, .mem_rd_last, .mem_rd_err,
    .mem_wr_resp_valid, .mem_wr_resp_tag, .mem_wr_resp_err,
    .msg_valid, .msg_ready, .msg_addr, .msg_len, .msg_id, .msg_data, .msg_strb, .msg_last,
    .msg_conf_valid, .msg_conf_id, .msg_conf_status, .link_up,
    .ecc_inject, .ecc_inject_arm, .engine_busy, .ecc_corrected_count, .desc_rejected_count);

  // registers
  logic [1:0]  port_enable;
  logic [1:0]  port_phy_reset_n;
  logic [1:0]  port_mdc;
  logic [1:0]  port_mdio_out;
  logic [1:0]  port_mdio_oe;
  logic [95:0] port_local_mac;
  logic [95:0] port_peer_mac;
  logic [1:0]  port_rx_clock_good;
  logic [7:0]  port_inband;
  logic [1:0]  port_peer_lost;
  logic [1:0]  port_mdio_in;
  logic [15:0] port_tx_epoch;
  logic [15:0] port_rx_epoch;
  logic [63:0] port_rx_frames;
  logic [63:0] port_rx_dropped;
  logic [63:0] port_tx_frames;
  logic [1:0]  sdram_ready;
  logic        trace_control_write;
  logic [3:0]  trace_control_wdata;
  logic [3:0]  trace_control;
  logic [31:0] trace_status;
  logic        trace_read_addr_write;
  logic [15:0] trace_read_addr_wdata;
  logic [15:0] trace_read_addr;
  logic        trace_read_advance;
  logic [35:0] trace_read_data;
  logic        window_valid;
  logic        window_ready;
  logic        window_write;
  logic [26:2] window_addr;
  logic [31:0] window_wdata;
  logic        window_rsp_valid;
  logic [31:0] window_rsp_rdata;
  logic        window_rsp_err;

  gdg_regs registers (
    .clk(core_clk), .rst(core_rst),
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata,
    .pll_core_locked, .pll_sdram_locked, .sdram_ready, .reset_hold, .reset_pulse,
    .req_free, .desc_rejected_count, .post_rejected_count, .cmd_dropped_count, .cpl_count,
    .cpl_word_index, .cpl_word,
    .cpl_ack_valid, .cpl_ack_ready, .cpl_ack_sequence, .engine_busy,
    .ecc_inject, .ecc_inject_arm, .ecc_corrected_count,
    .port_enable, .port_phy_reset_n, .port_mdc, .port_mdio_out, .port_mdio_oe,
    .port_local_mac, .port_peer_mac, .port_link_up(link_up), .port_rx_clock_good, .port_inband, .port_peer_lost,
    .port_mdio_in, .port_tx_epoch, .port_rx_epoch, .port_rx_frames, .port_rx_dropped,
    .port_tx_frames,
    .trace_control_write, .trace_control_wdata, .trace_control, .trace_status,
    .trace_read_addr_write, .trace_read_addr_wdata, .trace_read_addr, .trace_read_advance,
    .trace_read_data,
    .window_valid, .window_ready, .window_write, .window_addr, .window_wdata,
    .window_rsp_valid, .window_rsp_rdata, .window_rsp_err);

  // trace of the subsystem boundary
  logic [19:0] trace_probe;

  assign trace_probe = {link_up, msg_conf_valid, msg_ready[1], msg_valid[1], msg_ready[0],
                        msg_valid[0], mem_wr_resp_valid, mem_rd_valid, mem_req_ready[1],
                        mem_req_valid[1], mem_req_ready[0], mem_req_valid[0], cpl_ack_ready,
                        cpl_ack_valid, desc_ready, desc_valid};

  gdg_trace trace (
    .clk(core_clk), .rst(core_rst), .probe(trace_probe),
    .rd_valid(mem_rd_valid), .rd_last(mem_rd_last), .rd_tag(mem_rd_tag), .rd_err(mem_rd_err),
    .wr_resp_valid(mem_wr_resp_valid), .wr_resp_tag(mem_wr_resp_tag), .wr_resp_err(mem_wr_resp_err),
    .conf_valid(msg_conf_valid), .conf_id(msg_conf_id), .conf_status(msg_conf_status),
    .inject_arm(ecc_inject_arm), .inject(ecc_inject),
    .control_write(trace_control_write), .control_wdata(trace_control_wdata),
    .control(trace_control), .status(trace_status),
    .read_addr_write(trace_read_addr_write), .read_addr_wdata(trace_read_addr_wdata),
    .read_addr(trace_read_addr), .read_advance(trace_read_advance), .read_data(trace_read_data));

  // host memory requesters per channel: port 0 landing, port 1 landing, subsystem, window
  logic [1:0]   land_req_valid     [2];
  logic [1:0]   land_req_ready     [2];
  logic [1:0]   land_req_write     [2];
  logic [43:0]  land_req_addr      [2];
  logic [7:0]   land_req_beats     [2];
  logic [11:0]  land_req_tag       [2];
  logic [255:0] land_req_data      [2];
  logic [31:0]  land_req_strb      [2];
  logic [1:0]   land_req_last      [2];
  logic [1:0]   land_wr_resp_valid [2];

  logic [1:0]   win_req_valid;
  logic [1:0]   win_req_ready;
  logic         win_req_write;
  logic [21:0]  win_req_addr;
  logic [3:0]   win_req_beats;
  logic [5:0]   win_req_tag;
  logic [127:0] win_req_data;
  logic [15:0]  win_req_strb;
  logic         win_req_last;
  logic [1:0]   win_rd_valid;
  logic [1:0]   win_wr_resp_valid;

  // shared response buses of each arbiter
  logic [255:0] arb_rd_data;
  logic [11:0]  arb_rd_tag;
  logic [1:0]   arb_rd_last;
  logic [1:0]   arb_rd_err;
  logic [11:0]  arb_wr_resp_tag;
  logic [1:0]   arb_wr_resp_err;
  logic [3:0]   arb_rd_valid      [2];
  logic [3:0]   arb_wr_resp_valid [2];

  assign mem_rd_data     = arb_rd_data;
  assign mem_rd_tag      = arb_rd_tag;
  assign mem_rd_last     = arb_rd_last;
  assign mem_rd_err      = arb_rd_err;
  assign mem_wr_resp_tag = arb_wr_resp_tag;
  assign mem_wr_resp_err = arb_wr_resp_err;

  for (genvar c = 0; c < 2; c++) begin : response
    assign land_wr_resp_valid[0][c] = arb_wr_resp_valid[c][0];
    assign land_wr_resp_valid[1][c] = arb_wr_resp_valid[c][1];
    assign mem_rd_valid[c]          = arb_rd_valid[c][2];
    assign mem_wr_resp_valid[c]     = arb_wr_resp_valid[c][2];
    assign win_rd_valid[c]          = arb_rd_valid[c][3];
    assign win_wr_resp_valid[c]     = arb_wr_resp_valid[c][3];
  end

  gdg_mem_window window (
    .clk(core_clk), .rst(core_rst),
    .req_valid(window_valid), .req_ready(window_ready), .req_write(window_write),
    .req_addr(window_addr), .req_wdata(window_wdata),
    .rsp_valid(window_rsp_valid), .rsp_rdata(window_rsp_rdata), .rsp_err(window_rsp_err),
    .mem_req_valid(win_req_valid), .mem_req_ready(win_req_ready), .mem_req_write(win_req_write),
    .mem_req_addr(win_req_addr), .mem_req_beats(win_req_beats), .mem_req_tag(win_req_tag),
    .mem_req_data(win_req_data), .mem_req_strb(win_req_strb), .mem_req_last(win_req_last),
    .mem_rd_valid(win_rd_valid), .mem_rd_data(arb_rd_data), .mem_rd_tag(arb_rd_tag),
    .mem_rd_last(arb_rd_last), .mem_rd_err(arb_rd_err),
    .mem_wr_resp_valid(win_wr_resp_valid), .mem_wr_resp_tag(arb_wr_resp_tag),
    .mem_wr_resp_err(arb_wr_resp_err));

  // Ethernet ports
  gdg_eth_port #(.PORT_ID(0)) port0 (
    .core_clk, .core_rst, .tx_clk, .tx_clk_90, .port_rst_async(port_rst_async[0]),
    .tx_rst_async(port_tx_rst_async[0]), .rx_rst_async(port_rx_rst_async[0]), .hk_tick,
    .msg_valid(msg_valid[0]), .msg_ready(msg_ready[0]), .msg_addr(msg_addr[31:0]),
    .msg_len(msg_len[10:0]), .msg_id(msg_id[5:0]), .msg_data(msg_data[127:0]),
    .msg_strb(msg_strb[15:0]), .msg_last(msg_last[0]),
    .msg_conf_valid(msg_conf_valid[0]), .msg_conf_id(msg_conf_id[5:0]),
    .msg_conf_status(msg_conf_status[2:0]), .link_up(link_up[0]),
    .mem_req_valid(land_req_valid[0]), .mem_req_ready(land_req_ready[0]),
    .mem_req_write(land_req_write[0]), .mem_req_addr(land_req_addr[0]),
    .mem_req_beats(land_req_beats[0]), .mem_req_tag(land_req_tag[0]),
    .mem_req_data(land_req_data[0]), .mem_req_strb(land_req_strb[0]), .mem_req_last(land_req_last[0]),
    .mem_rd_valid({arb_rd_valid[1][0], arb_rd_valid[0][0]}), .mem_rd_data(arb_rd_data),
    .mem_rd_tag(arb_rd_tag), .mem_rd_last(arb_rd_last), .mem_rd_err(arb_rd_err),
    .mem_wr_resp_valid(land_wr_resp_valid[0]), .mem_wr_resp_tag(arb_wr_resp_tag),
    .mem_wr_resp_err(arb_wr_resp_err),
    .cfg_enable(port_enable[0]), .cfg_phy_reset_n(port_phy_reset_n[0]), .cfg_mdc(port_mdc[0]),
    .cfg_mdio_out(port_mdio_out[0]), .cfg_mdio_oe(port_mdio_oe[0]),
    .cfg_local_mac(port_local_mac[47:0]), .cfg_peer_mac(port_peer_mac[47:0]),
    .status_rx_clock_good(port_rx_clock_good[0]), .status_inband(port_inband[3:0]),
    .status_peer_lost(port_peer_lost[0]),
    .status_mdio_in(port_mdio_in[0]),
    .status_tx_epoch(port_tx_epoch[7:0]), .status_rx_epoch(port_rx_epoch[7:0]),
    .count_rx_frames(port_rx_frames[31:0]), .count_rx_dropped(port_rx_dropped[31:0]),
    .count_tx_frames(port_tx_frames[31:0]),
    .rgmii_txc(eth0_txc), .rgmii_tx_ctl(eth0_tx_ctl), .rgmii_txd(eth0_txd),
    .rgmii_rxc(eth0_rxc_global), .rgmii_rx_ctl(eth0_rx_ctl), .rgmii_rxd(eth0_rxd),
    .mdc(eth0_mdc), .mdio(eth0_mdio), .phy_reset_n(eth0_reset_n));

  gdg_eth_port #(.PORT_ID(1)) port1 (
    .core_clk, .core_rst, .tx_clk, .tx_clk_90, .port_rst_async(port_rst_async[1]),
    .tx_rst_async(port_tx_rst_async[1]), .rx_rst_async(port_rx_rst_async[1]), .hk_tick,
    .msg_valid(msg_valid[1]), .msg_ready(msg_ready[1]), .msg_addr(msg_addr[63:32]),
    .msg_len(msg_len[21:11]), .msg_id(msg_id[11:6]), .msg_data(msg_data[255:128]),
    .msg_strb(msg_strb[31:16]), .msg_last(msg_last[1]),
    .msg_conf_valid(msg_conf_valid[1]), .msg_conf_id(msg_conf_id[11:6]),
    .msg_conf_status(msg_conf_status[5:3]), .link_up(link_up[1]),
    .mem_req_valid(land_req_valid[1]), .mem_req_ready(land_req_ready[1]),
    .mem_req_write(land_req_write[1]), .mem_req_addr(land_req_addr[1]),
    .mem_req_beats(land_req_beats[1]), .mem_req_tag(land_req_tag[1]),
    .mem_req_data(land_req_data[1]), .mem_req_strb(land_req_strb[1]), .mem_req_last(land_req_last[1]),
    .mem_rd_valid({arb_rd_valid[1][1], arb_rd_valid[0][1]}), .mem_rd_data(arb_rd_data),
    .mem_rd_tag(arb_rd_tag), .mem_rd_last(arb_rd_last), .mem_rd_err(arb_rd_err),
    .mem_wr_resp_valid(land_wr_resp_valid[1]), .mem_wr_resp_tag(arb_wr_resp_tag),
    .mem_wr_resp_err(arb_wr_resp_err),
    .cfg_enable(port_enable[1]), .cfg_phy_reset_n(port_phy_reset_n[1]), .cfg_mdc(port_mdc[1]),
    .cfg_mdio_out(port_mdio_out[1]), .cfg_mdio_oe(port_mdio_oe[1]),
    .cfg_local_mac(port_local_mac[95:48]), .cfg_peer_mac(port_peer_mac[95:48]),
    .status_rx_clock_good(port_rx_clock_good[1]), .status_inband(port_inband[7:4]),
    .status_peer_lost(port_peer_lost[1]),
    .status_mdio_in(port_mdio_in[1]),
    .status_tx_epoch(port_tx_epoch[15:8]), .status_rx_epoch(port_rx_epoch[15:8]),
    .count_rx_frames(port_rx_frames[63:32]), .count_rx_dropped(port_rx_dropped[63:32]),
    .count_tx_frames(port_tx_frames[63:32]),
    .rgmii_txc(eth1_txc), .rgmii_tx_ctl(eth1_tx_ctl), .rgmii_txd(eth1_txd),
    .rgmii_rxc(eth1_rxc_global), .rgmii_rx_ctl(eth1_rx_ctl), .rgmii_rxd(eth1_rxd),
    .mdc(eth1_mdc), .mdio(eth1_mdio), .phy_reset_n(eth1_reset_n));

  // SDRAM channels
  logic         dram_req_valid     [2];
  logic         dram_req_ready     [2];
  logic         dram_req_write     [2];
  logic [21:0]  dram_req_addr      [2];
  logic [3:0]   dram_req_beats     [2];
  logic [7:0]   dram_req_tag       [2];
  logic [127:0] dram_req_data      [2];
  logic [15:0]  dram_req_strb      [2];
  logic         dram_req_last      [2];
  logic         dram_rd_valid      [2];
  logic [127:0] dram_rd_data       [2];
  logic [7:0]   dram_rd_tag        [2];
  logic         dram_rd_last       [2];
  logic         dram_rd_err        [2];
  logic         dram_wr_resp_valid [2];
  logic [7:0]   dram_wr_resp_tag   [2];
  logic         dram_wr_resp_err   [2];

  for (genvar c = 0; c < 2; c++) begin : arbitration
    gdg_mem_arbiter arbiter (
      .clk(core_clk), .rst(core_rst),
      .req_valid({win_req_valid[c], mem_req_valid[c], land_req_valid[1][c], land_req_valid[0][c]}),
      .req_ready({win_req_ready[c], mem_req_ready[c], land_req_ready[1][c], land_req_ready[0][c]}),
      .req_write({win_req_write, mem_req_write[c], land_req_write[1][c], land_req_write[0][c]}),
      .req_addr({win_req_addr, mem_req_addr[22*c +: 22], land_req_addr[1][22*c +: 22],
                 land_req_addr[0][22*c +: 22]}),
      .req_beats({win_req_beats, mem_req_beats[4*c +: 4], land_req_beats[1][4*c +: 4],
                  land_req_beats[0][4*c +: 4]}),
      .req_tag({win_req_tag, mem_req_tag[6*c +: 6], land_req_tag[1][6*c +: 6],
                land_req_tag[0][6*c +: 6]}),
      .req_data({win_req_data, mem_req_data[128*c +: 128], land_req_data[1][128*c +: 128],
                 land_req_data[0][128*c +: 128]}),
      .req_strb({win_req_strb, mem_req_strb[16*c +: 16], land_req_strb[1][16*c +: 16],
                 land_req_strb[0][16*c +: 16]}),
      .req_last({win_req_last, mem_req_last[c], land_req_last[1][c], land_req_last[0][c]}),
      .rd_valid(arb_rd_valid[c]), .rd_data(arb_rd_data[128*c +: 128]), .rd_tag(arb_rd_tag[6*c +: 6]),
      .rd_last(arb_rd_last[c]), .rd_err(arb_rd_err[c]),
      .wr_resp_valid(arb_wr_resp_valid[c]), .wr_resp_tag(arb_wr_resp_tag[6*c +: 6]),
      .wr_resp_err(arb_wr_resp_err[c]),
      .mem_req_valid(dram_req_valid[c]), .mem_req_ready(dram_req_ready[c]),
      .mem_req_write(dram_req_write[c]), .mem_req_addr(dram_req_addr[c]),
      .mem_req_beats(dram_req_beats[c]), .mem_req_tag(dram_req_tag[c]),
      .mem_req_data(dram_req_data[c]), .mem_req_strb(dram_req_strb[c]), .mem_req_last(dram_req_last[c]),
      .mem_rd_valid(dram_rd_valid[c]), .mem_rd_data(dram_rd_data[c]), .mem_rd_tag(dram_rd_tag[c]),
      .mem_rd_last(dram_rd_last[c]), .mem_rd_err(dram_rd_err[c]),
      .mem_wr_resp_valid(dram_wr_resp_valid[c]), .mem_wr_resp_tag(dram_wr_resp_tag[c]),
      .mem_wr_resp_err(dram_wr_resp_err[c]));
  end

  gdg_sdram_channel sdram_a (
    .core_clk, .core_rst, .sdram_clk, .sdram_clk_pin, .sdram_rst(sdram_rst[0]),
    .pll_locked(pll_sdram_locked), .ready(sdram_ready[0]),
    .mem_req_valid(dram_req_valid[0]), .mem_req_ready(dram_req_ready[0]),
    .mem_req_write(dram_req_write[0]), .mem_req_addr(dram_req_addr[0]),
    .mem_req_beats(dram_req_beats[0]), .mem_req_tag(dram_req_tag[0]),
    .mem_req_data(dram_req_data[0]), .mem_req_strb(dram_req_strb[0]), .mem_req_last(dram_req_last[0]),
    .mem_rd_valid(dram_rd_valid[0]), .mem_rd_data(dram_rd_data[0]), .mem_rd_tag(dram_rd_tag[0]),
    .mem_rd_last(dram_rd_last[0]), .mem_rd_err(dram_rd_err[0]),
    .mem_wr_resp_valid(dram_wr_resp_valid[0]), .mem_wr_resp_tag(dram_wr_resp_tag[0]),
    .mem_wr_resp_err(dram_wr_resp_err[0]),
    .dram_clk(sdrama_clk), .dram_cke(sdrama_cke), .dram_cs_n(sdrama_cs_n),
    .dram_ras_n(sdrama_ras_n), .dram_cas_n(sdrama_cas_n), .dram_we_n(sdrama_we_n),
    .dram_ba(sdrama_ba), .dram_a(sdrama_a), .dram_dqm(sdrama_dqm), .dram_dq(sdrama_dq));

  gdg_sdram_channel sdram_b (
    .core_clk, .core_rst, .sdram_clk, .sdram_clk_pin, .sdram_rst(sdram_rst[1]),
    .pll_locked(pll_sdram_locked), .ready(sdram_ready[1]),
    .mem_req_valid(dram_req_valid[1]), .mem_req_ready(dram_req_ready[1]),
    .mem_req_write(dram_req_write[1]), .mem_req_addr(dram_req_addr[1]),
    .mem_req_beats(dram_req_beats[1]), .mem_req_tag(dram_req_tag[1]),
    .mem_req_data(dram_req_data[1]), .mem_req_strb(dram_req_strb[1]), .mem_req_last(dram_req_last[1]),
    .mem_rd_valid(dram_rd_valid[1]), .mem_rd_data(dram_rd_data[1]), .mem_rd_tag(dram_rd_tag[1]),
    .mem_rd_last(dram_rd_last[1]), .mem_rd_err(dram_rd_err[1]),
    .mem_wr_resp_valid(dram_wr_resp_valid[1]), .mem_wr_resp_tag(dram_wr_resp_tag[1]),
    .mem_wr_resp_err(dram_wr_resp_err[1]),
    .dram_clk(sdramb_clk), .dram_cke(sdramb_cke), .dram_cs_n(sdramb_cs_n),
    .dram_ras_n(sdramb_ras_n), .dram_cas_n(sdramb_cas_n), .dram_we_n(sdramb_we_n),
    .dram_ba(sdramb_ba), .dram_a(sdramb_a), .dram_dqm(sdramb_dqm), .dram_dq(sdramb_dq));

  // status lights
  logic [24:0] heartbeat;

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) heartbeat <= '0;
    else          heartbeat <= heartbeat + 1'b1;
  end

  assign led = {&sdram_ready, link_up, heartbeat[24]};

endmodule
