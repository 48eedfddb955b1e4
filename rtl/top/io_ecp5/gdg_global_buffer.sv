// Clock or high-fanout enable onto a primary clock network
module gdg_global_buffer #(
  parameter string SITE = ""
) (
  input  logic signal_in,
  output logic signal_out
);

  // A clock whose pin can reach buffers on more than one edge gets a fixed site, because
  // the placer may otherwise take a buffer on the far edge and put fabric routing in
  // front of the clock network.
  if (SITE != "") begin : placed
    (* BEL = SITE *) DCCA buffer (.CLKI(signal_in), .CE(1'b1), .CLKO(signal_out));
  end else begin : placed
    DCCA buffer (.CLKI(signal_in), .CE(1'b1), .CLKO(signal_out));
  end

endmodule
