// Gather unit: fetches one segment of every source strip in turn and delivers it as lanes.
//
// After load_start we walk the source list once and store where each strip starts in a
// per-source context memory. For each segment and source the request side restores that
// context, sends reads split at element ends, 256-byte host blocks and the segment end,
// then saves it again. Returns land in a reorder buffer slot per tag, and the consumer
// takes the slots in request order and feeds the beats through the realigner.
//
// Each lane taken also updates the running checksum of its source strip. A source's
// state is saved in the source list RAM at lane 255 and restored into a hold register
// while the source before it streams, and the completion side reads the saved states
// back through the checksum port once the gather is idle.
module gdg_gather (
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
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [22:0]  rd_req_addr,
  output logic [3:0]   rd_req_beats,
  output logic [3:0]   rd_req_tag,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [3:0]   rd_tag,
  input  logic         rd_last,
  input  logic         rd_err,
  output logic         lane_valid,
  input  logic         lane_ready,
  output logic [127:0] lane_data,
  output logic [4:0]   lane_source,
  output logic [7:0]   lane_index,
  output logic [1:0]   lane_segment,
  output logic         lane_first,
  output logic         lane_last,
  output logic         ev_rd_issue,
  input  logic         checksum_read,
  input  logic [4:0]   checksum_index,
  output logic [31:0]  checksum_word,
  output logic         busy
);

  // Beats are counted per tag, so the last flag is not needed. Error beats are
  // absorbed like data because the completion unit records the error and aborts.
  logic unused_inputs;
  assign unused_inputs = ^{rd_last, rd_err, rd_tag[3], load_word[31:27]};

  // configuration
  logic [5:0]  source_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source_count <= 6'd1;
    end else if (enable && load_valid && load_index == 8'd0) begin
      source_count <= load_word[17:12];
    end
  end

  // Source element list, with the address and the length of element e in words 2e
  // and 2e + 1. Keeping it 27 bits wide fits one block RAM at the cost of a second
  // read cycle per element. Rows 128 to 159 hold the saved checksum states.
  logic        element_write;
  logic [6:0]  element_word;
  logic [26:0] element_word_data;
  logic        element_read;
  logic [6:0]  element_read_index;
  logic [31:0] list_word;
  logic [26:0] element_entry;
  logic [26:0] entry_address;
  logic [24:0] entry_length;

  logic        checksum_save;
  logic [4:0]  checksum_save_source;
  logic [31:0] checksum_next;
  logic        restore_read;
  logic [4:0]  restore_source;

  logic        list_write;
  logic [7:0]  list_write_row;
  logic [31:0] list_write_data;
  logic        list_read;
  logic [7:0]  list_read_row;

  assign element_word      = load_index[6:0] - 7'd34;
  assign element_write     = load_valid && load_index >= 8'd34 && load_index <= 8'd161;
  assign element_word_data = load_index[0] ? {2'd0, load_word[24:0]} : load_word[26:0];

  assign list_write      = element_write || checksum_save;
  assign list_write_row  = checksum_save ? {3'b100, checksum_save_source} : {1'b0, element_word};
  assign list_write_data = checksum_save ? checksum_next : {5'd0, element_word_data};

  always_comb begin
    list_read_row = {1'b0, element_read_index};
    if (checksum_read) list_read_row = {3'b100, checksum_index};
    else if (restore_read) list_read_row = {3'b100, restore_source};
  end

  assign list_read = element_read || restore_read || checksum_read;

  // The load writes only before load_start, the save only while lanes flow, and a
  // restore or readout row is never the one being saved, so the ports never meet.
  gdg_sram_1r1w #(.WIDTH(32), .DEPTH(160), .NO_COLLISION(1'b1)) elements (
    .clk     (clk),
    .clk_en  (enable),
    .wr_en   (list_write),
    .wr_addr (list_write_row),
    .wr_data (list_write_data),
    .rd_en   (list_read),
    .rd_addr (list_read_row),
    .rd_data (list_word)
  );

  assign element_entry = list_word[26:0];
  assign checksum_word = list_word;
  assign entry_length = element_entry[24:0];

  // Request state. The offset into the element is held as the host address of the next
  // byte and the bytes left in the element, so no adder sits in the restore path.
  typedef enum logic [3:0] {
    IDLE, WALK_READ, WALK_LENGTH, WALK_END, WALK_STRIP, RESTORE, RESTORE_LOAD, PLAN,
    SIZE, REQUEST, ELEMENT_READ, ELEMENT_LENGTH, ELEMENT_LOAD, SAVE, FINISH, DRAIN
  } request_state_t;

  request_state_t state;
  logic         aborting;
  logic         running;

  logic [5:0]   element;
  logic [26:0]  address;
  logic [24:0]  element_left;
  logic [12:0]  segment_left;
  logic [4:0]   source;
  logic [1:0]   segment;

  logic [5:0]   strip;
  logic [19:0]  stream_base;

  // context memory
  logic         context_write;
  logic [4:0]   context_write_index;
  logic [57:0]  context_write_data;
  logic         context_read;
  logic [57:0]  context_entry;

  gdg_sram_1r1w #(.WIDTH(58), .DEPTH(32)) contexts (
    .clk     (clk),
    .clk_en  (enable),
    .wr_en   (context_write),
    .wr_addr (context_write_index),
    .wr_data (context_write_data),
    .rd_en   (context_read),
    .rd_addr (source),
    .rd_data (context_entry)
  );

  // walk arithmetic
  logic [19:0] strip_start;
  logic [24:0] walk_length;
  logic [25:0] element_end;
  logic        strip_in_element;
  logic [19:0] strip_offset;
  logic [4:0]  strip_slot;

  assign strip_slot       = strip[4:0];
  assign strip_start      = {strip, 14'd0};
  assign strip_in_element = {6'd0, strip_start} < element_end;
  assign strip_offset     = strip_start - stream_base;

  always_comb begin
    context_write       = 1'b0;
    context_write_index = source;
    context_write_data  = {element, address, element_left};
    if (state == WALK_STRIP && strip != source_count && strip_in_element) begin
      context_write       = 1'b1;
      context_write_index = strip_slot;
      context_write_data  = {element, entry_address + {7'd0, strip_offset},
                             walk_length - {5'd0, strip_offset}};
    end else if (state == SAVE) begin
      context_write = 1'b1;
    end
  end

  assign context_read = state == RESTORE;

  always_comb begin
    element_read       = 1'b0;
    element_read_index = {element, 1'b0};
    case (state)
      WALK_READ: element_read = 1'b1;
      WALK_LENGTH: begin
        element_read       = 1'b1;
        element_read_index = {element, 1'b1};
      end
      ELEMENT_READ: begin
        element_read       = 1'b1;
        element_read_index = {element + 6'd1, 1'b0};
      end
      ELEMENT_LENGTH: begin
        element_read       = 1'b1;
        element_read_index = {element + 6'd1, 1'b1};
      end
      default: ;
    endcase
  end

  // read tags
  logic [3:0] tags_used;
  logic [2:0] tail_tag, head_tag;
  logic       tag_free;
  logic       consume_last;
  logic       request_fire;

  assign tag_free     = tags_used != 4'd8;
  assign request_fire = rd_req_valid && rd_req_ready;

  // Requests also stop at the segment end, so every source segment ends on a lane
  // boundary and the context never has to carry residual bytes. The cost is that a
  // beat straddling a segment boundary is read once for each segment.
  logic [8:0]  block_left;
  logic [8:0]  chunk;
  logic [7:0]  chunk_end;
  logic        element_short, segment_short, segment_under_element;
  logic [26:0] next_address;
  logic [24:0] next_element_left;
  logic [12:0] next_segment_left;
  logic [3:0]  request_first_byte, request_last_byte;

  assign block_left            = 9'd256 - {1'b0, address[7:0]};
  assign element_short         = element_left[24:9] == '0 && element_left[8:0] < block_left;
  assign segment_short         = segment_left[12:9] == '0 && segment_left[8:0] < block_left;
  assign segment_under_element = element_left[24:13] != '0 || segment_left < element_left[12:0];

  always_ff @(posedge clk) begin
    if (enable && state == PLAN) begin
      if (segment_short && segment_under_element) chunk <= segment_left[8:0];
      else if (element_short && !segment_under_element) chunk <= element_left[8:0];
      else chunk <= block_left;
    end
  end

  assign chunk_end = address[7:0] + chunk[7:0] - 8'd1;

  always_ff @(posedge clk) begin
    if (enable && state == SIZE) begin
      rd_req_addr        <= address[26:4];
      rd_req_beats       <= chunk_end[7:4] - address[7:4];
      request_first_byte <= address[3:0];
      request_last_byte  <= chunk_end[3:0];
      next_address       <= address + {18'd0, chunk};
      next_element_left  <= element_left - {16'd0, chunk};
      next_segment_left  <= segment_left - {4'd0, chunk};
    end
  end

  assign rd_req_valid = state == REQUEST;
  assign rd_req_tag   = {1'b0, tail_tag};
  assign ev_rd_issue  = enable && request_fire;

  // request sequencing
  logic last_source;
  assign last_source = source == source_count[4:0] - 5'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state    <= IDLE;
      aborting <= 1'b0;
      element  <= '0;
      source   <= '0;
      segment  <= '0;
      strip    <= '0;
    end else if (enable) begin
      if (load_start) aborting <= 1'b0;
      else if (abort && state != IDLE) aborting <= 1'b1;

      case (state)
        IDLE:
          if (load_start) begin
            state   <= WALK_READ;
            element <= '0;
            strip   <= '0;
            source  <= '0;
            segment <= '0;
          end
        WALK_READ:
          state <= WALK_LENGTH;
        WALK_LENGTH:
          state <= WALK_END;
        WALK_END:
          state <= WALK_STRIP;
        WALK_STRIP:
          if (strip == source_count) state <= RESTORE;
          else if (strip_in_element) strip <= strip + 6'd1;
          else begin
            element <= element + 6'd1;
            state   <= WALK_READ;
          end
        RESTORE:
          state <= RESTORE_LOAD;
        RESTORE_LOAD: begin
          element <= context_entry[57:52];
          state   <= PLAN;
        end
        PLAN:
          if (tag_free) state <= SIZE;
        SIZE:
          state <= REQUEST;
        REQUEST:
          if (rd_req_ready) begin
            if (next_element_left == '0) state <= ELEMENT_READ;
            else if (next_segment_left == '0) state <= SAVE;
            else state <= PLAN;
          end
        ELEMENT_READ:
          state <= ELEMENT_LENGTH;
        ELEMENT_LENGTH:
          state <= ELEMENT_LOAD;
        ELEMENT_LOAD: begin
          element <= element + 6'd1;
          if (segment_left == '0) state <= SAVE;
          else state <= PLAN;
        end
        SAVE:
          if (last_source) begin
            source  <= '0;
            segment <= segment + 2'd1;
            if (segment == 2'd3) state <= FINISH;
            else state <= RESTORE;
          end else begin
            source <= source + 5'd1;
            state  <= RESTORE;
          end
        FINISH:
          if (!running) state <= IDLE;
        DRAIN:
          if (tags_used == '0 && !consume_last) state <= IDLE;
        default:
          state <= IDLE;
      endcase

      // A raised request is held until it is taken, and only then does abort stop new reads.
      if ((abort || aborting) && state != IDLE && state != DRAIN && !load_start
          && !(state == REQUEST && !rd_req_ready))
        state <= DRAIN;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (state == WALK_LENGTH || state == ELEMENT_LENGTH) entry_address <= element_entry;
      // The element end is registered to keep the block RAM output out of the strip compare.
      if (state == WALK_END) begin
        walk_length <= entry_length;
        element_end <= {6'd0, stream_base} + {1'b0, entry_length};
      end
      if (state == WALK_STRIP && !strip_in_element) stream_base <= element_end[19:0];
      if (state == IDLE) stream_base <= '0;

      if (state == RESTORE_LOAD) begin
        address      <= context_entry[51:25];
        element_left <= context_entry[24:0];
        segment_left <= 13'd4096;
      end
      if (state == REQUEST && rd_req_ready) begin
        address      <= next_address;
        element_left <= next_element_left;
        segment_left <= next_segment_left;
      end
      if (state == ELEMENT_LOAD) begin
        address      <= entry_address;
        element_left <= entry_length;
      end
    end
  end

  // per-tag bookkeeping
  logic [3:0] tag_first_byte [8];
  logic [3:0] tag_last_byte  [8];
  logic [3:0] tag_beats      [8];
  logic [4:0] tag_arrived    [8];

  logic [3:0] beat;
  logic       consume;
  logic [2:0] return_tag;

  assign return_tag = rd_tag[2:0];

  always_ff @(posedge clk) begin
    if (enable && request_fire) begin
      tag_first_byte[tail_tag] <= request_first_byte;
      tag_last_byte[tail_tag]  <= request_last_byte;
      tag_beats[tail_tag]      <= rd_req_beats;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int t = 0; t < 8; t++) tag_arrived[t] <= '0;
      tags_used <= '0;
      tail_tag  <= '0;
      head_tag  <= '0;
    end else if (enable) begin
      if (rd_valid) tag_arrived[return_tag] <= tag_arrived[return_tag] + 5'd1;
      if (consume_last) tag_arrived[head_tag] <= '0;
      if (request_fire) tail_tag <= tail_tag + 3'd1;
      if (consume_last) head_tag <= head_tag + 3'd1;
      tags_used <= tags_used + {3'd0, request_fire} - {3'd0, consume_last};
    end
  end

  // reorder buffer, one 256-byte slot per tag
  logic [127:0] buffer_data;

  // A beat is read only after the cycle that wrote it, so the two ports never meet.
  gdg_sram_1r1w #(.WIDTH(128), .DEPTH(128), .NO_COLLISION(1'b1)) reorder (
    .clk     (clk),
    .clk_en  (enable),
    .wr_en   (rd_valid),
    .wr_addr ({return_tag, tag_arrived[return_tag][3:0]}),
    .wr_data (rd_data),
    .rd_en   (consume),
    .rd_addr ({head_tag, beat}),
    .rd_data (buffer_data)
  );

  // consumer
  logic       stall;
  logic       lane_full;
  logic       lane_accept;
  logic [3:0] fill;
  logic [3:0] beat_first, beat_final;
  logic [4:0] beat_count;
  logic [4:0] fill_sum;
  logic [15:0] beat_mask;
  logic       beat_ready;

  assign stall        = lane_full && !lane_accept;
  assign beat_ready   = tags_used != '0 && tag_arrived[head_tag] > {1'b0, beat};
  assign consume      = beat_ready && !stall;
  assign consume_last = consume && beat == tag_beats[head_tag];

  assign beat_first = beat == '0 ? tag_first_byte[head_tag] : 4'd0;
  assign beat_final = beat == tag_beats[head_tag] ? tag_last_byte[head_tag] : 4'd15;
  assign beat_count = {1'b0, beat_final} - {1'b0, beat_first} + 5'd1;
  assign fill_sum   = {1'b0, fill} + beat_count;

  always_comb begin
    for (int b = 0; b < 16; b++)
      beat_mask[b] = 5'(b) >= {1'b0, fill} && 5'(b) < fill_sum;
  end

  logic        stage_valid;
  logic [3:0]  stage_shift;
  logic [15:0] stage_mask;
  logic        stage_emit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      beat        <= '0;
      fill        <= '0;
      stage_valid <= 1'b0;
    end else if (enable) begin
      if (!stall) stage_valid <= consume;
      if (consume) begin
        beat <= consume_last ? 4'd0 : beat + 4'd1;
        fill <= fill_sum[3:0];
      end
      if (load_start) fill <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (enable && !stall) begin
      stage_shift <= fill - beat_first;
      stage_mask  <= beat_mask;
      stage_emit  <= fill_sum[4];
    end
  end

  logic         packed_valid;
  logic [127:0] packed_data;

  gdg_realign realign (
    .clk            (clk),
    .rst            (rst),
    .enable         (enable),
    .advance        (!stall),
    .beat_valid     (stage_valid),
    .beat_data      (buffer_data),
    .beat_shift     (stage_shift),
    .beat_mask      (stage_mask),
    .beat_emit      (stage_emit),
    .lane_out_valid (packed_valid),
    .lane_out_data  (packed_data)
  );

  // lane output
  logic final_lane;

  assign final_lane = lane_segment == 2'd3 && lane_last && lane_index == 8'd255;

  always_ff @(posedge clk) begin
    if (enable && packed_valid) lane_data <= packed_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_full    <= 1'b0;
      running      <= 1'b0;
      lane_source  <= '0;
      lane_index   <= '0;
      lane_segment <= '0;
    end else if (enable) begin
      if (lane_accept) begin
        lane_full  <= 1'b0;
        lane_index <= lane_index + 8'd1;
        if (lane_index == 8'd255) begin
          lane_source <= lane_last ? 5'd0 : lane_source + 5'd1;
          if (lane_last) lane_segment <= lane_segment + 2'd1;
        end
        if (final_lane) running <= 1'b0;
      end
      if (packed_valid && !aborting && !abort) lane_full <= 1'b1;

      if (abort || aborting) begin
        lane_full <= 1'b0;
        running   <= 1'b0;
      end
      if (load_start) begin
        running      <= 1'b1;
        lane_source  <= '0;
        lane_index   <= '0;
        lane_segment <= '0;
      end
    end
  end

  assign lane_first = lane_source == '0;
  assign lane_last  = lane_source == source_count[4:0] - 5'd1;

  // checksum update, h = x^4 h + x^3 w0 + x^2 w1 + x w2 + w3 modulo P
  localparam logic [31:0] CHECKSUM_POLYNOMIAL = 32'h0008_0087;

  function automatic logic [31:0] times_x(logic [31:0] value);
    return {value[30:0], 1'b0} ^ (value[31] ? CHECKSUM_POLYNOMIAL : 32'd0);
  endfunction

  logic [31:0] checksum;
  logic [31:0] checksum_hold;
  logic        hold_valid;
  logic        restore_pending;
  logic        restore_landing;
  logic        single_source;
  logic        lane_opens_source;
  logic        lane_needs_hold;
  logic [31:0] checksum_previous;

  assign single_source     = source_count == 6'd1;
  assign lane_opens_source = lane_index == 8'd0;
  assign lane_needs_hold   = lane_opens_source && lane_segment != 2'd0 && !single_source;

  // Lane 0 of a source that starts from a saved state waits for its restore.
  assign lane_valid  = lane_full && (!lane_needs_hold || hold_valid);
  assign lane_accept = lane_valid && lane_ready;

  always_comb begin
    if (lane_opens_source && lane_segment == 2'd0) checksum_previous = '0;
    else if (lane_needs_hold) checksum_previous = checksum_hold;
    else checksum_previous = checksum;
  end

  assign checksum_next = times_x(times_x(times_x(times_x(checksum_previous))))
                       ^ times_x(times_x(times_x(lane_data[31:0])))
                       ^ times_x(times_x(lane_data[63:32]))
                       ^ times_x(lane_data[95:64])
                       ^ lane_data[127:96];

  assign checksum_save        = enable && lane_accept && lane_index == 8'd255;
  assign checksum_save_source = lane_source;

  always_ff @(posedge clk) begin
    if (enable && lane_accept) checksum <= checksum_next;
  end

  // restore of the next source
  // The restore is armed by lane 0 of the source before, which is at least one cycle
  // after the save of the row it reads, and it waits for a cycle the walk leaves free.
  assign restore_read = restore_pending && !element_read && !checksum_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      restore_pending <= 1'b0;
      restore_landing <= 1'b0;
      hold_valid      <= 1'b0;
      restore_source  <= '0;
    end else if (enable) begin
      restore_landing <= restore_read;
      if (restore_read) restore_pending <= 1'b0;
      if (restore_landing) hold_valid <= 1'b1;

      if (lane_accept && lane_opens_source) begin
        if (lane_needs_hold) hold_valid <= 1'b0;
        if (!single_source && (lane_last ? lane_segment != 2'd3 : lane_segment != 2'd0)) begin
          restore_pending <= 1'b1;
          restore_source  <= lane_last ? 5'd0 : lane_source + 5'd1;
        end
      end

      if (load_start || state == IDLE) begin
        restore_pending <= 1'b0;
        restore_landing <= 1'b0;
        hold_valid      <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable && restore_landing) checksum_hold <= list_word;
  end

  assign busy = state != IDLE || tags_used != '0 || stage_valid || lane_full;

`ifdef GDG_ASSERT
  always @(posedge clk) begin
    if (enable && checksum_read) begin
      assert (state == IDLE && !busy && !element_read && !restore_pending && !load_start)
        else $error("gdg_gather: checksum readout while the gather is not idle");
    end
    if (enable && restore_read) begin
      assert (!(checksum_save && checksum_save_source == restore_source))
        else $error("gdg_gather: restore of source %0d in the cycle it is saved", restore_source);
    end
    if (enable && lane_accept && lane_needs_hold) begin
      assert (hold_valid)
        else $error("gdg_gather: lane 0 of source %0d taken without its restored state", lane_source);
    end
    // The list RAM has no collision bypass, so the load must find the gather idle.
    if (enable && element_write) begin
      assert (state == IDLE && !load_start && !lane_full)
        else $error("gdg_gather: descriptor load while the gather runs");
    end
  end
`endif

endmodule
