# Core reset during a checksum readout

The completion queue writes a record in the 37 cycles after its accept in cycle A and reads the engine's saved checksums in A + 2 to A + 33. The specification (Completion record) says that a core reset asserted in A + 37 or earlier loses the request, that the reset clears `writing`, the queue's readout valid bits and index, every engine's `checksum_read` and the sequence counter at once, and that the first record after the reset starts at sequence 0 in slot 0 with the checksums of its own request only. No test had a core reset during a readout. We wrote one for the subsystem testbench and one top-level case from that section, on the RTL of c89d7b2, and neither found a fault in the RTL.

## Subsystem testbench

The case "core reset at every cycle of a record write" holds the engine models just before idle and releases them at a falling edge, so the accept comes a fixed number of cycles later. A run without a reset measures that number for each series, and every later run asserts `rst` in cycle A + n for n from -1 to 42, for 1, 3 or 5 cycles. One more run resets right after the host has read the record whole. The first series cuts a SUCCESS record of engine 1 (k = 32) while the record of engine 0 is stored ahead of it, and the second cuts an ECC_ERROR record of engine 0 (k = 32). After each reset the next request (k = 5 or 32) is posted from the first cycle after the reset and read by the host. A trace of every cycle of the run is then checked against the outcome the specification gives: the accepts where predicted, the words of the records before the reset on their schedule with the engine model's data, `cpl_count` counting the cut record only from A + 38, and from the reset to the next accept no SRAM write, no valid index register and `cpl_count` and `cpl_word` 0. The next record must be written whole to slot 0 with sequence 0 and the model's checksums of its own tag, and the engines must have read exactly n - 2 rows of the cut record (0 to 32).

The first runs failed in the testbench. The bench's `post()` drives each word at the edge and tests `desc_ready` right after it, where Verilator can already show the value after the edge. That is harmless while `desc_ready` stays 1, but it is 0 in the first cycle after a reset. The bench moved on from word 0 at the end of that cycle, although the queue had refused it, and the queue took word 1 as the first word of the descriptor and answered BAD_K with tag 1. A reset driven at the edge had the same ordering problem against the monitors. The case now drives `rst` and the descriptor words 1 ns after the edge and tests `desc_ready` at the falling edge.

| Run, silicon wrappers | Result |
|---|---|
| first run of the case | 2,972 passed, 362 failed, at every offset: `tag 1 status 00000002 ran 0, expected 00000000 ran 1` and `reset early, -2 cycles after the accept` |
| reset and words driven 1 ns after the edge | 3,606 passed, 1 failed: `reset at -1 cycles after the accept falls before the release`, a guard of the case that was one cycle too strict for the ECC_ERROR series, whose accept comes 2 cycles after the release |
| guard corrected | 3,607 passed, 0 failed on each wrapper set |
| final, with a redundant spacing check removed (the testbench already checks that records are accepted 38 or more cycles apart) | 3,606 passed, 0 failed on each wrapper set |

```
case: core reset at every cycle of a record write, then the next request
core resets during a record write: 90 runs, the cut record lost in 78 and written whole in 12
checksum readouts: 250 (30 of failed records), records 38 cycles apart: 58, engine reads: 6400 1120 256 224
3606 passed, 0 failed
```

The readout monitor of the testbench forgets the last accept during a reset, and each readout that a reset cuts short is taken out of the tally of whole readouts, so the closing check of 32 engine reads per readout still holds.

## Top-level case

`reset_in_readout n` pauses the completion poller, waits for the accept of a record that ran and forces `dut.core_reset_request` in cycle A + n - 1, so the 64-cycle core reset of the USB CORE_RESET command is asserted in A + n. core_reset_checksum_readout cuts three records, each followed by new requests that must complete with the usual checks:

```
1366740000 core reset 12 cycles after the accept of a record of engine 0 with status 0x00: writing 1, word 9, readout valid 0001 at index 10, 0 records stored
2634540000 core reset 30 cycles after the accept of a record of engine 0 with status 0x09: writing 1, word 27, readout valid 0001 at index 28, 0 records stored
4351460000 core reset 37 cycles after the accept of a record of engine 0 with status 0x00: writing 1, word 34, readout valid 0000 at index 0, 0 records stored
```

The state shown is that of the cycle before the reset. The first run of the case failed its own watch after all three resets, because the watch started one falling edge early and saw the record write of the cycle before the reset. It now starts in the first cycle of the reset. The first cut is made while both ports land, the second cuts an ECC_ERROR record (ECC_INJECT double on engine 0), and the third comes in the last write cycle, after all checksums were read. The case passes with 196 checks in 51 s (6.19 ms simulated), so it is in the full set only.

## Planted faults and bad RTL

Six faults of the reset outcome were added to `tb/unit/subsys/planted.sh`, and the whole set of 18 ran:

```
planted 12 (index register valid bit kept through a core reset): caught, "index register valid after the core reset" 170 times, 3476 passed, 130 failed
planted 13 (readout valid bits kept through a core reset): caught, "index register valid after the core reset" 192 times, 3475 passed, 131 failed
planted 14 (record write kept through a core reset): caught, "written after the core reset" 9 times, 3034 passed, 422 failed
planted 15 (sequence counter kept through a core reset): caught, "first record after the core reset" 3 times, 4128 passed, 544 failed
planted 16 (record slot kept through a core reset): caught, "first record after the core reset" 13 times, 3326 passed, 282 failed
planted 17 (record count kept through a core reset): caught, "record shown after the core reset" 3 times, 4106 passed, 494 failed
18 caught, 0 missed
```

The top-level case was run on two copies of rtl/ in the build folder, each with one line changed, and the copies were deleted afterwards:

| Copy | Result | First failures |
|---|---|---|
| `checksum_read` of `ec_subsystem` keeps its value in reset | fail, 194 passed, 2 failed, 56 s | `FAIL from the core reset to the next accept (59179 cycles): no record word written, no index register valid and CPL_COUNT 0` after the resets at 12 and 30. The reset at 37 comes after the readout and passes. Every record still matches the model, so only the watch inside the design sees this fault |
| `writing` of the completion queue not cleared by the reset | fail, 15 s | writes of word 0 in every reset cycle, then the queue's own assertion `checksum end 2 at word 2 of a record accepted with k 8`, which stops Verilator. With `+verilator+error+limit+100000` the run goes on: `CPL_COUNT 0 after a core reset in a readout (0x00000001)`, `completion for tag 0 that is not outstanding`, `completion sequence 0, expected 1` |

A throwaway case in the build folder with `expect_reset_readouts 1` and no reset fails with `1 core resets in a readout, each followed by an accept (0 made, all followed by one)`.

## Commands and wall times

Every command ran in the worktree, whose `build` is the folder `/var/cache/gudgeon-ec/build-readout`. `$RTL` is the file list that `make sim` passes (the FPGA wrappers and the simulation I/O cells), `$TB` is `/var/cache/gudgeon-ec/build-readout/tb`, and the top-level cases ran from `tb/top`. The machine was shared with other simulations throughout.

| Command | Result | Wall time |
|---|---|---|
| `make -C tb/unit/subsys test BUILD=/var/cache/gudgeon-ec/build-readout/subsys`, before the change | 1,555 passed on each wrapper set, 620 us simulated | 40 s |
| the same after the change | 3,606 passed on each wrapper set, 2.0 ms simulated in 0.55 s and 0.43 s | 68 s, the two builds included |
| `make -C tb/unit/subsys planted` | 18 caught, 0 missed | 10 min 28 s |
| `make build BUILD=$TB RTL="$RTL" JOBS=4` | built | 4 min 32 s |
| `BUILD=$TB RTL="$RTL" ./run_case.sh ../../tests/cases/core_reset_checksum_readout.case` | PASS, 196 checks | 51 s |
| `BUILD=$TB RTL="$RTL" JOBS=4 ./run_case.sh --ci` | 47 passed, 0 failed | 268 s, build present |
| `make selftest BUILD=$TB RTL="$RTL" JOBS=4` | models 34 passed, scoreboard self-test 124 passed | 11 s |
| `BUILD=$TB RTL="<$RTL with a bad copy's paths>" ./run_case.sh ../../tests/cases/core_reset_checksum_readout.case`, once per copy | FAIL both | 319 s and 271 s, builds included |
| the binary of the `writing` copy with `+case=/work/wt/readout/tests/cases/core_reset_checksum_readout.case +verilator+error+limit+100000` | fails as listed above | not timed |

## Not checked

The subsystem case runs on the behavioral engines, so the real gather's list RAM readout meets a reset only at the three cycles of the top-level case, and there always on engine 0 with no record stored ahead of the cut one. The subsystem case drives `rst` directly for 1 to 5 cycles instead of the 64-cycle pulse of the reset control. For n of 0 and -1 the accept never happens, so its cycle is the one the run without a reset measured, not one seen in that run. The rule that the first record after the reset is accepted no earlier than the second cycle after it ends is not checked, because the 194 words of the next post take longer. The only failed status cut by a reset is ECC_ERROR. The top-level step reaches the reset request by force, so the CORE_RESET command itself and its wait for the reply crossing are not part of it, and the case cannot run in a netlist build. The step's own guards (the core reset rising in A + n, an accept found within 5 ms, n from 1 to 40) were not seen to fail. The testbench has not been compiled with `GDG_NETLIST`. The full top-level set, coverage, `make test`, lint and the netlist test were not run. `post()` and the other bench tasks that test a ready just after the edge were left as they are.
