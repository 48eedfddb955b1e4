# Held in-band status and its delay per speed

At 1000 Mb/s a PHY may send a status for one receive cycle between frames, for example 1011 for 8 ns. The link monitor took every between-frames sample and passed it straight to the two-flop synchronizer, so `core_clk` at 20 ns caught such a status only when one of its edges fell inside those 8 ns. Whether the port went down, and whether PORT_STATUS[6:3] ever showed the status, depended on the phase of the two clocks (DR-47). The interface document also gave one delay for every speed, five core cycles, which holds only at 125 MHz.

## Fix

The monitor now holds every status it takes, nibble and usable bit together, for at least three receive cycles. Three cycles at 125 MHz are 24 ns, which covers one core edge with 2 ns to spare on each side. A status that arrives during a hold is kept in `inband_latest` and taken when the hold ends if it is still the last one between frames, so the monitor always settles on the last status. The cost is a 2-bit counter, a 4-bit register and a compare on the receive clock.

The delay from the RXD pins is now derived in the specification (Link and rejoin) from the four receive-clock registers and the synchronizer, and the interface document gives it per speed.

| Speed | RXC period | Bound to PORT_STATUS[6:3] | Bound to `link_up` | Link bench, fields | Link bench, `link_up` |
|---|---|---|---|---|---|
| 1000 Mb/s | 8 ns | 92 ns | 112 ns | 46.3 to 65.8 ns | 66.3 to 85.8 ns |
| 100 Mb/s | 40 ns | 220 ns | 240 ns | 150.4 to 169.8 ns | 170.4 to 189.8 ns |
| 10 Mb/s | 400 ns | 1,660 ns | 1,680 ns | 1,321.4 to 1,340.7 ns | 1,341.4 to 1,360.7 ns |

The bench figures come from 40 changes at each speed, with the receive clock 0.075 % slow so that the phase against `core_clk` sweeps. The bench PHY drives RXD a quarter cycle before the rising edge and Verilator has no metastability, so the measured range sits below the bounds by about three quarters of a receive cycle and one core cycle.

## Checks

`make -C tb/unit/eth link` (seed 1) has 16 more checks, 238 in all, and all pass. The one-cycle filter cases now expect the status held for exactly three receive cycles. With the receive clock 0.075 % fast against `core_clk`, 100 trials each of a status one and two receive cycles long must take `link_up` to 0 and show in the fields. A watcher fails any change of the held value less than three receive cycles after the one before. Two cases check that a status inside a hold is taken at its end, once between frames and once inside a frame.

The bench was also built with the monitor of the previous commit (same Verilator flags, seed 1):

```
FAIL at           1061858000: filter: one cycle of 1100 taken whole and held for 3 cycles (1)
FAIL at           1168450000: status of 1 receive cycles: link_up low in 37 of 100 trials
FAIL at           1272870000: status of 2 receive cycles: link_up low in 82 of 100 trials
FAIL at           1791351800: every status held for at least 3 receive cycles (205 shorter)
eth_link: 230 passed, 8 failed
```

The two cases of a status inside a hold also pass without the hold, since the old monitor took every status at once.

## Port out of context

`make -C tb/unit/eth ooc` (port step) on the previous commit and with the hold, on the default seed, and the same netlists placed and routed again with `--seed 2`.

| `gdg_eth_port`, routed | core_clk | tx_clk | receive clock | LUT4 | flip-flops |
|---|---|---|---|---|---|
| Target | 67 MHz | 167 MHz | 167 MHz | | |
| Before, default seed | 79.10 MHz | 183.49 MHz | 179.95 MHz | 2,378 | 1,530 |
| With the hold, default seed | 80.51 MHz | 167.06 MHz | 196.19 MHz | 2,385 | 1,536 |
| Before, seed 2 | 80.83 MHz | 177.97 MHz | 190.66 MHz | | |
| With the hold, seed 2 | 79.92 MHz | 175.87 MHz | 186.50 MHz | | |
| With the hold and the transport's link-loss latch (ca4d0fa), default seed | 77.96 MHz | 170.30 MHz | 197.16 MHz | 2,417 | 1,542 |

```
Info: Max frequency for clock    'tx_clk': 167.06 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 196.19 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'core_clk': 80.51 MHz (PASS at 67.00 MHz)
```

The last row is the port as released, with the transport's link-loss latch and STATUS drop of DR-46 and DR-48 (`make -C tb/unit/eth ooc` on ca4d0fa, default seed only). Each clock keeps its third of margin, tx_clk by 3.30 MHz.

The worst receive-clock path runs in `rx_mac` or `rx_crossing` in all four runs, never through the monitor. The tx_clk side did not change, and its worst path on the default seed (`tx_mac` CRC into `tx_crossing`, 5.99 ns) is placement spread. That run leaves tx_clk only 0.06 MHz above its target, and seed 2 puts it at 175.87 MHz.

## Top-level cases

`tb/top/run_case.sh` with the cases that change the in-band status or lose the link passed: link_speed_100, link_speed_10, link_half_duplex, register_fields, mdio_status, link_loss_peer, port_resync and clock_loss_port0 (8 passed, 0 failed). The other CI cases were not run.

## Not checked

No whole device was placed and routed with the hold. No top-level case sends a status shorter than three receive cycles. The bounds in the delay table are derived and were not reached in simulation.
