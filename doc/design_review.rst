==================================
Gudgeon design review
==================================

The plan was reviewed before any design work against the requirements alone, by working
concrete cases through it until it broke. Each row below is a fault that was shown with
a failing case, with the fix that is now in the design. Rows DR-1 to DR-10 come from
that review of the plan. Rows DR-11 to DR-15 are cases that still held for the plan and
are fixed in the design. Rows DR-16 to DR-21 come from the same kind of review of the
changes made for timing closure (the hub edge buffers, the SDRAM controller pipeline and
pin registers, the separate transmit and receive resets and the memory wrapper's
collision option). Row DR-22 was found by reading the global network assignment of a
routed design. Rows DR-23 to DR-40 come from the floorplan measurements, the interface
budgets, the trace and netlist checks, a review of the interface document made from the
documents alone, and the rate and margin work for the first release. Rows DR-41 and DR-42
were known issues of release 1.1 (the PHY's speed and duplex, and the MDIO input of the
slow-pin budget). Rows DR-43 and DR-44 are cases of the USB command framing and of
replies across a core reset, worked through the interface document and fixed in the
bridge. Row DR-45 was found by reading the placements of the routed seeds of
release 1.1. Rows DR-46 to DR-49 come from a review of the changes after release 1.1
(the give-up on a silent peer, the in-band speed and duplex, the USB command timeout,
the readout of every record that ran and the SDRAM command path), made by working cases
through the documents, the transport model and the RTL, and all four fixes are made. Rows
CS-1 to CS-10 come from a review of the per-strip checksum's definition and its
integration, made before any of its RTL, and CS-11 from the first top-level runs with
it. Rows MC-1 to MC-18 are the
counterexamples of the model checks (``runs/model-check.md``), each the shortest
sequence of events that breaks one rule when the rule is left out. MC-1 to MC-5 are
lifecycle plants 1 to 5, MC-6 to MC-11 transport plants 1 to 6, MC-12 to MC-14
completion plants 1 to 3 and MC-15 to MC-18 transport plants 7 to 10.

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
     - The budget takes every pin in its own bank, reads too, with 0.3 ns of assumed
       skew between banks, and the pin clock moved to FPHASE 6, the phase with the
       largest worst slack (0.30 ns on read setup of the other bank, 0.27 ns at FPHASE 5).
     - ``flow/check_budget.py`` in ``make pins-check``, which fails on the FPHASE 5
       budget, passes (``runs/sdram-budget-check.md``)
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
   * - DR-23
     - The engine placed beside the full top block RAM row (52 of 52 sites) strings its
       partial-parity RAMs along it. On seed 1 of dccf3f4 seven RAMs of engine 2 sit 26
       to 82 tiles from its array, and every seed has one or two such engines.
     - medium
     - ``constraints/engine_rams.py`` binds each engine's sixteen RAMs to sites beside
       its array before placement (nextpnr 0.11.1 ignores UGROUP and REGION in an LPF).
       ``flow/floorplan_report.py`` measures every seed and fails a RAM beyond 12 tiles.
     - ``runs/floorplan.md``: placements of seeds 1 to 4 with the sites bound keep every
       RAM within 8 tiles. ``make signoff-test`` floorplan cases, seven planted faults
       caught. Release 1.0 route (``runs/release-1.0.md``): every RAM within 8 tiles
       and every accumulate loop at +6.875 ns or more on the four routed seeds.
       Release 1.1 route (``runs/release-1.1.md``): 5 to 7 RAMs of engine 3 at 14 to
       17 tiles on each routed seed, over the limit; with its sites moved to row 82,
       every RAM within 9 tiles on seeds 1 and 3 (``runs/pnr-engine3-sites.md``)
   * - DR-24
     - The FT232H interface in fabric flops misses the FT232H's setup on RD#, WR#, OE#
       and data by about 2.3 ns (placement of dccf3f4), and its inputs need a hold time
       that no fabric wire gives.
     - high
     - Every USB pin is registered in its I/O cell, the inputs behind a DELAYG in
       SCLK_ZEROHOLD with its tap count given. TXE# is delayed but stays in the fabric.
     - ``runs/usb-interface-budget.md``. ``make pack`` I/O register check of the USB
       pins, which fails on the packed netlist of dccf3f4 (29 failures)
   * - DR-25
     - The RGMII receive DELAYGs were packed with 0 taps, because nextpnr takes
       DEL_VALUE over DEL_MODE and Yosys writes its default of 0. Hold at the IDDRX1F is
       then -1.73 ns on port 0.
     - high
     - ``gdg_eth_io`` gives the SCLK_CENTERED tap count (39) as DEL_VALUE.
     - ``runs/rgmii-interface-budget.md``. ``make pack`` I/O check of the receive
       delays, which fails on the packed netlist of fc0c6e5 (10 inputs with 0 taps)
   * - DR-26
     - The placer put port 1's receive clock buffer on the bottom edge, with about
       6.8 ns of fabric routing between the pin and the clock network, which no delay
       mode compensates.
     - high
     - Both receive clock buffers are held to top-edge sites beside their pins by a
       BEL attribute (``gdg_global_buffer`` SITE).
     - ``runs/rgmii-interface-budget.md`` (placement of 24d9d76). ``make pack`` check of
       the buffer sites, which fails on the packed netlist of fc0c6e5
   * - DR-27
     - Both cables are pulled with a full 15-frame window open on each port and engine
       traffic queued. Each port confirms up to 24 messages in 25 cycles and the
       four-entry confirmation queue of the trace overflows, so the capture is refused.
     - high
     - The message confirmation queues hold 32 entries each, in distributed RAM, from
       the bound derived in the specification's Trace section.
     - ``make replay-ci`` capture cable_port0 and ``make replay`` captures cable_port1
       and cable_both, each replayed cycle for cycle. cable_both is refused with
       overflow on the trace of dccf3f4
   * - DR-28
     - A capture taken with ECC_INJECT armed cannot be replayed, because the arm's core
       cycle depends on the USB crossing and is not in the trace.
     - medium
     - The trace records each arm as an entry with its value and core cycle, and the
       replay drives it in that cycle and checks ECC_CORRECTED and the status.
     - ``make replay-ci`` captures ecc_single and ecc_double, and failing cases
       no_inject_single, no_inject_double and early_inject. A one-cycle late move of
       the arm is not caught (known issue)
   * - DR-29
     - A variable assigned only in its reset branch (TX_ER) elaborates to an undefined
       bit under read_slang, and synthesis folds it into a constant at an output pin, so
       the netlist and the RTL disagree without a message.
     - high
     - ``flow/check_undefined.py`` runs on every synthesis, on the elaborated and the
       mapped netlists, and fails an undefined bit that reaches a flop, a memory, an I/O
       cell or an output. The 97 named nets with undefined bits were classified and
       none is dropped logic.
     - ``runs/netlist-audit.md``. Self-test of five small modules in every ``make
       synth`` (the TX_ER pattern fails). The full design with the pattern put back
       fails at both TX_CTL cells
   * - DR-30
     - A capture of the netlist simulation was replayed on the RTL only by hand, so a
       release could lose it.
     - low
     - ``make netlist`` takes the capture from the netlist simulation and replays it on
       the RTL, and fails unless the replay passes.
     - ``runs/netlist-smoke.md``. The one run of the step was stopped while it took the
       capture, so it has no result yet
   * - DR-31
     - Reading only the interface document and the specification, a verification
       engineer finds 120 questions they leave open: requests that meet on one
       resource, each reset, errors and out-of-range values.
     - medium
     - Every outcome is stated in the interface document or the specification, or that
       the order is free, with a check where none existed.
     - ``runs/interface-review.md`` part 3, one row per question. Boundary checker in
       every top-level case, cases silent_peer, queued_across_resets, ecc_inject_rearm,
       register_fields and reset_keeps_memory, and new register, bridge, trace,
       transport and subsystem unit checks
   * - DR-32
     - A read at 0x0041 or 0x0046 returns a completion record word, while every other
       address that is not in the register map reads 0.
     - low
     - CPL_HEAD is decoded only at aligned addresses.
     - ``tb/unit/usb`` regs unaligned checks (fail on the old decode), case
       register_fields
   * - DR-33
     - The specification said both that a link loss confirms every open message with
       link down and that a message still in the transmit buffer is sent after the SYNC
       exchange, so a request that had ended could still land data at the peer.
     - medium
     - A message is confirmed with link down only as it is discarded, and no frame is
       started for it after its confirmation. The specification's Link and rejoin
       section is corrected.
     - Case link_loss_queued, which checks that no frame queued before a link loss is
       sent after it
   * - DR-34
     - A peer whose PHY keeps the link up but that never answers SYNC holds its port's
       requests without limit, so they never complete.
     - medium
     - The transmitter gives up on a peer that has not answered its SYNC 500 us
       (PEER_TIMEOUT_US) after the exchange started. The port then shows ``link_up`` 0
       and PORT_STATUS[7] 1, so its requests end with LINK_DOWN and its messages are
       confirmed with link down as they are discarded, while SYNC goes on every 20 us.
       A SYNC_ACK of the epoch rejoins. A live peer answers within 171.68 us
       (specification, Transport rules), and a peer that stops acknowledging has every
       message confirmed within 701 us.
     - transport model with a silent peer and plants 8 and 9 (MC-16, MC-17), passes
       (plant 9 is equivalent since DR-48).
       ``tb/unit/eth`` transport testbench, silent peer checks, passes. Case
       silent_peer, which clears the enable before the give-up, passes. Cases
       silent_peer_giveup, silent_peer_mid_request, silent_peer_late_ack and
       silent_peer_rejoin, planned
   * - DR-35
     - The peer model sent without the 15-frame window, so the rate runs could not show
       that the window never limits the line rate.
     - low
     - The peer keeps to the window, and every rate case fails if an ACK comes later
       than the window's time (120.38 us for 1,024-byte frames).
     - ``make -C tb/top full-seeds``: the three rate cases on three seeds, largest ACK
       delay 14.57 us (``runs/rates.md``). Seen to fail with the window's time set to
       10 us
   * - DR-36
     - The worst sdram_clk path of three seeds of t8 (0.492 ns on the committed seed)
       was the 13-bit open-row compare, mapped as a chain of six LUTs.
     - low
     - The compare takes two registered steps, which is safe because no burst starts
       within two cycles of a pop or one of an ACTIVE.
     - Assertions in ``gdg_sdram_ctrl`` on the compare's age, ``make -C tb/unit/sdram
       stale-compare`` (a one-cycle staler compare fails). Release 1.0 route: the
       compare is no longer the worst sdram_clk path, which has +0.349 to +0.908 ns on
       the four routed seeds, a command FIFO path at the worst (``runs/release-1.0.md``)
   * - DR-37
     - The worst core_clk path of every seed of t8 ran from a port's transmit buffer
       through ``msg_ready`` into the trace's probe compare.
     - low
     - Every boundary input of the trace is registered before the compare, and the cycle
       counter starts at -1 so stamps keep their meaning.
     - The CI replay captures, the cable pulls and one recovery batch replay exactly,
       and the ``tb/unit/usb`` trace checks pass, and the release's whole replay set
       (801 patterns). Release 1.0 route: the worst core_clk path has +4.795 to
       +5.089 ns, in the Ethernet transport (``runs/release-1.0.md``)
   * - DR-38
     - TXE# reached the USB bus enable in the cycle it decided, through the write
       state's exit, and the path to the data bus's tristate registers missed by
       0.51 ns in a placement estimate (USB interface budget).
     - medium
     - The write state leaves the bus driven, and IDLE releases it in a cycle of its
       own, one cycle per write burst.
     - ``tb/unit/usb/check_txe_cone.py`` (the enable's fan-in up to the first flop has no
       TXE#), which fails on the old exit planted back; the bridge bench and the 44 CI
       cases pass. Release 1.0 route, seed 4: TXE# reaches 39 endpoints and no
       tristate register, with 2.21 ns of setup at the worst (``flow/pin_paths.py``,
       USB interface budget)
   * - DR-39
     - Router1 stalls on some seeds of the whole design with most arcs still to route,
       and a stalled seed held a core for hours without a result.
     - low
     - ``flow/pnr.sh`` stops a seed whose count of arcs left in router1's queue fell by
       less than 2 % over the last 50,000 iterations while above 5,000, and one still
       routing after 14,400 s. The seed report lists it as stopped, and the sign-off
       target needs the committed seed and one other of four.
     - ``flow/test_signoff_checks.sh``: router lines of two real routes go on through
       their slow stretches, a typed plateau and the limit stop, and an unparsed router
       line fails. Replayed on the seven router logs of release 1.1 and the engine 3
       route, the rule stops none of the five seeds that finished
       (``runs/router-stop-rule.md``)
   * - DR-40
     - The release of port 0's transmit crossing reset (``framer_rst`` ORed with the
       transmit reset) crosses the device through two LUTs into the synchronizer, and
       arrives 8.721 and 8.122 ns after core_clk on seeds 5 and 6 of the release route,
       over its one-period bound of 8 ns.
     - medium
     - Every asynchronous FIFO now synchronizes each reset input on its own in both
       domains and ORs behind the synchronizers, and the transmit, receive and USB
       reply crossings take a registered copy of their combined reset, so one flop
       drives each reset synchronizer with no logic between.
     - ``flow/check_fifo_resets.py`` on the synthesized netlist in CI: 12 failures on
       the release 1.0 RTL, 0 after, and its self-test fails a planted OR
       (``runs/fifo-reset-inputs.md``). ``flow/check_crossings.py`` on release 1.0:
       fails on seeds 5 and 6, passes on seeds 2 and 4 (7.973 and 7.854 ns). Release
       1.1 route (``runs/release-1.1.md``): 1.309 to 1.855 ns on the three routed seeds
   * - DR-41
     - The PHY links at 100 Mb/s full duplex and reports 1011 between frames. The link
       monitor read RXD[0] alone, so ``link_up`` rose and the MAC sent gigabit frames
       into a PHY that does not take them, and the port's messages could only fail by
       the acknowledgement time-out. Half duplex and 10 Mb/s did the same, and at 10
       Mb/s the 2.5 MHz RXC toggled the watched counter bit only every 3.2 us, so the
       clock also counted as lost.
     - medium
     - The monitor takes the whole status nibble between frames and gives link only for
       link, 1000 Mb/s and full duplex, decided from one receive sample. Any other
       status is a link loss (LINK_DOWN, rejoin through SYNC). The core watches bit 2 of
       the receive counter, which toggles every 1.6 us at 2.5 MHz. PORT_STATUS[6:3] show
       the status.
     - ``tb/unit/eth`` link bench (every speed code, half duplex, one-cycle statuses,
       frames and false carrier, 2.5 and 25 MHz clocks, nibble frames, status reset),
       222 checks pass. With the old RXD[0] rule planted back 9 checks fail, and 3 with
       the old counter bit (``runs/eth-link-status.md``).
       ``tests/cases/register_fields.case`` reads 1101 in
       PORT_STATUS[6:3], passes. Top-level cases for each speed and duplex: planned
   * - DR-42
     - The PHY switches MDIO while a PORT_STATUS read is taken. The pin went straight
       into the read data flop, which can go metastable, and only software timing kept
       the read away from the edge.
     - low
     - Each MDIO pin passes ``gdg_sync2`` on ``core_clk`` before PORT_STATUS[2], which
       is listed in the crossing table and in ``flow/check_crossings.py``, and the pin
       is no longer an interface path on ``core_clk``.
     - ``tb/unit/usb`` register bench: a pin change is seen by a read three edges
       later and not two, passes, and fails with the synchronizer removed or cut to one
       flop. ``flow/test_signoff_checks.sh`` case crossing_mdio_flop fails a small
       routed design whose MDIO pin is taken by a plain flop. Not yet checked on a
       routed whole device
   * - DR-43
     - The host program stops after 0x01 0x08, a WRITE cut after its address. The
       decoder has no timeout, so it takes the host's next command byte and the two
       after it as the data of the WRITE and writes them to SCRATCH, and every later
       command is read out of step. The 0x00 filler of the old recovery completed a cut
       command with zeros instead, so a cut CPL_ACK acknowledged record 0 and a cut
       RESET_HOLD released every held reset.
     - medium
     - A command whose next byte does not come within CMD_TIMEOUT_US (1,000 us, four
       times the longest gap of one USB write, specification, USB command timeout) is
       dropped and counted in CMD_DROPPED. The timer runs only while the decoder waits
       for a byte of the command. The host waits 2 ms, drains and reads ID.
     - ``tb/unit/usb`` bridge cases "WRITE cut in its data", "WRITE_BURST cut after two
       words", "POST cut after ten words", "READ_BURST cut in its count", "WRITE with a
       gap just under the timeout", "WRITE_BURST held by the register bus for 1.5 ms"
       and the CORE_RESET case below, and the register case "CMD_DROPPED", pass, and
       each fails with its rule undone (``make -C tb/unit/usb plant``). Host library
       test of the recovery, passes. Top-level cases pass: ``usb_cut_command`` (CI, a
       WRITE cut after its address, a READ_BURST in its address and a WRITE_BURST in
       its third word, each dropped, counted and followed by a READ answered right)
       and ``usb_gap_under_timeout`` (full set, 16 gaps of 998.777 us at the pins in
       every field of four commands and a POST with its second packet 250 us late, all
       executed with CMD_DROPPED at 0). With no timeout, a timeout of 1,001 ticks, no
       count or a count cleared by a core reset only, ``usb_cut_command`` fails, and
       with a timeout of 500 or 999 ticks ``usb_gap_under_timeout`` fails
       (``runs/tb-usb-framing.md``). A WRITE sent in two pieces 100 us apart is still
       dropped when the host takes no reply byte for 1.5 ms, because the bridge reads
       nothing while it holds a reply byte for the FT232H. That run fails and is kept
       in the same record only
   * - DR-44
     - The host sends a READ_BURST of 8 words and CORE_RESET in one write while its
       reads lag. The burst is done once its last byte enters the 16-byte reply
       crossing, CORE_RESET is taken at once, and the core reset clears the crossing,
       so up to 17 reply bytes are lost and the host waits for bytes that never come.
     - medium
     - CORE_RESET starts the core reset only once the core side of the reply crossing
       counts it empty. The FIFO interface runs on the USB reset alone, so the byte it
       holds still goes out.
     - ``tb/unit/usb`` bridge case "every reply byte delivered across CORE_RESET", with
       the host not reading for 1.5 ms, passes, and failed with the wait removed (36 of
       38 reply bytes) before the DR-50 fix. Since that fix the interface drains the
       crossing faster and that case no longer sees the wait removed, and the case
       "CORE_RESET behind a held reply", with 3 reply bytes left in the crossing behind
       a held TXE#, catches it instead (run record "USB FIFO interface keeps a refused
       reply byte"). Top-level case ``usb_core_reset_replies`` (CI) passes: CORE_RESET
       behind three READs with TXE# held for 40 us, and behind an 8-word READ_BURST with
       TXE# held after 10 reply bytes until released. All 35 and 38 reply bytes arrive
       in order, the core reset starts 0.42 and 0.83 us after the release with every
       earlier reply byte at the host, and the READs behind it see the reset values. It
       fails with the wait removed (none of the 15 bytes before the reset arrive, and
       the reset starts 39 us before the release), with no reset and with a 60-cycle
       pulse (``runs/tb-usb-framing.md``)
   * - DR-45
     - Channel A's command FIFO RAMs were placed beside its arbiter in the hub, 40 to 60
       columns right of its controller, and the enable of its write-beat registers
       crossed that distance after four LUT levels. It was the worst sdram_clk path on
       four of five routed seeds, at +0.350 ns on the thinnest, under the +1.0 ns bar.
       The FIFO's read flag, a subtraction and compare before the RAM load, had +0.792
       ns on channel B.
     - medium
     - ``constraints/sdram_rams.py`` binds each channel's command RAMs to row 46 on its
       own side (A at X 40 to 46, B at X 111 to 118), since binding A alone moved B's
       RAMs away from its pins. The write-beat enable is one LUT from flops that mirror
       the sequencer (``write_column``, ``beat_first``), and the read flag compares the
       write pointer with two registered read pointers. No port or latency changes.
     - Assertions on both flags and on the read flag, ``make -C tb/unit/sdram
       flag-steps`` (a broken copy of each fails). Out of context, the channel's
       sdram_clk rose from 177.2 and 180.2 MHz to 185.5 and 181.8 MHz on seeds 1 and 2.
       Placed only, seed 1, A bound: channel A's command paths left the worst list
       (-2.543 ns estimate before) and B's pop took the worst place at -1.613 ns
       (``runs/sdram-command-path.md``). Both bound: not placed or routed yet
   * - DR-46
     - The transmitter sweeps its window after an ACK, and in the first cycle of the
       sweep ``link_up`` is 0 for one cycle, as after an in-band status that the core
       samples once (DR-47). ``go_down`` waits for the end of the sweep, but by then the
       link is back, so the loss is never acted on. In that same cycle the receiver
       falls to RX_UNSYNCED and the subsystem latches LINK_DOWN on the port's running
       requests. The transmitter stays synced with its window open, the port's messages
       are delivered for requests that end with LINK_DOWN, and the peer's WRITE frames
       are dropped until its acknowledgement timeout fails its open messages 200 us
       later. A one-cycle loss in the cycle of a ``write_done`` is lost in the same way.
     - medium
     - The transport latches a loss of ``link_usable`` in a flop of its own
       (``link_lost``) and goes down from the latch, which is cleared when ``go_down`` is
       taken or the transmitter is down. A loss that meets a sweep or a ``write_done``
       then waits for it instead of vanishing, no WRITE starts while the loss is held,
       and the receiver, the subsystem and the transmitter all see the same loss. The
       specification (Link and rejoin) says that any loss of the link, however short,
       takes the transmitter down once its sweep ends.
     - ``make -C tb/unit/eth transport``, checks "sweep loss" (three WRITEs, the ACK of
       frame 0, ``link_up`` at 0 in the first cycle of its sweep: the first message
       delivered, the other two confirmed with link down, the receiver waiting for a
       SYNC and a SYNC in the next epoch) and "write_done loss" (the message confirmed
       with link down and a SYNC in the next epoch). The bench passes with 82 checks.
       On the transport before the fix it failed 5 of these checks (only the first
       message confirmed, no SYNC and the transmitter still synced after the sweep, no
       confirmation and no SYNC after the ``write_done``). Top-level cases
       link_loss_peer, port_resync and link_speed_100 pass with the change. The port
       out of context (``make -C tb/unit/eth ooc``, default seed) reaches 78.43 MHz on
       core_clk against 67 MHz with both fixes, at 2,403 LUT4 and 1,536 flip-flops
   * - DR-47
     - At 1000 Mb/s the PHY sends 1011 for one receive cycle between frames. The
       specification says that such a status is taken whole and takes the port down,
       but the monitor's usable bit is low for 8 ns and ``core_clk`` samples it every
       20 ns, so whether the port goes down is left to the phase of the two clocks.
       PORT_STATUS[6:3] may never show the status either. At 10 and 100 Mb/s a new status
       passes four receive-clock registers (the pin sample, the DDR register,
       ``rx_data`` and the monitor) before the synchronizer, up to 1.66 us (83 core
       cycles) at 2.5 MHz and 220 ns (11 cycles) at 25 MHz, while the interface document
       gives five core cycles for every speed.
     - low
     - The monitor holds every status it takes, nibble and usable bit, for at least three
       receive cycles (24 ns at 125 MHz, a whole core cycle with 2 ns to spare), and a
       status that arrives during a hold is taken at its end if it is still the last one
       between frames. Every status then reaches the core, and a single cycle of any
       status but 1101 takes the port down. The specification derives the delay from the
       pins (four receive cycles and three core cycles to PORT_STATUS, four core cycles to
       ``link_up``), and the interface document gives it for each speed: 92, 220 and
       1,660 ns to the fields and 112, 240 and 1,680 ns to ``link_up`` at 1000, 100 and
       10 Mb/s.
     - ``tb/unit/eth`` link bench (238 checks pass, seed 1). With the receive clock
       0.075 % fast, a status of one or two receive cycles takes ``link_up`` to 0 and
       shows in the fields in 100 of 100 trials each, no status is held for less than
       three receive cycles, and a status inside a hold or a frame is taken at the end of
       the hold. The bench measures 46.3 to 65.8, 150.4 to 169.8 and 1,321.4 to 1,340.7
       ns to the fields and 20 ns more to ``link_up`` over 40 changes at each speed, inside
       the bounds. It drives RXD a quarter cycle before the sampling edge and has no
       metastability, so the bounds themselves are not reached. The monitor without the
       hold fails 8 checks (37 and 82 of 100 trials reach the core for one and two cycles).
       Top-level cases link_speed_100, link_speed_10, link_half_duplex, register_fields,
       mdio_status, link_loss_peer, port_resync and clock_loss_port0 pass. Port out of
       context (``make -C tb/unit/eth ooc``): receive clock 196.19 MHz on the default seed
       and 186.50 MHz on seed 2, against 179.95 and 190.66 MHz before, never through the
       monitor (``runs/eth-status-hold.md``)
   * - DR-48
     - The transport model lets a port rejoin only once the peer has no landing open and
       no STATUS queued, which the model record takes from the 1 ms rejoin. A rejoin
       after an in-band status change, a PORT_CONTROL enable write or a RESET_PULSE has
       no such wait, so the old-epoch STATUS that the model first found is kept out by
       the 8-bit epoch alone. The record assumes that 256 resyncs cannot fit in the
       microseconds that a STATUS spends at the peer, but the peer drops every SYNC
       while its landing is open (rule 8), so the resyncs have the whole landing, up to
       72 us. For example, the write of frame 0 of epoch e fails in the peer's memory 60 us
       after the frame arrived, on a loaded channel. Meanwhile software writes PORT_CONTROL enable 0 and 1
       256 times in one WRITE_BURST of 512 words (about 51 us at the bridge's byte
       rate), and each pair starts an exchange in a new epoch. The SYNC of epoch e + 256
       reaches the peer just after the STATUS of frame 0 is queued, the SYNC_ACK leaves
       first, and the STATUS then finds frame 0 of the new epoch open (a short parity
       message) and fails it with remote error although it lands.
     - low
     - On taking a SYNC the receiver drops the STATUS frames it still holds (Transport
       rules, rule 8). It counts them at the SYNC and pops them unsent from the head of
       the queue, one per cycle, so a STATUS of the new epoch queued behind them is
       kept. Every message of the old epoch has already been confirmed at the
       transmitter before its SYNC, so they carry nothing, and the result no longer
       depends on the epoch width. The transport model drops the STATUS on SYNC and has
       no rejoin guard any more, since only a lost receive clock has the 1 ms wait, and
       the model record says which rejoins have it.
     - ``make model``: transport model with the drop and no rejoin guard, 6,740,780
       states, no error, liveness proved. Transport plant 10 (no drop) stops with
       "STATUS outside the open window" (MC-18). ``make -C tb/unit/eth transport``,
       checks "SYNC drop" (three STATUS frames queued behind a busy framer, a SYNC of a
       new epoch, a failed landing in it: the SYNC_ACK first and only the new STATUS
       sent), passes. On the transport before the fix the check sent the 3 old STATUS
       frames. Top-level cases remote_error and status_window_reset pass with the change
   * - DR-49
     - The board is plugged in behind a USB 1.1 hub, so the FT232H runs at full speed.
       CMD_TIMEOUT_US is derived for a high-speed link only. At full speed a bulk packet
       holds 64 bytes and frames are 1 ms long, and periodic transfers may take 90 % of a
       frame (Universal Serial Bus Specification, Revision 2.0, sections 5.6.4 and
       5.7.4). With isochronous devices taking most of each frame and another bulk device
       sharing the rest, each 64-byte packet of a POST (777 bytes, 13 packets) goes in
       the next frame's bulk time, up to 1.1 ms after the one before. The decoder drops the POST at 999 to 1,000 us, counts
       it in CMD_DROPPED, and the host waits for a status byte that never comes.
     - low
     - The FT232H link of the host program reads the connection speed with
       ``libusb_get_device_speed`` on the device that libftdi opened and, for any speed
       but high speed (full, low or unknown), closes the device before any command is sent
       and stops with an error that names the speed and the timeout. The specification
       and the interface document say that the timeout holds at high speed only and that
       the host program refuses full speed. Keeping full speed would need a
       CMD_TIMEOUT_US of about 4.4 ms.
     - ``make -C host test`` passes, with the speed rule checked on its codes: high speed
       is taken and full, low and unknown speed are refused with their messages. A copy
       that accepts full speed fails that test. The link itself compiles against the
       libftdi1 1.5 and libusb 1.0.28 headers but is not built in CI and has not run
       with an FT232H, so the refusal on a real full-speed connection is not tested
   * - DR-50
     - A host sends a command in two pieces while it leaves reply bytes unread. The FIFO
       interface held a reply byte on the bus with WR# low for as long as TXE# was high,
       and read nothing meanwhile. The second piece therefore waited in the FT232H, and
       once the hold passed 1 ms the decoder dropped the command and counted it in
       CMD_DROPPED, although the host paused between the pieces for 100 us only. The
       interface document's bound of 250 us between the bytes of one host write held
       only while the host read.
     - low
     - Fixed after release 1.2. A reply byte that TXE# refuses while RXF# is low is kept,
       WR# is released and the interface reads, and the kept byte is presented again
       before any newer one once TXE# falls. The specification (USB command timeout) and
       the interface document (Inter-byte timeout) state it. The host program itself
       sends at most 128 READs (640 reply bytes) before it takes their replies, which
       the FT232H's 1 KB transmit buffer holds by a data sheet figure that was not
       checked, so it would not have met this
     - Top-level case usb_write_behind_held_reply (full set) holds TXE# from the third
       reply byte of a READ for 1.5 ms and sends a WRITE in two pieces 100 us apart. It
       failed on the RTL of release 1.2 (the WRITE dropped, CMD_DROPPED 1) and passes
       with the fix, as do the other USB cases. ``check_txe_cone.py`` still finds TXE#
       outside the bus enable's fan-in, and its plant now releases the bus in the new
       exit. Bridge unit bench cases "WRITE in pieces behind a held READ reply",
       "WRITE_BURST in pieces behind a held READ reply" and "POST in pieces behind a
       held READ reply" hold TXE# for 1.5 ms from a reply byte on while the command
       arrives in pieces 100 us apart. Each is done during the hold with CMD_DROPPED
       unchanged, and once TXE# falls every reply byte reaches the host once and in
       order, the refused one first. The cases with the host-byte crossing full,
       CORE_RESET behind a held reply, a USB reset with a byte set aside and two runs of
       random commands sent in pieces with TXE# at random also pass, with 138 refused
       bytes set aside on seed 1. On the FIFO interface before the fix 48 of these
       checks fail, and the planted faults keep-never, kept-byte-forgotten,
       newer-byte-first and kept-across-usb-reset are each caught (run record "USB FIFO
       interface keeps a refused reply byte"). Routed on the committed seed only: every
       bound met but core_clk at +2.712 ns, TXE# with 1.40 ns of setup on the assumed
       figures (0.48 ns less than the release), ``make netlist`` and ``make replay``
       pass
   * - DR-51
     - After the k register, the accept still drives the enables of about 45 flops of
       the completion queue (the header, the sequence registers, the write index and
       pause, the readout index) 2 to 3 LUT levels behind the completion check, and the
       header register's enable is the worst path of the subsystem alone (106.2 MHz)
       and within 0.33 ns of the worst core_clk endpoint on every routed seed of
       release 1.2.
     - low
     - Not changed in release 1.2, whose routed seeds meet the +3.0 ns bar. The header
       could load whenever the queue is not writing, word 1 could come from the sequence
       counter counted at the record's last word, and the write index could wrap to 0,
       which would leave only the header data, ``accepted_k``, ``writing`` and
       ``readout_valid`` behind the accept (66 flops instead of 110) at the same depth
     - A copy with these changes passed the subsystem testbench (3,606 checks) and an
       unbounded equivalence proof against the queue of 9ac6d09 at its ports (abc pdr),
       run outside the repository. Not routed, so its effect on the slack is not known
   * - CS-1
     - The completion unit was to read an engine's saved checksums while writing words 2
       to 33, but the engine's clock gate closes one cycle after the record is accepted,
       so a lone request would read stale states.
     - high
     - The gate enable takes a ``checksum_read`` term, the valid bit of the engine's
       readout index, from A+2 to A+33 (specification, Checksum state and readout).
     - ``tb/unit/subsys`` cases "checksum readout of lone requests" (k = 32, 13 and 1
       with nothing behind) and the back-to-back case, on both wrapper sets, pass, with
       the ``GDG_ASSERT`` check in ``ec_subsystem`` and the engine model's stopped-clock
       check. Leaving out the gate term fails 75 checks (``tb/unit/subsys/planted.sh``)
   * - CS-2
     - A record rejected at dispatch carries engine 0, so a readout for it would take
       engine 0's list RAM read port while that engine runs.
     - high
     - Only a record with ran = 1 reads states, from its own engine and whatever its
       status, and a record with ran = 0 reads no engine. Words 2 to 33 are kept only
       when the registered header has ran = 1 and SUCCESS, so every other record writes
       0. The status is left out of the readout start to keep it off the core_clk path
       through ``link_up`` (``runs/readout-decision.md``).
     - ``GDG_ASSERT`` in the completion queue: a readout starts exactly in the cycle
       after the accept of a record that ran, for its engine alone. The subsystem
       testbench checks the index registers in every cycle and every word of every
       record (a dispatch failure, ECC and memory errors while running, 19 readouts of
       records that failed among 92), 1,555 checks on each wrapper set, passes. A
       readout started one cycle late, a readout of successful records only and
       checksum words kept in a failed record are each caught (``planted.sh``). At the
       top level the records of requests that failed while running or at dispatch are
       compared with the model's zero words in the cases listed in
       ``runs/readout-decision.md``, pass. The subsystem testbench case "core reset at
       every cycle of a record write" asserts the core reset in every cycle from A - 1
       to A + 42 after the accept of a record that ran, and once after the host has read
       the record, for a record of a request that succeeded (with a stored record ahead
       of it) and one that ended with ECC_ERROR. The cut record is lost, or written whole
       when the reset comes in A + 38 or later, no word is written and no index register
       is valid from the reset on, and the next record has sequence 0, slot 0 and the
       model's checksums of its own request. With this case the testbench makes 3,606
       checks on each wrapper set and passes. Six planted reset faults (valid bits of
       the index registers and of the queue's readout, ``writing``, the sequence
       counter, the record slot and the record count kept through the reset) are each
       caught. Top-level case core_reset_checksum_readout, with core resets 12, 30 and
       37 cycles after the accept, passes, and fails on RTL copies whose index register
       or record write is kept through the reset (run record "Core reset during a
       checksum readout")
   * - CS-3
     - With k = 2 the restore read of the next source could meet the save of the same row
       in one cycle, and the wrapper returns the old word.
     - medium
     - The restore read waits until the cycle after lane 0 of the current source, and a
       lane 0 that needs the hold register waits for it to be valid.
     - gather unit testbench, passes: source switches with lane 0 taken 0, 1, 2, 3 and
       40 cycles after lane 255 at k = 1, 2, 3 and 32, all 32 rows read out after every
       request against a reference checked on the specification's examples, and the
       ``GDG_ASSERT`` checks on the restore. ``planted.sh`` catches a restore that takes
       the walk's read port and a gather that ignores the hold register
   * - CS-4
     - The state before the first lane of a request (source 0 of segment 0, and every
       segment at k = 1) was not given.
     - medium
     - The specification gives the previous state for every lane 0: 0 in segment 0, the
       hold register otherwise, the checksum register itself at k = 1. Every lane 255
       saves.
     - gather unit testbench, passes: an abort mid-strip in each segment and a reset
       mid-strip, each followed by a clean request whose rows are read out against the
       reference. ``planted.sh`` catches segment 0 not starting from zero and k = 1 taken
       as k >= 2. The top-level case abort_reuse compares the checksums of the request
       that follows an abort on the same engine with the model, passes
   * - CS-5
     - The zeroing of words for i >= k needs k after the engine is freed, when the next
       descriptor has already overwritten it.
     - medium
     - The request queue passes k with the claim, the completion unit holds it per engine
       and sends it with the record.
     - ``GDG_ASSERT`` in ``ec_subsystem`` on ``claim_k`` (equal to the k the load
       writes) and ``record_k`` (equal to the claimed k). The subsystem case "next claim
       of an engine during its readout" claims in A+2 and loads the next descriptor over
       the readout, passes. ``claim_k`` forced to 32, ``record_k`` from engine 0 and
       ``record_k`` of 0 are each caught (``planted.sh``)
   * - CS-6
     - The readout path ran from an engine's block RAM across the hub to the completion
       SRAM in one cycle.
     - medium
     - The index is registered at the engine and the data at the hub edge. A record takes
       37 cycles instead of 36, which moves no rate figure by more than 0.4 %.
     - The subsystem testbench checks the index register and the completion SRAM write
       in every cycle after an accept, and accepts 38 cycles apart, passes. Out of
       context at 67 MHz the four readout paths have 13.199, 12.852, 9.445 and 11.769 ns
       of slack (``runs/subsys-timing.md``, run 9). Release 1.1 route: on seeds 1 and
       3 every core_clk endpoint under 3 ns of slack (24 of them) is reached from the
       reset control into the completion queue, so the readout paths from the engines
       keep 3 ns or more. The worst (+1.148 ns) ends at the readout decision's
       ``checksum_end`` (``runs/release-1.1.md``). The decision now takes no status
       (CS-2), which removed 5 to 6 LUT levels from those endpoints in a placement
       without a route (``runs/readout-decision.md``). On the first candidate of release
       1.2 (671bd89) ``checksum_end`` still loaded ``record_k + 2`` at the accept and
       was the worst endpoint, +2.490 to +3.303 ns. The queue now takes k into
       ``accepted_k`` every cycle and loads ``checksum_end`` from it in A + 1, with an
       assertion on it and a planted bug that the subsystem testbench catches. On the
       four routed seeds of release 1.2 (5a2cc2a) core_clk has +3.068 to +4.037 ns, no
       endpoint of ``checksum_end`` or ``readout_index`` is within 4.0 ns of slack, and
       the nearest readout endpoint is ``readout_valid`` at +3.845 ns. The worst
       endpoints are the header register's enable at the accept and the completion
       unit's retire (release run record, core_clk)
   * - CS-7
     - That the list walk is idle during the readout was stated, not derived.
     - medium
     - The readout ends at A+33 and the next walk read comes at A+196 or later.
     - ``GDG_ASSERT`` in ``gdg_gather``: the gather unit testbench passes, and its
       ``+bad_readout=1`` (readout while lanes stream) and ``+bad_readout=2`` (readout in
       the ``load_start`` cycle) runs stop on the assertion
   * - CS-8
     - The cost trial that fits the 10 % bound had no abort handling or read-port
       arbitration and leaves 45 cells and 15 flip-flops.
     - medium
     - Measured on the first checksum RTL (6108b9d): 2,240 cells (7.0 %), 929
       flip-flops (1.0 %), 5 DP16KD, 122.25 MHz. The list RAM dropped its collision
       bypass, which pays for the checksum and hold registers, and the out-of-context
       check fails above 2,302 logic cells, 1,012 flip-flops or 5 DP16KD.
     - ``make -C tb/unit/gather ooc-gdg_gather``, passes (``runs/checksum-cost.md``).
       ``ooc-check-test`` on typed reports, passes, and each over-limit report fails
   * - CS-9
     - The detection table left out a second missed boundary burst, gave 2^-32 for every
       error pattern, and the polynomial was not the strongest of its form.
     - low
     - The table describes the folded sequence, and P became 0x00080087, which has
       distance 6 on it where 0x8000001B had 4, for three missed boundary bursts instead
       of two and the same 73 LUT4s.
     - model unit tests (72 checks, ``make -C model test``), passes. The distance, the
       three bursts and the swap value are checked there
   * - CS-10
     - The model tests had no published check values, since the function is our own.
     - low
     - Dense known answers come from a second implementation written from the definition
       alone (``tests/cases/checksum/known_answers.py``).
     - model unit tests, passes, and fails with a typed value changed by one bit
   * - CS-11
     - The top-level testbench and the replay required words 2 to 33 to be 0, so no
       top-level check would see a wrong checksum, and the replay never read a record
       past word 0.
     - medium
     - The model fills words 2 to 33, the testbench compares every word of every record
       with it, and the replay reads each record whole through ``cpl_word_index`` and
       compares it with the model's record and with the host's ``checksums`` line.
     - ``make sim`` 44 of 44 and ``make replay-ci`` on the checksum RTL, pass (192
       records: 139 SUCCESS with k from 1 to 32, 7 rejected at dispatch and 46 that
       failed while running). With the gather RTL alone (zeros in every record) all 139
       SUCCESS records and 6 of 9 replay pairs failed. The replay's bad cases catch a
       planted model word, a planted host word and a missing ``checksums`` line, and the
       scoreboard self-test catches 5 planted record faults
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
   * - MC-16
     - A message waits in the transmit ring while the port syncs with a peer that has
       gone silent for good. The give-up comes but the message is never discarded, so
       it is never confirmed.
     - high
     - While the peer is lost, every message in the ring is discarded and confirmed
       with link down, those waiting at the give-up first.
     - transport model, passes. ``tb/unit/eth`` transport testbench, "silent peer: ring
       discarded", passes. Case silent_peer_mid_request, planned
   * - MC-17
     - Message 0 times out and the port gives up while it syncs epoch 1. The write of
       frame 0 then fails at the peer, whose SYNC_ACK leaves ahead of the queued
       STATUS. After the rejoin the STATUS of epoch 0 arrives, and a transmitter that
       takes it would fail message 0 of epoch 1.
     - medium
     - The transmitter drops ACK, NACK and STATUS of any other epoch, after a give-up as
       everywhere else. Since the receiver drops its queued STATUS frames on SYNC
       (DR-48), no old STATUS follows the SYNC_ACK, and the compare is a second guard.
     - transport model, passes. Plant 9 is equivalent since the STATUS drop and is
       checked to run without error (``make model``). ``tb/unit/eth`` transport
       testbench, "rejoin: old-epoch ACK and STATUS confirm nothing", passes. Case
       silent_peer_late_ack, planned
   * - MC-18
     - Message 0 times out in epoch 0 while its frame's write is open at the peer, and
       two link losses bring the epoch round to 0 again. The write then fails, the peer
       takes the SYNC of the new epoch 0 and its SYNC_ACK leaves ahead of the queued
       STATUS, which reaches a transmitter synced in epoch 0 with nothing open.
     - medium
     - The receiver drops its queued STATUS frames when it takes a SYNC (DR-48).
     - transport model, passes. ``tb/unit/eth`` transport testbench, "SYNC drop",
       passes
