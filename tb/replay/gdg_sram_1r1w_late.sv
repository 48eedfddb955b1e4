// Two-port SRAM with one extra cycle of read latency, for the replay's own failing case
/* verilator lint_off DECLFILENAME */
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
  logic [WIDTH-1:0] rd_early;

  // The word goes through one more register than the silicon macro has, so the
  // replay of a capture made with one-cycle reads must report a mismatch.
  always_ff @(posedge clk) begin
    if (clk_en && rd_en) rd_early <= cells[rd_addr];
    if (clk_en) rd_data <= rd_early;
    if (clk_en && wr_en) cells[wr_addr] <= wr_data;
  end

  wire unused = NO_COLLISION;

endmodule
