# Release 1.1

Release 1.1 is commit 2be6fb8: release 1.0 with the per-strip checksum (gather units, completion queue and hub) and one flop on the reset input of every asynchronous FIFO (DR-40). Its run is `make release JOBS=6` (flow/release.sh) in a fresh clone of that commit, with build/ linked to an empty folder, an empty HOME, a bare PATH and `RELEASE_SEEDS="1 2 3 4"` (the committed seed and the three of flow/extra_seeds, the four that the requirements ask for), started at 12:01:16 UTC on 2026-12-23 on this machine (15 cores) and finished at 14:37:07 UTC (9,351 s). It ran Yosys 0.69+post, nextpnr-ecp5 0.11.1 and Verilator 5.046. Beside it ran, from 12:12 on, a place and route of three seeds with one change to the RAM sites of engine 3 (runs/pnr-engine3-sites.md), and nothing else of more than one core.

## Steps

Synthesis ran first, and then the four place and route seeds ran beside the simulation steps, which ran one after another with six jobs each.

| Step | Result | Time |
|---|---|---|
| `make synth` | pass | 522 s |
| `make test` (the CI set, stages one after another) | pass | 768 s |
| `make full` (47 top-level cases) | pass | 311 s |
| `make rates` (three rate cases on three seeds) | pass | 495 s |
| `make coverage` | pass | 710 s |
| `make xcheck` | pass | 21 s |
| `make replay` (every erasure pattern, captured and replayed) | pass | 3,723 s |
| `make netlist` (smoke case, planted fault, netlist capture replayed on the RTL) | pass | 2,801 s |
| `make pnr-seeds` on seeds 1 to 4 | fail: seeds 1, 3 and 4 meet every bound, seed 2 was stopped as stalled (below) | 7,918 s |

The run ended with `release run: failed`, from the place and route step alone: `flow/seed_report.py` fails whenever a seed is unfinished, which is stricter than the requirements' target (every clock on the committed seed and on at least one of three others, all four reported). That target is met. The summary (build/release/summary.md) lists seed 2 without a floorplan report.

## Figures

| Target | Figure | From |
|---|---|---|
| Unit testbenches and CI cases | every stage passes: 44 of 44 top-level CI cases, 1,554 subsystem checks on each wrapper set, 2,620 bridge, register and trace checks, 4,888 model checks (72 of them the checksum's), the gather unit bench 44 of 44, and the CI replay | build/release/test.txt |
| Top-level cases at full strip size | 47 of 47 | full.txt |
| Rates, three seeds | 9 of 9 runs. Host encodes alone 938.81 to 940.25 MB/s (938.82 to 940.26 on release 1.0), with both ports landing 692.51 to 696.00 MB/s (692.52 to 696.00). Both ports land 100.00 to 100.10 % of the payload on their wires. Largest ACK delay 14.57 us against the 15-frame window's 120.38 us | rates.txt |
| Line coverage | 97.3 %, 3,090 of 3,176 lines (minimum 90 %) | coverage.txt |
| Four-state run | passes: no unknown control output over 100 us after reset | xcheck.txt |
| Trace replay | 803 captures taken, 801 patterns replayed cycle for cycle with no miss and none undecided, largest trace 4,031 entries (r158). Each replay compares every completion record whole, checksum words included, with the model, so the 793 erasure patterns now check the checksums | replay.txt |
| Trace depth | 3,862 entries to host memory and 3,006 to a peer, under 6,144 | full.txt and its case logs |
| Netlist smoke test | passes in 186 s, and the planted late block RAM read fails it (323 checks failed) | netlist.txt |
| Netlist capture replayed on the RTL | the four-erasure recovery r0c3 captured from the netlist simulation (653 s, 48 checks passed) replays on the RTL cycle for cycle | netlist.txt |

The rates are those of release 1.0 within 0.01 MB/s: the checksum is computed in stream and the readout runs in the record's spare cycles, so no request takes longer.

The gather's growth from the checksum was measured out of context on 6108b9d (runs/checksum-cost.md): 2,240 logic cells (+7.0 %), 929 flip-flops (+1.0 %), 5 DP16KD as before, 122.25 MHz. The only later change to `gdg_gather` (001d380) is a simulation assertion, so the figure holds for this release.

## Place and route

All four seeds placed from the same netlist (53,871 LUT4, 43,888 flip-flops and 159 DP16KD from synthesis; 66,503 logic cells (79 %) and 43,620 flip-flops after packing) with the partial-parity RAMs bound to their sites. Every seed was stopped after 14,400 s of routing at the latest, and a seed with more than 150,000 wires overused after 3,600 s, or less than 5 % fewer over 1,800 s while above 20,000, was stopped as stalled.

| Seed | Result | Routing | Wires overused at the end |
|---|---|---|---|
| 1 (committed) | every clock, hold, net and crossing bit met | 6,522 s | 0 |
| 2 | stopped by the plateau rule | 4,417 s, 547,000 iterations | 53,888 |
| 3 | every clock, hold, net and crossing bit met | 6,147 s | 0 |
| 4 | every clock, hold, net and crossing bit met | 6,485 s | 0 |

```
FAIL: build/pnr/seed2: seed 2 stopped, stalled: 53888 wires overused after 4417 s of routing and 547000 iterations, -2.0 % fewer than the 52829 of 1800 s before (rule: at least 5 % in 1800 s while over 20000), so the run is missing or unfinished
Committed seed 1 meets every clock, hold, routing and crossing bound. Other seeds that do: 3, 4.
```

| Clock | Constraint MHz | Seed 1 MHz (slack ns) | Seed 3 MHz (slack ns) | Seed 4 MHz (slack ns) |
|---|---|---|---|---|
| core_clk | 50.00 | 53.47 (+1.298) | 53.04 (+1.148) | 54.90 (+1.786) |
| sdram_clk | 133.33 | 156.59 (+1.114) | 140.17 (+0.366) | 148.13 (+0.749) |
| tx_clk | 125.00 | 189.93 (+2.735) | 161.34 (+1.802) | 180.57 (+2.462) |
| eth0_rxc | 125.00 | 167.84 (+2.042) | 170.21 (+2.125) | 178.00 (+2.382) |
| eth1_rxc | 125.00 | 212.13 (+3.286) | 210.17 (+3.242) | 220.85 (+3.472) |
| usb_clk | 60.00 | 142.13 (+9.630) | 145.88 (+9.811) | 162.87 (+10.526) |

These are the figures of the trial route of b4c7433 (runs/pnr-checksum-trial.md) to the picosecond, as the RTL, constraints and scripts are the same and nextpnr gives the same result for the same netlist and seed; only the routing times differ, since fewer runs shared the machine.

Every routed seed has 12 global buffers on networks with every net routed, and no hold violation reported. Each binds all 2,069 crossing bits in 85 synchronizers and 12 FIFO memories. The reset release into port 0's transmit crossing, which failed its 8 ns bound on two seeds of release 1.0 (DR-40), now takes 1.309 to 1.855 ns:

```
Framer to transmit MAC, per port   port0.tx_crossing.wr_reset_at_rd   reset   core    tx    2   1.855   -   8.000 ok
```

### core_clk

core_clk keeps +1.148 ns at the worst seed, where release 1.0 kept +4.795 ns. On every seed the worst path (18.214 to 18.852 ns) runs from the power-on reset flop through a port's `link_up`, which is gated by its reset inputs, into the completion unit's choice of the record to write, then through the completion queue's `record_engine` and `record_status` selects and the SUCCESS compare into the enable of `checksum_end`. On seed 1 `flow/endpoint_report.py` finds all 24 endpoints under 3 ns of slack on that one pair of units:

```
core_clk: 24 of 111998 endpoints with slack under 3.000 ns
report: worst path agrees with nextpnr's (18.702 ns)
     24  worst   1.298  reset_control -> subsystem.completion_queue
```

The readout decision is taken in the accept cycle from the status that the completion unit selects combinationally, which added about five LUT levels to the hub's longest path. The fix (readout start from `record_ran` alone, zeroing from the registered header) changes the specification's readout rule and is not in this release.

### sdram_clk

The worst sdram_clk path is 6.386 ns on seed 1 (controller state to `io_we_n`) and 7.134 ns on seed 3, from the head flag of channel A's command FIFO into the controller's write-enable logic, as on release 1.0.

## Floorplan

`flow/floorplan_report.py` on the three routed seeds, with the engines and their RAMs marked in runs/floorplan-release-1.1.png (seed 1):

| Seed | Engine | Array X, Y | RAM rows | Farthest RAM, nearest array cell / centroid (tiles) | Loop slack ns |
|---|---|---|---|---|---|
| 1 | 0 | 2..36, 31..63 | 46 | 5 / 21.6 | +6.435 |
| 1 | 1 | 2..43, 61..93 | 70, 82 | 5 / 26.8 | +6.813 |
| 1 | 2 | 2..40, 2..32 | 22 | 6 / 28.5 | +7.098 |
| 1 | 3 | 83..124, 71..93 | 70, 82 | 16 / 30.5 (5 beyond 12) | +5.933 |
| 3 | 0 | 2..34, 30..62 | 46 | 6 / 21.6 | +7.110 |
| 3 | 1 | 2..42, 61..93 | 70, 82 | 6 / 27.0 | +6.708 |
| 3 | 2 | 2..42, 2..32 | 22 | 6 / 28.3 | +8.553 |
| 3 | 3 | 82..124, 71..93 | 70, 82 | 17 / 30.9 (7 beyond 12) | +7.011 |
| 4 | 0 | 2..38, 30..61 | 46 | 7 / 20.9 | +6.042 |
| 4 | 1 | 2..44, 60..93 | 70, 82 | 7 / 27.8 | +7.137 |
| 4 | 2 | 2..41, 2..32 | 22 | 6 / 28.3 | +8.643 |
| 4 | 3 | 81..124, 72..93 | 70, 82 | 17 / 31.1 (6 beyond 12) | +6.758 |

Engines 0 to 2 have every partial-parity RAM within 7 tiles of their arrays. Engine 3's array sits higher than on release 1.0 (Y 71 to 93, against 64 to 93), above its RAMs of row 70, and 5 to 7 of those lie 14 to 17 tiles from its nearest array cell, over the 12-tile reading of "near". Every accumulate loop keeps +5.933 ns or more at 50 MHz, and none is the worst core_clk path of its seed. Moving engine 3's sixteen RAMs to row 82 (X 87 to 120) brought every one within 4 tiles in a route after this release (runs/pnr-engine3-sites.md).

## External interfaces on the routed seeds

`flow/pin_paths.py` on seed 1: TXE# reaches 39 endpoints, the latest the output register of WR# at 3.761 ns and the earliest a fabric flop at 1.470 ns (4.317 and 1.838 ns on seed 4 of release 1.0). With the arithmetic of runs/usb-interface-budget.md (setup slack 6.53 ns less the delay at an output register, hold slack the delay plus 0.43 ns at a fabric flop) that is 2.76 ns of setup and 1.90 ns of hold, both on its assumed FT232H and ECP5 figures.

## Placement

runs/pnr-closure-release-1.1-placement.png is the placement of seed 1 (colours as in runs/pnr-first.md).

## Not met or not run

- The release run's own verdict is "failed", because seed 2 stalled in router1 and the seed report fails on any unfinished seed. The requirements' place and route target is met on the committed seed and on seeds 3 and 4.
- Engine 3's partial-parity RAMs of row 70 lie beyond the 12-tile limit on all three routed seeds (above).
- core_clk keeps +1.148 ns at the worst seed, through the completion queue's readout decision (above).
- The USB bridge was not timed out of context after its reset change, since the DELAYG of its I/O cells cannot be packed out of context (runs/unit-ooc.md). It meets usb_clk by 9.630 ns or more on the routed seeds.
- We read the seed report, the worst core_clk and sdram_clk paths, the crossing lines of the transmit resets, the floorplan reports, the TXE# walk and the pass counts of each simulation step. The other reports were read only through their summaries.
- No bitstream was loaded into a device, since no board exists.
