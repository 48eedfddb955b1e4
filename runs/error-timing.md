# When an error takes effect

The specification (Lifecycle) says at which edge the completion unit takes each kind of error, how much longer a return from channel B can wait in the return router, what the engine can still start meanwhile, and what can still start at the subsystem boundary after the abort is latched. The figures below are read from the RTL. A probe in the top-level testbench saw only short waits, so the bounds themselves are derived from the RTL only.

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

That figure is far from sharp, since a whole 256-byte burst takes 17 edges to offer. The specification therefore gives the rule (at most one every two cycles) instead of the figure. Reads are bounded by the tags as above, one start at the channel mux for each of the 7 other tags, so at most 7.

The abort itself does not stop what the engine has already raised. The gather holds a raised `REQUEST` until it is taken, `read_request_buffer` holds two more, and the channel mux does not look at the abort, so the channel mux takes up to three reads after the latch. The same holds for write bursts and messages (one showing, two in `write_buffer` or `message_buffer`). Everything in this section counts starts where the channel mux and the message router take them, which is where the completion unit counts them. The next section counts them at the subsystem boundary.

## At the subsystem boundary

Between the channel mux and the boundary each channel has a two-entry edge buffer of its own (`request_buffer` of `channel_edge` in `ec_subsystem`), and between the message router and the boundary each port has one (`message_buffer` of `port_edge`). They hold requests that the mux or the router has already taken and counted, and they release them whatever the abort. The mux and the router hold no beat themselves: the beat comes straight from the engine's edge buffer and only the grant is a register. So at the boundary every count of the sections above grows by what those buffers can hold.

When the engine stops raising: `engine_abort` is `aborted && started` from the completion unit, without a register. The gather goes to `DRAIN` at the first edge at which it sees `abort`, unless it holds a raised `REQUEST` that has not been taken, so its last read is raised at the latch edge itself (from `SIZE`). The scatter's `aborting` is a flop set one edge after `abort` arrives, and `showing` can still be set at that edge if no burst is showing, so its last write burst or message is raised at the edge after the latch. If a burst is showing at the latch, none is raised at that edge. Either way the engine holds at most one raised request of each kind outside its edge buffers.

After the latch, for one request:

| Kind | Raised by the engine | Engine edge buffer | Channel or port edge buffers | At the boundary | Taken by the mux or router |
|---|---|---|---|---|---|
| Reads | 1 | 2 | 2 + 2 | 7 | 3 |
| Write bursts | 1 | 2 | 2 + 2 | 7 | 3 |
| Messages | 1 | 2 | 2 (the request's port only) | 5 | 3 |

A skid buffer entry holds one beat, and a write or message has no header beat of its own, so a buffer holds the first beats of two bursts only when the older one is a single beat. The write and message figures therefore need a one-beat burst as the older entry of every edge buffer. The channel buffers hold reads and write beats alike, so reads and write bursts together are at most 3 + 3 + 4 = 10. A request sends either write bursts or messages, never both.

After a read error, at the channel mux, each of the other 7 tags starts at most once (section M). The engine's edge buffer and the mux keep one engine's reads in issue order, so every read older than the failed burst F was taken by the mux before F. F has started and returned on its channel, whose edge buffer is in order too, so an older read on that channel has started as well. The other channel's edge buffer can still hold up to two older reads. Such a read R starts after the error beat, returns on its own channel, is consumed before F (the gather consumes in issue order), and its tag is issued again for a read newer than F, which can start as well and then waits behind F. F's tag is freed only at F's `consume_last`, at least one edge after the engine's return register delivers F's last beat, while the error is taken one edge after that register, so F's tag is not issued again before the latch, and after the latch the gather raises nothing. At the boundary that gives at most

    7 + 2 = 9 reads after the cycle of the error beat

with two starts on each of at most two tags. R's return and the new issue have to fit into the error's own wait, so the 9 needs a channel B error beat held in the return router behind channel A's returns. With the fifth-edge path alone there is no time for a memory round trip.

The other figures stand at the boundary. N counts the bursts that each tag carries during the wait, and R and its new issue are the two bursts of its tag, as before. The 15 open writes of W are counted at the mux, which includes the bursts waiting in the channel edge buffers. M counts the engine's offers. At the boundary up to 4 more write bursts (2 more messages) can start from the channel (port) edge buffers, and those can start back to back, so the specification keeps the rule for the engine's offers and says that buffered ones can go back to back.

## Boundary probe

A probe copy of the trace recorder (`tb/replay/trace_recorder.cpp` and `recorder_top.sv` copied into the build folder and changed there, not kept) brought out `aborted` of engine 0, counted the reads, write bursts and messages taken at the boundary after the latch and the reads taken after the first error beat, and could hold each channel's ready low after a given number of reads until a given cycle.

Scripted run: k = 8, m = 2, destination port 0, aligned elements. Channel A takes tags 0x00 and 0x01, then both channels hold ready low until cycle 700 after posting, and port 0's link drops at cycle 650, so the latch is at the edge that begins cycle 651. After it, channel A takes tags 0x02 and 0x03 at cycles 700 and 701, channel B tags 0x04 to 0x07 at cycles 700 to 703, and channel A tag 0x00 again at cycle 706: 7 reads, the figure above. The probe did not look inside the buffers, but the order fits tags 0x02 and 0x03 in channel A's edge buffer, 0x04 and 0x05 in channel B's, 0x06 and 0x07 in the engine's edge buffer and 0x00 raised again by the gather after its first burst returned.

Random runs: 30,000 recordings, seeds 1 to 30,000, k from {2, 4, 8, 12, 16, 32}, m from {1, 2, 4}, channel latencies 8 to 60 cycles, ready stalls of 0 to 95 %, split elements in 60 % of them, and one of: a read error on a host request, a read error on a request to port 0, a write error, a failed confirmation, or a link drop 250 to 4,000 cycles after posting. All 30,000 completed. Largest counts seen:

| Error | Recordings | Reads after the latch | Write bursts after the latch | Messages after the latch | Reads after the error beat |
|---|---|---|---|---|---|
| Read error, host request | 5,084 | 6 | 2 | - | 7 |
| Read error, request to port 0 | 4,942 | 6 | - | 1 | 7 |
| Write error | 4,967 | 6 | 2 | - | - |
| Failed confirmation | 4,976 | 6 | - | 2 | - |
| Link drop | 10,031 | 7 | - | 2 | - |

A dash marks a count that the run cannot have (a host request sends no messages, a request to a port no write bursts, and only a read error has an error beat). So the 7 reads after the latch are reached. The 7 write bursts, the 5 messages and the 9 reads after an error beat were not reached in these runs. They need a one-beat burst as the older entry of every edge buffer, or for the 9 a channel B error beat held in the return router long enough for a read to make a round trip, and they rest on the derivation above.

The first sweep found a fault in the recorder's port model: once a port's link had dropped it never took another message, while a port that is down admits whole messages and confirms each with link down (specification, Link and rejoin). A request with a message raised at the drop then never completed, and 228 of 20,000 recordings with the earlier mix of errors stopped after 400,000 cycles without a completion. The recorder now admits messages while its link is down. It draws no random number for that, so its draws while the link is up are the same as before, and the CI pairs record the same runs up to a drop. The 30,000 recordings above were run with that change, and the 10,031 with a link drop were replayed on the subsystem alone (`tb/replay/run_replay.py` with the replay bench of the same RTL): all 10,031 passed.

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
