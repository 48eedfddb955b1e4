# Engine area

An engine was 11,970 logic cells out of context against about 9,900 LUTs expected for it (the requirements' 7,900 and about 2,000 for its SECDED logic), so we synthesized one engine with its hierarchy kept to see where the cells go. The run used `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -abc9 -noflatten` on the same sources as `flow/ooc.sh`, and the whole engine was then placed and routed flat with `flow/ooc.sh gdg_engine 67`. Four causes came out of it, and removing them takes 1,570 cells from each engine without changing what the engine does at its ports.

## Causes and fixes

Every 144- or 128-bit block RAM carried 154 LUT4s and 299 flip-flops of its own. The wrapper returns the old word when a read and a write meet on one address, and Yosys builds that by delaying the write and adding a bypass, because the DP16KD leaves the case undefined. The partial-parity buffers never see it (the `GDG_ASSERT` check in `gdg_pp_buffer` covers every write in flight), the gather reorder buffer reads a beat only after the cycle that wrote it, and the scatter beat buffer reads only bursts that are already complete. These six memories now set the wrapper's `NO_COLLISION` parameter, whose behavioral model reports a collision as an error. The small memories in LUT RAM keep their read multiplexer, which is the LUT RAM itself and not a bypass.

The drain had two decoders of its own, a 144-bit four-way multiplexer in front of them and a 144-bit register. A drain read only ever takes a cycle in which the loop does not read, so the decoders of the output it reads are free. Each output now registers a zero word when it was not read, the drain word is the XOR of the four decoded words, and stage 4 adds the decoded word to the products only for the loop's own reads. First-source lanes take their products alone, as before. The gating adds one input to each of the 512 sum bits, which costs part of the saving in the flat netlist (the pp_buffer alone went from 3,662 to 3,202 LUT4s without the RAM bypasses).

The accumulate loop registered the products a second time (512 flip-flops) to line them up with stage 4. The multiplier array now delays the lane data by one more cycle (128 flip-flops) and copies its working matrices one cycle later, so the products arrive in stage 4 directly. The copy is still one cycle ahead of the next prefetch's first write, and a new assertion in `gdg_mac_array` checks that no coefficient is written between the first lane of a source and the copy.

The scatter compared the 25-bit element length with the 5-bit space left in a lane on a full carry chain, and that compare started the worst path of the engine. It is now a 5-bit compare and a zero test of the upper bits, and three compares in gather were cut the same way. Their results are the same for every input.

## Results

Whole engine out of context (`flow/ooc.sh gdg_engine 67`, Yosys 0.69, nextpnr-ecp5 0.11.1 with the static placer):

| | LUT4 | CCU2C | Flip-flops | RAMW | DP16KD | Logic cells | gated_clk MHz |
|---|---|---|---|---|---|---|---|
| before | 10,216 | 368 | 8,697 | 128 | 25 | 11,970 | 91.79 |
| after | 8,698 | 342 | 6,313 | 128 | 25 | 10,400 | 97.21 |

```
before: Info: Max frequency for clock 'gated_clk': 91.79 MHz (PASS at 67.00 MHz)
after:  Info: Max frequency for clock 'gated_clk': 97.21 MHz (PASS at 67.00 MHz)
after:  Info:         TRELLIS_COMB:   10400/  83640    12%
```

The worst path is still in the scatter. It now runs from `lane_used` through the piece length and the 32-bit address adder into the write data of the per-output context memory (10.29 ns, 6.51 ns of it routing), where it used to run through the long compare and the drain FIFO's read strobe into the drain's own flip-flops (10.90 ns). The accumulate loop is not among the worst paths.

Gather and scatter alone, with the commands of the `ooc` target of the gather unit testbench (Yosys without ABC9, 67 MHz):

| Unit | Logic cells before | after | LUT4 before | after | CCU2C before | after | MHz before | after |
|---|---|---|---|---|---|---|---|---|
| gdg_gather | 2,251 | 2,093 | 1,563 | 1,437 | 182 | 166 | 114.09 | 116.93 |
| gdg_scatter | 2,318 | 2,141 | 1,578 | 1,421 | 179 | 169 | 93.34 | 98.63 |

The engine core alone (`gdg_engine_core`, as in the `timing` target of the engine unit testbench, without ABC9) went from 7,486 to 6,314 logic cells and from 119.09 to 124.05 MHz.

Per submodule, from the hierarchical synthesis. RAMW counts the LUT RAM write ports (one per TRELLIS_DPR16X4). Cells are counted where they are instantiated, so the codecs and RAMs are not part of `core.pp_buffer`, and logic that the flat netlist merges across boundaries is counted twice here.

| Submodule | LUT4 before | after | CCU2C before | after | FF before | after | RAMW | DP16KD | Cause of the change |
|---|---|---|---|---|---|---|---|---|---|
| core.mac_array | 2,604 | 2,604 | 0 | 0 | 1,697 | 1,826 | 0 | 0 | one more lane data stage |
| loop SECDED codecs (8) | 2,424 | 2,416 | 0 | 0 | 584 | 584 | 0 | 0 | |
| drain SECDED decoders (2) | 606 | 0 | 0 | 0 | 146 | 0 | 0 | 0 | drain uses the loop decoders |
| core.pp_buffer | 999 | 693 | 0 | 0 | 2,437 | 1,798 | 0 | 0 | no drain multiplexer, register or product register |
| partial-parity RAMs (4) | 624 | 8 | 0 | 0 | 1,196 | 0 | 0 | 16 | no collision bypass |
| core.control and matrix store | 120 | 120 | 13 | 13 | 74 | 74 | 16 | 0 | |
| core.drain and its FIFO | 66 | 66 | 4 | 4 | 27 | 27 | 35 | 0 | |
| core | 14 | 14 | 0 | 0 | 5 | 5 | 0 | 0 | |
| gather | 577 | 581 | 182 | 166 | 526 | 526 | 3 | 0 | narrower compares |
| gather.realign | 259 | 259 | 0 | 0 | 274 | 274 | 0 | 0 | |
| gather.realign.rotate | 528 | 528 | 0 | 0 | 0 | 0 | 0 | 0 | |
| gather.reorder | 136 | 2 | 0 | 0 | 265 | 0 | 0 | 4 | no collision bypass |
| gather.contexts and elements | 96 | 96 | 0 | 0 | 121 | 121 | 30 | 1 | |
| scatter | 911 | 909 | 182 | 172 | 1,035 | 1,035 | 29 | 0 | narrower compare |
| scatter.rotate | 528 | 528 | 0 | 0 | 0 | 0 | 0 | 0 | |
| scatter.beats | 158 | 2 | 0 | 0 | 298 | 0 | 0 | 4 | no collision bypass |
| scatter.elements | 2 | 2 | 0 | 0 | 57 | 57 | 15 | 0 | |
| total | 10,652 | 8,828 | 381 | 355 | 8,742 | 6,327 | 128 | 25 | |

## Checks

Both engine testbenches pass on the new RTL (`make -C tb/unit/engine test`: the core testbench 49 passed on each wrapper, the engine testbench 9), and so do the gather and scatter testbenches (13 and 12 passed, with the same cycle counts as before). We also bound a monitor to `gdg_engine` and `gdg_engine_core` that writes every output of both every cycle, and ran both engine testbenches on the old and the new RTL. The logs are identical, 5,308 cycles of the engine testbench and 202,676 of the core testbench, so the drain words, the ECC events and the port timing did not move by a cycle. The same comparison, run on a copy that left output 3 out of the drain XOR, differed from the 55,269th clock edge of the core testbench on, which also failed two of its cases. The engine testbench did not notice that copy, because none of its requests has four outputs.

The top-level CI cases (`make -C tb/top ci`) pass with the new engine, both on the last committed tree (25 passed, 0 failed) and on the working tree that other units were changing at the same time (38 passed, 0 failed). An earlier run on the working tree failed the nine new `reset_alone_*` cases, because its testbench build did not yet know one of their case steps. All of them passed once the testbench had caught up.

The two new assertions were each seen to fail once on a planted copy of the core testbench run. Granting the drain in a cycle in which the loop also reads stopped the run with "drain word shares its slot with another read (1111)", and copying the working matrices on every lane instead of the first lane of a source stopped it with "next matrices written before the working set copied them".

## Tried and not kept, and not checked

A decoder that finds the flipped bit from the weight of the syndrome (every weight-3 byte is a data column) was 21 LUT4s smaller alone, but in the flat pp_buffer it came to 3,221 LUT4s against 3,202 and has a deeper correction path, so it was dropped.

The gather element list keeps its collision bypass (35 LUT4s and 63 flip-flops), because its writes and reads are kept apart only by the request queue, which loads an engine only while it is idle. The drain FIFO, the gather contexts and the scatter lists stay in LUT RAM, since moving them would take block RAMs for a few dozen cells each.

The whole device has not been placed again with these changes, so the four engines' 6,280 cells are a saving out of context, not yet a placed figure.
