# Interface review: checks and open questions

This record was made from three documents only, all at commit dccf3f4: the requirements, the interface document (Gudgeon prototype interfaces) and the specification (Gudgeon erasure-coding prototype). Nothing else was read. The RTL, testbenches, test cases, reference model, host program, earlier run records, README, design review and the two tables that the documents include (the pin table and the bank table) were not opened, so the pin-level checks below name signal groups rather than pins. Nothing was simulated, and no check below has been run.

Citations give the document and its section: [I: Registers] is the Registers section of the interface document, [S: Resets] the Resets section of the specification, [R] the requirements. Cycle numbers are `core_clk` cycles unless a clock is named, and cycle 0 is the edge that accepts the stimulus.

The first part lists the checks that the documents decide, so a verification engineer can code them now. The second part lists the questions they leave open, each with the check that would decide it once the documents give the answer.

## Part 1. Checks the documents decide

### Top-level pins

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-TOP-1 | Elaborate `gudgeon_top`, list its ports and the LPF | 165 ports, each with a pin and an I/O standard, no pin twice [I: Top-level ports] |
| IF-TOP-2 | Power-on (button released, PLLs locked), no host activity | `usb_siwu_n` is 1 in every cycle from configuration on [I: Top-level ports] |
| IF-TOP-3 | Configuration, then hold `button_n` low for 1 ms (minimum width see GAP-TOP-1) | Every domain in reset while low, STATUS and every register at its reset value afterwards, completion sequence restarts at 0 [I: Top-level ports; S: Resets] |
| IF-TOP-4 | Leave `button_n` unconnected (pull-up) | No reset after configuration ends [I: Top-level ports] |

### USB FIFO pins (FT232H synchronous FIFO, `usb_clk`)

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-USB-1 | FT232H model presents the 3 bytes 0x02 0x00 0x00 (READ of 0x0000) with RXF# low | Bridge reads them with RD# low while OE# is low, then drives 0xA2 0x31 0x43 0x45 0x47 with WR# low only in cycles where TXE# is low [I: USB commands] |
| IF-USB-2 | Keep TXE# high for 10 us during a READ_BURST reply | No reply byte is written while TXE# is high, and no byte is lost or repeated when TXE# falls again |
| IF-USB-3 | Offer a continuous 65,543-byte WRITE_BURST with RXF# held low | Every byte is taken exactly once, RD# goes high before the 8-byte skid buffer overflows, no byte dropped when the core side stalls [S: Buffer depths, USB skid buffer] |
| IF-USB-4 | RESET_PULSE bit 4 while the FT232H model holds RXF# low | RD#, WR# and OE# are high and the data bus is released (not driven) for the whole USB reset [S: Ports in and after reset] |
| IF-USB-5 | After IF-USB-4 ends, send READ of 0x0000 | Reply 0xA2 0x31 0x43 0x45 0x47 [I: Registers, ID] |
| IF-USB-6 | Sustained POSTs back to back | USB crossings carry at least 40 MB/s with no overflow of either crossing [S: Crossings] |

### RGMII pins (per port, `tx_clk` and `ethN_rxc`)

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-RGMII-1 | Send one WRITE frame | TXD and TX_CTL change on `tx_clk`, TXC is `tx_clk_90` (edges 2 ns after `tx_clk`), frame is 7 x 0x55, 0xD5, destination = PORT_PEER, source = PORT_MAC, EtherType 0x88B5, 12-byte header, payload, pad to 60 bytes, IEEE 802.3 FCS [I: Top-level ports; S: Frame format] |
| IF-RGMII-2 | MAC bytes on the wire | Bits 47:40 of PORT_PEER go first, reset value 02:47:45:43:01:0p, source 02:47:45:43:00:0p [I: Registers] |
| IF-RGMII-3 | Header fields of a sent WRITE | Byte 0 = 0x01, byte 1 = transmit epoch, bytes 2-3 sequence big-endian, 4-7 address big-endian, 8-9 length, 10 = 0, 11 = 0 [S: Frame format] |
| IF-RGMII-4 | Two back-to-back 1,024-byte WRITE frames | Gap between FCS end and next preamble is at least 12 byte times, payload share 95.3 % at line rate [S: Frame format] |
| IF-RGMII-5 | Receive a frame with RX_ER asserted on one byte | Frame dropped, PORT_RX_DROPPED +1, no write at the landing [S: Frame format] |
| IF-RGMII-6 | Receive a WRITE frame with a bad FCS | Dropped, PORT_RX_DROPPED +1, and every later WRITE of that epoch is dropped and a NACK names the lost number [S: Transport rules 3] |
| IF-RGMII-7 | Receive a frame with the wrong destination MAC, another with EtherType 0x0800, another with opcode 0 and opcode 7, another of 63 bytes with FCS | Each dropped and counted once in PORT_RX_DROPPED [S: Frame format] |
| IF-RGMII-8 | Receive a WRITE with length 0, with length 1,025, with address[9:0] + length = 1,025, with fewer payload bytes than length | Each dropped and counted in PORT_RX_DROPPED [S: Frame format] |
| IF-RGMII-9 | Receive a WRITE whose address has bit 27 set | No SDRAM write, a STATUS frame (byte 10 = 1, sequence = that frame) is sent before the ACK that covers it, ACK status byte counts it [S: Frame format; Transport rules 4, 5] |
| IF-RGMII-10 | Receive a frame with a wrong source MAC | Accepted (source MAC not checked) [S: Frame format] |
| IF-RGMII-11 | In-band status RXD[0] = 0 between frames | `link_up` falls, PORT_STATUS[0] = 0, running peer requests end LINK_DOWN [S: Link and rejoin] |
| IF-RGMII-12 | Stop `eth0_rxc` | Counted lost after 3 housekeeping ticks without an edge (2 to 3 us), `link_up[0]` = 0, PORT_STATUS[1] = 0 [S: Link and rejoin] |
| IF-RGMII-13 | Restart `eth0_rxc` with in-band link | PORT_STATUS[1] = 1 after 1,000 ticks (1 ms) without loss, then SYNC with epoch + 1, `msg_ready[0]` = 0 until SYNC_ACK [S: Link and rejoin; Transport rules 7] |
| IF-RGMII-14 | Drift `eth0_rxc` by +-100 ppm (the 1000BASE-T tolerance, not stated in the documents) against `tx_clk` with frames at line rate | No loss, receive crossing never fills [S: Buffer depths] |
| IF-RGMII-15 | Transmit reset (RESET_PULSE bit 5) during a frame | TX_CTL low from the second `tx_clk` edge of the reset on, frame cut [S: Ports in and after reset] |
| IF-RGMII-16 | Core reset during a frame | Transmit MAC ends the frame with an uninverted FCS, so a peer model reports an FCS error [S: Resets] |

### Transport (on the RGMII ports)

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-ETH-1 | After core reset, link comes up | First SYNC carries epoch 1, WRITE frames numbered from 0 after SYNC_ACK [S: Transport rules 9, 7] |
| IF-ETH-2 | Peer withholds ACKs, engines offer 20 messages | At most 15 WRITE frames unacknowledged, `msg_ready` holds the rest [S: Transport rules 1] |
| IF-ETH-3 | Peer sends no ACK after a WRITE | Every open message confirmed with status 3 about 200 us after the timer start (tolerance see GAP-ETH-9), then SYNC with epoch + 1 [S: Transport rules 6, 7] |
| IF-ETH-4 | Peer sends SYNC_ACK with the wrong epoch | Ignored, SYNC repeated every 20 us [S: Transport rules 7] |
| IF-ETH-5 | Peer sends NACK 3 with 6 frames open | Frames 0 to 2 confirmed status 0, 3 to 5 status 2, then SYNC [S: Transport rules 3] |
| IF-ETH-6 | Peer sends STATUS for frame 2, then ACK 4 with status byte 1 | Message 2 confirmed with status 4, messages 0, 1, 3 and 4 with status 0 [S: Transport rules 4, 5] |
| IF-ETH-7 | Peer sends ACK 4 with status byte 1 and no STATUS frame | Every message newly covered (0 to 4) confirmed status 4 [S: Transport rules 5] |
| IF-ETH-8 | Peer sends ACK of an older epoch | Dropped, no confirmation, PORT_RX_DROPPED +1 [S: Transport rules 1; I: Where requests meet] |
| IF-ETH-9 | Receive WRITE 0, 1, 2 whose landings complete | One or more ACKs, last one names 2, each sent only after all write responses of the covered frames [S: Transport rules 2] |
| IF-ETH-10 | Receive WRITE 0, drop 1, receive 2 | NACK 1 sent after frame 0's responses, frame 2 dropped and counted [S: Transport rules 3] |
| IF-ETH-11 | Receive SYNC while a landed frame waits for a response | SYNC dropped, taken 20 us later when sent again, SYNC_ACK echoes the epoch [S: Transport rules 8] |
| IF-ETH-12 | Receive SYNC with the current epoch | Taken as a new SYNC, expected number 0, SYNC_ACK sent [S: Transport rules 8] |
| IF-ETH-13 | Pending SYNC_ACK, STATUS, NACK, ACK and SYNC at once | Sent one at a time ahead of the next WRITE in that order [S: Transport rules 4] |
| IF-ETH-14 | 17 STATUS frames due at once | 16 queued, behaviour of the 17th see GAP-ETH-6 |
| IF-ETH-15 | Both ports land 1,024-byte WRITEs at line rate for 10 ms | No frame dropped for room, PORT_RX_FRAMES counts every frame, 119 MB/s per port [S: Traffic; Buffer depths] |

### MDIO, PHY reset, LEDs

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-MDIO-1 | Write PORT_CONTROL bits 2, 3, 4 in all 8 combinations | MDC pin = bit 2, MDIO pin driven to bit 3 when bit 4 = 1 and released when bit 4 = 0 [I: Top-level ports] |
| IF-MDIO-2 | PHY model drives MDIO 0 and 1 with bit 4 = 0 | PORT_STATUS[2] follows the pin (latency see GAP-REG-PSTAT-2) |
| IF-MDIO-3 | Write PORT_CONTROL bit 1 = 1, then 0 | `ethP_reset_n` follows bit 1, and is 0 from reset [I: Registers] |
| IF-LED-1 | Run 2 s | `led[0]` toggles at about 1.5 Hz |
| IF-LED-2 | Bring link 0 up, then down | `led[1]` follows link 0 up, `led[2]` link 1, `led[3]` is STATUS[2] and STATUS[3] [I: Top-level ports] |

### SDRAM pins (per channel, `sdram_clk`)

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-SDR-1 | Power-on | COMMAND INHIBIT from configuration, 13,334 cycles of wait, PRECHARGE ALL, two AUTO REFRESH, LOAD MODE REGISTER with address 0x0030, then STATUS ready [S: SDRAM controller] |
| IF-SDR-2 | Any traffic for 1 s | Every timing of the SDRAM timing table met (tRCD 3, tRP 3, tRAS 6, tWR 2, tRFC 9, tMRD 2, tRRD 2, CL 3), no interval between refreshes above 1,024 cycles [S: SDRAM controller] |
| IF-SDR-3 | Write host address 0x0000_1C40 through the window | Channel B, SDRAM word 0x310: column 0x110, bank 1, row 0, DQM low only on the written byte lanes [S: Address mapping] |
| IF-SDR-4 | Window writes to host addresses 0x0000_0400 and 0x0000_0800 | The first lands on channel B at channel byte 0, the second on channel A at channel byte 0x400 (column 0x100) [S: Address mapping] |
| IF-SDR-5 | Subsystem writes a 16-beat burst | 64 WRITE commands in one row, no gap while beats keep up [S: SDRAM controller] |
| IF-SDR-6 | `sdram_clk_pin` against `sdram_clk` in a timing simulation | Pin clock edges 3.05 ns (146 degrees) after `sdram_clk` [S: Units and clocks] |
| IF-SDR-7 | Read of a 256-byte burst, row hit, channel idle | 67 `sdram_clk` cycles per burst, at least 466 MB/s per channel with every burst a row miss [S: SDRAM efficiency] |

### Subsystem boundary: descriptor posting and free slots

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-DESC-1 | Post one valid descriptor | 194 transfers, `desc_last` only on word 193 [I: Subsystem boundary] |
| IF-DESC-2 | Hold `desc_valid` with `desc_ready` low | `desc_data` and `desc_last` stable until the transfer (protocol assertion on the driver) |
| IF-DESC-3 | Post with `req_free` = 8 | `req_free` drops to 7 at the first word transfer (exact cycle see GAP-DESC-4) [S: Lifecycle] |
| IF-DESC-4 | Post 8 descriptors with every engine held busy | `req_free` 8 to 0, a ninth descriptor is taken whole and dropped, `desc_rejected_count` +1, no completion for it [I: Where requests meet] |
| IF-DESC-5 | Ninth first word in the same cycle as a dispatch frees a slot | Dropped and counted (the freed slot is not seen) [I: Where requests meet] |
| IF-DESC-6 | Core reset | `req_free` = 8 in reset and in the first cycle after [S: Ports in and after reset] |

### Subsystem boundary: completion head and acknowledgement

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-CPLH-1 | Set `cpl_word_index` = w in cycle t, w = 0 to 35 | `cpl_word` in t + 1 is word w of the head record [I: Subsystem boundary] |
| IF-CPLH-2 | Index 36 to 63, or queue empty | `cpl_word` = 0 one cycle later |
| IF-CPLH-3 | Completion whose record is being written | `cpl_count` does not rise before all 36 words are written [S: Completion record] |
| IF-ACK-1 | `cpl_ack_sequence` = head's sequence, handshake | Head removed, `cpl_count` - 1, `cpl_word` shows the next record [I: Subsystem boundary] |
| IF-ACK-2 | Sequence not equal to the head's | Transfer completes, nothing removed |
| IF-ACK-3 | Ack of the head repeated | Second one ignored, unless the next record has that sequence number (it cannot with 16 records) |
| IF-ACK-4 | 16 records waiting, then an engine finishes its request | Engine waits (`engine_busy` stays 1), record appears once after an ack [S: Lifecycle] |

### Subsystem boundary: memory channels

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-MREQ-1 | Every memory request of any test | Burst of 1 to 16 beats inside one aligned 256-byte block, so one channel and one row [S: Burst rules] |
| IF-MREQ-2 | Write burst | `mem_req_valid` high from first to last beat with no gap, `mem_req_last` on the last beat only [I: Subsystem boundary] |
| IF-MREQ-3 | Drop `mem_req_ready` in mid-burst | Valid held, payload stable, burst resumes, no beat repeated or lost |
| IF-MREQ-4 | Tags of all requests | Tag = {engine, local}, read local 0 to 7, write local 0 to 15, never two open reads with one tag on one channel [I: Subsystem boundary] |
| IF-MREQ-5 | One engine, 17th write while 16 are open | Not offered until a response returns [S: Scatter] |
| IF-MREQ-6 | Write beat byte lanes | Byte i of `mem_req_data` is channel byte 16 x beat + i, `mem_req_strb` marks exactly the bytes of the output stream |
| IF-MRD-1 | Memory model returns a read burst | Beats on consecutive cycles, tag and `err` on each, `mem_rd_last` on the last, in request order per channel [I: Subsystem boundary; S: Burst rules] |
| IF-MRD-2 | `mem_rd_err` = 1 on a read burst of a running request | Request completes MEMORY_ERROR once all counts are zero, no write burst starts at the boundary after the latch except those that Lifecycle still lets start (up to 7) [S: Lifecycle; Model checking 2] |
| IF-MWR-1 | `mem_wr_resp_err` = 1 | Request completes MEMORY_ERROR |
| IF-MWR-2 | Completion of a host request | Record written only after the last write response of the request [R; S: Lifecycle] |

### Subsystem boundary: messages, confirmations, link

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-MSG-1 | Peer request | Every message 1 to 1,024 bytes inside one aligned 1 KB remote block, first byte in lane `msg_addr[3:0]`, `msg_strb` exactly the message bytes, `msg_valid` never drops inside a message [I: Subsystem boundary] |
| IF-MSG-2 | `msg_ready` pattern from the port model | Ready given only at the first beat with room, then held to the last |
| IF-MSG-3 | Message id of each message | {engine, local}, never reused while unconfirmed |
| IF-MSG-4 | Two engines send to one port | Whole messages alternate between engines, one engine's messages in order [I: Where requests meet] |
| IF-CONF-1 | Confirmation status 0 to 4 for one message each | Request status none, LINK_DOWN, MESSAGE_FAILED, MESSAGE_FAILED, REMOTE_MEMORY_ERROR [I: Subsystem boundary] |
| IF-CONF-2 | Peer request, all messages confirmed 0, link up | SUCCESS, completion after the last confirmation |
| IF-CONF-3 | Peer request, all messages confirmed 0, then `link_up` falls before the record | LINK_DOWN [I: Where requests meet] |
| IF-LINK-1 | `link_up` = 0 when the peer request reaches the head | Completes LINK_DOWN at once, `ran` = 0, engine 0 [S: Checks and status codes] |
| IF-LINK-2 | `link_up` falls while a peer request loads its descriptor | LINK_DOWN [S: Model checking 4] |
| IF-LINK-3 | `link_up[1]` falls during a host-destination request | No effect on it |
| IF-LINK-4 | Port 0 cable pulled while a port 0 peer request, a port 1 peer request and a host request run | Only the port 0 request ends LINK_DOWN, the other two SUCCESS [R] |
| IF-LINK-5 | Bad descriptor posted between two good ones | Only it fails, the good ones complete SUCCESS [R] |

### Subsystem boundary: ECC injection, status, housekeeping

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-ECCI-1 | Pulse `ecc_inject_arm` with engine e, output r, single | The next partial-parity write of (e, r) has data bit 0 of cw0 flipped, the next read corrects it, `ecc_corrected_count` +1 [S: ECC] |
| IF-ECCI-2 | Same with double | Request on engine e completes ECC_ERROR |
| IF-ECCI-3 | Arm with bit 4 and bit 5 | Double [I: Registers] |
| IF-STAT-1 | Any request | `engine_busy[e]` 1 from dispatch to the end of the completion, `ecc_corrected_count` saturates at 65,535 |
| IF-HK-1 | Run 1,000 cycles | `hk_tick` high exactly one cycle in every 50 |

### Subsystem boundary in and after resets

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-RST-1 | Core reset mid-traffic | In reset: `desc_ready`, `cpl_ack_ready`, `mem_req_valid`, `mem_req_ready`, `msg_valid`, `msg_ready`, `mem_rd_valid`, `mem_wr_resp_valid`, `msg_conf_valid`, `link_up`, `engine_busy`, `cpl_count`, `cpl_word` 0, `req_free` 8 [S: Ports in and after reset] |
| IF-RST-2 | First cycle after core reset | Same values, `desc_ready`, `cpl_ack_ready` and `mem_req_ready` 1 from the second cycle, `msg_ready` 1 only with `msg_valid` and room |
| IF-RST-3 | Descriptor offered in the first cycle after core reset | Not taken in that cycle, taken from the second |
| IF-RST-4 | Six memory beats offered right after core reset with the SDRAM crossing still closed | All six taken, the seventh waits until the crossing reopens, none lost [S: Ports in and after reset] |
| IF-RST-5 | SDRAM channel reset with a read and a write open | Read answered with beats + 1 beats of `err`, write with one `err` response, open requests first, requests end MEMORY_ERROR [S: Resets] |
| IF-RST-6 | New request to a channel in reset | Answered with `err` at once, `mem_req_ready[c]` takes it |
| IF-RST-7 | Port reset (bit 2) with messages open and offered | `link_up[p]` 0, every open and every new message gets one confirmation with status 1, no engine stalls [S: Resets] |
| IF-RST-8 | Transmit reset, pulse written in cycle 0 | Reset requested cycles 2 to 65, `link_up[0]` 0 from cycle 2, core side released cycle 68, `link_up[0]` 1 from cycle 69 if the link is good, `msg_ready[0]` 0 until SYNC_ACK [S: Ports in and after reset] |
| IF-RST-9 | RESET_HOLD bit 5 written in cycle 0 | Transmit reset requested from cycle 1 |
| IF-RST-10 | Receive reset with whole frames in the receive buffer | Those WRITE frames do not land and each counts in PORT_RX_DROPPED, the frame being received is cut and not counted [S: Resets] |
| IF-RST-11 | RESET_HOLD of the receive domain for 10 us | Clock counted lost, `link_up` stays 0 until 1 ms after the hold ends |
| IF-RST-12 | RESET_PULSE of the receive domain | Port back without the 1 ms wait [S: Link and rejoin] |
| IF-RST-13 | USB reset while a POST is streaming | Descriptor finishes, request runs and completes, completions stay [S: Resets] |
| IF-RST-14 | USB reset while a command is half received | Command dropped, nothing written |
| IF-RST-15 | Any reset | No X on a control output in a four-state simulation after the reset ends [R] |
| IF-RST-16 | Memory request in the first cycle after an SDRAM channel reset ends | Taken and answered with `err` until the controller is initialized and the crossing reopens, then served normally [S: Ports in and after reset] |
| IF-RST-17 | Message offered to port p in the first cycle after a port, transmit or receive reset ends | Taken and confirmed with link down while `link_up[p]` is 0, never stalled [S: Ports in and after reset] |
| IF-RST-18 | First cycle after a transmit reset | Transmit crossing takes no word from the framer, framer takes no control frame or message [S: Ports in and after reset] |
| IF-RST-19 | First cycle after a receive reset | Receive crossing offers no word to the receive buffer |
| IF-RST-20 | Each reset alone (core, SDRAM A, SDRAM B, port, transmit, receive, USB) in mid-traffic of both ports and four engines | Every posted request completes exactly once, only the requests named in [I: Where requests meet] fail, output bytes of the others equal the model [R] |

### Register bus and register map

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-REG-BUS-1 | Two commands back to back | Accesses in command order, `reg_ready` low while one is open [I: Registers] |
| IF-REG-BUS-2 | Plain read in cycle t | Data in t + 1, CPL_HEAD read later (see GAP-REG-BUS-5), MEMWIN_DATA when the memory access ends |
| IF-REG-BUS-3 | Read every address 0x0000 to 0xFFFC not in the map | 0 |
| IF-REG-BUS-4 | Write 0xFFFFFFFF to every address not in the map, then read every register | Register values unchanged |
| IF-REG-BUS-5 | Write 0xFFFFFFFF to each RO register | Read value unchanged |
| IF-REG-BUS-6 | Read each WO register (RESET_PULSE, CPL_ACK, ECC_INJECT) | 0 |
| IF-REG-ID-1 | Read 0x0000 | 0x47454331 |
| IF-REG-VERSION-1 | Read 0x0004 | 0x00010000 |
| IF-REG-SCRATCH-1 | Read after reset, write 0xA5A5A5A5, 0x5A5A5A5A, read each | 0, then the written values |
| IF-REG-SCRATCH-2 | Write SCRATCH during a request | Request unaffected [I: Where requests meet] |
| IF-REG-STATUS-1 | Read after power-on and init | Bits 0 to 3 = 1, bits 4, 5 = 0 (ports disabled) |
| IF-REG-STATUS-2 | RESET_PULSE bit 0 | STATUS[2] 0 until the channel is back (about 33 `sdram_clk` cycles plus the crossing) |
| IF-REG-STATUS-3 | Bring link 1 up | STATUS[5] = 1 and PORT_STATUS[0] of port 1 = 1 |
| IF-REG-STATUS-4 | Drop PLL B lock for 10 us in simulation | STATUS[1], [2], [3] = 0, both channels answer `err`, running host requests end MEMORY_ERROR, channels ready again 100 us after relock [S: SDRAM controller; Resets] |
| IF-REG-HOLD-1 | Read after reset, write 0x1EF, read, write 0 | 0, then 0x1EF (bit 4 is left out, see GAP-REG-HOLD-1) |
| IF-REG-HOLD-2 | RESET_HOLD bit 0 = 1 for 100 us during a request | STATUS[2] 0, every request on channel A ends MEMORY_ERROR, window access gets `err` |
| IF-REG-HOLD-3 | RESET_HOLD bit 2 = 1, then 0 | Port down while 1, running requests to it LINK_DOWN, rejoins with SYNC |
| IF-REG-HOLD-4 | RESET_HOLD bits 1, 3, 5, 6, 7, 8 each alone for 10 us during traffic | Effects of the matching row of [S: Resets], held for the whole time the bit is 1 |
| IF-REG-PULSE-1 | RESET_PULSE each bit 0 to 8 alone | Reset of 64 core cycles of that domain with the effects of [S: Resets] |
| IF-REG-PULSE-2 | Read RESET_PULSE | 0 |
| IF-REG-REQFREE-1 | Read after reset, after posting n descriptors with engines busy | 8, then 8 - n |
| IF-REG-REQREJ-1 | Four engines held busy and 8 requests waiting, one more POST | Reply status 1, REQ_REJECTED = 1, no completion for it |
| IF-REG-CPLCOUNT-1 | n requests complete, none acknowledged | CPL_COUNT = n up to 16 |
| IF-REG-CPLACK-1 | Write the head's sequence number | CPL_COUNT - 1, CPL_HEAD word 1 shows the next number |
| IF-REG-CPLACK-2 | Write a wrong number, then the same number twice | Nothing removed, then one record removed [S: Completion record] |
| IF-REG-CPLACK-3 | Acknowledge sequence 0x0102 by the 7-byte example | Record 0x0102 removed [I: USB commands] |
| IF-REG-CPLHEAD-1 | Read CPL_HEAD[0..35] of a record | Word 0 = tag, status, engine, `ran`, reserved 0, word 1 sequence in [15:0], words 2 to 35 = 0 |
| IF-REG-CPLHEAD-2 | Read CPL_HEAD words with the queue empty | 0 for every word |
| IF-REG-CPLHEAD-3 | Two reads of the head | Same words, record not removed |
| IF-REG-ENGSTAT-1 | Start one request | ENGINE_STATUS bit of its engine 1 until the completion, lowest free engine chosen |
| IF-REG-ECCINJ-1 | Write 0x11 (engine 1, output 0, single), then run a 3 + 2 request on engine 1 (engine 0 held busy) | ECC_CORRECTED + 1, output bytes equal the model [S: ECC] |
| IF-REG-ECCINJ-2 | Write 0x21 | Request completes ECC_ERROR, ECC_CORRECTED unchanged |
| IF-REG-ECCINJ-3 | Write 0x11, then 0x01 | Disarmed, request completes SUCCESS with no correction |
| IF-REG-ECCINJ-4 | Each of the 16 (engine, output) pairs with single, on an m = 4 request | Correction counted only for the request on that engine, output bytes equal the model |
| IF-REG-ECCINJ-5 | Injection on the last source of a segment | Found and corrected by the drain read, not the loop [S: ECC] |
| IF-REG-ECCCORR-1 | Force 70,000 corrected cycles | ECC_CORRECTED = 65,535 |
| IF-REG-ECCCORR-2 | Two corrections in one engine in one cycle, then corrections in two engines in one cycle | + 1, then + 2 [S: ECC] |
| IF-REG-PCTL-1 | Read PORT_CONTROL of both ports after reset | 0x00000008 |
| IF-REG-PCTL-2 | Enable port with PHY out of reset and link | PORT_STATUS[0] and `link_up` 1 once the receive clock is good and the in-band status shows link, then the SYNC exchange [S: Link and rejoin] |
| IF-REG-PCTL-3 | Write enable 0 during a peer request | LINK_DOWN for running requests to that port [I: Where requests meet] |
| IF-REG-PSTAT-1 | Read PORT_STATUS after reset | 0 |
| IF-REG-PSTAT-2 | Rejoin after link loss | Bits 15:8 (transmit epoch) one higher after SYNC_ACK |
| IF-REG-PSTAT-3 | Peer SYNC with epoch 5 taken | Bits 23:16 = 5 |
| IF-REG-RXFR-1 | Land n good WRITE frames | PORT_RX_FRAMES + n, counted only after all write responses [I: Where requests meet] |
| IF-REG-RXDR-1 | One frame per drop reason (FCS, header, room, sequence, epoch) | PORT_RX_DROPPED + 1 each |
| IF-REG-RXFR-2 | Port reset, then frames | Counters keep counting, cleared by core reset only |
| IF-REG-TXFR-1 | Send n WRITE frames | PORT_TX_FRAMES + n (see GAP-REG-PTX-1 for control frames) |
| IF-REG-TXFR-2 | Force counter to 0xFFFFFFFF | Wraps to 0 on the next frame (32-bit counter per [S: Resources]) |
| IF-REG-MAC-1 | Read MAC registers of port p after reset | MAC_LO 0x4543000p, MAC_HI 0x00000247, PEER_LO 0x4543010p, PEER_HI 0x00000247 |
| IF-REG-PORT1-1 | Read and write 0x0300 to 0x0320 and 0x0224 to 0x02FC | Port 1's registers at 0x0300 + offset, the gap reads 0 and ignores writes [I: Registers] |
| IF-REG-MAC-2 | Change PORT_MAC_LO between frames | Next frame uses the new source MAC, received frames to the old MAC dropped |
| IF-REG-MAC-3 | Change PORT_PEER between frames | Next frame carries the new destination, peer drops it, request MESSAGE_FAILED [I: Where requests meet] |
| IF-REG-TCTL-1 | Write 0x1 (arm) | Trigger in the next cycle, start entry written in the trigger cycle, read shows [1] triggered |
| IF-REG-TCTL-2 | Write 0x5, then post | Read [2] = 1 until the first descriptor word is accepted, trigger in that cycle |
| IF-REG-TCTL-3 | Write 0x7 | Trigger in the next cycle (bit 1 overrides bit 2) |
| IF-REG-TCTL-4 | Write 0x9 | Trace cleared and disarmed, no arm, read 0 |
| IF-REG-TSTAT-1 | Capture one 8 + 4 host request with split lists | TRACE_STATUS entries used at most 6,144, overflow 0 [S: Depth] |
| IF-REG-TSTAT-2 | Trigger and let 8,192 entries fill | full = 1, entries used = 8,192, recording stops |
| IF-REG-TSTAT-3 | Make a source fire into a full four-entry queue | overflow = 1 |
| IF-REG-TRA-1 | Write TRACE_READ_ADDR = 5, read LO, HI twice | Entries 5 and 6, TRACE_READ_ADDR reads 7 |
| IF-REG-TRD-1 | Decode a capture | Run, response and start entries as in [S: Trace], kinds 00, 01, 10, probe bits as the probe table |
| IF-REG-MWA-1 | Write MEMWIN_ADDR 0x100, write MEMWIN_DATA 3 times | Host words 0x100, 0x104, 0x108 written, MEMWIN_ADDR reads 0x10C |
| IF-REG-MWD-1 | Read MEMWIN_DATA after a landed frame is counted | Frame's data [I: Where requests meet] |
| IF-REG-MWS-1 | Window access with the channel in RESET_HOLD | MEMWIN_STATUS = 1, next good access sets it to 0 |

### USB commands

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-CMD-WRITE-1 | 0x01 0x08 0x00 0x78 0x56 0x34 0x12 | SCRATCH = 0x12345678, no reply byte |
| IF-CMD-READ-1 | 0x02 0x08 0x00 | 0xA2 0x78 0x56 0x34 0x12 |
| IF-CMD-READ-2 | READ of 0x0044 | 0xA2 then CPL_HEAD word 1 least significant byte first [I: USB commands] |
| IF-CMD-WBURST-1 | 0x03 0x08 0x00 0x02 0x00, 3 words | SCRATCH = third word, three writes seen on the bus |
| IF-CMD-WBURST-2 | WRITE_BURST of 65,536 words to MEMWIN_DATA | 256 KB written to consecutive host words |
| IF-CMD-RBURST-1 | 0x04 0x10 0x04 0x01 0x00 (TRACE_DATA_HI, 2 words) | 0xA4, then 8 bytes, TRACE_READ_ADDR advanced by 2 |
| IF-CMD-RBURST-2 | READ_BURST count - 1 = 0xFFFF of ID | 0xA4 and 65,536 copies of 0x47454331 |
| IF-CMD-POST-1 | POST of a valid 3 + 2 descriptor with a free slot | 0xA5 0x00, then a completion with SUCCESS and bytes equal to the model |
| IF-CMD-POST-2 | POST with REQ_FREE = 0 | 0xA5 0x01, REQ_REJECTED + 1, no completion ever |
| IF-CMD-POST-3 | READ right behind a POST | READ reply only after the descriptor stream is done, so REQ_FREE reflects the post |
| IF-CMD-CRST-1 | 0x06, then READ of CPL_COUNT in the same USB transfer | No reply to 0x06, READ answered after the core reset with 0 |
| IF-CMD-CRST-2 | CORE_RESET with requests running | Queues emptied, sequence restarts at 0, ports need set-up again (PORT_CONTROL = 0x8) |
| IF-CMD-UNK-1 | Byte 0x00, then READ of 0x0000 | 0x00 dropped, READ answered |
| IF-CMD-UNK-2 | Each byte 0x07 to 0xFF, each followed by READ of ID | Each dropped, every READ answered with 0xA2 0x31 0x43 0x45 0x47 |

### Descriptor checks and completion records

| ID | Stimulus | Expected outcome |
|---|---|---|
| IF-STS-1 | Opcode 0, 3, 15 | BAD_OPCODE (0x01), `ran` 0, engine 0 [S: Checks and status codes] |
| IF-STS-2 | Word 0 bit 23, bit 31 set, otherwise valid | BAD_OPCODE |
| IF-STS-3 | k = 0, k = 33, k = 63 | BAD_K |
| IF-STS-4 | m = 0, 5, 7 | BAD_M |
| IF-STS-5 | Destination 3 | BAD_DESTINATION |
| IF-STS-6 | Source element count 0, 65, word 1 bit 7 set, one length 0, one length 2^24 + 1, total 16,384 k - 1 | BAD_SOURCE_LIST |
| IF-STS-7 | Source lengths of exactly 2^24 with a matching total | Accepted |
| IF-STS-8 | Output count 0, 17, word 1 bit 13 set, total 16,384 m + 1 | BAD_OUTPUT_LIST |
| IF-STS-9 | Host destination, output element with address + length = 2^27 | Accepted |
| IF-STS-10 | Same with 2^27 + 1, and a source element likewise | BAD_ADDRESS |
| IF-STS-11 | Peer destination, output element with address 0xF000_0000 | Not BAD_ADDRESS, runs, peer landing fails, REMOTE_MEMORY_ERROR |
| IF-STS-12 | Opcode 0 and k = 0 and m = 0 | BAD_OPCODE (first in order) |
| IF-STS-13 | Peer destination, port down, k = 0 | BAD_K (descriptor checks first) |
| IF-STS-14 | Link down and ECC double error in one cycle | LINK_DOWN. With an ECC and a memory error in one cycle, ECC_ERROR [S: Checks and status codes] |
| IF-STS-15 | Entries past the element counts filled with garbage | Ignored |
| IF-STS-16 | Two requests with the same tag | Two completions with that tag, distinct sequence numbers [I: Where requests meet] |
| IF-STS-17 | Bad request behind a good one that waits for an engine | Bad one completes after the good one is dispatched |
| IF-STS-18 | Recover with a matrix computed by the host for every erasure of up to 4 strips of 8 | Recovered strips equal the originals [R] |
| IF-STS-19 | Lists split mid-element and mid-lane, strip boundary inside an element | Output bytes equal the model [S: Descriptor format] |
| IF-CPL-1 | Several completions | Sequence 0, 1, 2, ... after a core reset, reserved bits 0, checksum words 0 |
| IF-CPL-2 | Two engines complete in one cycle and a rejected head request is due | Records in engine order, the rejected one last [S: Lifecycle] |

## Part 2. What the documents leave undecided

Two host commands to one register are decided: the register block takes one access at a time in command order [I: Registers], so their outcome is program order and is not listed below. Every other meeting, reset and error case found is listed, each with the question, the reason it is open and the check that decides it once answered. Where a section gives a rule for one case and not for a neighbouring one, the neighbour is listed. The open points that most affect what can be coded now are the encoding of `mem_req_beats` (GAP-MEM-1), whether a message confirmed with link down is still sent later (GAP-MEET-28), messages that can wait without limit on a silent peer (GAP-MSG-2), the 16-id limit on open messages (GAP-MSG-3), the lack of any way for the host to regain command framing (GAP-CMD-1, GAP-RST-8, GAP-RST-9), and overlaps between one request's sources and outputs or between two running requests (GAP-MEET-7, GAP-MEET-8).

Of the registers, only TRACE_CONTROL (trigger state), ECC_INJECT (armed state) and CPL_ACK (the head record) can be written while hardware changes the same state. TRACE_READ_ADDR and MEMWIN_ADDR advance only on a register access, so their writes and advances are ordered by the bus.

### Requests that meet on one address or resource

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-MEET-1 | The queue is empty and record N is being written (its 36 cycles). A CPL_ACK of N arrives in that window. Is it ignored, or does it remove N when N becomes visible? | [S: Completion record] says a record "is counted in `cpl_count` only when all of it is written" and that "a wrong sequence number is ignored", but not what the head is while a record is half written. | Drive `cpl_ack_sequence` = N in each of the 36 write cycles and the cycle `cpl_count` rises. Expected (once stated): ignored in every one, `cpl_count` = 1 afterwards. |
| GAP-MEET-2 | The ack that takes the queue from 16 to 15 records lands in the same cycle as an engine's completion check that finds it full. Does the engine write in that cycle or wait a cycle? | [S: Lifecycle] "An engine whose completion finds the completion queue full waits", with no same-cycle rule. The interface gives one only for the request queue ("A slot freed by a dispatch in the cycle of the check is not yet seen"). | Fill 16 records, hold an engine at its completion, ack in cycle t, record the cycle its record write starts (t or t + 1). |
| GAP-MEET-3 | After an ack transfer in cycle t, from which cycle do `cpl_word` and `cpl_count` show the next head? | [I: Subsystem boundary] gives only "Removes the head record". | Hold `cpl_word_index` = 1, ack in t, sample `cpl_word` and `cpl_count` in t to t + 3. |
| GAP-MEET-4 | The host reads CPL_HEAD words one by one. If the queue goes from empty to one record between two reads, the host sees word 0 = 0 and word 1 = a sequence number. What read procedure is intended (CPL_COUNT first, or word 0 nonzero as the valid mark)? | [I: Registers] "0 when empty" per word, and no procedure is given. A real record never has word 0 = 0 (a record with `ran` = 0 has a nonzero status), but the documents do not say so. | Host-level test that completes a request during a head readout and checks that the documented procedure never returns a mixed record. |
| GAP-MEET-5 | An engine frees in the same cycle as the head request's dispatch check. Is the freed engine seen? This sets the engine field of the completion. | [S: Lifecycle] "the head request goes to the lowest-numbered free engine" and "Only then are the engine and its tags free", with no same-cycle rule. | Engine 0 completes in cycle t, engine 3 free, head becomes ready in t. Record the engine field (0 or 3). |
| GAP-MEET-6 | When does `req_free` rise for a request that failed a descriptor check, and for a good one (at dispatch, at the end of the engine's descriptor load)? | [I: Subsystem boundary] says only where it drops, and [I: Where requests meet] mentions "a slot freed by a dispatch". | Post one bad and one good request into an idle subsystem, sample `req_free` every cycle to their completions. |
| GAP-MEET-7 | A request's own output list overlaps its source list (in-place recovery). What do the outputs hold? | [I: Where requests meet] covers two engines writing one address and a landing against an engine read, not one request reading what it writes. Segment p's outputs are written while segment p + 1's sources are read [S: Engine]. | 3 + 1 request with output element 0 = source element 1's address. Compare with the model's result and with the stated rule (undefined, or defined as reads of segment p + 1 before writes of segment p). |
| GAP-MEET-8 | Engine A writes outputs while engine B reads the same addresses as sources. Is a read burst all-before or all-after each overlapping write burst, as for landings? | Only landings and MEMWIN writes against an engine read are given ("The same holds for a MEMWIN_DATA write against a running request") [I: Where requests meet]. | Two requests, B's sources = A's outputs. Check every 16-byte beat of every read burst of B is wholly old or wholly new data. |
| GAP-MEET-9 | Two output elements of one request cover the same host bytes. Which data remains? | Not addressed. Writes of one engine go through one channel mux, but their order on a channel is not stated. | Output list with elements 0 and 2 at one address. Compare with "later in stream order wins" or with the stated rule. |
| GAP-MEET-10 | MEMWIN_DATA write and an engine write (or a landing write) to the same word. Which remains? | [I: Where requests meet] gives the MEMWIN write only against a running request's read. | Window write and an engine write to one word in the same cycle window, read back. Expected: order free at burst granularity, once stated. |
| GAP-MEET-11 | MEMWIN_DATA read against an engine or landing write of the same word. Can it return a mix of old and new bytes? | Burst atomicity is stated for "a read burst" of an engine only. | Window reads during a landing of 0xFF over 0x00 at that word. Expected all-old or all-new 32 bits. |
| GAP-MEET-12 | How long can a MEMWIN access wait behind landings and the subsystem, both served ahead of the window [S: Burst rules]? The register bus is held meanwhile, so CPL_ACK and all other accesses wait too. | No bound or fairness is given for the lowest requester. | Saturate channel A with both landings and an engine, issue a MEMWIN read, measure the latency against the bound to be stated. |
| GAP-MEET-13 | ECC_INJECT is armed in the same cycle as the stage 5 write of the chosen engine and output. Does that write take the flip, or the next one? | [I: Where requests meet] "ECC_INJECT applies to the next partial-parity write". | Arm in each of three cycles around a known write, observe `inject_taken` and which word is corrected. |
| GAP-MEET-14 | An injection is armed for (engine 0, output 0) and ECC_INJECT is written for (engine 1, output 1). Are both armed, or does the second replace the first? | [I: Registers] "arms one flip for the next partial-parity write of that engine and output". The boundary has one `ecc_inject[5:0]` bus and the buffer block an `inject_armed[3:0]` per engine [S: Partial-parity buffer ports], so per-output state is implied but not stated. | Arm both, run requests on engines 0 and 1, expect ECC_CORRECTED + 2 (or + 1 if replaced). |
| GAP-MEET-15 | "A write with both bits 0 disarms it." Does it disarm only the (engine, output) it names, or every armed injection? | Same section, "it" is undefined once several can be armed. | Arm (0, 0) and (1, 1), write 0x00 (engine 0, output 0, both bits 0), run both engines, count corrections. |
| GAP-MEET-16 | A RESET_PULSE bit is written again while its 64-cycle pulse runs. Does the pulse restart, extend or stay? | [S: Resets] "A pulse ... lasts 64 core cycles", nothing on a second write. | Pulse bit 0 in cycles 0 and 32, measure the reset request length (64 or 96 cycles). |
| GAP-MEET-17 | For the SDRAM and port resets (bits 0 to 3), is the request the OR of the RESET_HOLD bit and the stretched pulse, as for transmit and receive? | [S: Ports in and after reset] states the OR only for `port_tx_rst_async` and `port_rx_rst_async`. | Pulse bit 2, clear a held bit 2 during the pulse, measure the end of the reset. |
| GAP-MEET-18 | RESET_HOLD bit 2 (port) is released while bit 5 (that port's transmit) is still held, and the reverse. When does the port come back? | [S: Resets] describes each reset alone only. | Both holds, release in either order, record `link_up` and the SYNC. |
| GAP-MEET-19 | PORT_MAC_LO is written while a frame sits whole in the receive ring, not yet checked. Against which MAC is it checked? | [I: Where requests meet] "applies from the next frame", and [S: Frame format] "checked before any of it lands", which leaves "next" open on the receive side. | Queue a frame to the old MAC behind a slow landing, change the MAC, observe landed or dropped. |
| GAP-MEET-20 | A 48-bit MAC takes two writes (LO, HI). Does a frame sent or checked between them use a mixed address, or does one of the writes commit both halves? | No commit rule in [I: Registers]. | Write LO, send a frame, write HI, check the frame's source MAC. |
| GAP-MEET-21 | PORT_PEER changes after a message is admitted but before its frame starts. Old or new destination? | "applies from the next frame" [I: Where requests meet] without saying whether a frame is fixed at admission or at framing. | Admit a message behind a full line, change PORT_PEER, check the frame header. |
| GAP-MEET-22 | TRACE_CONTROL arm with bit 2 is written in the same cycle as a first descriptor word transfer, or one cycle before. Does that word trigger? | [I: Registers] "waits for the first descriptor word accepted at the boundary". | Align the arm write with a `desc_valid`/`desc_ready` transfer at offsets -1, 0, +1, read the start entry's cycle. |
| GAP-MEET-23 | TRACE_CONTROL clear in the same cycle as an entry write, and arm or trigger-now while a capture is running or full without a clear. Is the entry kept, is the capture restarted at entry 0 or continued, is a second start entry written? | [I: Registers] gives only clear winning over the bits of its own write. | Write 0x1 during a running capture, read TRACE_STATUS and entries 0 to 3. |
| GAP-MEET-24 | TRACE_DATA reads while a capture is still writing, and TRACE_STATUS entries used while it moves. Allowed, and coherent? | Readout procedure [I: Registers] assumes a finished capture without saying so. | Read entries during a capture and compare with a second readout after it ends. |
| GAP-MEET-25 | A request is dispatched during an SDRAM channel reset, but its traffic to that channel starts after the channel is back. MEMORY_ERROR or SUCCESS? | [I: Where requests meet] "an SDRAM reset ends the requests with memory traffic open or still to come on that channel with MEMORY_ERROR", where "still to come" has no end. | RESET_PULSE bit 1 while a request loads whose first channel B access is 2 us later, check its status. |
| GAP-MEET-26 | A peer request waits in the request queue (not dispatched) while its port goes down and comes back. LINK_DOWN or SUCCESS? | [S: Checks and status codes] checks the link "at dispatch", and [S: Model checking 4] latches from "a request still loading its descriptor", but a queued request is neither. | Hold engines busy, queue a port 0 request, pulse port 0 reset, free an engine after rejoin, read the status. |
| GAP-MEET-27 | Two confirmation events for one message in one cycle (ACK and link down, NACK and timeout, STATUS and ACK). Which `msg_conf_status` is given? | [I: Where requests meet] "from whichever event comes first", with no same-cycle order for the message (the request-level order is given in [S: Checks and status codes]). | Align a link loss with an incoming ACK covering an open message, record the status (0 or 1). |
| GAP-MEET-28 | A message confirmed with link down while the port was down may still be in the transmit buffer when the link returns. Is it then sent on the wire? | [S: Link and rejoin] says both "Going down fails every open message (link down)" and "A message that is still in the transmit buffer when the link comes back is sent after the SYNC exchange instead". Sending it would land data of a request that already ended. | Port down, engine sends a message (confirmed status 1), link back, watch the wire for that WRITE and the peer's memory. |

### Resets

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-RST-1 | In the first cycle after a core reset, can the USB command decoder start a register access, and is `reg_ready` 1? Same after a USB reset. | [S: Ports in and after reset] lists the subsystem ports only, and [R] asks for an access in the first cycle after each reset. | Queue a READ before CORE_RESET so it starts in the first cycle after, check the reply and the bus handshake. |
| GAP-RST-2 | Reply bytes of a READ issued just before CORE_RESET and still in the core-to-USB crossing when the reset starts. Sent or lost? | [S: Resets] keeps "Host bytes already in the USB crossing" but says nothing of the reply crossing, while [S: Resets] also says "A crossing is reset as a unit". | READ then CORE_RESET in one transfer with TXE# held high through the reset, count reply bytes after TXE# falls. |
| GAP-RST-3 | How long after a core reset ends are STATUS[3:2] 1 and the SDRAM crossings open again? | [S: Resets] "finishes its burst ... before its crossing is cleared and reopened", with no figure. [S: Ports in and after reset] only bounds the beats buffered meanwhile. | Core reset during a 16-beat write, measure the cycles to STATUS ready and to the seventh memory beat taken. |
| GAP-RST-4 | Does a core reset re-initialize the SDRAM (precharge, refresh, mode register) or only flush the controller? | The core reset row does not say the controllers are reset, and the Units table gives them `sdram_rst[c]` only. | Watch the SDRAM pins after CORE_RESET for PRECHARGE ALL and LOAD MODE REGISTER. |
| GAP-RST-5 | Is host memory content kept across a core reset, an SDRAM RESET_PULSE, and an SDRAM RESET_HOLD longer than 64 ms (does refresh go on in reset)? | Not stated anywhere. Data loaded through the window before a request depends on it. | Fill a pattern, apply each reset, read back through the window. |
| GAP-RST-6 | What happens at the SDRAM pins when a channel reset cuts a burst (is the row precharged, tWR and tRAS met)? | The core reset row says the controller finishes its burst, the SDRAM channel row says nothing. | RESET_PULSE bit 0 in mid-write, with an SDRAM model that checks every timing. |
| GAP-RST-7 | Pulse timing for bits 0 to 4 of RESET_PULSE and bits 0 to 3 of RESET_HOLD relative to the write (cycles 2 to 65, from cycle 1 for a hold, as in the bit 5 example?). | Only bit 5 has a worked example [S: Ports in and after reset]. | Per bit, record the first and last cycle of the domain's reset request. |
| GAP-RST-8 | After a USB reset, from which `usb_clk` cycle is a byte offered by the FT232H taken, and what happens to bytes the FT232H was already delivering or still holds (they are parsed as the start of a new command)? How does the host resynchronize? | [I: USB commands] "A USB reset drops a half-received command and any reply not yet sent", [S: Resets] "Clears the FIFO interface, both USB crossings", with no host procedure. | WRITE_BURST whose first word is RESET_PULSE bit 4, followed by further words, then READ of ID. State which bytes are parsed and check the ID reply. |
| GAP-RST-9 | If `usb_clk` stops (cable out, FT232H reset) in the middle of a reply, does the command decoder stay blocked with a register access open? Does anything reset the USB domain except RESET_PULSE bit 4, which needs a working command path, and the button? | [S: Units and clocks] gives the USB interface `usb_rst` only, and no clock-loss rule like the receive MACs'. | Stop `usb_clk` during a READ_BURST reply, check that completions and traffic go on, restart the clock, check that the host can recover without the button. |
| GAP-RST-10 | A USB reset during a READ_BURST or WRITE_BURST that is executing. How many register accesses were done? Reads with side effects (TRACE_DATA_HI, MEMWIN_DATA advancing their address) matter. | [S: Resets] says the command decoder is cleared, not whether the access in progress ends. | READ_BURST of TRACE_DATA_HI with 1,000 words, USB reset in mid-burst, read TRACE_READ_ADDR. |
| GAP-RST-11 | A USB reset drops the 0xA5 reply of a POST whose descriptor has already started streaming, so the request runs but the host never learns it was accepted. How should the host tell? | [S: Resets] "A descriptor already streaming into the request queue finishes", [I: USB commands] "drops ... any reply not yet sent". | Reset right after the POST collection, check that REQ_REJECTED is unchanged and a completion with that tag appears, and that the documents say this is the way to tell. |
| GAP-RST-12 | Bound on the end of a port reset: "the same until the landing has been reset too", and the landing waits for its bursts and responses. What is the longest wait? | [S: Ports in and after reset] gives no figure. | Port reset while 16 landing slots wait on a busy channel, measure the time to `link_up` 1. |
| GAP-RST-13 | After a receive reset the port is down "until the in-band status has been seen again between frames". How many idle cycles count as seen, and what if the peer's frames leave only minimal gaps? | [S: Resets] and [S: Link and rejoin] name no count. | Receive reset with frames at line rate from the peer, measure the time to `link_up` 1. |
| GAP-RST-14 | In which cycle after a core reset does `hk_tick` first rise? The replay builds it as "every 50th cycle from the reset", so the phase must be exact. | [S: Replay] "as the housekeeping divider gives it", [I: Subsystem boundary] "High one cycle in 50". | Count cycles from the release to the first tick, compare with the replay bench's rule. |
| GAP-RST-15 | A core reset clears PORT_CONTROL, so `ethP_reset_n` goes low and both PHYs reset, and the links drop for the PHY's start-up time. Is that intended? | Follows from [I: Registers] ("the host must set up the ports again"), but the PHY reset is not stated as an effect. | CORE_RESET with the link up, check `ethP_reset_n` low during and after, and PORT_STATUS. |
| GAP-RST-16 | Minimum width of a `button_n` press, and whether it is debounced. A press resets every domain, USB included, so host bytes in flight are lost. | [I: Top-level ports] "the power-on reset, active low, with a pull-up", and [S: Crossings] "Button, none, core, 1, sync2". | Pulses of 10 ns, 40 ns, 1 us on `button_n`, check reset taken or not. |
| GAP-RST-17 | The 100 us power-on wait of an SDRAM controller, counted from PLL B lock, from the release of `sdram_rst`, or from configuration? | [S: SDRAM controller] "At power-up ... waits 13,334 cycles". | Delay PLL B lock in the testbench, measure the first PRECHARGE ALL against each candidate. |

### Registers: fields, reserved bits and out-of-range values

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-REG-BUS-1 | An address with bits 1:0 not 0 (READ of 0x0009). Decoded as the aligned register, or "not in the table" (0, writes ignored)? | [I: Registers] "Registers are 32 bits at 4-aligned byte addresses" and "Addresses not in the table read as 0". | WRITE 0x0009 = 0x1234, read SCRATCH and 0x0009. |
| GAP-REG-BUS-2 | Unnamed bits of RW registers: stored and read back, or read 0? RESET_HOLD [31:9], PORT_CONTROL [31:5], PORT_MAC_HI and PORT_PEER_HI [31:16], TRACE_READ_ADDR [31:16] and [15:13] ("bits 12:0 used"), MEMWIN_ADDR [31:27] and [1:0]. | The map names fields only. | Write 0xFFFFFFFF to each, read back, compare with the stated masks. |
| GAP-REG-BUS-3 | Unnamed bits of RO registers read 0? STATUS [31:6], REQ_FREE [31:4], REQ_REJECTED [31:16], CPL_COUNT [31:5], ENGINE_STATUS [31:4], ECC_CORRECTED [31:16], PORT_STATUS [7:3] and [31:24], TRACE_CONTROL read [31:3], TRACE_STATUS [15:4], TRACE_DATA_HI [31:4], MEMWIN_STATUS [31:1]. | Same. | Read each in every state reached by the testbench, assert the unnamed bits 0. |
| GAP-REG-BUS-4 | Unnamed bits in writes to WO registers (RESET_PULSE [31:9], CPL_ACK [31:16], ECC_INJECT [31:6]): ignored? In particular, does CPL_ACK compare only [15:0]? | Same. | CPL_ACK of 0xFFFF0000 + head sequence: removed or not. |
| GAP-REG-BUS-5 | CPL_HEAD read latency: "a CPL_HEAD read two cycles after that" reads as t + 3 (two after the plain read's t + 1) or t + 2. | [I: Registers] wording. | Register-bus monitor on a CPL_HEAD read. |
| GAP-REG-BUS-6 | Longest time `reg_ready` can stay low for a CPL_ACK (the completion queue not taking it) and for a MEMWIN access. | [I: Registers] "holds the bus until the completion queue has taken it", no bound. See GAP-MEET-12. | Ack while the completion unit writes records back to back, measure. |
| GAP-REG-SCRATCH-1 | Are all 32 bits of SCRATCH stored? | No field list. | Write 0xFFFFFFFF and 0x00000000, read back. |
| GAP-REG-STATUS-1 | STATUS[0] (PLL A locked) can never read 0, because PLL A's lock holds the core in power-on reset. Is the bit meant as a constant 1, or should it be a sticky "lock was lost" flag? | [S: Resets] "Power-on reset comes from the button and PLL A's lock and resets every domain". | Drop PLL A lock in simulation, read STATUS after relock. |
| GAP-REG-STATUS-2 | STATUS[4,5] and PORT_STATUS[0] "link up": the boundary `link_up` (clock good, in-band link, enabled, out of reset), or also the SYNC exchange done? Same for `led[1]`, `led[2]`. | [I: Registers] "link 0 up" without definition. | Peer silent (no SYNC_ACK) with a good PHY link, read STATUS[4]. |
| GAP-REG-HOLD-1 | RESET_HOLD bit 4 "reads 0". Does writing 1 to it do anything (hold the USB domain in reset, which would lock the host out)? | [I: Registers] says only how it reads. | Write 0x10, then READ of ID. |
| GAP-REG-PULSE-1 | RESET_PULSE with bit 4 and other bits in one write. Do the other bits take effect? | "each a reset of 64 core cycles" does not cover the write that resets its own path. | Write 0x11, check that SDRAM A resets and the USB path recovers. |
| GAP-REG-REQREJ-1 | REQ_REJECTED and `desc_rejected_count` are 16 bits. Do they wrap or saturate? Are they cleared by a core reset only? | ECC_CORRECTED is said to saturate, the frame counters to wrap, these neither. | Force 65,537 rejections, read the value. |
| GAP-REG-CPLACK-1 | Sequence numbers after 65,535: 0 again? | [S: Completion record] "one more for every record" in a 16-bit field. | 65,537 completions (or a forced counter), read word 1. |
| GAP-REG-CPLACK-2 | CPL_ACK with the queue empty, for any value. Ignored (there is no head to match)? See GAP-MEET-1 for the race. | [S: Completion record] defines a wrong number against a head only. | Ack 0 right after CORE_RESET, then complete a request, check record 0 is still at the head. |
| GAP-REG-ENGSTAT-1 | ENGINE_STATUS bit e falls "at the end of the request's completion". Which cycle, relative to the last of the 36 record writes and the `cpl_count` increment? Can software see the engine idle before the record is countable? | [I: Registers] has no cycle relation. | Poll both in one READ_BURST sequence, or monitor `engine_busy` and `cpl_count` at the boundary. |
| GAP-REG-ECCINJ-1 | An injection armed for an output r at or above the next request's m (output not active). Kept for a later request, dropped, or taken by a write that never happens? | [S: ECC] "the next partial-parity write of the chosen engine and output". | Arm output 3, run a 3 + 2 request then a 3 + 4 request, check which one sees the correction. |
| GAP-REG-ECCINJ-2 | Software cannot see whether an injection is armed or taken (ECC_INJECT reads 0, nothing else shows it). Is that intended? | [I: Registers] lists no status bit. | None possible from software, a documentation decision. |
| GAP-REG-PCTL-1 | With PORT_CONTROL enable 0, does the port still transmit (SYNC, ACK), receive, land frames, answer a peer's SYNC and count frames in PORT_RX_DROPPED? | [S: Link and rejoin] says only that the port is down. | Disable port 0 while the peer sends SYNC and WRITEs, watch the wire and the counters. |
| GAP-REG-PCTL-2 | Time from enable 0 to 1 until `link_up` 1, and is a new epoch always started? | Rule 7 [S: Transport rules] lists "a port reset or a rejoin" as losing state, and enable is not a reset. | Disable for 10 us and for 1 ms, re-enable, record `link_up` and the SYNC epoch. |
| GAP-REG-PSTAT-1 | During a SYNC exchange, does PORT_STATUS[15:8] show the new epoch (the one in the SYNC) or the old one until SYNC_ACK? | [I: Registers] "transmit epoch" only. | Read PORT_STATUS while the peer withholds SYNC_ACK. |
| GAP-REG-PSTAT-2 | Latency from the MDIO pin to PORT_STATUS[2], and from a clock change to PORT_STATUS[1]. Bit-banged MDIO reads need the first figure. | Not given (MDIO is captured on the core clock [S: Crossing delay bounds]). | Toggle MDIO in, find the first READ that sees it. |
| GAP-REG-PRX-1 | A WRITE frame whose landing fails with a memory error (STATUS sent). Counted in PORT_RX_FRAMES, PORT_RX_DROPPED, or neither? | RX_FRAMES counts frames "landed without error", RX_DROPPED lists "FCS, header, room, sequence, epoch". | Land a frame with address bit 27 set, read both counters. |
| GAP-REG-PRX-2 | Which received control frames count in PORT_RX_DROPPED: a SYNC dropped because a landed frame waits [S: Transport rules 8], a stale ACK, a frame of the wrong epoch? | The drop list does not name the SYNC case. | One of each, read the counter. |
| GAP-REG-PRX-3 | A partial frame cut by a lost receive clock, a link loss or a port reset (bit 2). Counted in PORT_RX_DROPPED? | Only the receive reset case says "without counting" [S: Resets]. | Stop `eth0_rxc` mid-frame, read the counter. |
| GAP-REG-PRX-4 | WRITE frames received while the receiver waits for a SYNC: after a transmit reset ("the receiver drops WRITE frames"), after a port reset, and after a core reset before the first SYNC. Counted, and under which reason? | [S: Resets] says they are dropped, and counts them only for a receive reset. | Transmit reset, peer sends 3 WRITEs, read the counter. |
| GAP-REG-PTX-1 | Does PORT_TX_FRAMES count control frames (SYNC, SYNC_ACK, ACK, NACK, STATUS) or WRITE frames only? | [I: Registers] "frames sent with a good FCS". | Rejoin with no data, read the counter (0 or the number of control frames). |
| GAP-REG-TCTL-1 | TRACE_CONTROL writes of 0x2, 0x4 and 0x6 (no arm bit). Is trigger-now without arm a trigger? | [I: Registers] defines bits 1 and 2 only together with arm. | Write each from idle, read TRACE_STATUS. |
| GAP-REG-TCTL-2 | Arm without a clear after a capture. Continue after the last entry, or restart at 0? | Not stated. | Capture, arm again, read entries used and entry 0. |
| GAP-REG-TCTL-3 | Meaning of the "armed" bit over a capture: does it stay 1 after the trigger and after the memory is full? | TRACE_CONTROL read and TRACE_STATUS both show [0] armed, [1] triggered, with no state sequence. | Read both registers after each phase of an arm-on-descriptor capture. |
| GAP-REG-TCTL-4 | Does clear also reset overflow, full, entries used and TRACE_READ_ADDR? | [I: Registers] "Clear empties the trace and disarms it". | Fill with overflow, clear, read TRACE_STATUS and TRACE_READ_ADDR. |
| GAP-REG-TSTAT-1 | After overflow, does recording go on, and is overflow sticky until a clear? | [S: Trace] "the capture is unusable", nothing more. | Force overflow, keep traffic, read TRACE_STATUS twice. |
| GAP-REG-TRA-1 | TRACE_READ_ADDR advance past 8,191: to 0 or to 8,192 (reading as 0 in bits 12:0)? | [I: Registers] "bits 12:0 used", "The read advances TRACE_READ_ADDR by one". | Set 8,191, read HI, read TRACE_READ_ADDR. |
| GAP-REG-TRD-1 | TRACE_DATA of an entry at or above entries used, and after a core reset with an empty trace. 0, or stale memory? | Reset column is empty for TRACE_DATA_LO and HI. | Read entry 100 of a 10-entry capture and of an empty trace. |
| GAP-REG-MWA-1 | MEMWIN_ADDR advance past 0x7FFFFFC: to 0? | [I: Registers] "[26:2] host byte address", "advances by 4". | Set 0x7FFFFFC, write MEMWIN_DATA, read MEMWIN_ADDR. |
| GAP-REG-MWD-1 | Does MEMWIN_ADDR advance after an access that got `err`? | Same section. | Window write with channel A in RESET_HOLD, read MEMWIN_ADDR. |
| GAP-REG-MWD-2 | MEMWIN_DATA read value after reset (reset column empty) and with the channel still initializing. | Only "undefined data" on `err` is given. | Read MEMWIN_DATA right after power-on, check MEMWIN_STATUS = 1. |

### USB commands

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-CMD-1 | The host sends a truncated command (0x01 0x08 and stops) or loses count in a burst. There is no timeout and no resync sequence, and RESET_PULSE bit 4 can only be sent through the same stream. How does the host get back in step without the button? | [I: USB commands] "Commands are done one at a time in order", with no framing recovery. | Send 0x01 0x08, wait 1 s, send READ of ID, check what the bridge did and that the documented recovery gets a correct ID reply. |
| GAP-CMD-2 | A POST reply 0xA5 0x00 is sent as the stream starts. Is 0x00 final, so that the descriptor can never be dropped at the boundary afterwards? | [I: Where requests meet] says the bridge checks `req_free` first, so the boundary never sees a full queue, but this rests on the bridge being the only poster. | Assert: no `desc_rejected_count` increment in any top-level test. |
| GAP-CMD-3 | When is a READ_BURST "done" for the one-at-a-time rule: when its last register read is made, or when its last reply byte has left? A CORE_RESET or RESET_PULSE bit 4 right behind it depends on this. | [I: USB commands] "Commands are done one at a time in order" and "The header byte of a read reply is sent before the register is read". | READ_BURST of 1,000 words with TXE# held high, then CORE_RESET, release TXE#, count reply bytes (see also GAP-RST-2). |
| GAP-CMD-4 | MEMWIN_STATUS shows only the last window access, so a READ_BURST or WRITE_BURST through MEMWIN_DATA cannot tell which word got `err`. Is the bit meant to be sticky until read, or must software use single accesses? | [I: Registers] "[0] the last window access got `err`". | WRITE_BURST of 4 words across a channel reset, read MEMWIN_STATUS (0 or 1 depending on the last word). |

### Subsystem boundary inputs out of range

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-DESC-1 | May `desc_valid` drop between words of one descriptor, and may `desc_ready` drop inside a descriptor? | [I: Subsystem boundary] "Whole descriptors of 194 words back to back" does not say whose obligation it is. | Insert a one-cycle bubble at word 100, check the descriptor is taken correctly. Monitor `desc_ready` over all tests. |
| GAP-DESC-2 | `desc_last` on a word other than 193, or missing on 193. What does the queue do? | Not stated. | Post 193 words with `desc_last` on word 192, then a good descriptor, check both outcomes. |
| GAP-DESC-3 | Is `desc_data` taken while `desc_ready` is 1 but the descriptor is being dropped (queue full) in full 194 words even if `desc_last` is early? | [I: Where requests meet] "taken whole and dropped". | Full queue, short descriptor, check the next descriptor is aligned. |
| GAP-DESC-4 | In which cycle does `req_free` drop: combinationally with the first word transfer, or the cycle after? | [I: Subsystem boundary] "Drops at the first word of a post". | Boundary monitor. |
| GAP-CPL-1 | Bound on `cpl_ack_ready` after `cpl_ack_valid`. | Not stated. | Measure over all tests, compare with the stated bound. |
| GAP-MEM-1 | Encoding of `mem_req_beats[3:0]` and beat count of a write. Is a write a header beat plus `beats` + 1 data beats, or `beats` + 1 beats with the header on the first data beat? | [I: Subsystem boundary] "Header fields on the first beat ... A write is `beats` + 1 beats", [S: Burst rules] "A burst is 1 to 16 beats" and "A write is beats + 1 request beats", [S: Resets] "reads with beats + 1 error beats". A 4-bit field cannot hold 16, so "beats" must mean count - 1 in one place and count in another. | 16-beat write: count transfers and read `mem_req_beats`. One-beat write likewise. |
| GAP-MEM-2 | Value of `mem_req_strb` and `mem_req_data` on a read request and on a header beat. Don't care? | Not stated, and the trace replay compares outputs. | Monitor, or state don't-care. |
| GAP-MEM-3 | May a write beat have `mem_req_strb` = 0? | Not stated. | Scatter with an element end on a beat boundary, monitor. |
| GAP-MEM-4 | On one channel, are read returns and write responses in one common request order, or ordered only within their kind? | [S: Burst rules] "Each channel answers one requester in request order". | Read then write on one channel with a slow read, check whether the write response can come first. |
| GAP-MEM-5 | Read data for a tag with no read open, a burst of the wrong length, or a write response or confirmation for nothing open. The RTL asserts in simulation [S: Model checking 3], but what does the hardware do (drop, corrupt another request)? | Only the simulation assertion is given. | Inject each at the boundary in a gate-level run, check the other requests. |
| GAP-MEM-6 | `mem_rd_err` set on some beats of a burst and not others. Allowed, and which counts? | [I: Subsystem boundary] "tag and `err` on every beat". | Return a burst with `err` on the last beat only, check MEMORY_ERROR. |
| GAP-MSG-1 | `msg_conf_status` values 5 to 7. Which request status? | The confirmation table stops at 4. | Drive 5, read the completion. |
| GAP-MSG-3 | An engine's message id has a 4-bit local part, so at most 16 ids. How many messages can one engine have unconfirmed, and who stops it at 16? A port can hold 8 queued messages and 15 unacknowledged frames [S: Buffer depths]. | [S: Scatter] limits open writes to 16 through the channel mux and says nothing of messages. [S: Model checking 7] sizes the count at 8 bits. | One engine, peer withholding ACKs, 3 + 4 request to a peer, check that no id is reused while open. |
| GAP-MSG-2 | How long can a message wait for `msg_ready` while the port syncs with a peer that never answers (PHY link up, peer logic dead)? The request then never completes, against "Every request completes exactly once" [R]. | [S: Transport rules 7] "While it is syncing, `msg_ready` stays low and messages wait", with no limit. | Peer model with link up and no SYNC_ACK, peer request, wait 1 s for a completion. |

### Descriptor fields

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-STS-1 | A peer output element whose address + length passes 2^32. Do the remote addresses wrap? | BAD_ADDRESS applies to the host destination only [S: Checks and status codes]. | Output element at 0xFFFF_FC00 of 16 KB, check the message addresses. |
| GAP-STS-2 | Coefficients of outputs r at or above m and of sources s at or above k: ignored? | [S: Descriptor format] "Entries past the element counts are ignored" covers elements only. | Fill unused coefficients with 0xFF, compare outputs with the model. |
| GAP-STS-3 | "address + length above 2^27": is address + length = 2^27 accepted (the last byte is 2^27 - 1)? | "above" reads as strictly greater, not stated with an example. | IF-STS-9 and IF-STS-10 decide it once confirmed. |
| GAP-STS-4 | A request that failed a descriptor check reaches the head while the completion queue is full. Does it block dispatch of the good requests behind it? | [S: Lifecycle] has engines wait on a full queue, nothing for rejected heads. | Fill the completion queue, post a bad request then a good one, check whether the good one dispatches. |

### Ethernet frames out of range

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-ETH-1 | A frame longer than the largest (1,074 bytes on the wire) or a WRITE with more bytes than length + pad. Dropped, truncated or landed? | [S: Frame format] checks that "every payload byte" is present, not that there are no more. | Send a WRITE of length 16 with 200 bytes of payload, and a 2,000-byte frame, check landing and counters. |
| GAP-ETH-2 | Header byte 11 nonzero, status byte nonzero on a WRITE, address or length nonzero on ACK, NACK or SYNC. Accepted or dropped as "header"? | The drop list names opcode, length and MAC only. | One frame of each, check counters and effect. |
| GAP-ETH-3 | ACK or NACK naming a sequence number outside the open window (ahead of the last sent). Ignored, dropped, or taken? | Rules 1 to 6 assume a well-behaved peer. | Peer model sends ACK 10 with 3 open, check confirmations. |
| GAP-ETH-4 | STATUS naming a frame already confirmed or never sent. | Rule 4 and 5 do not cover it. | Send STATUS 7 with 3 open, check confirmations. |
| GAP-ETH-5 | SYNC_ACK received when not syncing. | Rule 7 only says what ends a SYNC. | Send it with the port up, check nothing changes. |
| GAP-ETH-6 | A 17th STATUS frame when the 16-entry STATUS queue is full. Dropped (rule 5 then catches it at the peer), or does the landing stall? | [S: Transport rules 4] "STATUS frames wait in a 16-entry queue". | Land 20 failing frames back to back with the line held, count STATUS frames and check the peer's confirmations. |
| GAP-ETH-7 | In-band status reporting link at 10 or 100 Mb/s, or half duplex. Link up or down? | [S: Link and rejoin] reads RXD[0] only, and [I: Top-level ports] "1000BASE-T only". | Drive in-band status 100 Mb/s with link, read PORT_STATUS[0]. |
| GAP-ETH-8 | False carrier (RX_ER with RX_DV low) or carrier extension between frames. Treated as in-band status, ignored, or counted? | Not stated. | Drive each between frames, check `link_up` and counters. |
| GAP-ETH-9 | Tolerances of ACK_TIMEOUT_US (200 us), SYNC_INTERVAL_US (20 us) and the 1 ms clock-good time, counted in 1 us ticks. Plus or minus one tick, and from which event exactly? | [S: Transport rules 6, 7] and [S: Link and rejoin] give nominal values. The clock-lost time is given as a range (2 to 3 us), the others are not. | Measure each in the port unit testbench against the stated range. |
| GAP-ETH-10 | Do the transmitter's minimum inter-frame gap and the framer's pad follow only from the figures in [S: Frame format] (12 bytes, 60 bytes)? | The gap figure is only implied by the 95.3 % arithmetic. | IF-RGMII-4 once stated. |

### SDRAM and board pins

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-SDR-1 | DQM during reads and during refresh and idle. | Only write strobes are mapped to DQM [S: Address mapping]. | Monitor DQM in every state. |
| GAP-TOP-1 | LED polarity (lit on 1 or on 0) and the exact heartbeat divider behind "about 1.5 Hz". | [I: Top-level ports] only. | Board-level check against the stated polarity. |
| GAP-TOP-2 | RGMII outputs while a port is disabled or its PHY held in reset: TXC running, TX_CTL low? | Not stated. | Monitor the pins with enable 0. |
| GAP-TOP-3 | The MDIO pin with output enable 0 relies on a pull-up. Is it on the board or in the I/O cell? | Not in the documents read (the pin table was not read). | Check the LPF or pin table for PULLMODE on MDIO. |

### Trace

| ID | Question | Why it is open | Check that decides it |
|---|---|---|---|
| GAP-TRC-1 | The fixed order of the six response sources when several fire in one cycle. | [S: Trace] "in fixed order, run entries first". | Make a read burst, a write response and a confirmation coincide, read the entry order. |
| GAP-TRC-2 | The 34-bit cycle counter wraps after 2^34 cycles (about 344 s). What does a start entry after the wrap give the replay? | [S: Trace] gives the width only. | Force the counter near the top, trigger, replay. |
| GAP-TRC-3 | Does the first run entry begin at the trigger cycle with that cycle's probe vector? | [S: Replay] treats the trigger cycle as cycle 0 without saying which entry covers it. | Trigger on a descriptor, check the first run entry's vector has bit 0 set. |

## What this review did not cover

The pin table and bank table were not read, so no check names a pin, a bank or an I/O standard. The formats were taken as given and not recomputed. No check in Part 1 has been coded or run, and none of the gaps has been tested against the RTL, so some of them may already have a definite answer in the design that the documents do not state.

## Part 3. Resolution

Each gap was answered from the RTL, the reference model, the host program and the existing tests at commit 47eed34, and the answer was written into the interface document ([I]) or the specification ([S]). Checks named "unit" are the subsystem unit testbench (`make -C tb/unit/subsys test`, case "descriptor framing, acknowledgement timing and queue meetings"), "protocol" is the boundary checker `gdg_tb_protocol_check` that runs in every top-level case, and a case name is a top-level case in tests/cases.

### Requests meeting, boundary inputs, descriptor fields and trace

No RTL was changed for these gaps. One is a design limitation reported as a known issue (GAP-MSG-2). Two statements were wrong: the specification's Link and rejoin text contradicted itself (GAP-MEET-28), and IF-MSG-3 of Part 1 expects message ids never to repeat while open, which the design does not promise (GAP-MSG-3).

| Gap | Outcome now stated | Check and result |
|---|---|---|
| GAP-MEET-1 | Ignored in every write cycle and in the cycle `cpl_count` rises [I: Where requests meet, acknowledgement against a record being written] | unit, acks in all 36 write cycles and the rising cycle ignored, pass. Fails with the empty-queue guard removed |
| GAP-MEET-2 | Waiting record taken in the cycle after the acknowledgement [same] | unit, pass |
| GAP-MEET-3 | `cpl_count` from the first cycle after the ack edge, `cpl_word` from the second [I: Subsystem boundary] | unit, pass |
| GAP-MEET-4 | Read CPL_COUNT, then the head, or use word 0 nonzero, since word 0 of a record is never 0 [I: Subsystem boundary] | Host program and top-level testbench read CPL_COUNT first in every case. No new check |
| GAP-MEET-5 | Engine free from the cycle after its record is taken, lowest free engine at the check [I: Where requests meet, dispatch against a completing engine] | unit, every record and every dispatch, pass. Fails with the engine freed in the cycle of its record |
| GAP-MEET-6 | `req_free` rises at the end of the engine's 194-word load, or when a rejected record is taken [I: Subsystem boundary] | unit, every rise of `req_free` matched to an engine start or a rejected record, pass. Fails with the slot freed at dispatch |
| GAP-MEET-7 | Defined only for an output overlaying a source strip at the same strip offset, otherwise undefined and unchecked [I: Where requests meet, memory written and read by requests] | random_meet: request D writes its output over one of its own source strips at the same offsets, bytes equal the model's from the old sources; pass. Other overlaps are undefined and not checked |
| GAP-MEET-8 | Order free at burst granularity, each read burst all before or all after a write burst [same] | random_meet: request E reads a strip that F's output writes meanwhile. Each output byte is the model's with that source byte old or new, every read burst sees each write burst all before or all after, and the checksum word of the strip matches the bytes the outputs show were read; pass |
| GAP-MEET-9 | Later element in the output stream wins, host and peer [same] | random_meet: request C has two output elements over the same bytes, to the host or a peer, and the later element wins; pass |
| GAP-MEET-10 | Order free at burst granularity [same] | random_meet: a window write into A's output ends as the window's word or A's bytes, one or the other per write burst. Landings against engine reads: E's strip is written by landing frames of both ports in some rounds, checked as in GAP-MEET-8. Both ports landing on one range (port 0 twice, later frame of a port wins, either port's burst last); pass |
| GAP-MEET-11 | A window read is one beat, so all old or all new [same] | random_meet: window reads of words that only A writes, while A runs, give old or new bytes, one kind per write burst; pass. Reads against landings are not checked |
| GAP-MEET-12 | Window is lowest priority with no fixed bound, the register bus waits with it [I: Where requests meet, the memory window against other traffic] | random_meet runs window reads and writes behind six requests and both landings, and each finishes. No bound is stated, so none is checked. Known issue stays |
| GAP-MEET-13 | Armed at the second edge after the write, first later stage 5 write takes it [I: Where requests meet, ECC_INJECT] | random_meet, in part: arms written while the engine is idle are taken by the first request on that engine that computes the armed output (that request alone ends with ECC_ERROR for a double, ECC_CORRECTED rises by exactly the singles taken), arms on engines that then get no such request are not taken; pass. The edge itself is not checked at top level, because the arm comes from a USB register write whose cycle the testbench cannot place against a given stage 5 write of a running request |
| GAP-MEET-14 | One armed injection per engine, engines independent, a second write to one engine replaces [same] | ecc_inject_rearm (CI, one correction after arming outputs 0 then 1 of engine 0), pass. Fails with the arm ORed in |
| GAP-MEET-15 | Disarms only the engine named [same] | ecc_inject_rearm (disarm of engine 0 leaves engine 1's double armed, ECC_ERROR on engine 1), pass |
| GAP-MEET-16 | A second write restarts the 64-cycle count [I: Where requests meet, reset requests that overlap] | random_meet: a monitor compares the request of every SDRAM, port, transmit and receive domain, cycle by cycle, with RESET_HOLD and the last two RESET_PULSE writes seen on the register bus, with a second pulse inside and after the first; pass |
| GAP-MEET-17 | OR of hold and pulse for every SDRAM, port, transmit and receive domain [same] | random_meet: the same monitor, with a hold released inside a pulse and a hold set inside a pulse; pass |
| GAP-MEET-18 | Port back when the last of its holds ends [same] | random_meet: a port held with its transmit or receive domain, released in either order. STATUS shows the link down while one hold remains, the link comes back and requests to both peers succeed; pass |
| GAP-MEET-19 | Destination checked as the header arrives [I: Where requests meet, MAC registers] | random_meet, in part: PORT_MAC_LO changed with frames in flight, the peer model addressing the new MAC from that moment, so frames under the old address are dropped and resent. Landings complete with their bytes and requests after the change succeed; pass. Which stored frame is kept is not checked, because the bench cannot place a header's arrival against the register write to a cycle |
| GAP-MEET-20 | Mixed address possible between the LO and HI writes, change only with the port disabled [same] | Not checked. The random MAC round changes only the LO word, so no mixed address occurs |
| GAP-MEET-21 | Value at framing, not at admission [same] | random_meet, in part: from 20 us after a PORT_PEER_LO write the peer model fails every frame that does not carry the new destination, and requests after the change succeed; pass. A message admitted before the write and framed after it is not singled out |
| GAP-MEET-22 | Armed at the edge after the write, first word taken after that triggers, any word [I: Where requests meet, trace entries and trace commands] | Not checked. The trace probe is being registered in another change, which may move this by a cycle |
| GAP-MEET-23 | Clear wins and drops the entry due, arm during or after a capture starts nothing [same] | Not checked |
| GAP-MEET-24 | Readout during a capture allowed, entries below an earlier entries-used count are final [same] | Not checked |
| GAP-MEET-25 | MEMORY_ERROR only for bursts open at the reset or offered before the channel is ready again [I: Where requests meet, register write] | queued_across_resets (CI): a host request queued through a channel B reset succeeds, pass. random_meet: SDRAM channel resets during running requests, every request whose record entered the queue before the first reset write succeeds, requests posted after the channel is ready succeed; pass. A request dispatched inside the reset window is not checked |
| GAP-MEET-26 | Checked in every cycle at the head of the queue: LINK_DOWN (`ran` 0) if the port drops while the request waits there for an engine, normal run if it is further back [I: Where requests meet, peer request queued; S: Checks and status codes] | queued_across_resets (CI), pass. Its first version expected SUCCESS for the head request and failed |
| GAP-MEET-27 | One event per cycle: link loss, then timeout, then the received frame [I: Where requests meet, acknowledgement, timeout and link loss] | Not checked |
| GAP-MEET-28 | Confirmed at discard, never sent after its confirmation. Undiscarded messages are sent after SYNC [S: Link and rejoin, corrected; I: Where requests meet] | link_loss_queued (CI, MC-15 check of frames after a loss), pass |
| GAP-DESC-1 | `desc_valid` may drop between words, `desc_ready` 1 outside a core reset and its first cycle [I: Subsystem boundary] | unit (gap at word 100) and protocol, pass |
| GAP-DESC-2 | Framed by `desc_last`. Early end checked on its words, late words dropped [same] | unit (ends at 150, 163, 199, then a normal one), pass. Fails with framing tied to word 193 |
| GAP-DESC-3 | A dropped descriptor is framed the same way [same] | unit (10-word descriptor dropped on a full queue, next one aligned), pass |
| GAP-DESC-4 | One lower from the cycle after the first word [same] | unit, every post, pass. Fails with a combinational drop |
| GAP-CPL-1 | `cpl_ack_ready` 1 from the second cycle after a core reset, no wait [same] | unit and protocol, pass |
| GAP-MEM-1 | `mem_req_beats` is length minus 1, header on the first data beat [I: Subsystem boundary] | protocol (every write burst), pass. Fails when it expects the length itself. Also the unit memory model |
| GAP-MEM-2 | Don't-care on a read request and on later write beats [same] | Nothing to check |
| GAP-MEM-3 | Never 0, bytes of a burst are one run [same] | protocol, pass |
| GAP-MEM-4 | One common request order per channel, no write response inside a read burst [same] | protocol, pass |
| GAP-MEM-5 | Cannot come from the prototype, asserted in simulation, hardware result not defined [same] | Existing completion-unit assertions and replay bench |
| GAP-MEM-6 | Any beat with `err` ends the request with MEMORY_ERROR [same] | unit, `err` on the last beat only, pass. Fails with `err` ignored on the last beat |
| GAP-MSG-1 | Never sent, would give MESSAGE_FAILED [I: Subsystem boundary, confirmation table] | unit (5, 6, 7 give MESSAGE_FAILED) and protocol (ports send 0 to 4), pass |
| GAP-MSG-2 | Waits without limit, software ends it with PORT_CONTROL enable 0 (LINK_DOWN) [I: Where requests meet, a peer that never answers SYNC] | silent_peer (CI), pass. Known issue: no hardware time-out |
| GAP-MSG-3 | Local id wraps at 16 and can repeat while open, up to 24 unconfirmed per port, counted by engine only [I: Subsystem boundary] | No new check. IF-MSG-3 is wrong as written |
| GAP-STS-1 | Remote addresses wrap modulo 2^32, bits 31:27 fail at the peer [S: Checks and status codes] | Not checked |
| GAP-STS-2 | Ignored [S: Descriptor format] | Existing engine unit testbench fills all 128 coefficients |
| GAP-STS-3 | address + length = 2^27 accepted [S: Checks and status codes] | Existing unit case_bad (2^27 accepted, 2^27 + 1 BAD_ADDRESS), pass |
| GAP-STS-4 | Rejected head waits for room and holds the requests behind it [S: Lifecycle; I: Where requests meet] | unit, pass |
| GAP-TRC-1 | Run, read 0, read 1, write 0, write 1, confirmation 0, confirmation 1, each with its own stamp [I: Where requests meet, trace entries] | Not checked |
| GAP-TRC-2 | Wraps after 2^34 cycles, harmless because a replay starts idle after a core reset [same] | Not checked |
| GAP-TRC-3 | Yes, the first run starts at the trigger cycle with its vector [same] | Not checked. See GAP-MEET-22 |

Runs on the tree with these changes (RTL unchanged from 47eed34): `make lint` clean, `make sim` 42 passed and 0 failed (the 39 earlier cases plus silent_peer, queued_across_resets and ecc_inject_rearm, 7 min 41 s with JOBS=3 on a loaded machine), and the subsystem unit testbench 1,243 passed and 0 failed. Over the 42 CI cases the protocol checker saw 12,028 write bursts, 47,714 read bursts and 59,741 answers in request order with no error. Each new check was seen to fail once: the unit checks on copies of the subsystem RTL with the empty-queue guard of CPL_ACK removed, `req_free` dropping in the cycle of the first word, descriptor framing tied to word 193, a slot freed at dispatch, `err` ignored on the last read beat and an engine freed in the cycle of its record; the protocol checker when it expects `mem_req_beats` to hold the length itself (encode_1_1 reports every write burst); ecc_inject_rearm on an engine that ORs a new arm into the old one (ECC_CORRECTED 2, expected 1); silent_peer with the peer answering SYNC (the request completes and `expect_outstanding 1` fails). The netlist build leaves the protocol checker out and says so. The full set and the replay were not run for these changes.
### Registers, resets, USB commands, Ethernet frames, board and SDRAM pins

The gaps below were answered from the RTL at 47eed34 and stated in the interface document and the specification. One RTL change came out of them (GAP-REG-BUS-1). Checks named "regs", "usb_bridge" and "trace" are the unit benches of tb/unit/usb (`make -C tb/unit/usb test`), the others are top-level cases or the top-level monitors that run in every case. "Not checked" means the outcome is stated from reading the RTL and no test decides it yet.

| ID | Outcome now stated | Check, result |
|---|---|---|
| GAP-RST-1 | Decoder takes a command byte in the first cycle after a core or USB reset, the first register access starts in the fourth cycle at the earliest, `reg_ready` 1 [S: Ports in and after reset] | regs "ready in the first cycle after reset", usb_bridge "read right behind CORE_RESET", top-level checker in reset_alone_core and reset_alone_usb; pass |
| GAP-RST-2 | A core, USB or power-on reset drops the reply crossing (16 bytes), so up to the last 17 reply bytes can be lost [I: USB commands] | usb_bridge "reply dropped by the core reset" (READ then CORE_RESET with TXE# held high), "USB reset in the middle of a read reply"; pass. Planted fault (reply crossing not reset by the core reset) fails it |
| GAP-RST-3 | STATUS[3:2] 1 again from the third to the fifth cycle after the core reset's release, because the controller's burst (at most 72 SDRAM cycles and a refresh) always ends inside the 1.28 us reset and only the crossing's synchronizers remain [I: Registers] | reopen_after_core_reset (full): 3 cycles on both channels after each of three core resets in mid-traffic, `expect_core_reopen 5`; pass. The seventh memory beat after the reset is not timed |
| GAP-RST-4 | A core reset neither resets nor re-initializes the controllers, refresh goes on [S: Resets] | reset_keeps_memory (recovery after a core reset reads parity written before it); pass. No re-initialization not checked at the pins |
| GAP-RST-5 | Contents kept across a core reset and a RESET_PULSE, may be lost in a RESET_HOLD over 64 ms [S: Resets] | reset_keeps_memory (recovery after a pulse of each channel); pass. The 64 ms hold is not simulated, and the SDRAM model does not lose data without refresh |
| GAP-RST-6 | COMMAND INHIBIT from the next edge, cut burst leaves the words written, PRECHARGE ALL of the re-initialization at least 8 cycles after the reset [S: Resets] | reset_alone_sdram_a, reset_alone_sdram_b, reset_after_read with the SDRAM model's timing checks; pass |
| GAP-RST-7 | Every RESET_PULSE bit requested in cycles 2 to 65, every RESET_HOLD bit from cycle 1 [I: Registers] | regs "RESET_PULSE one cycle", "RESET_PULSE bits"; pass. random_meet checks the cycles of every RESET_PULSE and RESET_HOLD bit it uses (0 to 3 and 5 to 8 over its seeds) against edges 2 to 65 and from edge 1; pass. Bit 4 is watched but not written by the case |
| GAP-RST-8 | Reset in the second cycle after the RESET_PULSE write, up to 25 parsed-not-yet bytes dropped, FT232H bytes read after it, RD# from the third `usb_clk` edge, host waits 10 us [I: USB commands] | usb_bridge "RD# falls at the third usb_clk edge after a USB reset", "commands after a cut post"; pass. Planted fault (RXF# taken unregistered) fails it |
| GAP-RST-9 | Only RESET_PULSE bit 4 and power-on reset reset USB. A stopped `usb_clk` leaves no register access open, streaming descriptor finishes, bridge carries on [I: USB commands] | usb_bridge "no register access open while usb_clk is stopped", "descriptor finishes with usb_clk stopped", "READ_BURST across a stopped usb_clk"; pass. Planted fault (`reg_valid` held in SEND_DATA) fails it |
| GAP-RST-10 | Only accesses taken before the reset are made, host rereads TRACE_READ_ADDR or MEMWIN_ADDR [I: USB commands] | Not checked |
| GAP-RST-11 | POST cut in collection leaves no trace, cut after streaming completes without reply, told by a unique tag [I: USB commands] | usb_bridge "descriptor stream across a USB reset", "post after a USB reset cut one"; pass |
| GAP-RST-12 | Landing done at most 72 us (3,600 cycles) after a port reset request ends: 16 slots of 1 KB frames, 64 bursts all on one channel, each behind at most one burst of the other landing, 128 bursts of 72 SDRAM cycles with the subsystem's burst and the one queued (148 cycles) and nine refreshes. `link_up` also waits for the end of the frame on the wire [I: Registers] | rejoin_after_port_reset (full): five port resets with both ports landing on channel A and four engines loading it, landing done at most 61 cycles and `link_up` 1 at most 369 cycles after the request ended, `expect_port_rejoin` against 3,600 cycles; pass. The 72 us case (16 slots owed on one channel) is not produced |
| GAP-RST-13 | Link back after the first idle receive cycle, at most the rest of a 2,047-byte frame (16.4 us) and three cycles [S: Ports in and after reset] | reset_alone_port0_rx, reset_alone_port1_rx rejoin; pass. Bound not measured |
| GAP-RST-14 | `hk_tick` first after the 50th edge after the release, then every 50th [S: Ports in and after reset] | Top-level monitor "hk_tick every 50 cycles from the 50th after each core reset", every case; pass |
| GAP-RST-15 | Core reset also resets both PHYs through PORT_CONTROL [I: Registers] | reset_alone_core, port_resync set the ports up again; pass |
| GAP-RST-16 | Two-flop synchronizer, no debounce, 40 ns always taken [I: Top-level ports] | Not checked |
| GAP-RST-17 | 13,334 cycles from the release of `sdram_rst` after PLL B lock, 8 cycles after a later reset [S: Resets] | SDRAM model power-up check in every case; pass. Lock delay not varied |
| GAP-REG-BUS-1 | Unaligned addresses are not in the map. RTL fix: `cpl_head_access` required bits 1:0 = 0 [I: Registers] | regs "unaligned ..." (7 reads, 3 writes), register_fields; pass. Fails on the RTL before the fix (CPL_HEAD[0], [1] read at 0x0041, 0x0046) |
| GAP-REG-BUS-2 | Unnamed RW bits read 0 and ignore writes, SCRATCH keeps 32 bits, TRACE_READ_ADDR 16 [I: Registers] | regs masks of RESET_HOLD, PORT_CONTROL, MAC_HI, MEMWIN_ADDR, register_fields; pass |
| GAP-REG-BUS-3 | Unnamed RO bits read 0 [I: Registers] | regs exact reads of every RO register, register_fields PORT_STATUS; pass |
| GAP-REG-BUS-4 | WO registers use named bits only, CPL_ACK compares [15:0] [I: Registers] | regs CPL_ACK of 0xFFFF0042, RESET_PULSE 0xFFFFFFFF, TRACE_CONTROL 0xFFFFFFF5; pass |
| GAP-REG-BUS-5 | Plain read t + 1, CPL_HEAD t + 3 [I: Registers] | regs "plain read answers in t + 1", "CPL_HEAD read answers in t + 3"; pass |
| GAP-REG-BUS-6 | CPL_ACK frees the bus in the second cycle [I: Registers]. MEMWIN wait is GAP-MEET-12 | regs "bus free in the second cycle after CPL_ACK"; pass |
| GAP-REG-SCRATCH-1 | 32 bits stored [I: Registers] | regs random SCRATCH writes; pass |
| GAP-REG-STATUS-1 | STATUS[0] always reads 1, a PLL A loss is a power-on reset [I: Registers] | register_fields STATUS 0x3F, regs STATUS; pass |
| GAP-REG-STATUS-2 | STATUS[4,5], PORT_STATUS[0], `led[1,2]` are `link_up`, before SYNC [I: Registers; Top-level ports] | Not checked |
| GAP-REG-HOLD-1 | Bit 4 stores and holds nothing [I: Registers] | register_fields (RESET_HOLD 0xFFFFFE10 reads 0, ID answers), regs; pass |
| GAP-REG-PULSE-1 | All bits of one write take effect, bit 4 included [I: Registers] | register_fields (0x11, ID answers, window on channel A), regs "RESET_PULSE bits"; pass |
| GAP-REG-REQREJ-1 | Saturates at 65,535, core reset only [I: Registers] | Not checked |
| GAP-REG-CPLACK-1 | Sequence counts modulo 2^16 [I: Registers] | Not checked |
| GAP-REG-CPLACK-2 | Ignored with the queue empty, also while a record is written [I: Registers] | register_fields (ack 0 after core reset, next record still 0); pass. Top-level tracker now counts removals, not ack handshakes |
| GAP-REG-ENGSTAT-1 | ENGINE_STATUS falls 36 cycles before CPL_COUNT counts the record [I: Registers] | Top-level monitor "ENGINE_STATUS falls 36 cycles before CPL_COUNT", every case; pass |
| GAP-REG-ECCINJ-1 | Waits for a request that computes that output [I: Registers] | random_meet: an arm for an output that the engine's first request does not compute is taken by a later request that does, within the round; pass |
| GAP-REG-ECCINJ-2 | Not readable, by decision [I: Registers] | None possible |
| GAP-REG-PCTL-1 | Enable 0: no SYNC, SYNC_ACK, ACK or NACK, WRITEs dropped and counted, MACs run [I: Registers] | register_fields (STATUS[4] 0, the peer's SYNCs not counted, its WRITE counted once and landed after the rejoin); pass. Wrong expectations (RX_DROPPED 2, STATUS 0x3E, RESET_HOLD 0x10) fail it |
| GAP-REG-PCTL-2 | `link_up` two cycles after the write, always a new epoch [I: Registers] | register_fields (epoch 1 to 2); pass |
| GAP-REG-PSTAT-1 | New epoch shown from the start of the exchange [I: Registers] | Not checked |
| GAP-REG-PSTAT-2 | Since the MDIO synchronizer (runs/eth-link-status.md), MDIO pin as it was two to three core cycles before the edge that takes the read, clock good 2 to 3 us and 1,000 ticks [I: Registers] | regs "MDIO rise seen by a read n edges later" (n = 1 to 4), link bench of tb/unit/eth (clock lost after 2.0 to 3.2 us, good again after 1 ms); pass |
| GAP-REG-PRX-1 | Failed landing counts in neither counter [I: Registers] | Not checked |
| GAP-REG-PRX-2 | Ignored control frames not counted [I: Registers] | Not checked |
| GAP-REG-PRX-3 | Partial frames cut by clock loss or reset not counted [I: Registers] | Not checked |
| GAP-REG-PRX-4 | WRITEs refused while waiting for SYNC are counted [I: Registers] | register_fields (disabled port); pass. After resets not checked |
| GAP-REG-PTX-1 | Control frames counted [I: Registers] | Not checked |
| GAP-REG-TCTL-1 | Writes without arm do nothing [I: Registers] | trace "no arm, no trigger", "no arm, nothing recorded"; pass |
| GAP-REG-TCTL-2 | Arming again changes nothing, capture goes on [I: Registers] | trace "armed again, capture goes on"; pass |
| GAP-REG-TCTL-3 | Armed and triggered stay 1 until clear, read bit 2 keeps the last arm's choice (document corrected from "waiting for a descriptor") [I: Registers] | trace "armed again, still armed and triggered", "small trace still armed and triggered when full", "bit 2 kept across a clear"; pass |
| GAP-REG-TCTL-4 | Clear empties entries used, full and overflow, not TRACE_READ_ADDR or memory [I: Registers] | trace "cleared status", "small trace cleared"; pass |
| GAP-REG-TSTAT-1 | Recording goes on, overflow sticky until clear [I: Registers] | trace "recording goes on after an overflow", "overflow stays until a clear"; pass |
| GAP-REG-TRA-1 | 8,191 to 8,192, which reads entry 0 [I: Registers] | trace "read address past the last entry reads entry 0" (64-entry copy); pass |
| GAP-REG-TRD-1 | Entries at or above entries used hold old memory, undefined after power-on [I: Registers] | Not checked |
| GAP-REG-MWA-1 | 0x7FFFFFC to 0 [I: Registers] | regs "MEMWIN_ADDR wraps in 128 MB"; pass |
| GAP-REG-MWD-1 | Advances with or without `err` [I: Registers] | regs "MEMWIN_ADDR after error"; pass |
| GAP-REG-MWD-2 | No reset value, every read is a memory access [I: Registers] | Not checked |
| GAP-CMD-1 | No timeout. Host procedure: 0x00 filler (262,144 bytes, 776 without a WRITE_BURST), drain 1 ms, READ of ID; cut command runs with zeros [I: USB commands] | usb_bridge "cut commands completed by 0x00 filler" (WRITE, WRITE_BURST, POST, READ_BURST, READ cut), "framing regained after the FT232H was reset"; pass. Planted fault (0x00 taken as a command) fails it |
| GAP-CMD-2 | POST status final, bridge the only poster [I: USB commands] | Top-level monitor "no descriptor dropped at the boundary behind the bridge", every case; pass |
| GAP-CMD-3 | Done when the last reply byte enters the reply crossing [I: USB commands] | usb_bridge "CORE_RESET taken with the READ reply still unsent"; pass |
| GAP-CMD-4 | MEMWIN_STATUS shows the last access only, use single accesses [I: Registers] | By decision, regs "MEMWIN_STATUS error cleared" shows the last access wins; pass |
| GAP-ETH-1 | Up to 2,047 bytes accepted, extra payload ignored, longer dropped [S: Frame format] | Not checked |
| GAP-ETH-2 | Reserved and unused fields not read [S: Frame format] | Not checked |
| GAP-ETH-3 | ACK outside the window, NACK of no open frame ignored, not counted [S: Transport rules] | eth_transport (tb/unit/eth, new) "ignored frames confirm nothing", "keep the epoch", "start no SYNC"; pass. Planted fault (ACK without the window test) fails it |
| GAP-ETH-4 | STATUS of a frame not open ignored [S: Transport rules] | eth_transport, STATUS never sent and STATUS of a confirmed frame; pass |
| GAP-ETH-5 | SYNC_ACK when not syncing ignored [S: Transport rules] | eth_transport, SYNC_ACK of the current and of another epoch while synced; pass |
| GAP-ETH-6 | 17th STATUS dropped, caught by the ACK count (rule 5), not reachable with a 15-frame peer [S: Transport rules] | eth_transport "STATUS frames from 17 failed landings" (16 sent); pass. Planted fault (32-entry queue) fails it. Known issue: a peer that breaks the 15-frame window can make one ACK fail messages of several requests |
| GAP-ETH-7 | Since the in-band status decode (runs/eth-link-status.md), link only for link at 1000 Mb/s full duplex, any other status is a link loss, PORT_STATUS[6:3] show the status [S: Link and rejoin; I: Registers] | link bench of tb/unit/eth (every speed code and half duplex, 2.5 and 25 MHz clocks); pass. Top-level cases planned |
| GAP-ETH-8 | RX_ER with RX_DV low ignored [I: Top-level ports] | Not checked |
| GAP-ETH-9 | Timeout 199 to 200 us, SYNC every 20 ticks from the start, clock good 999 to 1,000 us [S: Transport rules] | eth_transport "timeout after 199 to 200 us", "SYNC repeated after 19 to 20 us"; pass. Clock-good time not checked |
| GAP-ETH-10 | Pad to 60 bytes, gap at least 12 byte times [S: Frame format] | Peer model checks frame length and FCS in every case; gap not checked |
| GAP-SDR-1 | DQM 1111 in reset, inverted strobes on WRITE, 0 otherwise [I: Top-level ports] | Not checked |
| GAP-TOP-1 | LEDs 1 for on, `led[0]` bit 24 of a core counter (1.49 Hz) [I: Top-level ports] | Not checked |
| GAP-TOP-2 | TXC always runs, TX_CTL low with nothing to send [I: Top-level ports] | Top-level checker: TX_CTL low in port and transmit resets; pass. Disabled port not checked |
| GAP-TOP-3 | I/O cell pull-up, PULLMODE=UP in the LPF [I: Top-level ports] | Read from constraints/gudgeon_pins.lpf |

### Requests that meet, checked at random, and the two reset figures

The rows above that name random_meet were given their check later, by a constrained-random top-level case (tb/top/tb_random.svh, described in tb/top/README.md). Its rounds post requests whose outputs overlap each other and other requests' sources, add window accesses, landings of both ports, ECC_INJECT arms, overlapping reset requests and MAC changes, and accept exactly the outcomes stated in the interface document. GAP-RST-3 and GAP-RST-12 were measured by two new cases and their figures are now in the interface document, Registers. No RTL was changed, and no statement of the documents was found wrong. GAP-MEET-20 stays unchecked, and GAP-MEET-13, 19 and 21 are checked only in part, for the reasons in their rows.

| Run (RTL unchanged from 2cc7dee) | Result |
|---|---|
| random_meet, CI seed, 3 rounds | pass, 3.0 ms simulated, 35 to 48 s wall with other simulations on the machine |
| random_meet on three other seeds | pass each |
| random_meet_long on its own seed and the eight seeds of the full set, 9 rounds each | 9 of 9 pass, 103 to 138 s each. Over its 27 meet rounds, 143,449 bytes with two writers ended with the first and 55,275 with the second, and 13 ECC_INJECT arms were taken |
| random_meet with `+random_plant_order` (the first writer expected last), on a seed where the second writer won | fails as it must: "every written byte holds a value one of its writers wrote (14386 wrong)". On the CI seed every shared byte happened to end with the first writer, so the plant is not caught there |
| reopen_after_core_reset | pass, 3 cycles on both channels after each of three core resets |
| rejoin_after_port_reset | pass, landing done at most 10 cycles (port 0) and 61 cycles (port 1), `link_up` at most 86 and 369 cycles after the reset request ended |
| encode_1_1, land_encode_short, ecc_inject_rearm, scoreboard self-test | pass (124 self-test checks), after the changes to the completion handler and the landing checker |

The first versions failed on testbench faults only: the window's reads and writes raced on MEMWIN_ADDR, variables initialized in their declaration inside `always` blocks were set once, the reset monitor counted cycles one lower than the documents' edges, and reads of missing keys of an associative array added default entries in Verilator, which made the checksum reconstruction of a reader wrong. The full CI set, the netlist build and the coverage build were not run with these changes.
