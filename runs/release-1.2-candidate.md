# Release 1.2, first candidate (671bd89)

This run recorded 671bd89 as release 1.2. Its core_clk slack missed the +3.0 ns bar on four of its five routed seeds, so the release was recorded again on 5a2cc2a with the completion queue's k register (runs/release-1.2.md). The figures below are those of 671bd89.

Its run is `make release JOBS=6` (flow/release.sh) on a fresh clone of that commit, with build/ linked to an empty folder, an empty HOME and a bare PATH, started at 21:31 UTC on 2026-12-23 on this machine (15 cores) and finished at 01:11 UTC, 13,205 s. It routed the default six seeds, committed seed 1 first. Beside it ran unit benches and a CI run of later commits and two routes of older netlists (runs/router-stop-rule.md). Its verdict (flow/release_summary.py) is "release run passed".

| Step | Result | Time |
|---|---|---|
| `make synth` | pass: 66,563 logic cells, 43,702 flip-flops, 159 DP16KD | 743 s |
| `make test` (CI set) | pass | 1,269 s |
| `make full` | pass: 59 cases and the random meeting case on 8 more seeds, 67 runs | 1,424 s |
| `make rates` | pass: host encodes 938.81 to 940.25 MB/s alone and 692.51 to 696.00 MB/s while both ports land, both ports land 100.05 to 100.10 % of the payload, largest ACK delay 14.57 us against 120.38 us | 558 s |
| `make coverage` | pass: 97.2 %, 3,130 of 3,220 lines | 1,060 s |
| `make xcheck` | pass | 23 s |
| `make replay` | pass: 801 patterns, none missed or undecided, largest trace 4,010 entries | 4,405 s |
| `make netlist` | pass: smoke case passes, the late block RAM fault fails it (323 checks), the r0c3 netlist capture replays on the RTL (48 checks) | 3,158 s |
| `make pnr-seeds` | pass: seeds 1, 2, 3, 5 and 6 meet every bound, seed 4 stopped | 12,462 s |

## Routes

| Seed | core_clk MHz (slack ns) | sdram_clk | eth0_rxc | eth1_rxc | tx_clk | usb_clk | Routing s | Farthest RAM, tiles |
|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 59.89 (+3.303) | 179.34 (+1.924) | 158.88 | 188.86 | 179.63 | 156.52 | 8,984 | 7 |
| 2 | 57.11 (+2.490) | 168.78 (+1.575) | 156.84 | 222.92 | 175.25 | 147.99 | 8,847 | 8 |
| 3 | 58.21 (+2.822) | 177.68 (+1.872) | 154.20 | 200.76 | 183.39 | 150.56 | 6,350 | 9 |
| 4 | stopped: 23,649 arcs left after 901,000 iterations, 0.0 % fewer than 50,000 iterations before | | | | | | 10,714 | |
| 5 | 58.09 (+2.785) | 181.88 (+2.002) | 161.21 | 202.35 | 174.31 | 153.87 | 6,907 | 8 |
| 6 | 58.63 (+2.945) | 175.28 (+1.795) | 150.92 | 182.42 | 165.92 | 149.41 | 9,775 | 7 |

Every routed seed has every net routed, no hold violation reported, and 2,079 crossing bits in 86 synchronizers and 12 FIFO memories within their bounds. Seed 6 crawled near 126,800 arcs between iterations 300,000 and 317,000 at up to 236 s per thousand iterations and then routed to the end, which the iteration rule rode through. Seed 4 stopped by the iteration rule near 23,600 arcs.

## Against release 1.1

| Figure | Release 1.1 (2be6fb8) | Release 1.2 (671bd89) |
|---|---|---|
| Seeds meeting every bound | 3 of 4 (seed 2 stopped) | 5 of 6 (seed 4 stopped) |
| core_clk worst slack | +1.148 ns | +2.490 ns |
| sdram_clk worst slack | +0.366 ns | +1.575 ns |
| Farthest partial-parity RAM | 17 tiles (engine 3) | 9 tiles |
| Crossing bits | 2,069 | 2,079 |
| Rates, alone / both ports landing | 938.81 to 940.25 / 692.51 to 696.00 MB/s | the same |
| Replay | 801 patterns, largest 4,031 | 801 patterns, largest 4,010 |
| Coverage | 97.3 % | 97.2 % |
| Full set | 47 cases | 67 runs |
| CI set in the release run | 768 s | 1,269 s |

## core_clk

The sdram_clk bar of +1.0 ns is met on every routed seed. The core_clk bar of +3.0 ns is met on the committed seed (+3.303 ns) and missed on seeds 2, 3, 5 and 6 (+2.490 to +2.945 ns). On seed 3 all seven endpoints under +3.0 ns are `checksum_end` (worst 17.178 ns): the readout start no longer waits for the status compare, but `checksum_end` still loads `record_k + 2` through a carry chain in the accept cycle, and the accept hangs on the record select, which hangs on `link_up` from the power-on reset flop. The next fix is to register `record_k` alone and compare the write index without the adder. This was the first attempt at the bar.

## Not in this release

The commits after 671bd89 fix DR-46 to DR-49 (transport link-loss latch and STATUS drop on SYNC, link monitor status hold, host speed check). They pass the CI set on main (f848dea) and their unit benches and `make model`, but have not been routed or run through the full set. Only the reports' summaries and the lines quoted here were read.
