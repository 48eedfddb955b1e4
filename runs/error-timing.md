# When an error takes effect

The specification (Lifecycle) now says at which edge the completion unit takes each kind of error, how much longer a return from channel B can wait in the return router, and what the engine can still start meanwhile. The figures below are read from the RTL. A probe in the top-level testbench saw only short waits, so the bounds themselves are derived from the RTL only.

## Where an error is taken

`gdg_completion_unit` latches `aborted` from `link_lost`, which it forms from the `link_up` input without a register, so a link loss is taken at the first edge. A confirmation passes `confirmation_valid` in `ec_subsystem` and the event register (`event_fault`), so it is taken at the third edge. A read beat or write response passes the return router's input register (`beat_valid`, `response_valid`), its delivery register (`rd_valid`, `wr_resp_valid`), the engine's return register (`return_valid`, `response_valid` in the engine generate of `ec_subsystem`) and the event register, so it is taken at the fifth edge. In one edge `link_lost` wins over `event_fault`, and `fault` takes `ecc_error`, then `read_error` or `write_error`, then `message_fault`. So a link loss wins over a read error that came up to 4 cycles before it, and a failed confirmation wins over a read error that came in the same cycle or 1 cycle before it.

## N, the wait of a channel B read beat

`gdg_return_router` passes channel 1 straight through only while `read_queue` is empty and channel 0 has no beat for the same engine. Otherwise the beat goes into `read_queue` (`gdg_sram_fifo`, 512 beats), whose head pops in every cycle in which channel 0 does not deliver to the head's engine. A queued beat is written at the second edge, read from the SRAM at the third, in the output buffer at the fourth and popped at the fifth at the earliest, which is 3 cycles more than the straight path. After that it waits one cycle for every entry ahead of it and for every cycle in which the head is held.

With one engine running, every entry ahead and every channel 0 beat that holds the head belongs to that engine's reads. `gdg_gather` has 8 tags (`tags_used`), consumes them in issue order (`head_tag`) and frees one only at `consume_last`, so the failed burst keeps its tag until it has reached the engine. Each of the other 7 tags then carries at most two bursts during the wait. A tag older than the failed burst can finish its burst and be issued once more, and the new burst is newer and stays held. A free tag or a newer one carries one. A read never crosses a 256-byte block, so a burst is at most 16 beats. Up to 15 beats of the failed burst itself can be ahead as well:

    N = 3 + 15 + 7 x 2 x 16 = 242 cycles

so a read error is taken at the 247th edge after the `err` beat at the latest.

With several engines the beat also waits behind the queued beats of other engines, whose heads are held by channel 0's beats for those engines. The same tag count holds for each of them, with its newest burst ahead of ours as the held one, so at most 1 + 7 x 2 = 15 bursts (240 beats) each, and with four engines 242 + 3 x 240 = 962 cycles.

A channel 1 write response waits in `response_queue` (`gdg_fifo`, 64 entries), which adds one cycle. Writes hold no tag, but an engine has at most 16 open (`WRITE_LIMIT` of 14 and two cycles of lag), so the responses ahead of ours and those still due from channel 0 are at most 15. New writes can add responses, but the scatter offers at most one burst per two edges (`showing` is low for a cycle after every last beat), plus three raised earlier. For one engine that gives W <= 1 + 15 + 3 + (W + 1) / 2, so W <= 39 cycles. With several engines we did not reduce the write responses to one figure.

## M, the write bursts started after the error beat

The engine does not stop at the write bursts it holds when the error beat arrives. While the gather waits on its head tag the accumulate loop reads nothing, so the drain gets every cycle and the scatter keeps cutting, closing and offering bursts. `aborting` is set one edge after `abort` arrives, and `showing` can still be set at that edge, so bursts can be offered at every second edge from edge 1 to edge 5 + 242 + 1 = 248. With up to three raised before the error beat (one showing and two one-beat bursts in `write_buffer`):

    M = 124 + 3 = 127 write bursts or messages

That figure is far from sharp, since a whole 256-byte burst takes 17 edges to offer. The specification therefore gives the rule (at most one every two cycles) instead of the figure. Reads are bounded by the tags as above, one start for each of the 7 other tags, so at most 7.

The abort itself does not stop what the engine has already raised. The gather holds a raised `REQUEST` until it is taken, `read_request_buffer` holds two more, and the channel mux does not look at the abort, so up to three reads start after the latch. The same holds for write bursts and messages (one showing, two in `write_buffer` or `message_buffer`).

## Probe runs

A probe bound into `ec_subsystem` (a temporary file in the build folder, not kept) counted the edges from the first `err` beat or response of a running request at the boundary to `aborted`, and the read and write starts at the channel mux of that engine before and after the latch. It ran in the top-level testbench (Verilator, `tb/top` with the probe added to the RTL list) on eight cases, all of which passed. sdram_reset_landing and random_meet had no error on a running request.

| Case | Errors taken | Edge | Reads started before the latch | Reads started after the latch | Write bursts started |
|---|---|---|---|---|---|
| reset_alone_sdram_a | 3, channel A | 5 | 0 | 0 | 0 |
| reset_alone_sdram_b | 3, channel B | 5, 16, 20 | 0 to 1 | 0 | 0 |
| domain_resets | 2, channels A and B | 5 | 0 | 0 | 0 |
| queued_across_resets | 4, channel B | 5 | 0 | 0, 1, 3, 3 | 0 |
| reset_after_read | 3, channel A | 5 | 0 | 0 | 0 |
| abort_reuse | 1, channel B | 5 | 0 | 0 | 0 |

The two queued channel B beats waited 11 and 15 cycles, and queued_across_resets shows the three reads that start after the latch. No case came near the 242-cycle wait or started a write burst during a wait, and no error was taken first from a write response. So the figures N, M, 39 and 962 are not checked by any run.
