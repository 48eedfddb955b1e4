# Hold and crossing analysis of the routed design

nextpnr-ecp5 0.11.1 does run a hold (min-delay) analysis on ECP5, but it prints the count only when it is not zero. The log of run_h (the first full route, seed 1, router1) has no hold line at all, so flow/check_timing.py failed it for "no hold analysis". To find out what a missing line means, we routed two small designs on the LFE5U-85F-8 in CABGA381 (tests/cases/hold, static placer, router1, seed 1). Each has a register pair across a clock and a copy of it delayed through 16 LUT4 cells. With `LATE_CAPTURE=1` the capture clock is the late one, which is a real hold violation. With `LATE_CAPTURE=0` the launch clock is the late one, and the pair has hold margin to spare. Both designs also have a short path from the late clock back to the early one.

## What nextpnr reports

Both routes end with a hold block after the route, in this form (`LATE_CAPTURE=1`):

```
Info: Clock to clock delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge capture_clock            : 2.88 ns
Info: 8 Hold/min time violations (showing 10 worst paths):
ERROR: Hold/min time violation for path 'posedge capture_clock' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
Info: clk-to-clk -2.88 -2.88 Net  (58,43) -> (58,44)
Info: Max delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge capture_clock            : 3.43 ns
```

The eight violations are all on the path from the late clock back to the early one, which in fact gains the clock delay as hold margin. The planted pair is not among them. In report.json its path is `clk-to-clk 2.88, clk-skew -0.362, clk-to-q 0.395, routing 0.519`, and its per-net timing gives the data 0.848 ns (min) at the capture flop. With the flop's hold time of 0.231 ns from the SDF, the real hold slack is 0.848 - (2.88 - 0.362) - 0.231 = -1.90 ns. nextpnr instead adds the 2.52 ns of clock delay to the data path (the 3.43 ns max delay above), so it treats a late capture clock as an early one. Between two clocks derived from one another in fabric, nextpnr 0.11.1 therefore applies the clock-to-clock delay with the wrong sign, for setup and for hold. `LATE_CAPTURE=0` shows the mirror case: 9 violations reported on the pair that has margin.

On the primary clock networks nextpnr models no skew. All 48,370 clock arcs to flops, block RAMs and LUT RAMs in the SDF of run_h are `(0:0:0)`, and run_h's log has no "Clock to clock delay" line, because every clock there is on a global network (`$glbnet$...`) driven from a PLL or a pin. Within one clock, hold then depends only on clock-to-output, wire and hold time. From the SDF of run_h, the smallest margin of the 21,383 flop-to-flop pairs on one clock with no logic between is 0.359 ns (0.329 ns clock-to-output plus 0.261 ns of wire, less 0.231 ns hold), for example `port1.core_port_reset` stage 1 to stage 2.

## Fix

flow/check_timing.py now reads a missing hold count after the route as zero violations, and cites this record for it. It fails a run whose log has no timing analysis after "Routing complete", a run with a hold count or a hold violation line, and a run whose log has a "Clock to clock delay" line or whose report has a `clk-to-clk` or `clk-skew` step, since hold is not trustworthy there. flow/pnr.sh now writes the SDF of each route (`--sdf routed.sdf`) for the crossing check.

| Run | Old check_timing.py | New check_timing.py |
|---|---|---|
| run_h | fails: no hold analysis, sdram_clk, error line | `hold: none reported`, fails: sdram_clk 117.88 MHz, error line |
| hold case, capture clock late | fails on the violation lines and the error line | fails: 8 hold violations, clocks derived in fabric |
| hold case, launch clock late | fails on the violation lines and the error line | fails: 9 hold violations, clocks derived in fabric |
| log cut after "Routing complete" | fails: no hold analysis | fails: no timing analysis after the route |

`make signoff-test` (flow/test_signoff_checks.sh) reruns all of these cases, in about 35 s.

## Crossings of run_h

flow/check_crossings.py was run on run_h with an SDF that nextpnr wrote from the routed netlist, since run_h's report.json has no per-net timing section:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/pnr/run_h/routed.json \
  --lpf constraints/gudgeon_pins.lpf --lpf constraints/gudgeon_clocks.lpf \
  --no-pack --no-place --no-route --sdf build/signoff/run_h/routed.sdf    (73 s, 3.3 GB)
python3 flow/check_crossings.py --json build/pnr/run_h/routed.json --sdf build/signoff/run_h/routed.sdf \
  --lpf constraints/gudgeon_clocks.lpf --report build/pnr/run_h/report.json
```

It finds 2,863 crossing bits in 84 synchronizers and 12 FIFO memories, and every row of the crossing table has at least one. Every data input of a synchronizer is driven flop to flop (the button through its one inverter), and every bit stays within its bound:

| Kind | Synchronizers | Bits | Worst | Bound |
|---|---|---|---|---|
| Gray pointer, delay | 24 | 132 | 1.607 ns, `sdram_b` response FIFO read pointer | 7.5 ns |
| Gray pointer, spread | 24 | | 0.660 ns, `sdram_a` command FIFO write pointer | 7.5 ns |
| Level, alive, toggle | 32 | 32 | 4.388 ns, `sdram_b.bridge.core_rst_sync` | 7.5 ns |
| Reset input, setup included | 24 | 48 | 5.560 ns, `port1.rx_crossing.wr_reset` | 8 ns |
| From a pin or PLL lock | 4 | 7 | 7.286 ns, power-on reset from PLL A lock | none |

The worst figure of each of the 10 clock pairs matches or exceeds nextpnr's own worst path for that pair in report.json (core to sdram 4.388 ns and core to eth1_rxc 5.560 ns in both), so no crossing path that nextpnr times was missed. The two failures are real: the PLL lock bits of register 0x0C reach the register read data flops (`registers.reg_rdata`) through the read multiplexer with no synchronizer.

```
FAIL: registers.reg_rdata_TRELLIS_FF_Q_31.DI (none -> core): not a synchronizer input (driven from pll_sdram.pll)
FAIL: registers.reg_rdata_TRELLIS_FF_Q_30.DI (none -> core): not a synchronizer input (driven from pll_core.pll)
```

The PLL A lock into the power-on reset synchronizer was missing from the specification's crossing table, and it now has a row.

## Not checked

Skew on the primary clock networks is not in nextpnr's model, so the 0.359 ns margin above is what that skew must stay under, and nothing here measures it. nextpnr treats the outputs of one PLL (core_clk, tx_clk and tx_clk_90, or sdram_clk and sdram_clk_pin) as unrelated clocks, so it checks neither setup nor hold between them. Every path between them goes through a synchronizer, which the crossing check covers. Hold at the pins belongs to the RGMII and SDRAM interface budgets. The minimum delays are those of nextpnr's speed grade 8 database, with no other corner. The per-bit comparison with report.json's per-net timings was tested on the small crossing case (13 bits agree within 2 ps) but could not run on run_h, whose report lacks that section. Synthesis merged the two identical `power_reset` synchronizers of the SDRAM controllers, so only `sdram_a.ctrl.power_reset` appears. flow/pnr.sh and flow/seed_report.py have run on a four-flop design and on the test folders, not yet on a full route.
