# Release 1.2

Release 1.2 is commit 5a2cc2a: the first candidate 671bd89 (runs/release-1.2-candidate.md) with the review fixes DR-46 to DR-49, the completion queue's k register (CS-6) and the committed seed moved from 1 to 3. Its run is `make release JOBS=6` (flow/release.sh) on a fresh clone of that commit, with build/ linked to an empty folder, an empty HOME and a bare PATH, started at 03:57 UTC on 2026-12-24 on this machine (15 cores) and finished at 06:03 UTC, 7,550 s. It routed the default five seeds, committed seed 3 first. Beside it ran top-level and unit testbenches of later commits, a synthesis, `make model`, two out-of-context runs and, after the routes, a route of seed 5 with no stop rule. Its verdict (flow/release_summary.py) is "release run passed".

| Step | Result | Time |
|---|---|---|
| `make synth` | pass: 66,750 logic cells, 43,732 flip-flops and 159 DP16KD after packing | 364 s |
| `make test` (CI set) | pass | 664 s |
| `make full` | pass: 59 cases and the random meeting case on 8 more seeds, 67 runs | 853 s |
| `make rates` | pass: host encodes 938.81 to 940.25 MB/s alone and 692.51 to 696.00 MB/s while both ports land, both ports land 100.05 to 100.10 % of the payload, largest ACK delay 14.57 us against 120.38 us | 434 s |
| `make coverage` | pass: 97.2 %, 3,147 of 3,237 lines | 626 s |
| `make xcheck` | pass: 2,500 samples over 100 us, none with an unknown control output | 9 s |
| `make replay` | pass: 801 patterns, none missed or undecided, largest trace 4,010 entries | 2,813 s |
| `make netlist` | pass: the smoke case passes, the late block RAM fault fails it (323 checks), and the r0c3 capture from the netlist simulation replays on the RTL (48 checks) | 1,787 s |
| `make pnr-seeds` | pass: seeds 3, 2, 4 and 6 meet every bound, seed 5 stopped | 5,475 s |

## Routes

| Seed | core_clk MHz (slack ns) | sdram_clk | eth0_rxc | eth1_rxc | tx_clk | usb_clk | Router1 s | Farthest RAM, tiles |
|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 62.64 (+4.037) | 158.18 (+1.178) | 161.29 | 187.72 | 178.79 | 132.70 | 4,365 | 8 |
| 2 | 59.06 (+3.068) | 178.35 (+1.893) | 153.78 | 184.60 | 182.25 | 129.84 | 4,126 | 9 |
| 4 | 60.42 (+3.450) | 174.25 (+1.761) | 167.93 | 206.95 | 182.55 | 126.52 | 4,304 | 8 |
| 5 | stopped: 17,520 arcs left after 916,000 iterations, 1.3 % more than 50,000 iterations before | | | | | | 4,434 | |
| 6 | 59.33 (+3.146) | 167.53 (+1.531) | 173.31 | 196.39 | 186.08 | 133.23 | 4,112 | 8 |

Every routed seed has every net routed, no hold violation reported, and 2,079 crossing bits in 86 synchronizers and 12 FIFO memories within their bounds. Every partial-parity RAM of every engine lies within 9 tiles of its array on all four routed seeds. Router1 took 4,112 to 4,365 s on the routed seeds, and each seed 5,101 to 5,364 s with placement and the checks. The first candidate's routed seeds took 6,350 to 9,775 s of router1 on another netlist, beside six routes instead of five.

```
| Clock | Constraint MHz | Seed 3 MHz (slack ns) | Seed 2 MHz (slack ns) | Seed 4 MHz (slack ns) | Seed 6 MHz (slack ns) |
| core_clk | 50.00 | 62.64 (+4.037) | 59.06 (+3.068) | 60.42 (+3.450) | 59.33 (+3.146) |
| sdram_clk | 133.33 | 158.18 (+1.178) | 178.35 (+1.893) | 174.25 (+1.761) | 167.53 (+1.531) |
Seeds reported: 5 (4 routed, 1 stopped, 0 without a result). Other seeds that meet every bound: 2, 4, 6.
Place and route target met: the committed seed 3 and seeds 2, 4, 6 meet every clock, hold, net and crossing bound, and the committed seed's partial-parity RAMs lie within the floorplan's limit.
```

## core_clk

The +3.0 ns bar is met on all four routed seeds, at +3.068 ns on seed 2 at the thinnest. `flow/endpoint_report.py --limit 4.0` on each routed seed finds 11 to 32 endpoints under +4.0 ns, every one reached from the power-on reset flop through port 0's reset-gated `link_up` and the completion check. They end at the completion queue's header register enable (the accept), the completion unit's retire and an engine's issue flag, which the retire frees. No endpoint of `checksum_end` or `readout_index` is under +4.0 ns on any seed, and the nearest readout endpoint is `readout_valid` at +3.845 ns on seed 2.

```
core_clk: 23 of 112202 endpoints with slack under 4.000 ns
report: worst path agrees with nextpnr's (16.932 ns)
  3.068 ns at subsystem.completion_queue.record_status_LUT4_Z_2_D_LUT4_Z_D_TRELLIS_FF_Q.CE
    reset_control.por_TRELLIS_FF_Q.Q
    port0.core_port_reset.async_rst_in_LUT4_Z.F
    port0.rx_status_reset.async_rst_in_LUT4_Z.F
    port0.link_up_LUT4_Z.F
```

The flop above is a status bit of the header register, which the netlist names after `record_status`. The header could be taken off the accept as DR-51 describes, which was not needed for the bar and was not routed.

## sdram_clk and the stopped seed

sdram_clk keeps +1.178 ns on the committed seed, against the +1.0 ns bar. Its worst path there is inside channel B's controller, from its state register through 8 LUTs back to it, and not the command FIFO flag of DR-45.

Seed 5 fell to 17,289 arcs by iteration 866,000 and then rose to 17,520 by 916,000, which the iteration rule stops (runs/router-stop-rule.md). It was routed again from the same netlist with the window rule off and the 14,400 s limit (`PNR_STALL_WINDOW=0 flow/pnr.sh 5`). It repeated the stopped route line for line to iteration 916,000 and then crawled: 50 to 370 s per thousand iterations, with the arcs left rising to 20,621 at iteration 940,000 after 6,971 s of routing, where it was stopped by hand. So seed 5 is a stall of the crawling kind, and the iteration rule stopped it about 2,500 s before it showed as one. Seed 1, the committed seed before, was left out of this run because it crawled on this netlist in a first run of c89d7b2 (runs/router-stop-rule.md).

## Against the first candidate and release 1.1

| Figure | Release 1.1 (2be6fb8) | First candidate (671bd89) | Release 1.2 (5a2cc2a) |
|---|---|---|---|
| Seeds meeting every bound | 3 of 4 (seed 2 stopped) | 5 of 6 (seed 4 stopped) | 4 of 5 (seed 5 stopped) |
| core_clk worst slack | +1.148 ns | +2.490 ns | +3.068 ns |
| core_clk on the committed seed | +1.298 ns (seed 1) | +3.303 ns (seed 1) | +4.037 ns (seed 3) |
| sdram_clk worst slack | +0.366 ns | +1.575 ns | +1.178 ns |
| Farthest partial-parity RAM | 17 tiles (engine 3) | 9 tiles | 9 tiles |
| Crossing bits | 2,069 | 2,079 | 2,079 |
| Router1 per routed seed | 6,147 to 6,522 s | 6,350 to 9,775 s | 4,112 to 4,365 s |
| Rates, alone / both ports landing | 938.81 to 940.25 / 692.51 to 696.00 MB/s | the same | the same |
| Replay | 801 patterns, largest 4,031 | 801 patterns, largest 4,010 | 801 patterns, largest 4,010 |
| Coverage | 97.3 % | 97.2 % (3,130 of 3,220) | 97.2 % (3,147 of 3,237) |
| Full set | 47 cases | 67 runs | 67 runs |
| Netlist smoke, planted late reads | pass, 323 failed | pass, 323 failed | pass, 323 failed |
| Logic cells, flip-flops after packing | 66,503, 43,620 | 66,563 (synthesis), 43,702 | 66,750, 43,732 |
| CI set in the release run | 768 s | 1,269 s | 664 s |

## After the release commit

The commits after 5a2cc2a add tests and text only, apart from the completion queue's `checksum_end` assertion, which now compares in four states, and a comment. A synthesis of ca4d0fa gave the same netlist as the release run, cell for cell and net for net, compared on type, parameters and connections with attributes left out. They add the top-level cases usb_cut_command and usb_core_reset_replies to the CI set and usb_gap_under_timeout, core_reset_checksum_readout and usb_write_behind_held_reply to the full set, and the subsystem testbench's core reset in every cycle of a record write. usb_write_behind_held_reply fails on the release RTL (DR-50), and bc39884 changes the USB FIFO interface so that it passes. A route of bc39884 on the committed seed meets every bound but has core_clk +2.712 ns, under the +3.0 ns bar, at the same accept cone (runs/usb-kept-reply.md), and `make netlist` and `make replay` of bc39884 pass. The change has not been through a release run. `make test` on ca4d0fa passed in 844 s with `JOBS=6` beside three routes and the release run, and `make model` passed in 383 s with its 17 plants caught and plant 9 equivalent.

## Not checked

Only the reports' summaries, the endpoint reports quoted here and the router logs' progress lines were read. The rates and the replay are of the release RTL. The top-level cases added after the release commit were not run in the release run. `make full` of bc39884, with only the text of this record uncommitted beside it, passed 72 of 72 runs, the 64 cases and the random meeting case on eight more seeds, in 1,430 s with `JOBS=5`.
