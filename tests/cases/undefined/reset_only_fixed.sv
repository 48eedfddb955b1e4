// The same flag also cleared outside reset
module undefined_case (
  input  logic clk,
  input  logic rst,
  input  logic frame_valid,
  output logic tx_ctl
);
  logic tx_en, tx_er;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tx_en <= 1'b0;
      tx_er <= 1'b0;
    end else begin
      tx_en <= frame_valid;
      tx_er <= 1'b0;
    end
  end

  always_ff @(posedge clk) tx_ctl <= tx_en ^ tx_er;
endmodule
