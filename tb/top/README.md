# Top-level testbench

The testbench drives `gudgeon_top` through models of everything on the board. Two SDR SDRAMs (`gdg_tb_sdram`) hold host memory and check every command against the device timing. Two RGMII PHYs, each with a peer behind it (`gdg_tb_rgmii_peer`), run their own receive clocks and speak our remote-write framing from the far end. An FT232H (`gdg_tb_ft232h`) carries the host's register, posting and completion traffic. Every request is also run on the C++ model through DPI at the moment it is posted, and the bytes the model writes and the checksums of the sources it reads are what the completion check expects.

The simulator is Verilator with `--binary --timing`. The models are also tested against each other without the RTL (`make models`), and the scoreboard is tested by playing the hardware's part through the backdoors with planted faults (`make selftest`). Each planted fault must be caught, and its messages are printed as `caught:` rather than `FAIL`.

## Models

The SDRAM model is 16M x 32 in 4 banks at CL 3. Its memory is indexed by the word address {row, bank, column}, which is also the channel byte address divided by 4, so the backdoor (`peek_byte`, `poke_byte`) uses the same addresses as the controller. Every byte written at the pins is logged with its time (`byte_written_at`). Read data is held for tOH after the clock edge, is inverted until tAC and then valid, so a controller that samples at the wrong phase reads wrong data in a two-state simulator. The timing figures are assumed -7 grade values. The simulation I/O cells have no output delay, so the testbench delays the clock into each SDRAM model by 3.25 ns after the pin clock, for the ODDRX1F, the output buffer and the board (assumed typical figures). With the pin clock at 157.5 degrees (3.28 ns) the SDRAM then sees its clock 6.53 ns after `sdram_clk`, and read data is valid from 26.93 ns to 31.53 ns after a READ leaves the controller, around the capture edge at 30 ns.

| Check | Limit |
|---|---|
| tRCD, tRP, tRAS, tRC | 3, 3, 6, 9 cycles |
| tWR, tRFC, tMRD, tRRD | 2, 9, 2, 2 cycles |
| Refresh | at most 8 refreshes behind the 7.8125 us average |
| Power-up | 100 us of NOP, then precharge all, 2 refreshes and the mode register |
| Mode register | CL 3, sequential bursts |
| Pin timing | setup 1.5 ns and hold 0.8 ns on commands and write data |

The PHY model drives RGMII-ID timing, with data launched a quarter period before each RXC edge. Its clock starts at a set offset (`ppm`) and moves by `ppm_step` every cycle between -200 and +200 ppm. Between frames the in-band status reports link up at 1000 Mb/s and full duplex unless `phy_mode` sets another speed or half duplex, and RXC then runs at 25 MHz (100 Mb/s) or 2.5 MHz (10 Mb/s). A mode change waits for a gap between frames. At any mode other than 1000 Mb/s full duplex the peer loses its sequence state and sends nothing, because the far end runs our rules behind a PHY that negotiated the same mode and holds its own port down, and a frame from us that starts more than 20 us after the change is reported as an error. A cable pull clears the link bit and stops the clock 1 us later, and the peer then loses its sequence state as the far end of a real cable would. A stopped clock alone (`stop_clock`) leaves the peer unaware, which is the one-sided loss of DR-2.

The stall and `reset_after_read` steps force signals inside the design by their hierarchical names (`dut.sdram_a.ctrl.start_check`, `dut.port0.land_ready`, `dut.sdram_a.sdram_rst`, and the same for the other channel or port), so a renamed signal shows up as a build error of the testbench. A stalled controller still refreshes, and it finishes the burst it has started.

The peer keeps a transmitter and a receiver. Its receiver lands our WRITE frames in its own memory in sequence order, acknowledges the highest frame of the contiguous prefix, answers SYNC with SYNC_ACK and sends NACK with the first lost number after a missing or corrupt frame. Its transmitter sends SYNC every 20 us until it is acknowledged, then sends WRITE frames back to back with a 12-byte gap, as long as fewer than 15 of them are unacknowledged. With more open it waits, as the transport's window requires, and counts the wait (`window_waits`). A frame that is negatively acknowledged, times out after 200 us or gets a STATUS error is sent again in a new epoch, as the host software would retry it. Every frame we transmit is checked for preamble, length against its header, FCS and TX_ER, so a transmitter that runs dry mid-frame (DR-8) is caught there. We assume that the first WRITE after a SYNC_ACK carries sequence number 0.

Two kinds of dead peer are modelled. `peer_silent` ignores SYNC only, while the rest of the peer goes on. `peer_mute` stops the whole peer after a set number of WRITE frames: it takes no frame and sends none, so ACK, NACK and SYNC_ACK all cease, while its PHY keeps the link and clock up. A muted peer can still be told to send stale control frames (`stale_control`) in the epoch it had when it went quiet. The peer records the start on the wire of every SYNC we send, which is what the give-up is timed against, and counts our frames that its ACK and NACK frames have covered.

The FT232H model runs CLKOUT at 60 MHz and changes RXF#, TXE# and data 5 ns after the edge. It deasserts RXF# and TXE# at random for a set share of cycles (`usb_gaps`). It can also stand for a host that stops reading (`hold_tx`). TXE# then stays high from a given number of further reply bytes on, for a set time or until `release_tx`, as it does when the FT232H's transmit buffer is full. It flags RD# without OE# in the cycle before, and a write strobe while OE# has the bus turned.

## Checks

| Check | When |
|---|---|
| Every output byte equals the model, in host memory through the SDRAM backdoor or in peer memory | completion with SUCCESS |
| Every output byte was written at the pins after posting and before its record entered the completion queue (DR-3) | completion with SUCCESS |
| No byte of an output region is written after its completion was read | end of case, for every request |
| A bad request writes nothing | end of case |
| Tag, status, ran bit, sequence number and reserved bits and words (34 and 35) of every completion | every completion |
| Words 2 to 33 equal the model's checksums of the request's sources for SUCCESS (0 past k), and are 0 for every other status, rejected at dispatch or ended while running | every completion, also those read back through the host program |
| Every request completes exactly once | every completion and end of case |
| A landing frame is acknowledged only after all its bytes are at the pins (DR-4). A NACK counts as an acknowledgement of every frame before the one it names (MC-10) | every acknowledgement |
| After a cable pull, no frame that the design built before the loss reaches the peer: no WRITE or SYNC in the design's old epoch, no ACK, NACK, STATUS or SYNC_ACK for the peer's old epoch, and no WRITE into the output region of a request that was running at the loss (MC-15) | every frame after the cable is back |
| Frames the peer gave up at a link loss (`abandon_on_loss`) are not written to host memory more than 20 us after the loss (MC-15) | end of case |
| Frames we transmit are well formed (DR-8) | every frame |
| Exactly one confirmation per admitted message, counted by port and message id at the subsystem boundary, and none left open at the end (`gdg_tb_protocol_check`, not in a netlist build) | every confirmation and end of case |
| No message is confirmed as delivered while the peer has acknowledged fewer of our frames than the port has confirmed (not in a netlist build) | every confirmation |
| No frame starts on a port's transmit pins more than 20 us after its PHY left 1000 Mb/s full duplex | every frame |
| SDRAM timing, FT232H protocol and model errors are zero | end of case |
| Subsystem boundary bursts: `mem_req_beats` is the length minus 1, write strobes form one run of bytes per burst, read data and write responses come back in request order per channel, `desc_ready` and `cpl_ack_ready` stay 1 outside a core reset, and no confirmation status is above 4 (`gdg_tb_protocol_check`, not in a netlist build) | every core clock edge |
| No unknown control output after reset | every clk25 edge, meaningful only in a four-state simulator (`make xcheck`) |
| No crossing, boundary port or pin moves a transfer while the logic behind it is in reset | every clock edge of every case |
| A transfer presented in the first cycle after a reset is accepted or refused as the specification's boundary tables say | first cycle after every reset |
| Each port lands the steady part of its frames within a set share of the payload rate on the wire, none sent twice and none dropped | `expect_line_rate` |
| `hk_tick` rises after the 50th core clock edge that follows the release of each core reset and every 50th edge after that | every cycle |
| ENGINE_STATUS of an engine falls exactly 37 cycles before CPL_COUNT counts its record | every record of a request that ran |
| The request queue never drops a descriptor behind the bridge (`desc_rejected_count` stays 0) | every cycle |

The last three checks watch names inside the design and are left out of a netlist build. Built with `DEFINES=-DGDG_TB_WRONG_TIMING`, the testbench expects a tick every 49 cycles and a lead of 36 cycles and forces one descriptor drop, and each of the three checks must then fail.

The time a record enters the completion queue is taken from `cpl_count` and the queue's removals inside `gudgeon_top` (`dut.cpl_count`, `dut.subsystem.completion_queue.remove`, `dut.core_clk`, `dut.core_rst`). The USB round trip takes about a microsecond, which is more than a completion that overtakes its last write would be ahead by, so a check at the time the host reads the record would pass a broken completion unit. In our runs the last output byte reached the pins at least 930 ns before its record entered the queue. With the write count removed from the completion condition, skewed_latency sees records up to 890 ns ahead of their last write and fails.

## Handshakes around resets

A checker (`gdg_tb_reset_check.sv`) watches every handshake of `gudgeon_top` against the resets of the logic on both of its sides. Its rules are these:

* Every `gdg_async_fifo` has a checker bound into it, and neither side of the crossing may move a word while either of its reset inputs is high.
* The same crossings are checked against the domain resets themselves (`core_rst`, `sdram_rst`, `usb_rst` and each port's reset, transmit reset and receive reset), so a crossing whose own reset misses a domain is caught as well.
* At the subsystem boundary, no descriptor, acknowledgement, memory request, message or register access moves in a core reset, and no read data, write response, confirmation or `link_up` is shown.
* In a USB reset, no register access and no new descriptor is taken, and RD#, WR# and OE# stay high. In a port or transmit reset, TX_CTL is low.

A reset counts at a clock edge only if it was already high at the falling edge before, so a reset that rises in the same time step as the edge is not blamed for it. In a reset of a port or of either of its domains, `link_up` must be 0 and every confirmation must be link down from the first cycle, and the framer takes nothing. Messages are still taken then, because the message buffer and the transport run on the core reset alone, so the message port is not checked against those resets. TX_CTL is checked from the second edge of `tx_clk`, after its pin register, as the specification allows. The SDRAM side of a channel is not checked against a core reset, since the controller finishes its burst then and the crossing is cleared behind it.

In the first cycle after each reset, the checker records what every port was presented and whether it took it, and compares that with the boundary tables. The SDRAM bridge intake must take a request. The message port of a reset port must take a message that is offered while the link is still down and the transmit ring has room for it. The framer, the crossings of the reset domain, the receive MAC (a frame on the receive pins), the register bus and the FT232H read strobe after a USB reset must refuse theirs. The step `expect_presented` then requires that a transfer was presented at the named port after the resets since the last such step, so a case cannot pass without exercising that cycle.

Two steps time a presentation that traffic alone would leave to chance. `reset_when_held` raises the RESET_PULSE bit from the testbench in the cycle after an engine is seen holding a message that the port has no room for yet, so the reset starts while a message is offered. `offer_to_framer` forces the transport's control request to the framer high from the last cycles of the framer's reset through the first cycle after it. Nothing else offers the framer anything then, because the port is down and its transport has no frame to send. A framer that keeps to the specification takes nothing in those cycles, so the forced request never reaches the wire. Every other reset goes through the registers.

The checker was seen to fail on two planted faults in copies of the RTL. With `wr_ready` of `gdg_async_fifo` no longer waiting for both sides to be alive, reset_alone_sdram_a reports command-crossing writes during the channel reset. With the framer's start no longer waiting for its `running` flag, reset_alone_port0_tx reports the framer taking the offered control frame during its reset and in the first cycle after it.

The checker, the crossing high-water marks and the receive ring probes use hierarchical names, so they are compiled only without `GDG_NETLIST`. A netlist build leaves them out, and a case that needs them (`expect_presented`, `reset_when_held`, `offer_to_framer`) fails there.

## Core reset during a record write

A register write cannot land on a given cycle of a record write, so `reset_in_readout` (in `tb_reset_readout.svh`) times the core reset from inside the design. It pauses the completion poller, waits for the completion queue to accept a record that ran (`dut.subsystem.completion_queue.accept` with `record_ran`) in cycle A, and forces `dut.core_reset_request` for one cycle so that the core reset is asserted in cycle A + n. That is the request the USB CORE_RESET command raises, so the reset is the same 64-cycle pulse as in reset_alone_core. With n from 2 to 33 the reset comes while the engine's checksums are being read out, and with n up to 37 while the record is being written. The step checks that the core reset rose in exactly that cycle and that CPL_COUNT reads 0 once it is over. From the first cycle of the reset until the next accept, the completion SRAM must take no write, no engine's index register (`checksum_read`) may be valid and `cpl_count` must be 0. The requests the reset found are dropped from the scoreboard as for `reset core`, and the next records must start at sequence 0 and pass the usual completion checks, so a word of the cut record that reached a later one shows as a wrong checksum, tag or sequence number. The step watches names inside the design, so core_reset_checksum_readout fails in a netlist build.

## Rates

`expect_line_rate` judges the landing of both ports. Each port's frames, recorded from `land_encode` or `rate_begin` on, are taken in the order the peer sent them. The steady part is the middle three quarters of them, which leaves out the first eighth, while the receive ring and the channels fill, and the last eighth, while they drain. The rate on the wire is the payload of those frames over the time between the first and the last of them leaving the peer. The landed rate is the same payload over the time between the first and the last of them reaching the SDRAM pins in full. The two must agree within the given percentage, no frame may be sent twice, and PORT_RX_DROPPED must not move. The peer's own ACK frames take wire time too, so a port that carries our parity to its peer has a lower payload rate on the wire than 119.2 MB/s.

`expect_ack_window` judges the acknowledgement delay against the transport's window of 15 frames. For every WRITE frame of either direction of either port, from `land_encode` or `rate_begin` on, the delay runs from the end of the frame on the wire to the moment its sender takes the first ACK or NACK that covers it. For frames the peer sends, that is the end of the ACK frame at the peer. For frames we send, it is the cycle in which our transport takes the ACK (`dut.portN.transport.take_frame` with an ACK of its current epoch in the window), so the receive path of the port is included. The largest delay of each direction must not exceed the time the window leaves at line rate, 8 ns x (14 x (L + 50) + 12) for payloads of up to L bytes, which is 120.38 us for 1,024-byte frames (the Rates and buffer depths section of the specification derives it). `+ack_window_ns=N` replaces that time, and with `+ack_window_ns=10000` land_encode_short fails on port 0:

```
ack: port 0, frames received: 192 of up to 1024 bytes, largest delay 14.71 us (frame 75, ACK at 1677.7 us), window 10.00 us
FAIL port 0, frames received: every ACK within the window (14.71 us against 10.00 us)
```

The step's argument is the number of port directions that must have carried frames, so a case whose traffic went elsewhere fails instead of passing on nothing. The delay for frames we send needs the transport's signals by name, so in a netlist build that direction is not measured and a case that expects it fails.

`rate_report` prints each channel's busy share (SDRAM cycles with a data beat at the pins, from the models' counters), over the steady part and over the time the host-to-host requests ran, the engines' rate, the high-water mark of each receive ring and the high-water fill of every crossing.

## USB command timeout and CORE_RESET

The command decoder drops a command whose next byte has not come 999 to 1,000 us after the last one, and the pins see the same gaps to within 0.1 us (interface document, Inter-byte timeout). `usb_cut` therefore sends the next command no earlier than 1,000.5 us after the last byte of the cut one reached the pins, and `usb_gapped` keeps its gaps at the pins between its argument less 0.3 us and the argument itself. With 998.85 us the gaps were 998.777 us. Every command works on SCRATCH, so a cut command that was not dropped takes the next READ as its missing fields and the READ gets no reply. A cut WRITE_BURST must have written its whole words. A cut POST is left to the bridge's unit bench.

`usb_replies_then_reset reads` leaves a record read but not acknowledged in the completion queue and then sends READs of SCRATCH, CMD_DROPPED and CPL_HEAD word 1 (15 reply bytes, which fit in the reply crossing), CORE_RESET, and READs of SCRATCH, CMD_DROPPED, CPL_COUNT and PORT_CONTROL. `burst` writes eight words through MEMWIN and sends a READ_BURST of MEMWIN_DATA, CORE_RESET and a READ of MEMWIN_ADDR, as in the interface document's example. `usb_expect_reset_replies` requires every reply byte in order, the words before the reset as they were and the registers after it at their reset values. The core reset must start after TXE# is released, with at most one reply byte of the commands before it still short of the host, last 65 to 67 cycles (64 and the two-flop release), and leave the link LED of port 0 lit until then. The reset's start and length are read from `dut.core_rst`, so the step fails in a netlist build. The core reset leaves both ports disabled, as `capture_reset` does, so requests after it go to host memory.

## Case files

A case is a text file in `tests/cases/`, one step per line, run in order after bring-up. A `#` starts a comment. Destinations are `host`, `peer0` and `peer1`. List shapes are `flat` (one element), `split` (random elements with unaligned ends, so strip boundaries and lane boundaries fall inside elements) and `max` (64 source and 16 output elements). An accepted status is a set of names joined by `|` from `ok`, `link_down`, `ecc`, `memory`, `message`, `remote` and `any`, or `model` for the dispatch status the model computes.

| Step | Arguments | Action |
|---|---|---|
| `ci` | 0 or 1 | 1 puts the case in the CI set |
| `seed`, `timeout_us`, `wall_s` | number | random seed, simulated and wall time limits |
| `post` | k m destination shape status | post an encode with fresh random sources |
| `bad` | field | post an 8 + 1 request with one field broken (`opcode`, `k`, `m`, `destination`, `source_list`, `output_list`, `address`) |
| `recover` | lost-mask status | recover the strips in the mask from the last host encode |
| `land` | port channel bytes [frame] | the peer sends WRITE frames to channel 0 (A), 1 (B) or 2 (both), one per 1 KB block, of 1,024 bytes unless `frame` is given |
| `land_encode` | k m destination rounds | both ports land k strips per round, each round is encoded once it has landed |
| `wait`, `wait_landed` | | wait for every request, or every landing frame |
| `delay_us` | time | |
| `reset` | domain | pulse `sdram_a`, `sdram_b`, `port0`, `port1`, `port0_tx`, `port0_rx`, `port1_tx`, `port1_rx`, `usb` or `core`, with an access queued to start as it ends |
| `reset_in_readout` | cycles | assert the core reset that many cycles (1 to 40) after the next accept of a record that ran, then bring the ports up again as `reset core` does |
| `expect_reset_readouts` | n | n `reset_in_readout` resets were made, and an accept followed each of them |
| `hold` | domain 0 or 1 | set or clear a RESET_HOLD bit |
| `reset_when_held` | domain port | wait until an engine holds a message on the port, then pulse the domain's reset from the next cycle |
| `offer_to_framer` | port | offer a control frame to the port's framer at the end of its next reset |
| `expect_presented` | domain port | a transfer was presented at the port (`intake`, `message`, `host_bytes`, `pins` and others of the checker) in the first cycle after one of the domain's resets since the last such step |
| `cable_pull`, `cable_return`, `clock_stop`, `clock_start` | port | |
| `link` | port 0 or 1 | wait for the link bit in STATUS |
| `corrupt_tx`, `corrupt_rx`, `remote_error` | port n | corrupt the peer's n-th next frame, treat our n-th next frame as corrupt, or answer it with a STATUS memory error |
| `ecc` | engine output single or double | arm ECC_INJECT |
| `stall_channel` | channel 0 or 1 | 1 stops the channel's controller from starting bursts, 0 lets it go again and checks that requests were held |
| `stall_landing` | port 0 or 1 | 1 keeps received WRITE frames in the port's receive buffer, 0 lets the landing take them again |
| `reset_after_read` | channel cycles | reset the channel that many of its cycles after the next read burst has entered its crossing whole |
| `wait_tx_queued` | port | wait until a message waits in the port's transmit buffer with the link synced |
| `error_window` | port n | the peer answers the next n WRITE frames with STATUS errors and no ACK, then resets its port state before acknowledging them |
| `abandon_on_loss` | port | the peer gives up its frames in flight at a link loss instead of sending them again |
| `expect_outstanding` | n | exactly n requests are open and no record is waiting in the completion queue |
| `expect_nacks` | port n | the peer has received n NACK frames |
| `fill_queue` | n | post n requests without reading completions, expect a queue-full answer |
| `usb_reset_completion` | | read a completion, reset USB, read it again and acknowledge it |
| `usb_gaps` | rx% tx% | FT232H stall shares |
| `usb_cut` | command bytes | send only the first bytes of a `write`, `read`, `write_burst` or `read_burst`, stay idle until 1,000.5 us after the last of them reached the pins, and check the drop (USB command timeout and CORE_RESET, below) |
| `usb_gapped` | command gap position... | send a whole command with a pause of `gap` us at the pins before each listed byte. It must execute, and CMD_DROPPED must read 0 |
| `usb_replies_then_reset` | `reads` or `burst`, time [bytes] | send commands whose replies back up, CORE_RESET and commands behind it, with TXE# held from `bytes` more reply bytes on for `time` us, or until `usb_release_tx` when `time` is 0 |
| `usb_hold_tx` | time [bytes] | hold TXE# from `bytes` more reply bytes on, for `time` us or until `usb_release_tx` when `time` is 0 |
| `usb_release_tx` | | release TXE# |
| `usb_send` | byte... | send raw command bytes (hex) and pause the completion poller |
| `usb_expect_bytes` | byte... | exactly these bytes (hex) come from the FPGA, then the poller goes on |
| `usb_expect_reset_replies` | | check the replies and the core reset of the last `usb_replies_then_reset` |
| `write` | address value | write a register (hex) with the completion poller paused, then wait 10 us |
| `trace_arm`, `trace_read` | n | arm the trace on the first descriptor, read n entries |
| `capture_reset` | | a core reset that leaves both ports disabled, for captures that need no link |
| `capture` | name `recover` mask, or name `encode` k m destination [status] | post the request through the host program (`+host_program=PATH`), which writes the capture folder `name` under `+capture_root=DIR`. A core reset must come first. A status other than `ok` is the one expected, and the capture folder records it |
| `capture_also` | k m destination status | a request that the host program posts right behind the next capture's, in the same capture |
| `hold_acks` | port 0 or 1 | 1 makes the peer hold back its ACK frames, so the port's window fills |
| `pull_on_full_window` | 0, 1 or 01 | in the background, pull the cables of the listed ports in one step once each has 15 frames open |
| `capture_drop` | n | the next capture loses the n-th byte from the FPGA and must be refused |
| `capture_overflow` | | the next capture sees the trace overflow flag forced on and must be refused (RTL only) |
| `capture_inject` | engine output `single` or `double`, polls | the next capture has the host program write ECC_INJECT after that many CPL_COUNT polls behind its POST (about 25 core cycles each). A double-bit injection makes the captured request's expected status ECC_ERROR, unless the `capture` step names one |
| `window` | n | write n words through MEMWIN, check them at the SDRAM and read them back |
| `scratch` | | burst write and burst read of SCRATCH |
| `expect_register` | address mask value | hex |
| `write_register` | address value | hex, one register write through USB |
| `peer_silent` | port 0 or 1 | 1 makes the peer ignore every SYNC, as a peer whose logic is dead behind a live PHY |
| `expect_status_count` | status count | completions so far with that status |
| `expect_landing_rate` | percent | landing since the last `land_encode` reached that share of 238.4 MB/s (two ports of 1,024-byte frames) |
| `rate_begin` | | record the landing frames from here on for `expect_line_rate` |
| `expect_line_rate` | percent | each port's landed rate over the steady part is within that share of its rate on the wire |
| `expect_ack_window` | directions | every ACK reached its sender within the window's time, in each of at least that many port directions with frames |
| `rate_report` | | print the channel busy shares, the engines' rate and the buffer and crossing high-water marks |
| `no_retries`, `clean_channel` | channel | no landing frame was sent twice (on that channel) |
| `peer_mute` | port n, or port `off` | the peer handles n more WRITE frames and then takes and sends no frame at all, as a peer whose logic has stopped behind a live PHY. `off` lets it answer again |
| `stale_control` | port sequence | the peer sends an ACK, a STATUS and a NACK, each naming that sequence number, in the epoch it had when it went quiet |
| `expect_give_up` | port | wait up to 1 ms for the port's link LED to fall, and check that it fell 498 to 500 us after the first SYNC of the port's current epoch started on the wire. The SYNC trails the start of the exchange by under a microsecond and the LED is polled every 10 ns |
| `expect_ended_at_give_up` | port time | wait for every request to the port. Each one that ended after the give-up entered the completion queue within that many microseconds of it, and at least one did |
| `expect_sync_train` | port | the SYNC frames of the epoch of the give-up came 18.5 to 21.5 us apart, started before the give-up and still come |
| `expect_done_after_ack` | port time | wait for every request to the port. The reference is the later of the peer's last ACK, as it left the peer plus 2 us for its way in, and the end on the wire of the first of our WRITE frames that ended after it, because a frame that enters an empty window restarts the acknowledgement timer too and enters it before it ends on the wire. The first timeout confirmation must come 199 us or more after the ACK and 200 us or less after the reference, every confirmation of the port within the given time of the reference, and every record of a request to the port that ended after the ACK within 5 us more |
| `expect_rejoin` | port | the port rejoined through a SYNC that its peer took after the give-up. PORT_STATUS shows link up, not peer lost, and the epoch that the peer took, which is not the epoch before the give-up |
| `expect_unrun_count` | status count | completions so far with that status and the ran bit 0 |
| `phy_mode` | port speed duplex | the PHY reports `10`, `100` or `1000` Mb/s and `full` or `half` duplex in band, with RXC at the matching rate. The C++ model counts the port's link as up only at 1000 Mb/s full duplex |
| `expect_mdio` | port reads | drive the MDIO pin with a random level 5 ns after every core edge and read PORT_STATUS that many times. Bit 2 must equal the pin at the second or third core edge before the one that took the read, and at least four reads must tell that apart from the pin at the read edge and four from the pin one edge before (register bus signals, so not in a netlist build) |
| `random_meet` | rounds | rounds of requests that meet, drawn from the seed (Random meetings, below) |
| `expect_core_reopen` | cycles | both SDRAM ready bits rose within that many cycles of the release of every CORE_RESET so far, and there was one |
| `expect_port_rejoin` | port cycles | the port's landing finished what it owed within that many cycles of the end of every reset request of the port so far, and there was one |

## Random meetings

`random_meet` runs rounds of three kinds, in an order shuffled from the seed, and checks each against the outcomes the interface document allows where requests meet (its section Where requests meet). The requests of a round are built on the model but left out of the scoreboard's byte compare, because their bytes are decided per writer and per burst. Every byte a round writes is recorded with each of its writers (at most two) and with the write burst that carries it, from the burst rules of the specification: engine bursts are the pieces of the list split at element ends, 4 KB segment ends and 256-byte host blocks (1 KB on a peer), landing bursts are 256-byte blocks and a window write is one word.

A meet round posts six requests while landings and the window run:

| Request | Meeting | Outcome checked |
|---|---|---|
| A and B | B's output overlaps part of A's | every byte of the overlap holds A's or B's value, and all bytes of one pair of bursts come from the same burst |
| C | two elements of its own output list cover the same bytes, to the host or a peer | the later element in the stream wins |
| D | output written over one of its own source strips at the same offsets | the model's bytes from the old sources |
| E | one source strip is written meanwhile by F's output, by landing frames of both ports or by window writes | each output byte is the model's with that source byte old or new, every read burst saw each write burst all before or all after, and the checksum word of that strip matches the bytes the outputs show were read |
| window | reads of words that only A writes, and one write into A's output | a read gives old or new bytes, all of one kind per write burst, and the written word ends as the window's or A's per burst |

Before a meet round, ECC_INJECT is armed at random on idle engines (single or double, on engines that then run and on engines that do not, sometimes disarmed again). The first request on that engine, by completion time, that computes the armed output must take it: a double-bit arm ends exactly that request with ECC_ERROR, and ECC_CORRECTED rises by exactly the number of single-bit arms taken. Arms that no request took are cleared at the end of the round.

A reset round runs two host requests and one to each peer while both ports land, and then makes reset requests overlap on one domain (an SDRAM channel, a port, or a port's transmit or receive domain): two pulses, a hold released inside a pulse, a pulse with a hold set inside it, or a port held with one of its domains and released in either order. Statuses may be SUCCESS, MEMORY_ERROR for an SDRAM reset and LINK_DOWN for a reset of that request's port, but a request whose record entered the queue before the first reset write must be SUCCESS. While the second hold of a port remains, STATUS must show its link down. Requests to the host and both peers after the resets must succeed. Throughout the case a monitor compares the request of every reset domain, cycle by cycle, with RESET_HOLD and the last RESET_PULSE write of its bit as seen on the register bus.

A MAC round changes PORT_MAC_LO and then PORT_PEER_LO of one enabled port while three requests send to its peer and the peer lands frames. The peer model follows each change at once, so frames in flight under the old address are dropped and sent again, and requests may end with MESSAGE_FAILED. From 20 us after the PORT_PEER write, which is longer than any frame takes on the wire, the peer model fails every frame that does not carry the new destination. Requests and landings after the change must succeed, and the round then writes the configured addresses back.

Every round ends with REQ_FREE 8 and CPL_COUNT 0 once every request has completed and been acknowledged, and with every landing frame acknowledged and checked. `+random_plant_order` plants a wrong expectation (the first writer of a byte always last), and the byte check must then fail. `+reader_dump=PATH` writes the bytes each reader could have read to PATH.TAG, for a failing checksum. The reset monitor and the reopening measurements watch names inside the design, so random_meet, reopen_after_core_reset and rejoin_after_port_reset fail in a netlist build.

## Running

Each RTL list and define set builds in a folder of its own, `build/tb/CONFIG/`, where CONFIG is the first ten hex digits of the SHA-1 of the file list and `DEFINES`. The folder holds the binary (`top/tb_top`), its `config.txt` and the case logs (`logs/`), so builds of different trees or netlists can run side by side. `make -C tb/top build` builds the default list of rtl/. `BUILD`, `RTL` and `DEFINES` can be given to make, and `tb/top/run_case.sh` takes them from the environment, so `make -C tb/top ci BUILD=... RTL="..."` builds and runs in the same folder. `make -C tb/top build-dir` prints the folder.

`SEED=n` in the environment of `tb/top/run_case.sh`, or `+seed=n` on the binary, replaces the seed of every case, and its logs are named `CASE-seedn.log`. `make -C tb/top full-seeds` runs the three rate cases on their own seeds and on the seeds in `SEEDS` (2 and 3 by default), `JOBS` at a time, prints a table of the figures of each run (`seed_table.py`) and fails if any run failed or left no result.

`tb/top/run_case.sh --ci` runs the CI set, `--full` the cases outside it and `--all` every case, `JOBS` at a time (2 by default). Each prints `N passed, N failed` and exits non-zero on any failure. `make -C tb/top ci` runs the model and scoreboard self-tests first, and `make -C tb/top full` runs every case and then random_meet_long on each seed in `RANDOM_SEEDS`. One case runs with `make -C tb/top run CASE=tests/cases/encode_1_1.case`. The CI set of 47 cases took 268 s with `JOBS=4` on this machine, the build not included, while routes and other simulations shared it, and usb_cut_command and usb_core_reset_replies add 31 to 42 s and 19 to 22 s of one job each. Most of each case is the 1 ms of bringing both links up. The rate runs (`land_encode_32_4`, `land_host_encode_32_4`, `host_encode_32_4`) take about two minutes each and are in the full set only.

Verilator is a two-state simulator, so the unknown-output check is made by `make -C tb/top xcheck`, a short Icarus run of `gudgeon_top` on an idle board (`CHECK_US` sets its length, 100 us by default).

The same testbench also runs on the synthesized netlist, built with `GDG_NETLIST` (tb/netlist/README.md).

| Case | Set | Covers |
|---|---|---|
| encode_8_4_recover | CI | 8 + 4 with split lists, recovery of four erasures |
| encode_1_1 | CI | 1 + 1 to host and peer, trace readout, register bursts, memory window |
| bad_between_good | CI | every dispatch error between good requests |
| land_encode_short | CI | both ports at line rate, landed data encoded and forwarded |
| corrupt_frame | CI | DR-1 in both directions |
| busy_idle_channel | CI | DR-4 |
| skewed_latency | CI | DR-3 with channel A loaded by both ports and four engines |
| port_resync | CI | DR-2, register reset and one-sided clock loss |
| port_hold_queue | CI | DR-6 |
| sdram_reset_landing | CI | DR-9 |
| domain_resets | CI | DR-5, each domain alone |
| abort_reuse | CI | abort with reads in flight, then the same engine again |
| link_loss_peer | CI | link loss between messages gives LINK_DOWN |
| usb_reset_completion | CI | completion kept across a USB reset |
| usb_cut_command | CI | DR-43, a WRITE cut after its address, a READ_BURST in its address and a WRITE_BURST in its third word, each dropped and counted, then CMD_DROPPED cleared by a USB reset |
| usb_core_reset_replies | CI | DR-44, CORE_RESET behind three READs and behind an 8-word READ_BURST while the host does not read |
| usb_gap_under_timeout | full | gaps of 998.85 us asked (998.777 us at the pins) in every field of four commands, and a POST whose second packet comes 250 us late |
| ecc_inject_rearm | CI | ECC_INJECT rearmed and disarmed per engine |
| queued_across_resets | CI | requests waiting in the request queue through a port reset and an SDRAM reset |
| silent_peer | CI | a peer that never answers SYNC holds its port's request until PORT_CONTROL enable is cleared |
| remote_error | CI | STATUS memory error on one request of two |
| ecc_inject | CI | single-bit corrected, double-bit ECC_ERROR |
| queue_full | CI | queue-full answer and REQ_REJECTED |
| encode_32_4 | CI | 32 + 4 to host and peer |
| link_loss_held_read | CI | MC-2, reads held on a stalled channel while the link drops |
| reset_after_read | CI | MC-3, channel reset just after a read burst has entered its crossing |
| nack_behind_held_write | CI | MC-10, NACK behind a frame whose landing is held |
| status_window_reset | CI | MC-11, 15 frames failed by STATUS, then a peer reset before its ACK |
| link_loss_queued | CI | MC-15, link loss with frames queued in both directions |
| reset_alone_core | CI | core reset alone in mid-traffic, host bytes presented as it ends |
| reset_alone_sdram_a, reset_alone_sdram_b | CI | five resets of one channel in mid-traffic, a request presented at the bridge as one of them ends |
| reset_alone_port0, reset_alone_port1 | CI | whole-port reset in mid-traffic, started while a message is offered, a frame on the receive pins as it ends |
| reset_alone_port0_tx, reset_alone_port1_tx | CI | transmit-domain reset alone, started while a message is offered, then a second one with a control frame offered to the framer as it ends |
| reset_alone_port0_rx, reset_alone_port1_rx | CI | receive-domain reset alone, started while a message is offered, a frame on the receive pins as it ends |
| reset_alone_usb | CI | USB reset alone in mid-traffic, RXF# low as it ends |
| clock_loss_port0, clock_loss_port1 | CI | receive clock lost for 30 us and restored in mid-traffic |
| review_hold_streaming_tx | CI | DR-6, transmit domain of port 0 held while four engines offer messages to it |
| reset_keeps_memory | CI | host memory kept across a core reset and a pulse of each channel, read back by recoveries |
| register_fields | CI | reserved bits, unaligned addresses, STATUS, RESET_HOLD bit 4, RESET_PULSE of USB with SDRAM A, port disable and enable with a WRITE refused and counted meanwhile, an acknowledgement with the queue empty |
| netlist_smoke | CI | short encodes to host and peer, a recovery and landing on both ports, also run on the synthesized netlist (tb/netlist) |
| silent_peer_giveup | CI | a peer that never answers SYNC, the give-up 499 to 500 us after the exchange started, LINK_DOWN for the running request and at dispatch, peer lost in PORT_STATUS, SYNC still sent |
| link_speed_100 | CI | the PHY at 100 Mb/s in mid-traffic, LINK_DOWN, the decoded status in PORT_STATUS, rejoin at 1000 Mb/s full duplex |
| silent_peer_mid_request | full | the peer stops acknowledging after six frames, MESSAGE_FAILED from the timeout, the give-up within 700 us of the last ACK, LINK_DOWN for the requests behind, the transport model's trace of a give-up with messages still in the transmit ring |
| silent_peer_late_ack | full | ACK, STATUS and NACK of the old epoch just after the give-up and again after the rejoin with frames of the new epoch open, the transport model's trace of a late ACK retiring a message of the new epoch |
| silent_peer_rejoin | full | the peer answers after the give-up, rejoin in a new epoch, landing and forwarding on port 0 again |
| link_speed_10 | full | as link_speed_100 at 10 Mb/s, where the receive clock must still count as good at 2.5 MHz |
| link_half_duplex | full | as link_speed_100 at 1000 Mb/s half duplex |
| mdio_status | full | PORT_STATUS[2] of both ports against an MDIO pin that changes every core cycle |
| random_meet | CI | one round of each kind of random meeting (below) |
| random_meet_long | full | nine rounds, also run on the eight seeds in `RANDOM_SEEDS` |
| reopen_after_core_reset | full | three core resets in mid-traffic, cycles until STATUS[3:2] |
| core_reset_checksum_readout | full | core resets 12, 30 and 37 cycles after the accept of a record (a SUCCESS record with both ports landing, an ECC_ERROR record, and the last write cycle of a record), each followed by new requests |
| rejoin_after_port_reset | full | five port resets with both ports landing on channel A and four engines loading it, cycles until the landing is done and until `link_up` |
| land_encode_32_4 | full | rate run, 32 + 4 at line rate on both ports with drift at the limit, within 2 % of the wire |
| land_host_encode_32_4 | full | eight 32 + 4 encodes host to host while both ports land, the engines throttled by the channels |
| host_encode_32_4 | full | the same eight encodes with no landing, the engines' own rate |

Every reset case has traffic on every interface when its reset starts: landing on both ports and both channels, an 8 + 4 request to host memory and one to each peer, and the completion poller on USB. After the reset the same kinds of traffic run again, and every request and landing frame must end with the model's bytes and exactly one completion. The core reset is the exception the specification makes, since it empties both queues and the requests it finds are lost.

link_loss_queued failed on the design before a link loss also dropped the receive sequence state. Complete WRITE frames that waited in the receive buffer when the cable was pulled were kept, landed after the rejoin in the old epoch and were acknowledged with the old epoch, ahead of the peer's new SYNC. It passes now.

The silent-peer and link-mode cases and mdio_status were written before the design had the give-up, the speed and duplex decode and the MDIO synchronizer, and runs/tb-silent-peer-link-mode.md records how each failed on it. silent_peer_giveup and link_speed_100 simulate about 1.8 ms each, like the other port cases.
