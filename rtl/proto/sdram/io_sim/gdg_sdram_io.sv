// SDRAM pins of one channel, behavioral model of the ECP5 I/O cells
module gdg_sdram_io (
  input  logic        clk,
  input  logic        clk_pin,

  input  logic        io_cke,
  input  logic        io_cs_n,
  input  logic        io_ras_n,
  input  logic        io_cas_n,
  input  logic        io_we_n,
  input  logic [1:0]  io_ba,
  input  logic [12:0] io_addr,
  input  logic [3:0]  io_dqm,
  input  logic [31:0] io_dq_out,
  input  logic        io_dq_oe_n,
  output logic [31:0] io_dq_in,

  output logic        dram_clk,
  output logic        dram_cke,
  output logic        dram_cs_n,
  output logic        dram_ras_n,
  output logic        dram_cas_n,
  output logic        dram_we_n,
  output logic [1:0]  dram_ba,
  output logic [12:0] dram_a,
  output logic [3:0]  dram_dqm,
  inout  wire  [31:0] dram_dq
);

  logic [31:0] dq_q;
  logic        oe_n_q;

  assign dram_clk = clk_pin;

  always_ff @(posedge clk) begin
    dram_cke   <= io_cke;
    dram_cs_n  <= io_cs_n;
    dram_ras_n <= io_ras_n;
    dram_cas_n <= io_cas_n;
    dram_we_n  <= io_we_n;
    dram_ba    <= io_ba;
    dram_a     <= io_addr;
    dram_dqm   <= io_dqm;
    dq_q       <= io_dq_out;
    oe_n_q     <= io_dq_oe_n;
    io_dq_in   <= dram_dq;
  end

  assign dram_dq = oe_n_q ? 'z : dq_q;

endmodule
