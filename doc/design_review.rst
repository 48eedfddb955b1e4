==================================
Gudgeon design review
==================================

The plan was reviewed before any design work against the requirements alone, by
working concrete cases through it until it broke. Each row below is a fault that was
shown with a failing case, with the fix that is now in the design. Rows
DR-1 to DR-10 come from that review of the plan. Rows DR-11 to DR-15 are cases that
still held for the plan and are fixed in the design. Rows DR-16 to DR-21 come from the
same kind of review of the changes made for timing closure (the hub edge buffers, the
SDRAM controller pipeline and pin registers, the separate transmit and receive resets
and the memory wrapper's collision option). Row DR-22 was found by reading the global
network assignment of a routed design. Rows MC-1 to MC-15 are the
counterexamples of the model checks (``runs/model-check.md``), each the shortest
sequence of events that breaks one rule when the rule is left out. MC-1 to MC-5 are
lifecycle plants 1 to 5, MC-6 to MC-11 transport plants 1 to 6, MC-12 to MC-14
completion plants 1 to 3 and MC-15 transport plant 7.

The last column names each model, unit testbench or top-level case that covers the
row, with its result on the current files. The models are run by ``make model``, and
each counterexample is also a planted variant of its model
(``make -C formal/murphi plants``) that must stop with that error. The top-level cases are run by
``make -C tb/top ci``. A test that does not exist yet is marked "planned", and one that
was run and failed is marked "fails".

.. list-table:: Design review
   :header-rows: 1
   :widths: 7 38 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - Bit errors drop a frame every few seconds. Frame 101 is lost and 102 arrives. A
       strict sequence check then refuses every later frame for good, and a lax one lets
       the acknowledgement of 102 retire the message of 101.
     - high
     - The receiver acknowledges only the landed prefix, drops the rest of the epoch
       after a loss and sends NACK with the first lost number. The transmitter fails
       every message from there on, and both sides resynchronize with a new epoch.
     - transport model, passes. ``tb/unit/eth`` phase "corrupted frame", passes.
       ``tests/cases/corrupt_frame.case``, passes
   * - DR-2
     - Port 0 alone is reset from its register, or loses only its receive clock. It
       comes back with fresh numbers while the peer keeps its old ones, so every frame
       fails the check in both directions and the port never rejoins.
     - high
     - Any reset, rejoin, timeout or NACK starts a SYNC exchange with a new epoch,
       repeated until acknowledged, and frames of another epoch are dropped.
     - transport model, passes. ``tb/unit/eth`` phases "port reset" and "receive clock
       lost", pass. ``tests/cases/port_resync.case``, passes.
       ``tests/cases/clock_loss_port0.case`` and ``clock_loss_port1.case`` (receive
       clock lost in mid-traffic), pass
   * - DR-3
     - The last burst of a 32 + 4 request goes to channel B and is answered while an
       earlier burst still waits on channel A, so the request completes before its last
       byte is written. After a channel A reset the error completion leaves while B
       still owes six responses, which are then counted for the engine's next request.
     - high
     - The completion unit counts unanswered writes, reads and messages per request, and
       completes and frees the engine only at zero, for errors too.
     - lifecycle and completion models, pass. ``tb/unit/subsys`` case "write responses
       out of order between channels" (engine model), passes.
       ``tests/cases/skewed_latency.case``, passes
   * - DR-4
     - Frame 40 lands on busy channel A and frame 41 on idle channel B. 41 is answered
       first and a cumulative acknowledgement of 41 retires 40's message before 40 is
       written.
     - medium
     - The receiver acknowledges N only when every frame up to N has all its write
       responses.
     - transport model, passes. ``tests/cases/busy_idle_channel.case``, passes
   * - DR-5
     - A USB reset alone rewinds the read side of a crossing and the host sees a
       completion twice. A core reset leaves read bursts in the SDRAM crossing for tags
       that are reused. The receive MAC fills its crossing while the core is in reset.
     - medium
     - Every crossing is reset as a unit, both sides hold valid and ready low until both
       are out of reset, and SDRAM responses carry a generation that drops stale ones.
     - ``tests/cases/domain_resets.case``, passes. ``tests/cases/reset_alone_*.case``
       (core, each SDRAM channel, each port, each port's transmit and receive domain and
       USB, each alone in mid-traffic, with the top-level handshake checker on every
       crossing and a transfer presented in the first cycle after the reset), pass
   * - DR-6
     - Four requests forwarding to port 0 hold all engines while port 0 is held in
       reset. Queued host requests wait as long as the reset lasts, and when the port
       returns the engines push data of requests that already failed.
     - medium
     - Any error aborts the engine, which drops its remaining lanes and is freed when
       its counts reach zero. A request for a port that is down fails at dispatch. A
       port in reset, or with its transmit or receive domain in reset, takes whole
       messages and confirms each with link down, as while the link is down, so no
       engine waits for the end of the reset.
     - ``tests/cases/port_hold_queue.case``, passes. ``tests/cases/review_hold_streaming_tx.case``
       (port 0 transmit domain held 1 ms while four engines offer messages, two host requests
       finish during the hold), passes. ``tests/cases/reset_alone_port0.case`` and the
       other port and port-domain reset cases (each reset started while an engine offers a
       message to the port), pass
   * - DR-7
     - An 8 + 4 encode splits every segment over both channels. Landing traffic slows
       channel A, so tag 4 from B is answered before tag 3 from A. The trace holds only
       handshakes, so the replay answers tag 3 first and every later cycle differs.
     - high
     - A response entry records the tag, channel and status of every read burst, write
       response and message confirmation.
     - ``make -C tb/replay replay``, capture ``landing_r0c3`` (port 1 lands on
       channel B during an 8 + 4 recovery), passes. ``make -C tb/replay replay-ci``,
       recorder pair ``skewed_channel_a`` (channel A late and stalled), passes, and
       ``tests/cases/replay_bad`` cases ``swapped_tags`` and ``unrequested_tag``,
       reported as mismatches. The 793 erasure patterns, two encodes and the landing
       capture replay exactly, and so does a capture from the synthesized netlist
       (``runs/replay.md``)
   * - DR-8
     - An 8 + 4 request to a peer takes about 27,500 cycles at line rate. With the
       transmit crossing full, its ready toggles once per beat, about 8,190 entries for
       the output alone, so 8,192 entries overflow.
     - high
     - Every boundary input moves in whole bursts and messages, a message is admitted
       only with room for all of it and a frame starts only when it is buffered. The
       specification derives the depth per request, and one 8 + 4 request fits 8,192
       entries with a quarter in reserve.
     - Specification, trace depth. ``tests/cases/trace_depth_host.case`` (3,862 entries)
       and ``tests/cases/trace_depth_peer.case`` (3,006 entries), pass. The largest of
       the 796 replay captures took 4,026 entries
   * - DR-9
     - Channel B is reset in mid-traffic and reruns its 100 us power-up. Each port
       receives about 12.5 KB meanwhile, more than its buffers hold, and frames for the
       healthy channel A are lost behind it.
     - medium
     - A reset with a stable clock re-initializes in about 33 cycles, and a channel that
       is down answers at once with ``err``, so the frames for it fail (STATUS) and the
       ring keeps draining.
     - ``tests/cases/sdram_reset_landing.case``, passes.
       ``tests/cases/reset_alone_sdram_a.case`` and ``reset_alone_sdram_b.case``, pass
   * - DR-10
     - Each engine corrects and re-encodes eight 72-bit codewords per cycle, about 2,000
       LUTs against the 600 estimated, so the device is about 64 % full and not 57 %.
     - low
     - The resource table carries the expected and the measured figures. The design
       measured 68,182 logic cells (81 %) at the first route and 65,137 (78 %) after the
       area work, above the plan's 64 %, and placement regions per engine broke both
       placers, so the engines are placed without regions.
     - ``runs/pnr-first.md`` and ``runs/pnr-closure.md``, utilization per unit: fails
       the plan's figure
   * - DR-11
     - An aborted request freed its engine and tags while its reads were in flight, so a
       stale read burst reached the next request on that engine.
     - high
     - Reads are counted per request too, and the engine is freed only when reads,
       writes and messages are all zero.
     - lifecycle model, passes. ``tb/unit/subsys`` case "read error with reads still
       outstanding" (engine model), passes. ``tests/cases/abort_reuse.case``, passes
   * - DR-12
     - A link loss between two messages did not abort a running request to that port,
       which had no message open and then hung.
     - high
     - A port going down latches an abort with LINK_DOWN on every running request to
       that port.
     - lifecycle model, passes. ``tb/unit/subsys`` case "link down mid-request with no
       open message" (engine model), passes. ``tests/cases/link_loss_peer.case``, passes
   * - DR-13
     - A core reset alone emptied the crossings under an SDRAM controller or a MAC that
       was in the middle of a burst.
     - medium
     - The core reset is synchronized into the surviving domains, which end their burst
       (masked write, discarded read, cut frame with a bad FCS) before the crossing is
       cleared and reopened.
     - ``tb/unit/eth`` phase "core reset", passes. ``tests/cases/domain_resets.case``,
       passes. ``tests/cases/reset_alone_core.case``, passes
   * - DR-14
     - A USB reset lost a completion that had already left the queue.
     - medium
     - Completion reads do not remove the record. It leaves only on an acknowledgement
       with its sequence number.
     - ``tests/cases/usb_reset_completion.case``, passes
   * - DR-15
     - One request's bad remote address failed the other requests on the same port.
     - medium
     - A remote memory error fails only its own frame (STATUS frame), and only a missing
       or corrupt frame ends the epoch.
     - transport model, passes. ``tb/unit/eth`` phase "memory error", passes.
       ``tests/cases/remote_error.case``, passes
   * - DR-16
     - Four 8 + 4 requests offer messages to port 0 when RESET_HOLD holds port 0, or
       only its transmit or receive domain. With the separate domain resets a port in
       reset took no message, so all four engines kept their aborted requests for the
       whole hold, and two host requests posted during it waited for the release (the
       case of DR-6 again).
     - medium
     - The transmit buffer and the transport run on the core reset, so they take whole
       messages while the port or either of its domains is in reset and confirm each
       with link down.
     - ``tests/cases/review_hold_streaming_tx.case``, failed first, passes.
       ``tb/unit/eth`` messages taken during resets, passes
   * - DR-17
     - An unloaded 16-beat write saw ``mem_req_ready`` fall twice, in the arbiter's
       grant cycle and the bridge's header cycle, because the arbiter's subsystem input
       was a two-entry skid buffer. At 7 entries per read and 9 per write the split host
       request needs 6,842 trace entries, which fits 8,192 but not with a quarter in
       reserve.
     - medium
     - The arbiter's subsystem input holds four beats with a registered ready, so ready
       stays high through an unloaded burst and a burst costs 5 entries.
     - ``tb/unit/sdram`` unloaded-burst check, failed on the two-entry buffer, passes.
       ``tests/cases/trace_depth_host.case`` (3,862 entries), passes
   * - DR-18
     - After a core reset the boundary takes four beats (two in each arbiter edge
       buffer) while the SDRAM crossing is still closed, where the boundary table says
       two.
     - low
     - The boundary table gives what the buffers take.
     - ``tests/cases/reset_alone_core.case`` with the reset checker, passes
   * - DR-19
     - The boundary table for a transmit or receive reset said the landing goes on, so
       ``mem_req_valid[p]`` could be 1. The landing is not at the subsystem boundary,
       and ``mem_req_valid`` is per channel.
     - low
     - The table says that the subsystem's own memory traffic goes on.
     - ``tests/cases/reset_alone_port0_tx.case`` and the other domain cases, pass
   * - DR-20
     - The SDRAM budget gave write data and DQM the command setup slack, as if they were
       in the clock pin's bank. ``sdrama_clk`` is in bank 7 with ``dq[7:31]`` in bank 6,
       and ``sdramb_clk`` in bank 2 with ``dq[9:31]`` in bank 3. With 0.5 ns of assumed
       skew across banks the write data setup slack is 0.27 ns.
     - low
     - Not fixed. The budget's figures are assumed, and the thin write setup stands in
       the known issues until the board's figures are known.
     - ``runs/sdram-interface-budget.md``, listed as a known issue
   * - DR-21
     - The resources table still showed 8 block RAMs for the SDRAM units and 151 in
       all, without the hub's edge buffers, while synthesis gives 159.
     - low
     - The table takes its figures from the four-seed route and the unit records.
     - ``runs/pnr-closure.md``, passes
   * - DR-22
     - Every route since the engine enables were put on global buffers left them
       unrouted. nextpnr 0.11.1 gave the eight clocks networks 0 to 7, the only ones that
       reach fabric inputs, and skipped the four engine buffers without a message, so
       13,242 enable inputs were unconnected and timed at zero delay.
     - high
     - The six clocks that reach only clock pins have buffers of their own whose names
       sort first, so nextpnr serves them last. ``flow/check_routing.py`` fails a route
       with an unrouted net or a buffer without a network.
     - ``make signoff-test`` cases globals_ordered (passes) and globals_unordered
       (fails as it must). t6 seed 1 fails the check, and all four seeds of t7 and of t8
       pass it (``runs/pnr-closure.md``)
   * - MC-1
     - A peer request admits both messages and completes before either is confirmed.
     - high
     - Completion waits for the message count as well as the write count.
     - lifecycle model, passes. ``tb/unit/subsys`` case "model counterexamples" (engine
       model), passes
   * - MC-2
     - The link drops while a read is open. The request aborts and completes with the
       read outstanding, so the return reaches a freed engine.
     - high
     - An aborted request still waits for its read count to reach zero (DR-11).
     - lifecycle model, passes. ``tb/unit/subsys`` case "read error with reads still
       outstanding" (engine model), passes for an abort by a memory error.
       ``tests/cases/link_loss_held_read.case``, passes
   * - MC-3
     - A channel is reset with a read open. The bridge answers it with ``err``, and the
       old response, already in the crossing, then arrives and counts the read twice.
     - high
     - The bridge drops any response of an older generation before its tag is decoded.
     - lifecycle model, passes. ``tb/unit/sdram`` phase of 28 channel resets timed
       against the read crossing, passes. ``tests/cases/reset_after_read.case``, passes
   * - MC-4
     - A read returns with ``err`` and the request completes at once, but the engine has
       not yet seen the abort and starts a write that belongs to no request.
     - high
     - Completion after an abort waits for the engine to report idle.
     - lifecycle model, passes. ``tb/unit/subsys`` case "model counterexamples" (engine
       model), passes
   * - MC-5
     - Both messages of a peer request are delivered and the link drops before the
       completion is written. The request completes with success although its port went
       down while it ran.
     - medium
     - The LINK_DOWN latch follows the level of ``link_up`` and wins over a completion
       in the same cycle.
     - lifecycle model, passes. ``tb/unit/subsys`` case "model counterexamples" (engine
       model), passes
   * - MC-6
     - Frames 0 and 1 land on different channels and 1 is answered first. Acknowledging
       the highest landed frame retires message 0 before it is written.
     - high
     - Acknowledge the landed prefix only (DR-4).
     - transport model, passes. ``tests/cases/busy_idle_channel.case``, passes
   * - MC-7
     - Message 0 times out and the transmitter sends SYNC, but frame 0 lands first. A
       receiver that keeps its numbers on SYNC then NACKs 1 for the next frame 0, and
       the NACK acknowledges a frame that never landed.
     - high
     - Taking a SYNC restarts the expected number and the prefix at 0.
     - transport model, passes. ``tests/cases/port_resync.case``, passes
   * - MC-8
     - Frame 0's write is still open when a SYNC is taken, and the new frame 0 finds its
       landing slot still waiting for the old response.
     - high
     - A SYNC is taken only when no landed frame waits for a write response.
     - transport model, passes. ``tb/unit/eth`` phase "late write response", passes
   * - MC-9
     - Frame 0 gets a memory error and its STATUS frame is lost. The next ACK covers
       frame 0 and message 0 is reported delivered.
     - high
     - ACK and NACK carry the count of failed landings, and a shortfall fails every
       newly covered message.
     - transport model, passes. ``tb/unit/eth`` phase "lost STATUS frame", passes
   * - MC-10
     - Frame 1 is lost while frame 0's write is still open, and an immediate NACK 1
       acknowledges frame 0 before it is written.
     - high
     - NACK n is sent only when every frame before n has its write responses.
     - transport model, passes. ``tests/cases/nack_behind_held_write.case``, passes
   * - MC-11
     - Three frames fill the window and all fail through STATUS, then the peer port is
       reset before its ACK. No message is open, so a timer that runs only for open
       messages never fires and the next message waits forever.
     - medium
     - The timer runs while any sequence number is unacknowledged.
     - transport model, passes. ``tests/cases/status_window_reset.case``, passes
   * - MC-12
     - Two writes of one request are answered on both channels in one cycle. With one
       shared decrement the count stays at 1 and the request never completes.
     - high
     - Each count takes the sum of all its events in a cycle.
     - completion model, passes. ``tb/unit/subsys`` case "write responses out of order
       between channels" (engine model), passes
   * - MC-13
     - A response and a new write of one engine arrive in the same cycle and the
       response wins the update, so the increment is lost and the count later wraps.
     - high
     - No event has priority over another in the count update.
     - completion model, passes. ``tb/unit/subsys`` case "model counterexamples" (engine
       model), passes
   * - MC-14
     - The last write starts in the cycle of the last-lane pulse. The flag reaches the
       count register a cycle before the increment and the check sees zero writes with
       every lane sent.
     - high
     - The done pulse passes the same event register as the start of the last burst.
     - completion model, passes. ``tb/unit/subsys`` case "model counterexamples" (engine
       model), passes
   * - MC-15
     - Message 0 times out and the ports resync to epoch 1, message 1 times out as frame
       0 of epoch 1, and two link losses bring the epoch round to 1 again while the old
       frame is still queued. It lands as frame 0 of the new epoch and its STATUS names
       a number that was never sent.
     - medium
     - Going down and a port reset drop every frame queued for transmit and every frame
       held in the receive buffer, and the epoch is 8 bits.
     - transport model, passes. ``tests/cases/link_loss_queued.case``, failed first
       (frames queued in the receive ring landed in the old epoch after the rejoin),
       passes since a link loss also drops the receive sequence state
