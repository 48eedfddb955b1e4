# Subsystem closed alone

We close `ec_subsystem` out of context at 67 MHz, a third over the 50 MHz core clock, before it meets the engines on the full device. The four engines are replaced by the stand-in in `tb/unit/subsys/stub/gdg_engine.sv`, whose every output is a flop and whose every input feeds a flop, so the subsystem's paths to and from the engines start and end on registers as they will with the real engine. The memories are the prototype wrappers of `rtl/wrap/fpga`. The run is `make -C tb/unit/subsys timing`, which runs Yosys (`synth_ecp5 -nowidelut`) and then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 67` on the default seed, and fails when the clock misses 67 MHz or the report has no clock.

## Runs

| Run | Change | LUT4 | CCU2C | Flops | DP16KD | Fmax (MHz) |
|---|---|---|---|---|---|---|
| 1 | first complete subsystem | 5,468 | 198 | 2,859 | 10 | 123.4 |
| 2 | stand-in keeps data inputs away from its valids | 5,462 | 194 | 2,863 | 10 | 120.5 |
| 3 | completion unit counts through an event register | 5,505 | 210 | 2,915 | 10 | 119.3 |
| 4 | run 3 design, run again before the hub edge buffers | 5,475 | 210 | 2,915 | 10 | 108.1 |
| 5 | hub edge buffers, skid buffer with a main and a skid stage | 7,942 | 210 | 8,219 | 10 | 80.7 |
| 6 | write limit flag in a flop | 7,921 | 210 | 8,223 | 10 | 95.0 |
| 7 | skid buffer as two entries with pointers | 8,248 | 206 | 8,271 | 10 | 103.8 |
| 8 | `mem_req_write` held low without valid | 8,227 | 210 | 8,271 | 10 | 101.8 |
| 9 | checksum readout, stand-in with a list block RAM | 8,403 | 221 | 8,495 | 14 | 113.5 |
| 10 | readout started from `ran` alone (runs/readout-decision.md) | 8,408 | 217 | 8,495 | 14 | 108.6 |
| 11 | k taken into a register of its own every cycle, `checksum_end` computed in the first write cycle | 8,392 | 215 | 8,501 | 14 | 106.2 |

Run 2 followed the four-state reset check in Icarus (`make -C tb/unit/subsys reset-check`). The first stand-in folded its unqualified data inputs into the same register as its valid outputs, so `msg_last` read as unknown after reset (241 passed, 19 failed). The stand-in now keeps a data register and a control register apart, and the check passes (260 passed, 0 failed). With the real engines the same check then found `msg_last` unknown again, because the scatter does not reset its own last flag. The subsystem now holds `msg_last` and `mem_req_last` low while valid is low, and the check passes with the stand-in and with the real engines.

Run 3 was the design before the hub edge buffers. The completion unit now passes every event, the done pulse and the engine's idle flag through one register before the counts, as the completion pipeline of the model check requires. The critical path moved from the read count update to the channel mux. It starts at an engine's write count, whose compare with the limit feeds the round-robin pick, and ends at the grant register:

```
Info: Max frequency for clock 'clk': 119.27 MHz (PASS at 67.00 MHz)
Info:      setup  0.00  8.38 Source mem_req_tag_TRELLIS_FF_Q.DI
Info: 	              DP16KD:      10/    208     4%
Info: 	          TRELLIS_FF:    2915/  83640     3%
Info: 	        TRELLIS_COMB:    6351/  83640     7%
Info: 	        TRELLIS_RAMW:      46/  10455     0%
```

Run 11 is on c89d7b2. Its worst path (9.42 ns, 2.19 ns of it logic) runs from the completion unit's write count through the completion check into the enable of the completion queue's header register at the accept, so alone the subsystem's worst path is still the record handshake, now into the header rather than into `checksum_end`. The 2.4 MHz below run 10 is within the spread we see between placements of nearly the same netlist.

## Size of the subsystem itself

One stand-in engine synthesizes to 287 LUT4 and 256 flops, so the four of them account for 1,148 LUT4 and 1,024 flops of run 3. That leaves about 4,360 LUT4, 210 carry cells and 1,890 flops for the subsystem. The 46 RAMW cells are the small register files (slot status, the write response queue) that Yosys puts in distributed RAM.

| Memory | Words x bits | DP16KD |
|---|---|---|
| Request slots | 2,048 x 32 | 4 |
| Completion records | 1,024 x 32 | 2 |
| Channel 1 read return queue | 512 x 136 | 4 |

The estimate for the request and completion queues is 3,500 LUTs and 8 block RAMs. We are over it for two reasons. The figure above also contains the channel mux, the message router, the return router and the completion unit. The read return queue is new: both channels can deliver a beat to the same engine in one cycle and neither can be held, so channel 1 must be able to park every beat the engines can have open, which is 4 engines x 8 tags x 16 beats = 512 beats.

## Hub edge buffers

The first full route met core_clk at only 52.94 MHz, on a path from the port 0 landing through the arbiter's ready and the channel mux to an engine's gather (`runs/pnr-first.md`). Every edge of the hub is now a register (the table in the specification's Host memory section). Runs 4 to 7 are all `make -C tb/unit/subsys timing` with `BUILD` in a private folder. Run 4 is the committed design before the change, and it came out at 108.1 MHz rather than the 119.3 MHz of run 3. We did not look into that difference.

Run 5 put a skid buffer with a main and a skid stage on every engine edge, on both channel mux outputs and on both message router outputs, a register on the returns and the confirmations, and it gated the engine's idle flag with its edge buffers being empty. Fmax fell to 80.7 MHz. The worst path now ran from an engine's write count through the limit compare, the channel mux pick and the mux's ready back into an engine's write buffer, where the late ready selected the main stage of all 176 data flops:

```
Info:   clk-to-q  0.40  0.40 Source completion_unit.write_start_..._TRELLIS_FF_Q.Q
Info:    routing  2.15  12.40 Net engine[3].write_buffer.main_free (60,44) -> (76,61)
Info:                          Sink engine[3].write_buffer.out_data_TRELLIS_FF_Q_84.CE
Info: 2.93 ns logic, 9.46 ns routing
```

Run 6 takes the write limit from a flop that follows the count in the same cycle, which gave 95.0 MHz. Run 7 rebuilds the skid buffer as two entries with a write and a read pointer. The downstream ready then only moves the read pointer and the flags, and the data enables depend on the upstream valid alone. An intermediate form with the two entries in an array was mapped by Yosys into 634 LUT RAM cells (100.9 MHz), so the entries are two named registers. The worst path of run 7 runs from the channel mux's engine register through the mux valid to the enables of a channel edge buffer:

```
Info: Max frequency for clock 'clk': 103.78 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  0.40  0.40 Source channel_mux.channel[0].engine_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  9.64 Source channel_edge[0].request_buffer.entry_1_TRELLIS_FF_Q_134.CE
Info: 	          TRELLIS_FF:    8271/  83640     9%
Info: 	        TRELLIS_COMB:    9082/  83640    10%
```

Run 8 is the design as it stands, with the same worst path at 9.83 ns. The buffers add about 5,360 flops and 2,750 LUT4 to the subsystem. Flops are the cheaper resource on this device (53 % used against 81 % of the logic cells in the first route).

Each arbiter was placed and routed alone with the commands of the arbiter step of `make -C tb/unit/sdram timing` (67 MHz target, `ooc_clocks.py`), into a private folder:

| Arbiter | LUT4 | Flops | Logic cells | Fmax (MHz) |
|---|---|---|---|---|
| before, no buffers | 559 | 155 | 560 | 432.3 |
| skid buffers with a main and a skid stage | 1,478 | 1,954 | 1,479 | 210.9 |
| skid buffers as two entries with pointers | 1,321 | 1,969 | 1,322 | 179.8 |
| the same, write held low without valid | 1,321 | 1,969 | 1,322 | 187.5 |

Both arbiters are the same module, so one run covers both. The SDRAM unit testbench, which contains an arbiter and the window, passed with it (`make -C tb/unit/sdram sim lint`, 94 passed, 0 failed).

## Checks of the edge buffers

`tb/unit/subsys/tb_skid_buffer.sv` passes 200 beats in 200 consecutive cycles with both sides always willing, and 5,000 cycles with random valid and ready on both sides, checking order, loss, duplication and a stable output while stalled, and checks ready low in reset and in the first cycle after it. Three copies of the buffer with a planted fault each failed it: ready held high when both entries are full ("beat out of order"), ready given only when both entries are empty ("full rate moved 100 beats in 199 cycles"), and a read pointer that stays put when a beat comes in and one leaves in the same cycle ("beat out of order").

In `tb_subsys` the engine model no longer reports a started burst that waits, because a burst can now wait at its engine edge buffer. It counts those waits instead. The boundary models still fail any gap inside a write burst or a message. A new case holds both channels and both ports at random while four requests run, and the testbench fails unless beats waited at a channel edge, a port edge and an engine edge (5,602, 32 and 694 cycles in the last run). The same case then lets engine 0 hold channel 0 with a 16-beat burst, so the only write of engine 1 waits in its edge buffer after engine 1 has gone idle, and checks that this request does not complete before its write is answered. With the idle flag not gated by the edge buffers, that check failed ("request completed with its write in an edge buffer", and the completion unit's assertion "engine 1 started a transfer without a request"). The last run passed 432 checks with 0 failed, and the four-state reset check (`make -C tb/unit/subsys reset-check`) passed 260 of 260 with the stand-in and with the real engines, once `mem_req_write` was held low without valid like `mem_req_last`.

## Checksum readout

Run 9 adds the readout of the per-strip checksums (specification, Checksum state and readout). Each engine has an index register (valid and a 5-bit index) and a 32-bit data register on the free-running clock, the completion queue drives the index and selects, zeroes and writes the returned words, and k travels from the request slot with the claim and back with the record. The stand-in engine now has a 512 x 32 block RAM on its gated clock, read at row 128 + i by the index register, so the readout starts at a block RAM output as it does in the gather. These are the four extra DP16KD. Run 9 is the hub change on top of 6108b9d. The committed subsystem of 6108b9d, run the same way into a private folder, gave 8,227 LUT4, 210 CCU2C, 8,271 flops, 10 DP16KD and 101.8 MHz, the figures of run 8. So the readout costs 176 LUT4, 11 carry cells and 224 flops, of which 152 are the index and data registers. The worst path moved from the channel edge buffers (9.83 ns before) to the record handshake. It runs from the completion unit's counts through the completion check, the status select and the SUCCESS compare to the enable of `readout_valid`, 8.81 ns with 10 LUT levels. The header register takes its enable from the same accept, and the readout adds the SUCCESS compare to that cone:

```
Info: Max frequency for clock 'clk': 113.47 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  0.40  0.40 Source completion_unit.writes_next_CCU2C_S1_8_A1_LUT4_Z_D_LUT4_C_B_TRELLIS_FF_Q_1.Q
Info:                          Sink completion_queue.readout_valid_TRELLIS_FF_Q_3.CE
Info: 2.02 ns logic, 6.80 ns routing
```

nextpnr prints only the worst path, so the readout paths were taken from the routed design and its SDF with the walk of `flow/endpoint_report.py`, restricted to launches from the named registers. The restricted walk was a script outside the repository. Slack is against the 14.925 ns of 67 MHz:

| Path | Endpoints | Worst slack (ns) |
|---|---|---|
| `completion_queue.readout_valid`, `readout_index` to the index registers | 40 | 13.199 |
| index register to the list RAM address | 20 | 12.852 |
| list RAM output to the data register | 128 | 9.445 |
| data register through the engine select, zeroing and word select to the completion SRAM write data | 32 | 11.769 |

The last path has three LUT levels and ends at the write register that Yosys puts in front of the completion SRAM for its collision bypass, since that wrapper is not `NO_COLLISION`, rather than at the DP16KD pin. The stand-in's block RAM sits next to the data register here, while the gather's list RAM in the full design can be farther away, so these figures do not replace the check of both paths in the full route that the specification asks for.

The subsystem testbench (`make -C tb/unit/subsys test`) now checks all 36 words of every record against the states that the engine model saves for each engine, request and source, the cycle of every index register and every completion SRAM write against the accept, and the spacing of accepts. It passed with 1,554 checks and 0 failed on the silicon wrappers and on the FPGA wrappers, with 73 readouts and 14 records accepted exactly 38 cycles after the one before. `make -C tb/unit/subsys planted` builds the testbench on nine copies of the hub RTL with one planted bug each and requires each run to fail with its own message. All nine were caught, among them the readout without the `checksum_read` gate term ("checksum read with its clock gate closed", 75 failed checks) and a readout started for a record that ended with an error ("of no successful record", 22 failed checks).

The first full synthesis with the readout (`make synth`) passed its checks but had lost the net `subsystem.completion_queue.writing`, which `tb/netlist/write_netlist.tcl` requires by name. The flop now feeds LUTs only, and abc9 renamed its output. `writing`, `write_word` and `remove` now carry `keep`, and the second synthesis has all eight nets that the netlist script selects. Run 9 is on that RTL. `make pack` passed on the first synthesis (66,367 logic cells, 43,597 flops and 159 DP16KD after packing).

The readout with the real gather was run only in the top-level CI cases (`make sim`), where all 44 cases fail on two checks of the top-level testbench that predate the readout: checksum words that are not 0, and ENGINE_STATUS expected to fall 36 cycles before CPL_COUNT counts the record, where the record now takes 37. No assertion of the design fired in those runs. The checksum values returned with the real gather were not compared with the model.

## Top-level testbench

The CI cases ran with `make -C tb/top ci BUILD=build/hub/tb RTL="..."` and the RTL list of the top Makefile's `sim` target, on the working tree of the other units as it stood. The first run, with the main-and-skid form of the buffer, had 9 failures, all in reset-rule checks that were being added to the top-level testbench at the time (a `link_up` rule during port resets and a case step `expect_presented` that the bench did not know yet). The second run, with the buffer of run 7, passed all 37 cases, and so did the third, after `mem_req_write` was gated with valid. `trace_depth_host` used 4,520 trace entries and `trace_depth_peer` 2,958, both within the 6,144 allowed.

The rate case ran alone with `tb/top/run_case.sh tests/cases/land_encode_32_4.case` and passed (2,124 checks, 129 s):

```
rate: port 0 frames 128 to 895 of 1024, 785408 bytes, on_wire 119.18 MB/s, landed 119.18 MB/s (100.00 %), 0 sent twice
rate: port 1 frames 128 to 895 of 1024, 785408 bytes, on_wire 116.63 MB/s, landed 116.63 MB/s (100.00 %), 0 sent twice
rate: channel A busy 44.2 % of SDRAM cycles with a data beat, from 2119.9 to 8853.9 us
```


## Not checked

Only the default seed was run. The full design was neither synthesized nor placed and routed with the edge buffers, so the effect on the hub congestion and on the 52.94 MHz of the first route is still to be measured. The boundary's `mem_req_ready` can now fall in the middle of a write burst, which the worst-case trace depth of the split host request (6,522 entries if every write burst saw two falls) no longer fits with a quarter in reserve. The measured captures stay well inside it. Out of context the ports have no I/O timing. The memory request and message outputs now leave from the edge buffers through their 2:1 entry select, and `mem_req_ready` and `msg_ready` end in the buffers' pointers and flags, so the two combinational port paths of run 3 are gone.
