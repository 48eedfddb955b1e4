# SDRAM interface budget at FPHASE 5, every data bit taken in the clock pin's bank

Test input of `flow/check_budget.py`. It carries the figures, chosen phase and slacks of the SDRAM budget as it stood at FPHASE 5, in the layout that the check reads, with the pin plan's banks. That budget gave write data and DQM the command slack and had no row for the data bits outside the clock pin's bank, so the check must fail on it.

We choose CPHASE 2 and FPHASE 5 (φ = 3.05 ns, 146 degrees). The worst slack is then 0.57 ns, on command setup at the SDRAM.

| Channel | Clock pin | In the clock's bank | In the other bank |
|---|---|---|---|
| A | A4, bank 7 | commands, address, DQM, `sdrama_dq[6:0]` | `sdrama_dq[31:7]`, bank 6 |
| B | C18, bank 2 | commands, address, DQM, `sdramb_dq[8:0]` | `sdramb_dq[31:9]`, bank 3 |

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

| Path | Bank | 2, 3 | 2, 4 | **2, 5** | 2, 6 |
|---|---|---|---|---|---|
| Command setup | clock's bank | 0.10 | 0.33 | **0.57** | 0.80 |
| Command hold | clock's bank | 3.70 | 3.46 | **3.23** | 2.99 |
| Write data setup | clock's bank | 0.10 | 0.33 | **0.57** | 0.80 |
| Write data hold | clock's bank | 3.70 | 3.46 | **3.23** | 2.99 |
| Read setup | clock's bank | 1.30 | 1.06 | **0.83** | 0.60 |
| Read hold | clock's bank | 1.30 | 1.53 | **1.77** | 2.00 |
| Turnaround | clock's bank | 4.56 | 4.33 | **4.09** | 3.86 |
| **Worst** | | 0.10 | 0.33 | **0.57** | 0.60 |
