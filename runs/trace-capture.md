# Trace capture through the host program

The host program `gdg_host` ran on its pipe link against the top-level testbench of the whole prototype, with the SDRAM, PHY, peer and FT232H models, drifting PHY clocks and the cases of tests/cases/replay. Every bench was built by `make -C tb/top build` with Verilator 5.046. The first runs, the two fixes below and the whole set of 793 patterns used the tree at 32dfc96 with the day's uncommitted RTL (`git describe` 32dfc96-dirty). The CI captures, the encodes, the landing capture and four recovery batches were then run again on the integrated RTL (ac48416-dirty, the testbench changes still uncommitted).

## Link bring-up after every core reset

The first trial used the existing `reset core` step before each capture. It sets the ports up again and waits for both links, which took 1,005 us of simulated time (from 1,305.8 us to 2,310.7 us in the trial log), about 9 s of wall time per capture. A recovery to host memory needs no link, so the new `capture_reset` step resets the core and leaves both ports disabled. The trace of such a capture has `link_up` at 0 throughout. The encode to a peer and the capture with landing traffic still use `reset core`.

## Captures that depended on process scheduling

Two runs of the same CI case on the same bench gave r0c3 traces of 4,541 and 4,564 entries. The pipe link let simulated time run on while the host process was between commands, so the cycle at which the POST arrived, and with it the phase of the SDRAM refreshes and clocks at the trigger, depended on how the process was scheduled. The link now counts the reply bytes each command owes and, once all are delivered, waits for the host's next bytes before simulated time moves on. Two runs of ci.case and landing.case side by side then gave byte-identical trace.txt files for all three captures.

| | Before | After |
|---|---|---|
| Simulated time from the core reset to the capture step | 1,005 us | 1.8 us |
| r0c3 entries in two runs of ci.case | 4,541 and 4,564 | equal in both runs (4,584 on a later RTL) |

## Results

Every erasure pattern was captured and passed on 32dfc96-dirty. The set ran on 2 jobs in two parts on one bench binary, recover_01 to recover_08 with encode.case first and the other 38 batches with landing.case after.

| Tree | Run | Captures | Passed | Largest trace | Wall time |
|---|---|---|---|---|---|
| 32dfc96-dirty | recover_01 to 08, encode | 146 | 146 | 4,696 (r849) | 1,579 s |
| 32dfc96-dirty | recover_00, 09 to 45, landing | 652, two of them planted refusals | 652 | 4,714 (rd40) | 4,534 s |
| ac48416-dirty | `make -C tb/replay capture-ci` | 2 | 2 | 3,878 (r0c3) | 120 s with the bench build |
| ac48416-dirty | landing, encode | 5, two of them planted refusals | 5 | 4,007 (landing_r0c3) | 49 s |
| ac48416-dirty | recover_00 to 03 | 72 | 72 | 4,021 (ra90) | 462 s |

By erasure count, the 793 recoveries on 32dfc96-dirty took these entries of the trace's 8,192:

| Erasures | Captures | Smallest | Largest | Mean |
|---|---|---|---|---|
| 1 | 12 | 2,969 | 3,124 | 3,061 |
| 2 | 66 | 3,450 | 3,607 | 3,542 |
| 3 | 220 | 3,946 | 4,152 | 4,057 |
| 4 | 495 | 4,516 | 4,714 | 4,619 |

The largest, rd40, uses 57.5 % of the trace. On the integrated RTL the traces are about 15 % shorter (r0c3 of ci.case took 3,878 entries against 4,564), and the 8 + 4 encodes took 3,841 entries to host memory and 2,973 to peer 0. A recovery batch of 17 or 18 captures took 212 to 409 s depending on the load of the machine, most of it the readout of two register reads per entry. On the integrated RTL a batch took 221 to 241 s at 175 to 184 us of simulated time per second, so the whole set is about 10,700 s of runs, or 23 minutes on 8 jobs if the machine is otherwise free.

```
run recover_45: exit 0, 227 s, 360 passed, 0 failed
captures 652, passed 652, failed 0
largest trace 4714 of 8192 entries (57.5 %), capture rd40
```

## Refused captures

Both planted faults of landing.case were refused on the RTL (a byte lost in the readout, and the overflow flag forced on), and the runner's folder checks refused all nine planted faults of `run_captures.py --selftest` in a copy of the CI capture r0c3. The host program's own tests refused eight faults of an emulated board, and `make_cases.py --check` reported a copy of the cases with one line added as out of date.

```
gdg_host: capture refused: read of 0x0410 answered with header 0x00
gdg_host: capture refused: trace overflow (TRACE_STATUS 0x0DEA000B)
caught: a run entry missing: TRACE_STATUS counts 4564 entries, the comment 4564, the file 4563
caught: a source line missing from memory: memory.txt lacks 64 bytes of source element 0
```

## Not run

The 793 patterns on the integrated RTL (`make -C tb/replay capture JOBS=8`), the netlist capture (`make -C tb/replay capture-netlist`, whose bench was not built yet) and the FT232H link, which compiles against libftdi1 1.5 but has never met a device.

## Cable pulls with a full window

A link loss confirms every open message of the port in consecutive cycles. The four-entry confirmation queues of the trace could not hold that once the drain was busy, and with both cables pulled in the same cycle port 0's queue took every free memory cycle while port 1's filled. The confirmation queues are now 32 entries each (the Confirmation queues part of the specification's Trace section derives 24 per port in 25 cycles), and the probe vector and response inputs of the trace are registered, with the cycle counter leaving reset at -1 so that stamps are unchanged.

Three new cases of tests/cases/replay (generated by make_cases.py) post an 8 + 4 encode to a peer after `reset core`, make the peer model hold back its ACKs (`hold_acks`), and pull the cables through the RGMII peer models once 15 frames are open (`pull_on_full_window`). For `cable_both` the host program posts a second 8 + 4 encode to port 1 right behind the first (`capture_also`, host option `--also`), so the capture holds both requests. `cable_port0` is also in the CI capture set. Run with `run_captures.py --jobs 3` on the bench of dccf3f4 with the uncommitted changes, then `run_replay.py`:

| Capture | Cables pulled | Confirmations (stamps in a row) | Result | Entries | Replay cycles | Peak in confirmation queues 0 / 1 | Wall time |
|---|---|---|---|---|---|---|---|
| cable_port0 | port 0 | 24 (15 + 8 after one idle cycle, then 1) | LINK_DOWN | 2,078 | 8,878 | 3 / 0 | 69 s |
| cable_port1 | port 1 | 24 (15 + 8, then 1) | LINK_DOWN | 2,052 | 8,928 | 0 / 3 | 71 s |
| cable_both | both, link loss seen in the same cycle (61,343) | 25 and 24 (15 + 9 and 15 + 8, then 1 each) | LINK_DOWN twice | 3,595 | 11,687 | 10 / 23 | 88 s |

```
PASS cable_port0 cycles 8878 entries 2078 reads 424 writes 0 messages 24 overtakes 95 bytes 19111 status LINK_DOWN seconds 0.2 | pattern encode k 8 m 4 destination peer0
PASS cable_port1 cycles 8928 entries 2052 reads 422 writes 0 messages 24 overtakes 81 bytes 20290 status LINK_DOWN seconds 0.1 | pattern encode k 8 m 4 destination peer1
PASS cable_both cycles 11687 entries 3595 reads 770 writes 0 messages 49 overtakes 260 bytes 38513 status LINK_DOWN seconds 0.4 | pattern encode k 8 m 4 destination peer0
```

The queue peaks are not read from the RTL. They come from a short model of the drain order (run, read 0 and 1, write 0 and 1, confirmation 0 and 1, one entry per cycle) fed with each capture's entries at their cycles, which was run by hand and is not committed. Port 1's peak of 23 in `cable_both` is what overflowed the old queue.

The same `cable_both` case on a bench built with the trace unit of dccf3f4 (four-entry queues, probe not registered) was refused, as expected:

```
gdg_host: capture refused: trace overflow (TRACE_STATUS 0x0DF1000B)
```

| | Four-entry queues (dccf3f4) | 32-entry confirmation queues |
|---|---|---|
| cable_both | refused, overflow | 3,595 entries, replays cycle for cycle |

A capture with an error result is accepted only when case.txt names it (`expect`, written by the testbench from the case). A copy of `cable_port0` with `expect SUCCESS`, and a copy of `cable_both` with one of its two results removed, were both refused by `run_captures.py --check`. Two failing cases on `ci:cable_port0` were added to tests/cases/replay_bad: the capture shifted by one cycle, and its first confirmation given a message id that was never sent. Both must end in MISMATCH.

The first try ran all three pulls in one simulation, with `reset core` between them. The peer models kept their epoch fence from the earlier link loss, so after the core reset they took the new epoch-1 frames for frames from before the loss (17 errors per port), and each pull now runs alone. The first `cable_both` also hit its 6,000 us limit, and the cable cases now have the limits of two captures.

With these changes on dccf3f4, `make lint` was clean, `make sim` passed 39 of 39 CI cases (9 min 37 s on 2 jobs), and `make replay-ci` passed: 9 of 9 recorder pairs, 14 of 14 failing cases caught (the two new ones below), and 3 of 3 CI captures of the prototype (r0c3, r800, cable_port0, 72 s wall on 2 jobs).

```
CAUGHT MISMATCH shift_cable cycle 461: mem_req_valid[0] is 0, the capture has 1 (entries 2078, seconds 0.3)
CAUGHT MISMATCH unsent_conf_cable cycle 8139: port 0 confirmation for message id 63, which the subsystem has not sent (entries 2078, seconds 0.4)
```

`make synth` of the same tree passed its log check (9 min 2 s) with 159 DP16KD, as in the t7 route, 860 TRELLIS_DPR16X4, 43,392 TRELLIS_FF and 53,035 LUT4. The message queues went into distributed RAM, and the trace memory stays at 16 block RAMs. No synthesis of dccf3f4 itself was run here, so the change in LUTs and flip-flops was not measured.

The full `make replay` set (793 recovery patterns, the encodes, landing and the three cable cases) was not run. The three cable cases were run on their own with `run_captures.py` and `run_replay.py`, as above. No place and route was run with the registered probe, so its effect on the core_clk slack is not measured.
