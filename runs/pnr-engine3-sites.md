# Engine 3's partial-parity RAMs on one row

On release 1.1 (runs/release-1.1.md) engine 3's array sat at Y 71 to 93 on every routed seed, above its eight RAMs of block RAM row 70, and 5 to 7 of them lay 14 to 17 tiles from its nearest array cell, over the 12-tile limit of `flow/floorplan_report.py`. The sites in `constraints/engine_rams.py` had been chosen from release 1.0's placements, where the array reached down to Y 64.

## Change

Engine 3's sixteen RAMs now sit side by side on row 82, at X 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116, 118 and 120, the sixteen DP16KD sites of that row from X 87 on (read from the Trellis database's tile grid for the LFE5U-85F). Engines 0 and 2 already have one row each, and row 82 held 24 of its 52 block RAMs on release 1.1. The RTL, the other constraints and the scripts are those of release 1.1.

## Run

`make pnr-seeds PNR_SEEDS="1 3 4"` with `PNR_LIMIT_SECONDS=14400`, in a checkout of release 1.1 with this change, beside the release 1.1 run (started 12:12 UTC on 2026-12-23). Three seeds, not four, since the release run held ten of the machine's 15 cores. It is not a release run: it did not start from a clean clone and ran none of the simulations, which this change does not touch.

| Seed | Result | Routing s | core_clk MHz (slack ns) | sdram_clk MHz (slack ns) | tx_clk | eth0_rxc | eth1_rxc | usb_clk | Crossing bits | Farthest RAM of engine 3 |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | every clock, hold, net and crossing bit met | 7,696 | 55.96 (+2.129) | 139.86 (+0.350) | 182.55 | 177.21 | 206.65 | 159.06 | 2,069, 0 failures | 4 tiles |
| 3 | every clock, hold, net and crossing bit met | 7,024 | 53.08 (+1.159) | 156.84 (+1.124) | 177.59 | 169.69 | 219.83 | 161.34 | 2,069, 0 failures | 2 tiles |
| 4 | stopped by the plateau rule | 4,659, 452,000 iterations | | | | | | | | |

```
seed 4 stopped, stalled: 83016 wires overused after 4659 s of routing and 452000 iterations, -0.2 % fewer than the 82851 of 1800 s before (rule: at least 5 % in 1800 s while over 20000)
Committed seed 1 meets every clock, hold, routing and crossing bound. Other seeds that do: 3.
```

`flow/floorplan_report.py` passes on seeds 1 and 3, with no RAM of any engine beyond 12 tiles:

| Seed | Engine | Array X, Y | RAM rows | Farthest RAM, nearest array cell / centroid (tiles) | Loop slack ns |
|---|---|---|---|---|---|
| 1 | 0 | 2..38, 31..62 | 46 | 6 / 21.9 | +8.301 |
| 1 | 1 | 2..45, 61..93 | 70, 82 | 9 / 28.1 | +6.671 |
| 1 | 2 | 2..40, 2..32 | 22 | 7 / 28.6 | +8.965 |
| 1 | 3 | 75..124, 69..93 | 82 | 4 / 19.6 | +6.734 |
| 3 | 0 | 2..36, 31..63 | 46 | 6 / 21.5 | +6.711 |
| 3 | 1 | 2..45, 60..93 | 70, 82 | 7 / 26.8 | +7.070 |
| 3 | 2 | 2..38, 2..32 | 22 | 7 / 28.6 | +8.720 |
| 3 | 3 | 75..124, 69..93 | 82 | 2 / 19.4 | +6.112 |

runs/floorplan-engine3-trial.png shows seed 1, with engine 3's RAMs in one row inside its array.

The worst core_clk path is unchanged in kind: from the power-on reset flop through a port's `link_up` into the completion queue's `checksum_end` (17.871 ns on seed 1, 18.841 ns on seed 3). The RAM sites do not touch it. The transmit crossing's reset release takes 1.141 to 2.084 ns against its 8 ns bound. Seed 1's sdram_clk slack fell to +0.350 ns (+1.114 ns on release 1.1), close to release 1.0's thinnest (+0.349 ns), on channel A's command FIFO path as before.

## Not checked

Seed 2 was not routed, and seed 4 stalled, so the change has two routed seeds against the release's three. We read the seed report, the floorplan reports and the worst core_clk path of seeds 1 and 3, and the crossing lines of the resets.
