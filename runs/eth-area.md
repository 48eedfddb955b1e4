# Ethernet port area

One RGMII port took 4,346 logic cells out of context against the requirements' estimate of 2,600 LUTs. We synthesized the port with its hierarchy kept (`make -C tb/unit/eth area`, which runs `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -abc9 -noflatten`) to see which submodules take the cells, and then closed it again with `make -C tb/unit/eth ooc`. The port now takes 3,821 logic cells and 1,502 flip-flops, with the same 8 block RAMs, and every clock still passes its out-of-context target.

## Cells per submodule

The first figure is the committed RTL before this work, the second the RTL after it. Both come from the hierarchical run, in which Yosys cannot optimize across the kept boundaries, so the totals differ a little from the flat run below. RAMW counts TRELLIS_DPR16X4 cells.

| Submodule | LUT4 | CCU2C | Flip-flops | RAMW | DP16KD |
|---|---|---|---|---|---|
| receive MAC and CRC | 211 → 199 | 17 → 15 | 175 → 165 | 0 | 0 |
| receive crossing | 32 → 34 | 12 | 58 → 72 | 9 | 0 |
| receive buffer, ring and frame queue | 545 → 240 | 66 → 55 | 755 → 246 | 25 | 4 |
| landing | 434 → 439 | 49 | 186 | 6 | 0 |
| transport and STATUS queue | 725 → 715 | 98 | 227 | 8 | 0 |
| transmit buffer, ring and message queue | 293 → 139 | 34 | 459 → 160 | 17 | 4 |
| framer | 387 → 381 | 29 | 110 → 111 | 0 | 0 |
| transmit crossing | 32 → 34 | 12 | 58 → 72 | 9 | 0 |
| transmit MAC and CRC | 203 | 21 | 121 | 0 | 0 |
| link monitor | 25 | 5 | 24 | 0 | 0 |
| port level: counters, resets, I/O | 24 → 31 | 48 | 145 → 152 | 0 | 0 |
| total | 2,911 → 2,440 | 391 → 378 | 2,318 → 1,536 | 74 | 8 |

## Causes and fixes

Most of the waste sat in the two 512-beat rings. Yosys maps `gdg_sram_1r1w` onto PDPW16KD, whose read and write ports have no defined result when they meet on one address. To keep the wrapper's old-word read it therefore delayed every write by a cycle and added a 144-bit bypass, which cost 154 LUT4 and 299 flip-flops per ring:

```
gdg_sram_1r1w$gdg_eth_port.rx_buffer.ring     156 LUT4   299 TRELLIS_FF   4 DP16KD   (before)
gdg_sram_1r1w$gdg_eth_port.tx_buffer.ring       2 LUT4     0 TRELLIS_FF   4 DP16KD   (after)
```

Neither ring reads the beat it is writing, because both room checks keep the writer out of the frames and messages still being read. The wrapper got a `NO_COLLISION` parameter that marks the array `no_rw_check`, and both rings set it. The framer and the landing used to prefetch one beat past the end of a message or burst, which can be the beat being written, so they no longer issue that read. With `NO_COLLISION` set, the behavioral wrapper stops the simulation on a collision, and with the landing's extra read put back the port testbench stops on lane 1, address 80.

The receive buffer assembled every 144-bit beat in a register, with a merge multiplexer per lane, before it wrote the beat. The receive ring is now four 36-bit lane memories with their own write enables. Each payload word goes straight into its lane, and the lanes in front of the first word and behind the last word of a frame are written with zero strobes in the same cycle, so a beat never keeps strobes of an older frame. That removed the 144 staging flip-flops and their multiplexers. The buffer also compares the destination MAC and the EtherType as the words arrive and keeps one flag each instead of 64 bits of header. The payload byte counts in the receive MAC and the receive buffer are 11 bits, because a WRITE carries at most 1,024 bytes and a longer length field drops the frame anyway.

We also tried counting the STATUS-failed messages of a NACK from the ACK's count, which saved 4 LUT4. It put a subtraction behind the adder tree into `sweep_remote_fail` and `core_clk` fell to 73.3 MHz, so we reverted it. The crossings stay in LUT RAM. The `BLOCK_RAM` option of `gdg_async_fifo` would trade their 18 RAMW cells for two more block RAMs, and a port already uses 8 against the estimated 6.

## Flat out-of-context run

| Run | LUT4 | CCU2C | Flip-flops | RAMW | DP16KD | TRELLIS_COMB | `core_clk` | `tx_clk` | receive clock |
|---|---|---|---|---|---|---|---|---|---|
| Before (`runs/eth-port-closure.md`) | 2,864 | 383 | 2,284 | 71 | 8 | 4,346 | 77.5 MHz | 181.5 MHz | 180.4 MHz |
| After | 2,367 | 370 | 1,502 | 71 | 8 | 3,821 | 76.3 MHz | 176.9 MHz | 197.1 MHz |

```
Info: Max frequency for clock    'tx_clk': 176.87 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rgmii_rxc': 197.08 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'core_clk': 76.34 MHz (PASS at 67.00 MHz)
```

Before the last change the receive clock reached only 169.8 MHz at the default seed. Its worst path ran from the header byte count through the lane choice (`in_header ? count : lane`), the end of the word and the end-word choice into the crossing register, and most of its 5.9 ns was routing. The receive MAC now keeps one lane register that also counts through the header, so the byte lane comes straight from a flop. The MAC alone went from 218.8 to 257.1 MHz (the transmit MAC alone stays at 223.5 MHz). We placed the final netlist again with `--seed 2` and `--seed 3`, and every clock passes in all three placements, with the fast clocks 5 to 30 MHz over their target:

| nextpnr seed | `core_clk` | `tx_clk` | receive clock |
|---|---|---|---|
| default | 76.3 MHz | 176.9 MHz | 197.1 MHz |
| 2 | 81.8 MHz | 178.4 MHz | 177.6 MHz |
| 3 | 79.2 MHz | 174.1 MHz | 172.4 MHz |

The after figures include the separate transmit and receive domain resets, which add three reset synchronizers and one flip-flop for the message hold. The same change adds a running flag to the framer, because without it the framer also took control frames while a port reset held it.

## Checks

`make -C tb/unit/eth test` passes (69 checks in the datapath testbench, 85 in the port testbench). The port testbench now also resets port 0's transmit and receive domains alone, each for 1.28 us and for 6 us in the middle of a frame, and checks the handshakes in reset, the first cycle after each reset and the traffic that follows. Each new check was seen to fail once on a copy of the RTL with one fault:

| Fault | First failure |
|---|---|
| landing reads past the last beat of a burst | collision stop at 1,043,670 ns |
| framer without its running flag | framer took a frame in reset, 2,907,990 ns |
| port without the message hold | new message taken in a reset, 2,908,090 ns |
| `link_up` without the reset gate | `link_up` high in a reset, 2,907,970 ns |

The top-level testbench (`make -C tb/top ci` in a build folder of its own, with the RTL list of the tree) passes all 37 CI cases with this RTL, `domain_resets` among them.

## Not done

The whole device was not placed again, so the total in the specification's resources table is still that of `runs/pnr-first.md`. The crossings' flip-flop count grew by 14 through a change to `gdg_async_fifo` outside the port. The top-level reset checks still take both domain resets of a port from its port reset, so no top-level case resets a transmit or receive domain alone yet.
