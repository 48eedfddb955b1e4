# SDRAM interface timing budget

Each channel drives a 16M x 32 SDR SDRAM at 133.33 MHz (7.5 ns) with CAS latency 3 and burst length 1. Every command, address, mask and write data bit leaves the FPGA from the output register of its I/O cell, the DQ output enables from the tristate registers, and every read data bit is captured in the input register of its I/O cell, all clocked by `sdram_clk`. The SDRAM clock pin is driven by an ODDRX1F (D0 = 1, D1 = 0) clocked by `sdram_clk_pin`, a copy of `sdram_clk` from PLL B shifted by a phase we call φ. PLL B runs its VCO at 533.33 MHz, so φ = 1.875 × (CPHASE − 1 + FPHASE / 8) ns.

We choose CPHASE 2 and FPHASE 6 (φ = 3.28 ns, 157.5 degrees), the phase with the largest worst slack over every path of the pin plan. The worst slack is then 0.30 ns, on read setup of the data bits outside the clock pin's bank.

All times are relative to a rising edge of `sdram_clk` at an output register (time 0). Within one bank the clock insertion delay of the I/O cells is common to both clocks and drops out, and only the skew between the two clock networks is left.

## Pins and banks

Neither channel fits in one bank, so each spreads over two banks of its side. The clock pin sits with the commands, the address and the masks, and most of the data bits are in the other bank.

| Channel | Clock pin | In the clock's bank | In the other bank |
|---|---|---|---|
| A | A4, bank 7 | commands, address, DQM, `sdrama_dq[6:0]` | `sdrama_dq[31:7]`, bank 6 |
| B | C18, bank 2 | commands, address, DQM, `sdramb_dq[8:0]` | `sdramb_dq[31:9]`, bank 3 |

A pin in the other bank takes an extra skew between the two banks (table below) on top of the figures of the clock's bank. For an output it adds to the difference between two pins, and for a read it adds to the clock skew, because the SDRAM clock leaves one bank and the data is captured in the other. The RGMII, FT232H and MDIO buses each sit in their clock's bank, so their own budgets need no such term.

## Figures used

The FPGA figures are nextpnr-ecp5's delay model for the LFE5U-85F speed grade 8, read from the Project Trellis timing database (cell timing of IOLOGIC in modes OREG, TSREG, IREG and ODDRX1F, and of the PIO with LVCMOS33). Where the database gives three corners we use the lowest and highest. Assumed figures are marked (A).

| Figure | Value | Source |
|---|---|---|
| PLL B VCO period | 1.875 ns | 533.33 MHz, 25 MHz / 3 × 16 × 4 |
| Clock period | 7.5 ns | 133.33 MHz |
| CAS latency | 3 cycles | controller setting |
| Commands from the last READ to the first WRITE, at least | 5 (CL + 2) | controller rule, checked by the unit testbench's SDRAM model |
| Output register, clock to IOLDO | 1.018 ns | Trellis, IOLOGIC OREG |
| ODDRX1F, clock to IOLDO | 0.739 to 0.743 ns | Trellis, IOLOGIC ODDRX1F |
| Tristate register, clock to IOLTO | 0.763 ns | Trellis, IOLOGIC TSREG |
| LVCMOS33 output buffer, PADDO to pad | 1.819 to 2.193 ns | Trellis, PIO LVCMOS33 |
| LVCMOS33 output enable, PADDT to pad | 2.113 to 2.542 ns | Trellis, PIO LVCMOS33 |
| LVCMOS33 input buffer, pad to PADDI | 0.921 to 0.970 ns | Trellis, PIO LVCMOS33 |
| Input register setup / hold at DI | 0.317 / 0.258 ns | Trellis, IOLOGIC IREG |
| Skew between `sdram_clk` and `sdram_clk_pin` at the I/O cells | ±0.3 ns | (A) |
| Output delay difference of two pins in one bank, same corner | ±0.2 ns | (A) |
| Extra skew between two banks, same corner | ±0.3 ns | (A) |
| Board flight time, each way | 0.4 to 0.6 ns | (A) |
| Flight time mismatch, clock against command or data | ±0.2 ns | (A) |
| SDRAM input setup / hold (tIS, tIH, tDS, tDH) | 1.5 / 0.8 ns | -7 grade, AS4C32M16SB and IS42S32400A AC characteristics tables, part not chosen |
| SDRAM access time from clock, CL 3 (tAC) | 5.4 ns max | -7 grade, AS4C32M16SB and IS42S32400A AC characteristics tables, part not chosen |
| SDRAM output hold (tOH) | 2.5 ns min | -7 grade, AS4C32M16SB and IS42S32400A AC characteristics tables, part not chosen |
| SDRAM output turn-off (tHZ) | 6.0 ns max | -7 grade, the larger of the AS4C32M16SB (5.4 ns) and IS42S32400A (6 ns) AC characteristics tables, part not chosen |
| Testbench delay, ODDRX1F, buffer and board | 3.25 ns | typical corner, 2.75 ns through the cells and 0.5 ns of board |

The database does not model drive strength or pin load, and the skew between the two PLL B networks is not reported by nextpnr. The SDRAM figures were compared with two -7 grade data sheets of other densities (runs/datasheet-check.md), which moved tOH from 2.7 to 2.5 ns and tHZ from 5.4 to 6.0 ns. The skew, bank, pin and board figures are still assumed. All of them must be replaced by those of the SDRAM and board actually fitted, and the budget redone.

## Commands, addresses and write data

A command launched at 0 is sampled on the SDRAM clock edge that leaves the clock pin at φ plus the ODDRX1F and buffer delay. Both pins are at one corner, so only the difference of their output delays counts. The clock pin is 1.018 − 0.739 = 0.28 ns faster through its I/O cell, which costs setup. With b the extra skew between banks (0 in the clock's bank, 0.3 ns in the other):

setup slack = φ − 0.28 − 0.3 (clock skew) − 0.2 − b (pin difference) − 0.2 (flight mismatch) − 1.5 (tIS) = φ − 2.48 − b ns

hold slack = 7.5 − φ + 0.275 − 0.3 − 0.2 − b − 0.2 − 0.8 (tIH) = 6.28 − φ − b ns

Write data and DQM leave with the WRITE command from the same kind of register and take tDS and tDH, which equal tIS and tIH. The data bits in the other bank are the thinnest outputs, with φ − 2.78 ns of setup.

## Read data

The SDRAM samples a READ at E, the clock pin edge plus the flight time, and drives its data from E + 2T + tAC until E + 3T + tOH. The data crosses the board and the input buffer, and the input register captures it on the `sdram_clk` edge at 4T = 30.0 ns. The whole round trip is at one corner, so the window takes the slow corner for its start and the fast one for its end, and the extra skew between banks widens both sides:

window start = φ + 0.743 + 2.193 + 0.3 + b + 0.6 + 15.0 + 5.4 + 0.6 + 0.970 = φ + 25.81 + b ns

window end = φ + 0.739 + 1.819 − 0.3 − b + 0.4 + 22.5 + 2.5 + 0.4 + 0.921 = φ + 28.98 − b ns

setup slack = 30.0 − 0.317 − (φ + 25.81 + b) = 3.88 − φ − b ns

hold slack = (φ + 28.98 − b) − 30.0 − 0.258 = φ − 1.28 − b ns

At φ = 3.28 ns the data of a bit in the other bank is valid at its input register from 29.39 to 31.96 ns.

## Bus turnaround

The SDRAM must release DQ before the FPGA drives it. After the last READ, launched at 0, the SDRAM releases DQ at most E + 3T + tHZ after the late clock edge, and the release reaches the FPGA pins by φ + 0.743 + 2.193 + 0.3 + 0.6 + 22.5 + 6.0 + 0.6 = φ + 32.94 ns. The controller sends the first WRITE no sooner than five commands after the last READ, so the tristate register turns the DQ drivers on from 37.5 + 0.763 + 2.113 − 0.3 − b = 40.08 − b ns at the earliest. The margin is 7.14 − φ − b ns. The controller in fact waits until the last read word has been captured (seven commands), and the unit testbench's SDRAM model checks the CL + 2 rule.

## Choice of phase

Output setup and read setup trade against each other one for one as φ moves, and the pins in the other bank are the tighter on both sides. Their worst slack, the smaller of φ − 2.78 and 3.58 − φ, would peak at φ = 3.18 ns, between FPHASE 5 and FPHASE 6. FPHASE 6 leaves 0.30 ns on read setup and 0.50 ns on write data setup, and FPHASE 5 leaves 0.27 ns on write data setup, so we take FPHASE 6. Every hold and turnaround margin stays above 1.7 ns.

| Path | Bank | 2, 4 | 2, 5 | **2, 6** | 2, 7 |
|---|---|---|---|---|---|
| Command setup | clock's bank | 0.33 | 0.57 | **0.80** | 1.04 |
| Command hold | clock's bank | 3.46 | 3.23 | **2.99** | 2.76 |
| Write data setup | clock's bank | 0.33 | 0.57 | **0.80** | 1.04 |
| Write data hold | clock's bank | 3.46 | 3.23 | **2.99** | 2.76 |
| Write data setup | other bank | 0.03 | 0.27 | **0.50** | 0.74 |
| Write data hold | other bank | 3.16 | 2.93 | **2.69** | 2.46 |
| Read setup | clock's bank | 1.06 | 0.83 | **0.60** | 0.36 |
| Read hold | clock's bank | 1.53 | 1.77 | **2.00** | 2.24 |
| Read setup | other bank | 0.76 | 0.53 | **0.30** | 0.06 |
| Read hold | other bank | 1.23 | 1.47 | **1.70** | 1.94 |
| Turnaround | clock's bank | 4.33 | 4.09 | **3.86** | 3.62 |
| Turnaround | other bank | 4.03 | 3.79 | **3.56** | 3.32 |
| **Worst** | | 0.03 | 0.27 | **0.30** | 0.06 |

The slacks are in ns, and the columns give CPHASE and FPHASE. `flow/check_budget.py` (in `make pins-check`) derives every row from the pin plan's banks and the figures above, and fails if a row that the pins need is missing, if a cell or the worst slack differs, if another phase of the period gives a larger worst slack, or if the top level or the testbench delays do not follow the chosen phase.

An input delay (DELAYG) cannot help here, because it only moves the data later and read setup is the tighter side of the read window. If the real figures leave too little, a third PLL B output for the capture registers would decouple the two paths, at the cost of a crossing.

## Testbenches

The unit testbench models this alignment with a single delay of 6.53 ns from `sdram_clk` to the SDRAM clock (φ of 3.28 ns, 2.75 ns through the ODDRX1F and the buffer at the typical corner, and 0.5 ns of board). Its SDRAM model drives read data only inside the tAC to tOH window and random values outside it, so a capture on the wrong edge fails the data check. With that delay and tOH of 2.5 ns the data is valid at the input registers from 26.93 to 31.53 ns around the capture at 30.0 ns, and the top-level SDRAM model takes the same tOH.

The top-level testbench delays the SDRAM clock by 3.25 ns after the pin clock, which gives the same 6.53 ns. Its SDRAM models check tIH against that lumped delay while the command pins have none, so the delay must stay below 7.5 − 3.28 − 0.8 = 3.42 ns.

## Refresh

The refresh timer fires every 950 cycles (7.13 µs). A refresh waits for the current burst to end, which takes at most 64 column cycles plus a precharge and an activate, so the interval between two refreshes stays within 1,040 cycles (7.8 µs). The longest interval measured in the unit testbench is 1,031 cycles, over the whole run with random traffic, sequential bursts and resets.
