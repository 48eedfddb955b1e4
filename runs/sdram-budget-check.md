# SDRAM budget against the pin plan

The SDRAM interface budget gave write data and DQM the slack of the commands, as if every pin sat in the clock pin's bank, and chose the pin clock phase (CPHASE 2, FPHASE 5) on command setup and read setup alone. Neither channel fits in one bank. `sdrama_dq[31:7]` are in bank 6 with the clock in bank 7, and `sdramb_dq[31:9]` in bank 3 with the clock in bank 2, so 48 of the 64 data bits take the skew between two banks. Those bits were the thinnest path at FPHASE 5 (0.27 ns of write setup), and no table of the budget showed them.

We now take an extra 0.3 ns of skew between two banks (assumed, which gives the 0.5 ns difference between two output pins that the design review used) on every path of a pin outside its clock's bank: write setup and hold, read setup and hold, and the bus turnaround. The read window of those bits is 0.6 ns narrower than that of the clock's bank. The worst slack over every path is the smaller of φ − 2.78 ns (write setup) and 3.58 − φ ns (read setup), so FPHASE 6 (φ = 3.28 ns) gives 0.30 ns and FPHASE 5 gives 0.27 ns. The top level now sets FPHASE 6, and the unit and top-level testbenches delay the SDRAM clock to match.

| CPHASE, FPHASE | φ | Worst path | Worst slack |
|---|---|---|---|
| 2, 4 | 2.81 ns | write data setup, other bank | 0.03 ns |
| 2, 5 (before) | 3.05 ns | write data setup, other bank | 0.27 ns |
| 2, 6 (now) | 3.28 ns | read setup, other bank | 0.30 ns |
| 2, 7 | 3.52 ns | read setup, other bank | 0.06 ns |

## The check

`flow/check_budget.py` reads the banks of every SDRAM pin from the pin plan and the Trellis I/O database, the figures table of the budget, the top level's `PIN_CPHASE` and `PIN_FPHASE` and the SDRAM clock delays of the two testbenches. From those it works out which paths the pins need and recomputes every cell of the budget's slack table, its worst row and the worst slack that the text states. It fails if a path of the pin plan has no row, a cell is more than 0.005 ns off, another phase of the period gives a larger worst slack, the top level or the testbench delays do not follow the chosen phase, or an RGMII, MDIO or FT232H pin leaves its clock's bank. `make pins-check` runs it with its self-test in CI.

On the budget as it stood at FPHASE 5, put into the layout the check reads (`tests/cases/budget/sdram-fphase5.md`), with the top level and unit testbench of that commit (2a7e5a9), it fails:

```
error: slack table has no row 'Write data setup, other bank' for 48 pins of the pin plan (e.g. sdrama_dq[10])
error: Worst at 2, 5: budget 0.57, pin plan and figures give 0.27 ns
error: budget states a worst slack of 0.57 ns at the chosen phase, the pin plan and figures give 0.27 ns on write data setup (other bank)
error: CPHASE 2, FPHASE 6 gives a worst slack of 0.30 ns, more than the 0.27 ns of the chosen phase
```

The budget file of that commit itself fails earlier, with "figure 'PLL B VCO period' missing", because it gave the VCO period, the CAS latency and the READ to WRITE spacing in its text rather than its table. The self-test runs that case and seven broken copies of the current inputs, and each must fail (rows of the other bank left out, one cell 0.05 ns off, the top level one FPHASE step early, a command pin or a data bit moved between banks, an RGMII pin off its clock's bank, the unit testbench at the old delay):

```
ok: budget matches the pin plan, worst slack 0.30 ns on read setup (other bank)
9 passed, 0 failed
```

## Not checked

The check recomputes the budget's own arithmetic from its figures. It does not test the formulas against a timing tool, since nextpnr does not time the pins against the SDRAM, and the skew, bank, pin and board figures remain assumed. The other interface budgets are checked only for the bank of each pin, because every RGMII, MDIO and FT232H bus already sits in its clock's bank.
