// Branches that leave outputs unassigned, an array read with a variable index and a narrow memory
module undefined_case (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] index,
  input  logic       load,
  input  logic       hold,
  input  logic [4:0] value,
  output logic [4:0] held,
  output logic [4:0] picked,
  output logic [4:0] stored
);
  logic [4:0] table_entry [6];
  logic [4:0] memory [16];
  logic [3:0] address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) held <= '0;
    else if (load) begin
      if (!hold) held <= value;
    end
  end

  always_ff @(posedge clk) begin
    if (load && index < 3'd6) table_entry[index] <= value;
    picked <= index < 3'd6 ? table_entry[index] : '0;
  end

  always_ff @(posedge clk) begin
    address <= address + 1'b1;
    if (load) memory[address] <= value;
    stored <= memory[index];
  end
endmodule
