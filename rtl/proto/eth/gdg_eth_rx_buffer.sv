// Store-and-forward receive buffer
//
// Words from the receive crossing are parsed into the frame header, and each payload
// word, already in its memory lane, is written straight into that lane of a 512-beat
// ring kept as four 36-bit memories. A frame is committed (its header pushed to the
// frame queue) only when its end word reports a good FCS and the header passes the
// checks below; otherwise the write pointer falls back and nothing of it is ever seen.
// A frame that starts without room for the largest frame is dropped whole.
module gdg_eth_rx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic [47:0]  local_mac,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [35:0]  in_data,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [7:0]   frame_opcode,
  output logic [7:0]   frame_epoch,
  output logic [15:0]  frame_sequence,
  output logic [31:0]  frame_address,
  output logic [10:0]  frame_length,
  output logic [7:0]   frame_status,
  output logic [8:0]   frame_start,
  output logic [6:0]   frame_beats,

  input  logic         beat_rd_en,
  input  logic [8:0]   beat_rd_addr,
  output logic [143:0] beat_rd_data,
  input  logic [9:0]   release_pointer,

  output logic         frame_dropped
);

  import gdg_pkg::*;

  localparam int RING_BEATS = 512;
  localparam int MAX_BEATS  = 65;

  typedef enum logic [1:0] {HEADER, PAYLOAD, DISCARD} state_t;

  state_t      state;
  logic [2:0]  header_word;
  logic        destination_match;
  logic        ethertype_match;
  logic [7:0]  opcode;
  logic [7:0]  epoch;
  logic [15:0] sequence_number;
  logic [31:0] address;
  logic [15:0] length;
  logic [7:0]  status;
  logic [10:0] bytes_left;
  logic [1:0]  group;
  logic [6:0]  beats;
  logic [9:0]  write_pointer;
  logic [9:0]  start_pointer;
  logic        first_word;
  logic        no_room;

  logic [3:0]  strobe;
  logic [31:0] word;
  logic        is_end;
  logic        take;

  assign strobe   = in_data[35:32];
  assign word     = in_data[31:0];
  assign is_end   = strobe == 4'b0000;
  assign in_ready = 1'b1;
  assign take     = in_valid && !flush;

  // room at frame start
  logic [9:0] used;
  logic       queue_ready;

  assign used = write_pointer - release_pointer;

  // payload word accounting
  logic [2:0] word_bytes;
  logic       last_word;
  logic       payload_take;
  logic [3:0] lane_write;

  assign word_bytes   = 3'(strobe[0]) + 3'(strobe[1]) + 3'(strobe[2]) + 3'(strobe[3]);
  assign last_word    = bytes_left <= 11'(word_bytes);
  assign payload_take = take && !is_end && state == PAYLOAD && !no_room && beats != MAX_BEATS[6:0];

  // Lanes below the first word and above the last one are written with no strobes
  // in the same cycle, so a beat never keeps strobes of an older frame.
  always_comb begin
    for (int i = 0; i < 4; i++)
      lane_write[i] = payload_take && (group == 2'(i) || (first_word && 2'(i) < group) ||
                                       (last_word && 2'(i) > group));
  end

  // ring lanes
  for (genvar i = 0; i < 4; i++) begin : lane
    logic [35:0] lane_rd_data;

    gdg_sram_1r1w #(.WIDTH(36), .DEPTH(RING_BEATS), .NO_COLLISION(1'b1)) ring (
      .clk(clk), .clk_en(1'b1),
      .wr_en(lane_write[i]), .wr_addr(write_pointer[8:0]),
      .wr_data({group == 2'(i) ? strobe : 4'b0000, word}),
      .rd_en(beat_rd_en), .rd_addr(beat_rd_addr), .rd_data(lane_rd_data));

    assign beat_rd_data[32*i +: 32]   = lane_rd_data[31:0];
    assign beat_rd_data[128+4*i +: 4] = lane_rd_data[35:32];
  end

  // frame checks at the end word
  logic        verdict_good;
  logic [10:0] byte_count;
  logic        header_good;
  logic        length_good;
  logic        commit;

  assign verdict_good = word[31];
  assign byte_count   = word[10:0];
  assign header_good  = header_word == 3'd7 && destination_match && ethertype_match &&
                        opcode >= FR_WRITE && opcode <= FR_STATUS;
  assign length_good  = opcode != FR_WRITE ||
                        (length != 16'd0 && length <= 16'd1024 && {2'd0, address[9:0]} + length[11:0] <= 12'd1024 &&
                         bytes_left == 11'd0);
  assign commit = take && is_end && verdict_good && !no_room && header_good && length_good &&
                  byte_count >= 11'd64 && {1'b0, byte_count} >= 12'd30 + (opcode == FR_WRITE ? length[11:0] : 12'd0);

  logic        queue_valid;
  logic        queue_pop;
  logic [98:0] queue_data;

  gdg_fifo #(.WIDTH(99), .DEPTH_LOG2(3)) queue (
    .clk(clk), .rst(rst),
    .wr_valid(commit), .wr_ready(queue_ready),
    .wr_data({opcode, epoch, sequence_number, address, length[10:0], status, start_pointer[8:0], beats}),
    .rd_valid(queue_valid), .rd_ready(queue_pop), .rd_data(queue_data), .count());

  // output register, so the transport sees flops and not the queue's LUT RAM
  assign queue_pop = queue_valid && (!frame_valid || frame_ready);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                          frame_valid <= 1'b0;
    else if (!frame_valid || frame_ready) frame_valid <= queue_valid;
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      {frame_opcode, frame_epoch, frame_sequence, frame_address, frame_length, frame_status,
       frame_start, frame_beats} <= queue_data;
  end

  // parser
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= HEADER;
      header_word   <= '0;
      write_pointer <= '0;
      start_pointer <= '0;
      no_room       <= 1'b0;
      beats         <= '0;
      group         <= '0;
      bytes_left    <= '0;
      first_word    <= 1'b0;
      frame_dropped <= 1'b0;
      opcode        <= '0;
    end else begin
      frame_dropped <= 1'b0;

      if (flush) begin
        state         <= HEADER;
        header_word   <= '0;
        write_pointer <= start_pointer;
      end else if (take && is_end) begin
        state       <= HEADER;
        header_word <= '0;
        if (commit) begin
          start_pointer <= write_pointer;
        end else begin
          write_pointer <= start_pointer;
          frame_dropped <= 1'b1;
        end
      end else if (take) begin
        unique case (state)
          HEADER: begin
            header_word <= header_word + 1'b1;
            unique case (header_word)
              3'd0: begin
                destination_match <= {word[7:0], word[15:8], word[23:16], word[31:24]} == local_mac[47:16];
                no_room <= used > 10'(RING_BEATS - MAX_BEATS) || !queue_ready;
                beats   <= '0;
              end
              3'd1: begin
                destination_match <= destination_match && {word[7:0], word[15:8]} == local_mac[15:0];
              end
              3'd2: ;
              3'd3: begin
                ethertype_match <= {word[7:0], word[15:8]} == ETHERTYPE;
                opcode    <= word[23:16];
                epoch     <= word[31:24];
              end
              3'd4: begin
                sequence_number <= {word[7:0], word[15:8]};
                address[31:16]  <= {word[23:16], word[31:24]};
              end
              3'd5: begin
                address[15:0] <= {word[7:0], word[15:8]};
                length        <= {word[23:16], word[31:24]};
              end
              3'd6: begin
                status      <= word[7:0];
                bytes_left  <= opcode == FR_WRITE ? length[10:0] : 11'd0;
                group       <= address[3:2];
                first_word  <= 1'b1;
                state       <= state_t'(opcode == FR_WRITE ? PAYLOAD : DISCARD);
              end
              default: state <= DISCARD;
            endcase
          end

          PAYLOAD: begin
            bytes_left <= last_word ? 11'd0 : bytes_left - 11'(word_bytes);
            group      <= group + 1'b1;
            first_word <= 1'b0;
            if ((group == 2'd3 || last_word) && payload_take) begin
              write_pointer <= write_pointer + 1'b1;
              beats         <= beats + 1'b1;
            end
            if (last_word) state <= DISCARD;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
