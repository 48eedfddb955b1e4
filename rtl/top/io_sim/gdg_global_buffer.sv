// Global buffer, simulation version
module gdg_global_buffer #(
  parameter string SITE = ""
) (
  input  logic signal_in,
  output logic signal_out
);

  assign signal_out = signal_in;

endmodule
