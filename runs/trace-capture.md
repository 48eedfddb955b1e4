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
