# Smoke test on the synthesized netlist

The top-level testbench runs on the netlist that `make synth` writes, as tb/netlist/README.md describes: Yosys writes the JSON out as flat Verilog, the Yosys ECP5 library and our models of its black-box cells simulate it, and tb_top is built on it with Verilator and `GDG_NETLIST`. The case is tests/cases/netlist_smoke.case: a 4 + 2 encode to host memory with split lists, a 2 + 1 encode to peer 0, a recovery of two strips, and four 1 KB remote writes landed through each port. Its outputs, completions and frames are checked as in every RTL case. The same case is in the RTL CI set.

## TX_ER on every frame

The first netlist, synthesized from the tree before commit f92d6fa, failed the case. The peers refused every frame the design sent, so the request to peer 0 never completed and the case ran into its time-out:

```
1005986000 peer0: ERROR malformed frame: 72 bytes for length 0, FCS good, TX_ER 1
1006986000 peer1: ERROR malformed frame: 72 bytes for length 0, FCS good, TX_ER 1
1198844000 completion: tag 0 4+2 to 0, status 0x00, engine 0, sequence 0
4000000000 FAIL case finished within 4000 us
19 passed, 1 failed
```

The transmit MAC assigned `tx_er` only in its reset branch. read_slang makes no flip-flop for such a variable, so the net was undriven (`port0.tx_mac.tx_er` is `x` in the JSON), and synthesis folded the `x` in `tx_en ^ tx_er` into a constant low on the D1 pin of the TX_CTL output register. In the RTL `tx_er` stays low after reset and the second half of TX_CTL follows TX_EN. In the netlist it was always low, which a PHY reads as TX_ER on every byte of every frame. A four-line module with a flip-flop assigned only under reset gives `assign q = 1'hx` through read_slang and synth_ecp5, and the same module with the assignment also outside reset gives a constant 0. Commit f92d6fa clears `tx_er` outside reset too, and the netlist of the fixed tree passes.

| Netlist | Result | Requests completed | Frames refused by the peers |
|---|---|---|---|
| Before f92d6fa | time-out at 4,000 us, 19 passed, 1 failed | 1 of 3 | every frame |
| After f92d6fa | 64 passed, 0 failed | 3 of 3 | none |

The first JSON had 103 named nets with `x` bits, six of them copies of `tx_er`, and the JSON of the settled tree has 97. Most are unused register bits and state encodings. We traced only `tx_er`, and the 24 CI cases below that a netlist build can run all pass on the settled tree.

## Settled RTL

The figures below are from commit d9a6941, on this machine while other runs shared it, with

```
make netlist BUILD=build/netlist/final3
```

Its JSON is byte for byte the one of commit ac48416, where the same target had passed in 21 min 49 s before the last model changes. The netlist has 52,805 LUT4, 42,649 TRELLIS_FF, 2,656 CCU2C, 828 TRELLIS_DPR16X4 and 159 DP16KD cells (137 x36, 20 x9 and 2 x18). Every step passed.

| Step | Wall time | Peak memory | Result |
|---|---|---|---|
| Synthesis (flow/synth.tcl) | 4 min 25 s | | clean log |
| Cell model self-test | 20 s | | 140,000 reads clean, late reads caught, OUTREG refused |
| Netlist written (write_netlist.tcl) | 5 s | | 25.6 MB of Verilog |
| Verilator build, 3 jobs, C++ at -O0 | 11 min 51 s | 3.9 GB | 149 MB of C++ in 215 files |
| Smoke case | 89 s | 161 MB | 64 passed, 0 failed, 1.41 ms simulated |
| Planted case | 4 min 0 s | | 323 checks failed, caught |
| Whole target | 22 min 19 s | 3.9 GB | |

```
1216926000 completion: tag 0 4+2 to 0, status 0x00, engine 0, sequence 0
1216926000   last output byte written 970 ns before the record entered the queue
1241809000 completion: tag 1 2+1 to 1, status 0x00, engine 1, sequence 1
1406569000 completion: tag 2 recover 0x11, status 0x00, engine 0, sequence 2
3 requests completed, 8 landing frames checked
64 passed, 0 failed
- Verilator: $finish at 1ms; walltime 88.471 s; speed 15.924 us/s
```

The three completions come at the same times as in the RTL run of the case (1,216,926 ns, 1,241,809 ns and 1,406,569 ns), with the same margins between the last output byte and the record. The RTL run passes 65 checks, one more than the netlist, which leaves out the handshake checks around resets. The smoke case takes 9 s on the RTL and 89 s on the netlist.

Without synthesis, which CI already runs, the target takes about 18 minutes on three cores, most of it the Verilator build, of which 4 minutes pass in Verilator before any C++ is compiled. That is far over the four minutes that CI could take, so `make netlist` runs in the full set outside CI.

## Netlist of 73d95dd

After the SDRAM crossings and the arbiter's subsystem input were changed, `make netlist` ran again on the netlist that `make synth` wrote from the RTL of 73d95dd (the tree at bc83ae1, whose RTL is the same), beside four place and route runs and the coverage run. The netlist has 53,196 LUT4, 43,581 TRELLIS_FF, 2,659 CCU2C, 828 TRELLIS_DPR16X4 and 159 DP16KD cells. The target took about 20 minutes after synthesis, which was already staged.

```
cell models: self-test clean, late reads caught, an output register refused
PASS netlist_smoke (89 s)
1 passed, 0 failed
planted fault caught: 328 passed, 323 failed
```

The three completions come at 1,216,926 ns, 1,241,809 ns and 1,406,569 ns, the same times as on the netlist of d9a6941, so the changed crossings add no cycle to a request once the channels are out of reset. The 24 other CI cases were not run on this netlist.

## Other CI cases on the netlist

The binary built from the same netlist at ac48416 (build/netlist/final2) also ran every CI case that uses none of the steps a netlist build leaves out, three at a time, by hand (`tb_top +case=FILE`). All 24 passed with no failed check, in 3,100 s of run time together.

| Case | Checks passed | Wall time |
|---|---|---|
| abort_reuse | 38 | 79 s |
| bad_between_good | 120 | 83 s |
| busy_idle_channel | 157 | 92 s |
| clock_loss_port0 | 172 | 167 s |
| clock_loss_port1 | 172 | 168 s |
| corrupt_frame | 84 | 117 s |
| domain_resets | 138 | 173 s |
| ecc_inject | 53 | 99 s |
| encode_1_1 | 45 | 77 s |
| encode_32_4 | 38 | 164 s |
| encode_8_4_recover | 43 | 95 s |
| land_encode_short | 436 | 184 s |
| link_loss_peer | 52 | 137 s |
| port_hold_queue | 97 | 145 s |
| port_resync | 100 | 167 s |
| queue_full | 244 | 114 s |
| remote_error | 50 | 93 s |
| review_hold_streaming_tx | 89 | 149 s |
| sdram_reset_landing | 227 | 126 s |
| skewed_latency | 830 | 277 s |
| status_window_reset | 49 | 108 s |
| trace_depth_host | 29 | 92 s |
| trace_depth_peer | 29 | 110 s |
| usb_reset_completion | 39 | 84 s |

The other 14 CI cases were not run on the netlist, because each uses `stall_channel`, `stall_landing`, `reset_after_read`, `wait_tx_queued`, `expect_presented` or `reset_when_held`: link_loss_held_read, link_loss_queued, nack_behind_held_write, reset_after_read and the ten reset_alone cases.

## Planted fault

With `+plant_ram_latency` every DP16KD model answers a read one clock edge late. `make -C tb/netlist planted` runs the smoke case so and passes only if the case ends with failed checks, not with a crash or a refused cell. On the netlist of the fixed tree 323 checks failed, for example:

```
caught: landed frame at 0x00121000 acknowledged only after it was written (895 wrong, 64 late)
caught: completion sequence 1280, expected 0
caught: 4+2 to 0: status 0x05 not accepted (mask 0x1)
planted fault caught: 328 passed, 323 failed
```

`make -C tb/netlist cells` checks the DP16KD model on its own: 140,000 reads in the three configurations of the netlist and in x18 NORMAL match plain arrays, the same test with late reads fails (107,045 of them wrong), and an output register (REGMODE OUTREG) stops the run at time 0.

## Not checked

- The DP16KD model follows the behaviour that Yosys's memory mapping assumes. The Lattice memory usage guide was not in the reference material we could reach, so the model was not compared with it, and a read and write of one address on both ports in one edge returns the old word where the device is undefined.
- The PLLs are clocks generated from time with the io_sim phases and lock times, and the DELAYG cells have no delay. No PLL setting beyond frequency and phase, and no pin timing, is checked by this run.
- The handshake checks around resets, the crossing checks, the stall and reset steps that force internal signals, and the trace overflow plant are compiled out of a netlist build. The completion-queue timing check (DR-3) counts records from the queue's write and remove strobes instead of `cpl_count`, which the netlist does not keep.
- Verilator is a two-state simulator. The netlist's flip-flops start at their set or reset value and the RTL's registers at zero, and no case compares the two before reset.
- The 14 CI cases above and the full-set cases were not run on the netlist.

## Netlist of dccf3f4, with the netlist capture replayed

`make netlist` now ends with `make -C tb/netlist replay`: it takes the capture of tests/cases/replay/netlist.case (a recovery of strips 0, 1, 6 and 7 of an 8 + 4 stripe, pattern 0x0c3) from the netlist simulation through the host program, as run_captures.py does for the RTL captures, and replays it on the subsystem RTL with the bench of tb/replay. The target fails unless the capture is usable and the replay passes cycle for cycle. It ran once in full from `make netlist JOBS=3` on the tree at dccf3f4 with the changes that add this step and the undefined-bit check of runs/netlist-audit.md (no RTL change), beside a four-seed place and route and other simulations, so the times are longer than those above.

| Step | Start (UTC) | Wall time | Result |
|---|---|---|---|
| Synthesis, with the undefined-bit self-test and check | 19:45:53 | 10 min 57 s | clean log, 5 of 5 self-test modules, no undefined bit reaching a flip-flop, memory, cell or output |
| Cell model self-test and netlist written | 19:56:50 | 42 s | clean, late reads caught, output register refused |
| Verilator build, 3 jobs, C++ at -O0 | 19:57:32 | 21 min 45 s | |
| Smoke case | 20:19:17 | 238 s | 64 passed, 0 failed |
| Planted late block RAM reads | 20:23:15 | 12 min 39 s | 323 checks failed, caught |
| Host program and replay bench built | 20:35:54 | 43 s | |
| Capture from the netlist and its replay on the RTL | 20:36:37 | stopped | the run was stopped while it was still taking the capture, so there is no result |

The three completions of the smoke case come at 1,216,926 ns, 1,241,809 ns and 1,406,569 ns, as on the netlists of d9a6941 and 73d95dd, and the planted run was caught with the same counts (328 passed, 323 failed).

The run was stopped during the capture, before the replay, so it gives no replay result. The only replay of a netlist capture on record is still the one made by hand on the netlist of d9a6941 (runs/replay.md). On the same machine without other runs that capture took 209 s, and it took longer here with the Verilator builds of other runs beside it.
