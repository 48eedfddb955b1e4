# gudgeon-ec

Pre-silicon prototype of an RDMA NIC's erasure-coding subsystem on an LFE5U-85F-8 in the CABGA381 package. Four GF(2^8) engines encode and recover 16 KB strips through scatter lists (up to 32 sources and 4 outputs per request), and each completion returns a 32-bit checksum of every source strip, computed in stream by the engine's gather unit. Around them sit two SDR SDRAM channels that stand in for host memory, two gigabit RGMII ports with our own remote-write transport, an FT232H USB FIFO bridge for the register bus and request posting, and a trace unit at the subsystem boundary.

The subsystem (`ec_subsystem`, in rtl/subsys and rtl/engine) is written as silicon RTL. Its memories and clock gates are instances of the wrappers in rtl/wrap, with a behavioral silicon model in rtl/wrap/behav and the prototype version in rtl/wrap/fpga. The prototype parts around it (rtl/proto, rtl/top) hold the clock crossings, I/O cells and PLLs. The bit-exact reference model is in model/, the Murphi models in formal/murphi, the testbenches in tb/ and their inputs in tests/cases.

The design is described in doc/specification.rst, its ports, registers and host commands in doc/interface.rst, and the review of the plan in doc/design_review.rst. Run records are in runs/.

## Build and test

The machine needs Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 13 and the Trellis database. `.ci/run` installs the Debian packages it needs (make, g++, python3) and runs the test command:

```
make test
```

That runs Verilator lint of the prototype and of the silicon subsystem, the reference model's unit tests, every unit testbench under tb/unit, the top-level testbench's CI cases (with the reset checker on every crossing and the boundary protocol checker), five trace captures through the host program with their replay on the subsystem alone and the replay's failing cases (among them a pulled cable with a full window and both ECC injections), Yosys synthesis of the whole design with the undefined-bit check and its self-test, nextpnr packing with the pin check and the I/O register check of every SDRAM and USB pin, the pin-plan, pin-table, clock-constraint and SDRAM budget checks, the sign-off checks against small routed designs with planted hold, crossing and floorplan faults, and the planted-fault runs of flow/mutations.tsv. `flow/ci.sh` runs these stages in five lanes side by side (the top-level cases and the replay on `JOBS` cores; lint, the model and the unit testbenches; synthesis, packing and the pin checks; the sign-off self-tests; the planted faults), logs each stage to build/ci and ends with a table of verdicts and times. From an empty build folder and an empty HOME, on a fresh clone of 320ffdb with nothing beside it, `.ci/run` took 398 s on this machine (15 cores). The top-level cases with the replay were the longest lane (331 s and 67 s), then synthesis with packing (291 s and 25 s) and the unit lane (lint 5 s, model 12 s, unit testbenches 219 s). Before the lanes, on 16eb7f8, the stages ran one after another and took 31 minutes 25 seconds here beside three routes, and 36 minutes 28 seconds in the CI run of that landing.

Longer runs are outside CI:

| Command | What it runs |
|---|---|
| `make release` | the release run (flow/release.sh): synthesis, then five seeds of `make pnr-seeds` (the committed seed 3 first, the three of flow/extra_seeds and seed 6; `RELEASE_SEEDS` sets others) beside the CI set, `make full`, `make rates`, `make coverage`, `make xcheck`, `make replay` and `make netlist`, each timed, with a summary in build/release whose verdict passes when every step passed, every figure is present, four or more seeds are reported, and the committed seed and one other meet every clock with hold, every net and every crossing bit, with the committed seed's partial-parity RAMs within 12 tiles. A stopped seed is listed with its iteration and arcs left |
| `make pnr` | place and route of the whole design on the committed seed (flow/seed), with the partial-parity RAMs and the SDRAM command RAMs bound to their sites and router1 stopped when it stalls (flow/router_stall.py: the arcs left in its queue fell by less than 2 % over the last 50,000 iterations while more than 5,000 are left, or it is still routing after 14,400 s; `PNR_STALL_WINDOW`, `PNR_STALL_DROP`, `PNR_STALL_FLOOR` and `PNR_LIMIT_SECONDS` replace these figures, runs/router-stop-rule.md), then the timing and hold check, the per-bit crossing check, the floorplan report, the placement pictures and the bitstream |
| `make pnr-seeds` | the same on the committed seed and the three seeds of flow/extra_seeds, side by side, and their tables (flow/seed_report.py) |
| `make full` | every top-level case, including the rate runs |
| `make rates` | the three rate cases on their own seeds and on seeds 2 and 3, with a table per seed |
| `make coverage` | line coverage of the RTL over the CI cases, failing under COVERAGE_MIN (90 by default) |
| `make xcheck` | the four-state run of the whole top level in Icarus |
| `make replay` | every erasure pattern of up to four strips of an 8 + 4 stripe, the two encodes, a capture with landing, the cable pulls and the ECC injections, each captured through the host program in the whole prototype and replayed on `ec_subsystem` alone (`JOBS` at a time) |
| `make netlist` | the smoke case on the synthesized netlist, the same case failing on late block RAM reads, and a capture from the netlist simulation replayed on the RTL |
| `make model` | the Murphi models of the request lifecycle, the transport and the completion pipeline, and their planted bugs; needs the Debian package rumur |

The board's host program for the trace is in host/ (README there), and the replay in tb/replay. Build output goes to build/, which is never committed.

## Status

Release 1.3 is commit 75f0ed3: release 1.2 (5a2cc2a, runs/release-1.2.md) with the USB FIFO interface that keeps a refused reply byte and reads on (DR-50), the SDRAM pin clock at FPHASE 6, the phase chosen on every pin of the SDRAM budget with each data bit in its own bank (DR-20, runs/sdram-budget-check.md), and the top-level cases of the USB command timeout, of CORE_RESET behind unread replies and of a core reset during a checksum readout. Its run, `make release` from a clean clone on five seeds, passed in 8,242 s (runs/release-1.3.md, runs/pnr-release-1.3-placement.png): seeds 3, 4, 5 and 6 meet every clock with hold, every net and every crossing bit, with core_clk +2.712 ns or more and sdram_clk +1.761 ns or more, and seed 2 was stopped by the iteration rule. The commits after 75f0ed3 change documents, run records, the budget check and the trace recorder's port model, and no RTL. Rows below name the commit or run of their figures.

| Target | State |
|---|---|
| Reference model and its unit tests | met on 75f0ed3 (release run): 4,888 checks, including every erasure pattern of up to four strips in an 8 + 4 stripe and 72 of the per-strip checksum |
| Per-strip checksum | met on 75f0ed3 (release run): the gather computes it at 16 bytes per cycle and keeps each source's state in its source-list block RAM, and every record that ran and succeeded returns it in words 2 to 33. The gather unit testbench (44 cases, with every split and alignment, source switches 0 to 40 cycles apart, aborts and a reset mid-strip), the subsystem testbench (3,606 checks on each wrapper set, with a core reset in every cycle of a record write), all 49 top-level CI cases and 64 full cases compare it with the model, and the replay of all 801 patterns compares every completion record whole, checksum words included (runs/release-1.3.md) |
| Gather growth from the checksum, at most a tenth of release 1.0 | met on 6108b9d out of context, the gather of release 1.1 but for one simulation assertion: 2,240 logic cells (+7.0 %), 929 flip-flops (+1.0 %), 5 DP16KD, 122.25 MHz; gather and scatter together 4,381 cells against 4,234 and the estimate's 3,000 (runs/checksum-cost.md). The gather's out-of-context check fails above the limits |
| Model check of the lifecycle, transport and completion pipeline | met on ca4d0fa (`make model`, 383 s): three models pass with liveness, the transport model with a silent peer and the give-up, and 17 planted bugs are caught, while an eighteenth (transport plant 9) is shown equivalent once the receiver drops its STATUS frames on a SYNC (runs/model-check.md) |
| Unit testbenches | met on 75f0ed3 (release run): all pass, among them the USB bridge, register and trace benches (4,499, 223 and 88 checks, with the kept reply byte), the transport bench (82), the link monitor (238), the gather (44 cases), the subsystem (3,606 on each wrapper set) and the SDRAM channel with the row compare's age assertions and the SDRAM clock of FPHASE 6 (95 + 10) |
| Top-level testbench at full strip size | met on 75f0ed3 (release run, runs/release-1.3.md): the CI set of 49 cases passes (`make test`) and `make full` passes 72 of 72 runs (64 cases and the random meeting case on eight more seeds) |
| Each domain reset alone, with a transfer in the first cycle after it | met: core, each SDRAM channel, each port, each port's transmit and receive domain and USB, and each port's receive clock lost and restored, all in mid-traffic (reset_alone_*, clock_loss_*) |
| Interface specified fully enough to verify from | partly met: of the 120 questions that a review of doc/interface.rst and the specification alone left open, all 120 now have their outcome stated, 92 of them with a check that decides it (or the reason none is needed), three of those (GAP-MEET-13, 19, 21) only in part, and 28 read from the RTL and marked "Not checked" (runs/interface-review.md, part 3) |
| Both ports at line rate while encoding 32 + 4 and forwarding parity | met on 75f0ed3 on three seeds: both ports land 100.05 to 100.10 % of the payload on their wires over the steady part, with nothing sent twice, and every ACK comes back within 14.57 us against the 120.38 us that the 15-frame window allows (runs/release-1.3.md, runs/rates.md) |
| Speed bridges throttle the engines without loss | met on 75f0ed3 on three seeds: eight 32 + 4 host encodes run at 938.81 to 940.25 MB/s alone and 692.51 to 696.00 MB/s while both ports land (releases 1.1 and 1.2 the same to 0.01 MB/s), no frame lost (runs/release-1.3.md) |
| Trace replay comparison of every erasure pattern (DR-7) | met on 75f0ed3: 801 patterns captured through the host program and replayed cycle for cycle and byte for byte with every completion record compared whole, none missed or undecided, largest trace 4,010 entries (runs/release-1.3.md, runs/replay.md) |
| Trace of a pulled cable with a full window on both ports | met: cable_port0, cable_port1 and cable_both replay cycle for cycle, cable_both with 24 and 25 confirmations in one storm and 23 of the 32 queue entries used (runs/trace-capture.md) |
| Replay of a capture with ECC_INJECT armed | met: ecc_single (corrected, ECC_CORRECTED 1) and ecc_double (ECC_ERROR) replay exactly, and a removed arm or an arm one cycle early is reported (runs/replay.md) |
| Trace depth for a whole 8 + 4 request with a quarter in reserve | met on 2be6fb8: 3,862 entries to host memory and 3,006 to a peer (trace_depth_host, trace_depth_peer), under 6,144 |
| Smoke test on the synthesized netlist | met on the netlist of 75f0ed3 (release run): the smoke case passes and fails with block RAM reads one clock late (323 checks failed), and a four-erasure recovery captured from the netlist simulation (48 checks passed) replays on the RTL cycle for cycle (runs/release-1.3.md, runs/netlist-smoke.md) |
| No undefined bit reaching a flop, memory, I/O cell or output | met: `flow/check_undefined.py` passes on every synthesis, and the 97 named nets with undefined bits of dccf3f4 are classified, none of them dropped logic (runs/netlist-audit.md) |
| No unknown control output after reset (Icarus, four-state) | met on 75f0ed3 for 100 us after reset, 2,500 samples (`make xcheck`, release run) |
| Line coverage of the RTL by the top-level testbench | met on 75f0ed3: 97.1 %, 3,153 of 3,246 lines (`make coverage`, release run) |
| Every unit alone with a third of margin | met: runs/unit-ooc.md, with the engine (93.50 MHz) timed again on b4c7433, the subsystem on c89d7b2 with the k register (106.2 MHz against 67, runs/subsys-timing.md), the Ethernet port on ca4d0fa with the status hold and the link-loss latch (core_clk 77.96, tx_clk 170.30 and receive clock 197.16 MHz against 67, 167 and 167, runs/eth-status-hold.md), the register block with the in-band status and MDIO changes (runs/eth-link-status.md), and the USB bridge without its pin cells, with the kept reply byte of bc39884 (usb_clk 168.55 and core_clk 181.92 MHz, the worse of seeds 1 and 2, against 80 and 75, runs/usb-kept-reply.md) |
| Each engine's partial-parity RAMs near its array | met on release 1.3: every RAM of every engine within 7 tiles of its array on all four routed seeds (runs/release-1.3.md) |
| Place and route on four seeds, every clock met on the committed seed and one other | met on release 1.3: the committed seed 3 and seeds 4, 5 and 6 meet every clock with hold, every net and every crossing bit, and seed 2 was stopped by the iteration rule with 56,086 arcs left. Router1 took 2,701 to 7,098 s (runs/release-1.3.md, runs/pnr-release-1.3-placement.png) |
| Every net routed, every global buffer on a network | met on the four routed seeds of release 1.3 (flow/check_routing.py) |
| core_clk at 50 MHz after routing | met on the four routed seeds of release 1.3: 57.84 to 59.76 MHz, +2.712 ns at the worst (the committed seed), which is under the +3.0 ns that release 1.2 kept on every seed (runs/release-1.3.md) |
| sdram_clk at 133.33 MHz after routing | met on the four routed seeds of release 1.3: 174.25 to 177.46 MHz, +1.761 ns at the worst (seed 5), against the +1.0 ns bar |
| Ethernet and USB clocks after routing | met on the four routed seeds of release 1.3: tx_clk 170.42 to 176.65, eth0_rxc 158.35 to 169.72, eth1_rxc 176.71 to 201.90, usb_clk 132.75 to 147.75 MHz |
| Hold | met on the four routed seeds of release 1.3: nextpnr 0.11.1 computes hold on ECP5 and reports none; a planted violation shows how it prints one, and where it cannot be trusted (runs/hold-analysis.md) |
| Every crossing bounded per bit in the routed delays | met on the four routed seeds of release 1.3: 2,079 crossing bits in 86 synchronizers and 12 FIFO memories, each flop to flop and within the bound the specification derives. The reset release into port 0's transmit crossing, which failed on two seeds of release 1.0, is within its 8 ns on every seed since release 1.1 (DR-40) |
| Pins, banks and I/O standards | met: 165 pins, each bus in a bank of its own voltage, every SDRAM and USB pin registered in its I/O cell (`make pack`), and every RGMII, MDIO and FT232H pin in its clock's bank (`make pins-check`) |
| External interface budgets | written: SDRAM (thinnest slack 0.30 ns, read setup of the data bits outside the clock pin's bank, at the chosen FPHASE 6, runs/sdram-interface-budget.md, checked against the pin plan by `flow/check_budget.py`), RGMII (transmit 0.40 ns, receive 0.40 ns setup and 0.30 ns hold, runs/rgmii-interface-budget.md), FT232H (0.53 ns on the outputs, and on TXE# 1.40 to 2.15 ns of setup on the four routed seeds of release 1.3, runs/usb-interface-budget.md, runs/release-1.3.md) and the slow pins (runs/slow-pins.md). Assumed figures are marked, and those that public data sheets gave were compared with them (runs/datasheet-check.md) |

## Known issues

Every missed target, failing test and part not yet built is listed here with its reason.

| Item | State and reason |
|---|---|
| Routing time | Router1 took 2,701 to 7,098 s on the routed seeds of release 1.3. Seed 2 of that run was stopped by the iteration rule at 56,086 arcs after 706,000 iterations, so the bar that every seed finishes inside the routing limit is missed, as in releases 1.1 and 1.2 (seed 5 of release 1.2 at 17,520 arcs, which crawled on to 20,621 arcs at iteration 940,000 when routed again without the rule). Seed 6 of release 1.3 went through a similar rise (151,154 to 153,032 arcs over 15,000 iterations at up to 160 s per thousand) and then routed to the end, so a rise alone does not mark a stall. Seed 2 routed again without the rule crawled for about 25,000 iterations past the stop, with the arcs left rising to 57,929, and then routed to the end in 9,390 s with every bound met (core_clk +3.083 ns, runs/release-1.3.md). So the iteration rule stopped a slow stretch, the rule was not changed, and release 1.2's seed 5 remains a real stall. router1's log gives no place for the overuse, and router2, whose heat maps would, does not converge on this design (runs/pnr-first.md), so no fix aimed at the cause has been tried. A seed that crawls does not fill the 50,000-iteration window and is ended only by the 14,400 s limit (runs/router-stop-rule.md). |
| core_clk margin | Met on release 1.3 with +2.712 ns at the worst, under the +3.0 ns of release 1.2. Every endpoint under +3.5 ns starts at the power-on reset flop and passes port 0's reset-gated `link_up` and the completion check, and ends at an engine's issue flag or the completion queue's header register enable. The release's only logic change is in the USB clock domain, so the margin moved with the placement. DR-51 describes how the accept could lose most of its loads, which was checked in simulation and by an equivalence proof but neither made nor routed. |
| Interface budgets | The SDRAM, RGMII PHY and MDIO figures were compared with the public data sheets that could be reached (runs/datasheet-check.md): SDRAM tOH and tHZ and the PHY's transmit hold requirement were corrected, and no worst slack changed sign. Those parts are not chosen, so the figures come from -7 grade SDRAMs of other densities and from a PHY data sheet's copy of the RGMII v2.0 table. The FT232H and ECP5 data sheet figures could not be reached and stay assumed, among them the tSU_DEL on which the TXE# result rests, and so do the board figures. The RGMII receive figures rest on the SCLK_CENTERED definition, since nextpnr does not model the DELAYG. The SDRAM budget's worst slack rests on an assumed 0.3 ns of extra skew between two banks, which the 48 data bits outside their clock pin's bank take, and `flow/check_budget.py` recomputes the budget's arithmetic from its figures without testing the formulas against a timing tool |
| Transmit crossing reset | Fixed in release 1.1: every FIFO reset synchronizer is driven by one flop (DR-40, runs/fifo-reset-inputs.md, checked on every synthesis), and port 0's transmit crossing reset release, which failed its 8 ns bound on two seeds of release 1.0, takes 1.309 to 1.855 ns. Reset synchronizers outside the FIFOs still take an OR of resets, as the specification allows. |
| Engine 3's block RAM sites | Moved to row 82 after release 1.1. On every routed seed of release 1.2 every RAM of every engine lies within 9 tiles of its array. |
| Global network order | The six clocks that reach only clock pins are buffered in `gudgeon_top` under names that sort first, because nextpnr 0.11.1 serves global buffers in reverse netlist order and otherwise left the four engine enables without a network and unrouted (DR-22). The receive clock buffers now also have fixed sites. This depends on that version's order of service, and `flow/check_routing.py` fails any route in which it goes wrong. |
| Floorplan | `constraints/engine_rams.py` binds the 64 partial-parity RAMs to sites chosen from earlier placements of this netlist. It stops with an error if the RAM names change. The 12-tile limit of `flow/floorplan_report.py` is our reading of "near", since the requirements give no figure. |
| Utilization | 66,750 logic cells (79 %), 43,732 flip-flops and 159 of 208 block RAMs in release 1.2 (66,503, 43,620 and 159 in release 1.1), against the requirements' estimate of 47,800 LUTs. The engines, gather and scatter, and the Ethernet ports are over their estimates, for the reasons in the specification's resources section. |
| Interface questions | All 120 have an outcome stated. 28 outcomes are read from the RTL with no check, three are checked only in part because a top-level testbench cannot place a register write to the exact cycle, and the memory window's wait has no bound (runs/interface-review.md, part 3). The random meeting case, the reopen cases, core_reset_checksum_readout and usb_core_reset_replies watch internal names, so they fail in a netlist build. The 72 us landing bound after a port reset is derived, and no case makes the landing owe all 16 slots on one channel. |
| Errors and aborts at the boundary | When each error takes effect and what still starts after the abort is latched are read from the RTL (specification, Lifecycle; runs/error-timing.md). A probe of the trace recorder reached the 7 reads that can start at the boundary after a latch. No run reaches the 7 write bursts or 5 messages after a latch, the 9 reads after a read error beat, or the return router waits of 242, 39 and 962 cycles. The same probe found the recorder's port refusing messages while its link was down, so 228 of 20,000 recordings stopped without a completion, and the recorder now admits them as a down port does. |
| Peer that never answers SYNC | The transmitter gives up on such a peer 500 us after the exchange started, and the port then acts as down towards the subsystem until the peer answers (DR-34, specification Transport rules, rule 11), checked by the transport model, the transport unit bench and the cases silent_peer_giveup, silent_peer_mid_request, silent_peer_late_ack and silent_peer_rejoin. Their timing windows (498 to 500 us, 705 us) were set before the RTL existed and pass on it. The testbench's checks for a confirmation given twice or a message left open were never seen to fail on a bad input. Since the receiver now drops its queued STATUS on a SYNC (DR-48), silent_peer_late_ack's old STATUS can no longer come from a peer built from this RTL. The model checks one direction of one port with 3 messages, and plant runs take up to 186 s of the 300 s limit on a busy machine. |
| USB command framing | A command stalled 1 ms between bytes is dropped and counted in CMD_DROPPED, and CORE_RESET waits for the reply crossing to empty (DR-43, DR-44). The timeout rests on FT232H and USB 2.0 figures that could not be checked against those documents, and holds at high speed only, so the host program refuses a slower link (DR-49); that refusal has never run against a device. A WRITE_BURST of more than 16,382 words spans several libftdi transfers and is dropped if the host pauses over 999 us between them. While the host does not read, a CORE_RESET waits without limit, and only the button ends that wait. The top-level cases usb_cut_command and usb_core_reset_replies (CI set) and usb_gap_under_timeout pass, each fails on RTL copies with its rule undone, and a timeout one tick late is caught only on some of the cuts. Since release 1.3 the bridge keeps a reply byte that TXE# refuses and reads on, so a host that leaves replies unread no longer has its own half-sent command dropped (DR-50, case usb_write_behind_held_reply). That deepens the TXE# cone (WR# from 2 to 4 LUT levels in synthesis), and TXE# keeps 1.40 to 2.15 ns of setup on the assumed figures over the four routed seeds of release 1.3, against 1.88 ns on the committed seed of release 1.2. The old CORE_RESET unit check no longer sees its plant after the fix, and a new step catches it. |
| PHY link status and MDIO | The port has link only at 1000 Mb/s full duplex, holds every in-band status for three receive cycles so a one-cycle status always reaches the core, and latches any loss of the link until the transmitter goes down (DR-41, DR-46, DR-47). Each MDIO input passes a synchronizer (DR-42). The synchronizers are checked on the four routed seeds of release 1.2 (2,079 crossing bits). PORT_STATUS[6:3] cross one bit per synchronizer, so a read within one core cycle of a change can mix two statuses. Frames received at 10 or 100 Mb/s are dropped at the delimiter and counted nowhere, and the peer model sends none. After a short loss our receiver drops the peer's WRITEs until the peer's own acknowledgement timeout. |
| ECC injection replay | A one-cycle move of the arm is seen only if it crosses a partial-parity write of the chosen output, so a late move and any move of the single-bit arm replay as a pass. The double-bit case catches an early move with a poll count found by trial (39). The uncorrectable capture ends before any output byte leaves. |
| Trace | An entry rate of one per cycle or more over a long stretch cannot be recorded at any queue depth, and the overflow flag reports it. The testbench's peer models cannot take a core reset after a cable pull within one run, so each pull has a simulation of its own. |
| Netlist simulation | The PLLs, DELAYG and DCCA are models driven from time, and the DP16KD model follows Yosys's own mapping rules (tb/netlist/README.md). `flow/check_undefined.py` does not treat the undefined values that read_slang puts on unassigned mux branches as sources, so only the four-state run would see one reaching a register. |
| CI time | `make test` took 515 s in the release run of 75f0ed3 beside five routes, with `JOBS=6`. A clean clone of 320ffdb passed `.ci/run` in 398 s with an empty HOME (15 cores). |
| FT232H link of the host program | Compiled against libftdi1 but never run against a device, since no board exists. CI builds only the pipe link of the simulation. |
| Receive ring after a lost receive clock | The ring itself is cleared only by a port or core reset. A link loss drops the receive sequence state, so whole frames left in the ring are refused until the next SYNC (case link_loss_queued). |
| Per-strip checksum | The function is our own (a GF(2) checksum of each strip's 32-bit words, P = 0x00080087), since CRC-32C at 16 bytes per cycle would cost about 1,010 logic cells against the gather's 209 of margin. It misses three burst patterns at every word boundary and errors whose bits cancel when folded (specification, Per-strip checksum), and its known answers come from a second implementation, as no published check values exist. Every readout reads all 32 rows and zeroes those past k. A core reset during a record write is tested at every cycle in the subsystem testbench, with behavioral engines, but only 12, 30 and 37 cycles after the accept at the top level. The replay ties a record to its request by tag, and its older output check assumes that completions come in posting order. |
| Reserved descriptor bits | Reserved bits of word 1 and of the length words widen the count or length beside them, so they fail as a bad list rather than a bad opcode, in the model and the RTL alike. |
| Rate cases | Our sending direction is measured on port 1 in the rate cases and on port 0 only in the CI case land_encode_short. The window's time is computed for 1,024-byte frames. |
