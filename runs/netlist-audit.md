# Undefined bits in the synthesized netlist

The JSON that `make synth` writes from the RTL of dccf3f4 has 97 named nets with undefined (`x`) bits, 822 bits in all. The transmit error flag was the one that mattered before commit f92d6fa: read_slang made no flip-flop for `tx_er`, which only its reset branch assigned, and the `x` it left in its place was folded into a constant low half of TX_CTL, so every frame went out with TX_ER. We traced all 97 nets to their RTL to see whether any of them hides the same kind of fault, and added a check that fails synthesis when an undefined bit can reach anything that matters.

## How the nets were traced

Each net of the mapped JSON was looked up by name in the elaborated netlist (read_slang, hierarchy and flatten, before any optimization), and the driver of each undefined bit was followed there through read_slang's port buffers to a flip-flop, a memory read port or a combinational cell, whose `src` attribute gives the RTL line. The state registers come from the log's list of FSM state registers. Three nets have no counterpart in the elaborated netlist because synthesis made them from an array (`trace.queue[7]`, `return_router.beat[0]` and `return_router.response[0]`).

Whether an undefined bit reaches anything was decided by flow/check_undefined.py (below) on both netlists, not by reading every cone by hand.

## Result

No undefined bit of the 97 nets reaches a flip-flop, an I/O or DDR cell, a PLL, a top-level output or a memory column that is read, in the mapped netlist. In the elaborated netlist no undefined value reaches any of them either, apart from the mux defaults described below. So none of the 97 is dropped logic, and the RTL needed no fix.

| Class | Nets | Bits | Examples (RTL) |
|---|---|---|---|
| Unused register bits | 51 | 120 | tag bit 3 of `return_beat` and `rd_tag` (ec_subsystem.sv, return_router.sv), write response tag of `response`, 8 of 12 bits of `confirmation_id`, two bits of `inject`, the low 4 bits of `frame_address` (rx_buffer.sv), the top bit of the binary pointers of six clock-crossing FIFOs (async_fifo.sv), two of the four `rd_valid` bits of each memory arbiter |
| State registers re-encoded by the FSM pass | 7 | 9 | `rx_mac.state`, `rx_buffer.state`, `transport.rx_state` of both ports, `usb_bridge.decoder.state` |
| Memory read data whose register went into the port | 6 | 404 | `rx_buffer.queue_data` of both ports (99 bits each, read into the `frame_*` registers), `response_queue.rd_data` of the return router |
| Unused memory columns | 10 | 54 | bits 25 and 26 of the gather element word, 19 bits of the completion record word |
| Unused bits of arithmetic and mux results | 10 | 47 | top bit of `end_lane` (tx_buffer.sv), bit 0 of the scatter rotate `shift`, the tag bits of `chosen`, `answer`, `beat[0]` and `response[0]` in the return router |
| Constant or undefined by design | 13 | 188 | `control_status` and bit 2 of `control_opcode` of the transport's control frame mux (12 nets), and word 7 of the trace's event queues, which has no queue behind it because `pick` only ever takes the values 0 to 6 |
| Logic that synthesis dropped | 0 | 0 | |

The first JSON of the tree before f92d6fa had 103 such nets, six of them copies of `tx_er`. Those six were the only dropped logic.

| Netlist | Named nets with `x` bits | Dropped logic | Check |
|---|---|---|---|
| Before f92d6fa | 103 | `tx_er` (6 nets) | not run on that tree; with the same pattern put back into dccf3f4 it fails at both ports' TX_CTL (below) |
| dccf3f4 | 97 | none | passes |

## The check

flow/check_undefined.py reads two netlists. The mapped one shows what synthesis kept, but an `x` that opt folds away (as `tx_er` was) is already a constant there, so `make synth` also writes the elaborated netlist (build/synth/gudgeon_top_elaborated.json, 49 MB, about 10 s more) from flow/synth.tcl before synth_ecp5 runs. In both, every `x` bit on a cell input is followed through every cell whose output can depend on it: bitwise cells bit by bit, with a constant 0 on an AND or a constant 1 on an OR blocking it, compares and reductions to their one result bit, adders upward from the bit, mux data to the same output bit and a mux select to the whole output, and LUT4 cells only where the INIT shows that the output changes with that input while the constant inputs hold. A flip-flop input (data, enable, reset, clock), a memory port, a black-box cell or an output port that it reaches fails the check. A memory data bit whose column no read port passes on, or that sits on a block RAM port whose write enable is tied low, is padding and does not.

read_slang puts `x` on the data input of many muxes of every if and case tree, for branches that leave a variable unassigned, and on the out-of-range words of an array read with a variable index. A later mux of the same tree masks the first kind, and four-state simulation of the RTL shows the second. Neither is taken as a source, which leaves 4,193 mux inputs out of the search. A variable left undefined by elaboration (assigned only under reset) is driven through a `$buf` of `x` instead, so it is still followed.

`make synth` runs the check on the whole design after flow/check_synth.py, and before that a self-test on five small modules in tests/cases/undefined (about 5 s):

```
self-test reset_only_output.sv: the check fails as it must
self-test reset_only_fixed.sv: the check passes as it must
self-test reset_only_unused.sv: the check passes as it must
self-test branch_defaults.sv: the check passes as it must
self-test reset_only_mux.sv: the check fails as it must
5 passed, 0 failed
build/synth/yosys.log: clean
build/synth/gudgeon_top_elaborated.json: 0 named nets with x bits, 0 flip-flops, memories, cells or outputs reached by an x bit
build/synth/gudgeon_top.json: 97 named nets with x bits, 0 flip-flops, memories, cells or outputs reached by an x bit
```

reset_only_output.sv is the TX_ER pattern: a flag assigned only in the reset branch, XORed into a registered output. reset_only_mux.sv feeds such a flag to a mux data input only. reset_only_unused.sv has reset-only bits that nothing reads, and branch_defaults.sv has branches that leave a register unassigned, an array read with an out-of-range index guarded, and a memory narrower than its block. The self-test fails if any module gets the wrong verdict.

On the full design, we put the TX_ER pattern back into a copy of the tree (the `tx_er <= 1'b0` outside reset removed from gdg_eth_tx_mac.sv) and ran the elaborated pass on it. It fails at both ports:

```
elaborated.json: 0 named nets with x bits, 2 flip-flops, memories, cells or outputs reached by an x bit
  FAIL ODDRX1F port0.io.g_tx[4].tx_ddr (rtl/proto/eth/io_ecp5/gdg_eth_io.sv:46.13) input D1: x at $buf A[0] (driving port0.tx_mac.tx_er)
  FAIL ODDRX1F port1.io.g_tx[4].tx_ddr (rtl/proto/eth/io_ecp5/gdg_eth_io.sv:46.13) input D1: x at $buf A[0] (driving port1.tx_mac.tx_er)
```

That copy was not synthesized in full, so the mapped pass was not run on it.

## Weaknesses

- Mux data inputs that carry `x` are not followed. A `unique case` or a missing branch whose `x` does reach a register in some cycle is not found by this check. The Icarus four-state run of the release (`make -C tb/top xcheck`) is what sees those.
- CCU2C, multipliers, shifts and the other wide cells are taken to pass any input to every output, which can only add findings. None came from them on this design.
- The classes above come from the driver of each bit and the FSM list of the log. We did not follow every unused bit back to the reason its readers were removed, and the transport's control frame bits were classed as undefined by design because no register or pin reads them in either netlist, not from a full reading of the framer.
