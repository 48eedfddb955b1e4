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

The replay always runs the RTL, so the netlist capture below compares the netlist against the RTL. Until the ECC_INJECT entry below, ECC injection was not in the trace and no capture with ECC_INJECT armed could be replayed. `make -C tb/replay replay-ci` and `replay` were not run as make targets here, because both retake the captures in the capture runner's folders. Their replay halves were run by the commands above.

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

## Captures with ECC_INJECT armed

A capture taken with ECC_INJECT armed could not be replayed, because the bench drove `ecc_inject_arm` 0 and the core cycle in which the register write arrives depends on the USB crossing. The trace unit now records every arm as a response entry of source 3 with the 6-bit value and the cycle stamp, the host program writes ECC_INJECT behind the POST (`--inject`, `--inject-polls`) and records ECC_CORRECTED in case.txt, and the bench raises the arm in the stamped cycle and compares its correction count with the host's. These runs were made on the tree at dccf3f4 with these changes uncommitted (`git describe` dccf3f4-dirty).

| Command | Result |
|---|---|
| `make sim JOBS=3` | 39 passed, 0 failed, 7 min 42 s on the final tree (an earlier run, before the poll count of `capture_inject`, also passed 39) |
| `make replay-ci JOBS=3` | recorder pairs 9 of 9, failing cases 15 caught of 15, captures 4 of 4 accepted, folder self-test 11 passed, CI replays 4 of 4, 1 min 18 s with the benches already built (2 min 18 s with the recorder and late bench built) |
| `make lint` | no warning on either top |
| `make -C tb/unit/trace test` | 6 checks passed, and the copy with the holding register's overflow removed fails exactly that check |
| `make -C host test` | every check passed, with the new `--inject` checks |
| `make synth` | clean check, against the same flow on an export of dccf3f4 (below) |

The case `ecc` (tests/cases/replay/ecc.case) encodes an 8 + 4 stripe to host memory and then takes two recoveries, each after its own core reset. Engine 0 takes both.

| Capture | ECC_INJECT | Arm (replay cycle) | Cycles | Entries | Reads | Writes | Bytes | ECC_CORRECTED | Status |
|---|---|---|---|---|---|---|---|---|---|
| ecc_single | 0x14, output 1, single, after 40 polls | 1,203 | 13,558 | 3,924 | 555 | 277 | 65,536 | 1 | SUCCESS |
| ecc_double | 0x28, output 2, double, after 41 polls | 1,228 | 2,286 | 328 | 68 | 0 | 0 | 0 | ECC_ERROR |

```
run ci: exit 0, 72 s, 64 passed, 0 failed
run ecc: exit 0, 48 s, 65 passed, 0 failed
captures 4, passed 4, failed 0
PASS ecc_double cycles 2286 entries 328 reads 68 writes 0 messages 0 overtakes 14 bytes 0 status ECC_ERROR seconds 0.0 | pattern 0x311 k 8 m 4 destination host
PASS ecc_single cycles 13558 entries 3924 reads 555 writes 277 messages 0 overtakes 146 bytes 65536 status SUCCESS seconds 0.3 | pattern 0x0c3 k 8 m 4 destination host
```

The ecc case takes 48 to 63 s in the testbench and runs beside the ci case, so `make replay-ci` takes no longer. `make capture` and `make replay` now include it, but the full set was not taken again.

### The injection record removed or moved

Three rows of tests/cases/replay_bad remove the ECC_INJECT entry (with TRACE_STATUS, the entry comment and case.txt made to agree) or stamp it one cycle early:

| Case | With the recorded arm | Entry removed | Entry one cycle early |
|---|---|---|---|
| ecc_single | PASS | cycle 13,558, ECC_CORRECTED is 0, the host read 1 | PASS (see below) |
| ecc_double | PASS | cycle 1,536, `mem_req_valid[0]` is 1, the capture has 0 | cycle 1,520, `mem_req_valid[0]` is 0, the capture has 1 |

```
CAUGHT MISMATCH no_inject_single cycle 13558: ECC_CORRECTED is 0, the host read 1 (entries 3923, seconds 0.1)
CAUGHT MISMATCH no_inject_double cycle 1536: mem_req_valid[0] is 1, the capture has 0 (entries 327, seconds 0.0)
CAUGHT MISMATCH early_inject cycle 1520: mem_req_valid[0] is 0, the capture has 1 (entries 328, seconds 0.0)
15 caught, 0 missed
```

Before the change the host program refused any entry of response source 3 and the bench had no such source, so neither capture could be taken. The removed-entry column is what the old bench, which drove the arm 0, would have done, except that it did not compare the count and would have passed the single-bit capture.

An arm is taken by the next partial-parity write of its output, so every arm cycle between two such writes gives the same run. We moved the arm of trial captures by every offset in a window with a throwaway script and replayed each copy. For the double-bit capture after 41 polls, offsets 0 to +15 pass and every other offset from -60 to +60 fails, so the arm sits in the first cycle of a 16-cycle gap between writes of output 2. That is why the case moves it one cycle early. A capture after 39 polls (arm at replay cycle 1,178) passes from -3 to +1, so a move one cycle late is not seen there. In a first trial the host wrote ECC_INJECT right after the POST, and the arm landed in replay cycle 203, before the first partial-parity write, where no move of a few cycles can be seen. Every offset from -40 to +40 of the final single-bit arm passes, because the flip is corrected in whichever word it lands.

So the replay catches a moved arm only when the move crosses a write of the chosen output, and never for a single-bit error, whose only trace is the count. The poll count is about 25 core cycles per poll in the testbench and was picked by trial for the double-bit case, so a change in the request's timing can move the arm into the middle of a gap, where `early_inject` would then pass and be reported as missed.

The uncorrectable capture aborts before any output byte leaves, so its byte check covers no bytes. An arm written before the trigger is not recorded, and the capture runner refuses a capture that counted a correction without an injection entry. The holding register of the trace unit waits behind the response queues. Its overflow on a second arm is checked only in the unit testbench, because register writes through USB come far too slowly to reach it in the prototype.

The trace unit grows by the holding register. Synthesis of the whole design (`make synth`, Yosys 0.69) on an export of dccf3f4 and on the changed tree:

| Cell | dccf3f4 | With the ECC_INJECT entry |
|---|---|---|
| TRELLIS_FF | 43,581 | 43,610 |
| LUT4 | 53,161 | 53,109 |
| CCU2C | 2,659 | 2,656 |
| DP16KD | 159 | 159 |

The LUT count moves by synthesis noise. No place and route was run on the change, so its effect on the trace unit's paths, which end the worst core_clk paths of the routed design, is not known.

### With the registered trace inputs and the cable-pull captures

The trace unit now registers `ecc_inject_arm` and `ecc_inject` with the other boundary inputs, and its cycle counter leaves reset at -1, so an arm is still stamped with its boundary cycle. The trace unit testbench read the counter in the cycle it drove the arm and expected that value as the stamp, which is now one less than the stamp. The testbench expects the counter plus 1, and the RTL is unchanged. The ecc case moved from seed 4005, which `cable_port0` uses, to seed 4008. These runs were made on dbaa0ea with the changes uncommitted (`git describe` dbaa0ea-dirty).

With seed 4008 and the double-bit arm after 41 polls, `early_inject` was missed:

```
MISSED early_inject: expected MISMATCH with 'the capture has', got PASS early_inject cycles 2289 entries 311 reads 66 writes 0 messages 0 overtakes 15 bytes 0 status ECC_ERROR seconds 0.0
16 caught, 1 missed
```

Moving that arm (replay cycle 1,228) by every offset from -53 to +40 with a throwaway script showed runs of 16 arm cycles that give the same replay, with the arm at offset +2 of its run. Arm cycles 1,178, 1,194, 1,210 and 1,226 each start a run. One poll is 25 core cycles here, so 39 polls put the arm at 1,178, and offsets 0 to +15 of that capture pass while -1 fails. The case now arms after 39 polls.

| Capture | ECC_INJECT | Arm (replay cycle) | Cycles | Entries | Reads | Writes | ECC_CORRECTED | Status |
|---|---|---|---|---|---|---|---|---|
| ecc_single | 0x14, after 40 polls | 1,203 | 13,608 | 3,863 | 553 | 273 | 1 | SUCCESS |
| ecc_double | 0x28, after 39 polls | 1,178 | 2,239 | 298 | 63 | 0 | 0 | ECC_ERROR |

| Command | Result |
|---|---|
| `make lint` | no warning on either top |
| `make -C host test` | 22 checks passed, among them two requests with `--also` and the arm written while the second one runs |
| `make -C tb/unit/trace test` | 6 checks passed, and the copy without the holding register's overflow fails exactly that check |
| `make sim JOBS=3` | 39 passed, 0 failed, 10 min 38 s with the build |
| `make replay-ci JOBS=3` | recorder pairs 9 of 9, failing cases 17 caught of 17, captures 5 of 5 accepted (r0c3, r800, cable_port0, ecc_single, ecc_double), folder self-test 12 passed, CI replays 5 of 5, 1 min 46 s with the benches built |
| `run_captures.py` and `run_replay.py` on cable_both | accepted, PASS, 11,687 cycles, 3,595 entries, LINK_DOWN twice, as before the merge |
| `make -C tb/replay capture FULL_CASES=.../recover_07.case JOBS=1`, then `run_replay.py` | 18 of 18 captures accepted and replayed, largest trace 4,007 entries (r119), 406 s of capture |
| `make -C tb/replay replay JOBS=3`, stopped after 30 min | it retakes the whole capture set first. 219 folders were written, 216 complete ones all replayed with PASS, and the 3 cut off by the stop were UNDECIDED, so the full set was not finished |

```
CAUGHT MISMATCH no_inject_single cycle 13608: ECC_CORRECTED is 0, the host read 1 (entries 3862, seconds 0.1)
CAUGHT MISMATCH no_inject_double cycle 1477: mem_req_valid[1] is 1, the capture has 0 (entries 297, seconds 0.0)
CAUGHT MISMATCH early_inject cycle 1461: mem_req_valid[0] is 0, the capture has 1 (entries 298, seconds 0.0)
17 caught, 0 missed
```

The capture runner takes the statuses of `expect` and then checks them against the injections in the trace: ECC_ERROR must appear exactly when there is a double-bit arm. A copy of ecc_double without its arm, and a copy of cable_both with a double-bit arm added, both passed the `expect` check and were refused by `run_captures.py --check` for that reason.

The arm now sits at the start of its run, so a move of one cycle late still passes, as does any move of the single-bit arm. The poll count has to be found again whenever the request's timing changes.
