// Transmit framer: control frames and WRITE frames into the transmit crossing
//
// A pending control frame always goes first, then the head message as one WRITE
// frame. Each frame is a descriptor word, seven header words and, for a WRITE, the
// message beats cut into strobed words with the empty ones skipped. The message is
// fully in the buffer before we start, and we write a word every cycle the crossing
// has room, which is faster than the line drains it.
module gdg_eth_tx_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic [47:0]  local_mac,
  input  logic [47:0]  peer_mac,

  input  logic         control_valid,
  output logic         control_ready,
  input  logic [7:0]   control_opcode,
  input  logic [7:0]   control_epoch,
  input  logic [15:0]  control_sequence,
  input  logic [7:0]   control_status,

  input  logic         write_valid,
  output logic         write_done,
  input  logic [7:0]   write_epoch,
  input  logic [15:0]  write_sequence,
  input  logic [31:0]  head_address,
  input  logic [10:0]  head_length,
  input  logic [8:0]   head_start,
  input  logic [6:0]   head_beats,

  output logic         beat_rd_en,
  output logic [8:0]   beat_rd_addr,
  input  logic [143:0] beat_rd_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [35:0]  out_data,
  output logic         idle,
  output logic         write_taken
);

  import gdg_pkg::*;

  typedef enum logic [1:0] {IDLE, HEADER, PAYLOAD} state_t;

  state_t      state;
  logic        is_write;
  logic [3:0]  header_word;
  logic [7:0]  opcode;
  logic [7:0]  epoch;
  logic [15:0] sequence_number;
  logic [31:0] address;
  logic [15:0] length;
  logic [7:0]  status;
  logic [6:0]  beats_left;
  logic [8:0]  ring_address;
  logic [1:0]  group;

  // frame sizes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] last_payload_byte;  // only the word index is needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] payload_words;
  logic        pick_control;
  logic        start;

  // The reset leaves the state at IDLE, so a start also waits for this flag to
  // keep control frames and messages from being taken while we are in reset.
  logic running;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) running <= 1'b0;
    else     running <= 1'b1;
  end

  assign pick_control      = control_valid;
  assign start             = state == IDLE && running && (control_valid || write_valid);
  assign last_payload_byte = {10'd0, head_address[1:0]} + {1'b0, head_length} - 12'd1;
  assign payload_words     = last_payload_byte[12-1:2] + 11'd1;

  // header bytes in wire order
  logic [7:0] header_byte [28];

  always_comb begin
    header_byte[0]  = peer_mac[47:40];
    header_byte[1]  = peer_mac[39:32];
    header_byte[2]  = peer_mac[31:24];
    header_byte[3]  = peer_mac[23:16];
    header_byte[4]  = peer_mac[15:8];
    header_byte[5]  = peer_mac[7:0];
    header_byte[6]  = local_mac[47:40];
    header_byte[7]  = local_mac[39:32];
    header_byte[8]  = local_mac[31:24];
    header_byte[9]  = local_mac[23:16];
    header_byte[10] = local_mac[15:8];
    header_byte[11] = local_mac[7:0];
    header_byte[12] = ETHERTYPE[15:8];
    header_byte[13] = ETHERTYPE[7:0];
    header_byte[14] = opcode;
    header_byte[15] = epoch;
    header_byte[16] = sequence_number[15:8];
    header_byte[17] = sequence_number[7:0];
    header_byte[18] = address[31:24];
    header_byte[19] = address[23:16];
    header_byte[20] = address[15:8];
    header_byte[21] = address[7:0];
    header_byte[22] = length[15:8];
    header_byte[23] = length[7:0];
    header_byte[24] = status;
    header_byte[25] = 8'h00;
    header_byte[26] = 8'h00;
    header_byte[27] = 8'h00;
  end

  // word mux
  logic [31:0] header_data;
  logic [3:0]  payload_strobe;
  logic        word_fire;

  always_comb begin
    header_data = '0;
    for (int i = 0; i < 7; i++) begin
      if (header_word == 4'(i + 1))
        header_data = {header_byte[4*i+3], header_byte[4*i+2], header_byte[4*i+1], header_byte[4*i]};
    end
  end

  assign payload_strobe = beat_rd_data[128 + 4*group +: 4];

  always_comb begin
    out_valid = 1'b0;
    out_data  = '0;
    unique case (state)
      HEADER: begin
        out_valid = 1'b1;
        if (header_word == 4'd0)
          out_data = {4'b0000, 5'd0, is_write ? payload_words + 11'd7 : 11'd7,
                      5'd0, 11'd26 + (is_write ? length[10:0] : 11'd0)};
        else if (header_word == 4'd7)
          out_data = {4'b0011, header_data};
        else
          out_data = {4'b1111, header_data};
      end
      PAYLOAD: begin
        out_valid = payload_strobe != 4'b0000;
        out_data  = {payload_strobe, beat_rd_data[32*group +: 32]};
      end
      default: ;
    endcase
  end

  assign word_fire = out_valid && out_ready;
  assign idle      = state == IDLE;

  // payload walk
  logic group_advance;

  assign group_advance = state == PAYLOAD && (word_fire || payload_strobe == 4'b0000);

  // No read past the last beat, because the message buffer may be writing there.
  assign beat_rd_en   = write_taken || (group_advance && group == 2'd3 && beats_left != 7'd1);
  assign beat_rd_addr = start ? head_start : ring_address;

  assign control_ready = start && pick_control;
  assign write_taken   = start && !pick_control;

  // Registered, because the strobes come straight from the block RAM and the
  // transport and the message buffer both act on this pulse.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_done <= 1'b0;
    else     write_done <= group_advance && group == 2'd3 && beats_left == 7'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= IDLE;
      header_word <= '0;
      group       <= '0;
      is_write    <= 1'b0;
    end else begin
      unique case (state)
        IDLE: if (start) begin
          state       <= HEADER;
          header_word <= '0;
          is_write    <= !pick_control;
          if (pick_control) begin
            opcode          <= control_opcode;
            epoch           <= control_epoch;
            sequence_number <= control_sequence;
            address         <= '0;
            length          <= '0;
            status          <= control_status;
          end else begin
            opcode          <= FR_WRITE;
            epoch           <= write_epoch;
            sequence_number <= write_sequence;
            address         <= head_address;
            length          <= {5'd0, head_length};
            status          <= '0;
            beats_left      <= head_beats;
            ring_address    <= head_start + 1'b1;
          end
        end

        HEADER: if (word_fire) begin
          header_word <= header_word + 1'b1;
          if (header_word == 4'd7) begin
            state <= state_t'(is_write ? PAYLOAD : IDLE);
            group <= 2'd0;
          end
        end

        PAYLOAD: if (group_advance) begin
          group <= group + 1'b1;
          if (group == 2'd3) begin
            ring_address <= ring_address + 1'b1;
            beats_left   <= beats_left - 1'b1;
            if (beats_left == 7'd1) state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
