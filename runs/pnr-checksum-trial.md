# Place and route with the per-strip checksum

Before release 1.1 we routed the whole design once with the checksum RTL and the FIFO reset change, to see what both cost on the full device. The run was `make pnr-seeds PNR_SEEDS="1 2 3 4"` with `PNR_LIMIT_SECONDS=14400` in a checkout of b4c7433, beside CI and simulation runs. The RTL, constraints and scripts of 94438fe and 34703c8 are the same as b4c7433, so the netlist is the one those commits synthesize. It is not a release run: it did not start from a clean clone and ran none of the full-size simulations.

Synthesis gives 53,871 LUT4, 43,888 flip-flops and 159 DP16KD (53,062, 43,503 and 159 in release 1.0), and nextpnr packs them into 66,503 logic cells (79 %) and 43,620 flip-flops.

## Results

| Seed | Routing s | core_clk MHz (slack ns) | sdram_clk MHz (slack ns) | tx_clk | eth0_rxc | eth1_rxc | usb_clk | Crossing bits | Floorplan |
|---|---|---|---|---|---|---|---|---|---|
| 1 (committed) | 8,695 | 53.47 (+1.298) | 156.59 (+1.114) | 189.93 | 167.84 | 212.13 | 142.13 | 2,069, 0 failures | 5 RAMs of engine 3 beyond 12 tiles |
| 2 | stopped | | | | | | | | |
| 3 | 8,297 | 53.04 (+1.148) | 140.17 (+0.366) | 161.34 | 170.21 | 210.17 | 145.88 | 2,069, 0 failures | 7 RAMs of engine 3 beyond 12 tiles |
| 4 | 8,705 | 54.90 (+1.786) | 148.13 (+0.749) | 180.57 | 178.00 | 220.85 | 162.87 | 2,069, 0 failures | 6 RAMs of engine 3 beyond 12 tiles |

```
Committed seed 1 meets every clock, hold, routing and crossing bound. Other seeds that do: 3, 4.
seed 2 stopped, stalled: 53692 wires overused after 4836 s of routing and 546000 iterations, 0.8 % fewer than the 54128 of 1800 s before (rule: at least 5 % in 1800 s while over 20000)
```

Every clock, hold, net and crossing bit is met on seeds 1, 3 and 4, and no hold violation is reported. Seed 2 was stopped by the plateau rule of `flow/pnr.sh`. The reset release that failed DR-40 on release 1.0 now arrives in 1.441 ns on port 0 and 1.402 ns on port 1 (seed 3) against the 8 ns bound, where it took 7.854 to 8.721 ns:

```
Framer to transmit MAC, per port   port0.tx_crossing.wr_reset_at_rd   reset   core  tx  2   1.441   -   8.000 ok
```

## core_clk

core_clk still meets 50 MHz, but with +1.148 to +1.786 ns where release 1.0 had +4.795 ns or more. On all three seeds the worst path is the same. It starts at the power-on reset flop, runs through a port's combinational `link_up` into the completion unit's choice of the record to write, then through the completion queue's `record_engine` and `record_status` selects and the SUCCESS compare into the enable of `checksum_end` (18.214 to 18.852 ns, about a dozen LUTs):

```
clk-to-q  0.395 reset_control.por_TRELLIS_FF_Q
routing   2.904 port1.transport.link_up_LUT4_Z -> subsystem.completion_unit.writes_next_...
logic     0.180 subsystem.completion_queue.record_status_LUT4_Z_1
routing   0.691 subsystem.completion_queue.checksum_end_TRELLIS_FF_Q_LSR_LUT4_Z -> subsystem.completion_queue.checksum_end_TRELLIS_FF_Q_2
setup     0.287
```

The readout decision is taken in the accept cycle from the record's status, which the completion unit selects combinationally, so the checksum added about five LUT levels to a path that was already the longest of the hub. The fix is to take `checksum_end` from `record_k` alone and to decide the zeroing from the registered header in the write cycles. The readout start then depends only on `record_ran`, which is possible because an engine whose request ran has been retired and is idle, so reading its rows for a failed record does no harm. That changes the rule of the specification's readout table and its assertion, so it was not made in this run.

## Floorplan

Engine 3's array moved on all three seeds (X 81 to 124, Y 71 to 93), and 5 to 7 of its partial-parity RAMs at the bound sites of row 70 lie 13 to 17 tiles from its nearest array cell, over the 12-tile reading of "near". Its accumulate loop keeps +5.933 ns or more, and engines 0 to 2 have every RAM within 7 tiles. The sites in `constraints/engine_rams.py` were chosen from release 1.0's placements and were not moved for this netlist.

## Not checked

We read the worst core_clk path and the floorplan report of seeds 1, 3 and 4, and the other reports only through their summaries. The full-size simulations, the netlist test and the four-state run belong to the release run and were not run on this netlist. The placement picture of seed 1 is `runs/pnr-checksum-trial-placement.png`.
