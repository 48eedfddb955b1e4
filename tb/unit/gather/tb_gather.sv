// Gather unit testbench against a behavioral two-channel host memory
`timescale 1ns/1ps
module tb_gather;

  logic clk = 1'b0;
  always #10 clk = ~clk;

  logic         rst;
  logic         load_valid;
  logic [7:0]   load_index;
  logic [31:0]  load_word;
  logic         load_start;
  logic         abort;
  logic         rd_req_valid, rd_req_ready;
  logic [22:0]  rd_req_addr;
  logic [3:0]   rd_req_beats, rd_req_tag;
  logic         rd_valid;
  logic [127:0] rd_data;
  logic [3:0]   rd_tag;
  logic         rd_last, rd_err;
  logic         lane_valid, lane_ready;
  logic [127:0] lane_data;
  logic [4:0]   lane_source;
  logic [7:0]   lane_index;
  logic [1:0]   lane_segment;
  logic         lane_first, lane_last;
  logic         checksum_read;
  logic [4:0]   checksum_index;
  logic [31:0]  checksum_word;
  logic         ev_rd_issue, busy;

  gdg_gather dut (
    .clk (clk), .rst (rst), .enable (1'b1),
    .load_valid (load_valid), .load_index (load_index), .load_word (load_word),
    .load_start (load_start), .abort (abort),
    .rd_req_valid (rd_req_valid), .rd_req_ready (rd_req_ready), .rd_req_addr (rd_req_addr),
    .rd_req_beats (rd_req_beats), .rd_req_tag (rd_req_tag),
    .rd_valid (rd_valid), .rd_data (rd_data), .rd_tag (rd_tag), .rd_last (rd_last), .rd_err (rd_err),
    .lane_valid (lane_valid), .lane_ready (lane_ready), .lane_data (lane_data),
    .lane_source (lane_source), .lane_index (lane_index), .lane_segment (lane_segment),
    .lane_first (lane_first), .lane_last (lane_last),
    .checksum_read (checksum_read), .checksum_index (checksum_index), .checksum_word (checksum_word),
    .ev_rd_issue (ev_rd_issue), .busy (busy)
  );

  // host memory contents are a hash of the byte address
  function automatic logic [7:0] memory_byte(input int unsigned address);
    int unsigned x;
    x = address * 32'h9E3779B1;
    x = x ^ (x >> 15);
    return x[7:0] ^ x[23:16];
  endfunction

  // Checksum reference, one 32-bit word per Horner step (h = x h + w mod P). The
  // polynomial can be changed with +reference_polynomial=HEX to see the known answers fail.
  logic [31:0] polynomial = 32'h0008_0087;

  function automatic logic [31:0] checksum_step(input logic [31:0] state, input logic [31:0] word);
    return {state[30:0], 1'b0} ^ (state[31] ? polynomial : 32'd0) ^ word;
  endfunction

  // request under test
  int          source_count;
  int          element_count;
  int unsigned element_address [64];
  int unsigned element_length [64];
  int unsigned stream_address [];

  // memory model settings
  int ready_percent, lane_percent, latency_min, latency_max, error_percent;
  bit interleave;

  typedef struct {
    int unsigned tag;
    int unsigned beat_address;
    int unsigned beats;
    longint      due;
    bit          error;
  } burst_t;

  burst_t channel_queue [2][$];
  int     channel_beat [2];
  bit     tag_busy [8];
  longint cycle;
  int     failures;
  int     lanes_seen;
  int     requests_seen;
  int     requests_after_abort;
  bit     abort_seen;
  bit     lane_after_abort;
  bit     held_valid;
  logic [30:0] held_request;
  int     exp_segment, exp_source, exp_index;
  int     lanes_wanted;
  int     abort_cycles;
  real    min_rate;

  // checksum model
  logic [31:0] reference [32];
  logic [31:0] running [32];
  logic [31:0] row_value [32];
  bit          row_known [32];
  logic [31:0] finished_reference [32];
  int          finished_count;
  int          reference_checks, row_checks;
  int          bad_readout;

  task automatic fail(input string text);
    if (failures < 20) $display("  error at cycle %0d: %s", cycle, text);
    failures++;
  endtask

  // request acceptance
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (held_valid && (!rd_req_valid || {rd_req_addr, rd_req_beats, rd_req_tag} != held_request))
        fail("read request changed while waiting");
      held_valid   <= rd_req_valid && !rd_req_ready;
      held_request <= {rd_req_addr, rd_req_beats, rd_req_tag};

      if (rd_req_valid && rd_req_ready) begin
        burst_t b;
        int unsigned first_beat;
        requests_seen++;
        if (abort_seen && !held_valid) requests_after_abort++;
        if (rd_req_tag > 7) fail("read tag above 7");
        else if (tag_busy[rd_req_tag]) fail($sformatf("tag %0d reused before its return", rd_req_tag));
        else tag_busy[rd_req_tag] = 1'b1;
        first_beat = rd_req_addr;
        if ((first_beat % 16) + rd_req_beats > 15) fail("read crosses a 256-byte block");
        if (!ev_rd_issue) fail("ev_rd_issue missing");
        b.tag          = rd_req_tag;
        b.beat_address = first_beat;
        b.beats        = rd_req_beats + 1;
        b.due          = cycle + latency_min + $urandom % (latency_max - latency_min + 1);
        b.error        = ($urandom % 100) < error_percent;
        channel_queue[rd_req_addr[6]].push_back(b);
      end else if (ev_rd_issue) fail("ev_rd_issue without a request");
    end else held_valid <= 1'b0;
    rd_req_ready <= ($urandom % 100) < ready_percent;
  end

  // returns, one beat a cycle, bursts of the two channels interleaved
  always @(posedge clk) begin
    int pick;
    bit ready0, ready1;
    rd_valid <= 1'b0;
    if (rst) begin
      // a reset loses every read in flight
      channel_queue[0].delete();
      channel_queue[1].delete();
      channel_beat[0] = 0;
      channel_beat[1] = 0;
      for (int t = 0; t < 8; t++) tag_busy[t] = 1'b0;
    end
    ready0 = channel_queue[0].size() != 0 && channel_queue[0][0].due <= cycle;
    ready1 = channel_queue[1].size() != 0 && channel_queue[1][0].due <= cycle;
    pick = -1;
    if (ready0 && ready1) begin
      if (!interleave && channel_beat[0] != 0) pick = 0;
      else if (!interleave && channel_beat[1] != 0) pick = 1;
      else pick = $urandom % 2;
    end else if (ready0) pick = 0;
    else if (ready1) pick = 1;
    if (pick >= 0) begin
      burst_t b;
      logic [127:0] data;
      b = channel_queue[pick][0];
      for (int j = 0; j < 16; j++)
        data[8*j +: 8] = b.error ? 8'($urandom) : memory_byte((b.beat_address + channel_beat[pick]) * 16 + j);
      rd_valid <= 1'b1;
      rd_data  <= data;
      rd_tag   <= 4'(b.tag);
      rd_err   <= b.error;
      rd_last  <= channel_beat[pick] == b.beats - 1;
      if (channel_beat[pick] == b.beats - 1) begin
        tag_busy[b.tag] = 1'b0;
        channel_beat[pick] = 0;
        void'(channel_queue[pick].pop_front());
      end else channel_beat[pick]++;
    end
  end

  // Consumer ready. With a gap list, ready is held low for exactly the listed number of
  // cycles after lane 255 of every source and forced high in the cycle after. A gap of 0
  // keeps ready high until lane 0 is taken, which shows the gather's own shortest switch.
  // A stall at lane 223 lets the reorder buffer fill so that lane 0 is usually there.
  int     gap_list [$];
  bit     gaps_required;
  int     gap_next;
  int     stall_left;
  int     gap_requested;
  bit     switch_pending;
  longint switch_cycle;
  int     switch_total, switch_on_time;
  int     shortest_switch;
  bit     gap_on_time [int];

  always @(posedge clk) begin
    bit take;
    take = !rst && lane_valid && lane_ready;

    if (take && lane_index == 8'd0 && switch_pending) begin
      switch_total++;
      if (gap_requested == 0 && (shortest_switch < 0 || cycle - switch_cycle - 1 < shortest_switch))
        shortest_switch = int'(cycle - switch_cycle - 1);
      if (cycle - switch_cycle - 1 == gap_requested) begin
        switch_on_time++;
        gap_on_time[gap_requested] = 1'b1;
      end
      switch_pending = 1'b0;
    end

    if (gap_list.size() == 0) begin
      lane_ready <= ($urandom % 100) < lane_percent;
    end else if (take && lane_index == 8'd255) begin
      gap_requested = gap_list[gap_next % gap_list.size()];
      gap_next++;
      switch_pending = 1'b1;
      switch_cycle   = cycle;
      stall_left     = gap_requested;
      lane_ready    <= gap_requested == 0;
    end else if (stall_left > 0) begin
      stall_left--;
      lane_ready <= stall_left == 0;
    end else if (switch_pending && gap_requested == 0) begin
      lane_ready <= 1'b1;
    end else if (take && lane_index == 8'd223) begin
      stall_left = 32;
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= ($urandom % 100) < lane_percent;
    end
  end

  // lane check and checksum model
  always @(posedge clk) begin
    abort_cycles <= abort ? abort_cycles + 1 : 0;
    if (!rst && lane_valid && abort_cycles >= 2) lane_after_abort <= 1'b1;
    if (!rst && lane_valid && lane_ready) begin
      int bad;
      logic [31:0] state;
      lanes_seen++;
      if (lane_segment != exp_segment || lane_source != exp_source || lane_index != exp_index)
        fail($sformatf("lane label %0d/%0d/%0d, expected %0d/%0d/%0d", lane_segment, lane_source,
                       lane_index, exp_segment, exp_source, exp_index));
      if (lane_first != (exp_source == 0) || lane_last != (exp_source == source_count - 1))
        fail("lane first or last flag wrong");
      bad = 0;
      for (int j = 0; j < 16; j++) begin
        int unsigned position;
        position = 16384 * exp_source + 4096 * exp_segment + 16 * exp_index + j;
        if (lane_data[8*j +: 8] !== memory_byte(stream_address[position])) bad++;
      end
      if (bad != 0 && error_percent == 0)
        fail($sformatf("%0d bad bytes in lane %0d of source %0d segment %0d", bad, exp_index,
                       exp_source, exp_segment));

      // the saved state of a source follows the lanes delivered, also after a bad beat
      state = (exp_segment == 0 && exp_index == 0) ? 32'd0 : running[exp_source];
      for (int w = 0; w < 4; w++) state = checksum_step(state, lane_data[32*w +: 32]);
      running[exp_source] = state;
      if (exp_index == 255) begin
        row_value[exp_source] = state;
        row_known[exp_source] = 1'b1;
      end

      exp_index++;
      if (exp_index == 256) begin
        exp_index = 0;
        exp_source++;
        if (exp_source == source_count) begin
          exp_source = 0;
          exp_segment++;
        end
      end
    end
  end

  // Checksum readout. Row 128 + i is read at the end of a cycle with checksum_read set
  // and its word is checked in the next one. Rows below the finished request's k must
  // hold the reference, and every other row the last state saved in it.
  logic        read_previous;
  logic [4:0]  index_previous;
  logic [31:0] held_word;
  bit          holding;

  always @(posedge clk) begin
    if (rst) begin
      read_previous <= 1'b0;
      holding = 1'b0;
    end else begin
      if (checksum_read && (busy || load_start) && bad_readout == 0)
        fail("testbench read a checksum while the gather was busy or at load_start");
      if (read_previous) begin
        if (index_previous < finished_count) begin
          reference_checks++;
          if (checksum_word !== finished_reference[index_previous])
            fail($sformatf("checksum of source %0d read 0x%08h, reference 0x%08h", index_previous,
                           checksum_word, finished_reference[index_previous]));
        end else if (row_known[index_previous]) begin
          row_checks++;
          if (checksum_word !== row_value[index_previous])
            fail($sformatf("checksum row %0d read 0x%08h, last state saved 0x%08h", index_previous,
                           checksum_word, row_value[index_previous]));
        end
        held_word = checksum_word;
        holding   = 1'b1;
      end else if (holding && checksum_word !== held_word) begin
        fail($sformatf("checksum word changed to 0x%08h without a read", checksum_word));
        holding = 1'b0;
      end
      if (load_start) holding = 1'b0;
      read_previous  <= checksum_read;
      index_previous <= checksum_index;
    end
  end

  // Known answers of the specification's checksum examples, checked once before any case
  logic [7:0] known_strip [16384];

  task automatic check_reference();
    logic [31:0] expected [5];
    string       names [5];
    logic [31:0] state;
    int          wrong;
    expected = '{32'h0000_0000, 32'h0000_0001, 32'h0008_0087, 32'h21A6_1D6F, 32'hF489_5AA0};
    names    = '{"all bytes 0x00", "only byte 16,380 = 0x01", "only byte 16,379 = 0x80",
                 "all bytes 0xFF", "byte i = i mod 256"};
    wrong = 0;
    for (int c = 0; c < 5; c++) begin
      for (int b = 0; b < 16384; b++)
        case (c)
          0: known_strip[b] = 8'h00;
          1: known_strip[b] = b == 16380 ? 8'h01 : 8'h00;
          2: known_strip[b] = b == 16379 ? 8'h80 : 8'h00;
          3: known_strip[b] = 8'hFF;
          default: known_strip[b] = 8'(b);
        endcase
      state = 32'd0;
      for (int j = 0; j < 4096; j++)
        state = checksum_step(state, {known_strip[4*j+3], known_strip[4*j+2], known_strip[4*j+1],
                                      known_strip[4*j]});
      if (state !== expected[c]) begin
        $display("reference checksum of %s is 0x%08h, the specification gives 0x%08h", names[c],
                 state, expected[c]);
        wrong++;
      end
    end
    if (wrong != 0) $fatal(1, "checksum reference disagrees with %0d known answers", wrong);
    $display("checksum reference: 5 known answers match");
  endtask

  task automatic compute_reference(input int k);
    for (int s = 0; s < k; s++) begin
      logic [31:0] state;
      state = 32'd0;
      for (int j = 0; j < 4096; j++) begin
        logic [31:0] word;
        for (int b = 0; b < 4; b++) word[8*b +: 8] = memory_byte(stream_address[16384 * s + 4 * j + b]);
        state = checksum_step(state, word);
      end
      reference[s] = state;
    end
  endtask

  // source list generation
  localparam int RANDOM = 0, TINY = 1, ALIGNED = 2, LANE_OFFSETS = 3, LONG = 4, SINGLE = 5,
                 EVEN = 6, TINY_AT_STARTS = 7, CONGRUENT = 8;

  int unsigned cuts [$];
  bit          cut_seen [int unsigned];

  function automatic void add_cut(input int unsigned position);
    if (!cut_seen.exists(position)) begin
      cut_seen[position] = 1'b1;
      cuts.push_back(position);
    end
  endfunction

  task automatic make_list(input int k, input int style);
    int unsigned total, n, position, start;
    total = 16384 * k;
    cuts.delete();
    cut_seen.delete();
    case (style)
      RANDOM:       n = 1 + $urandom % 64;
      LANE_OFFSETS: n = 20 + $urandom % 20;
      LONG:         n = 2 + $urandom % 3;
      CONGRUENT:    n = 2 + $urandom % 24;
      SINGLE:       n = 1;
      ALIGNED:      n = k < 4 ? 4 * k : 64;
      default:      n = 64;
    endcase
    if (n > total) n = total;

    if (style == TINY) begin
      // a run of tiny elements, some of them a single byte
      position = $urandom % 4096;
      for (int e = 0; e < 40; e++) begin
        position += ($urandom % 3 == 0) ? 1 : 1 + $urandom % 23;
        add_cut(position);
      end
    end
    if (style == LANE_OFFSETS) begin
      // an element boundary at every byte offset of a lane
      for (int unsigned offset = 0; offset < 16; offset++) begin
        do position = 16 * ($urandom % (total / 16)) + offset;
        while (position == 0 || (position % 16384) == 0 || cut_seen.exists(position));
        add_cut(position);
      end
    end
    if (style == TINY_AT_STARTS) begin
      // tiny elements at the start of every segment of every strip
      for (int unsigned s = 0; s < k; s++)
        for (int unsigned p = 0; p < 4; p++) begin
          position = 16384 * s + 4096 * p;
          for (int c = 0; c < 63 / (4 * k); c++) begin
            position += 1 + $urandom % 7;
            add_cut(position);
          end
        end
    end

    if (style == ALIGNED || style == EVEN) begin
      for (int e = 1; e < n; e++) add_cut(e * (total / n));
    end else if (style != TINY_AT_STARTS) begin
      // one single-byte element and a strip boundary inside an element
      if (n >= 3 && style != LONG) begin
        do position = 1 + $urandom % (total - 2);
        while ((position % 16384) == 0 || ((position + 1) % 16384) == 0 ||
               (style == CONGRUENT && ((position % 4096) < 16 || ((position + 1) % 4096) < 16)));
        add_cut(position);
        add_cut(position + 1);
      end
      while (cuts.size() < n - 1) begin
        position = 1 + $urandom % (total - 1);
        if ((position % 16384) == 0) continue;
        if (style == CONGRUENT && (position % 4096) < 16) continue;
        add_cut(position);
      end
    end
    while (cuts.size() > 63) void'(cuts.pop_back());
    cuts.sort();
    cuts.push_back(total);
    element_count = cuts.size();

    start = 0;
    for (int e = 0; e < element_count; e++) begin
      element_length[e] = cuts[e] - start;
      start = cuts[e];
      if (style == ALIGNED) begin
        element_address[e] = ($urandom % 4096) * 16384 + 4096 * ($urandom % 2);
      end else if (style == LANE_OFFSETS) begin
        // every start alignment within a 16-byte line
        element_address[e] = 16 * ($urandom % ((32'h0800_0000 - element_length[e]) / 16)) + (5 * e + 3) % 16;
        if (element_address[e] + element_length[e] > 32'h0800_0000) element_address[e] -= 16;
      end else if (style == CONGRUENT) begin
        // Each byte's address equals its stream position modulo 16, so a lane that lies
        // inside one element comes from one beat. Only then can the gather take lane 0
        // of a source in the cycle after lane 255 of the one before.
        element_address[e] = 16 * ($urandom % ((32'h0800_0000 - element_length[e]) / 16)) + (start - element_length[e]) % 16;
        if (element_address[e] + element_length[e] > 32'h0800_0000) element_address[e] -= 16;
      end else begin
        element_address[e] = $urandom % (32'h0800_0000 - element_length[e]);
      end
    end
    stream_address = new[total];
    position = 0;
    for (int e = 0; e < element_count; e++)
      for (int unsigned b = 0; b < element_length[e]; b++) begin
        stream_address[position] = element_address[e] + b;
        position++;
      end
  endtask

  // request steps
  int     passed, failed;
  int     failures_before;
  longint start_cycle, cycles;

  task automatic prepare(input int k, input int style);
    failures_before = failures;
    source_count = k;
    make_list(k, style);
    compute_reference(k);
    exp_segment = 0; exp_source = 0; exp_index = 0;
    lanes_seen = 0; requests_seen = 0; requests_after_abort = 0;
    abort_seen = 0; lane_after_abort = 0;
    reference_checks = 0; row_checks = 0;
    switch_pending = 0; switch_total = 0; switch_on_time = 0; gap_next = 0; shortest_switch = -1;
    gap_on_time.delete();
    lanes_wanted = 4 * k * 256;
  endtask

  task automatic load_words(input int k);
    for (int w = 0; w < 194; w++) begin
      logic [31:0] word;
      word = $urandom;
      if (w == 0) word = {9'd0, 2'd0, 3'd4, 6'(k), 4'd1, 8'h5A};
      if (w == 1) word = {19'd0, 5'd1, 1'b0, 7'(element_count)};
      if (w >= 34 && w < 162) begin
        int e;
        e = (w - 34) / 2;
        if (e < element_count) word = (w % 2 == 0) ? element_address[e] : element_length[e];
      end
      load_valid <= 1'b1;
      load_index <= 8'(w);
      load_word  <= word;
      // This process runs ahead of the clocked blocks at an edge in Verilator, so the
      // driver sees the forced read at this edge and the read falls in the load_start cycle.
      if (w == 193 && bad_readout == 2) begin
        forced_read = 1'b1;
        bad_readout = 3;
      end
      @(posedge clk);
    end
    load_valid <= 1'b0;
  endtask

  task automatic start_request();
    finished_count = 0;
    load_start <= 1'b1;
    @(posedge clk);
    load_start <= 1'b0;
  endtask

  // Runs the request until busy falls, or until the reset when reset_after is set. A
  // reset is held for three cycles and the task returns in the cycle it ends, so the
  // next load starts in the first cycle after the reset.
  task automatic stream(input int abort_after, input int reset_after);
    longint timeout;
    start_cycle = cycle;
    timeout = start_cycle + 400 * lanes_wanted + 20000;
    if (!busy) fail("busy low after load_start");
    while (busy && cycle < timeout) begin
      if (abort_after >= 0 && lanes_seen >= abort_after && !abort_seen) begin
        abort <= 1'b1;
        abort_seen = 1;
      end
      if (bad_readout == 1 && lanes_seen >= 300) begin
        forced_read = 1'b1;
        bad_readout = 3;
      end
      if (reset_after >= 0 && lanes_seen >= reset_after) begin
        rst <= 1'b1;
        repeat (3) @(posedge clk);
        rst <= 1'b0;
        finished_count = 0;
        for (int i = 0; i < 32; i++) row_known[i] = 1'b0;
        cycles = cycle - start_cycle;
        return;
      end
      @(posedge clk);
    end
    cycles = cycle - start_cycle;
    abort <= 1'b0;
    if (busy) fail("busy never fell");
  endtask

  task automatic check_stream(input int abort_after);
    if (abort_after < 0 && lanes_seen != lanes_wanted)
      fail($sformatf("%0d lanes delivered, expected %0d", lanes_seen, lanes_wanted));
    if (abort_after >= 0) begin
      if (lanes_seen >= lanes_wanted) fail("abort came too late to test anything");
      if (requests_after_abort > 1) fail($sformatf("%0d reads sent after abort", requests_after_abort));
      if (lane_after_abort) fail("lane offered after abort");
    end
    if (real'(lanes_seen) / real'(cycles) < min_rate)
      fail($sformatf("rate below %0.2f lanes per cycle", min_rate));
    if (channel_queue[0].size() != 0 || channel_queue[1].size() != 0)
      fail("busy fell with reads outstanding");
    if (abort_after < 0 && lanes_seen == lanes_wanted) begin
      for (int s = 0; s < source_count; s++) finished_reference[s] = reference[s];
      finished_count = source_count;
    end
  endtask

  // Readout driver. Once armed it waits for busy to fall, then reads rows 0 to 31 one per
  // cycle, or in shuffled order with random pauses. With a delay of 0 the first read is
  // in the cycle after the first one with busy low. A forced read makes one read in the
  // next cycle whatever the gather does.
  int  readout_order [32];
  int  readout_position = 32;
  int  readout_pause;
  int  readout_delay;
  bit  readout_armed;
  bit  readout_shuffled;
  bit  forced_read;
  bit  busy_previous;

  always @(posedge clk) begin
    checksum_read <= 1'b0;
    busy_previous <= busy;
    if (readout_armed && busy_previous && !busy) begin
      readout_armed    = 1'b0;
      readout_position = 0;
      readout_pause    = readout_delay;
    end
    if (forced_read) begin
      checksum_read  <= 1'b1;
      checksum_index <= 5'd0;
      forced_read = 1'b0;
    end else if (readout_position < 32) begin
      if (readout_pause > 0) begin
        readout_pause--;
      end else begin
        checksum_read  <= 1'b1;
        checksum_index <= 5'(readout_order[readout_position]);
        readout_position++;
        readout_pause = (readout_shuffled && $urandom % 2 == 1) ? 1 + $urandom % 3 : 0;
      end
    end
  end

  task automatic arm_readout(input int delay, input bit shuffled);
    for (int i = 0; i < 32; i++) readout_order[i] = i;
    if (shuffled)
      for (int i = 31; i > 0; i--) begin
        int j, swap;
        j = $urandom % (i + 1);
        swap = readout_order[i]; readout_order[i] = readout_order[j]; readout_order[j] = swap;
      end
    readout_shuffled = shuffled;
    readout_delay    = delay;
    readout_armed    = 1'b1;
  endtask

  task automatic wait_readout();
    longint timeout;
    timeout = cycle + 500;
    while ((readout_armed || readout_position < 32) && cycle < timeout) @(posedge clk);
    if (readout_armed || readout_position < 32) begin
      fail("checksum readout did not finish");
      readout_armed = 1'b0;
      readout_position = 32;
    end
    repeat (2) @(posedge clk);
  endtask

  task automatic report(input string name, input int k);
    string gaps;
    if (finished_count != 0 && reference_checks != finished_count)
      fail($sformatf("%0d of %0d checksums compared with the reference", reference_checks, finished_count));
    gaps = "";
    if (gap_list.size() != 0) begin
      if (gaps_required)
        foreach (gap_list[g])
          if (!gap_on_time.exists(gap_list[g]))
            fail($sformatf("no source switch took lane 0 exactly %0d cycles after lane 255", gap_list[g]));
      gaps = $sformatf(" switches=%0d/%0d shortest=%0d", switch_on_time, switch_total, shortest_switch);
    end
    if (failures == failures_before) passed++; else failed++;
    $display("%-34s k=%2d elements=%2d lanes=%6d reads=%5d cycles=%7d lanes/cycle=%0.3f checksums=%0d+%0d%s %s",
             name, k, element_count, lanes_seen, requests_seen, cycles,
             real'(lanes_seen) / real'(cycles), reference_checks, row_checks, gaps,
             failures == failures_before ? "pass" : "FAIL");
    if (failures != failures_before && $test$plusargs("stop_at_first_failure"))
      $fatal(1, "stopped at the first failing case");
  endtask

  task automatic run_case(input string name, input int k, input int style, input int abort_after,
                          input int readout_delay = 0, input bit shuffled = 1'b0);
    prepare(k, style);
    load_words(k);
    start_request();
    arm_readout(readout_delay, shuffled);
    stream(abort_after, -1);
    check_stream(abort_after);
    wait_readout();
    repeat (5) @(posedge clk);
    report(name, k);
  endtask

  // Two requests back to back. The second is loaded from the first cycle with busy low,
  // while the first one's checksums are read out.
  task automatic run_back_to_back(input string name, input int k_first, input int k_second,
                                  input int readout_delay);
    int elements_first, elements_second;
    prepare(k_first, RANDOM);
    load_words(k_first);
    start_request();
    arm_readout(readout_delay, 1'b0);
    stream(-1, -1);
    check_stream(-1);
    elements_first = element_count;
    make_list(k_second, RANDOM);
    load_words(k_second);
    if (readout_armed || readout_position < 32) fail("readout still running at the end of the load");
    elements_second = element_count;
    element_count = elements_first;
    report({name, ", first"}, k_first);
    element_count = elements_second;

    failures_before = failures;
    source_count = k_second;
    compute_reference(k_second);
    exp_segment = 0; exp_source = 0; exp_index = 0;
    lanes_seen = 0; requests_seen = 0; reference_checks = 0; row_checks = 0;
    lanes_wanted = 4 * k_second * 256;
    start_request();
    arm_readout(0, 1'b0);
    stream(-1, -1);
    check_stream(-1);
    wait_readout();
    repeat (5) @(posedge clk);
    report({name, ", second"}, k_second);
  endtask

  // A reset mid-strip, then a request loaded from the first cycle after the reset
  task automatic run_reset(input string name, input int k_first, input int reset_after, input int k_second);
    prepare(k_first, RANDOM);
    load_words(k_first);
    start_request();
    stream(-1, reset_after);
    if (busy) fail("busy high after reset");
    report(name, k_first);
    prepare(k_second, RANDOM);
    load_words(k_second);
    start_request();
    arm_readout(0, 1'b0);
    stream(-1, -1);
    check_stream(-1);
    wait_readout();
    repeat (5) @(posedge clk);
    report("request after reset", k_second);
  endtask

  initial begin
    logic [31:0] override;
    rst = 1'b1;
    load_valid = 1'b0; load_start = 1'b0; abort = 1'b0;
    load_index = '0; load_word = '0;
    checksum_read = 1'b0; checksum_index = '0;
    rd_req_ready = 1'b0; lane_ready = 1'b0;
    rd_valid = 1'b0; rd_data = '0; rd_tag = '0; rd_last = 1'b0; rd_err = 1'b0;
    cycle = 0; failures = 0; passed = 0; failed = 0;
    held_valid = 0; channel_beat[0] = 0; channel_beat[1] = 0;
    ready_percent = 70; lane_percent = 80; latency_min = 20; latency_max = 150;
    error_percent = 0; interleave = 1; min_rate = 0.0; abort_cycles = 0;
    finished_count = 0; stall_left = 0; switch_pending = 0;
    readout_armed = 1'b0; forced_read = 1'b0;
    for (int i = 0; i < 32; i++) row_known[i] = 1'b0;
    if ($value$plusargs("reference_polynomial=%h", override)) polynomial = override;
    if (!$value$plusargs("bad_readout=%d", bad_readout)) bad_readout = 0;

    check_reference();
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    // Negative test of the RTL's readout assertion: a readout while the gather streams
    // (1) or in the cycle of load_start (2) must stop the run.
    if (bad_readout != 0) begin
      run_case("readout while busy", 2, RANDOM, -1);
      $display("bad readout was not flagged");
      $finish;
    end

    run_case("random list", 1, RANDOM, -1);
    run_case("random list", 8, RANDOM, -1);
    run_case("random list", 32, RANDOM, -1);
    run_case("tiny and single-byte elements", 1, TINY, -1);
    run_case("tiny and single-byte elements", 8, TINY, -1, 3, 1'b1);
    run_case("tiny and single-byte elements", 32, TINY, -1);
    run_case("boundary at every lane offset", 1, LANE_OFFSETS, -1);
    run_case("boundary at every lane offset", 2, LANE_OFFSETS, -1, 0, 1'b1);
    run_case("boundary at every lane offset", 3, LANE_OFFSETS, -1);
    run_case("elements across strips", 3, LONG, -1);
    run_case("elements across strips", 32, LONG, -1);
    run_case("one element", 32, SINGLE, -1);
    run_case("64 short elements", 1, EVEN, -1);
    run_case("64 short elements", 2, EVEN, -1);
    lane_percent = 30; ready_percent = 40;
    run_case("heavy back-pressure", 8, RANDOM, -1);
    run_case("heavy back-pressure", 2, TINY, -1);
    lane_percent = 80; ready_percent = 70; interleave = 0;
    run_case("whole bursts per channel", 8, RANDOM, -1);
    interleave = 1;

    // source switch with lane 0 taken 0 to 40 cycles after lane 255
    ready_percent = 100; latency_min = 4; latency_max = 12; lane_percent = 90;
    gaps_required = 1'b1;
    gap_list = '{0, 1, 2};
    run_case("source switch", 1, CONGRUENT, -1);
    gap_list = '{3, 40, 0};
    run_case("source switch", 1, CONGRUENT, -1);
    gap_list = '{0, 1, 2, 3, 40};
    run_case("source switch", 2, CONGRUENT, -1);
    run_case("source switch", 3, CONGRUENT, -1);
    run_case("source switch", 32, CONGRUENT, -1);
    gaps_required = 1'b0;
    gap_list = '{0, 0, 1, 2, 3, 0, 40};
    run_case("source switch, random list", 3, RANDOM, -1);
    run_case("source switch, tiny elements", 2, TINY_AT_STARTS, -1);
    run_case("source switch, tiny elements", 3, TINY_AT_STARTS, -1);
    gap_list = {};
    ready_percent = 70; latency_min = 20; latency_max = 150; lane_percent = 80;

    // aborts and resets
    error_percent = 10;
    run_case("abort in segment 1 with errors", 8, RANDOM, 4 * 256 * 8 / 4 + 77);
    error_percent = 0;
    run_case("abort in segment 0", 1, RANDOM, 100);
    run_case("clean request after abort", 8, RANDOM, -1);
    for (int p = 0; p < 4; p++) begin
      run_case($sformatf("abort mid-strip in segment %0d", p), 3, RANDOM, 768 * p + 256 + 1 + $urandom % 254);
      run_case("clean request after abort", p % 2 == 0 ? 2 : 3, RANDOM, -1);
    end
    run_reset("reset mid-strip in segment 2", 3, 768 * 2 + 400, 2);
    run_back_to_back("back to back", 2, 3, 1);
    run_back_to_back("back to back, late readout", 3, 1, 40);

    // sustained rate with 2 us of memory latency
    ready_percent = 100; lane_percent = 100; latency_min = 100; latency_max = 100;
    min_rate = 0.9;
    run_case("rate, aligned elements, 2 us", 32, ALIGNED, -1);
    latency_min = 50; latency_max = 100; min_rate = 0.8;
    run_case("rate, random list, 1-2 us", 32, RANDOM, -1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gather testbench failed");
    $finish;
  end

endmodule
