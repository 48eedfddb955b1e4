// Transmit MAC: crossing words to the RGMII byte stream
//
// Each frame arrives as a descriptor word (no strobe, word count in bits 26:16, byte
// count in bits 10:0) and then its data words, whose strobed bytes are sent in lane
// order. We start a frame only when all its words are in the crossing, or the
// crossing is full, and add preamble, pad, FCS and the inter-frame gap. If a word is
// missing mid-frame, or the core goes into reset, the frame is ended at once with the
// FCS left uninverted, so the far end is certain to drop it.
module gdg_eth_tx_mac #(
  parameter int FIFO_LOG2 = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               flush,

  input  logic               rd_valid,
  output logic               rd_ready,
  input  logic [35:0]        rd_data,
  input  logic [FIFO_LOG2:0] rd_count,

  output logic               tx_en,
  output logic               tx_er,
  output logic [7:0]         tx_data,

  output logic               frame_sent,
  output logic               underrun
);

  localparam int MIN_BYTES = 60;
  localparam int GAP_BYTES = 12;
  localparam logic [7:0] IDLE_STATUS = 8'hDD;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;

  state_t      state;
  logic [3:0]  step;
  logic [10:0] bytes_sent;
  logic [10:0] words_left;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [7:0]  byte_out;
  logic [3:0]  lanes_done;
  logic        bad_fcs;
  logic [1:0]  underrun_wait;

  // The CRC runs one byte behind, on the byte already in the output register, so
  // the lane select and the CRC are not in one path. FCS byte 0 therefore comes
  // from crc_next, and the other three from the finished crc.
  logic crc_run;

  gdg_eth_crc32 fcs (.crc_in(crc), .data(tx_data), .crc_out(crc_next));

  always_ff @(posedge clk) begin
    if (state == PREAMBLE) crc <= 32'hFFFFFFFF;
    else if (crc_run)      crc <= crc_next;
  end

  // head word, taken out of the crossing so our decode stays off its read handshake
  logic        word_valid;
  logic [35:0] word;
  logic        take;

  assign rd_ready = !flush && (!word_valid || take);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         word_valid <= 1'b0;
    else if (flush)                  word_valid <= 1'b0;
    else if (!word_valid || take)    word_valid <= rd_valid;
  end

  // Loaded whenever the register is free, valid or not, so that the crossing's
  // count does not drive the enable of all 36 flops.
  always_ff @(posedge clk) begin
    if (!word_valid || take) word <= rd_data;
  end

  // start rule
  logic        head_is_descriptor;
  logic [10:0] head_words;
  logic        frame_buffered;

  assign head_is_descriptor = word_valid && word[35:32] == 4'b0000;
  assign head_words         = word[26:16];

  // The words behind the descriptor are counted in the crossing. The count only
  // grows while we wait, so a registered value is safe.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) frame_buffered <= 1'b0;
    else     frame_buffered <= state == IDLE && head_is_descriptor && !take &&
                               (({{(11-FIFO_LOG2-1){1'b0}}, rd_count} >= head_words) || rd_count[FIFO_LOG2]);
  end

  // next byte of the head word
  logic [3:0] lanes_left;
  logic [1:0] lane;
  logic       word_finished;

  assign lanes_left = word[35:32] & ~lanes_done;

  always_comb begin
    lane = 2'd3;
    for (int i = 3; i >= 0; i--) if (lanes_left[i]) lane = 2'(i);
  end

  assign word_finished = (lanes_left & ~(4'b0001 << lane)) == 4'b0000;

  always_comb begin
    unique case (state)
      DATA:    byte_out = word[8*lane +: 8];
      default: byte_out = 8'h00;
    endcase
  end

  assign take = (state == IDLE && head_is_descriptor && frame_buffered && !flush) ||
                (state == DATA && word_valid && !flush && word_finished);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= IDLE;
      tx_en      <= 1'b0;
      tx_er      <= 1'b0;
      tx_data    <= IDLE_STATUS;
      frame_sent <= 1'b0;
      underrun   <= 1'b0;
      lanes_done <= '0;
      step       <= '0;
      bad_fcs    <= 1'b0;
      underrun_wait <= '0;
      crc_run    <= 1'b0;
    end else begin
      // TX_ER is also cleared outside reset, because read_slang drops a flop that only
      // its reset assigns. The undriven net became a constant low second half of TX_CTL
      // in the netlist, which sent every frame with TX_ER.
      tx_er      <= 1'b0;
      frame_sent <= 1'b0;
      underrun   <= 1'b0;
      crc_run    <= 1'b0;

      // A core reset empties the crossing a few cycles before the flush arrives
      // here, so a missing word counts as an underrun only if no flush follows.
      if (flush)                       underrun_wait <= '0;
      else if (underrun_wait == 2'd1)  underrun <= 1'b1;
      if (!flush && underrun_wait != '0) underrun_wait <= underrun_wait - 1'b1;

      unique case (state)
        IDLE: begin
          tx_en   <= 1'b0;
          tx_data <= IDLE_STATUS;
          if (take) begin
            state      <= PREAMBLE;
            words_left <= head_words;
            step       <= '0;
            bad_fcs    <= 1'b0;
          end
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data    <= step == 4'd7 ? 8'hD5 : 8'h55;
          step       <= step + 1'b1;
          bytes_sent <= '0;
          if (flush) begin
            state   <= FCS;
            step    <= '0;
            bad_fcs <= 1'b1;
          end else if (step == 4'd7) begin
            state      <= state_t'(words_left == '0 ? PAD : DATA);
            lanes_done <= '0;
          end
        end

        DATA: begin
          if (flush || !word_valid) begin
            state    <= FCS;
            step     <= '0;
            bad_fcs  <= 1'b1;
            if (!flush) underrun_wait <= 2'd3;
          end else begin
            tx_data    <= byte_out;
            crc_run    <= 1'b1;
            bytes_sent <= bytes_sent + 1'b1;
            if (word_finished) begin
              lanes_done <= '0;
              words_left <= words_left - 1'b1;
              if (words_left == 11'd1)
                state <= state_t'((bytes_sent + 1'b1 < MIN_BYTES[10:0]) ? PAD : FCS);
            end else begin
              lanes_done <= lanes_done | (4'b0001 << lane);
            end
            step <= '0;
          end
        end

        PAD: begin
          tx_data    <= 8'h00;
          crc_run    <= 1'b1;
          bytes_sent <= bytes_sent + 1'b1;
          if (flush) begin
            state   <= FCS;
            bad_fcs <= 1'b1;
          end else if (bytes_sent + 1'b1 >= MIN_BYTES[10:0]) begin
            state <= FCS;
          end
          step <= '0;
        end

        FCS: begin
          if (step == 4'd0) tx_data <= bad_fcs ? crc_next[7:0] : ~crc_next[7:0];
          else              tx_data <= bad_fcs ? crc[8*step[1:0] +: 8] : ~crc[8*step[1:0] +: 8];
          step    <= step + 1'b1;
          if (step == 4'd3) begin
            state      <= GAP;
            step       <= '0;
            frame_sent <= !bad_fcs;
          end
        end

        GAP: begin
          tx_en   <= 1'b0;
          tx_data <= IDLE_STATUS;
          step    <= step + 1'b1;
          if (step == GAP_BYTES[3:0] - 1'b1) state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
