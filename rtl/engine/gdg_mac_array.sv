// GF(2^8) multiplier array, 16 byte lanes by 4 outputs, polynomial 0x11D
//
// Each coefficient is used as the 8 x 8 bit matrix of multiplication by it, and a
// product bit is the parity of the lane byte ANDed with one matrix row. While a
// source streams, the matrices of the next one are loaded into a register set per
// group of lanes. Each group copies them into its working set as the first lane of
// the new source moves up, and the products of a lane are registered in stage 4,
// where the accumulate loop adds them to the corrected word.
module gdg_mac_array #(
  parameter int GROUPS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      enable,

  input  logic                      coefficient_valid,
  input  logic [1:0]                coefficient_output,
  input  logic [$clog2(GROUPS)-1:0] coefficient_group,
  input  logic [7:0]                coefficient,

  input  logic                      lane_take,
  input  logic                      lane_source_start,
  input  logic [127:0]              lane_data,

  output logic [511:0]              products
);

  localparam int LANES_PER_GROUP = 16 / GROUPS;

  // Matrix bit 8i + j is bit i of coefficient * x^j.
  function automatic logic [63:0] expand(input logic [7:0] value);
    logic [63:0] matrix;
    logic [7:0]  column;
    column = value;
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) matrix[8*i + j] = column[i];
      column = {column[6:0], 1'b0} ^ (column[7] ? 8'h1D : 8'h00);
    end
    return matrix;
  endfunction

  function automatic logic [7:0] multiply(input logic [63:0] matrix, input logic [7:0] data);
    logic [7:0] product;
    for (int i = 0; i < 8; i++) product[i] = ^(matrix[8*i +: 8] & data);
    return product;
  endfunction

  // Next-source matrices. Every group copy is written in its own cycle of the
  // prefetch, so synthesis cannot merge the copies back into one high-fanout set.
  logic [63:0]             expanded;
  logic [GROUPS*256-1:0]   next_matrix;
  logic [GROUPS*256-1:0]   current_matrix;
  logic                    swap, swap_delayed;

  assign expanded = expand(coefficient);

  for (genvar g = 0; g < GROUPS; g++) begin : groups
    for (genvar r = 0; r < 4; r++) begin : outputs
      always_ff @(posedge clk) begin
        if (enable && coefficient_valid && coefficient_output == 2'(r) &&
            coefficient_group == $clog2(GROUPS)'(g))
          next_matrix[256*g + 64*r +: 64] <= expanded;
      end

      always_ff @(posedge clk) begin
        if (enable && swap_delayed) current_matrix[256*g + 64*r +: 64] <= next_matrix[256*g + 64*r +: 64];
      end
    end
  end

  // lane registers and source change
  // The working set is copied at the end of stage 2, one cycle before the next
  // prefetch can first write, and the lane data waits a cycle to stay in step.
  logic [127:0] taken_data;
  logic [127:0] waiting_data;
  logic [127:0] multiply_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      swap         <= 1'b0;
      swap_delayed <= 1'b0;
    end else if (enable) begin
      swap         <= lane_take & lane_source_start;
      swap_delayed <= swap;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (lane_take) taken_data <= lane_data;
      waiting_data  <= taken_data;
      multiply_data <= waiting_data;
    end
  end

  // products, output r lane b at bits [128r + 8b +: 8]
  for (genvar r = 0; r < 4; r++) begin : outputs
    for (genvar b = 0; b < 16; b++) begin : lanes
      localparam int G = b / LANES_PER_GROUP;

      always_ff @(posedge clk) begin
        if (enable) begin
          products[128*r + 8*b +: 8] <=
            multiply(current_matrix[256*G + 64*r +: 64], multiply_data[8*b +: 8]);
        end
      end
    end
  end

`ifdef GDG_ASSERT
  always @(posedge clk) begin
    if (enable && swap) begin
      assert (!coefficient_valid)
        else $error("gdg_mac_array: next matrices written before the working set copied them");
    end
  end
`endif

endmodule
