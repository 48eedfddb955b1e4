// Clock or high-fanout enable onto a primary clock network
module gdg_global_buffer (
  input  logic signal_in,
  output logic signal_out
);

  DCCA buffer (.CLKI(signal_in), .CE(1'b1), .CLKO(signal_out));

endmodule
