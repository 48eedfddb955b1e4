// Core reset at every cycle of a record write, included in tb_subsys

  typedef struct {
    longint      cycle;
    bit          reset;
    bit          accept;
    int          tag;
    bit          write;
    int          slot;
    int          word;
    logic [31:0] data;
    int          count;
    logic [31:0] shown;
    logic [3:0]  reading;
  } reset_sample_t;

  bit            reset_tracing;
  reset_sample_t reset_trace [$];

  always @(posedge clk) begin
    if (reset_tracing)
      reset_trace.push_back('{cycle, rst, dut.completion_queue.accept, int'(dut.record_tag),
                              dut.completion_queue.records.wr_en, int'(dut.completion_queue.records.wr_addr[9:6]),
                              int'(dut.completion_queue.records.wr_addr[5:0]), dut.completion_queue.records.wr_data,
                              int'(cpl_count), cpl_word, probe_read});
  end

  // word written in the cycle that many cycles after the accept, -1 for none
  function automatic int scheduled_word(longint offset);
    if (offset == 1) return 0;
    if (offset == 2) return 1;
    if (offset >= 4 && offset <= 37) return int'(offset) - 2;
    return -1;
  endfunction

  function automatic logic [31:0] record_word(int word, int tag, int engine, logic [7:0] status, int sequence_number);
    if (word == 0) return {13'd0, 1'b1, 2'(engine), status, 8'(tag)};
    if (word == 1) return {16'd0, 16'(sequence_number)};
    if (word >= 2 && word < 2 + posted_k[tag] && status == ST_SUCCESS) return checksum_value(engine, tag, word - 2);
    return '0;
  endfunction

  // A record the host reads whole, against the engine model's states
  function automatic int record_mismatches(logic [31:0] record [CPL_WORDS], int tag, int engine, logic [7:0] status,
                                           int sequence_number);
    int wrong = 0;
    for (int w = 0; w < CPL_WORDS; w++)
      if (record[w] != record_word(w, tag, engine, status, sequence_number)) begin
        if (wrong == 0)
          $display("%0d record of tag %0d word %0d is %h, expected %h", cycle, tag, w, record[w],
                   record_word(w, tag, engine, status, sequence_number));
        wrong++;
      end
    return wrong;
  endfunction

  // post() drives each word at the edge and tests desc_ready right after it, where the
  // test can see the value after the edge. That is safe only while desc_ready stays 1,
  // and it is 0 in the first cycle after a reset, so this post drives the word 1 ns after
  // the edge and tests desc_ready at the falling edge.
  task automatic post_at_ready();
    for (int w = 0; w < DESC_WORDS; w++) begin
      desc_valid = 1'b1;
      desc_data  = descriptor[w];
      desc_last  = w == DESC_WORDS - 1;
      do @(negedge clk); while (!desc_ready);
      @(posedge clk);
      #1;
    end
    desc_valid = 1'b0;
    desc_last  = 1'b0;
  endtask

  // delays from the release of the held engines to the accepts, from the runs without a reset
  int reset_first_delay [2];
  int reset_cut_delay   [2];
  int reset_runs;
  int reset_whole_cuts;
  int reset_lost_cuts;

  // One run of a series. With failing 0, engine 0 (k = 3) and engine 1 (k = 32) both
  // succeed and are released in one cycle, so the record of engine 1 is cut while that of
  // engine 0 is stored. With failing 1, engine 0 alone ends with ECC_ERROR at k = 32.
  // The reset starts offset cycles after the accept of the cut record, or once the host
  // has read that record whole with read_first, and no reset at all is made with
  // reference. The next request then runs on engine 0 with k = 5 or 32.
  task automatic reset_readout_run(bit failing, int offset, bit reference = 1'b0, bit read_first = 1'b0);
    int          first_tag = 244;
    int          cut_tag = failing ? 242 : 240;
    int          new_tag = failing ? 243 : 241;
    int          cut_engine = failing ? 0 : 1;
    logic [7:0]  cut_status = failing ? ST_ECC_ERROR : ST_SUCCESS;
    int          cut_sequence = next_sequence + (failing ? 0 : 1);
    int          length = 1 + 2 * ((offset + 3) % 3);
    int          reads_before = checksum_reads.sum();
    int          reads_expected;
    int          cut_reads;
    int          wrong;
    longint      release_cycle;
    longint      first_accept;
    longint      cut_accept;
    longint      reset_start;
    longint      new_accept = -1;
    logic [31:0] record [CPL_WORDS];
    string       what;

    what = read_first ? "after the host read the cut record" : $sformatf("%0d cycles after the accept", offset);
    plain = script_word(1, 1, 1, 1, 0);
    reset_trace.delete();
    reset_tracing = 1'b1;

    // engines held before idle
    finish_hold = 1'b1;
    if (!failing) begin
      build(first_tag, 0, plain, 32'h0010_0000, 32'h0200_0000, 3, 1);
      expect_result(first_tag, ST_SUCCESS, 1); post();
      build(cut_tag, 0, plain, 32'h0020_0000, 32'h0210_0000, 32, 1);
    end else begin
      build(cut_tag, 0, script_word(4, 1, 1, 1, 1), 32'h0030_0000, 32'h0220_0000, 32, 1);
    end
    expect_result(cut_tag, cut_status, 1); post();
    settle(600);
    check(engine_busy == (failing ? 4'b0001 : 4'b0011) && dut.completion_unit.may_complete == '0 && cpl_count == '0,
          $sformatf("reset at %s: engines not held before their completion", what));
    @(negedge clk);
    finish_hold = 1'b0;
    release_cycle = cycle;

    if (reference) begin
      for (int r = 0; r < (failing ? 1 : 2); r++) begin
        while (cpl_count == '0) @(posedge clk);
        take_completion();
      end
      reset_cut_delay[failing] = int'(accept_of(cut_tag).cycle - release_cycle);
      if (!failing) reset_first_delay[failing] = int'(accept_of(first_tag).cycle - release_cycle);
      settle(2);
      reset_tracing = 1'b0;
      return;
    end

    first_accept = failing ? -1 : release_cycle + reset_first_delay[failing];
    cut_accept   = release_cycle + reset_cut_delay[failing];

    if (read_first) begin
      if (!failing) begin
        while (cpl_count == '0) @(posedge clk);
        take_completion();
      end
      while (cpl_count == '0) @(posedge clk);
      read_head(record);
      check(record_mismatches(record, cut_tag, cut_engine, cut_status, cut_sequence) == 0,
            $sformatf("record of tag %0d read whole before the reset", cut_tag));
      @(negedge clk);
      reset_start = cycle + 1;
    end else begin
      reset_start = cut_accept + offset;
      check(reset_start > release_cycle, $sformatf("reset at %s falls before the release", what));
      while (cycle < reset_start - 1) @(negedge clk);
    end

    // The reset rises and falls 1 ns after an edge, as a reset from a flop would. Driven
    // at the edge itself, its order against the monitors of that edge is not defined.
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (length) @(posedge clk);
    #1;
    rst = 1'b0;
    next_sequence = 0;

    // next request, presented from the first cycle after the reset
    build(new_tag, 0, plain, 32'h0040_0000, 32'h0230_0000, failing ? 32 : 5, 1);
    expect_result(new_tag, ST_SUCCESS, 1);
    post_at_ready();
    while (cpl_count == '0) @(posedge clk);
    take_completion();
    settle(2);
    reset_tracing = 1'b0;

    check(completion_order[completion_order.size() - 1] == new_tag && completions[new_tag] == 1,
          $sformatf("reset at %s: first record read after the reset has tag %0d, expected %0d", what,
                    completion_order[completion_order.size() - 1], new_tag));
    check(completions[cut_tag] == 0 && (failing || completions[first_tag] == int'(read_first)),
          $sformatf("reset at %s: a record lost in the reset was read (tag %0d %0d times, tag %0d %0d times)", what,
                    cut_tag, completions[cut_tag], first_tag, completions[first_tag]));

    // Trace, cycle by cycle: the records before the reset on their schedule, nothing
    // shown, written or read out from the reset until the next record, and that record
    // whole in slot 0 with sequence 0.
    wrong = 0;
    foreach (reset_trace[i]) begin
      automatic reset_sample_t sample = reset_trace[i];
      automatic bit    cut_written = cut_accept < reset_start && sample.cycle > cut_accept
                                     && scheduled_word(sample.cycle - cut_accept) >= 0;
      automatic bit    first_written = !failing && sample.cycle > first_accept
                                       && scheduled_word(sample.cycle - first_accept) >= 0;
      automatic int    expected_count = int'(!failing && sample.cycle >= first_accept + 38)
                                        + int'(cut_accept < reset_start && sample.cycle >= cut_accept + 38);
      automatic string problem = "";

      if (sample.cycle < reset_start) begin
        if (sample.reset) problem = "reset early";
        else if (sample.accept != (sample.cycle == first_accept || (sample.cycle == cut_accept && cut_accept < reset_start)))
          problem = $sformatf("accept %0b of tag %0d", sample.accept, sample.tag);
        else if (sample.accept && sample.tag != (sample.cycle == cut_accept ? cut_tag : first_tag))
          problem = $sformatf("accept of tag %0d", sample.tag);
        else if (sample.write != (cut_written || first_written))
          problem = $sformatf("record write %0b of word %0d", sample.write, sample.word);
        else if (cut_written && (sample.slot != cut_sequence % CPL_RECORDS
                                 || sample.word != scheduled_word(sample.cycle - cut_accept)
                                 || sample.data != record_word(sample.word, cut_tag, cut_engine, cut_status, cut_sequence)))
          problem = $sformatf("cut record word %0d of slot %0d written as %h", sample.word, sample.slot, sample.data);
        else if (first_written && (sample.slot != (cut_sequence - 1) % CPL_RECORDS
                                   || sample.word != scheduled_word(sample.cycle - first_accept)
                                   || sample.data != record_word(sample.word, first_tag, 0, ST_SUCCESS, cut_sequence - 1)))
          problem = $sformatf("record of engine 0 word %0d of slot %0d written as %h", sample.word, sample.slot,
                              sample.data);
        else if (!read_first && sample.count != expected_count)
          problem = $sformatf("cpl_count %0d, expected %0d", sample.count, expected_count);
      end else if (new_accept < 0) begin
        if (sample.accept && !sample.reset) new_accept = sample.cycle;
        if (sample.reset != (sample.cycle < reset_start + length))
          problem = $sformatf("reset %0b", sample.reset);
        else if (sample.accept && (sample.reset || sample.tag != new_tag))
          problem = $sformatf("accept of tag %0d", sample.tag);
        else if (sample.write)
          problem = $sformatf("record word %0d of slot %0d written after the core reset", sample.word, sample.slot);
        else if (sample.reading != '0)
          problem = $sformatf("index register valid after the core reset (checksum_read %b)", sample.reading);
        else if (sample.count != 0 || sample.shown != '0)
          problem = $sformatf("record shown after the core reset (cpl_count %0d, cpl_word %h)", sample.count,
                              sample.shown);
      end else if (sample.cycle <= new_accept + 38) begin
        automatic int word = scheduled_word(sample.cycle - new_accept);
        if (sample.cycle == new_accept + 1 && sample.reading != '0)
          problem = $sformatf("index register valid after the core reset (checksum_read %b)", sample.reading);
        else if (sample.write != (word >= 0) || (sample.write && (sample.slot != 0 || sample.word != word
                                                 || sample.data != record_word(word, new_tag, 0, ST_SUCCESS, 0))))
          problem = $sformatf("first record after the core reset: write %0b of word %0d in slot %0d as %h",
                              sample.write, sample.word, sample.slot, sample.data);
        else if (sample.count != int'(sample.cycle == new_accept + 38) || (sample.cycle <= new_accept + 37 && sample.shown != '0))
          problem = $sformatf("record shown after the core reset (cpl_count %0d, cpl_word %h)", sample.count,
                              sample.shown);
      end
      if (problem != "") begin
        if (wrong < 3)
          $display("%0d reset at %s: %s, %0d cycles after the accept of tag %0d", sample.cycle, what, problem,
                   sample.cycle - cut_accept, cut_tag);
        wrong++;
      end
    end
    check(new_accept >= 0 && wrong == 0,
          $sformatf("reset at %s, %0d cycles long: %0d cycles off the outcome of a reset during a record write",
                    what, length, wrong));

    // The engines read row i in A + 2 + i until the reset clears the index register. A
    // readout the reset cuts leaves the tally of whole readouts.
    cut_reads = read_first ? 32 : offset < 2 ? 0 : offset > 34 ? 32 : offset - 2;
    reads_expected = 32 + (failing ? 0 : 32) + cut_reads;
    check(checksum_reads.sum() - reads_before == reads_expected,
          $sformatf("reset at %s: %0d checksum reads at the engines, expected %0d", what,
                    checksum_reads.sum() - reads_before, reads_expected));
    if (offset >= 1 && cut_reads < 32) begin
      readouts--;
      if (failing) failed_readouts--;
      checksum_reads[cut_engine] -= cut_reads;
    end
    if (read_first || offset >= 38) reset_whole_cuts++;
    else reset_lost_cuts++;
    reset_runs++;
  endtask

  task automatic case_reset_readout();
    $display("case: core reset at every cycle of a record write, then the next request");
    auto_ack = 1'b0;
    settle(10);
    for (int failing = 0; failing < 2; failing++) begin
      reset_readout_run(failing, 0, 1'b1);
      for (int offset = -1; offset <= 42; offset++) reset_readout_run(failing, offset);
      reset_readout_run(failing, 0, 1'b0, 1'b1);
    end
    $display("core resets during a record write: %0d runs, the cut record lost in %0d and written whole in %0d",
             reset_runs, reset_lost_cuts, reset_whole_cuts);
    auto_ack = 1'b1;
    wait_idle();
  endtask
