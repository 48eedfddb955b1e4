// Two-entry skid buffer whose valid, ready and entry select all come from flops
module gdg_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry_0;
  logic [WIDTH-1:0] entry_1;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             in_fire;
  logic             out_fire;

  assign in_fire    = in_valid && in_ready;
  assign out_fire   = out_valid && out_ready;
  assign count_next = count + 2'(in_fire) - 2'(out_fire);

  // The downstream ready only moves the read pointer, so the late ready of a long
  // wire never reaches the enables of the data flops.
  assign out_data   = read_pointer ? entry_1 : entry_0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= '0;
      out_valid     <= 1'b0;
      in_ready      <= 1'b0;
    end else begin
      if (in_fire)  write_pointer <= !write_pointer;
      if (out_fire) read_pointer  <= !read_pointer;
      count     <= count_next;
      out_valid <= count_next != 2'd0;
      in_ready  <= count_next != 2'd2;
    end
  end

  // Two named registers rather than an array, because Yosys would put a
  // two-word array into LUT RAM, and logic cells are the scarcer resource here.
  always_ff @(posedge clk) begin
    if (in_fire && !write_pointer) entry_0 <= in_data;
    if (in_fire && write_pointer)  entry_1 <= in_data;
  end

endmodule
