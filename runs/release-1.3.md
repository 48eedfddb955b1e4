# Release 1.3

Release 1.3 is commit 75f0ed3: release 1.2 (5a2cc2a) with the USB FIFO interface that keeps a refused reply byte and reads on (DR-50, bc39884), the SDRAM pin clock at FPHASE 6 (157.5 degrees, 3.28 ns, runs/sdram-budget-check.md), the budget check and the tests and documents added since. Its run is `make release JOBS=6` (flow/release.sh) on a fresh clone of that commit, with build/ linked to an empty folder, an empty HOME and a bare PATH, started at 22:15 UTC on 2026-12-24 on this machine (15 cores) and finished at 00:32 UTC, 8,242 s. It routed the default five seeds, committed seed 3 first. Beside it ran only a docutils pass over the documents and, from near its end, a route of seed 2 with no stop rule. Its verdict (flow/release_summary.py) is "release run passed".

| Step | Result | Time |
|---|---|---|
| `make synth` | pass: 66,729 logic cells, 43,733 flip-flops and 159 DP16KD after packing | 278 s |
| `make test` (CI set) | pass, with the budget check and its self-test in the pin checks | 515 s |
| `make full` | pass: 64 cases and the random meeting case on 8 more seeds, 72 runs | 709 s |
| `make rates` | pass: host encodes 938.81 to 940.25 MB/s alone and 692.51 to 696.00 MB/s while both ports land, both ports land 100.05 to 100.10 % of the payload, largest ACK delay 14.57 us against 120.38 us | 237 s |
| `make coverage` | pass: 97.1 %, 3,153 of 3,246 lines | 389 s |
| `make xcheck` | pass: 2,500 samples over 100 us, none with an unknown control output | 4 s |
| `make replay` | pass: 801 patterns, none missed or undecided, largest trace 4,010 entries | 1,569 s |
| `make netlist` | pass: the smoke case passes, the late block RAM fault fails it (323 checks), and the r0c3 capture from the netlist simulation replays on the RTL (48 checks) | 1,214 s |
| `make pnr-seeds` | pass: seeds 3, 4, 5 and 6 meet every bound, seed 2 stopped | 7,964 s |

## Routes

| Seed | core_clk MHz (slack ns) | sdram_clk | eth0_rxc | eth1_rxc | tx_clk | usb_clk | Router1 s | Farthest RAM, tiles | TXE# latest, setup |
|---|---|---|---|---|---|---|---|---|---|
| 3 (committed) | 57.84 (+2.712) | 175.72 (+1.809) | 169.72 | 201.05 | 175.32 | 147.75 | 3,332 | 7 | 5.129 ns, 1.40 ns |
| 2 | stopped: 56,086 arcs left after 706,000 iterations, 0.9 % fewer than 50,000 iterations before | | | | | | 3,294 | | |
| 4 | 57.92 (+2.736) | 175.04 (+1.787) | 163.16 | 201.90 | 176.65 | 133.48 | 4,130 | 6 | 4.653 ns, 1.88 ns |
| 5 | 58.63 (+2.944) | 174.25 (+1.761) | 158.35 | 176.71 | 173.55 | 132.75 | 2,701 | 7 | 4.385 ns, 2.15 ns |
| 6 | 59.76 (+3.267) | 177.46 (+1.865) | 160.23 | 185.32 | 170.42 | 140.15 | 7,098 | 6 | 4.772 ns, 1.76 ns |

Every routed seed has every net routed, no hold violation reported, and 2,079 crossing bits in 86 synchronizers and 12 FIFO memories within their bounds. Every partial-parity RAM of every engine lies within 7 tiles of its array on all four routed seeds. The TXE# column is `flow/pin_paths.py` on each route, with the setup that the FT232H budget leaves (6.53 ns less the latest arrival, on its assumed figures).

```
Seeds reported: 5 (4 routed, 1 stopped, 0 without a result). Other seeds that meet every bound: 4, 5, 6.
Place and route target met: the committed seed 3 and seeds 4, 5, 6 meet every clock, hold, net and crossing bound, and the committed seed's partial-parity RAMs lie within the floorplan's limit.
```

Seed 3 gives the same figures as the route of bc39884 on seed 3 (core_clk +2.712 ns, TXE# 5.129 ns), because the phase is a PLL parameter and the rest of the netlist is unchanged.

## core_clk

Every seed meets core_clk, by +2.712 ns at the thinnest (the committed seed), under the +3.0 ns that release 1.2 kept on every seed. `flow/endpoint_report.py --limit 3.5` finds 1 to 19 endpoints under +3.5 ns per seed, every one reached from the power-on reset flop through port 0's reset-gated `link_up` and the completion check, as in release 1.2. They end at an engine's issue flag (`ev_issue_done`, the worst on seeds 3, 4 and 6) and the completion queue's header register enable (the worst on seed 5).

```
core_clk: 12 of 112202 endpoints with slack under 3.500 ns
report: worst path agrees with nextpnr's (17.288 ns)
      2  worst   2.712  reset_control -> subsystem.engine[1].core
     10  worst   2.819  reset_control -> subsystem.completion_queue
```

The DR-50 change is in the USB clock domain and adds nothing to this cone, so the loss against release 1.2 comes from the placement of a different netlist. The accept's loads (DR-51) were not reduced.

## Stopped seed

Seed 2 fell to 54,814 arcs at iteration 699,000 and rose to 56,086 at 706,000, where the iteration rule stopped it (runs/router-stop-rule.md). Seed 6 went through a similar stretch: from 151,154 arcs at iteration 287,000 to 153,032 at 302,000, at 50 to 160 s per thousand iterations, and then fell steadily to 0, routing in 7,098 s. Seed 2 was routed again from the same netlist with the window rule off and the 14,400 s limit (`PNR_STALL_WINDOW=0 flow/pnr.sh 2`), starting when the release run was near its end. It repeated the stopped route line for line to iteration 706,000, crawled on at up to 106 s per thousand iterations with the arcs left rising to 57,929 at iteration 731,000, and then fell steadily to 0. Router1 took 8,868 s and the whole seed 9,390 s, inside the limit, and every bound is met:

| Seed | core_clk MHz (slack ns) | sdram_clk | eth0_rxc | eth1_rxc | tx_clk | usb_clk | Router1 s | Farthest RAM, tiles | TXE# latest, setup |
|---|---|---|---|---|---|---|---|---|---|
| 2, no window rule | 59.11 (+3.083) | 178.28 (+1.891) | 172.09 | 179.60 | 167.00 | 131.51 | 8,868 | 7 | 4.871 ns, 1.66 ns |

```
2079 crossing bits in 86 synchronizers and 12 FIFO memories, 0 failures
12 global buffers on networks, every net routed
```

So the iteration rule stopped a slow stretch, not a stall. Seed 6 escaped the rule only because its rise was shorter than the 50,000-iteration window. With the second route all five seeds meet every bound and finish inside the routing limit, but in the release run itself seed 2 stands as stopped, since the rule was not changed.

## Against release 1.2

| Figure | Release 1.2 (5a2cc2a) | Release 1.3 (75f0ed3) |
|---|---|---|
| Seeds meeting every bound | 4 of 5 (seed 5 stopped) | 4 of 5 (seed 2 stopped) |
| core_clk worst slack | +3.068 ns | +2.712 ns |
| core_clk on the committed seed 3 | +4.037 ns | +2.712 ns |
| sdram_clk worst slack | +1.178 ns | +1.761 ns |
| TXE# setup on the committed seed 3 (FT232H budget) | 1.88 ns | 1.40 ns, the thinnest of the four routed seeds |
| Farthest partial-parity RAM | 9 tiles | 7 tiles |
| Crossing bits | 2,079 | 2,079 |
| Router1 per routed seed | 4,112 to 4,365 s | 2,701 to 7,098 s |
| Rates, alone / both ports landing | 938.81 to 940.25 / 692.51 to 696.00 MB/s | the same |
| Replay | 801 patterns, largest 4,010 | the same |
| Coverage | 97.2 % (3,147 of 3,237) | 97.1 % (3,153 of 3,246) |
| Full set | 67 runs | 72 runs |
| Netlist smoke, planted late reads | pass, 323 failed | pass, 323 failed |
| Logic cells, flip-flops after packing | 66,750, 43,732 | 66,729, 43,733 |
| SDRAM budget, worst slack | 0.57 ns stated, 0.27 ns over every pin (FPHASE 5) | 0.30 ns (FPHASE 6) |
| CI set in the release run | 664 s | 515 s |
| Whole run | 7,550 s | 8,242 s |

## Not checked

Only the reports' summaries, the endpoint and pin reports quoted here and the router logs' progress lines were read. nextpnr does not time the SDRAM pins against the SDRAM clock, so the phase change shows in the routed design only as a PLL parameter, and its effect rests on the budget. The commits after 75f0ed3 change documents, run records and the budget check, and no RTL.
