// Request queue: eight descriptor slots in SRAM, arrival checks and dispatch.
// A descriptor is written into a free slot as it is posted, and its checks run
// on the words as they go by, so the slot holds its status once the last word
// is in. Slots are dispatched in posting order. A bad request, or one for a port
// that is down, goes to the completion unit at once, and a good one is streamed
// into the lowest-numbered free engine and started with load_start.
module gdg_request_queue
  import gdg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  input  logic        desc_last,
  output logic [3:0]  req_free,
  output logic [15:0] desc_rejected_count,

  input  logic [1:0]  link_up,
  input  logic [3:0]  engine_free,

  output logic [3:0]  load_valid,
  output logic [7:0]  load_index,
  output logic [31:0] load_word,
  output logic [3:0]  load_start,

  output logic        claim_valid,
  output logic [1:0]  claim_engine,
  output logic [7:0]  claim_tag,
  output logic [5:0]  claim_k,
  output logic [1:0]  claim_destination,

  output logic        reject_valid,
  input  logic        reject_ready,
  output logic [7:0]  reject_tag,
  output logic [7:0]  reject_status
);

  localparam logic [7:0] LAST_INDEX = 8'(DESC_WORDS - 1);
  localparam logic [7:0] SOURCE_FIRST = 8'(DESC_SOURCE_BASE);
  localparam logic [7:0] SOURCE_END = 8'(DESC_SOURCE_BASE + 2 * MAX_SOURCE_ELEMENTS);
  localparam logic [7:0] OUTPUT_FIRST = 8'(DESC_OUTPUT_BASE);
  localparam logic [7:0] OUTPUT_END = 8'(DESC_OUTPUT_BASE + 2 * MAX_OUTPUT_ELEMENTS);
  localparam logic [32:0] HOST_LIMIT = 33'd1 << HOST_ADDR_BITS;
  localparam logic [31:0] MAX_LENGTH = 32'd1 << 24;

  // slot pointers, one wrap bit above the slot number
  logic [3:0] reserve_pointer;
  logic [3:0] commit_pointer;
  logic [3:0] head_pointer;
  logic [3:0] slots_used;

  assign slots_used = reserve_pointer - head_pointer;
  assign req_free   = 4'(REQUEST_SLOTS) - slots_used;

  // posting side
  logic       post_fire;
  logic [7:0] post_index;
  logic       post_keep;
  logic       start_keep;
  logic       start_drop;

  assign post_fire  = desc_valid & desc_ready;
  assign start_keep = post_fire && post_index == 8'd0 && slots_used != 4'(REQUEST_SLOTS);
  assign start_drop = post_fire && post_index == 8'd0 && slots_used == 4'(REQUEST_SLOTS);

  logic keeping;
  logic keep_now;

  assign keep_now = post_index == 8'd0 ? start_keep : (post_fire && keeping);

  // A descriptor that finds no slot is read and dropped, so ready stays high
  // whenever the queue is out of reset.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) desc_ready <= 1'b0;
    else     desc_ready <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      post_index          <= '0;
      keeping             <= 1'b0;
      reserve_pointer     <= '0;
      desc_rejected_count <= '0;
    end else if (post_fire) begin
      if (post_index == 8'd0) keeping <= start_keep;
      if (start_keep) reserve_pointer <= reserve_pointer + 1'b1;
      if (start_drop && desc_rejected_count != 16'hFFFF)
        desc_rejected_count <= desc_rejected_count + 1'b1;
      if (desc_last) post_index <= '0;
      else if (post_index != 8'hFF) post_index <= post_index + 1'b1;
    end
  end

  assign post_keep = keep_now && post_index <= LAST_INDEX;

  logic [2:0] fill_slot;
  assign fill_slot = post_index == 8'd0 ? reserve_pointer[2:0] : reserve_pointer[2:0] - 1'b1;

  // slot storage
  logic        sram_rd_en;
  logic [10:0] sram_rd_addr;
  logic [31:0] sram_rd_data;

  gdg_sram_1r1w #(.WIDTH(32), .DEPTH(REQUEST_SLOTS * 256)) slots (
    .clk     (clk),
    .clk_en  (1'b1),
    .wr_en   (post_keep),
    .wr_addr ({fill_slot, post_index}),
    .wr_data (desc_data),
    .rd_en   (sram_rd_en),
    .rd_addr (sram_rd_addr),
    .rd_data (sram_rd_data)
  );

  // check stage, one cycle behind the posting port
  logic        check_valid;
  logic        check_last;
  logic [7:0]  check_index;
  logic [31:0] check_word;
  logic [2:0]  check_slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_last  <= 1'b0;
    end else begin
      check_valid <= keep_now;
      check_last  <= keep_now && desc_last;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= post_index;
    check_word  <= desc_data;
    check_slot  <= fill_slot;
  end

  // running checks of the descriptor in the check stage
  logic [7:0]  header_tag;
  logic        opcode_bad;
  logic [5:0]  header_k;
  logic        k_bad;
  logic [2:0]  header_m;
  logic        m_bad;
  logic [1:0]  header_destination;
  logic [7:0]  source_count;
  logic [23:0] output_count;
  logic        source_bad;
  logic        output_bad;
  logic        address_bad;
  logic [30:0] source_total;
  logic [30:0] output_total;
  logic [31:0] element_address;

  logic        in_sources;
  logic        in_outputs;
  logic [5:0]  source_element;
  logic [3:0]  output_element;
  logic        source_counted;
  logic        output_counted;
  logic        length_word;
  logic        length_bad;
  logic        beyond_host;

  assign in_sources     = check_index >= SOURCE_FIRST && check_index < SOURCE_END;
  assign in_outputs     = check_index >= OUTPUT_FIRST && check_index < OUTPUT_END;
  assign source_element = 6'((check_index - SOURCE_FIRST) >> 1);
  assign output_element = 4'((check_index - OUTPUT_FIRST) >> 1);
  assign source_counted = in_sources && {2'b0, source_element} < source_count;
  assign output_counted = in_outputs && {20'b0, output_element} < output_count;
  assign length_word    = check_index[0];
  assign length_bad     = check_word == 32'd0 || check_word > MAX_LENGTH;
  assign beyond_host    = {1'b0, element_address} + {1'b0, check_word} > HOST_LIMIT;

  always_ff @(posedge clk) begin
    if (check_valid) begin
      if (!length_word) element_address <= check_word;

      if (check_index == 8'd0) begin
        header_tag         <= check_word[7:0];
        opcode_bad         <= (check_word[11:8] != OP_ENCODE && check_word[11:8] != OP_RECOVER)
                              || check_word[31:23] != '0;
        header_k           <= check_word[17:12];
        k_bad              <= check_word[17:12] == 6'd0 || check_word[17:12] > 6'(MAX_SOURCES);
        header_m           <= check_word[20:18];
        m_bad              <= check_word[20:18] == 3'd0 || check_word[20:18] > 3'(MAX_OUTPUTS);
        header_destination <= check_word[22:21];
        source_count       <= '0;
        output_count       <= '0;
        source_bad         <= 1'b1;
        output_bad         <= 1'b1;
        source_total       <= '0;
        output_total       <= '0;
        address_bad        <= 1'b0;
      end

      // reserved bits of word 1 widen the counts, so a set bit makes them bad
      if (check_index == 8'd1) begin
        source_count <= check_word[7:0];
        output_count <= check_word[31:8];
        source_bad   <= check_word[7:0] == 8'd0 || check_word[7:0] > 8'(MAX_SOURCE_ELEMENTS);
        output_bad   <= check_word[31:8] == 24'd0 || check_word[31:8] > 24'(MAX_OUTPUT_ELEMENTS);
      end

      if (source_counted && length_word) begin
        if (length_bad) source_bad <= 1'b1;
        source_total <= source_total + 31'(check_word[24:0]);
        if (beyond_host) address_bad <= 1'b1;
      end

      if (output_counted && length_word) begin
        if (length_bad) output_bad <= 1'b1;
        output_total <= output_total + 31'(check_word[24:0]);
        if (beyond_host && header_destination == DEST_HOST) address_bad <= 1'b1;
      end
    end
  end

  // final status, the cycle after the last word was checked
  logic       finish_valid;
  logic [2:0] finish_slot;
  logic [7:0] finish_status;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) finish_valid <= 1'b0;
    else     finish_valid <= check_last;
  end

  always_ff @(posedge clk) begin
    if (check_last) finish_slot <= check_slot;
  end

  always_comb begin
    if (opcode_bad) finish_status = ST_BAD_OPCODE;
    else if (k_bad) finish_status = ST_BAD_K;
    else if (m_bad) finish_status = ST_BAD_M;
    else if (header_destination == 2'd3) finish_status = ST_BAD_DESTINATION;
    else if (source_bad || source_total != {11'd0, header_k, 14'd0}) finish_status = ST_BAD_SOURCE_LIST;
    else if (output_bad || output_total != {14'd0, header_m, 14'd0}) finish_status = ST_BAD_OUTPUT_LIST;
    else if (address_bad) finish_status = ST_BAD_ADDRESS;
    else finish_status = ST_SUCCESS;
  end

  // per-slot results
  logic [7:0] slot_status      [REQUEST_SLOTS];
  logic [7:0] slot_tag         [REQUEST_SLOTS];
  logic [5:0] slot_k           [REQUEST_SLOTS];
  logic [1:0] slot_destination [REQUEST_SLOTS];

  always_ff @(posedge clk) begin
    if (finish_valid) begin
      slot_status[finish_slot]      <= finish_status;
      slot_tag[finish_slot]         <= header_tag;
      slot_k[finish_slot]           <= header_k;
      slot_destination[finish_slot] <= header_destination;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) commit_pointer <= '0;
    else if (finish_valid) commit_pointer <= commit_pointer + 1'b1;
  end

  // dispatch
  typedef enum logic [1:0] {DISPATCH_IDLE, DISPATCH_REJECT, DISPATCH_STREAM, DISPATCH_START} dispatch_state_t;

  dispatch_state_t dispatch_state;
  logic [2:0]      head_slot;
  logic            head_ready;
  logic [7:0]      head_status;
  logic [1:0]      head_destination;
  logic            head_link_down;
  logic [1:0]      free_engine;
  logic [7:0]      stream_index;
  logic [1:0]      stream_engine;
  logic            word_valid;
  logic [7:0]      word_index;

  assign head_slot        = head_pointer[2:0];
  assign head_ready       = commit_pointer != head_pointer;
  assign head_status      = slot_status[head_slot];
  assign head_destination = slot_destination[head_slot];
  assign head_link_down   = (head_destination == DEST_PORT0 && !link_up[0])
                         || (head_destination == DEST_PORT1 && !link_up[1]);

  always_comb begin
    free_engine = 2'd0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (engine_free[e]) free_engine = 2'(e);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dispatch_state <= DISPATCH_IDLE;
      head_pointer   <= '0;
      reject_valid   <= 1'b0;
      claim_valid    <= 1'b0;
      stream_index   <= '0;
      stream_engine  <= '0;
      word_valid     <= 1'b0;
      load_start     <= '0;
    end else begin
      claim_valid <= 1'b0;
      load_start  <= '0;
      word_valid  <= sram_rd_en;

      case (dispatch_state)
        DISPATCH_IDLE: begin
          if (head_ready) begin
            if (head_status != ST_SUCCESS || head_link_down) begin
              reject_valid   <= 1'b1;
              dispatch_state <= DISPATCH_REJECT;
            end else if (engine_free != '0) begin
              claim_valid    <= 1'b1;
              stream_engine  <= free_engine;
              stream_index   <= '0;
              dispatch_state <= DISPATCH_STREAM;
            end
          end
        end

        DISPATCH_REJECT: begin
          if (reject_ready) begin
            reject_valid   <= 1'b0;
            head_pointer   <= head_pointer + 1'b1;
            dispatch_state <= DISPATCH_IDLE;
          end
        end

        DISPATCH_STREAM: begin
          stream_index <= stream_index + 1'b1;
          if (stream_index == LAST_INDEX) dispatch_state <= DISPATCH_START;
        end

        DISPATCH_START: begin
          if (!word_valid) begin
            load_start[stream_engine] <= 1'b1;
            head_pointer   <= head_pointer + 1'b1;
            dispatch_state <= DISPATCH_IDLE;
          end
        end

        default: dispatch_state <= DISPATCH_IDLE;
      endcase
    end
  end

  // LINK_DOWN is decided here, so the stored status alone may still read SUCCESS
  always_ff @(posedge clk) begin
    if (dispatch_state == DISPATCH_IDLE) begin
      reject_tag        <= slot_tag[head_slot];
      reject_status     <= head_status != ST_SUCCESS ? head_status : ST_LINK_DOWN;
      claim_tag         <= slot_tag[head_slot];
      claim_k           <= slot_k[head_slot];
      claim_destination <= head_destination;
    end
    word_index <= stream_index;
  end

  assign claim_engine = stream_engine;
  assign sram_rd_en   = dispatch_state == DISPATCH_STREAM;
  assign sram_rd_addr = {head_slot, stream_index};

  // load stream
  always_comb begin
    load_valid = '0;
    load_valid[stream_engine] = word_valid;
  end

  assign load_index = word_index;
  assign load_word  = sram_rd_data;

endmodule
