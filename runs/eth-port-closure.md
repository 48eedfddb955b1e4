# Ethernet port closure out of context

`make -C tb/unit/eth ooc` synthesizes with `synth_ecp5 -nowidelut -abc9` and places with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`. It runs each MAC alone at 167 MHz through `flow/ooc.sh`, then the whole `gdg_eth_port` with each clock at its own target from `tb/unit/eth/ooc_clocks.py` (167 MHz for `tx_clk`, `tx_clk_90` and the receive clock, 67 MHz for `core_clk`). The target fails if any clock fails. Out of context nextpnr cannot place the DDR cells, so the port run uses `tb/unit/eth/ooc_eth_io.sv`, which registers both halves of every pin in plain flip-flops.

## Result

| Run | Clock | Target | Fmax after routing |
|---|---|---|---|
| `gdg_eth_rx_mac` alone | `clk` | 167 MHz | 218.9 MHz |
| `gdg_eth_tx_mac` alone | `clk` | 167 MHz | 223.5 MHz |
| `gdg_eth_port` | `core_clk` | 67 MHz | 77.5 MHz |
| `gdg_eth_port` | `tx_clk` | 167 MHz | 181.5 MHz |
| `gdg_eth_port` | receive clock | 167 MHz | 180.4 MHz |

One port uses 2,864 LUT4, 383 CCU2C, 71 TRELLIS_DPR16X4 (the crossing and queue LUT RAMs), 2,284 flip-flops and 8 DP16KD. nextpnr counts 4,346 TRELLIS_COMB cells. The block RAMs are the 512-beat receive ring and the 512-beat message ring, four each because a 144-bit beat needs four 36-bit ports.

## First run and fixes

The first port run had every clock at 67 MHz and closed `core_clk` at only 28.5 MHz.

```
Info: Max frequency for clock  'core_clk': 28.49 MHz (FAIL at 67.00 MHz)
```

The path started at the read pointer of the receive frame queue, went through its LUT RAM into the transport's 16-bit window arithmetic, and then through a count of STATUS-failed messages written as sixteen chained 8-bit increments. We put an output register behind the receive frame queue and behind the message queue, cut the window offsets to four bits (at most 15 frames are open), and replaced the chained count by a 16-bit mask and an adder tree. `core_clk` then reached 68.9 MHz. Its last long path ran from the message ring's block RAM output through the framer's end-of-message pulse into the transport and the landing, and registering that pulse (`write_done`) brought it to 77.5 MHz.

With the per-clock targets the transmit and receive clocks failed next.

```
ERROR: Max frequency for clock    'tx_clk': 103.00 MHz (FAIL at 167.00 MHz)
ERROR: Max frequency for clock 'rgmii_rxc': 152.81 MHz (FAIL at 167.00 MHz)
```

In both, the crossing's pointer decode and count fed our own handshake decode in one path. The transmit MAC now takes the head word out of the crossing into its own register, loads it without looking at the crossing's valid, and runs its CRC one byte behind on the output register. The receive MAC writes a word only when the crossing had two free entries a cycle earlier, and it keeps the end of the header and of the payload as flags instead of comparing counters. The receive MAC alone failed once in between (166.3 MHz) until those flags were added.

| Step | `core_clk` | `tx_clk` | receive clock | TRELLIS_COMB |
|---|---|---|---|---|
| First run, all clocks at 67 MHz | 28.5 MHz | 92.0 MHz | 136.5 MHz | 5,619 |
| Queue output registers, four-bit window, adder tree | 68.9 MHz | 103.0 MHz | 152.8 MHz | 4,332 |
| Transmit head register, receive room flag | 69.5 MHz | 140.8 MHz | 139.1 MHz | 4,329 |
| Header and payload flags, CRC one byte behind | 67.9 MHz | 147.2 MHz | 159.1 MHz | 4,352 |
| Registered `write_done`, head load enable, last header flag | 77.5 MHz | 181.5 MHz | 180.4 MHz | 4,346 |

## Smaller port and separate domain resets

After the area work of `runs/eth-area.md` and the separate transmit and receive domain resets, the port was closed again with the same target. Every clock still passes, and the port takes 2,367 LUT4, 370 CCU2C, 71 TRELLIS_DPR16X4, 1,502 flip-flops and 8 DP16KD, which nextpnr counts as 3,821 TRELLIS_COMB cells. The receive MAC alone reaches 257.1 MHz and the transmit MAC alone 223.5 MHz.

```
Info: Max frequency for clock    'tx_clk': 176.87 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 197.08 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'core_clk': 76.34 MHz (PASS at 67.00 MHz)
```

| Step | `core_clk` | `tx_clk` | receive clock | TRELLIS_COMB |
|---|---|---|---|---|
| Rings without collision logic, receive lanes, narrower counts | 78.4 MHz | 169.3 MHz | 195.5 MHz | 3,804 |
| Shared ACK and NACK STATUS count | 73.3 MHz | 176.8 MHz | 186.9 MHz | 3,777 |
| Count reverted, 11-bit receive MAC length, domain resets | 78.6 MHz | 175.3 MHz | 169.8 MHz | 3,826 |
| Receive byte lane from one register | 76.3 MHz | 176.9 MHz | 197.1 MHz | 3,821 |

The shared count put a subtraction behind the adder tree into `sweep_remote_fail`, which became the worst `core_clk` path, so it was reverted. The receive clock's worst path then ran through the receive MAC's choice between the header count and the payload lane, and one lane register for both removed that level. The final netlist placed with seeds 2 and 3 gives 81.8, 178.4 and 177.6 MHz and 79.2, 174.1 and 172.4 MHz (core, transmit, receive), so the fast clocks still move by up to 25 MHz with placement alone.

## Open

Between runs the placement alone moved the two fast clocks by 10 to 20 MHz, so their margin over 167 MHz is thin. In a trial with an earlier version of the port, registering the decoded Gray pointers in a copy of `gdg_async_fifo` raised the receive clock from 164 to 195 MHz. The port is well above its estimate of 2,600 LUTs and 6 block RAMs. The full top level, with the real DDR and DELAYG cells placed, was not run here.
