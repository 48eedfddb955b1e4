# Checksum cost

Before writing the checksum RTL we measured what the candidate functions cost, because the checksum may grow `gdg_gather` by no more than a tenth in logic cells and in flip-flops, with no more block RAM. Both trials below were built on RTL 72af63f with the commands of the `ooc` target of the gather unit testbench (`synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 67`). Their sources were throwaway estimates and are not in the repository.

## Baseline

`make -C tb/unit/gather ooc-gdg_gather` on 72af63f:

```
gdg_gather: Fmax 116.93 MHz, 2093 LUT sites (1437 LUT4, 166 CCU2C, 33 DPR16X4), 920 FF, 5 DP16KD
Info:         logic LUTs:   1437/83640     1%
Info:         carry LUTs:    332/83640     0%
Info:           RAM LUTs:    132/10455     1%
Info:          RAMW LUTs:     66/20910     0%
```

The logic-cell figure is nextpnr's TRELLIS_COMB count after packing, 2,093. The LUT4s that nextpnr lists before packing add up to 1,967 (1,437 + 332 + 132 + 66, so a CCU2C counts as two and a DPR16X4 as six), and packing adds the other 126 cells. We did not break those down and take the limits on the reported count: 2,302 logic cells and 1,012 flip-flops, with the 5 DP16KD unchanged.

## Update functions with the states in LUT RAM

Each trial module holds a 32-bit checksum register, the 32 x 32 state memory through the FPGA `gdg_sram_1r1w` (16 DPR16X4 and a read register), the select between update, restore and initial value, and one update function. A 128-bit register stands in for `lane_data`, and its 128 flip-flops are left out of the column below.

| Update | Logic cells | LUT4 | CCU2C | Flip-flops | MHz |
|---|---|---|---|---|---|
| XOR of the four words | 253 | 145 | 3 | 64 | 348.68 |
| lane form, P = 0x8000001B | 264 | 156 | 3 | 64 | 267.52 |
| 32-bit sum of the four words | 402 | 258 | 19 | 64 | 160.80 |
| sums of 16-bit words mod 2^16, second sum once per lane | 430 | 282 | 19 | 64 | 120.57 |
| Fletcher-32 order mod 2^16, without the end-around carry | 610 | 322 | 75 | 64 | 54.11 |
| CRC-32C, 128 bits per cycle | 1,201 | 1,093 | 3 | 64 | 25.52 |

The common part is therefore about 189 cells, and even the XOR alone passes the 209-cell margin. Fletcher-32 and CRC-32C also fail 67 MHz without pipeline registers, which the flip-flop margin could not pay for. The XOR term counts of the CRC-32C update (57 to 95 per output bit) were counted from its 128-bit update matrix.

## Lane form with the states in the source list RAM

A copy of `gdg_gather` computed the lane form with P = 0x8000001B from `lane_data` and kept the 32 states in rows 128 to 159 of the source list memory, widened from 27 to 32 bits, with a restore read in any cycle in which the list walk does not read and a 32-bit hold register. It also had the completion unit's read index and the 32-bit output.

| `gdg_gather` | Logic cells | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | MHz |
|---|---|---|---|---|---|---|---|
| 72af63f | 2,093 | 1,437 | 166 | 33 | 920 | 5 | 116.93 |
| trial with checksum | 2,257 | 1,601 | 166 | 33 | 997 | 5 | 114.18 |
| limit | 2,302 | | | | 1,012 | 5 | |

```
trial: Fmax 114.18 MHz, 2257 LUT sites (1601 LUT4, 166 CCU2C, 33 DPR16X4), 997 FF, 5 DP16KD
Info:   clk-to-q  0.40  0.40 Source head_tag_TRELLIS_FF_Q.Q
Info:                          Sink stage_mask_TRELLIS_FF_Q_2.DI
```

The growth is 164 cells (7.8 %) and 77 flip-flops (8.4 %). The worst path is the existing one from `head_tag` into `stage_mask` (8.76 ns against 8.55 ns on 72af63f), and no checksum path was reported.

## Polynomial

The lane form with P = 0x8000001B has only distance 4 on the folded sequence of 4,127 exponents, because x^34 + x^31 + x^6 + 1 is a multiple of it. We therefore searched every even-weight polynomial x^32 + x^a + x^b + x^c + x^d + 1 whose update was estimated at 90 LUT4s or fewer (the sum over the 32 output bits of ceil((t - 1) / 3) for t XOR terms). 157 of them have no multiple of weight 2 or 4 below degree 4,127. By the runs of zero coefficients between their terms, 27 miss three boundary bursts of up to 32 bits, 58 miss four and 72 miss five. The search program is not in the repository. The model's unit test checks the chosen polynomial's distance and its three missed bursts on its own, and it fails the same distance check on 0x8000001B.

Each of the 27 three-burst candidates, and a few others for comparison, was synthesized as the update alone: a 32-bit register fed by the XOR matrix of x^4 h + x^3 w0 + x^2 w1 + x w2 + w3, read with `read_verilog` and run through `synth_ecp5 -nowidelut` (Yosys 0.69). The generated Verilog was a throwaway and is not in the repository.

| P | Folded distance | Boundary bursts missed | Estimated LUT4 | Yosys LUT4 |
|---|---|---|---|---|
| 0x00080087 | 6 | 3 | 73 | 73 |
| 0x10C00003 | 6 | 3 | 73 | 74 |
| 0x00183001 | 6 | 3 | 74 | 74 |
| 0x00044013 | 6 | 4 | 72 | 72 |
| 0x8000001B | 4 | 2 | 73 | 73 |
| 0x1EDC6F41 (CRC-32C) | no weight 2 or 4 below 4,127 | | 110 | 108 |

The other 24 three-burst candidates gave 74 LUT4s or more. 0x00080087 has the highest distance, the fewest missed bursts at that distance and the smallest update among those, at the same 73 LUT4s as 0x8000001B, so the specification now uses it. The dense known answers of the model test were computed for it by `tests/cases/checksum/known_answers.py`. The same script with 0x8000001B gives 0x800005EA for all bytes 0xFF, 0x50D34BA4 for byte i = i mod 256 and 0x35B5E678 for the LCG strip, which agrees with the model at that polynomial.

## Measured on the checksum RTL

`make -C tb/unit/gather ooc-gdg_gather` on 6108b9d, the first gather with the checksum (001d380 adds only a simulation assertion):

```
gdg_gather: Fmax 122.25 MHz, 2240 LUT sites (1584 LUT4, 166 CCU2C, 33 DPR16X4), 929 FF, 5 DP16KD
within 2302 logic cells, 1012 flip-flops and 5 DP16KD
```

| `gdg_gather` | Logic cells | LUT4 | CCU2C | DPR16X4 | Flip-flops | DP16KD | MHz |
|---|---|---|---|---|---|---|---|
| 72af63f (release 1.0 has the same gather) | 2,093 | 1,437 | 166 | 33 | 920 | 5 | 116.93 |
| 6108b9d | 2,240 | 1,584 | 166 | 33 | 929 | 5 | 122.25 |
| growth | 147 (7.0 %) | 147 | 0 | 0 | 9 (1.0 %) | 0 | |
| limit | 2,302 | | | | 1,012 | 5 | 67 |

The flip-flops hardly grow because the list RAM lost its collision bypass. Its writes and reads never meet on one row (the load writes only while the gather is idle, and saves, restores and readouts are kept apart as the specification's checksum section describes), so it now sets the wrapper's `NO_COLLISION` like the other block RAMs of the engine, and the 63 flip-flops and 33 LUT4s of the bypass pay for the checksum and hold registers. The gather's out-of-context target now fails above the limits. `make -C tb/unit/gather ooc-check-test` runs the check on typed reports in `tests/cases/ooc_check/`, one within the limits and one over each limit and under the frequency target, and fails if any bad one passes.

Per submodule, from `read_slang --keep-hierarchy` and `synth_ecp5 -nowidelut -noflatten` on the same sources (so the totals are a little above the flat figures):

| Submodule | LUT4 before | after | CCU2C before | after | FF before | after | DPR16X4 | DP16KD | Cause of the change |
|---|---|---|---|---|---|---|---|---|---|
| gather | 579 | 753 | 166 | 166 | 526 | 598 | 3 | 0 | checksum update, its select, the hold register and the list RAM's address and data select |
| gather.elements | 35 | 2 | 0 | 0 | 63 | 0 | 0 | 1 | no collision bypass, 32 bits wide and 160 rows |
| gather.contexts | 61 | 61 | 0 | 0 | 58 | 58 | 30 | 0 | |
| gather.reorder | 2 | 2 | 0 | 0 | 0 | 0 | 0 | 4 | |
| gather.realign | 259 | 259 | 0 | 0 | 274 | 274 | 0 | 0 | |
| gather.realign.rotate | 528 | 528 | 0 | 0 | 0 | 0 | 0 | 0 | |
| total | 1,464 | 1,605 | 166 | 166 | 921 | 930 | 33 | 5 | |

Gather and scatter together, against the requirements' estimate of 3,000 LUTs for both in each engine: 2,240 + 2,141 = 4,381 logic cells (`make -C tb/unit/gather ooc-gdg_scatter` on 6108b9d gives the same 2,141 cells, 1,092 flip-flops, 4 DP16KD and 98.63 MHz as before), against 4,234 on release 1.0. The pair was already over the estimate before the checksum (`runs/pnr-first.md`), and the checksum adds 3.5 % to it.

## Not checked

The trials above were not simulated, so their checksum values were never compared with the model, and the trial had no assertion on the shared read port and no abort handling. The difference of 2.75 MHz on an unchanged path comes from placement and was not checked with other placements. The completion unit's share (the engine select and the zeroing of unused and failed words) was counted from its logic and not synthesized, and neither were the readout's index and data registers or the k registers. The trial used P = 0x8000001B. The update with 0x00080087 synthesizes to the same 73 LUT4s alone, but no gather with it was built. The 126 cells that packing adds to the baseline were not broken down. For CRC-32C's polynomial only the weight-2 and weight-4 search was run, not the odd weights.
