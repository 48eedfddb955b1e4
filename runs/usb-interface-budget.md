# USB interface timing budget

The FT232H runs in FT245-style synchronous FIFO mode and drives CLKOUT at 60 MHz (16.67 ns). CLKOUT enters on `usb_clk` (B11, PCLKT0_0), passes the DCCA `DCC_USB_CLK` and clocks every register of the interface from a primary clock network. RD#, WR#, OE# and the data outputs leave from the output registers of their I/O cells, the data output enables from the tristate registers, and the data bus and RXF# are captured in the input registers of their I/O cells behind a DELAYG in SCLK_ZEROHOLD mode (`gdg_usb_io`). TXE# passes the same delay but goes to the fabric unregistered, because the FT232H takes a byte on the edge where WR# and TXE# are both low, and we must know in the same cycle whether it did. The budget does not close on TXE#. Its worst slack is -0.51 ns, at the tristate registers of the data bus, in the placement estimate of the RTL of 24d9d76 (seed 1), and -0.07 ns at the fabric copy of the bus enable in the earlier estimate of fc0c6e5. Every path without TXE# in it has at least 0.53 ns.

All times are relative to a rising edge of CLKOUT at the FT232H pin (time 0). The next edge is at 16.67 ns. Every pin of the interface, CLKOUT included, is in bank 0, so no skew between banks enters.

## Figures used

Figures marked (A) are assumed. The FT232H figures are typed in from memory of the public data sheet (FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC, section FT245 Synchronous FIFO Interface Mode, its signal timing table), and the ECP5 pin-to-pin figures from memory of the ECP5 and ECP5-5G Family Data Sheet (section External Switching Characteristics, general I/O pin parameters using a primary clock without PLL, speed grade 8). Both must be checked against those data sheets, and the board figures against the layout, before the board is built. The cell figures are nextpnr-ecp5's delay model read from the Project Trellis timing database, as in the SDRAM budget. The database has no entry for the I/O logic of the top and bottom sides (SIOLOGIC), where these pins are, so we use the left and right side figures (IOLOGIC), and nextpnr itself times a top-side I/O register with a flat 0.5 ns.

Fabric delays should come from a routed design, and none was finished when this budget was written. Two routes with these I/O registers were running: r2 (RTL of fc0c6e5, four seeds) and r3 (RTL of 24d9d76, whose USB logic is the same, two seeds), both with the partial-parity RAMs bound to their sites. Of their 303,300 arcs, r2 seeds 1 and 3 still had 59,436 and 55,175 left after 4,476 and 4,288 s of routing and r3 seed 1 had 96,476 left after 3,480 s, while r2 seeds 2 and 4 and r3 seed 2 had logged no progress since their first 500 to 1,560 s (248,820, 290,691 and 289,669 arcs left). The fabric figures below are therefore nextpnr's estimates after placement (`--no-route --sdf`), from two runs:

| Run | RTL | Seed | Settings |
|---|---|---|---|
| P1 | fc0c6e5 | 1 | committed settings |
| P2 | 24d9d76 | 1 | committed settings, partial-parity RAMs bound to their sites as in r2 and r3 |

They must be replaced by routed figures once a seed of r2 or r3 has finished.

| Figure | Value | Source |
|---|---|---|
| CLKOUT period | 16.67 ns | FT232H (A) |
| CLKOUT to RXF#, TXE# and read data valid | 1.0 to 7.15 ns | FT232H (A) |
| OE# low to read data driven | 1.0 to 7.15 ns | FT232H (A) |
| OE# high to read data released | 7.15 ns max | not in the table as we recall it, taken equal to the above (A) |
| Setup of RD#, OE#, WR# and write data to CLKOUT | 8.0 ns min | FT232H (A) |
| Hold of the same | 0 ns min | FT232H (A) |
| Clock to output, I/O output register (tCO) | 5.4 ns max | ECP5 data sheet (A) |
| Hold at the pin, I/O input register without delay (tH) | 2.7 ns min | ECP5 data sheet (A) |
| Setup at the pin, input register with the zero-hold delay (tSU_DEL) | 3.0 ns max | ECP5 data sheet (A), taken above the value we recall |
| Hold at the pin, input register with the zero-hold delay (tH_DEL) | 0 ns min | ECP5 data sheet (A) |
| Primary clock skew between an I/O cell and a fabric flop | 0.4 ns | (A) |
| Output register, clock to IOLDO | 1.018 ns | Trellis, IOLOGIC OREG |
| Tristate register, clock to IOLTO | 0.763 ns | Trellis, IOLOGIC TSREG |
| Input register setup / hold | 0.317 / 0.258 ns | Trellis, IOLOGIC IREG |
| Output and tristate register setup | 0.113 / 0.155 ns | Trellis, IOLOGIC OREG and TSREG |
| LVCMOS33 output buffer, PADDO to pad | 1.819 to 2.193 ns | Trellis, PIO LVCMOS33 |
| LVCMOS33 output enable, PADDT to pad | 2.113 to 2.542 ns | Trellis, PIO LVCMOS33 |
| LVCMOS33 input buffer, pad to PADDI | 0.921 to 0.970 ns | Trellis, PIO LVCMOS33 |
| Fabric flop setup / hold | 0 / 0.232 ns | nextpnr SDF, TRELLIS_FF |
| Board flight time, each signal and CLKOUT | 0.4 to 0.6 ns | (A) |

## Clock insertion delay

nextpnr puts 0.62 ns on the wire from the `usb_clk` pad to the DCCA (placement estimate, P1 and P2) and nothing on the global network behind it, so the design says nothing useful about when CLKOUT reaches our registers. We take that delay from the data sheet instead. Its tCO is the clock pin, the insertion delay, the output register and the output buffer in series, and its tH is the insertion delay less the input buffer plus the input register's hold. With the Trellis figures for the cells, the two give

insertion delay = 5.4 - 1.018 - 2.193 = 2.19 ns (from tCO)

insertion delay = 2.7 + 0.921 - 0.258 = 3.36 ns (from tH)

and we use the larger, 3.36 ns (A), wherever a late clock hurts: setup at the FT232H and hold at our inputs. Where an early clock hurts (hold at the FT232H, setup at our inputs) we take it as 0, which is pessimistic. A clock edge therefore reaches our registers between 0.4 and 0.6 + 3.36 = 3.96 ns after it leaves the FT232H.

## Outputs: RD#, WR#, OE# and write data

Every output is launched from an I/O output register, so its delay to the pin is the same for all of them and no fabric route is in it. nextpnr puts a wire between IOLDO and the pad cell, 0.37 ns in its placement estimate for all eleven outputs (P1 and P2) and 0.10 ns once routed in a small test of the same cells, so we take the first for setup and the second for hold.

latest valid at the FT232H = 0.6 + 3.36 + 1.018 + 0.37 + 2.193 + 0.6 = 8.14 ns

setup slack = 16.67 - 8.0 - 8.14 = 0.53 ns

earliest change at the FT232H = 0.4 + 0 + 1.018 + 0.10 + 1.819 + 0.4 = 3.74 ns

hold slack = 3.74 - 0 = 3.74 ns

Taking the data sheet's tCO directly (0.6 + 5.4 + 0.6 = 6.6 ns) would leave 2.07 ns of setup. We keep the smaller figure because the two ways of reading the insertion delay disagree by more than a nanosecond.

## Inputs: read data and RXF#

The FT232H changes its outputs between 1.0 and 7.15 ns after CLKOUT, so at our pins between 1.4 and 7.75 ns. The data sheet gives the input register with the zero-hold delay as setup and hold at the pins against the clock at its pin, which arrives 0.4 to 0.6 ns after time 0 and again 16.67 ns later.

setup slack = 16.67 + 0.4 - 7.75 - 3.0 = 6.32 ns

hold slack = 1.4 - 0.6 - 0 = 0.80 ns

Without the delay the hold requirement at the pin would be tH = 2.7 ns and the slack 1.4 - 0.6 - 2.7 = -1.90 ns. That is why every input passes a DELAYG. The delay is set as a tap count (`DEL_VALUE` 59, the value nextpnr uses for SCLK_ZEROHOLD), because nextpnr takes `DEL_VALUE` over `DEL_MODE` and Yosys writes the default of 0 when the value is left out. `tb/unit/sdram/check_iologic.py`, run by `make pack`, fails a packed design in which a USB output is not in its output register, a data output enable not in its tristate register, a data or RXF# input not in its input register, or any USB input has another tap count. On the packed netlist of dccf3f4 it reports 29 failures, every USB pin, and on this change 114 SDRAM and 13 USB pins with none. Its self-test then breaks the WR# output register and the delay of `usb_data[5]` in copies of the netlist and sees each fail.

## TXE#

TXE# leaves its I/O cell after the delay (INDD) and reaches, through the write logic of `gdg_usb_fifo_if`, the WR# and data output registers, the tristate registers, the state flops and the read side of the reply crossing. Relative to the input register of the previous section, the fabric path adds the delay from the pad cell through PADDI and INDD to each flop (r), exchanges the input register's setup and hold for those of the flop it reaches, and adds the skew between the two loads of the clock network (A) where that flop is in the fabric.

setup slack = 6.32 + 0.317 - r_max - 0 - 0.4 = 6.24 - r_max, at a fabric flop

setup slack = 6.32 + 0.317 - r_max - 0.155 = 6.48 - r_max, at a tristate register (0.113 ns instead of 0.155 ns at an output register)

hold slack = 0.80 + 0.258 + r_min - 0.232 - 0.4 = 0.43 + r_min, at a fabric flop

Both placements have 48 endpoints of TXE#. These are the latest of each kind (r is the placement estimate, which includes 0.37 ns from the pad cell to PADDI):

| Endpoint | P1 r max | P1 setup slack | P2 r max | P2 setup slack |
|---|---|---|---|---|
| tristate registers of `usb_data[1:0]` (TSDATA0) | 5.82 ns | 0.66 ns | 6.99 ns | -0.51 ns |
| tristate registers of `usb_data[3:2]` | 5.69 ns | 0.79 ns | 6.87 ns | -0.39 ns |
| tristate registers of `usb_data[5:4]` | 5.44 ns | 1.04 ns | 6.75 ns | -0.27 ns |
| tristate registers of `usb_data[7:6]` | 5.07 ns | 1.41 ns | 6.56 ns | -0.08 ns |
| fabric copy of the bus enable (`usb_data_oe`) | 6.31 ns | -0.07 ns | 4.26 ns | 1.97 ns |
| data output registers (TXDATA0) | 3.46 ns | 3.06 ns | 6.13 ns | 0.40 ns |
| read side of the reply crossing (LUT RAM output flops) | 2.59 ns | 3.64 ns | 5.26 ns | 0.98 ns |
| other flops of `gdg_usb_fifo_if` (the state, one-hot after synthesis) | 3.65 ns | 2.59 ns | 4.58 ns | 1.66 ns |
| WR# output register | 5.07 ns | 1.45 ns | 4.82 ns | 1.70 ns |
| fabric copy of WR# | 2.65 ns | 3.58 ns | 3.58 ns | 2.65 ns |
| `txe_n_q`, straight from INDD | 2.17 ns | 4.06 ns | 3.22 ns | 3.01 ns |

The earliest endpoint is reached after 1.55 ns in P1 and 3.22 ns in P2, which leaves 1.97 ns and 3.65 ns of hold.

The pins of the interface are split along the top edge: the data bus at X11 to X18, RXF# and TXE# at X20, and RD#, WR# and OE# at X54 to X56. Whichever end the placer puts the write logic near, one leg of the TXE# path crosses that distance. In P2 the path to the tristate register of `usb_data[0]` is two LUTs at X51/Y2, beside WR#, and almost all of it is wire: 2.85 ns from INDD at X20 to the first LUT, 0.18 ns through the second, and 3.41 ns back to the tristate register at X11. In P1 the logic was spread between the two groups (X21 to X41), and the longest leg went to the fabric copy of the bus enable at X34 instead. Both paths go through the bus enable's next value (`usb_data_oe_next`), which depends on TXE# through the WRITE state's exit and feeds the fabric copy and all eight tristate registers. The failure rests on the assumed tSU_DEL of 3.0 ns and on placement estimates, but it appears in both placements, so it must be fixed before the board is built.

### The fix

The bus enable does not need to fall in the cycle that TXE# decides. In WRITE, `usb_data_oe_next` now keeps its value when the state leaves for IDLE, and IDLE releases the bus (`usb_data_oe_next = 0`) and does nothing else in that cycle, so OE# still falls at least one edge after the drivers are released and the turnaround below keeps its spare cycle. That takes TXE# out of the cone of the fabric copy and of all eight tristate registers, and needs no flop and about one LUT input. It costs one cycle of 16.67 ns at the end of every write burst, before the next read or write can start, which is one cycle per burst rather than per byte. The data output registers (0.40 ns in P2), WR# (1.70 ns) and the state flops (1.66 ns) keep TXE# in their cones, so the fix leaves 0.40 ns as the worst TXE# path in P2 and 1.45 ns in P1, and a routed figure is still needed for both. `tb/unit/usb/check_txe_cone.py` lists the fan-in of `usb_data_oe_next` up to the first flop in Yosys and fails when `usb_txe_n` is in it; it runs in the unit tests and fails on a copy with the old release in WRITE planted back. After the change the bridge's unit testbench passes on its default seed (2,319 checks, 67 turnarounds, RD# 3,951 and WR# 1,503 strobe cycles with the flag high), and the 44 top-level CI cases pass.

### Routed, release 1.0

On seed 4 of the release route (runs/release-1.0.md), `flow/pin_paths.py` walks TXE# from its pad to 39 endpoints, nine fewer than before the fix, because the eight tristate registers and the fabric copy of the bus enable are no longer among them. The routed pad-to-PADDI wire is 0.050 ns, where the placement estimates had 0.372 ns.

| Endpoint | r max | Setup slack |
|---|---|---|
| data output register of `usb_data[0]` (TXDATA0) | 4.317 ns | 2.21 ns |
| WR# output register | 3.620 ns | 2.90 ns |
| reply crossing, LUT RAM output flops | 3.624 ns | 2.62 ns |
| fabric copy of WR# and the other flops of `gdg_usb_fifo_if` | 3.292 ns | 2.95 ns |

The earliest endpoint is a fabric flop fed straight from INDD at 1.838 ns, which leaves 2.27 ns of hold. The setup slacks use the Trellis setup of each endpoint, as above, and not nextpnr's flat 0.100 ns for an I/O register.

## Bus turnaround

The controller releases the bus one edge before it lowers OE#, and it drives the bus only from the edge after it raises OE#, so each turn has a whole cycle in it. Read after write, our drivers are off at the FT232H by 0.6 + 3.36 + 0.763 + 0.37 + 2.542 + 0.6 = 8.24 ns after the edge that releases them (0.37 ns is the IOLTO wire as estimated). OE# reaches the FT232H low no sooner than 16.67 + 0.4 + 1.018 + 0.10 + 1.819 + 0.4 = 20.40 ns after that edge, and the FT232H drives 1.0 ns later at the earliest, so the bus is free for 13.17 ns. Write after read, OE# is high at the FT232H by 8.14 ns and the FT232H is off by 15.29 ns (A). Our drivers turn on no sooner than 16.67 + 0.4 + 0.763 + 0.05 + 2.113 + 0.4 = 20.39 ns (0.05 ns routed in the test), 5.10 ns later.

A read takes its first byte two edges after OE# falls (OE#, then RD#, then the byte), so the data driven after OE# has had more than a cycle to settle before it is captured. The capture on the edge between is discarded, because RD# was still high at that edge.

## Internal paths

The next-state logic of `gdg_usb_fifo_if` feeds the I/O registers, and the input registers feed it, as ordinary paths of `usb_clk` that nextpnr times against the 60 MHz constraint.

In the placement estimates `usb_clk_global` reaches 126.31 MHz in P1 and 123.59 MHz in P2 (7.92 and 8.09 ns against 16.67 ns), so these paths have 8.75 and 8.58 ns of slack. In P2 the worst of them, from `flow/endpoint_report.py` on the placed netlist, runs from the reply crossing's `wr_alive_sync` to the tristate registers of `usb_data[1:0]`. They do not include TXE#, whose paths start at a pin. The crossings to and from `core_clk` are bounded by the crossing check, not by this budget.

## Before: fabric registers

Until this change the interface was registered in fabric flops, and the I/O cells held only buffers. In a placement of that design (RTL of dccf3f4, seed 1, placement only) nextpnr estimated the longest path from a `usb_clk` flop to an output pin at 4.17 ns and from an input pin to a flop at 4.51 ns. The output setup slack was then 16.67 - 8.0 - (0.6 + 3.36 + 4.17 + 2.193 + 0.6) = -2.26 ns, and the inputs had no delay, so their hold slack was 1.4 - 0.6 + 0.921 + r - 3.36 - 0.232 - 0.4 = r - 2.27 ns, negative for every wire under 2.27 ns. Their setup slack was 16.67 + 0.4 - 7.75 - 0.970 - 4.51 - 0.4 = 3.44 ns on the longest input path. The change moved every pin but TXE# into its I/O cell and put the zero-hold delay on every input.

| Path | Fabric registers (dccf3f4) | I/O registers (this change) |
|---|---|---|
| Output setup at the FT232H | -2.26 ns | 0.53 ns |
| Output hold at the FT232H | not computed | 3.74 ns |
| Input setup (data, RXF#) | 3.44 ns | 6.32 ns |
| Input hold (data, RXF#) | r - 2.27 ns | 0.80 ns |
| TXE# setup | 3.44 ns | -0.07 ns (P1), -0.51 ns (P2) |
| TXE# hold | r - 2.27 ns | 1.97 ns (P1), 3.65 ns (P2) |

## Testbenches

The unit testbench of the bridge (`tb/unit/usb`) and the top-level testbench model the FT232H with its outputs changing 1 ns and 5 ns after CLKOUT and no delay on our side, so they check the protocol and the one-cycle timing of the strobes, not these margins. The I/O cells are behavioral registers there (`rtl/proto/usb/io_sim/gdg_usb_io.sv`) and the ECP5 cells in synthesis (`rtl/proto/usb/io_ecp5/gdg_usb_io.sv`), both loaded from the same next-state values as the fabric copies. On its default seed the unit testbench gives the same results before and after the change (2,001 checks passed, 2,780 RD# and 1,269 WR# cycles with the flag high, 56 turnarounds, end at 557 µs), and the top-level CI cases (39 passed) and the netlist smoke test with its planted fault (`make netlist`, 1 passed, planted fault caught) pass on the changed RTL.

## Not checked

No figure of the FT232H or of the ECP5 data sheet has been compared with the data sheet itself, because neither data sheet's timing tables could be reached (runs/datasheet-check.md). The zero-hold tap count is nextpnr's, and nextpnr does not model the DELAYG's delay, so the delay enters the budget only through the data sheet's tSU_DEL and tH_DEL. The fabric figures of P1 and P2 are placement estimates. The TXE# figures of the fix are routed delays of one seed of the release route (seed 4), and the other routed seeds have not been walked.

## Worst slack

0.53 ns, setup of the outputs at the FT232H, on assumed FT232H and ECP5 figures. TXE# has 2.21 ns at the data output register of `usb_data[0]` on seed 4 of the release route (RTL of 720710e, with the bus-enable fix), where the placement estimates before the fix had -0.51 ns (P2, at the tristate registers of `usb_data[1:0]`) and -0.07 ns (P1, at the fabric copy of the bus enable).
