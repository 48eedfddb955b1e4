// Trace unit against a model of its entries, full depth and a 64-entry copy for the full flag
`timescale 1ns/1ps

module tb_trace;

  int passed = 0;
  int failed = 0;
  bit corrupt = 0;

  task automatic check(input string name, input logic [35:0] got, input logic [35:0] expected);
    logic [35:0] want;
    want = corrupt ? ~expected : expected;
    if (got === want) passed++;
    else begin
      failed++;
      $display("FAIL %s: got 0x%09h, expected 0x%09h", name, got, want);
    end
  endtask

  logic clk = 1'b0;
  logic rst = 1'b0;

  initial forever #10 clk = ~clk;

  // boundary inputs, shared by both instances
  logic [19:0] probe = 20'd0;
  logic [1:0]  rd_valid = 2'b00;
  logic [1:0]  rd_last = 2'b00;
  logic [11:0] rd_tag = 12'd0;
  logic [1:0]  rd_err = 2'b00;
  logic [1:0]  wr_resp_valid = 2'b00;
  logic [11:0] wr_resp_tag = 12'd0;
  logic [1:0]  wr_resp_err = 2'b00;
  logic [1:0]  conf_valid = 2'b00;
  logic [11:0] conf_id = 12'd0;
  logic [5:0]  conf_status = 6'd0;

  // control of the full-size instance
  logic        control_write = 1'b0;
  logic [3:0]  control_wdata = 4'd0;
  logic [3:0]  control;
  logic [31:0] status;
  logic        read_addr_write = 1'b0;
  logic [15:0] read_addr_wdata = 16'd0;
  logic [15:0] read_addr;
  logic        read_advance = 1'b0;
  logic [35:0] read_data;

  gdg_trace dut (
    .clk, .rst, .probe,
    .rd_valid, .rd_last, .rd_tag, .rd_err, .wr_resp_valid, .wr_resp_tag, .wr_resp_err,
    .conf_valid, .conf_id, .conf_status, .inject_arm(1'b0), .inject(6'd0),
    .control_write, .control_wdata, .control, .status,
    .read_addr_write, .read_addr_wdata, .read_addr, .read_advance, .read_data);

  // control of the 64-entry instance
  logic        small_control_write = 1'b0;
  logic [3:0]  small_control_wdata = 4'd0;
  logic [3:0]  small_control;
  logic [31:0] small_status;
  logic        small_read_addr_write = 1'b0;
  logic [15:0] small_read_addr_wdata = 16'd0;
  logic [15:0] small_read_addr;
  logic [35:0] small_read_data;

  gdg_trace #(.DEPTH_LOG2(6)) short_trace (
    .clk, .rst, .probe,
    .rd_valid, .rd_last, .rd_tag, .rd_err, .wr_resp_valid, .wr_resp_tag, .wr_resp_err,
    .conf_valid, .conf_id, .conf_status, .inject_arm(1'b0), .inject(6'd0),
    .control_write(small_control_write), .control_wdata(small_control_wdata),
    .control(small_control), .status(small_status),
    .read_addr_write(small_read_addr_write), .read_addr_wdata(small_read_addr_wdata),
    .read_addr(small_read_addr), .read_advance(1'b0), .read_data(small_read_data));

  // cycle count as the unit sees it
  int cycle = 0;

  always @(posedge clk) if (!rst) cycle++;

  // stimulus history, indexed by the cycle of the edge that samples it
  logic [19:0] probe_history [0:65535];
  logic [35:0] response_list [0:8191];
  int          response_cycle [0:8191];
  bit          response_matched [0:8191];
  int response_count = 0;

  int change_percent = 20;
  int response_percent = 4;
  int min_gap = 24;
  int last_fire [0:5];
  int burst_left [0:1];

  function automatic logic [35:0] response_entry(input int source, input int channel,
      input logic [5:0] tag, input logic [2:0] state, input int at);
    return {2'b01, 2'(source), 1'(channel), tag, state, 22'(at)};
  endfunction

  task automatic add_response(input logic [35:0] entry, input int at);
    response_list[response_count] = entry;
    response_cycle[response_count] = at;
    response_matched[response_count] = 1'b0;
    response_count++;
  endtask

  // one cycle of stimulus, set up after an edge for the next one
  task automatic drive(input bit quiet);
    int at;
    #1;
    at = cycle;
    if (!quiet && ($urandom % 100) < change_percent) probe = probe ^ (20'd1 << ($urandom % 20));
    probe_history[at % 65536] = probe;

    wr_resp_valid = 2'b00;
    conf_valid = 2'b00;
    for (int c = 0; c < 2; c++) begin
      // read bursts of 1 to 4 beats on consecutive cycles
      if (burst_left[c] > 0) begin
        burst_left[c]--;
        rd_valid[c] = 1'b1;
        rd_last[c] = burst_left[c] == 0;
      end else if (!quiet && at - last_fire[c] >= min_gap && ($urandom % 100) < response_percent) begin
        burst_left[c] = $urandom % 4;
        rd_valid[c] = 1'b1;
        rd_last[c] = burst_left[c] == 0;
        rd_tag[6*c +: 6] = 6'($urandom);
        rd_err[c] = 1'($urandom);
        last_fire[c] = at;
        add_response(response_entry(0, c, rd_tag[6*c +: 6], {2'b00, rd_err[c]}, at), at);
      end else begin
        rd_valid[c] = 1'b0;
        rd_last[c] = 1'b0;
      end

      if (!quiet && at - last_fire[2 + c] >= min_gap && ($urandom % 100) < response_percent) begin
        wr_resp_valid[c] = 1'b1;
        wr_resp_tag[6*c +: 6] = 6'($urandom);
        wr_resp_err[c] = 1'($urandom);
        last_fire[2 + c] = at;
        add_response(response_entry(1, c, wr_resp_tag[6*c +: 6], {2'b00, wr_resp_err[c]}, at), at);
      end
      if (!quiet && at - last_fire[4 + c] >= min_gap && ($urandom % 100) < response_percent) begin
        conf_valid[c] = 1'b1;
        conf_id[6*c +: 6] = 6'($urandom);
        conf_status[3*c +: 3] = 3'($urandom % 5);
        last_fire[4 + c] = at;
        add_response(response_entry(2, c, conf_id[6*c +: 6], conf_status[3*c +: 3], at), at);
      end
    end
  endtask

  task automatic run(input int cycles, input bit quiet);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      drive(quiet);
    end
  endtask

  // Every response source fires in the same cycle, with the probe held around it.
  task automatic all_sources_at_once();
    int at;
    run(20, 1'b1);
    @(posedge clk);
    #1;
    at = cycle;
    probe_history[at % 65536] = probe;
    for (int c = 0; c < 2; c++) begin
      rd_valid[c] = 1'b1;
      rd_last[c] = 1'b1;
      rd_tag[6*c +: 6] = 6'(17 + c);
      rd_err[c] = 1'b0;
      wr_resp_valid[c] = 1'b1;
      wr_resp_tag[6*c +: 6] = 6'(33 + c);
      wr_resp_err[c] = 1'(c);
      conf_valid[c] = 1'b1;
      conf_id[6*c +: 6] = 6'(49 + c);
      conf_status[3*c +: 3] = 3'(3 + c);
      add_response(response_entry(0, c, 6'(17 + c), 3'd0, at), at);
      add_response(response_entry(1, c, 6'(33 + c), 3'(c), at), at);
      add_response(response_entry(2, c, 6'(49 + c), 3'(3 + c), at), at);
      last_fire[c] = at;
      last_fire[2 + c] = at;
      last_fire[4 + c] = at;
    end
    run(20, 1'b1);
  endtask

  task automatic control_command(input logic [3:0] value);
    @(posedge clk);
    #1;
    control_write = 1'b1;
    control_wdata = value;
    probe_history[cycle % 65536] = probe;
    @(posedge clk);
    #1 control_write = 1'b0;
    probe_history[cycle % 65536] = probe;
  endtask

  // readout through the address port
  task automatic read_entry_at(input int index, output logic [35:0] entry);
    @(posedge clk);
    #1;
    read_addr_write = 1'b1;
    read_addr_wdata = 16'(index);
    @(posedge clk);
    #1 read_addr_write = 1'b0;
    repeat (2) @(posedge clk);
    entry = read_data;
  endtask

  task automatic read_next(output logic [35:0] entry);
    @(posedge clk);
    #1 read_advance = 1'b1;
    @(posedge clk);
    #1 read_advance = 1'b0;
    repeat (2) @(posedge clk);
    entry = read_data;
  endtask

  // Compare the capture with the stimulus. Run entries must come in order, response
  // entries may sit anywhere after their cycle but each exactly once.
  task automatic compare_capture(input string name, input int trigger_expected, input bit expect_overflow);
    int used;
    int start;
    int stop;
    int run_start;
    int runs_found;
    int runs_expected;
    int responses_expected;
    int responses_found;
    int bad_runs;
    int bad_responses;
    logic [35:0] entry;
    logic [19:0] vector;
    logic [35:0] expected_runs [0:8191];
    bit found;

    run(40, 1'b1);
    used = int'(status[31:16]);
    stop = cycle - 30;
    check({name, ": triggered"}, 36'(status[1]), 36'd1);
    check({name, ": overflow flag"}, 36'(status[3]), 36'(expect_overflow));
    check({name, ": not full"}, 36'(status[2]), 36'd0);

    read_entry_at(0, entry);
    check({name, ": start entry kind"}, 36'(entry[35:34]), 36'd2);
    start = int'(entry[33:0]);
    if (trigger_expected >= 0) check({name, ": trigger cycle"}, 36'(start), 36'(trigger_expected));

    // expected runs from the probe history
    runs_expected = 0;
    run_start = start;
    vector = probe_history[start % 65536];
    for (int t = start + 1; t < stop; t++) begin
      if (probe_history[t % 65536] != vector || t - run_start == 16384) begin
        expected_runs[runs_expected] = {2'b00, vector, 14'(t - run_start - 1)};
        runs_expected++;
        run_start = t;
        vector = probe_history[t % 65536];
      end
    end
    responses_expected = 0;
    for (int i = 0; i < response_count; i++)
      if (response_cycle[i] > start && response_cycle[i] < stop) responses_expected++;

    runs_found = 0;
    responses_found = 0;
    bad_runs = 0;
    bad_responses = 0;
    for (int e = 1; e < used; e++) begin
      read_next(entry);
      if (entry[35:34] == 2'b00) begin
        if (runs_found >= runs_expected || entry !== expected_runs[runs_found]) begin
          if (bad_runs == 0) check($sformatf("%s: run entry %0d at %0d", name, runs_found, e),
                                   entry, runs_found < runs_expected ? expected_runs[runs_found] : 36'd0);
          bad_runs++;
        end
        runs_found++;
      end else if (entry[35:34] == 2'b01) begin
        found = 1'b0;
        for (int i = 0; i < response_count && !found; i++) begin
          if (!response_matched[i] && response_list[i] === entry && response_cycle[i] > start) begin
            response_matched[i] = 1'b1;
            found = 1'b1;
          end
        end
        if (!found) begin
          if (bad_responses == 0) $display("unexpected response entry %0d: 0x%09h", e, entry);
          bad_responses++;
        end
        responses_found++;
      end else begin
        bad_responses++;
      end
    end
    check({name, ": run entries"}, 36'(runs_found), 36'(runs_expected));
    check({name, ": run entries that differ"}, 36'(bad_runs), 36'd0);
    check({name, ": response entries"}, 36'(responses_found), 36'(responses_expected));
    check({name, ": response entries not expected"}, 36'(bad_responses), 36'd0);
    runs_expected = 1 + runs_expected + responses_expected;
    check({name, ": entries used"}, 36'(used), 36'(runs_expected));
    $display("%s: %0d entries, %0d runs, %0d responses", name, used, runs_found, responses_found);
  endtask

  task automatic clear_both();
    control_command(4'b1000);
    @(posedge clk);
    #1 small_control_write = 1'b1;
    small_control_wdata = 4'b1000;
    @(posedge clk);
    #1 small_control_write = 1'b0;
    response_count = 0;
    repeat (2) @(posedge clk);
    check("cleared status", 36'(status), 36'd0);
    check("cleared status, small", 36'(small_status), 36'd0);
  endtask

  initial begin
    #50ms;
    failed++;
    $display("FAIL watchdog: testbench did not finish");
    $display("trace: %0d passed, %0d failed", passed, failed);
    $fatal(1, "trace testbench hung");
  end

  initial begin : host
    int trigger_at;
    logic [35:0] entry;
    logic [35:0] again;

    if ($test$plusargs("corrupt")) corrupt = 1'b1;
    for (int i = 0; i < 6; i++) last_fire[i] = -1000;
    burst_left[0] = 0;
    burst_left[1] = 0;

    #1 rst = 1'b1;
    repeat (5) @(posedge clk);
    check("status in reset", 36'(status), 36'd0);
    check("control in reset", 36'(control), 36'd0);

    // arm in the first cycle after reset, then clear
    #1 rst = 1'b0;
    control_write = 1'b1;
    control_wdata = 4'b0001;
    @(posedge clk);
    #1 control_write = 1'b0;
    @(posedge clk);
    #1;
    check("armed by the first write after reset", 36'(status[1:0]), 36'b11);
    clear_both();

    // idle until armed
    run(100, 1'b0);
    check("nothing recorded before arming", 36'(status), 36'd0);

    // trigger now, random traffic. The boundary reaches the trace through a register, so
    // a trigger now starts the capture with the boundary cycle before its own.
    control_command(4'b0011);
    trigger_at = cycle;
    run(3000, 1'b0);
    check("armed and triggered", 36'(status[1:0]), 36'b11);
    all_sources_at_once();
    run(2000, 1'b0);
    compare_capture("random traffic", trigger_at - 1, 1'b0);

    // readout by address agrees with readout by advance
    read_entry_at(5, entry);
    read_next(again);
    read_entry_at(6, entry);
    check("advance equals the next address", again, entry);
    check("read address after advance", 36'(read_addr), 36'd6);

    // run counter overflow
    clear_both();
    control_command(4'b0001);
    trigger_at = cycle;
    run(40000, 1'b1);
    probe = probe ^ 20'h00F0F;
    probe_history[cycle % 65536] = probe;
    run(10, 1'b1);
    probe = probe ^ 20'h00001;
    probe_history[cycle % 65536] = probe;
    run(100, 1'b0);
    compare_capture("run counter overflow", trigger_at - 1, 1'b0);

    // trigger on the first descriptor word
    clear_both();
    control_command(4'b0101);
    check("waiting for a descriptor", 36'(control[2:0]), 36'b101);
    for (int i = 0; i < 300; i++) begin
      @(posedge clk);
      drive(1'b0);
      if (probe[1:0] == 2'b11) probe[1] = 1'b0;
      probe_history[(cycle) % 65536] = probe;
    end
    check("no trigger without a descriptor", 36'(status[1]), 36'd0);
    @(posedge clk);
    drive(1'b0);
    probe[1:0] = 2'b11;
    probe_history[(cycle) % 65536] = probe;
    trigger_at = cycle;
    run(2000, 1'b0);
    compare_capture("descriptor trigger", trigger_at, 1'b0);

    // any other arm triggers at once
    clear_both();
    control_command(4'b0111);
    trigger_at = cycle;
    run(200, 1'b0);
    compare_capture("arm with trigger now and descriptor bits", trigger_at - 1, 1'b0);

    // clear wins over arm
    clear_both();
    control_command(4'b1001);
    run(10, 1'b0);
    check("clear with arm leaves it disarmed", 36'(status[1:0]), 36'd0);

    // two confirmations on consecutive cycles, as one ACK covering two messages gives
    clear_both();
    control_command(4'b0001);
    run(20, 1'b1);
    @(posedge clk);
    #1 conf_valid = 2'b01;
    probe = probe ^ 20'h10;
    @(posedge clk);
    #1 probe = probe ^ 20'h10;
    @(posedge clk);
    #1 conf_valid = 2'b00;
    run(20, 1'b1);
    check("consecutive confirmations without overflow", 36'(status[3]), 36'd0);

    // a source that fires more often than its four-entry queue drains, because a
    // probe change every cycle keeps the run entries ahead of it
    clear_both();
    control_command(4'b0001);
    run(20, 1'b1);
    @(posedge clk);
    #1 wr_resp_valid = 2'b01;
    repeat (6) begin
      probe = probe ^ 20'h10;
      @(posedge clk);
      #1;
    end
    wr_resp_valid = 2'b00;
    run(20, 1'b1);
    check("overflow flag", 36'(status[3]), 36'd1);
    begin : after_overflow
      logic [15:0] used_at_overflow;
      used_at_overflow = status[31:16];
      for (int i = 0; i < 10; i++) begin
        @(posedge clk);
        #1 probe = probe ^ 20'h10;
      end
      repeat (3) @(posedge clk);
      check("recording goes on after an overflow", 36'(status[31:16] > used_at_overflow), 36'd1);
      check("overflow stays until a clear", 36'(status[3]), 36'd1);
    end
    clear_both();
    check("overflow cleared", 36'(status[3]), 36'd0);

    // writes without arm do nothing, and arming again does not restart a capture
    control_command(4'b0010);
    control_command(4'b0100);
    control_command(4'b0110);
    run(10, 1'b0);
    check("no arm, no trigger", 36'({control[2:0], status[1:0]}), 36'd0);
    check("no arm, nothing recorded", 36'(status[31:16]), 36'd0);
    control_command(4'b0001);
    for (int i = 0; i < 10; i++) begin
      @(posedge clk);
      #1 probe = probe ^ 20'h10;
    end
    begin : rearm
      logic [15:0] used_before;
      repeat (3) @(posedge clk);
      used_before = status[31:16];
      control_command(4'b0101);
      run(5, 1'b1);
      check("armed again, still armed and triggered", 36'(status[1:0]), 36'b11);
      check("armed again, capture goes on", 36'(status[31:16] >= used_before), 36'd1);
      check("armed again, bit 2 keeps the last arm", 36'(control[2]), 36'd1);
    end
    clear_both();
    check("bit 2 kept across a clear", 36'(control[2:0]), 36'b100);

    // the 64-entry copy fills and stops
    @(posedge clk);
    #1 small_control_write = 1'b1;
    small_control_wdata = 4'b0001;
    @(posedge clk);
    #1 small_control_write = 1'b0;
    for (int i = 0; i < 200; i++) begin
      @(posedge clk);
      #1 probe = probe + 20'd1;
    end
    repeat (5) @(posedge clk);
    check("small trace full", 36'(small_status[2]), 36'd1);
    check("small trace entries used", 36'(small_status[31:16]), 36'd64);
    begin : small_readout
      logic [35:0] first_run;
      logic [35:0] last_run;
      @(posedge clk);
      #1 small_read_addr_write = 1'b1;
      small_read_addr_wdata = 16'd1;
      @(posedge clk);
      #1 small_read_addr_write = 1'b0;
      repeat (2) @(posedge clk);
      first_run = small_read_data;
      #1 small_read_addr_write = 1'b1;
      small_read_addr_wdata = 16'd63;
      @(posedge clk);
      #1 small_read_addr_write = 1'b0;
      repeat (2) @(posedge clk);
      last_run = small_read_data;
      // the first run holds the registered cycle before the trigger as well
      check("small trace first run is two cycles", 36'(first_run[13:0]), 36'd1);
      check("small trace runs are consecutive", 36'(last_run[33:14] - first_run[33:14]), 36'd62);
    end
    for (int i = 0; i < 20; i++) begin
      @(posedge clk);
      #1 probe = probe + 20'd1;
    end
    check("small trace stays full", 36'(small_status[31:16]), 36'd64);
    check("small trace still armed and triggered when full", 36'(small_status[1:0]), 36'b11);
    begin : read_address_wrap
      logic [35:0] entry_zero;
      @(posedge clk);
      #1 small_read_addr_write = 1'b1;
      small_read_addr_wdata = 16'd0;
      @(posedge clk);
      #1 small_read_addr_write = 1'b0;
      repeat (2) @(posedge clk);
      entry_zero = small_read_data;
      #1 small_read_addr_write = 1'b1;
      small_read_addr_wdata = 16'd64;
      @(posedge clk);
      #1 small_read_addr_write = 1'b0;
      repeat (2) @(posedge clk);
      check("read address past the last entry reads entry 0", small_read_data, entry_zero);
      check("entry 0 is the start entry", 36'(entry_zero[35:34]), 36'b10);
    end
    @(posedge clk);
    #1 small_control_write = 1'b1;
    small_control_wdata = 4'b1000;
    @(posedge clk);
    #1 small_control_write = 1'b0;
    repeat (2) @(posedge clk);
    check("small trace cleared", 36'(small_status), 36'd0);

    $display("trace: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "trace testbench failed");
    $finish;
  end

endmodule
