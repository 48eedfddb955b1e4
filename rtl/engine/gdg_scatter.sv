// Scatter unit: writes drained lanes through the output list to host memory or a peer.
//
// Each lane is cut into pieces at element ends, and each piece is rotated to the memory
// lanes of its destination address and merged into a beat with byte strobes. Beats are
// grouped into bursts that end at element ends, segment ends and aligned blocks (256 bytes
// for host memory, 1 KB for a peer) and collected in a beat buffer. A burst or message is
// only offered once all of its beats are buffered, because it must then move back to back.
module gdg_scatter (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         load_valid,
  input  logic [7:0]   load_index,
  input  logic [31:0]  load_word,
  input  logic         load_start,
  // The engine names this port abort, which Verilator also sees as a C library name.
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic         drain_valid,
  output logic         drain_ready,
  input  logic [127:0] drain_data,
  input  logic [1:0]   drain_output,
  input  logic [7:0]   drain_index,
  input  logic [1:0]   drain_segment,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [22:0]  wr_addr,
  output logic [3:0]   wr_beats,
  output logic [3:0]   wr_tag,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,
  output logic         wr_last,
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [31:0]  msg_addr,
  output logic [10:0]  msg_len,
  output logic [3:0]   msg_id,
  output logic [127:0] msg_data,
  output logic [15:0]  msg_strb,
  output logic         msg_last,
  output logic         ev_wr_issue,
  output logic         ev_msg_issue,
  output logic         issue_done,
  output logic         busy
);

  logic unused_inputs;
  assign unused_inputs = ^{load_word[31:25]};

  // configuration
  logic [2:0]  output_count;
  logic        to_peer;
  logic [31:0] load_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      output_count <= 3'd1;
      to_peer      <= 1'b0;
    end else if (enable && load_valid && load_index == 8'd0) begin
      output_count <= load_word[20:18];
      to_peer      <= load_word[22:21] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && load_valid && !load_index[0]) load_address <= load_word;
  end

  // output element list
  logic        element_write;
  logic [3:0]  element_slot;
  logic        element_read;
  logic [3:0]  element_read_index;
  logic [56:0] element_entry;
  logic [31:0] entry_address;
  logic [24:0] entry_length;

  assign element_slot  = load_index[4:1] - 4'd1;
  assign element_write = load_valid && load_index[0] && load_index >= 8'd163 && load_index <= 8'd193;

  gdg_sram_1r1w #(.WIDTH(57), .DEPTH(16)) elements (
    .clk     (clk),
    .clk_en  (enable),
    .wr_en   (element_write),
    .wr_addr (element_slot),
    .wr_data ({load_address, load_word[24:0]}),
    .rd_en   (element_read),
    .rd_addr (element_read_index),
    .rd_data (element_entry)
  );

  assign entry_address = element_entry[56:25];
  assign entry_length  = element_entry[24:0];

  // control
  typedef enum logic [2:0] {IDLE, WALK_READ, WALK_STRIP, RUN, FLUSH} control_state_t;

  control_state_t state;
  logic           aborting;
  logic           finished;
  logic           busy_output;
  logic           out_ready, out_fire, out_last;

  logic [3:0]  element;
  logic [31:0] address;
  logic [24:0] element_left;

  logic [2:0]  strip;
  logic [17:0] stream_base;
  logic [17:0] strip_start;
  logic [25:0] element_end;
  logic        strip_in_element;
  logic [17:0] strip_offset;

  assign strip_start      = {1'b0, strip, 14'd0};
  assign element_end      = {8'd0, stream_base} + {1'b0, entry_length};
  assign strip_in_element = {8'd0, strip_start} < element_end;
  assign strip_offset     = strip_start - stream_base;

  // per-output contexts
  logic [3:0]  context_element [4];
  logic [31:0] context_address [4];
  logic [24:0] context_left    [4];

  // lane slots
  logic         next_valid;
  logic [127:0] next_data;
  logic [1:0]   next_output;
  logic         next_start, next_end, next_final;

  logic         lane_valid;
  logic [127:0] lane_data;
  logic [1:0]   lane_output;
  logic         lane_end_of_segment, lane_final;
  logic [4:0]   lane_used;

  // piece cutting
  logic [4:0]  lane_avail;
  logic        element_ends, lane_ends, segment_ends;
  logic [4:0]  piece_bytes;
  logic        cut;
  logic        restore;
  logic        take_next;
  logic        stall;
  logic        room;

  logic [31:0] cut_address;
  logic [24:0] cut_left;
  logic [3:0]  cut_element;

  assign lane_avail   = 5'd16 - lane_used;
  assign element_ends = element_left[24:5] == '0 && element_left[4:0] <= lane_avail;
  assign piece_bytes  = element_ends ? element_left[4:0] : lane_avail;
  assign lane_ends    = !element_ends || element_left[4:0] == lane_avail;
  assign segment_ends = lane_ends && lane_end_of_segment;
  assign cut          = state == RUN && lane_valid && !stall && room;

  assign restore   = state == RUN && next_valid && next_start && !lane_valid;
  assign take_next = next_valid && !next_start && (!lane_valid || (cut && lane_ends));

  assign drain_ready = aborting || (state == RUN && (!next_valid || take_next));

  always_comb begin
    cut_address = address + {27'd0, piece_bytes};
    cut_left    = element_left - {20'd0, piece_bytes};
    cut_element = element;
    if (element_ends) begin
      cut_address = entry_address;
      cut_left    = entry_length;
      cut_element = element + 4'd1;
    end
  end

  always_comb begin
    element_read       = 1'b0;
    element_read_index = element;
    if (state == WALK_READ) element_read = 1'b1;
    if (restore) begin
      element_read       = 1'b1;
      element_read_index = context_element[next_output] + 4'd1;
    end
    if (cut && element_ends) begin
      element_read       = 1'b1;
      element_read_index = element + 4'd2;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= IDLE;
      aborting   <= 1'b0;
      next_valid <= 1'b0;
      lane_valid <= 1'b0;
      element    <= '0;
      strip      <= '0;
    end else if (enable) begin
      case (state)
        IDLE:
          if (load_start) begin
            state    <= WALK_READ;
            aborting <= 1'b0;
            element  <= '0;
            strip    <= '0;
          end
        WALK_READ:
          state <= WALK_STRIP;
        WALK_STRIP:
          if (strip == output_count) state <= RUN;
          else if (strip_in_element) strip <= strip + 3'd1;
          else begin
            element <= element + 4'd1;
            state   <= WALK_READ;
          end
        RUN:
          if (finished) state <= FLUSH;
        FLUSH:
          if (issue_done) state <= IDLE;
        default:
          state <= IDLE;
      endcase

      if (drain_valid && drain_ready && !aborting) next_valid <= 1'b1;
      else if (take_next || restore) next_valid <= 1'b0;

      if (take_next || restore) lane_valid <= 1'b1;
      else if (cut && lane_ends) lane_valid <= 1'b0;

      if (restore) element <= context_element[next_output];
      else if (cut) element <= cut_element;

      if (abort && state != IDLE) aborting <= 1'b1;
      if (abort || aborting) begin
        next_valid <= 1'b0;
        lane_valid <= 1'b0;
        if (state != IDLE && state != FLUSH) state <= FLUSH;
      end
      if (state == FLUSH && aborting && !busy_output) state <= IDLE;
      if (load_start) aborting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (state == IDLE) stream_base <= '0;
      if (state == WALK_STRIP && !strip_in_element) stream_base <= element_end[17:0];
      if (state == WALK_STRIP && strip != output_count && strip_in_element) begin
        context_element[strip[1:0]] <= element;
        context_address[strip[1:0]] <= entry_address + {14'd0, strip_offset};
        context_left[strip[1:0]]    <= entry_length - {7'd0, strip_offset};
      end

      if (drain_valid && drain_ready) begin
        next_data   <= drain_data;
        next_output <= drain_output;
        next_start  <= drain_index == 8'd0;
        next_end    <= drain_index == 8'd255;
        next_final  <= drain_index == 8'd255 && drain_segment == 2'd3
                       && {1'b0, drain_output} == output_count - 3'd1;
      end

      if (take_next || restore) begin
        lane_data           <= next_data;
        lane_output         <= next_output;
        lane_end_of_segment <= next_end;
        lane_final          <= next_final;
        lane_used           <= '0;
      end else if (cut) begin
        lane_used <= lane_used + piece_bytes;
      end

      if (restore) begin
        address      <= context_address[next_output];
        element_left <= context_left[next_output];
      end else if (cut) begin
        address      <= cut_address;
        element_left <= cut_left;
      end

      if (cut && segment_ends) begin
        context_element[lane_output] <= cut_element;
        context_address[lane_output] <= cut_address;
        context_left[lane_output]    <= cut_left;
      end
    end
  end

  // rotate stage
  logic         piece_valid;
  logic [127:0] piece_rotated;
  logic [15:0]  piece_low, piece_high;
  logic         piece_full, piece_flush, piece_final;
  logic [27:0]  piece_beat;
  logic [127:0] rotated;
  logic [4:0]   piece_sum;

  gdg_realign_rotate rotate (
    .data_in  (lane_data),
    .shift    (address[3:0] - lane_used[3:0]),
    .data_out (rotated)
  );

  assign piece_sum = {1'b0, address[3:0]} + piece_bytes;

  logic pending, pending_final;
  assign stall = pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) piece_valid <= 1'b0;
    else if (enable && !stall) piece_valid <= cut;
  end

  always_ff @(posedge clk) begin
    if (enable && !stall) begin
      piece_rotated <= rotated;
      piece_beat    <= address[31:4];
      piece_full    <= piece_sum[4];
      piece_flush   <= element_ends || segment_ends;
      piece_final   <= segment_ends && lane_final;
      for (int b = 0; b < 16; b++) begin
        piece_low[b]  <= 5'(b) >= {1'b0, address[3:0]} && 5'(b) < piece_sum;
        piece_high[b] <= 5'(b + 16) < piece_sum;
      end
    end
  end

  // beat assembly
  logic [127:0] assembly_data, merged_data;
  logic [15:0]  assembly_strb, merged_strb;
  logic [27:0]  assembly_beat;

  logic         beat_valid;
  logic [127:0] beat_data;
  logic [15:0]  beat_strb;
  logic [27:0]  beat_address;
  logic         beat_closes, beat_final;

  always_comb begin
    for (int b = 0; b < 16; b++)
      merged_data[8*b +: 8] = piece_low[b] ? piece_rotated[8*b +: 8] : assembly_data[8*b +: 8];
    merged_strb = assembly_strb | piece_low;
  end

  function automatic logic block_end(input logic [5:0] beat_number, input logic peer);
    block_end = peer ? beat_number[5:0] == 6'h3F : beat_number[3:0] == 4'hF;
  endfunction

  // A piece that completes a beat and then ends its element leaves a second partial
  // beat, which goes out on the following cycle while the cut stage waits.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat_valid    <= 1'b0;
      pending       <= 1'b0;
      assembly_strb <= '0;
    end else if (enable) begin
      beat_valid <= 1'b0;
      if (pending) begin
        beat_valid    <= 1'b1;
        pending       <= 1'b0;
        assembly_strb <= '0;
      end else if (piece_valid) begin
        if (piece_full) begin
          beat_valid    <= 1'b1;
          assembly_strb <= piece_high;
          pending       <= piece_flush && piece_high != '0;
        end else if (piece_flush) begin
          beat_valid    <= 1'b1;
          assembly_strb <= '0;
        end else begin
          assembly_strb <= merged_strb;
        end
      end
      if (aborting) begin
        beat_valid    <= 1'b0;
        pending       <= 1'b0;
        assembly_strb <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (pending) begin
        beat_data    <= assembly_data;
        beat_strb    <= assembly_strb;
        beat_address <= assembly_beat;
        beat_closes  <= 1'b1;
        beat_final   <= pending_final;
      end else if (piece_valid) begin
        beat_data    <= merged_data;
        beat_strb    <= merged_strb;
        beat_address <= piece_beat;
        beat_closes  <= block_end(piece_beat[5:0], to_peer)
                        || (piece_flush && !(piece_full && piece_high != '0));
        beat_final   <= piece_final && !(piece_full && piece_high != '0);
        pending_final <= piece_final;
        if (piece_full) begin
          assembly_data <= piece_rotated;
          assembly_beat <= piece_beat + 28'd1;
        end else begin
          assembly_data <= merged_data;
          assembly_beat <= piece_beat;
        end
      end
    end
  end

  // burst accounting
  logic [4:0]  strb_count;
  logic [3:0]  strb_first;
  logic        burst_open;
  logic [31:0] burst_start;
  logic [5:0]  burst_beats;
  logic [10:0] burst_bytes;

  always_comb begin
    strb_count = '0;
    strb_first = 4'd0;
    for (int b = 15; b >= 0; b--) begin
      strb_count = strb_count + {4'd0, beat_strb[b]};
      if (beat_strb[b]) strb_first = 4'(b);
    end
  end

  logic [31:0] header_start;
  logic [5:0]  header_beats;
  logic [10:0] header_bytes;

  assign header_start = burst_open ? burst_start : {beat_address, strb_first};
  assign header_beats = burst_open ? burst_beats + 6'd1 : 6'd0;
  assign header_bytes = (burst_open ? burst_bytes : 11'd0) + {6'd0, strb_count};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) burst_open <= 1'b0;
    else if (enable) begin
      if (beat_valid) burst_open <= !beat_closes;
      if (aborting) burst_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && beat_valid) begin
      burst_start <= header_start;
      burst_beats <= header_beats;
      burst_bytes <= header_bytes;
    end
  end

  // beat buffer and burst headers
  logic [7:0]   write_pointer, read_pointer;
  logic [8:0]   buffered_beats;
  logic         buffer_read;
  logic [143:0] buffer_entry;

  // Reads stay inside bursts that are already buffered, and the room check keeps
  // the write pointer from lapping them, so the two ports never meet.
  gdg_sram_1r1w #(.WIDTH(144), .DEPTH(256), .NO_COLLISION(1'b1)) beats (
    .clk     (clk),
    .clk_en  (enable),
    .wr_en   (beat_valid && !aborting),
    .wr_addr (write_pointer),
    .wr_data ({beat_strb, beat_data}),
    .rd_en   (buffer_read),
    .rd_addr (out_fire ? read_pointer + 8'd1 : read_pointer),
    .rd_data (buffer_entry)
  );

  logic [49:0] headers [16];
  logic [3:0]  header_head, header_tail;
  logic [4:0]  header_count;
  logic        header_push, header_pop;

  assign header_push = beat_valid && beat_closes && !aborting;

  always_ff @(posedge clk) begin
    if (enable && header_push)
      headers[header_tail] <= {beat_final, header_start, header_beats, header_bytes};
  end

  // Hold the cut stage well before the buffer fills, since up to three pieces and
  // six beats can be in flight behind it.
  assign room = buffered_beats <= 9'd248 && header_count <= 5'd9 && !aborting;

  // output side
  logic        showing;
  logic [5:0]  show_beat;
  logic        show_final;
  logic [31:0] show_start;
  logic [5:0]  show_beats;
  logic [10:0] show_bytes;
  logic [3:0]  out_tag;

  assign {show_final, show_start, show_beats, show_bytes} = headers[header_head];

  assign out_ready   = to_peer ? msg_ready : wr_ready;
  assign out_fire    = showing && out_ready;
  assign out_last    = show_beat == show_beats;
  assign header_pop  = out_fire && out_last;
  assign buffer_read = (!showing && header_count != '0 && !aborting) || (out_fire && !out_last);
  assign busy_output = showing || header_count != '0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      showing       <= 1'b0;
      show_beat     <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      buffered_beats <= '0;
      header_head   <= '0;
      header_tail   <= '0;
      header_count  <= '0;
      out_tag       <= '0;
    end else if (enable) begin
      if (!showing && header_count != '0 && !aborting) showing <= 1'b1;
      if (out_fire) begin
        read_pointer <= read_pointer + 8'd1;
        show_beat    <= out_last ? 6'd0 : show_beat + 6'd1;
        if (out_last) begin
          showing <= 1'b0;
          out_tag <= out_tag + 4'd1;
        end
      end
      if (beat_valid && !aborting) write_pointer <= write_pointer + 8'd1;
      buffered_beats <= buffered_beats + {8'd0, beat_valid && !aborting} - {8'd0, out_fire};

      if (header_push) header_tail <= header_tail + 4'd1;
      if (header_pop) header_head <= header_head + 4'd1;
      header_count <= header_count + {4'd0, header_push} - {4'd0, header_pop};

      // Once aborted, everything not yet offered is dropped. An offered burst is
      // still finished, because its valid must not fall before the last beat.
      if (aborting && !showing) begin
        write_pointer  <= read_pointer;
        buffered_beats <= '0;
        header_tail    <= header_head;
        header_count   <= '0;
      end
    end
  end

  assign wr_valid  = showing && !to_peer;
  assign wr_addr   = show_start[26:4];
  assign wr_beats  = show_beats[3:0];
  assign wr_tag    = out_tag;
  assign wr_data   = buffer_entry[127:0];
  assign wr_strb   = buffer_entry[143:128];
  assign wr_last   = out_last;

  assign msg_valid = showing && to_peer;
  assign msg_addr  = show_start;
  assign msg_len   = show_bytes;
  assign msg_id    = out_tag;
  assign msg_data  = buffer_entry[127:0];
  assign msg_strb  = buffer_entry[143:128];
  assign msg_last  = out_last;

  assign ev_wr_issue  = enable && out_fire && show_beat == '0 && !to_peer;
  assign ev_msg_issue = enable && out_fire && show_beat == '0 && to_peer;
  assign issue_done   = enable && header_pop && show_final;

  // last lane cut
  always_ff @(posedge clk or posedge rst) begin
    if (rst) finished <= 1'b0;
    else if (enable) begin
      if (load_start) finished <= 1'b0;
      else if (cut && segment_ends && lane_final) finished <= 1'b1;
    end
  end

  assign busy = state != IDLE || busy_output;

endmodule
