// Landing of received WRITE frames into host memory
//
// Frames come in sequence order, each with its beats in the receive ring. An accepted
// frame is cut into bursts at aligned 256-byte blocks, and each burst goes to the
// channel of its address bit 10. Every frame holds one of 16 slots until all its write
// responses are back, and slots retire strictly in order, so a frame is reported
// landed only after every frame before it has landed too.
module gdg_eth_landing (
  input  logic         clk,
  input  logic         rst,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic         frame_accept,
  input  logic [7:0]   frame_epoch,
  input  logic [15:0]  frame_sequence,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  frame_address,  // beats carry the lanes, so bits 3:0 are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [8:0]   frame_start,
  input  logic [6:0]   frame_beats,

  output logic         beat_rd_en,
  output logic [8:0]   beat_rd_addr,
  input  logic [143:0] beat_rd_data,
  output logic [9:0]   release_pointer,

  output logic [1:0]   mem_req_valid,
  input  logic [1:0]   mem_req_ready,
  output logic [1:0]   mem_req_write,
  output logic [43:0]  mem_req_addr,
  output logic [7:0]   mem_req_beats,
  output logic [11:0]  mem_req_tag,
  output logic [255:0] mem_req_data,
  output logic [31:0]  mem_req_strb,
  output logic [1:0]   mem_req_last,
  input  logic [1:0]   mem_wr_resp_valid,
  input  logic [11:0]  mem_wr_resp_tag,
  input  logic [1:0]   mem_wr_resp_err,

  output logic         landed_valid,
  output logic [7:0]   landed_epoch,
  output logic [15:0]  landed_sequence,
  output logic         landed_error,
  output logic         idle
);

  localparam int SLOTS = 16;

  typedef enum logic [1:0] {WAIT_FRAME, READ, SEND} state_t;

  state_t      state;
  logic [22:0] beat_address;
  logic [6:0]  beats_left;
  logic [4:0]  burst_left;
  logic [8:0]  ring_address;
  logic [3:0]  slot;
  logic        channel;
  logic [6:0]  frame_beats_latched;

  // slot table
  logic [4:0]  issue_count;
  logic [4:0]  retire_count;
  logic [2:0]  pending     [SLOTS];
  logic        failed      [SLOTS];
  logic        issued      [SLOTS];
  logic [15:0] slot_sequence [SLOTS];
  logic [7:0]  slot_epoch    [SLOTS];

  logic window_full;
  logic [3:0] retire_slot;
  logic retire;

  assign window_full = (issue_count - retire_count) == 5'(SLOTS);
  assign retire_slot = retire_count[3:0];
  assign retire      = issue_count != retire_count && issued[retire_slot] && pending[retire_slot] == '0;
  assign idle        = issue_count == retire_count && state == WAIT_FRAME;

  // burst shape
  logic [4:0] block_room;
  logic [4:0] burst_size;

  assign block_room = 5'd16 - {1'b0, beat_address[3:0]};
  assign burst_size = beats_left < {2'b0, block_room} ? beats_left[4:0] : block_room;

  assign frame_ready = state == WAIT_FRAME && !window_full;

  // request outputs
  logic send_fire;
  logic first_beat;
  logic out_of_range;

  assign out_of_range = frame_address[31:27] != 5'd0;
  assign send_fire    = state == SEND && mem_req_ready[channel];

  always_comb begin
    mem_req_valid = 2'b00;
    mem_req_valid[channel] = state == SEND;
    mem_req_write = 2'b11;
    mem_req_addr  = {2{beat_address[22:7], beat_address[5:0]}};
    mem_req_beats = {2{burst_size[3:0] - 4'd1}};
    mem_req_tag   = {2{2'b00, slot}};
    mem_req_data  = {2{beat_rd_data[127:0]}};
    mem_req_strb  = {2{beat_rd_data[143:128]}};
    mem_req_last  = {2{burst_left == 5'd1}};
  end

  // The last beat of a burst reads nothing ahead, because READ fetches the next
  // beat again and the ring may be taking the next frame's beats there.
  assign beat_rd_en   = state == READ || (send_fire && burst_left != 5'd1);
  assign beat_rd_addr = ring_address;

  // burst sequencing
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= WAIT_FRAME;
      issue_count     <= '0;
      release_pointer <= '0;
      ring_address    <= '0;
      first_beat      <= 1'b0;
    end else begin
      unique case (state)
        WAIT_FRAME: if (frame_valid && frame_ready) begin
          if (frame_accept) begin
            slot          <= issue_count[3:0];
            frame_beats_latched <= frame_beats;
            issue_count   <= issue_count + 1'b1;
            beat_address  <= frame_address[26:4];
            beats_left    <= frame_beats;
            ring_address  <= frame_start;
            state         <= state_t'(out_of_range || frame_beats == '0 ? WAIT_FRAME : READ);
          end
          if (!frame_accept || out_of_range || frame_beats == '0)
            release_pointer <= release_pointer + 10'(frame_beats);
        end

        READ: begin
          state        <= SEND;
          channel      <= beat_address[6];
          burst_left   <= burst_size;
          first_beat   <= 1'b1;
          ring_address <= ring_address + 1'b1;
        end

        SEND: if (send_fire) begin
          first_beat   <= 1'b0;
          burst_left   <= burst_left - 1'b1;
          beats_left   <= beats_left - 1'b1;
          beat_address <= beat_address + 1'b1;
          if (burst_left == 5'd1) begin
            if (beats_left == 7'd1) begin
              state           <= WAIT_FRAME;
              release_pointer <= release_pointer + 10'(frame_beats_latched);
            end else begin
              state <= READ;
            end
          end else begin
            ring_address <= ring_address + 1'b1;
          end
        end

        default: state <= WAIT_FRAME;
      endcase
    end
  end

  // slot updates
  logic       open_slot;
  logic       burst_start;
  logic       frame_issued;

  assign open_slot    = state == WAIT_FRAME && frame_valid && frame_ready && frame_accept;
  assign burst_start  = send_fire && first_beat;
  assign frame_issued = send_fire && burst_left == 5'd1 && beats_left == 7'd1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      retire_count <= '0;
      landed_valid <= 1'b0;
      for (int i = 0; i < SLOTS; i++) begin
        pending[i] <= '0;
        failed[i]  <= 1'b0;
        issued[i]  <= 1'b0;
      end
    end else begin
      landed_valid <= 1'b0;

      for (int i = 0; i < SLOTS; i++) begin
        logic [2:0] count;
        count = pending[i];
        if (burst_start && slot == 4'(i)) count = count + 1'b1;
        for (int c = 0; c < 2; c++) begin
          if (mem_wr_resp_valid[c] && mem_wr_resp_tag[6*c +: 4] == 4'(i)) begin
            count = count - 1'b1;
            if (mem_wr_resp_err[c]) failed[i] <= 1'b1;
          end
        end
        pending[i] <= count;
      end

      if (frame_issued) issued[slot] <= 1'b1;

      if (open_slot) begin
        failed[issue_count[3:0]]        <= out_of_range;
        issued[issue_count[3:0]]        <= out_of_range || frame_beats == '0;
        slot_sequence[issue_count[3:0]] <= frame_sequence;
        slot_epoch[issue_count[3:0]]    <= frame_epoch;
      end

      if (retire) begin
        retire_count    <= retire_count + 1'b1;
        landed_valid    <= 1'b1;
        landed_epoch    <= slot_epoch[retire_slot];
        landed_sequence <= slot_sequence[retire_slot];
        landed_error    <= failed[retire_slot];
      end
    end
  end

endmodule
