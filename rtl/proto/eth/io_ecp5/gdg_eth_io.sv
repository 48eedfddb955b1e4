// RGMII pins on ECP5 DDR cells
module gdg_eth_io #(
  parameter string RX_DELAY_MODE = "SCLK_CENTERED",
  parameter int    RX_DELAY_TAPS = 39
) (
  // transmit, tx_clk domain
  input  logic       tx_clk,
  input  logic       tx_clk_90,
  input  logic       tx_en,
  input  logic       tx_er,
  input  logic [7:0] tx_data,

  // receive, rx_clk domain
  output logic       rx_clk,
  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_data,

  // management and PHY reset
  input  logic       mdc,
  input  logic       mdio_out,
  input  logic       mdio_oe,
  output logic       mdio_in,
  input  logic       phy_reset_n,

  // pins
  output logic       eth_txc,
  output logic       eth_tx_ctl,
  output logic [3:0] eth_txd,
  input  logic       eth_rxc,
  input  logic       eth_rx_ctl,
  input  logic [3:0] eth_rxd,
  output logic       eth_mdc,
  inout  wire        eth_mdio,
  output logic       eth_reset_n
);

  // transmit data and control
  logic [4:0] tx_d0;
  logic [4:0] tx_d1;
  logic [4:0] tx_pin;

  assign tx_d0 = {tx_en, tx_data[3:0]};
  assign tx_d1 = {tx_en ^ tx_er, tx_data[7:4]};

  for (genvar i = 0; i < 5; i++) begin : g_tx
    ODDRX1F tx_ddr (.SCLK(tx_clk), .RST(1'b0), .D0(tx_d0[i]), .D1(tx_d1[i]), .Q(tx_pin[i]));
  end

  assign {eth_tx_ctl, eth_txd} = tx_pin;

  // TXC from the 90 degree copy, so the clock edge sits in the middle of the data eye
  ODDRX1F txc_ddr (.SCLK(tx_clk_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(eth_txc));

  // receive
  logic [4:0] rx_pin;
  logic [4:0] rx_delayed;
  logic [4:0] rx_q0;
  logic [4:0] rx_q1;

  assign rx_clk = eth_rxc;
  assign rx_pin = {eth_rx_ctl, eth_rxd};

  // The PHY centres RXC in the eye, but RXC reaches the IDDRX1F through the
  // primary clock tree, so the data is delayed by the factory setting that
  // matches that insertion delay. DEL_VALUE carries the mode's own tap count, because
  // nextpnr takes DEL_VALUE over DEL_MODE and Yosys writes its default of 0 otherwise.
  for (genvar i = 0; i < 5; i++) begin : g_rx
    DELAYG #(.DEL_MODE(RX_DELAY_MODE), .DEL_VALUE(RX_DELAY_TAPS)) rx_delay (.A(rx_pin[i]), .Z(rx_delayed[i]));
    IDDRX1F rx_ddr (.D(rx_delayed[i]), .SCLK(rx_clk), .RST(1'b0), .Q0(rx_q0[i]), .Q1(rx_q1[i]));
  end

  always_ff @(posedge rx_clk) begin
    rx_dv   <= rx_q0[4];
    rx_er   <= rx_q0[4] ^ rx_q1[4];
    rx_data <= {rx_q1[3:0], rx_q0[3:0]};
  end

  // management, the tristate becomes the pin's own buffer in synthesis
  assign eth_mdio    = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in     = eth_mdio;
  assign eth_mdc     = mdc;
  assign eth_reset_n = phy_reset_n;

endmodule
