// A reset-only field that nothing reads
module undefined_case (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] state_next,
  output logic [1:0] state_out
);
  logic [3:0] state;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) state <= '0;
    else     state[1:0] <= state_next;
  end

  assign state_out = state[1:0];
endmodule
