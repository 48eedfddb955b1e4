// A reset-only flag that feeds only a mux data input
module undefined_case (
  input  logic clk,
  input  logic rst,
  input  logic select,
  input  logic data,
  output logic flag_out
);
  logic flag, select_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flag        <= 1'b1;
      select_held <= 1'b0;
    end else begin
      select_held <= select;
    end
  end

  always_ff @(posedge clk) flag_out <= select_held ? flag : data;
endmodule
