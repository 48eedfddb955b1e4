# RGMII interface timing budget

Both ports run 1000BASE-T only, so each RGMII pin carries one nibble per edge of a 125 MHz clock and every data eye is half a period wide (4.0 ns). We assume the PHY is strapped or configured for an internal delay on its receive path only. It then centres RXC in the receive eye itself, and it must not add its own transmit delay, because we already place TXC a quarter period after the data.

Figures marked (A) are assumed. They come from typical gigabit PHY data sheets, the timing table of the Reduced Gigabit Media Independent Interface specification, version 2.0, the ECP5 and ECP5-5G Family Data Sheet (section External Switching Characteristics, typed in from memory) and our own estimates of the board, and they must be checked against the chosen PHY, the data sheet and the board layout before the board is built. Cell figures are nextpnr-ecp5's delay model from the Project Trellis timing database. The remaining figures follow from the clock plan.

The transmit side closes with 0.40 ns of margin. The receive side does not close as placed, because the input delays that should align the data with RXC are set to zero taps in the netlist (below). Its worst slack is -1.73 ns, on hold at the IDDRX1F of port 0, and port 1 is worse, because its clock buffer is placed on the far edge of the device.

## Transmit, at the PHY inputs

The data and TX_CTL leave through ODDRX1F cells clocked by `tx_clk`, and TXC leaves through an ODDRX1F clocked by `tx_clk_90` with D0 = 1 and D1 = 0. All six outputs are in bank 1 and use the same output path, so the nominal clock edge sits 2.0 ns after each data edge.

| Item | Value |
|---|---|
| Half period (data eye) | 4.00 ns |
| TXC delay from the 90 degree PLL output | 2.00 ns |
| PLL output phase error, `tx_clk` to `tx_clk_90` (A) | ±0.10 ns |
| Output skew between ODDRX1F pins in one bank (A) | ±0.20 ns |
| Duty cycle distortion of the DDR outputs (A) | ±0.20 ns |
| Board trace mismatch, TXC to TXD (A) | ±0.10 ns |
| Total skew | ±0.60 ns |
| Worst setup at the PHY (2.00 - 0.60) | 1.40 ns |
| Worst hold at the PHY (4.00 - 2.00 - 0.60) | 1.40 ns |
| PHY requirement, setup and hold without internal delay (A) | 1.00 ns, 0.80 ns |
| Margin, setup and hold | 0.40 ns, 0.60 ns |

The transmit side was not redone on the routed design. `tx_clk` and `tx_clk_90` now pass DCCAs of their own (`DCC_TX_CLK`, `DCC_TX_CLK_90`), which nextpnr does not time either. Both are loads of PLL A and reach the ODDRX1F cells of one bank, so their insertion delays cancel to within the skew already in the table.

## Receive, at our IDDRX1F inputs

The PHY drives RXC centred in the eye. RXC enters on a primary clock pin (`eth0_rxc` B12, `eth1_rxc` D11), passes a DCCA of its own (`DCC_ETH0_RXC`, `DCC_ETH1_RXC`) onto a primary clock network and clocks the IDDRX1F of each data and RX_CTL pin. Every data and RX_CTL input passes a DELAYG first, whose SCLK_CENTERED mode is meant to delay the data by as much as the clock network delays RXC, so that the centred edge stays centred at the IDDRX1F (ECP5 and ECP5-5G High-Speed I/O Interface, input delay modes).

### As placed

We read the cells from two placements of the whole design on seed 1 (RTL of dccf3f4, and the same with the FT232H I/O change of the USB interface budget, whose Ethernet part is identical). The sites and delays are the same in both. The routed seeds of dccf3f4 had not finished when this was written, and nextpnr does not move I/O cells or clock buffers during routing.

| Cell | Port 0 | Port 1 |
|---|---|---|
| RXC pad | X71/Y0 PIOA (B12) | X69/Y0 PIOA (D11) |
| DCCA | X67/Y0 TDCC9, top edge | X67/Y95 BDCC0, bottom edge |
| Pad to DCCA, nextpnr estimate | 0.87 ns | 6.82 ns |
| DCCA to the IDDRX1F | 0 ns in nextpnr's model | 0 ns in nextpnr's model |
| RX_CTL, RXD[3:0] I/O logic | X78 to X83/Y0, SIOLOGIC, mode IDDRX1_ODDRX1 | X110 to X114/Y0, SIOLOGIC, mode IDDRX1_ODDRX1 |
| DELAYG tap count (`DELAY.DEL_VALUE`) | 0 | 0 |

Two things differ from what the RTL asks for.

* The delay is zero taps, not SCLK_CENTERED. nextpnr turns `DEL_MODE` into a tap count (39 for SCLK_CENTERED) and then replaces it with `DEL_VALUE` whenever the netlist has one. Yosys writes every parameter of the black box, so `DEL_VALUE` is always there with its default of 0, and the mode is lost. `gdg_eth_io` must set `DEL_VALUE` to the mode's tap count, as `gdg_usb_io` now does for SCLK_ZEROHOLD.
* Port 1's clock buffer is on the bottom edge while its pin is on the top, so RXC crosses the device in general routing before it reaches the global network. nextpnr estimates that wire at 6.82 ns against 0.87 ns for port 0, and no delay mode compensates for it. The buffer must be locked to a top-edge DCCA site in the constraints.

### Budget

The eye is taken at the pins with the assumed PHY and board figures, and then moved to the IDDRX1F with the cell figures and the clock insertion delay. As in the USB budget, that insertion delay comes from the ECP5 data sheet: its tH and tCO for a primary clock, less the Trellis figures of the I/O cells, give 2.19 to 3.36 ns (A), and we use 3.36 ns for hold and 0 for setup. Times are relative to an RXC edge at our pin.

| Item | Value |
|---|---|
| PHY output setup, data to RXC, with internal delay (A) | 1.20 ns |
| PHY output hold, RXC to data, with internal delay (A) | 1.20 ns |
| Board trace mismatch, RXC to RXD (A) | ±0.10 ns |
| Input skew between pins in one bank (A) | ±0.10 ns |
| Data valid at our pins | -1.00 to +1.00 ns |
| LVCMOS25 input buffer, pad to PADDI (Trellis, PIO LVCMOS25) | 0.826 to 0.876 ns |
| Clock insertion delay, pin to IDDRX1F (A) | 0 to 3.36 ns |
| IDDRX1F setup / hold at DI (Trellis, IOLOGIC IDDRX1F) | 0.305 / 0.197 ns |

With zero taps, as placed, the data reaches DI 0.83 to 0.88 ns after the pin, and the clock up to 3.36 ns after it.

setup slack = t_ins + 1.00 - 0.876 - 0.305 = t_ins - 0.18 ns, at least -0.18 ns and 3.18 ns at t_ins = 3.36 ns

hold slack = 1.00 + 0.826 - t_ins - 0.197 = 1.63 - t_ins ns, -1.73 ns at t_ins = 3.36 ns

Hold is met only if the insertion delay is under 1.63 ns, and both readings of the data sheet put it higher (2.19 and 3.36 ns), so the IDDRX1F samples after the eye has closed. Port 1's clock is later still by about 5.95 ns of routing, more than a whole bit time, so its sample point depends on a long fabric wire whose delay over process, voltage and temperature is not budgeted anywhere.

With the intended delay the budget is the one we had before. The SCLK_CENTERED delay is defined to match the clock network of a primary clock pin, and with its residual error taken as ±0.40 ns (A) the IDDRX1F keeps 0.60 ns on each side of the eye, which leaves 0.40 ns of setup and 0.30 ns of hold against its assumed requirement of 0.20 and 0.30 ns (A). That holds for port 0 once the tap count is set, and for port 1 only once its buffer is also on the top edge.

| Receive slack | Setup | Hold |
|---|---|---|
| As placed, port 0 (0 taps) | -0.18 to 3.18 ns | -1.73 ns |
| As placed, port 1 (0 taps, bottom DCCA) | not bounded | not bounded |
| Intended, both ports (39 taps, top DCCA) | 0.40 ns | 0.30 ns |

The fix for the board is the tap count in `gdg_eth_io` and a fixed top-edge site for `DCC_ETH1_RXC`. Both were tried on a small design with the D11 clock pin and two receive pins of port 1, routed alone: `DEL_VALUE` 39 beside `DEL_MODE` gave 39 taps in the bitstream configuration, and a `BEL` attribute of `X67/Y0/TDCC10` on the DCCA (a top-edge site that the whole design leaves free) kept it there, with 0.95 ns from the pad to the buffer. A fixed site can change which global network the buffer gets, so the routing check (`flow/check_routing.py`) must pass on the whole design afterwards. If the board still shows errors, the DELAYG can go to a fixed tap value found on the board (`RX_DELAY_MODE` in `gdg_eth_io`, with `DEL_VALUE`).

## What the tools check

nextpnr has no model of the external PHY, so these pin-to-pin figures are not part of any timing report. The routed design covers only the internal paths: the IDDRX1F outputs to the first register in the receive clock, and the transmit logic to the ODDRX1F inputs in `tx_clk`.

In the placements of both netlists the receive clocks pass their 125 MHz constraint as nextpnr estimates it: `eth0_rxc_global` at 129.63 and 179.99 MHz and `eth1_rxc_global` at 144.76 and 167.11 MHz (dccf3f4 and this change, seed 1, before routing). Out of context the receive MAC closed at 218.9 MHz. The routed figures of the four seeds of dccf3f4 were not available when this was written. nextpnr puts no delay on a global network and none on the DELAYG, so the zero tap count shows up in none of its reports, and port 1's buffer only as a wire delay in the SDF. Both were found by reading the placed netlist.

## Not yet checked

The assumed figures above have not been compared with a PHY data sheet or the ECP5 data sheet. nextpnr does not model the DELAYG, so the receive margins with the intended delay rest on the definition of the SCLK_CENTERED mode, not on a delay figure. The figures read here come from placements, not from a routed design, and the tap count and buffer fixes have not been made or run.

## Worst slack

Transmit 0.40 ns (setup at the PHY). Receive -1.73 ns (hold at the IDDRX1F of port 0 as placed, port 1 not bounded), and 0.30 ns once the tap count and port 1's clock buffer are fixed.
