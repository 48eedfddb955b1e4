// Message buffer between the subsystem's message port and the transmit framer
//
// A message is taken only when the 512-beat ring and the message queue have room
// for all of it, and then moves one beat per cycle up to its last beat. Beats keep
// their memory lanes and strobes. The head message leaves when the framer has sent
// it or the transport has discarded it.
module gdg_eth_tx_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [31:0]  msg_addr,
  input  logic [10:0]  msg_len,
  input  logic [5:0]   msg_id,
  input  logic [127:0] msg_data,
  input  logic [15:0]  msg_strb,
  input  logic         msg_last,

  output logic         head_valid,
  output logic [31:0]  head_address,
  output logic [10:0]  head_length,
  output logic [5:0]   head_id,
  output logic [8:0]   head_start,
  output logic [6:0]   head_beats,
  input  logic         head_pop,

  input  logic         beat_rd_en,
  input  logic [8:0]   beat_rd_addr,
  output logic [143:0] beat_rd_data
);

  localparam int RING_BEATS = 512;

  logic        in_message;
  logic [9:0]  write_pointer;
  logic [9:0]  release_pointer;
  logic [8:0]  start_pointer;
  logic [6:0]  beats;
  logic [31:0] address;
  logic [10:0] length;
  logic [5:0]  id;

  // room check at the first beat
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] end_lane;  // only the beat index is needed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [6:0]  needed;
  logic [9:0]  used;
  logic        queue_ready;
  logic        room;
  logic        fire;

  assign end_lane  = {8'd0, msg_addr[3:0]} + {1'b0, msg_len} - 12'd1;
  assign needed    = end_lane[10:4] + 7'd1;
  assign used      = write_pointer - release_pointer;
  assign room      = {3'd0, needed} <= 10'(RING_BEATS) - used && queue_ready;
  assign msg_ready = in_message || (enable && msg_valid && room);
  assign fire      = msg_valid && msg_ready;

  gdg_sram_1r1w #(.WIDTH(144), .DEPTH(RING_BEATS), .NO_COLLISION(1'b1)) ring (
    .clk(clk), .clk_en(1'b1),
    .wr_en(fire), .wr_addr(write_pointer[8:0]), .wr_data({msg_strb, msg_data}),
    .rd_en(beat_rd_en), .rd_addr(beat_rd_addr), .rd_data(beat_rd_data));

  logic        queue_valid;
  logic        queue_pop;
  logic [64:0] queue_data;

  gdg_fifo #(.WIDTH(32 + 11 + 6 + 9 + 7), .DEPTH_LOG2(3)) queue (
    .clk(clk), .rst(rst),
    .wr_valid(fire && msg_last), .wr_ready(queue_ready),
    .wr_data({in_message ? address : msg_addr, in_message ? length : msg_len, in_message ? id : msg_id,
              in_message ? start_pointer : write_pointer[8:0], beats + 7'd1}),
    .rd_valid(queue_valid), .rd_ready(queue_pop), .rd_data(queue_data), .count());

  // head register, so the framer and the transport see flops
  assign queue_pop = queue_valid && (!head_valid || head_pop);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                         head_valid <= 1'b0;
    else if (!head_valid || head_pop) head_valid <= queue_valid;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) {head_address, head_length, head_id, head_start, head_beats} <= queue_data;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_message      <= 1'b0;
      write_pointer   <= '0;
      release_pointer <= '0;
      beats           <= '0;
    end else begin
      if (fire) begin
        write_pointer <= write_pointer + 1'b1;
        if (!in_message) begin
          address       <= msg_addr;
          length        <= msg_len;
          id            <= msg_id;
          start_pointer <= write_pointer[8:0];
        end
        in_message <= !msg_last;
        beats      <= msg_last ? 7'd0 : beats + 7'd1;
      end

      if (head_valid && head_pop) release_pointer <= release_pointer + 10'(head_beats);
    end
  end

endmodule
