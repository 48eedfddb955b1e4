// SDRAM pins of one channel in ECP5 I/O cells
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

  // clock pin
  ODDRX1F clock_out (.SCLK(clk_pin), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(dram_clk));

  // control pins
  // The command strobes use set flops so that the pins come out of configuration as
  // COMMAND INHIBIT instead of a mode register write.
  OFS1P3BX cke_out   (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(io_cke),   .Q(dram_cke));
  OFS1P3BX cs_out    (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(io_cs_n),  .Q(dram_cs_n));
  OFS1P3BX ras_out   (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(io_ras_n), .Q(dram_ras_n));
  OFS1P3BX cas_out   (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(io_cas_n), .Q(dram_cas_n));
  OFS1P3BX we_out    (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(io_we_n),  .Q(dram_we_n));

  for (genvar i = 0; i < 2; i++) begin : bank_pins
    OFS1P3DX ba_out (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(io_ba[i]), .Q(dram_ba[i]));
  end

  for (genvar i = 0; i < 13; i++) begin : address_pins
    OFS1P3DX a_out (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(io_addr[i]), .Q(dram_a[i]));
  end

  for (genvar i = 0; i < 4; i++) begin : mask_pins
    OFS1P3DX dqm_out (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(io_dqm[i]), .Q(dram_dqm[i]));
  end

  // data pins
  for (genvar i = 0; i < 32; i++) begin : data_pins
    logic out_q;
    logic tristate_q;
    logic pad_in;

    OFS1P3DX dq_out   (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(io_dq_out[i]), .Q(out_q));
    OFS1P3BX dq_tri   (.SCLK(clk), .SP(1'b1), .PD(1'b0), .D(io_dq_oe_n),  .Q(tristate_q));
    BB       dq_pad   (.I(out_q), .T(tristate_q), .O(pad_in), .B(dram_dq[i]));
    IFS1P3DX dq_in    (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(pad_in),        .Q(io_dq_in[i]));
  end

endmodule
