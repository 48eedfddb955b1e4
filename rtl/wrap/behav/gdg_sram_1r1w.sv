// Two-port SRAM, one read and one write port, silicon behavioral model
module gdg_sram_1r1w #(
  parameter int WIDTH = 144,
  parameter int DEPTH = 512,
  parameter int ADDR_BITS = $clog2(DEPTH),
  parameter bit NO_COLLISION = 1'b0
) (
  input  logic                 clk,
  input  logic                 clk_en,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic                 rd_en,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  logic [WIDTH-1:0] cells [DEPTH];

  // Read-before-write ordering returns the old word on a same-address collision,
  // as the compiled macro does.
  always_ff @(posedge clk) begin
    if (clk_en && rd_en) rd_data <= cells[rd_addr];
    if (clk_en && wr_en) cells[wr_addr] <= wr_data;
  end

  // The FPGA wrapper leaves a collision undefined when NO_COLLISION is set, so a
  // collision is an error here.
`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (NO_COLLISION && clk_en && rd_en && wr_en && rd_addr == wr_addr)
      $error("gdg_sram_1r1w %m: read and write of address %0d in one cycle", rd_addr);
  end
`endif

endmodule
