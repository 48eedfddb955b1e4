// Drain of finished segment buffers to the scatter unit
//
// Segments are drained in order, and within a segment output 0 to m-1 and lanes 0 to
// 255 of each. A read is requested only while the buffer of the current segment is
// full and the output FIFO has room for it and for every read still in flight, so
// the corrected words never need to be held back. A segment buffer is released as
// soon as its last word has been read.
module gdg_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  input  logic         start,
  input  logic         flush,
  input  logic [2:0]   output_count,
  input  logic [1:0]   buffer_full,

  output logic         read_request,
  output logic [1:0]   read_output,
  output logic [8:0]   read_address,
  output logic [11:0]  read_tag,
  input  logic         read_grant,
  input  logic         return_valid,
  input  logic [127:0] return_data,
  input  logic [11:0]  return_tag,

  output logic         segment_drained,
  output logic         segment_drained_buffer,
  output logic         finished,
  output logic         busy,

  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [127:0] drain_data,
  output logic [1:0]   drain_output,
  output logic [7:0]   drain_index,
  output logic [1:0]   drain_segment
);

  // read sequence
  logic [1:0] segment;
  logic [1:0] output_number;
  logic [7:0] lane;
  logic       all_read;
  logic [3:0] reserved;
  logic       last_output;
  logic       pop;

  assign last_output  = {1'b0, output_number} == output_count - 3'd1;
  assign read_request = ~flush & ~all_read & buffer_full[segment[0]] & (reserved < 4'd8);
  assign read_output  = output_number;
  assign read_address = {segment[0], lane};
  assign read_tag     = {output_number, segment, lane};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      segment         <= 2'd0;
      output_number   <= 2'd0;
      lane            <= 8'd0;
      all_read        <= 1'b1;
      segment_drained <= 1'b0;
    end else if (enable) begin
      segment_drained <= 1'b0;
      if (start) begin
        segment       <= 2'd0;
        output_number <= 2'd0;
        lane          <= 8'd0;
        all_read      <= 1'b0;
      end else if (read_grant) begin
        lane <= lane + 8'd1;
        if (lane == 8'hFF) begin
          if (last_output) begin
            output_number   <= 2'd0;
            segment         <= segment + 2'd1;
            segment_drained <= 1'b1;
            if (segment == 2'd3) all_read <= 1'b1;
          end else begin
            output_number <= output_number + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) segment_drained_buffer <= segment[0];
  end

  // FIFO slots, counting reads in flight
  logic dropped;

  assign dropped = return_valid & flush;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         reserved <= 4'd0;
    else if (enable) begin
      if (start)     reserved <= 4'd0;
      else           reserved <= reserved + 4'(read_grant) - 4'(pop) - 4'(dropped);
    end
  end

  // output FIFO
  logic          fifo_valid;
  logic [139:0]  fifo_head;
  // Only the assertion reads the FIFO count.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]    fifo_count;
  /* verilator lint_on UNUSEDSIGNAL */

  // The shared FIFO has no enable input, so its strobes carry the enable instead.
  gdg_fifo #(.WIDTH(140), .DEPTH_LOG2(3)) output_fifo (
    .clk      (clk),
    .rst      (rst),
    .wr_valid (enable & return_valid & ~flush),
    // A slot is reserved before every read, so the FIFO is never full when written.
    /* verilator lint_off PINCONNECTEMPTY */
    .wr_ready (),
    /* verilator lint_on PINCONNECTEMPTY */
    .wr_data  ({return_tag, return_data}),
    .rd_valid (fifo_valid),
    .rd_ready (enable & (flush | drain_ready)),
    .rd_data  (fifo_head),
    .count    (fifo_count)
  );

  assign pop           = fifo_valid & (flush | drain_ready);
  assign drain_valid   = fifo_valid & ~flush;
  assign drain_data    = fifo_head[127:0];
  assign drain_output  = fifo_head[139:138];
  assign drain_segment = fifo_head[137:136];
  assign drain_index   = fifo_head[135:128];

  assign finished = all_read & ~fifo_valid & (reserved == 4'd0);
  assign busy     = fifo_valid | (reserved != 4'd0);

`ifdef GDG_ASSERT
  always @(posedge clk) begin
    if (enable) begin
      assert (fifo_count <= 4'd8 && reserved >= fifo_count)
        else $error("gdg_drain: FIFO slots miscounted (%0d reserved, %0d held)", reserved, fifo_count);
    end
  end
`endif

endmodule
