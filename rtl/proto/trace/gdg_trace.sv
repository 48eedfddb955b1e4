// Trace capture of the subsystem boundary
//
// The boundary's handshake vector is registered, and each core cycle the registered
// vector is compared with the last one. A run entry (vector and cycles held) is written
// when it changes or the run counter fills. Every read burst's first beat, write
// response and message confirmation also gets a response entry with its tag, channel,
// status and the cycle stamp of the boundary cycle it was seen in, because a replay
// cannot tell from the handshakes alone which channel answered first. An ECC_INJECT
// arm is stamped the same way, since its core cycle depends on the USB crossing.
// Entries wait in per-source queues for the trace memory, and recording stops when it
// is full.
module gdg_trace #(
  parameter int PROBE_BITS = 20,
  parameter int DEPTH_LOG2 = 13
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [PROBE_BITS-1:0] probe,

  input  logic [1:0]            rd_valid,
  input  logic [1:0]            rd_last,
  input  logic [11:0]           rd_tag,
  input  logic [1:0]            rd_err,
  input  logic [1:0]            wr_resp_valid,
  input  logic [11:0]           wr_resp_tag,
  input  logic [1:0]            wr_resp_err,
  input  logic [1:0]            conf_valid,
  input  logic [11:0]           conf_id,
  input  logic [5:0]            conf_status,
  input  logic                  inject_arm,
  input  logic [5:0]            inject,

  input  logic                  control_write,
  input  logic [3:0]            control_wdata,
  output logic [3:0]            control,
  output logic [31:0]           status,
  input  logic                  read_addr_write,
  input  logic [15:0]           read_addr_wdata,
  output logic [15:0]           read_addr,
  input  logic                  read_advance,
  output logic [35:0]           read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int RUN_BITS = 34 - PROBE_BITS;

  localparam logic [1:0] KIND_RUN      = 2'b00;
  localparam logic [1:0] KIND_RESPONSE = 2'b01;
  localparam logic [1:0] KIND_START    = 2'b10;

  localparam logic [1:0] SOURCE_READ     = 2'd0;
  localparam logic [1:0] SOURCE_WRITE    = 2'd1;
  localparam logic [1:0] SOURCE_MESSAGE  = 2'd2;
  localparam logic [1:0] SOURCE_INJECT   = 2'd3;

  // Every boundary input is registered before any compare, so no subsystem port feeds
  // the trace logic in the cycle it changes. Run and response entries are both taken
  // from the registered copies and stay aligned. The cycle counter leaves reset at -1,
  // so stamps and the start entry still count boundary cycles from the core reset.
  logic [PROBE_BITS-1:0] probe_q;
  logic [1:0]            rd_valid_q;
  logic [1:0]            rd_last_q;
  logic [11:0]           rd_tag_q;
  logic [1:0]            rd_err_q;
  logic [1:0]            wr_resp_valid_q;
  logic [11:0]           wr_resp_tag_q;
  logic [1:0]            wr_resp_err_q;
  logic [1:0]            conf_valid_q;
  logic [11:0]           conf_id_q;
  logic [5:0]            conf_status_q;
  logic                  inject_arm_q;
  logic [5:0]            inject_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      probe_q         <= '0;
      rd_valid_q      <= '0;
      wr_resp_valid_q <= '0;
      conf_valid_q    <= '0;
      inject_arm_q    <= 1'b0;
    end else begin
      probe_q         <= probe;
      rd_valid_q      <= rd_valid;
      wr_resp_valid_q <= wr_resp_valid;
      conf_valid_q    <= conf_valid;
      inject_arm_q    <= inject_arm;
    end
  end

  always_ff @(posedge clk) begin
    rd_last_q     <= rd_last;
    rd_tag_q      <= rd_tag;
    rd_err_q      <= rd_err;
    wr_resp_tag_q <= wr_resp_tag;
    wr_resp_err_q <= wr_resp_err;
    conf_id_q     <= conf_id;
    conf_status_q <= conf_status;
    inject_q      <= inject;
  end

  // control bits: arm, trigger now, trigger on first descriptor word, clear
  logic        armed;
  logic        triggered;
  logic        full;
  logic        overflow;
  logic        recording;
  logic        trigger_on_descriptor;
  logic        trigger;
  logic [33:0] cycle;

  // probe bits 0 and 1 are the descriptor port's valid and ready
  assign recording = triggered & ~full;
  assign trigger   = armed & ~triggered & (~trigger_on_descriptor | (probe_q[0] & probe_q[1]));
  assign control   = {1'b0, trigger_on_descriptor, triggered, armed};

  // read burst starts
  logic [1:0] rd_in_burst;
  logic [1:0] rd_first;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) rd_in_burst <= 2'b00;
    else begin
      for (int c = 0; c < 2; c++) begin
        if (rd_valid_q[c]) rd_in_burst[c] <= ~rd_last_q[c];
      end
    end
  end

  assign rd_first = rd_valid_q & ~rd_in_burst;

  // candidate entries of this cycle: run end, then six response sources
  logic [PROBE_BITS-1:0] last_probe;
  logic [RUN_BITS-1:0]   run_length;
  logic                  run_end;
  logic [6:0]            candidate_valid;
  logic [35:0]           candidate [7];

  assign run_end = recording && (probe_q != last_probe || &run_length);

  function automatic logic [35:0] response_entry(input logic [1:0] source, input logic channel,
      input logic [5:0] tag, input logic [2:0] state, input logic [21:0] stamp);
    return {KIND_RESPONSE, source, channel, tag, state, stamp};
  endfunction

  always_comb begin
    candidate_valid = '0;
    candidate_valid[0] = run_end;
    candidate[0] = {KIND_RUN, last_probe, run_length};
    for (int c = 0; c < 2; c++) begin
      candidate_valid[1 + c] = recording & rd_first[c];
      candidate[1 + c] = response_entry(SOURCE_READ, c[0], rd_tag_q[6*c +: 6], {2'b00, rd_err_q[c]}, cycle[21:0]);
      candidate_valid[3 + c] = recording & wr_resp_valid_q[c];
      candidate[3 + c] = response_entry(SOURCE_WRITE, c[0], wr_resp_tag_q[6*c +: 6],
                                        {2'b00, wr_resp_err_q[c]}, cycle[21:0]);
      candidate_valid[5 + c] = recording & conf_valid_q[c];
      candidate[5 + c] = response_entry(SOURCE_MESSAGE, c[0], conf_id_q[6*c +: 6],
                                        conf_status_q[3*c +: 3], cycle[21:0]);
    end
  end

  // Several entries can fall in one cycle but the memory takes one, so each source has
  // a queue, drained in fixed order, run entries first. The run, read and write queues
  // hold four entries. A link loss confirms a port's whole window and then every message
  // of its transmit buffer in consecutive cycles, up to 24, and the message queues come
  // last in the drain order, so each holds 32 (see the Trace section of the
  // specification). A source that fires into a full queue sets the overflow flag, which
  // marks the capture unusable.
  localparam int QUEUE_DEPTH = 4;
  localparam int MESSAGE_QUEUE_DEPTH = 32;

  function automatic logic [5:0] queue_limit(input int source);
    return source >= 5 ? 6'(MESSAGE_QUEUE_DEPTH) : 6'(QUEUE_DEPTH);
  endfunction

  logic [35:0] queue [5][QUEUE_DEPTH];
  logic [4:0]  queue_head [7];
  logic [4:0]  queue_tail [7];
  logic [5:0]  queue_count [7];
  logic [35:0] head_entry [7];
  logic [35:0] message_head [2];
  logic [6:0]  push;
  logic [6:0]  held_valid;
  logic [2:0]  pick;
  logic        pick_valid;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      held_valid[i] = queue_count[i] != 6'd0;
      push[i]       = recording && candidate_valid[i] && queue_count[i] != queue_limit(i);
    end
    for (int i = 0; i < 5; i++) head_entry[i] = queue[i][queue_head[i][1:0]];
    for (int c = 0; c < 2; c++) head_entry[5 + c] = message_head[c];
  end

  // The ECC_INJECT arm is a register write, so arms are many cycles apart and one
  // holding register is enough. It is written only when every queue is empty.
  logic        inject_held;
  logic [35:0] inject_entry;

  // Message queues have no reset, so they can go into distributed RAM
  for (genvar c = 0; c < 2; c++) begin : message
    logic [35:0] entries [MESSAGE_QUEUE_DEPTH];

    always_ff @(posedge clk) begin
      if (push[5 + c]) entries[queue_tail[5 + c]] <= candidate[5 + c];
    end

    assign message_head[c] = entries[queue_head[5 + c]];
  end

  always_comb begin
    pick       = 3'd0;
    pick_valid = 1'b0;
    for (int i = 6; i >= 0; i--) begin
      if (held_valid[i]) begin
        pick       = 3'(i);
        pick_valid = 1'b1;
      end
    end
  end

  logic              write_en;
  logic [DEPTH_LOG2-1:0] write_addr;
  logic [35:0]       write_data;
  logic [DEPTH_LOG2:0] used;

  assign full = used[DEPTH_LOG2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      armed      <= 1'b0;
      triggered  <= 1'b0;
      trigger_on_descriptor <= 1'b0;
      overflow   <= 1'b0;
      used       <= '0;
      cycle      <= '1;
      last_probe <= '0;
      run_length <= '0;
      for (int i = 0; i < 7; i++) begin
        queue_head[i]  <= '0;
        queue_tail[i]  <= '0;
        queue_count[i] <= '0;
      end
      write_en    <= 1'b0;
      inject_held <= 1'b0;
    end else begin
      cycle    <= cycle + 1'b1;
      write_en <= 1'b0;

      if (control_write && control_wdata[3]) begin
        armed      <= 1'b0;
        triggered  <= 1'b0;
        overflow   <= 1'b0;
        used       <= '0;
        for (int i = 0; i < 7; i++) begin
          queue_head[i]  <= '0;
          queue_tail[i]  <= '0;
          queue_count[i] <= '0;
        end
        inject_held <= 1'b0;
      end else begin
        if (control_write && control_wdata[0]) begin
          armed                 <= 1'b1;
          trigger_on_descriptor <= control_wdata[2] & ~control_wdata[1];
        end

        // start entry and first run
        if (trigger) begin
          triggered  <= 1'b1;
          write_en   <= 1'b1;
          write_addr <= used[DEPTH_LOG2-1:0];
          write_data <= {KIND_START, cycle};
          used       <= used + 1'b1;
          last_probe <= probe_q;
          run_length <= '0;
        end else if (recording) begin
          if (run_end) begin
            last_probe <= probe_q;
            run_length <= '0;
          end else begin
            run_length <= run_length + 1'b1;
          end

          for (int i = 0; i < 7; i++) begin
            logic pop;
            pop = pick_valid && pick == 3'(i);
            if (candidate_valid[i] && !push[i]) overflow <= 1'b1;
            if (push[i]) begin
              if (i < 5) queue[i][queue_tail[i][1:0]] <= candidate[i];
              queue_tail[i] <= (queue_tail[i] + 1'b1) & 5'(queue_limit(i) - 1'b1);
            end
            if (pop) queue_head[i] <= (queue_head[i] + 1'b1) & 5'(queue_limit(i) - 1'b1);
            queue_count[i] <= queue_count[i] + {5'd0, push[i]} - {5'd0, pop};
          end

          if (pick_valid) begin
            write_en   <= 1'b1;
            write_addr <= used[DEPTH_LOG2-1:0];
            write_data <= head_entry[pick];
            used       <= used + 1'b1;
          end else if (inject_held) begin
            write_en    <= 1'b1;
            write_addr  <= used[DEPTH_LOG2-1:0];
            write_data  <= inject_entry;
            used        <= used + 1'b1;
            inject_held <= 1'b0;
          end

          if (inject_arm_q) begin
            if (inject_held && pick_valid) overflow <= 1'b1;
            inject_held  <= 1'b1;
            inject_entry <= response_entry(SOURCE_INJECT, 1'b0, inject_q, 3'd0, cycle[21:0]);
          end
        end
      end
    end
  end

  // trace memory
  logic [35:0] entries [DEPTH];

  always_ff @(posedge clk) begin
    if (write_en) entries[write_addr] <= write_data;
    read_data <= entries[read_addr[DEPTH_LOG2-1:0]];
  end

  // readout address
  always_ff @(posedge clk or posedge rst) begin
    if (rst) read_addr <= '0;
    else if (read_addr_write) read_addr <= read_addr_wdata;
    else if (read_advance) read_addr <= read_addr + 1'b1;
  end

  assign status = {16'(used), 12'd0, overflow, full, triggered, armed};

endmodule
