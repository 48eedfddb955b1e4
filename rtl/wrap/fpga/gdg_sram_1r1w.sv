// Two-port SRAM, one read and one write port, block RAM for the prototype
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

  // The read register is the block RAM's own address register, so the one-cycle
  // read of the silicon macro is kept and no output register is added.
  //
  // A user that never reads and writes one address in the same cycle sets
  // NO_COLLISION. The array is then mapped onto the block RAMs as it is, because
  // otherwise Yosys delays every write by a cycle and adds a bypass (about 300
  // flip-flops and 150 LUTs for 144 bits) to return the old word on a collision.
  if (NO_COLLISION) begin : free
    (* no_rw_check *) logic [WIDTH-1:0] cells [DEPTH];

    always_ff @(posedge clk) begin
      if (clk_en && wr_en) cells[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (clk_en && rd_en) rd_data <= cells[rd_addr];
    end
  end else begin : ordered
    logic [WIDTH-1:0] cells [DEPTH];

    always_ff @(posedge clk) begin
      if (clk_en && wr_en) cells[wr_addr] <= wr_data;
    end

    always_ff @(posedge clk) begin
      if (clk_en && rd_en) rd_data <= cells[rd_addr];
    end
  end

endmodule
