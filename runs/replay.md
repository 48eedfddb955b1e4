# Replay of captured traces on ec_subsystem

The replay bench runs `ec_subsystem` alone on the behavioral wrappers and rebuilds every boundary input from a capture folder, as the Replay part of the Trace section of the specification describes. It compares the six output handshakes of the probe vector in every cycle and every byte written to host memory or sent in a message with the reference model. The first replays were made on the tree at 32dfc96 with uncommitted changes (`git describe` 32dfc96-dirty), before the integrated RTL.

## What was run

| Command | Captures |
|---|---|
| `make -C tb/replay replay-pairs JOBS=2` | 9 recorder pairs on the subsystem alone |
| `tb/replay/run_captures.py` with `tests/cases/replay/landing.case` and `encode.case`, output in build/replay/proto | 3 captures of the whole prototype |
| `tb/replay/run_replay.py` on build/capture/ci/captures | 2 CI captures of the whole prototype, taken by the capture runner |
| `tb/replay/run_replay.py --bad tests/cases/replay_bad/cases.txt` | 12 failing cases |
| `tb/replay/run_replay.py --jobs 2` on build/capture/pre and pre2 | the capture runner's full set of 796 on 32dfc96-dirty |
| `tb/replay/run_replay.py --jobs 2` on build/capture/captures | the full set of 796 on the integrated RTL (ac48416-dirty) |

Each replay takes 0.1 to 0.3 s, so the time of the pairs and failing cases is in the builds. The bench, the late bench and the recorder with their runs, the failing cases and the replay of the two CI captures took 63 s from a clean build/replay on 2 cores on d9a6941-dirty, without taking the CI captures.

## First replays

These ran on 32dfc96-dirty, the recorder pairs again on every later tree. Every capture passed.

| Capture | Source | Request | Cycles | Entries | Bytes | Status |
|---|---|---|---|---|---|---|
| landing_r0c3 | prototype, port 1 landing on channel B | recovery 0x0c3, 8 + 4, host | 14,102 | 4,542 | 65,536 | SUCCESS |
| encode_host | prototype | encode 8 + 4, host | 13,701 | 4,567 | 65,536 | SUCCESS |
| encode_peer0 | prototype | encode 8 + 4, peer 0 | 31,522 | 2,995 | 65,536 | SUCCESS |
| r0c3 | prototype, CI | recovery 0x0c3, 8 + 4, host | 13,577 | 4,564 | 65,536 | SUCCESS |
| r800 | prototype, CI | recovery 0x800, host | 11,047 | 3,108 | 16,384 | SUCCESS |
| skewed_channel_a | recorder, channel A late and stalled | encode 8 + 4, host | 13,011 | 4,288 | 65,536 | SUCCESS |
| encode_8_4_split | recorder | encode 8 + 4, host | 12,859 | 4,301 | 65,536 | SUCCESS |
| recover_8_4_mask_00F | recorder | recovery 0x00f, host | 12,815 | 4,304 | 65,536 | SUCCESS |
| encode_8_4_peer0 | recorder | encode 8 + 4, peer 0 | 13,018 | 3,261 | 65,536 | SUCCESS |
| encode_4_2_peer1 | recorder | encode 4 + 2, peer 1 | 6,834 | 1,648 | 32,768 | SUCCESS |
| encode_2_1_split | recorder | encode 2 + 1, host | 3,298 | 1,042 | 16,384 | SUCCESS |
| read_error_host | recorder, read burst 100 with `err` | encode 8 + 4, host | 2,313 | 472 | 0 | MEMORY_ERROR |
| confirm_lost_peer0 | recorder, confirmation 10 lost | encode 8 + 4, peer 0 | 5,936 | 1,464 | 12,633 | MESSAGE_FAILED |
| link_drop_peer1 | recorder, link 1 down 6,000 cycles in | encode 8 + 4, peer 1 | 6,233 | 1,694 | 19,306 | LINK_DOWN |

In the three error pairs, the bytes sent before the abort all equal the model's. The landing capture has 143 read bursts that start while an older read of the other channel is still open, against 149 in r0c3 without landing, so the channels answer out of posting order with or without landing. The bench takes every tag from the response entries and checks it against the reads that the subsystem has open on that channel.

```
PASS landing_r0c3 cycles 14102 entries 4542 reads 556 writes 274 messages 0 overtakes 143 bytes 65536 status SUCCESS seconds 0.3 | pattern 0x0c3 k 8 m 4 destination host
patterns run 9, passed 9, misses 0, undecided 0, largest trace 4304 entries (recover_8_4_mask_00F), run time 0 s on 2 jobs
```

## Full set on the integrated RTL

The capture runner's full set on the integrated RTL (`git describe` ac48416-dirty in case.txt, build/capture/captures, 796 captures) was replayed on the tree at d9a6941-dirty with the recipe of `make -C tb/replay replay`, called directly so that the captures were not taken again:

```
tb/replay/run_replay.py --bench build/replay/bench/replay_bench --jobs 2 \
  --summary build/replay/replay_summary.txt build/capture/captures
```

| Captures | Patterns | Passed | Misses | Undecided | Largest trace | Run time |
|---|---|---|---|---|---|---|
| 796 | 793 recoveries, landing_r0c3, encode_host, encode_peer0 | 796 | 0 | 0 | 4,021 entries (ra90) | 40 s on 2 jobs |

Every capture ended with SUCCESS. The longest is encode_peer0 with 31,647 cycles, paced by the line. The landing capture took 14,227 cycles and 4,007 entries, and 137 of its read bursts started while an older read of the other channel was open.

```
PASS landing_r0c3 cycles 14227 entries 4007 reads 556 writes 277 messages 0 overtakes 137 bytes 65536 status SUCCESS seconds 0.2 | pattern 0x0c3 k 8 m 4 destination host
patterns run 796, passed 796, misses 0, undecided 0, largest trace 4021 entries (ra90), run time 40 s on 2 jobs
```

## Full set on 1e6d3e4

After the SDRAM crossings and the arbiter's subsystem input were changed, `make replay JOBS=3` took every capture again from the RTL of 1e6d3e4 (case.txt names 5c83f98-dirty, whose RTL is the same, with documents being edited) and replayed it. Taking the captures took 62 minutes on three jobs beside four place and route runs.

```
patterns run 796, passed 796, misses 0, undecided 0, largest trace 4026 entries (r10b), run time 22 s on 3 jobs
```

The largest trace grew by five entries against the integrated RTL, because the memory responses of the channels now come at slightly different times.

## Full set on 73d95dd

73d95dd makes the command FIFO's rd_valid a flop of its own. `make replay JOBS=4` took every capture again from the tree at bc83ae1, whose RTL is that of 73d95dd, in 53 minutes beside four place and route runs, with the same result:

```
patterns run 796, passed 796, misses 0, undecided 0, largest trace 4026 entries (r10b), run time 20 s on 4 jobs
```

The global buffers that defebb5 adds to six clocks are pass-through assignments in simulation, and the captures were not taken again on that commit.

## Full set on the earlier RTL

The capture runner's full set on the tree at 32dfc96 with the day's uncommitted RTL (build/capture/pre and build/capture/pre2, the 793 erasure patterns, the landing capture and the two encodes) was replayed on the tree at 214a1e5-dirty with

```
tb/replay/run_replay.py --bench build/replay/bench/replay_bench --jobs 2 \
  --summary build/replay/full_32dfc96.txt build/capture/pre/captures build/capture/pre2/captures
```

All 796 captures passed in 43 s on 2 jobs, every recovery a host request ending with SUCCESS. The longest took 14,102 cycles (landing_r0c3) and the largest trace held 4,714 entries (rd40). These captures were made on an older RTL than the one replayed. They still pass, so the later subsystem changes left its cycle timing at the boundary unchanged for these inputs.

```
patterns run 796, passed 796, misses 0, undecided 0, largest trace 4714 entries (rd40), run time 43 s on 2 jobs
```

## Failing cases

The same captures were replayed with every input one cycle late (`--shift 1`) and on the bench built with `gdg_sram_1r1w_late.sv`, which adds one cycle of read latency to every SRAM. Both are caught within the first 500 cycles, at the first memory request.

| Capture | Bench | Shifted by one cycle | Late SRAM read |
|---|---|---|---|
| encode_2_1_split | PASS | cycle 431, `mem_req_valid[0]` 0 | cycle 405, `mem_req_valid[0]` 1 |
| r0c3 | PASS | cycle 473, `mem_req_valid[0]` 0 | cycle 405, `mem_req_valid[0]` 1 |
| landing_r0c3 | PASS | cycle 477, `mem_req_valid[0]` 0 | cycle 405, `mem_req_valid[0]` 1 |
| encode_host | PASS | cycle 417, `mem_req_valid[0]` 0 | cycle 405, `mem_req_valid[0]` 1 |
| encode_peer0 | PASS | cycle 429, `mem_req_valid[0]` 0 | cycle 405, `mem_req_valid[0]` 1 |

The prototype rows are from the captures on 32dfc96-dirty. The CI capture r0c3 and landing_r0c3 of the full set, both taken again on the integrated RTL, give the same cycles.

The list in tests/cases/replay_bad also flips every byte of read beat 300 (reported at the first wrong byte, host byte 0x010001EC in cycle 1,159), gives a read response the tag 63 that no engine reads with, swaps the tags of two read responses of channel 0, and changes the host's status to MEMORY_ERROR, which are all reported as mismatches. An overflow flag, an unparsed line, a missing memory.txt and a trace one run short are reported as undecided. All 12 were caught.

```
CAUGHT MISMATCH unrequested_tag cycle 456: channel 1 read data for tag 63, which the subsystem has not requested (entries 1042, seconds 0.0)
CAUGHT MISMATCH swapped_tags cycle 505: mem_req_valid[0] is 0, the capture has 1 (entries 1042, seconds 0.0)
CAUGHT UNDECIDED overflow: .../encode_2_1_split/trace.txt: TRACE_STATUS shows overflow
12 caught, 0 missed
```

## Problems found

A 32 + 4 request to peer 1 from the recorder filled the trace (8,192 entries) before its completion was acknowledged, and the bench refused it as undecided ("1 acknowledgements of inputs.txt were never taken (the trace memory filled)"). The trace is sized for one 8 + 4 request, and the capture runner refuses a full trace, so no such capture reaches the full set.

A sweep of 80 recorder captures with random sizes, channel latencies, stall shares and injected errors (an ad hoc list, not kept) gave 79 passes and one capture that the bench refused for overflow. In that one, port 0 went down with five messages open while read bursts were returning on both channels. The port model confirms every open message with link down on consecutive cycles, the probe vector changed in most of those cycles, and run entries go to the trace memory ahead of response entries, so the confirmation queue of four filled. If the Ethernet port confirms open messages as fast, a link loss with more than four of them open during read traffic would leave a capture unusable on the board too. That was not tried on the prototype.

## Not run

The replay always runs the RTL, so the netlist capture below compares the netlist against the RTL. ECC injection is not in the trace, so no capture with ECC_INJECT armed can be replayed. `make -C tb/replay replay-ci` and `replay` were not run as make targets here, because both retake the captures in the capture runner's folders. Their replay halves were run by the commands above.

## Capture from the synthesized netlist

One capture was taken from a simulation of the synthesized netlist (tb/netlist, netlist of the RTL of d9a6941, which equals f92d6fa's) with the same host program, and replayed on the behavioral memories of the RTL. It passes cycle for cycle, so the block RAM mapping of the prototype wrappers keeps the one-cycle read at the subsystem boundary.

```
python3 tb/replay/run_captures.py --bench build/netlist/final3/netlist/tb/c7451df234/top/tb_top \
  --host build/capture/host/gdg_host --out build/capture/netlist --jobs 1 --rtl d9a6941 tests/cases/replay/netlist.case
captures 1, passed 1, failed 0
largest trace 3913 of 8192 entries (47.8 %), capture r0c3
wall time 209 s on 1 jobs, 209 s of runs

python3 tb/replay/run_replay.py --bench build/replay/bench/replay_bench --jobs 1 build/capture/netlist/captures
PASS r0c3 cycles 13653 entries 3913 reads 550 writes 278 messages 0 overtakes 140 bytes 65536 status SUCCESS seconds 0.1 | pattern 0x0c3 k 8 m 4 destination host
```

`make -C tb/replay capture-netlist` takes the same capture, building the netlist bench first (about 12 minutes of Verilator on top of synthesis).
