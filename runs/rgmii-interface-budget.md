# RGMII interface timing budget

Both ports run 1000BASE-T only, so each RGMII pin carries one nibble per edge of a 125 MHz clock and every data eye is half a period wide (4.0 ns). We assume the PHY is strapped or configured for an internal delay on its receive path only. It then centres RXC in the receive eye itself, and it must not add its own transmit delay, because we already place TXC a quarter period after the data.

Figures marked (A) are assumed. They come from the ECP5 and ECP5-5G Family Data Sheet (section External Switching Characteristics, typed in from memory) and our own estimates of the board, and they must be checked against the data sheet and the board layout before the board is built. The PHY figures are those of the timing table of the Reduced Gigabit Media Independent Interface specification, version 2.0, as the KSZ9031RNX data sheet reproduces it (section 7.1, Table 7-1, runs/datasheet-check.md), and must still be checked against the PHY actually fitted. Cell figures are nextpnr-ecp5's delay model from the Project Trellis timing database. The remaining figures follow from the clock plan.

The transmit side closes with 0.40 ns of margin. The receive side closes with 0.40 ns of setup and 0.30 ns of hold at the IDDRX1F, on assumed figures, now that every receive input has the SCLK_CENTERED delay and both receive clock buffers sit on the top edge beside their pins (RTL of 24d9d76). Before that change the delays were packed with zero taps and port 1's buffer was on the bottom edge, and the receive side missed hold by 1.73 ns (below). The figures of 24d9d76 come from its packed netlist and from a placement without routing, because no route of that RTL had finished when this was written.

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
| PHY requirement, setup and hold with the clock delayed by the sender (TsetupR, TholdR, RGMII v2.0) | 1.00 ns, 1.00 ns |
| Margin, setup and hold | 0.40 ns, 0.40 ns |

The transmit side was not redone on the routed design. `tx_clk` and `tx_clk_90` now pass DCCAs of their own (`DCC_TX_CLK`, `DCC_TX_CLK_90`), which nextpnr does not time either. Both are loads of PLL A and reach the ODDRX1F cells of one bank, so their insertion delays cancel to within the skew already in the table.

## Receive, at our IDDRX1F inputs

The PHY drives RXC centred in the eye. RXC and the five inputs it clocks are in bank 1, like the transmit pins, so no skew between banks enters. RXC enters on a primary clock pin (`eth0_rxc` B12, `eth1_rxc` D11), passes a DCCA of its own (`DCC_ETH0_RXC`, `DCC_ETH1_RXC`) onto a primary clock network and clocks the IDDRX1F of each data and RX_CTL pin. Every data and RX_CTL input passes a DELAYG first, whose SCLK_CENTERED mode is meant to delay the data by as much as the clock network delays RXC, so that the centred edge stays centred at the IDDRX1F (ECP5 and ECP5-5G High-Speed I/O Interface, input delay modes).

### Cells

The cells below are read from the placed netlists, which carry each cell's site and each DELAYG's tap count (`DELAY.DEL_VALUE` of the I/O logic). The first two columns are the RTL of dccf3f4, seed 1, placement only (the RTL of fc0c6e5 placed the same). The last two are the RTL of 24d9d76, seed 1, placement only, with the partial-parity RAMs bound to their sites as in the r2 and r3 routes. nextpnr does not move I/O cells or clock buffers during routing, so the sites and tap counts hold for the routed design. The wire delays are nextpnr's placement estimates.

| Cell | dccf3f4, port 0 | dccf3f4, port 1 | 24d9d76, port 0 | 24d9d76, port 1 |
|---|---|---|---|---|
| RXC pad | X71/Y0 PIOA (B12) | X69/Y0 PIOA (D11) | X71/Y0 PIOA (B12) | X69/Y0 PIOA (D11) |
| DCCA | X67/Y0 TDCC9, chosen by the placer | X67/Y95 BDCC0, chosen by the placer | X67/Y0 TDCC9, BEL attribute | X67/Y0 TDCC10, BEL attribute |
| Pad to DCCA | 0.87 ns | 6.82 ns | 0.87 ns | 0.62 ns |
| DCCA to the IDDRX1F | 0 ns in nextpnr's model | 0 ns | 0 ns | 0 ns |
| RX_CTL, RXD[3:0] I/O logic | X78 to X83/Y0 | X110 to X114/Y0 | X78 to X83/Y0 | X110 to X114/Y0 |
| Pad to PADDI | 0.37 ns | 0.37 ns | 0.37 ns | 0.37 ns |
| DELAYG tap count | 0 | 0 | 39 | 39 |

The I/O logic is SIOLOGIC in mode IDDRX1_ODDRX1 in every case.

Two faults were found in the dccf3f4 netlist, and 3f7b58d fixes both.

* The delay was zero taps, not SCLK_CENTERED. nextpnr turns `DEL_MODE` into a tap count (39 for SCLK_CENTERED) and then replaces it with `DEL_VALUE` whenever the netlist has one. Yosys writes every parameter of the black box, so `DEL_VALUE` was always there with its default of 0, and the mode was lost. `gdg_eth_io` now sets `DEL_VALUE` to 39 beside `DEL_MODE` (`RX_DELAY_TAPS`), as `gdg_usb_io` does for SCLK_ZEROHOLD.
* Port 1's clock buffer was on the bottom edge while its pin is on the top, so RXC crossed the device in general routing before it reached the global network (6.82 ns estimated, against 0.87 ns for port 0), and no delay mode compensates for that. `gdg_global_buffer` now takes a `SITE` parameter that becomes a `BEL` attribute on its DCCA, and `gudgeon_top` holds `DCC_ETH0_RXC` to X67/Y0/TDCC9 and `DCC_ETH1_RXC` to X67/Y0/TDCC10.

Neither fault shows in any timing report, because nextpnr puts no delay on the DELAYG and none on a global network. `tb/unit/sdram/check_iologic.py`, run by `make pack`, now reads both from the packed netlist. It fails when any RX_CTL or RXD input of either port is not captured by an IDDRX1F, has a tap count other than 39, or is clocked from another buffer than its own port's, and when either receive DCCA has no `BEL` attribute on a top-edge DCC site (`X<n>/Y0/TDCC<n>`) or was placed elsewhere. Its self-test then sets the delay of `eth1_rxd[2]` to 0 taps, removes the attribute of port 0's buffer and moves port 1's to X67/Y95/BDCC0, each in a copy of the netlist, and sees each fail. On the packed netlist of the RTL of fc0c6e5 (the synthesis of the r2 route, packed with `--pack-only`) it reports 12 failures:

```
FAIL: eth0_rxc: DCCA DCC_ETH0_RXC.buffer has no BEL attribute, placed at X67/Y0/TDCC9
FAIL: eth0_rx_ctl: input delay of 0 taps, expected 39 (SCLK_CENTERED)
...
FAIL: eth1_rxc: DCCA DCC_ETH1_RXC.buffer has no BEL attribute, placed at X67/Y95/BDCC0
...
114 SDRAM pins checked, 13 USB pins checked, 12 RGMII receive pins checked, 12 failures
```

On 24d9d76 it passes with 114 SDRAM, 13 USB and 12 RGMII receive pins and no failure, and all six self-test cases fail as they must. Port 0's buffer happened to be on the top edge without the attribute, which the check still fails, because a later placement is free to move it.

### Budget

The eye is taken at the pins with the assumed PHY and board figures, and then moved to the IDDRX1F with the cell figures and the clock insertion delay. As in the USB budget, that insertion delay comes from the ECP5 data sheet: its tH and tCO for a primary clock, less the Trellis figures of the I/O cells, give 2.19 to 3.36 ns (A), and we use 3.36 ns for hold and 0 for setup. Times are relative to an RXC edge at our pin.

| Item | Value |
|---|---|
| PHY output setup, data to RXC, with internal delay (TsetupT, RGMII v2.0) | 1.20 ns |
| PHY output hold, RXC to data, with internal delay (TholdT, RGMII v2.0) | 1.20 ns |
| Board trace mismatch, RXC to RXD (A) | ±0.10 ns |
| Input skew between pins in one bank (A) | ±0.10 ns |
| Data valid at our pins | -1.00 to +1.00 ns |
| LVCMOS25 input buffer, pad to PADDI (Trellis, PIO LVCMOS25) | 0.826 to 0.876 ns |
| Clock insertion delay, pin to IDDRX1F (A) | 0 to 3.36 ns |
| IDDRX1F setup / hold at DI (Trellis, IOLOGIC IDDRX1F) | 0.305 / 0.197 ns |

With 39 taps (24d9d76), the data is delayed by as much as the clock network delays RXC, which is how the SCLK_CENTERED mode is defined (ECP5 and ECP5-5G High-Speed I/O Interface, input delay modes). nextpnr gives no delay for the DELAYG, so we take the mode's residual error against the real insertion delay as ±0.40 ns (A). The eye of ±1.00 ns at the pins then reaches DI centred on the clock edge within ±0.40 ns, and the IDDRX1F keeps 1.00 - 0.40 = 0.60 ns on each side.

setup slack = 0.60 - 0.20 = 0.40 ns, against an assumed IDDRX1F setup of 0.20 ns with the delay in the path (A)

hold slack = 0.60 - 0.30 = 0.30 ns, against an assumed hold of 0.30 ns (A)

Both ports get the same figures. Port 1's pad-to-buffer wire is now estimated at 0.62 ns against 0.87 ns for port 0, so the two clocks differ by about 0.25 ns at their IDDRX1F, which is within the residual error above. Before the change a PHY eye had no fixed place against the clock at all on port 1.

With zero taps (dccf3f4) the data reached DI 0.83 to 0.88 ns after the pin, and the clock up to 3.36 ns after it.

setup slack = t_ins + 1.00 - 0.876 - 0.305 = t_ins - 0.18 ns, at least -0.18 ns and 3.18 ns at t_ins = 3.36 ns

hold slack = 1.00 + 0.826 - t_ins - 0.197 = 1.63 - t_ins ns, -1.73 ns at t_ins = 3.36 ns

Hold was met only if the insertion delay was under 1.63 ns, and both readings of the data sheet put it higher (2.19 and 3.36 ns), so the IDDRX1F sampled after the eye had closed. Port 1's clock was later still by about 5.95 ns of routing, more than a whole bit time, so its sample point depended on a long fabric wire whose delay over process, voltage and temperature was budgeted nowhere.

| Receive slack | Setup | Hold |
|---|---|---|
| dccf3f4, port 0 (0 taps, top DCCA) | -0.18 to 3.18 ns | -1.73 ns |
| dccf3f4, port 1 (0 taps, bottom DCCA) | not bounded | not bounded |
| 24d9d76, both ports (39 taps, top DCCA) | 0.40 ns | 0.30 ns |

The tap count and the buffer site were first tried on a small design with the D11 clock pin and two receive pins of port 1, routed alone: `DEL_VALUE` 39 beside `DEL_MODE` gave 39 taps in the bitstream configuration, and a `BEL` attribute of X67/Y0/TDCC10 on the DCCA kept it there, with 0.95 ns from the pad to the buffer. A fixed site can change which global network the buffer gets, so the routing check (`flow/check_routing.py`) must pass on the routed whole design. If the board still shows errors, the DELAYG can go to a fixed tap value found on the board (`RX_DELAY_TAPS` in `gdg_eth_io`).

## What the tools check

nextpnr has no model of the external PHY, so these pin-to-pin figures are not part of any timing report. The routed design covers only the internal paths: the IDDRX1F outputs to the first register in the receive clock, and the transmit logic to the ODDRX1F inputs in `tx_clk`.

nextpnr's estimates after placement, with `flow/endpoint_report.py` run on the placed netlist and its SDF for the worst receive endpoints:

| Run | `eth0_rxc_global` | `eth1_rxc_global` |
|---|---|---|
| dccf3f4, seed 1, placement only | 129.63 MHz | 144.76 MHz |
| fc0c6e5, seed 1, placement only | 179.99 MHz | 167.11 MHz |
| 24d9d76, seed 1, placement only, RAMs bound | 121.37 MHz, -0.24 ns | 206.83 MHz, 3.17 ns |

The -0.24 ns of port 0 on 24d9d76 is an estimate before routing, on the path from a receive data flop of `gdg_eth_io` (`rx_data`, loaded from the IDDRX1F) through four LUTs of the receive MAC's state decode to the enable of its byte counter (`port0.rx_mac.count`). 79 endpoints of that family are under 1 ns of slack. The same logic of port 1 has 3.17 ns in the same placement, and port 0 passed in both earlier placements (0.29 and 2.44 ns), so it looks like a placement effect rather than a logic depth the clock cannot carry. The IDDRX1F outputs themselves reach their first flops with 4.21 ns of slack or more on port 0 and 5.64 ns on port 1. Out of context the receive MAC closed at 218.9 MHz. On the four routed seeds of release 1.0 (RTL of 720710e, the same receive logic) eth0_rxc reaches 164.64, 169.32, 164.26 and 146.43 MHz (seeds 2, 4, 5 and 6, runs/release-1.0.md), so the estimate was a placement effect. On seed 4 `flow/pin_paths.py` finds every receive input going from its pad through its 39-tap DELAYG straight to the IDDRX1F of its own I/O cell.

## Not yet checked

The PHY figures agree with the RGMII v2.0 timing table as the KSZ9031RNX data sheet gives it, except the transmit hold requirement, which is 1.0 ns there and replaced 0.80 ns. The figures still marked (A) could not be compared with the ECP5 and ECP5-5G Family Data Sheet, which was not reached (runs/datasheet-check.md). nextpnr does not model the DELAYG, so the receive margins with the delay rest on the definition of the SCLK_CENTERED mode, not on a delay figure. The receive margins at the IDDRX1F come from the packed netlist and a placement of 24d9d76, and the internal receive paths from the routed seeds of release 1.0. The 39 taps were read from the routed netlist of seed 4, not from the bitstream configuration.

## Worst slack

Transmit 0.40 ns (setup and hold at the PHY). Receive at the IDDRX1F 0.30 ns (hold, both ports, RTL of 24d9d76, on the assumed residual of SCLK_CENTERED), where dccf3f4 had -1.73 ns on port 0 and no bound on port 1. Inside the receive clocks, +1.171 ns on port 0 and +2.615 ns on port 1 at the worst of the four routed seeds of release 1.0, where a placement estimate of 24d9d76 had -0.24 ns on port 0.
