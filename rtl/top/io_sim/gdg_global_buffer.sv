// Global buffer, simulation version
module gdg_global_buffer #(
  /* verilator lint_off UNUSEDPARAM */
  parameter string SITE = ""
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic signal_in,
  output logic signal_out
);

  assign signal_out = signal_in;

endmodule
