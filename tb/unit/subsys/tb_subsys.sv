// Self-checking testbench of ec_subsystem with behavioral engines
`timescale 1ns / 1ps

module tb_subsys;

  import subsys_tb_pkg::*;
  import gdg_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // boundary
  logic         desc_valid;
  logic         desc_ready;
  logic [31:0]  desc_data;
  logic         desc_last;
  logic [3:0]   req_free;
  logic [4:0]   cpl_count;
  logic [5:0]   cpl_word_index;
  logic [31:0]  cpl_word;
  logic         cpl_ack_valid;
  logic         cpl_ack_ready;
  logic [15:0]  cpl_ack_sequence;
  logic [1:0]   mem_req_valid, mem_req_ready, mem_req_write, mem_req_last;
  logic [43:0]  mem_req_addr;
  logic [7:0]   mem_req_beats;
  logic [11:0]  mem_req_tag;
  logic [255:0] mem_req_data;
  logic [31:0]  mem_req_strb;
  logic [1:0]   mem_rd_valid, mem_rd_last, mem_rd_err;
  logic [255:0] mem_rd_data;
  logic [11:0]  mem_rd_tag;
  logic [1:0]   mem_wr_resp_valid, mem_wr_resp_err;
  logic [11:0]  mem_wr_resp_tag;
  logic [1:0]   msg_valid, msg_ready, msg_last;
  logic [63:0]  msg_addr;
  logic [21:0]  msg_len;
  logic [11:0]  msg_id;
  logic [255:0] msg_data;
  logic [31:0]  msg_strb;
  logic [1:0]   msg_conf_valid;
  logic [11:0]  msg_conf_id;
  logic [5:0]   msg_conf_status;
  logic [1:0]   link_up;
  logic [5:0]   ecc_inject;
  logic         ecc_inject_arm;
  logic [3:0]   engine_busy;
  logic [15:0]  ecc_corrected_count;
  logic [15:0]  desc_rejected_count;
  logic         hk_tick;

  ec_subsystem dut (.*);

  for (genvar c = 0; c < 2; c++) begin : channel
    tb_memory_channel #(.CHANNEL(c)) memory (
      .clk           (clk),
      .rst           (rst),
      .req_valid     (mem_req_valid[c]),
      .req_ready     (mem_req_ready[c]),
      .req_write     (mem_req_write[c]),
      .req_addr      (mem_req_addr[22 * c +: 22]),
      .req_beats     (mem_req_beats[4 * c +: 4]),
      .req_tag       (mem_req_tag[6 * c +: 6]),
      .req_data      (mem_req_data[128 * c +: 128]),
      .req_strb      (mem_req_strb[16 * c +: 16]),
      .req_last      (mem_req_last[c]),
      .rd_valid      (mem_rd_valid[c]),
      .rd_data       (mem_rd_data[128 * c +: 128]),
      .rd_tag        (mem_rd_tag[6 * c +: 6]),
      .rd_last       (mem_rd_last[c]),
      .rd_err        (mem_rd_err[c]),
      .wr_resp_valid (mem_wr_resp_valid[c]),
      .wr_resp_tag   (mem_wr_resp_tag[6 * c +: 6]),
      .wr_resp_err   (mem_wr_resp_err[c])
    );

    tb_message_port #(.PORT(c)) port (
      .clk         (clk),
      .rst         (rst),
      .link_up     (link_up[c]),
      .msg_valid   (msg_valid[c]),
      .msg_ready   (msg_ready[c]),
      .msg_addr    (msg_addr[32 * c +: 32]),
      .msg_len     (msg_len[11 * c +: 11]),
      .msg_id      (msg_id[6 * c +: 6]),
      .msg_data    (msg_data[128 * c +: 128]),
      .msg_strb    (msg_strb[16 * c +: 16]),
      .msg_last    (msg_last[c]),
      .conf_valid  (msg_conf_valid[c]),
      .conf_id     (msg_conf_id[6 * c +: 6]),
      .conf_status (msg_conf_status[3 * c +: 3])
    );
  end

  // checks and their tally
  int passed;
  int failed;

  task automatic check(bit condition, string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("%0d FAIL %s", cycle, text);
    end
  endtask

  // expected outcome by tag
  int  expected_status [256];
  bit  expected_ran    [256];
  int  completions     [256];
  int  completed_engine [256];
  int  completion_order [$];
  int  posted_k         [256];
  int  next_sequence;
  bit  auto_ack = 1'b1;

  task automatic expect_result(int tag, int status, bit ran);
    expected_status[tag] = status;
    expected_ran[tag]    = ran;
    completions[tag]     = 0;
  endtask

  // destination of the request on each engine, from dispatch
  int engine_destination [4];

  always @(posedge clk) begin
    if (dut.claim_valid) begin
      engine_destination[dut.claim_engine] = int'(dut.claim_destination);
      messages_seen[dut.claim_engine] = 0;
    end
  end

  // Every completion the unit hands to the queue must find its engine with
  // nothing left open at the boundary.
  always @(posedge clk) begin
    if (!rst && dut.record_valid && dut.record_ready && dut.record_ran) begin
      automatic int e = int'(dut.record_engine);
      if (open_reads[e] != 0 || open_writes[e] != 0 || open_messages[e] != 0) begin
        failed++;
        $display("%0d FAIL engine %0d completes with %0d reads, %0d writes, %0d messages open",
                 cycle, e, open_reads[e], open_writes[e], open_messages[e]);
      end
    end
  end

  // messages must go to the port of their request
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (msg_valid[p] && msg_ready[p] && engine_destination[msg_id[6 * p + 4 +: 2]] != p + 1)
        model_error($sformatf("message of engine %0d on port %0d", msg_id[6 * p + 4 +: 2], p));
  end

  // the channel 1 queues and a start meeting a response must be seen, or the
  // collision cases were never run
  int read_queue_pushes;
  int response_queue_pushes;
  int start_meets_response;

  always @(posedge clk) begin
    if (dut.return_router.read_push) read_queue_pushes++;
    if (dut.return_router.response_push) response_queue_pushes++;
    if ((dut.write_start & dut.wr_resp_valid) != '0) start_meets_response++;
  end

  // back-pressure at the boundary edge buffers
  int channel_waits;
  int port_waits;

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) if (mem_req_valid[c] && !mem_req_ready[c]) channel_waits++;
    for (int p = 0; p < 2; p++) if (msg_valid[p] && !msg_ready[p]) port_waits++;
  end


  // Boundary rules of the interface document. desc_ready and cpl_ack_ready stay 1
  // from the second cycle after reset, and req_free is one lower from the cycle after
  // a post's first word unless a slot came back at the same edge.
  int  cycles_out_of_reset;
  int  first_word_checks;
  bit  first_word_pending;
  int  free_before;
  logic [3:0] head_before;

  always @(posedge clk) begin
    if (rst) begin
      cycles_out_of_reset <= 0;
      first_word_pending  <= 1'b0;
    end else begin
      cycles_out_of_reset <= cycles_out_of_reset + 1;
      if (cycles_out_of_reset >= 1 && !(desc_ready && cpl_ack_ready))
        check(1'b0, $sformatf("desc_ready %0b cpl_ack_ready %0b outside reset", desc_ready, cpl_ack_ready));

      if (first_word_pending && free_before > 0) begin
        first_word_checks++;
        check(int'(req_free) == free_before - 1 + int'(4'(dut.request_queue.head_pointer - head_before)),
              $sformatf("req_free %0d in the cycle after a first word, %0d before it", req_free, free_before));
      end
      first_word_pending <= desc_valid && desc_ready && dut.request_queue.post_index == 8'd0;
      free_before        <= int'(req_free);
      head_before        <= dut.request_queue.head_pointer;
    end
  end

  // With ack_watch set and cpl_word_index at 1: after a matching acknowledgement,
  // cpl_count moves in the first cycle and cpl_word in the second. A new record in
  // an empty queue counts from the edge after its last word and shows its words one
  // cycle later, and acknowledgements of it before then are ignored.
  bit          ack_watch;
  int          ack_stage;
  int          ack_checks;
  int          old_count;
  logic [31:0] old_word;
  logic [31:0] new_word;
  int          rise_stage;
  int          rise_checks;
  int          early_acks;
  int          rise_acks;
  int          removals;

  always @(posedge clk) begin
    if (ack_watch) begin
      automatic bit taken = cpl_ack_valid && cpl_ack_ready;
      automatic bit match = cpl_ack_sequence == dut.completion_queue.head_sequence;
      automatic bit rising = dut.completion_queue.writing && dut.completion_queue.write_word == 6'(CPL_WORDS - 1);

      if (ack_stage == 1) begin
        check(int'(cpl_count) == old_count - 1 && cpl_word == old_word,
              $sformatf("first cycle after an acknowledgement: cpl_count %0d, word 1 %h", cpl_count, cpl_word));
        ack_stage = 2;
      end else if (ack_stage == 2) begin
        check(cpl_word == new_word,
              $sformatf("second cycle after an acknowledgement: word 1 %h, expected %h", cpl_word, new_word));
        ack_checks++;
        ack_stage = 0;
      end
      if (taken && match && cpl_count != '0) begin
        removals++;
        old_count = int'(cpl_count);
        old_word  = cpl_word;
        new_word  = cpl_count > 5'd1 ? 32'(dut.completion_queue.head_sequence + 16'd1) : '0;
        ack_stage = 1;
      end

      if (rise_stage == 1) begin
        check(cpl_count == 5'd1 && cpl_word == '0,
              $sformatf("first cycle of a new record: cpl_count %0d, word 1 %h", cpl_count, cpl_word));
        rise_stage = 2;
      end else if (rise_stage == 2) begin
        check(cpl_word == 32'(dut.completion_queue.head_sequence),
              $sformatf("second cycle of a new record: word 1 %h", cpl_word));
        rise_checks++;
        rise_stage = 0;
      end
      if (dut.completion_queue.writing && cpl_count == '0) begin
        if (taken && match) early_acks++;
        if (taken && match && rising) rise_acks++;
        if (rising) rise_stage = 1;
      end
    end
  end

  // A slot comes back only when a request leaves the queue: at the start of an engine
  // after its descriptor load, or when the completion queue takes a rejected record.
  int slot_returns;
  int rejected_before;

  always @(posedge clk) begin
    if (!rst && cycles_out_of_reset >= 2) begin
      // load_start is a register set at the edge that frees the slot, the rejected
      // record is taken at that edge
      automatic int leaving = int'(dut.load_start != '0) + rejected_before;
      automatic int rise = int'(req_free) - free_before + int'(first_word_pending && free_before > 0);
      if (rise > 0) begin
        slot_returns++;
        check(rise <= leaving,
              $sformatf("req_free rose from %0d to %0d without a request leaving the queue", free_before, req_free));
      end
      rejected_before <= int'(dut.record_valid && dut.record_ready && !dut.record_ran);
    end
  end


  // Dispatch takes the lowest engine free in the cycle of its check, and an engine is
  // free from the cycle after its record is taken.
  int         freed_engine = -1;
  int         lowest_free_before;
  int         dispatch_checks;

  always @(posedge clk) begin
    if (!rst) begin
      automatic int lowest = -1;
      for (int e = 3; e >= 0; e--) if (dut.engine_free[e]) lowest = e;

      if (freed_engine >= 0) begin
        check(dut.engine_free[freed_engine], $sformatf("engine %0d not free after its record", freed_engine));
        freed_engine = -1;
      end
      if (dut.record_valid && dut.record_ready && dut.record_ran) begin
        check(!dut.engine_free[dut.record_engine],
              $sformatf("engine %0d free in the cycle of its record", dut.record_engine));
        freed_engine = int'(dut.record_engine);
      end

      if (dut.claim_valid) begin
        dispatch_checks++;
        check(int'(dut.claim_engine) == lowest_free_before,
              $sformatf("request dispatched to engine %0d, lowest free engine was %0d", dut.claim_engine,
                        lowest_free_before));
      end
      lowest_free_before = lowest;
    end
  end

  // The record of an engine waiting on a full queue is taken in the cycle after the
  // acknowledgement that makes room.
  bit room_watch;
  bit room_pending;
  int room_checks;

  always @(posedge clk) begin
    if (room_pending) begin
      room_checks++;
      check(dut.completion_queue.accept, $sformatf("waiting record not taken in the cycle after the acknowledgement (valid %0b writing %0b stored %0d)", dut.completion_queue.record_valid, dut.completion_queue.writing, dut.completion_queue.stored));
    end
    room_pending <= room_watch && cpl_ack_valid && cpl_ack_ready && cpl_count == 5'd16
                    && cpl_ack_sequence == dut.completion_queue.head_sequence
                    && dut.completion_queue.record_valid && !dut.completion_queue.writing;
    if (room_watch && cpl_count == 5'd16) check(!dut.completion_queue.accept, "record taken into a full queue");
  end

  // Checksum readout and record schedule. From the accept in cycle A, engine e's index
  // register holds index i in A + 2 + i for a record that ran, whatever its status, and
  // is never valid otherwise, the completion SRAM takes word 0 in A + 1, word 1 in A + 2,
  // nothing in A + 3 and word w in A + 2 + w, and the next accept comes in A + 38 at
  // the earliest.
  typedef struct {
    longint cycle;
    int     engine;
    bit     ran;
    int     tag;
  } event_t;

  wire [3:0]  probe_read  = {dut.engine[3].checksum_read, dut.engine[2].checksum_read,
                             dut.engine[1].checksum_read, dut.engine[0].checksum_read};
  wire [19:0] probe_index = {dut.engine[3].checksum_index, dut.engine[2].checksum_index,
                             dut.engine[1].checksum_index, dut.engine[0].checksum_index};

  event_t  accepts [$];
  longint  last_accept = -1000;
  bit      last_ran;
  int      last_engine;
  int      readout_errors;
  int      schedule_errors;
  int      spacing_errors;
  int      back_to_back;
  int      readouts;
  int      failed_readouts;
  int      checksum_records [33];
  int      all_ready_cycles;

  always @(posedge clk) begin
    if (!rst) begin
      automatic longint offset = cycle - last_accept;
      automatic int     word = offset == 1 ? 0 : offset == 2 ? 1 : offset >= 4 && offset <= 37 ? int'(offset) - 2 : -1;
      automatic bit     write = dut.completion_queue.records.wr_en;

      for (int e = 0; e < 4; e++) begin
        automatic bit due = last_ran && last_engine == e && offset >= 2 && offset <= 33;
        if (probe_read[e] != due || (due && probe_index[5 * e +: 5] != 5'(offset - 2))) begin
          readout_errors++;
          if (readout_errors <= 5)
            $display("%0d FAIL engine %0d checksum_read %0b index %0d, %0d cycles after an accept (engine %0d, %s)",
                     cycle, e, probe_read[e], probe_index[5 * e +: 5], offset, last_engine,
                     last_ran ? "ran" : "did not run");
        end
      end

      if (write != (word >= 0) || (write && dut.completion_queue.records.wr_addr[5:0] != 6'(word))
          || dut.completion_queue.writing != (offset >= 1 && offset <= 37)
          || (dut.completion_queue.writing && dut.completion_queue.write_word == 6'(CPL_WORDS - 1)) != (offset == 37)) begin
        schedule_errors++;
        if (schedule_errors <= 5)
          $display("%0d FAIL record write %0b of word %0d, writing %0b, %0d cycles after the accept",
                   cycle, write, dut.completion_queue.records.wr_addr[5:0], dut.completion_queue.writing, offset);
      end

      if (dut.completion_unit.may_complete == 4'hF) all_ready_cycles++;

      if (dut.completion_queue.accept) begin
        if (offset < 38) begin
          spacing_errors++;
          $display("%0d FAIL record accepted %0d cycles after the one before", cycle, offset);
        end
        if (offset == 38) back_to_back++;
        last_accept = cycle;
        last_ran    = dut.record_ran;
        last_engine = int'(dut.record_engine);
        if (last_ran) readouts++;
        if (last_ran && dut.record_status != ST_SUCCESS) failed_readouts++;
        accepts.push_back('{cycle, int'(dut.record_engine), dut.record_ran, int'(dut.record_tag)});
      end
    end else begin
      // a core reset ends the record being written
      last_accept = -1000;
    end
  end

  // claims, and descriptor words loaded into an engine while its checksums are read out
  event_t  claims [$];
  int      loads_during_readout;

  always @(posedge clk) begin
    if (!rst) begin
      automatic longint offset = cycle - last_accept;
      if (dut.claim_valid) claims.push_back('{cycle, int'(dut.claim_engine), 1'b1, int'(dut.claim_tag)});
      if (last_ran && offset >= 2 && offset <= 33 && dut.load_valid[last_engine]) loads_during_readout++;
    end
  end

  function automatic event_t claim_of(int tag);
    for (int i = claims.size() - 1; i >= 0; i--) if (claims[i].tag == tag) return claims[i];
    return '{-1, -1, 0, tag};
  endfunction

  function automatic event_t accept_of(int tag);
    for (int i = accepts.size() - 1; i >= 0; i--) if (accepts[i].tag == tag) return accepts[i];
    return '{-1, -1, 0, tag};
  endfunction

  // completion reader
  task automatic read_head(output logic [31:0] record [CPL_WORDS]);
    for (int w = 0; w < CPL_WORDS; w++) begin
      cpl_word_index <= 6'(w);
      @(posedge clk);
      @(posedge clk);
      record[w] = cpl_word;
    end
  endtask

  task automatic acknowledge(logic [15:0] sequence_number);
    cpl_ack_sequence <= sequence_number;
    cpl_ack_valid    <= 1'b1;
    @(posedge clk);
    while (!cpl_ack_ready) @(posedge clk);
    cpl_ack_valid <= 1'b0;
    @(posedge clk);
  endtask

  task automatic take_completion();
    logic [31:0] record [CPL_WORDS];
    int tag;
    int status;
    bit ran;
    bit clean;
    int wrong;
    read_head(record);
    tag    = int'(record[0][7:0]);
    status = int'(record[0][15:8]);
    ran    = record[0][18];
    clean  = record[0][31:19] == '0 && record[1][31:16] == '0 && (ran || record[0][17:16] == 2'd0);
    check(clean, $sformatf("record of tag %0d has reserved bits set", tag));

    // words 2 to 35 against the states the engine model saved for this tag
    wrong = 0;
    for (int w = 2; w < CPL_WORDS; w++) begin
      automatic int i = w - 2;
      automatic logic [31:0] expected = ran && status == int'(ST_SUCCESS) && i < posted_k[tag]
                                        ? checksum_value(int'(record[0][17:16]), tag, i) : '0;
      if (record[w] != expected) begin
        if (wrong == 0)
          $display("%0d record of tag %0d word %0d is %h, expected %h", cycle, tag, w, record[w], expected);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("record of tag %0d (k %0d, status %h, ran %0d) has %0d wrong checksum words",
                                tag, posted_k[tag], status, ran, wrong));
    if (ran && status == int'(ST_SUCCESS)) checksum_records[posted_k[tag]]++;
    check(record[1][15:0] == 16'(next_sequence),
          $sformatf("sequence %0d, expected %0d", record[1][15:0], next_sequence));
    check(status == expected_status[tag] && ran == expected_ran[tag],
          $sformatf("tag %0d status %h ran %0d, expected %h ran %0d", tag, status, ran,
                    expected_status[tag], expected_ran[tag]));
    completions[tag]++;
    completed_engine[tag] = int'(record[0][17:16]);
    completion_order.push_back(tag);
    if (ack_watch) begin
      cpl_word_index <= 6'd1;
      settle(2);
    end
    acknowledge(record[1][15:0]);
    next_sequence++;
  endtask

  initial begin
    cpl_word_index   = '0;
    cpl_ack_valid    = 1'b0;
    cpl_ack_sequence = '0;
    @(negedge rst);
    forever begin
      @(posedge clk);
      if (auto_ack && cpl_count != '0) take_completion();
    end
  end

  // descriptors
  logic [31:0] descriptor [DESC_WORDS];

  function automatic logic [31:0] script_word(int reads, int bursts, int read_beats, int burst_beats, bit ecc);
    return {15'd0, ecc, 4'(burst_beats - 1), 4'(read_beats - 1), 4'(bursts), 4'(reads)};
  endfunction

  // a good request of k sources and m outputs, one element per list
  task automatic build(int tag, int destination, logic [31:0] script, logic [31:0] source_address = 32'h0010_0000,
                       logic [31:0] output_address = 32'h0200_0000, int k = 1, int m = 1);
    for (int w = 0; w < DESC_WORDS; w++) descriptor[w] = {8'(tag), 8'(w), 16'h5A5A};
    descriptor[0]   = {9'd0, 2'(destination), 3'(m), 6'(k), 4'd1, 8'(tag)};
    posted_k[tag]   = k;
    descriptor[1]   = {19'd0, 5'd1, 8'd1};
    descriptor[2]   = script;
    descriptor[34]  = source_address;
    descriptor[35]  = 32'(STRIP_BYTES * k);
    descriptor[162] = output_address;
    descriptor[163] = 32'(STRIP_BYTES * m);
  endtask

  task automatic post();
    for (int w = 0; w < DESC_WORDS; w++) begin
      desc_valid <= 1'b1;
      desc_data  <= descriptor[w];
      desc_last  <= w == DESC_WORDS - 1;
      @(posedge clk);
      while (!desc_ready) @(posedge clk);
    end
    desc_valid <= 1'b0;
    desc_last  <= 1'b0;
  endtask

  task automatic wait_for(int tag, int limit = 20000);
    int waited = 0;
    while (completions[tag] == 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(completions[tag] == 1, $sformatf("tag %0d completed %0d times", tag, completions[tag]));
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    int waited = 0;
    while ((engine_busy != '0 || cpl_count != '0 || dut.request_queue.head_ready) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(engine_busy == '0 && cpl_count == '0, "subsystem did not go idle");
  endtask

  // test cases
  logic [31:0] plain;

  task automatic case_good();
    $display("case: good requests");
    read_latency[0] = 1000;
    read_latency[1] = 1000;
    plain = script_word(4, 4, 4, 2, 0);
    for (int t = 1; t <= 4; t++) begin
      build(t, 0, plain, 32'h0010_0000 + 32'(t * 32'h1_0000), 32'h0200_0000 + 32'(t * 32'h1_0000));
      expect_result(t, ST_SUCCESS, 1);
      post();
    end
    for (int t = 1; t <= 4; t++) wait_for(t);
    for (int t = 1; t <= 4; t++) check(completed_engine[t] == t - 1, $sformatf("tag %0d ran on engine %0d", t, completed_engine[t]));
    read_latency[0] = 20;
    read_latency[1] = 20;

    build(5, 1, script_word(2, 3, 4, 4, 0));
    expect_result(5, ST_SUCCESS, 1);
    post();
    build(6, 2, script_word(2, 3, 4, 4, 0));
    expect_result(6, ST_SUCCESS, 1);
    post();
    wait_for(5);
    wait_for(6);

    // several sources and outputs, split over two elements each
    build(7, 0, script_word(8, 8, 16, 16, 0), 32'h0040_0000, 32'h0050_0000, 3, 2);
    descriptor[1]   = {19'd0, 5'd2, 8'd2};
    descriptor[35]  = 32'd10000;
    descriptor[36]  = 32'h0060_0003;
    descriptor[37]  = 32'(3 * STRIP_BYTES - 10000);
    descriptor[163] = 32'd1;
    descriptor[164] = 32'h0070_0000;
    descriptor[165] = 32'(2 * STRIP_BYTES - 1);
    expect_result(7, ST_SUCCESS, 1);
    post();
    wait_for(7);
    wait_idle();
  endtask

  // Both ports and both channels refuse new bursts at random while four requests
  // run, so beats pile up in the edge buffers and drain in bursts.
  bit holding;

  task automatic case_edge_back_pressure();
    $display("case: back-pressure through the edge buffers");
    holding = 1'b1;
    fork
      while (holding) begin
        @(posedge clk);
        for (int i = 0; i < 2; i++) begin
          channel_hold[i] = $urandom_range(3) != 0;
          port_hold[i]    = $urandom_range(3) != 0;
        end
      end
    join_none
    build(40, 1, script_word(2, 6, 4, 8, 0));
    expect_result(40, ST_SUCCESS, 1);
    post();
    build(41, 2, script_word(2, 6, 4, 8, 0));
    expect_result(41, ST_SUCCESS, 1);
    post();
    build(42, 0, script_word(4, 6, 4, 16, 0), 32'h0010_0000, 32'h0230_0000);
    expect_result(42, ST_SUCCESS, 1);
    post();
    build(43, 0, script_word(4, 6, 4, 1, 0), 32'h0010_0000, 32'h0240_0000);
    expect_result(43, ST_SUCCESS, 1);
    post();
    for (int t = 40; t <= 43; t++) wait_for(t, 40000);
    holding = 1'b0;
    @(posedge clk);
    for (int i = 0; i < 2; i++) begin
      channel_hold[i] = 1'b0;
      port_hold[i]    = 1'b0;
    end
    wait_idle();

    // Engine 0 holds channel 0 with a long burst, so the only write of engine 1
    // waits in its edge buffer after engine 1 has gone idle. That request must
    // not complete before its write has been answered.
    channel_hold[0] = 1'b1;
    channel_hold[1] = 1'b1;
    build(44, 0, script_word(0, 1, 1, 16, 0), 32'h0010_0000, 32'h0260_0000);
    expect_result(44, ST_SUCCESS, 1);
    post();
    build(45, 0, script_word(0, 1, 1, 1, 0), 32'h0010_0000, 32'h0270_0000);
    expect_result(45, ST_SUCCESS, 1);
    post();
    settle(600);
    check(dut.wr_valid[1] && dut.engine_idle[1], "engine 1 write did not wait in its edge buffer");
    check(completions[45] == 0, "request completed with its write in an edge buffer");
    channel_hold[0] = 1'b0;
    channel_hold[1] = 1'b0;
    wait_for(44);
    wait_for(45);
    wait_idle();
  endtask

  task automatic case_bad();
    $display("case: every bad-request code");
    plain = script_word(1, 1, 1, 1, 0);

    build(20, 0, plain); descriptor[0][11:8] = 4'd3;
    expect_result(20, ST_BAD_OPCODE, 0); post();
    build(21, 0, plain); descriptor[0][27] = 1'b1;
    expect_result(21, ST_BAD_OPCODE, 0); post();
    build(22, 0, plain); descriptor[0][11:8] = 4'd0; descriptor[0][17:12] = 6'd0;
    expect_result(22, ST_BAD_OPCODE, 0); post();
    build(23, 0, plain); descriptor[0][17:12] = 6'd0;
    expect_result(23, ST_BAD_K, 0); post();
    build(24, 0, plain); descriptor[0][17:12] = 6'd33;
    expect_result(24, ST_BAD_K, 0); post();
    build(25, 0, plain); descriptor[0][20:18] = 3'd0;
    expect_result(25, ST_BAD_M, 0); post();
    build(26, 0, plain); descriptor[0][20:18] = 3'd5;
    expect_result(26, ST_BAD_M, 0); post();
    build(27, 3, plain);
    expect_result(27, ST_BAD_DESTINATION, 0); post();
    build(28, 0, plain); descriptor[1][7:0] = 8'd0;
    expect_result(28, ST_BAD_SOURCE_LIST, 0); post();
    build(29, 0, plain); descriptor[1][7:0] = 8'd65;
    expect_result(29, ST_BAD_SOURCE_LIST, 0); post();
    build(30, 0, plain); descriptor[35] = 32'd0;
    expect_result(30, ST_BAD_SOURCE_LIST, 0); post();
    build(31, 0, plain); descriptor[35] = 32'd16383;
    expect_result(31, ST_BAD_SOURCE_LIST, 0); post();
    build(32, 0, plain); descriptor[1][7] = 1'b1;
    expect_result(32, ST_BAD_SOURCE_LIST, 0); post();
    build(33, 0, plain); descriptor[1][7:0] = 8'd2; descriptor[35] = 32'd8192; descriptor[37] = 32'h0100_0001;
    expect_result(33, ST_BAD_SOURCE_LIST, 0); post();
    build(34, 0, plain); descriptor[1][12:8] = 5'd0;
    expect_result(34, ST_BAD_OUTPUT_LIST, 0); post();
    build(35, 0, plain); descriptor[1][12:8] = 5'd17;
    expect_result(35, ST_BAD_OUTPUT_LIST, 0); post();
    build(36, 0, plain); descriptor[163] = 32'd16385;
    expect_result(36, ST_BAD_OUTPUT_LIST, 0); post();
    build(37, 0, plain); descriptor[1][20] = 1'b1;
    expect_result(37, ST_BAD_OUTPUT_LIST, 0); post();
    build(38, 0, plain); descriptor[34] = 32'h07FF_C001;
    expect_result(38, ST_BAD_ADDRESS, 0); post();
    build(39, 0, plain); descriptor[162] = 32'h0800_0000;
    expect_result(39, ST_BAD_ADDRESS, 0); post();
    build(40, 0, plain); descriptor[34] = 32'h8000_0000;
    expect_result(40, ST_BAD_ADDRESS, 0); post();
    build(41, 0, plain); descriptor[34] = 32'h8000_0000; descriptor[35] = 32'd0;
    expect_result(41, ST_BAD_SOURCE_LIST, 0); post();

    // an output past host memory is fine for a peer, and the end of memory itself is fine
    build(42, 1, plain, 32'h07FF_C000, 32'hFFFF_0000);
    expect_result(42, ST_SUCCESS, 1); post();

    // the peer link is looked at only at dispatch
    link_up[1] <= 1'b0;
    build(43, 2, plain);
    expect_result(43, ST_LINK_DOWN, 0); post();
    build(44, 0, plain); descriptor[1][12:8] = 5'd0;
    link_up[1] <= 1'b0;
    expect_result(44, ST_BAD_OUTPUT_LIST, 0); post();
    for (int t = 20; t <= 44; t++) wait_for(t);
    link_up[1] <= 1'b1;
    wait_idle();
  endtask

  task automatic case_order();
    int first_done;
    int second_done;
    $display("case: completion order");
    build(50, 0, script_word(15, 1, 16, 1, 0));
    expect_result(50, ST_SUCCESS, 1); post();
    build(51, 0, script_word(1, 1, 1, 1, 0));
    expect_result(51, ST_SUCCESS, 1); post();
    wait_for(50);
    wait_for(51);
    first_done  = -1;
    second_done = -1;
    foreach (completion_order[i]) begin
      if (completion_order[i] == 50) first_done = i;
      if (completion_order[i] == 51) second_done = i;
    end
    check(second_done >= 0 && second_done < first_done, "short request did not complete first");
    wait_idle();
  endtask

  task automatic case_read_error();
    $display("case: read error with reads still outstanding");
    read_latency[0]       = 600;
    read_latency[1]       = 10;
    read_error_engine[1]  = 0;
    confirm_latency[0]    = 3000;

    // engine 0 fails early on channel 1 while channel 0 still holds its reads
    build(60, 0, script_word(8, 2, 4, 1, 0), 32'h0010_0000);
    expect_result(60, ST_MEMORY_ERROR, 1); post();

    // the other engines stay busy on slow confirmations, so tag 63 can only go to engine 0
    for (int t = 61; t <= 63; t++) begin
      build(t, 1, script_word(1, 1, 1, 1, 0));
      expect_result(t, ST_SUCCESS, 1); post();
    end
    build(64, 0, script_word(8, 2, 4, 1, 0), 32'h0020_0000);
    expect_result(64, ST_SUCCESS, 1); post();

    wait_for(60);
    check(last_answer[0] < cycle, "engine 0 freed before its reads returned");
    wait_for(64);
    check(completed_engine[64] == 0, $sformatf("tag 64 ran on engine %0d", completed_engine[64]));
    for (int t = 61; t <= 63; t++) wait_for(t);
    read_latency[0]    = 20;
    read_latency[1]    = 20;
    confirm_latency[0] = 30;
    wait_idle();
  endtask

  task automatic case_write_order();
    $display("case: write responses out of order between channels");
    write_latency[0] = 400;
    write_latency[1] = 3;
    build(70, 0, script_word(2, 8, 2, 4, 0));
    expect_result(70, ST_SUCCESS, 1); post();
    build(71, 0, script_word(0, 6, 1, 16, 0));
    expect_result(71, ST_SUCCESS, 1); post();
    wait_for(70);
    wait_for(71);
    write_latency[0] = 20;
    write_latency[1] = 20;

    // held responses leave both channels in the same cycles, so they collide
    response_hold = 1'b1;
    build(73, 0, script_word(0, 8, 1, 1, 0));
    expect_result(73, ST_SUCCESS, 1); post();
    settle(300);
    check(engine_busy[0] && completions[73] == 0, "request completed with its write responses held");
    response_hold = 1'b0;
    wait_for(73);

    // a write error ends its request only
    write_error_engine[1] = 0;
    build(72, 0, script_word(1, 6, 1, 2, 0));
    expect_result(72, ST_MEMORY_ERROR, 1); post();
    wait_for(72);
    wait_idle();
  endtask

  task automatic case_link_down();
    $display("case: link down mid-request with no open message");
    read_latency[0] = 2000;
    read_latency[1] = 2000;
    build(80, 1, script_word(8, 4, 4, 2, 0));
    expect_result(80, ST_LINK_DOWN, 1); post();
    build(81, 0, script_word(4, 4, 4, 2, 0));
    expect_result(81, ST_SUCCESS, 1); post();
    build(82, 2, script_word(4, 4, 4, 2, 0));
    expect_result(82, ST_SUCCESS, 1); post();
    settle(300);
    check(engine_busy[0] && messages_seen[0] == 0, "request on port 0 not running as planned");
    link_up[0] <= 1'b0;
    settle(40);
    link_up[0] <= 1'b1;
    wait_for(80);
    wait_for(81);
    wait_for(82);
    check(messages_seen[0] == 0, "aborted request still sent messages");
    read_latency[0] = 20;
    read_latency[1] = 20;

    // confirmation statuses map onto completion codes
    confirm_status[0] = 2;
    build(83, 1, script_word(1, 2, 1, 2, 0));
    expect_result(83, ST_MESSAGE_FAILED, 1); post();
    wait_for(83);
    confirm_status[0] = 3;
    build(84, 1, script_word(1, 2, 1, 2, 0));
    expect_result(84, ST_MESSAGE_FAILED, 1); post();
    wait_for(84);
    confirm_status[0] = 4;
    build(85, 1, script_word(1, 2, 1, 2, 0));
    expect_result(85, ST_REMOTE_MEMORY_ERROR, 1); post();
    wait_for(85);
    confirm_status[0] = 0;

    // the link drops while messages are open
    confirm_latency[1] = 400;
    build(86, 2, script_word(1, 3, 1, 4, 0));
    expect_result(86, ST_LINK_DOWN, 1); post();
    settle(350);
    link_up[1] <= 1'b0;
    settle(5);
    link_up[1] <= 1'b1;
    wait_for(86);
    confirm_latency[1] = 30;
    wait_idle();
  endtask

  task automatic case_request_queue_full();
    $display("case: request queue full");
    channel_hold[0] = 1'b1;
    channel_hold[1] = 1'b1;
    for (int t = 90; t < 102; t++) begin
      build(t, 0, script_word(2, 2, 2, 2, 0));
      expect_result(t, ST_SUCCESS, 1);
      post();
      if (t == 93) begin
        settle(20);
        check(engine_busy == 4'hF, "four engines not busy");
      end
    end
    settle(10);
    check(req_free == 4'd0, $sformatf("req_free %0d, expected 0", req_free));
    build(102, 0, script_word(1, 1, 1, 1, 0)); post();
    build(103, 0, script_word(1, 1, 1, 1, 0)); post();
    settle(10);
    check(desc_rejected_count == 16'd2, $sformatf("desc_rejected_count %0d, expected 2", desc_rejected_count));
    channel_hold[0] = 1'b0;
    channel_hold[1] = 1'b0;
    for (int t = 90; t < 102; t++) wait_for(t);
    wait_idle();
    check(completions[102] == 0 && completions[103] == 0, "a dropped descriptor completed");
    check(req_free == 4'd8, "slots not all free");
  endtask

  task automatic case_completion_queue_full();
    logic [15:0] head_sequence;
    $display("case: completion queue full and a wrong acknowledgement");
    auto_ack = 1'b0;
    plain = script_word(1, 1, 1, 1, 0);
    for (int t = 110; t < 126; t++) begin
      build(t, 0, plain); descriptor[0][20:18] = 3'd0;
      expect_result(t, ST_BAD_M, 0); post();
    end
    build(126, 0, plain);
    expect_result(126, ST_SUCCESS, 1); post();
    build(127, 0, plain); descriptor[0][17:12] = 6'd0;
    expect_result(127, ST_BAD_K, 0); post();
    settle(400);
    check(cpl_count == 5'd16, $sformatf("cpl_count %0d, expected 16", cpl_count));
    check(engine_busy[0] && dut.engine_idle[0], "engine 0 not waiting for room");

    // a wrong sequence number is ignored
    cpl_word_index <= 6'd1;
    settle(2);
    head_sequence = cpl_word[15:0];
    acknowledge(head_sequence + 16'd5);
    settle(5);
    check(cpl_count == 5'd16, "wrong acknowledgement removed a record");
    acknowledge(head_sequence - 16'd1);
    settle(5);
    check(cpl_count == 5'd16, "stale acknowledgement removed a record");

    auto_ack = 1'b1;
    for (int t = 110; t < 128; t++) wait_for(t);
    wait_idle();
  endtask

  task automatic case_ecc();
    int corrected_before;
    $display("case: ECC inject decode and errors");
    corrected_before = int'(ecc_corrected_count);
    read_latency[0] = 600;
    read_latency[1] = 600;

    // arm engines 1 and 2 while they are idle
    ecc_inject     <= 6'b10_00_01;
    ecc_inject_arm <= 1'b1;
    @(posedge clk);
    ecc_inject     <= 6'b01_00_10;
    @(posedge clk);
    ecc_inject_arm <= 1'b0;
    ecc_inject     <= '0;

    build(130, 0, script_word(2, 1, 1, 1, 0));
    expect_result(130, ST_SUCCESS, 1); post();
    build(131, 0, script_word(2, 1, 1, 1, 0));
    expect_result(131, ST_ECC_ERROR, 1); post();
    build(132, 0, script_word(2, 1, 1, 1, 0));
    expect_result(132, ST_SUCCESS, 1); post();
    build(133, 0, script_word(4, 1, 1, 1, 1));
    expect_result(133, ST_ECC_ERROR, 1); post();
    for (int t = 130; t <= 133; t++) wait_for(t);
    check(int'(ecc_corrected_count) == corrected_before + 1,
          $sformatf("ecc_corrected_count %0d, expected %0d", ecc_corrected_count, corrected_before + 1));
    read_latency[0] = 20;
    read_latency[1] = 20;
    wait_idle();
  endtask


  // a descriptor of its own shape: words 0 to last, a one-cycle gap before word gap_at
  task automatic post_shaped(int last, int gap_at = -1);
    for (int w = 0; w <= last; w++) begin
      if (w == gap_at) begin
        desc_valid <= 1'b0;
        @(posedge clk);
      end
      desc_valid <= 1'b1;
      desc_data  <= w < DESC_WORDS ? descriptor[w] : 32'hDEAD_BEEF;
      desc_last  <= w == last;
      @(posedge clk);
      while (!desc_ready) @(posedge clk);
    end
    desc_valid <= 1'b0;
    desc_last  <= 1'b0;
  endtask

  task automatic case_boundary_rules();
    $display("case: descriptor framing, acknowledgement timing and queue meetings");
    plain = script_word(1, 1, 1, 1, 0);

    // gaps between words, descriptors that end early or late, then a normal one
    build(160, 0, plain); expect_result(160, ST_SUCCESS, 1); post_shaped(193, 100);
    build(161, 0, plain); expect_result(161, ST_SUCCESS, 1); post_shaped(163);
    build(162, 0, plain); expect_result(162, ST_BAD_OUTPUT_LIST, 0); post_shaped(150);
    build(163, 0, plain); expect_result(163, ST_SUCCESS, 1); post_shaped(199);
    build(164, 0, plain); expect_result(164, ST_SUCCESS, 1); post();
    for (int t = 160; t <= 164; t++) wait_for(t);

    // confirmation statuses the ports never send
    for (int value = 5; value <= 7; value++) begin
      confirm_status[0] = value;
      build(160 + value, 1, script_word(1, 2, 1, 2, 0));
      expect_result(160 + value, ST_MESSAGE_FAILED, 1); post();
      wait_for(160 + value);
    end
    confirm_status[0] = 0;
    wait_idle();

    // An acknowledgement of a record still being written is ignored, up to and
    // including the cycle in which cpl_count rises.
    auto_ack  = 1'b0;
    ack_watch = 1'b1;
    cpl_word_index <= 6'd1;
    build(170, 0, plain); descriptor[0][17:12] = 6'd0;
    expect_result(170, ST_BAD_K, 0); post();
    while (!dut.completion_queue.writing) @(posedge clk);
    cpl_ack_sequence <= 16'(next_sequence);
    cpl_ack_valid    <= 1'b1;
    while (cpl_count == '0) @(posedge clk);
    cpl_ack_sequence <= 16'(next_sequence) + 16'd100;
    cpl_ack_valid    <= 1'b0;
    settle(5);
    check(cpl_count == 5'd1 && removals == 0 && rise_acks == 1 && early_acks >= CPL_WORDS,
          $sformatf("acknowledgements of a record being written: cpl_count %0d, %0d taken, %0d in the rising cycle, %0d removed",
                    cpl_count, early_acks, rise_acks, removals));
    check(rise_checks == 1, "new record timing not checked");

    // after an acknowledgement, cpl_count moves at once and cpl_word a cycle later
    build(171, 0, plain); descriptor[0][17:12] = 6'd0;
    expect_result(171, ST_BAD_K, 0); post();
    while (cpl_count != 5'd2) @(posedge clk);
    settle(2);
    auto_ack = 1'b1;
    wait_for(170);
    wait_for(171);
    settle(10);
    ack_watch = 1'b0;
    check(ack_checks == 2, $sformatf("%0d acknowledgement timings checked, expected 2", ack_checks));
    wait_idle();

    // A rejected head on a full completion queue holds the good request behind it, and
    // takes the room in the cycle after the acknowledgement that makes it.
    auto_ack = 1'b0;
    for (int t = 172; t < 188; t++) begin
      build(t, 0, plain); descriptor[0][20:18] = 3'd0;
      expect_result(t, ST_BAD_M, 0); post();
    end
    build(188, 0, plain); descriptor[0][17:12] = 6'd0;
    expect_result(188, ST_BAD_K, 0); post();
    build(189, 0, plain); expect_result(189, ST_SUCCESS, 1); post();
    settle(400);
    check(cpl_count == 5'd16 && engine_busy == 4'd0,
          $sformatf("good request dispatched past a waiting rejected head (cpl_count %0d, engines %b)",
                    cpl_count, engine_busy));
    room_watch = 1'b1;
    auto_ack   = 1'b1;
    for (int t = 172; t < 190; t++) wait_for(t);
    room_watch = 1'b0;
    check(room_checks > 0, "no acknowledgement made room for a waiting record");
    wait_idle();

    // a short descriptor dropped by a full queue is framed by its desc_last
    channel_hold[0] = 1'b1;
    channel_hold[1] = 1'b1;
    for (int t = 190; t < 202; t++) begin
      build(t, 0, script_word(2, 2, 2, 2, 0));
      expect_result(t, ST_SUCCESS, 1);
      post();
    end
    settle(10);
    build(202, 0, plain); post_shaped(10);
    settle(10);
    channel_hold[0] = 1'b0;
    channel_hold[1] = 1'b0;
    for (int t = 190; t < 202; t++) wait_for(t);
    build(203, 0, plain); expect_result(203, ST_SUCCESS, 1); post();
    wait_for(203);
    check(completions[202] == 0, "a dropped descriptor completed");
    check(first_word_checks > 0, "no first descriptor word was checked");
    check(slot_returns > 0, "no slot came back");
    check(dispatch_checks > 0, "no dispatch was checked");

    // err on the last beat of a burst alone still ends the request
    read_error_last_beat = 1'b1;
    read_error_engine[0] = 0;
    build(204, 0, script_word(2, 1, 4, 1, 0));
    expect_result(204, ST_MEMORY_ERROR, 1); post();
    wait_for(204);
    read_error_last_beat = 1'b0;
    wait_idle();
  endtask

  task automatic case_checksum_lone();
    $display("case: checksum readout of lone requests and of requests that failed");
    plain = script_word(1, 1, 1, 1, 0);

    // k = 32 with nothing queued behind it, then a middle k and k = 1
    build(210, 0, plain, 32'h0010_0000, 32'h0200_0000, 32, 1);
    expect_result(210, ST_SUCCESS, 1); post();
    wait_for(210);
    build(211, 0, plain, 32'h0020_0000, 32'h0210_0000, 13, 2);
    expect_result(211, ST_SUCCESS, 1); post();
    wait_for(211);
    build(212, 0, plain, 32'h0030_0000, 32'h0220_0000, 1, 4);
    expect_result(212, ST_SUCCESS, 1); post();
    wait_for(212);

    // errors while running, and a check failed at dispatch, all with k = 32
    build(213, 0, script_word(4, 1, 1, 1, 1), 32'h0010_0000, 32'h0200_0000, 32, 1);
    expect_result(213, ST_ECC_ERROR, 1); post();
    wait_for(213);
    read_error_engine[0] = 0;
    build(214, 0, script_word(2, 1, 1, 1, 0), 32'h0010_0000, 32'h0200_0000, 32, 2);
    expect_result(214, ST_MEMORY_ERROR, 1); post();
    wait_for(214);
    build(215, 0, plain, 32'h0010_0000, 32'h0200_0000, 32, 1); descriptor[0][20:18] = 3'd0;
    expect_result(215, ST_BAD_M, 0); post();
    wait_for(215);
    wait_idle();
  endtask

  // The engine model holds all four requests just before idle, so all four are ready
  // to complete in one cycle. They are released while a rejected request is being
  // posted, so its record waits behind the four.
  task automatic case_checksum_same_cycle();
    int      k [4] = '{32, 5, 1, 20};
    event_t  first;
    event_t  current;
    $display("case: four engines ready to complete in one cycle and a rejected request behind them");
    plain = script_word(1, 1, 1, 1, 0);
    finish_hold = 1'b1;
    for (int e = 0; e < 4; e++) begin
      build(220 + e, 0, plain, 32'h0010_0000 + 32'(e) * 32'h10_0000, 32'h0200_0000 + 32'(e) * 32'h1_0000, k[e], 1);
      expect_result(220 + e, ST_SUCCESS, 1); post();
    end
    settle(600);
    check(engine_busy == 4'hF && dut.completion_unit.may_complete == '0 && completions[223] == 0,
          "engines not held before their completion");
    all_ready_cycles = 0;

    build(224, 0, plain); descriptor[0][20:18] = 3'd0;
    expect_result(224, ST_BAD_M, 0);
    fork
      begin
        while (dut.request_queue.post_index != 8'd170) @(posedge clk);
        finish_hold = 1'b0;
      end
    join_none
    post();
    for (int t = 220; t <= 224; t++) wait_for(t);
    check(all_ready_cycles == 1, $sformatf("the four engines were ready together in %0d cycles, expected 1",
                                           all_ready_cycles));

    first = accept_of(220);
    for (int i = 0; i < 5; i++) begin
      current = accept_of(220 + i);
      check(current.cycle == first.cycle + 38 * i && current.engine == (i < 4 ? i : 0) && current.ran == (i < 4),
            $sformatf("tag %0d accepted %0d cycles after tag 220 from engine %0d, ran %0d", 220 + i,
                      current.cycle - first.cycle, current.engine, current.ran));
    end
    wait_idle();
  endtask

  // A request waiting for an engine takes engine 0 as soon as its record is accepted in
  // cycle A. Dispatch sees the engine free in A + 1, so claim_valid is seen in A + 2, and
  // the descriptor load runs while engine 0's checksums are still being read out.
  task automatic case_checksum_next_claim();
    int      k [4] = '{3, 32, 2, 9};
    int      loads_before;
    event_t  retired;
    event_t  claimed;
    $display("case: next claim of an engine during its readout");
    plain = script_word(1, 1, 1, 1, 0);
    finish_hold = 1'b1;
    for (int e = 0; e < 4; e++) begin
      build(230 + e, 0, plain, 32'h0010_0000 + 32'(e) * 32'h10_0000, 32'h0200_0000 + 32'(e) * 32'h1_0000, k[e], 1);
      expect_result(230 + e, ST_SUCCESS, 1); post();
    end
    settle(600);
    build(234, 0, script_word(2, 2, 2, 2, 0), 32'h0050_0000, 32'h0230_0000, 17, 1);
    expect_result(234, ST_SUCCESS, 1); post();
    settle(10);
    check(dut.request_queue.head_ready && engine_busy == 4'hF, "request not waiting for an engine");
    loads_before = loads_during_readout;
    finish_hold = 1'b0;
    for (int t = 230; t <= 234; t++) wait_for(t);

    retired = accept_of(230);
    claimed = claim_of(234);
    check(retired.engine == 0 && claimed.engine == 0 && claimed.cycle == retired.cycle + 2,
          $sformatf("tag 234 claimed engine %0d %0d cycles after engine %0d's record was accepted",
                    claimed.engine, claimed.cycle - retired.cycle, retired.engine));
    check(loads_during_readout - loads_before >= 30,
          $sformatf("%0d descriptor words loaded during the readout of the same engine",
                    loads_during_readout - loads_before));
    wait_idle();
  endtask

  // counterexamples of the lifecycle and completion models
  task automatic drop_after_confirmations(int port, int count, int offset);
    int seen = 0;
    while (seen < count) begin
      @(posedge clk);
      if (msg_conf_valid[port]) seen++;
    end
    repeat (offset - 1) @(posedge clk);
    link_up[port] <= 1'b0;
    @(posedge clk);
    link_up[port] <= 1'b1;
  endtask

  task automatic case_model_scenarios();
    $display("case: model counterexamples");

    // a peer request may not complete before its last confirmation
    confirm_latency[0] = 500;
    build(140, 1, script_word(1, 2, 1, 2, 0));
    expect_result(140, ST_SUCCESS, 1); post();
    settle(450);
    check(completions[140] == 0 && engine_busy[0], "peer request completed before its confirmations");
    wait_for(140);
    confirm_latency[0] = 30;

    // memory error on the last read, just before scatter would start a write
    read_error_engine[1] = 0;
    build(141, 0, script_word(2, 4, 1, 1, 0));
    expect_result(141, ST_MEMORY_ERROR, 1); post();
    wait_for(141);

    // The link drops for one cycle soon after the last confirmation. At three
    // cycles the count has just reached zero and the drop meets the completion
    // check itself, and the request must still end with LINK_DOWN.
    for (int offset = 1; offset <= 3; offset++) begin
      build(141 + offset, 1, script_word(1, 2, 1, 1, 0));
      expect_result(141 + offset, ST_LINK_DOWN, 1); post();
      drop_after_confirmations(0, 2, offset);
      wait_for(141 + offset);
    end

    // the last write starts after every earlier write was answered
    channel_hold[1] = 1'b1;
    build(150, 0, script_word(0, 2, 1, 1, 0));
    expect_result(150, ST_SUCCESS, 1); post();
    settle(400);
    check(completions[150] == 0, "request completed before its last write started");
    channel_hold[1] = 1'b0;
    wait_for(150);

    // responses of one engine answer while its next burst starts
    write_latency[0] = 2;
    write_latency[1] = 3;
    build(151, 0, script_word(0, 12, 1, 1, 0));
    expect_result(151, ST_SUCCESS, 1); post();
    wait_for(151);
    write_latency[0] = 20;
    write_latency[1] = 20;
    wait_idle();
  endtask

`include "tb_subsys_reset_readout.svh"

  initial begin
    desc_valid     = 1'b0;
    desc_data      = '0;
    desc_last      = 1'b0;
    link_up        = 2'b11;
    ecc_inject     = '0;
    ecc_inject_arm = 1'b0;
    hk_tick        = 1'b0;
    cycle          = 0;
    passed         = 0;
    failed         = 0;
    next_sequence  = 0;

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    check(req_free == 4'd8 && cpl_count == 5'd0 && engine_busy == 4'd0, "state after reset");

    case_good();
    case_bad();
    case_order();
    case_read_error();
    case_write_order();
    case_link_down();
    case_request_queue_full();
    case_completion_queue_full();
    case_ecc();
    case_model_scenarios();
    case_edge_back_pressure();
    case_boundary_rules();
    case_checksum_lone();
    case_checksum_same_cycle();
    case_checksum_next_claim();
    case_reset_readout();

    for (int t = 0; t < 256; t++)
      if (completions[t] > 1) check(1'b0, $sformatf("tag %0d completed %0d times", t, completions[t]));
    check(read_queue_pushes > 0, "no read beat waited in the channel 1 queue");
    check(response_queue_pushes > 0, "no write response waited in the channel 1 queue");
    check(start_meets_response > 0, "no write start met a write response of its engine");
    check(channel_waits > 0 && port_waits > 0, "no beat waited at a channel or port edge buffer");
    check(burst_pauses.sum() > 0, "no started burst waited at an engine edge buffer");
    $display("edge buffer waits: %0d channel cycles, %0d port cycles, %0d engine burst pauses",
             channel_waits, port_waits, burst_pauses.sum());
    $display("channel 1 queue use: %0d read beats, %0d write responses, %0d starts with a response",
             read_queue_pushes, response_queue_pushes, start_meets_response);
    check(readout_errors == 0, $sformatf("%0d cycles with a wrong checksum index register", readout_errors));
    check(schedule_errors == 0, $sformatf("%0d cycles off the record write schedule", schedule_errors));
    check(spacing_errors == 0, $sformatf("%0d records accepted less than 38 cycles apart", spacing_errors));
    check(back_to_back >= 8, $sformatf("%0d records accepted exactly 38 cycles apart, expected 8 or more", back_to_back));
    check(checksum_records[1] > 0 && checksum_records[32] > 0,
          $sformatf("successful records with k = 1: %0d, k = 32: %0d", checksum_records[1], checksum_records[32]));
    check(failed_readouts > 0, "no readout of a record that ran and failed");
    $display("checksum readouts: %0d (%0d of failed records), records 38 cycles apart: %0d, engine reads: %0d %0d %0d %0d",
             readouts, failed_readouts, back_to_back, checksum_reads[0], checksum_reads[1], checksum_reads[2],
             checksum_reads[3]);
    check(checksum_reads.sum() == 32 * readouts,
          $sformatf("%0d checksum reads at the engines for %0d readouts", checksum_reads.sum(), readouts));
    check(dut.completion_unit.assertion_failures == 0 && dut.return_router.assertion_failures == 0
          && dut.completion_queue.assertion_failures == 0 && dut.assertion_failures == 0,
          "assertions failed in the design");
    check(model_errors == 0, $sformatf("%0d errors seen by the models", model_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "subsystem testbench failed");
    $finish;
  end

  // overall limit
  initial begin
    #20ms;
    $display("time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "subsystem testbench timed out");
  end

endmodule
