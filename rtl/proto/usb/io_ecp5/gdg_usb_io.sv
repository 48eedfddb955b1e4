// FT232H pins in ECP5 I/O cells
module gdg_usb_io (
  input  logic       clk,
  input  logic       rst,

  // next values of the pins, registered here
  input  logic [7:0] io_data_out,
  input  logic       io_data_oe,
  input  logic       io_rd_n,
  input  logic       io_wr_n,
  input  logic       io_oe_n,

  // inputs registered here, except TXE#
  output logic [7:0] io_data_in,
  output logic       io_rxf_n,
  output logic       io_txe_n,

  inout  wire  [7:0] usb_data,
  input  logic       usb_rxf_n,
  input  logic       usb_txe_n,
  output logic       usb_rd_n,
  output logic       usb_wr_n,
  output logic       usb_oe_n
);

  // Every input passes a DELAYG in SCLK_ZEROHOLD mode, because the FT232H changes its
  // outputs as early as 1 ns after CLKOUT and CLKOUT reaches our registers later than
  // that through its global network. DEL_VALUE is the mode's tap count: nextpnr takes
  // DEL_VALUE over DEL_MODE, and Yosys writes its default of 0 when it is left out.
  localparam int ZEROHOLD_TAPS = 59;

  // strobes, high from reset
  OFS1P3BX rd_out (.SCLK(clk), .SP(1'b1), .PD(rst), .D(io_rd_n), .Q(usb_rd_n));
  OFS1P3BX wr_out (.SCLK(clk), .SP(1'b1), .PD(rst), .D(io_wr_n), .Q(usb_wr_n));
  OFS1P3BX oe_out (.SCLK(clk), .SP(1'b1), .PD(rst), .D(io_oe_n), .Q(usb_oe_n));

  // flags
  logic rxf_delayed;

  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(ZEROHOLD_TAPS)) rxf_delay (.A(usb_rxf_n), .Z(rxf_delayed));
  IFS1P3BX rxf_in (.SCLK(clk), .SP(1'b1), .PD(rst), .D(rxf_delayed), .Q(io_rxf_n));

  // TXE# decides in the same cycle whether WR# wrote, so it goes to the fabric unregistered
  DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(ZEROHOLD_TAPS)) txe_delay (.A(usb_txe_n), .Z(io_txe_n));

  // data bus, released from reset
  for (genvar i = 0; i < 8; i++) begin : data_pins
    logic out_q;
    logic tristate_q;
    logic pad_in;
    logic pad_delayed;

    OFS1P3DX data_out (.SCLK(clk), .SP(1'b1), .CD(rst), .D(io_data_out[i]), .Q(out_q));
    OFS1P3BX data_tri (.SCLK(clk), .SP(1'b1), .PD(rst), .D(~io_data_oe),    .Q(tristate_q));
    BB       data_pad (.I(out_q), .T(tristate_q), .O(pad_in), .B(usb_data[i]));
    DELAYG #(.DEL_MODE("SCLK_ZEROHOLD"), .DEL_VALUE(ZEROHOLD_TAPS)) data_delay (.A(pad_in), .Z(pad_delayed));
    IFS1P3DX data_in  (.SCLK(clk), .SP(1'b1), .CD(rst), .D(pad_delayed),    .Q(io_data_in[i]));
  end

endmodule
