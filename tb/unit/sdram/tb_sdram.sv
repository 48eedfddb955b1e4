// Unit testbench of host memory: two channels with their arbiters and the window
`timescale 1ns / 1ps
module tb_sdram;
  import tb_sdram_pkg::*;

  // The pin clock lags sdram_clk by the PLL phase plus the clock pin's output
  // delay, because the I/O model itself has no delays.
  localparam real PIN_CLOCK_DELAY = 6.53;

  localparam logic [1:0] MODE_IDLE             = 2'd0;
  localparam logic [1:0] MODE_RANDOM           = 2'd1;
  localparam logic [1:0] MODE_SEQUENTIAL_READ  = 2'd2;
  localparam logic [1:0] MODE_SEQUENTIAL_WRITE = 2'd3;

  // clocks and resets
  logic core_clk = 0;
  logic sdram_clk = 0;
  logic sdram_clk_pin;
  logic core_rst = 1;
  logic [1:0] sdram_rst = 2'b11;
  logic pll_locked = 0;

  always #10.0 core_clk = ~core_clk;
  always #3.75 sdram_clk = ~sdram_clk;
  initial begin
    sdram_clk_pin = 0;
    #(3.75 + PIN_CLOCK_DELAY);
    forever begin
      sdram_clk_pin = ~sdram_clk_pin;
      #3.75;
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL: %s", $realtime, name);
    end
  endtask

  // arbiter ports
  logic [3:0]   arb_req_valid [2];
  logic [3:0]   arb_req_ready [2];
  logic [3:0]   arb_req_write [2];
  logic [87:0]  arb_req_addr [2];
  logic [15:0]  arb_req_beats [2];
  logic [23:0]  arb_req_tag [2];
  logic [511:0] arb_req_data [2];
  logic [63:0]  arb_req_strb [2];
  logic [3:0]   arb_req_last [2];
  logic [3:0]   arb_rd_valid [2];
  logic [127:0] arb_rd_data [2];
  logic [5:0]   arb_rd_tag [2];
  logic         arb_rd_last [2];
  logic         arb_rd_err [2];
  logic [3:0]   arb_wr_resp_valid [2];
  logic [5:0]   arb_wr_resp_tag [2];
  logic         arb_wr_resp_err [2];

  // channel ports
  logic         mem_req_valid [2];
  logic         mem_req_ready [2];
  logic         mem_req_write [2];
  logic [21:0]  mem_req_addr [2];
  logic [3:0]   mem_req_beats [2];
  logic [7:0]   mem_req_tag [2];
  logic [127:0] mem_req_data [2];
  logic [15:0]  mem_req_strb [2];
  logic         mem_req_last [2];
  logic         mem_rd_valid [2];
  logic [127:0] mem_rd_data [2];
  logic [7:0]   mem_rd_tag [2];
  logic         mem_rd_last [2];
  logic         mem_rd_err [2];
  logic         mem_wr_resp_valid [2];
  logic [7:0]   mem_wr_resp_tag [2];
  logic         mem_wr_resp_err [2];
  logic [1:0]   channel_ready;

  // pins
  logic         dram_clk [2];
  logic         dram_cke [2];
  logic         dram_cs_n [2];
  logic         dram_ras_n [2];
  logic         dram_cas_n [2];
  logic         dram_we_n [2];
  logic [1:0]   dram_ba [2];
  logic [12:0]  dram_a [2];
  logic [3:0]   dram_dqm [2];
  wire  [31:0]  dram_dq0;
  wire  [31:0]  dram_dq1;

  // window
  logic         win_req_valid = 0;
  logic         win_req_ready;
  logic         win_req_write = 0;
  logic [26:2]  win_req_addr = '0;
  logic [31:0]  win_req_wdata = '0;
  logic         win_rsp_valid;
  logic [31:0]  win_rsp_rdata;
  logic         win_rsp_err;
  logic [1:0]   win_mem_req_valid;
  logic         win_mem_req_write;
  logic [21:0]  win_mem_req_addr;
  logic [3:0]   win_mem_req_beats;
  logic [5:0]   win_mem_req_tag;
  logic [127:0] win_mem_req_data;
  logic [15:0]  win_mem_req_strb;
  logic         win_mem_req_last;

  gdg_mem_window window (
    .clk(core_clk), .rst(core_rst),
    .req_valid(win_req_valid), .req_ready(win_req_ready), .req_write(win_req_write),
    .req_addr(win_req_addr), .req_wdata(win_req_wdata),
    .rsp_valid(win_rsp_valid), .rsp_rdata(win_rsp_rdata), .rsp_err(win_rsp_err),
    .mem_req_valid(win_mem_req_valid),
    .mem_req_ready({arb_req_ready[1][3], arb_req_ready[0][3]}),
    .mem_req_write(win_mem_req_write), .mem_req_addr(win_mem_req_addr),
    .mem_req_beats(win_mem_req_beats), .mem_req_tag(win_mem_req_tag),
    .mem_req_data(win_mem_req_data), .mem_req_strb(win_mem_req_strb), .mem_req_last(win_mem_req_last),
    .mem_rd_valid({arb_rd_valid[1][3], arb_rd_valid[0][3]}),
    .mem_rd_data({arb_rd_data[1], arb_rd_data[0]}),
    .mem_rd_tag({arb_rd_tag[1], arb_rd_tag[0]}),
    .mem_rd_last({arb_rd_last[1], arb_rd_last[0]}),
    .mem_rd_err({arb_rd_err[1], arb_rd_err[0]}),
    .mem_wr_resp_valid({arb_wr_resp_valid[1][3], arb_wr_resp_valid[0][3]}),
    .mem_wr_resp_tag({arb_wr_resp_tag[1], arb_wr_resp_tag[0]}),
    .mem_wr_resp_err({arb_wr_resp_err[1], arb_wr_resp_err[0]}));

  // requesters on channel 0: ports 0 and 1 landing, 2 subsystem
  logic [1:0]  requester_mode [3];
  logic [21:0] requester_base [3];
  logic [21:0] requester_span [3];
  logic [7:0]  requester_seed [3];
  logic        allow_errors = 0;
  logic        clear_stats = 0;

  logic         rq_valid [3];
  logic         rq_write [3];
  logic [21:0]  rq_addr [3];
  logic [3:0]   rq_beats [3];
  logic [5:0]   rq_tag [3];
  logic [127:0] rq_data [3];
  logic [15:0]  rq_strb [3];
  logic         rq_last [3];

  for (genvar r = 0; r < 3; r++) begin : requesters
    tb_requester #(.NAME($sformatf("requester %0d", r)), .SEED(r + 1)) requester (
      .clk(core_clk), .rst(core_rst),
      .mode(requester_mode[r]), .base(requester_base[r]), .span(requester_span[r]),
      .pattern_seed(requester_seed[r]), .allow_errors(allow_errors),
      .channel_ready(channel_ready[0]), .clear_stats(clear_stats),
      .req_valid(rq_valid[r]), .req_ready(arb_req_ready[0][r]), .req_write(rq_write[r]),
      .req_addr(rq_addr[r]), .req_beats(rq_beats[r]), .req_tag(rq_tag[r]),
      .req_data(rq_data[r]), .req_strb(rq_strb[r]), .req_last(rq_last[r]),
      .rd_valid(arb_rd_valid[0][r]), .rd_data(arb_rd_data[0]), .rd_tag(arb_rd_tag[0]),
      .rd_last(arb_rd_last[0]), .rd_err(arb_rd_err[0]),
      .wr_resp_valid(arb_wr_resp_valid[0][r]), .wr_resp_tag(arb_wr_resp_tag[0]),
      .wr_resp_err(arb_wr_resp_err[0]));
  end

  always_comb begin
    arb_req_valid[0] = {win_mem_req_valid[0], rq_valid[2], rq_valid[1], rq_valid[0]};
    arb_req_write[0] = {win_mem_req_write, rq_write[2], rq_write[1], rq_write[0]};
    arb_req_addr[0]  = {win_mem_req_addr, rq_addr[2], rq_addr[1], rq_addr[0]};
    arb_req_beats[0] = {win_mem_req_beats, rq_beats[2], rq_beats[1], rq_beats[0]};
    arb_req_tag[0]   = {win_mem_req_tag, rq_tag[2], rq_tag[1], rq_tag[0]};
    arb_req_data[0]  = {win_mem_req_data, rq_data[2], rq_data[1], rq_data[0]};
    arb_req_strb[0]  = {win_mem_req_strb, rq_strb[2], rq_strb[1], rq_strb[0]};
    arb_req_last[0]  = {win_mem_req_last, rq_last[2], rq_last[1], rq_last[0]};
    arb_req_valid[1] = {win_mem_req_valid[1], 3'b000};
    arb_req_write[1] = {win_mem_req_write, 3'b000};
    arb_req_addr[1]  = {win_mem_req_addr, 66'b0};
    arb_req_beats[1] = {win_mem_req_beats, 12'b0};
    arb_req_tag[1]   = {win_mem_req_tag, 18'b0};
    arb_req_data[1]  = {win_mem_req_data, 384'b0};
    arb_req_strb[1]  = {win_mem_req_strb, 48'b0};
    arb_req_last[1]  = {win_mem_req_last, 3'b000};
  end

  // channels
  for (genvar c = 0; c < 2; c++) begin : channels
    gdg_mem_arbiter arbiter (
      .clk(core_clk), .rst(core_rst),
      .req_valid(arb_req_valid[c]), .req_ready(arb_req_ready[c]), .req_write(arb_req_write[c]),
      .req_addr(arb_req_addr[c]), .req_beats(arb_req_beats[c]), .req_tag(arb_req_tag[c]),
      .req_data(arb_req_data[c]), .req_strb(arb_req_strb[c]), .req_last(arb_req_last[c]),
      .rd_valid(arb_rd_valid[c]), .rd_data(arb_rd_data[c]), .rd_tag(arb_rd_tag[c]),
      .rd_last(arb_rd_last[c]), .rd_err(arb_rd_err[c]),
      .wr_resp_valid(arb_wr_resp_valid[c]), .wr_resp_tag(arb_wr_resp_tag[c]),
      .wr_resp_err(arb_wr_resp_err[c]),
      .mem_req_valid(mem_req_valid[c]), .mem_req_ready(mem_req_ready[c]),
      .mem_req_write(mem_req_write[c]), .mem_req_addr(mem_req_addr[c]),
      .mem_req_beats(mem_req_beats[c]), .mem_req_tag(mem_req_tag[c]),
      .mem_req_data(mem_req_data[c]), .mem_req_strb(mem_req_strb[c]), .mem_req_last(mem_req_last[c]),
      .mem_rd_valid(mem_rd_valid[c]), .mem_rd_data(mem_rd_data[c]), .mem_rd_tag(mem_rd_tag[c]),
      .mem_rd_last(mem_rd_last[c]), .mem_rd_err(mem_rd_err[c]),
      .mem_wr_resp_valid(mem_wr_resp_valid[c]), .mem_wr_resp_tag(mem_wr_resp_tag[c]),
      .mem_wr_resp_err(mem_wr_resp_err[c]));
  end

  gdg_sdram_channel channel0 (
    .core_clk, .core_rst, .sdram_clk, .sdram_clk_pin, .sdram_rst(sdram_rst[0]), .pll_locked,
    .mem_req_valid(mem_req_valid[0]), .mem_req_ready(mem_req_ready[0]),
    .mem_req_write(mem_req_write[0]), .mem_req_addr(mem_req_addr[0]),
    .mem_req_beats(mem_req_beats[0]), .mem_req_tag(mem_req_tag[0]),
    .mem_req_data(mem_req_data[0]), .mem_req_strb(mem_req_strb[0]), .mem_req_last(mem_req_last[0]),
    .mem_rd_valid(mem_rd_valid[0]), .mem_rd_data(mem_rd_data[0]), .mem_rd_tag(mem_rd_tag[0]),
    .mem_rd_last(mem_rd_last[0]), .mem_rd_err(mem_rd_err[0]),
    .mem_wr_resp_valid(mem_wr_resp_valid[0]), .mem_wr_resp_tag(mem_wr_resp_tag[0]),
    .mem_wr_resp_err(mem_wr_resp_err[0]), .ready(channel_ready[0]),
    .dram_clk(dram_clk[0]), .dram_cke(dram_cke[0]), .dram_cs_n(dram_cs_n[0]),
    .dram_ras_n(dram_ras_n[0]), .dram_cas_n(dram_cas_n[0]), .dram_we_n(dram_we_n[0]),
    .dram_ba(dram_ba[0]), .dram_a(dram_a[0]), .dram_dqm(dram_dqm[0]), .dram_dq(dram_dq0));

  gdg_sdram_channel channel1 (
    .core_clk, .core_rst, .sdram_clk, .sdram_clk_pin, .sdram_rst(sdram_rst[1]), .pll_locked,
    .mem_req_valid(mem_req_valid[1]), .mem_req_ready(mem_req_ready[1]),
    .mem_req_write(mem_req_write[1]), .mem_req_addr(mem_req_addr[1]),
    .mem_req_beats(mem_req_beats[1]), .mem_req_tag(mem_req_tag[1]),
    .mem_req_data(mem_req_data[1]), .mem_req_strb(mem_req_strb[1]), .mem_req_last(mem_req_last[1]),
    .mem_rd_valid(mem_rd_valid[1]), .mem_rd_data(mem_rd_data[1]), .mem_rd_tag(mem_rd_tag[1]),
    .mem_rd_last(mem_rd_last[1]), .mem_rd_err(mem_rd_err[1]),
    .mem_wr_resp_valid(mem_wr_resp_valid[1]), .mem_wr_resp_tag(mem_wr_resp_tag[1]),
    .mem_wr_resp_err(mem_wr_resp_err[1]), .ready(channel_ready[1]),
    .dram_clk(dram_clk[1]), .dram_cke(dram_cke[1]), .dram_cs_n(dram_cs_n[1]),
    .dram_ras_n(dram_ras_n[1]), .dram_cas_n(dram_cas_n[1]), .dram_we_n(dram_we_n[1]),
    .dram_ba(dram_ba[1]), .dram_a(dram_a[1]), .dram_dqm(dram_dqm[1]), .dram_dq(dram_dq1));

  sdram_model #(.NAME("sdram 0")) model0 (
    .clk(dram_clk[0]), .cke(dram_cke[0]), .cs_n(dram_cs_n[0]), .ras_n(dram_ras_n[0]),
    .cas_n(dram_cas_n[0]), .we_n(dram_we_n[0]), .ba(dram_ba[0]), .a(dram_a[0]),
    .dqm(dram_dqm[0]), .dq(dram_dq0));

  sdram_model #(.NAME("sdram 1")) model1 (
    .clk(dram_clk[1]), .cke(dram_cke[1]), .cs_n(dram_cs_n[1]), .ras_n(dram_ras_n[1]),
    .cas_n(dram_cas_n[1]), .we_n(dram_we_n[1]), .ba(dram_ba[1]), .a(dram_a[1]),
    .dqm(dram_dqm[1]), .dq(dram_dq1));

  // no transfer while the logic behind a port is in reset
  int ready_in_reset = 0;

  always @(posedge core_clk) begin
    if (core_rst && (win_req_ready || arb_req_ready[0] != '0 || arb_req_ready[1] != '0 ||
                     mem_req_ready[0] || mem_req_ready[1]))
      ready_in_reset++;
  end

  // beats and stalls of the subsystem requester on channel 0 while a burst is watched
  bit burst_watch = 0;
  int burst_beats = 0;
  int burst_stalls = 0;

  always @(posedge core_clk) begin
    if (burst_watch && arb_req_valid[0][2]) begin
      if (arb_req_ready[0][2]) burst_beats++;
      else burst_stalls++;
    end
  end

  // window accesses
  logic [31:0] window_shadow [int];

  function automatic logic [26:2] window_address(input int channel, input int word);
    logic [21:0] beat;
    beat = 22'h010000 + 22'(word / 4);
    return {beat[21:6], 1'(channel), beat[5:0], 2'(word % 4)};
  endfunction

  // Stimulus from initial blocks is applied at the falling edge, and the design is
  // sampled just after it, so nothing races the rising edge.
  task automatic window_access(input bit write, input logic [26:2] address, input logic [31:0] wdata,
                               output logic [31:0] rdata, output bit err, output int latency);
    bit accepted;
    @(negedge core_clk);
    win_req_valid = 1'b1;
    win_req_write = write;
    win_req_addr  = address;
    win_req_wdata = wdata;
    latency = 0;
    do begin
      #1.0;
      accepted = win_req_ready;
      @(negedge core_clk);
      latency++;
    end while (!accepted);
    win_req_valid = 1'b0;
    while (!win_rsp_valid && latency < 5000) begin
      @(negedge core_clk);
      latency++;
    end
    rdata = win_rsp_rdata;
    err = win_rsp_err || !win_rsp_valid;
  endtask

  task automatic window_access_after_reset(output logic [31:0] rdata, output bit err, output int latency);
    @(negedge core_clk);
    core_rst      = 1'b0;
    win_req_valid = 1'b1;
    win_req_write = 1'b0;
    win_req_addr  = window_address(0, 12);
    latency = 0;
    do begin
      #1.0;
      if (win_req_ready) break;
      @(negedge core_clk);
      latency++;
    end while (1);
    @(negedge core_clk);
    win_req_valid = 1'b0;
    while (!win_rsp_valid && latency < 5000) begin
      @(negedge core_clk);
      latency++;
    end
    rdata = win_rsp_rdata;
    err = win_rsp_err || !win_rsp_valid;
  endtask

  int window_errors = 0;
  int window_mismatches = 0;
  int window_done = 0;
  bit window_random = 0;

  task automatic window_random_access();
    logic [31:0] rdata;
    bit err;
    int latency;
    int channel = $urandom_range(1);
    int word = $urandom_range(255);
    logic [26:2] address = window_address(channel, word);
    if ($urandom_range(1)) begin
      logic [31:0] value = $urandom;
      window_access(1, address, value, rdata, err, latency);
      if (err) window_errors++;
      else window_shadow[int'(address)] = value;
    end else begin
      window_access(0, address, '0, rdata, err, latency);
      if (err) window_errors++;
      else if (window_shadow.exists(int'(address)) && rdata !== window_shadow[int'(address)])
        window_mismatches++;
    end
    window_done++;
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (window_random) window_random_access();
    end
  end

  // waiting and traffic control
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit requesters_quiet();
    return requesters[0].requester.order.size() == 0 && !requesters[0].requester.current_valid &&
           requesters[1].requester.order.size() == 0 && !requesters[1].requester.current_valid &&
           requesters[2].requester.order.size() == 0 && !requesters[2].requester.current_valid;
  endfunction

  task automatic stop_traffic();
    for (int r = 0; r < 3; r++) requester_mode[r] = MODE_IDLE;
    window_random = 0;
    for (int i = 0; i < 20000 && !requesters_quiet(); i++) @(posedge core_clk);
    wait_core(20);
  endtask

  function automatic int requester_sum(input string field);
    int total = 0;
    if (field == "violations")
      total = requesters[0].requester.violations + requesters[1].requester.violations +
              requesters[2].requester.violations;
    else if (field == "mismatches")
      total = requesters[0].requester.mismatches + requesters[1].requester.mismatches +
              requesters[2].requester.mismatches;
    else if (field == "done")
      total = requesters[0].requester.reads_done + requesters[1].requester.reads_done +
              requesters[2].requester.reads_done + requesters[0].requester.writes_done +
              requesters[1].requester.writes_done + requesters[2].requester.writes_done;
    else if (field == "errors")
      total = requesters[0].requester.read_errors + requesters[1].requester.read_errors +
              requesters[2].requester.read_errors + requesters[0].requester.write_errors +
              requesters[1].requester.write_errors + requesters[2].requester.write_errors;
    return total;
  endfunction

  // test sequence
  realtime lock_time;
  realtime ready_time;

  initial begin
    logic [31:0] rdata;
    bit err;
    int latency;
    int errors_before;
    int done_before;
    int refreshes_before;
    realtime phase_start;
    realtime release_time;
    realtime reopen_time;
    int reinit_cycles;

    for (int r = 0; r < 3; r++) begin
      requester_mode[r] = MODE_IDLE;
      requester_base[r] = 22'(r * 4096);
      requester_span[r] = 22'd4096;
      requester_seed[r] = 8'(r + 1);
    end

    // power-up after PLL lock
    #1000.0;
    pll_locked = 1;
    lock_time = $realtime;
    #200.0;
    @(negedge sdram_clk) sdram_rst = 2'b00;
    wait_core(10);
    @(negedge core_clk) core_rst = 1'b0;

    wait_core(500);
    window_access(0, window_address(0, 0), '0, rdata, err, latency);
    check(err && latency < 16, "read during power-up is answered with err at once");
    window_access(1, window_address(1, 0), 32'h1234_5678, rdata, err, latency);
    check(err && latency < 16, "write during power-up is answered with err at once");

    wait (channel_ready[0] && channel_ready[1]);
    ready_time = $realtime;

    // the write response comes after the data is in the SDRAM
    begin
      logic [26:2] address;
      logic [23:0] word;
      address = window_address(0, 5);
      word = {address[26:11], address[9:2]};
      window_access(1, address, 32'hC0DE_0005, rdata, err, latency);
      check(!err && model0.peek(word) == 32'hC0DE_0005, "write response after the data is written");
      window_shadow[int'(address)] = 32'hC0DE_0005;
    end
    check(ready_time - lock_time >= 100000.0, "power-up waits 100 us after PLL lock");
    check(ready_time - lock_time < 102000.0, "power-up ends within 102 us of PLL lock");
    $display("channels ready %0.1f us after PLL lock", (ready_time - lock_time) / 1000.0);

    // random traffic
    phase_start = $realtime;
    refreshes_before = model0.refreshes;
    for (int r = 0; r < 3; r++) requester_mode[r] = MODE_RANDOM;
    #150000.0;
    stop_traffic();
    $display("random traffic: %0d requests, %0d refreshes, longest refresh gap %0d cycles",
             requester_sum("done"), model0.refreshes - refreshes_before, model0.max_refresh_gap);
    check(requester_sum("done") > 500, "random traffic completed");
    check(requester_sum("mismatches") == 0, "random reads match the shadow copy");
    check(requester_sum("errors") == 0, "no error responses in random traffic");
    // The window has the lowest priority and gets little under full load, so it
    // also runs alone for a while.
    window_random = 1;
    #20000.0;
    stop_traffic();
    $display("window: %0d accesses, %0d errors, %0d mismatches", window_done, window_errors, window_mismatches);
    check(window_done > 50 && window_errors == 0 && window_mismatches == 0, "window accesses on both channels");
    check(model0.refreshes - refreshes_before >= int'(($realtime - phase_start) / 7800.0),
          "refresh under load keeps up with 7.8 us");

    // An unloaded 16-beat write of the subsystem requester sees its ready high from the
    // first beat to the last, which the trace depth counts on.
    burst_beats = 0;
    burst_stalls = 0;
    burst_watch = 1;
    requester_mode[2] = MODE_SEQUENTIAL_WRITE;
    for (int i = 0; i < 1000 && burst_beats == 0; i++) @(posedge core_clk);
    requester_mode[2] = MODE_IDLE;
    for (int i = 0; i < 1000 && burst_beats < 16; i++) @(posedge core_clk);
    burst_watch = 0;
    $display("unloaded write burst of the subsystem requester: %0d beats, %0d cycles with ready low",
             burst_beats, burst_stalls);
    check(burst_beats == 16 && burst_stalls == 0, "unloaded write burst keeps the subsystem ready high");
    stop_traffic();

    // SDRAM reset in mid-traffic
    for (int r = 0; r < 3; r++) requester_mode[r] = MODE_RANDOM;
    wait_core(3000);
    allow_errors = 1;
    errors_before = requester_sum("errors");
    refreshes_before = model0.refreshes;
    @(negedge sdram_clk) sdram_rst[0] = 1'b1;
    #1000.0;
    window_access(1, window_address(1, 8), 32'hA5A5_0001, rdata, err, latency);
    check(!err, "channel 1 keeps working while channel 0 is in reset");
    window_shadow[int'(window_address(1, 8))] = 32'hA5A5_0001;
    for (int r = 0; r < 3; r++) requester_mode[r] = MODE_IDLE;
    @(negedge sdram_clk) sdram_rst[0] = 1'b0;
    release_time = $realtime;
    fork
      begin
        wait (channel0.ctrl.initialized);
        reinit_cycles = int'(($realtime - release_time) / 7.5);
      end
    join_none
    window_access(0, window_address(0, 12), '0, rdata, err, latency);
    $display("access in the first cycle after the SDRAM reset: err %0d after %0d cycles", err, latency);
    check(latency < 300 && (err || !window_shadow.exists(int'(window_address(0, 12))) ||
                           rdata == window_shadow[int'(window_address(0, 12))]),
          "access in the first cycle after the SDRAM reset is answered at once");
    wait (channel_ready[0]);
    reopen_time = $realtime - release_time;
    allow_errors = 0;
    $display("channel 0 initialized %0d cycles and ready %0.1f ns after its reset ended",
             reinit_cycles, reopen_time);
    check(reinit_cycles <= 40, "re-initialization with a stable clock takes about 30 cycles");
    window_access(1, window_address(0, 12), 32'h5A5A_0002, rdata, err, latency);
    check(!err, "write in the first cycle the channel is ready again");
    window_access(0, window_address(0, 12), '0, rdata, err, latency);
    check(!err && rdata == 32'h5A5A_0002, "read back after the SDRAM reset");
    window_shadow[int'(window_address(0, 12))] = 32'h5A5A_0002;
    check(requester_sum("errors") > errors_before, "requests during the SDRAM reset got err");
    for (int r = 0; r < 3; r++) requester_mode[r] = MODE_RANDOM;
    done_before = requester_sum("done");
    wait_core(3000);
    stop_traffic();
    check(requester_sum("done") > done_before + 50, "traffic after the SDRAM reset works");
    check(requester_sum("mismatches") == 0, "reads after the SDRAM reset match");
    check(model0.refreshes > refreshes_before + 2, "SDRAM reset re-initializes with refreshes");
    $display("refreshes made up after the SDRAM reset: %0d", model0.late_refreshes);

    // core reset in the middle of a write burst
    begin
      int writes_before;
      int masked_before;
      int old_words;
      int new_words;
      int wrong_words;
      for (int w = 0; w < 256 * 4; w++) model0.poke(24'(49152 + w), pattern_word(24'(49152 + w), 8'hA0));
      requester_base[2] = 22'd12288;
      requester_span[2] = 22'd256;
      requester_seed[2] = 8'hB0;
      writes_before = model0.writes;
      masked_before = model0.masked_writes;
      requester_mode[2] = MODE_SEQUENTIAL_WRITE;
      wait (model0.writes >= writes_before + 1);
      requester_mode[2] = MODE_IDLE;
      @(negedge core_clk) core_rst = 1'b1;
      wait_core(64);
      window_access_after_reset(rdata, err, latency);
      $display("window read presented in the first cycle after the core reset: answered after %0d cycles", latency);
      check(!err && rdata == 32'h5A5A_0002, "window read in the first cycle after the core reset");
      wait_core(200);
      old_words = 0;
      new_words = 0;
      wrong_words = 0;
      for (int w = 0; w < 256 * 4; w++) begin
        logic [31:0] value;
        value = model0.peek(24'(49152 + w));
        if (value == pattern_word(24'(49152 + w), 8'hA0)) old_words++;
        else if (value == pattern_word(24'(49152 + w), 8'hB0)) new_words++;
        else wrong_words++;
      end
      $display("core reset in a write burst: %0d words new, %0d old, %0d wrong, %0d masked writes",
               new_words, old_words, wrong_words, model0.masked_writes - masked_before);
      check(wrong_words == 0, "core reset writes no wrong data");
      check(new_words > 0 && old_words > 0, "core reset hit the middle of the write stream");
      check(model0.masked_writes > masked_before, "burst with missing data finished fully masked");
      check(ready_in_reset == 0, "no port is ready while in reset");
      requester_base[2] = 22'd8192;
      requester_span[2] = 22'd4096;
      for (int r = 0; r < 3; r++) requester_mode[r] = MODE_RANDOM;
      window_random = 1;
      done_before = requester_sum("done");
      #20000.0;
      stop_traffic();
      check(requester_sum("done") > done_before + 50, "traffic after the core reset works");
      check(requester_sum("mismatches") == 0, "reads after the core reset match");
    end

    // SDRAM reset just after a read burst's data has entered the crossing (MC-3).
    // The reset comes some cycles after the first beat is written into the read
    // FIFO, or after the burst's response entry, so that the core side may be about
    // to release it or be in the middle of it. Every read must still be answered
    // exactly once.
    begin
      int delays [14] = '{0, 1, 2, 3, 4, 5, 6, 7, 10, 14, 20, 28, 40, 56};
      int violations_before;
      int read_errors_before;
      int resets_done;
      bit quiet;
      violations_before = requester_sum("violations");
      read_errors_before = requesters[2].requester.read_errors;
      resets_done = 0;
      requester_base[2] = 22'd8192;
      requester_span[2] = 22'd4096;
      for (int trigger = 0; trigger < 2; trigger++) begin
        foreach (delays[d]) begin
          int delay;
          int done_before;
          delay = delays[d];
          allow_errors = 1;
          requester_mode[2] = MODE_SEQUENTIAL_READ;
          if (trigger == 0) begin
            do @(posedge sdram_clk); while (!channel0.bridge.read_valid);
          end else begin
            do @(posedge sdram_clk); while (!(channel0.bridge.rsp_valid && !channel0.bridge.rsp_data[12]));
          end
          repeat (delay) @(posedge sdram_clk);
          @(negedge sdram_clk) sdram_rst[0] = 1'b1;
          repeat (4) @(negedge sdram_clk);
          sdram_rst[0] = 1'b0;
          resets_done++;
          requester_mode[2] = MODE_IDLE;
          for (int i = 0; i < 20000 && !requesters_quiet(); i++) @(posedge core_clk);
          quiet = requesters_quiet();
          check(quiet, $sformatf("every read answered after a reset %0d cycles past %s", delay,
                                 trigger == 0 ? "the first read beat" : "the read response"));
          wait (channel_ready[0]);
          wait_core(20);
          allow_errors = 0;
          done_before = requesters[2].requester.reads_done;
          requester_mode[2] = MODE_SEQUENTIAL_READ;
          wait_core(400);
          stop_traffic();
          check(requesters[2].requester.reads_done > done_before,
                $sformatf("reads work again after the reset %0d cycles past %s", delay,
                          trigger == 0 ? "the first read beat" : "the read response"));
        end
      end
      $display("read-crossing resets: %0d resets, %0d reads answered with err, %0d violations",
               resets_done, requesters[2].requester.read_errors - read_errors_before,
               requester_sum("violations") - violations_before);
      check(requester_sum("violations") == violations_before, "no read answered twice or out of order");
      check(requesters[2].requester.read_errors > read_errors_before, "reads cut by the resets got err");
      check(requester_sum("mismatches") == 0, "reads around the resets match");
    end

    // bandwidth of long sequential streams
    begin
      real read_rate;
      real write_rate;
      requester_base[2] = 22'd16384;
      requester_span[2] = 22'd4096;
      requester_seed[2] = 8'hC0;
      @(negedge core_clk) clear_stats = 1'b1;
      @(negedge core_clk) clear_stats = 1'b0;
      requester_mode[2] = MODE_SEQUENTIAL_WRITE;
      wait (requesters[2].requester.bytes_moved >= 65536 * 2);
      stop_traffic();
      write_rate = real'(requesters[2].requester.bytes_moved) * 1000.0 /
                   (20.0 * real'(requesters[2].requester.last_cycle - requesters[2].requester.first_cycle));
      @(negedge core_clk) clear_stats = 1'b1;
      @(negedge core_clk) clear_stats = 1'b0;
      requester_mode[2] = MODE_SEQUENTIAL_READ;
      wait (requesters[2].requester.bytes_moved >= 65536 * 2);
      stop_traffic();
      read_rate = real'(requesters[2].requester.bytes_moved) * 1000.0 /
                  (20.0 * real'(requesters[2].requester.last_cycle - requesters[2].requester.first_cycle));
      $display("sequential write %0.1f MB/s (%0.1f %% of 533), read %0.1f MB/s (%0.1f %% of 533)",
               write_rate, write_rate / 5.3333, read_rate, read_rate / 5.3333);
      check(write_rate > 0.7 * 533.3, "sequential write above 70 % of peak");
      check(read_rate > 0.7 * 533.3, "sequential read above 70 % of peak");
      check(write_rate > 0.93 * 533.3, "sequential write bursts as fast as read bursts");
      check(requester_sum("mismatches") == 0, "sequential reads match");
    end

    // a new PLL lock runs the full power-up again
    begin
      realtime relock_time;
      @(negedge sdram_clk) sdram_rst = 2'b11;
      pll_locked = 0;
      #1000.0;
      pll_locked = 1;
      relock_time = $realtime;
      #200.0;
      @(negedge sdram_clk) sdram_rst = 2'b00;
      wait (channel_ready[0] && channel_ready[1]);
      $display("channels ready %0.1f us after the new PLL lock", ($realtime - relock_time) / 1000.0);
      check($realtime - relock_time >= 100000.0 && model0.powerups == 1 && model1.powerups == 1,
            "a new PLL lock waits the full 100 us again");
      window_access(1, window_address(1, 20), 32'h0BAD_F00D, rdata, err, latency);
      check(!err, "write after the new power-up");
      window_access(0, window_address(1, 20), '0, rdata, err, latency);
      check(!err && rdata == 32'h0BAD_F00D, "read after the new power-up");
    end

    // totals
    check(model0.errors == 0 && model1.errors == 0, "SDRAM command timing");
    check(requester_sum("violations") == 0, "memory port protocol");
    $display("sdram 0: %0d activates, %0d reads, %0d writes, %0d refreshes, longest refresh gap %0d cycles",
             model0.activates, model0.reads, model0.writes, model0.refreshes, model0.max_refresh_gap);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "SDRAM unit testbench failed");
    $finish;
  end

  initial begin
    #3000000.0;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "SDRAM unit testbench timed out");
  end

endmodule
