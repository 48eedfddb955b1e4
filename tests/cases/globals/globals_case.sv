// Eight clocks and one fabric enable through global buffers, to check their network assignment
module globals_case #(
  parameter bit ORDERED = 1'b1
) (
  input  logic [7:0] clk,
  input  logic       enable_in,
  output logic [7:0] parity
);

  logic       enable;
  logic [7:0] buffered;

  DCCA enable_buffer (.CLKI(enable_in), .CE(1'b1), .CLKO(enable));

  for (genvar i = 0; i < 8; i++) begin : domain
    logic [7:0] count;

    always_ff @(posedge buffered[i]) begin
      if (enable) count <= count + 8'd1;
    end

    assign parity[i] = ^count;
  end

  // With ORDERED set, the clocks get buffers of their own whose names sort before
  // every other cell, so nextpnr serves them after the enable. Otherwise nextpnr
  // inserts their buffers itself and serves them first.
  for (genvar i = 0; i < 8; i++) begin : CLOCK
    if (ORDERED) begin : buffered_clock
      DCCA buffer (.CLKI(clk[i]), .CE(1'b1), .CLKO(buffered[i]));
    end else begin : plain_clock
      assign buffered[i] = clk[i];
    end
  end

endmodule
