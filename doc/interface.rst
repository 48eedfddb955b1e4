=================================
Gudgeon prototype interfaces
=================================

The prototype talks to the outside through four groups of pins: the FT232H synchronous
FIFO to the host PC, two RGMII ports to the PHYs, two SDR SDRAM buses and a few board
signals. Inside, ``ec_subsystem`` meets the prototype parts at a boundary where every
signal is synchronous to ``core_clk``. The host sees the design only through USB
commands, which reach the register block and the request queue. The formats that these
interfaces carry (descriptor, completion record, status codes, frame format, address
mapping) are in the specification.

Top-level ports
===============

``gudgeon_top`` has 165 ports, all of them on pins. The FT232H runs in synchronous FIFO
mode with ``usb_clk`` (CLKOUT, 60 MHz) as the only clock of its pins, and ``usb_siwu_n``
is held high. The RGMII ports run 1000BASE-T only, with data on both edges of TXC and
RXC. TXC is the 90 degree copy of ``tx_clk``, so it is centred in the transmit data eye,
and the PHY must centre RXC in the receive eye (internal delay on its receive path
only). MDC and MDIO are driven from PORT_CONTROL by software, and ``eth*_reset_n``
follows PORT_CONTROL bit 1. The SDRAM pins are registered in the I/O cells on
``sdram_clk`` and the SDRAM clock pin is ``sdram_clk_pin`` through an ODDRX1F. The LEDs
show the heartbeat (``led[0]``, about 1.5 Hz), link 0 and link 1 up (``led[1]``,
``led[2]``) and both SDRAM channels ready (``led[3]``). ``button_n`` is the power-on
reset, active low, with a pull-up.

.. include:: pin_table.rst

The LED outputs are 1 for on. ``led[0]`` is bit 24 of a counter on ``core_clk``, so it
changes every 2^24 cycles (0.34 s) and blinks at 1.49 Hz. ``led[1]`` and ``led[2]`` are
``link_up`` of the ports (receive clock good, in-band link at 1000 Mb/s full duplex,
enabled and out of reset, and the peer not lost), which rises before the SYNC exchange.
A port that has given up on its peer therefore shows its LED off. ``button_n`` passes a
two-flop synchronizer on ``core_clk`` and has no debounce. A low that lasts 40 ns or more is always taken as a
power-on reset, a shorter one may be, and a bouncing button only repeats the reset.

TXC runs from ``tx_clk_90`` whenever PLL A runs, also while its port is disabled or its
PHY is held in reset, and TX_CTL is low whenever the port has no frame to send. The MDIO
pins have the I/O cell's pull-up (``PULLMODE=UP``) for the cycles in which PORT_CONTROL
releases them. The port has link only while the PHY's in-band status reports link at
1000 Mb/s and full duplex (specification, Link and rejoin). A PHY that links at 10 or 100
Mb/s or at half duplex leaves the port down, as a pulled cable does, and PORT_STATUS[6:3]
show what it reports, so software can set it to 1000BASE-T full duplex through MDIO. At
those speeds the receive clock still counts as good, and the PHY's frames are dropped by
the receive MAC without being counted. RX_ER with
RX_DV low (false carrier, carrier extension) is ignored: it starts no frame, is not
counted and does not update the in-band status.

Each SDRAM's DQM pins are all 1 while its channel is in reset (and from configuration),
carry the inverted byte strobes of a WRITE command, and are 0 in every other cycle, so a
READ always returns all four byte lanes.

Subsystem boundary
==================

Handshakes are valid and ready. A transfer happens on a rising edge of ``core_clk``
where both are 1, and once valid is raised it stays raised with a stable payload until
the transfer. Buses of the two memory channels and the two Ethernet ports are packed
with channel or port 0 in the low bits (``mem_req_addr[21:0]`` is channel A,
``mem_req_addr[43:22]`` channel B).

.. table:: Channels of the ec_subsystem boundary

   ========================  ==========================================  =====  ==========================================
   Channel                   Signals                                     Dir.   Handshake
   ========================  ==========================================  =====  ==========================================
   Descriptor posting        ``desc_valid``, ``desc_ready``,             in     Whole descriptors of 194 words,
                             ``desc_data[31:0]``, ``desc_last``                 ``desc_last`` on word 193.
   Free slots                ``req_free[3:0]``                           out    Level, 0 to 8. One lower from the cycle
                                                                                after the first word of a post.
   Completion head           ``cpl_count[4:0]``,                         both   ``cpl_word`` shows word
                             ``cpl_word_index[5:0]``,                           ``cpl_word_index`` of the head record one
                             ``cpl_word[31:0]``                                 cycle after the index, and 0 when the
                                                                                queue is empty or the index is above 35.
   Completion                ``cpl_ack_valid``, ``cpl_ack_ready``,       in     Valid and ready. Removes the head record
   acknowledgement           ``cpl_ack_sequence[15:0]``                         if the sequence number matches it.
   Memory request, per       ``mem_req_valid``, ``mem_req_ready``,       out    Valid and ready, one beat per transfer.
   channel                   ``mem_req_write``, ``mem_req_addr[21:0]``,         Header fields on the first beat, and
                             ``mem_req_beats[3:0]``,                            ``beats`` is the burst length minus 1. A
                             ``mem_req_tag[5:0]``,                              read is one beat, with ``mem_req_last``
                             ``mem_req_data[127:0]``,                           1. A write is ``beats`` + 1 beats, and
                             ``mem_req_strb[15:0]``, ``mem_req_last``           valid stays high from the first to the
                                                                                last. Ready comes from the arbiter's
                                                                                edge buffer and can fall in mid-burst.
   Read data, per channel    ``mem_rd_valid``, ``mem_rd_data[127:0]``,   in     No ready. A burst comes on consecutive
                             ``mem_rd_tag[5:0]``, ``mem_rd_last``,              cycles, with tag and ``err`` on every beat.
                             ``mem_rd_err``
   Write response, per       ``mem_wr_resp_valid``,                      in     No ready. One per write burst, after the
   channel                   ``mem_wr_resp_tag[5:0]``,                          data is written or with ``err``.
                             ``mem_wr_resp_err``
   Message, per port         ``msg_valid``, ``msg_ready``,               out    Valid and ready, one beat per transfer.
                             ``msg_addr[31:0]``, ``msg_len[10:0]``,             Address, length and id on the first beat.
                             ``msg_id[5:0]``, ``msg_data[127:0]``,              Ready at the first beat only with room for
                             ``msg_strb[15:0]``, ``msg_last``                   the whole message, then held to the last.
   Confirmation, per port    ``msg_conf_valid``, ``msg_conf_id[5:0]``,   in     No ready. Exactly one per admitted message.
                             ``msg_conf_status[2:0]``
   Link, per port            ``link_up``                                 in     Level.
   ECC injection             ``ecc_inject[5:0]``, ``ecc_inject_arm``     in     The arm pulse takes ``ecc_inject``.
   Status                    ``engine_busy[3:0]``,                       out    Levels. ``engine_busy[e]`` is
                             ``ecc_corrected_count[15:0]``,                     ENGINE_STATUS bit e, with the same
                             ``desc_rejected_count[15:0]``                      timing against ``cpl_count``.
   Housekeeping              ``hk_tick``                                 in     High one cycle in 50.
   ========================  ==========================================  =====  ==========================================

Memory requests and messages leave the subsystem from its edge buffers, and their ready
inputs end in those buffers (the hub edge buffers of the specification's Host memory
section), so a beat can wait a cycle or two in a buffer on either side of the boundary.
A memory burst still enters the SDRAM bridge whole and back to back, because the
arbiter holds its grant from the first beat to the last and the bridge takes a write
only with room for all of it.

A memory tag is {engine[1:0], local[3:0]}. Local read tags are 0 to 7 and local write
tags 0 to 15, and the two are told apart by whether they come back as read data or as a
write response. A message id is {engine[1:0], local[3:0]} as well. Addresses at the
memory port are channel beat addresses, and the beat is memory-aligned (byte i of
``mem_req_data`` is channel byte 16 x beat + i).

A burst is 1 to 16 beats, so ``mem_req_beats`` is 0 for one beat and 15 for sixteen, and
a read returns ``mem_req_beats`` + 1 beats of data. A write has no header beat of its
own, because its header fields travel on the first of its data beats. The bytes of a
write burst are one run of consecutive addresses, so every beat has at least one strobe
and every beat but the first and the last has all sixteen. ``mem_req_data`` and
``mem_req_strb`` of a read request, and the header fields on write beats after the
first, are don't-care.

Each channel answers the subsystem's read bursts and write responses together in the
order of its requests, and a write response never falls inside a read burst. ``err``
may be set on any beat of a read burst, and one such beat ends the request with
MEMORY_ERROR. Read data, a write response or a confirmation that matches nothing open
cannot come from the prototype's own bridge and ports. The RTL asserts against them in
simulation (the specification's Model checking section), and what the hardware does
with them is not defined.

A message is laid out like a host write. Its first byte is in lane ``msg_addr[3:0]`` of
the first beat, ``msg_strb`` marks the message bytes, the length is 1 to 1,024 and the
message lies inside one aligned 1 KB block of remote address space. ``msg_valid`` never
drops in the middle of a message.

The local part of a message id comes from the same count as the engine's write tags,
which goes up by one for every write burst and message of the engine, modulo 16 from the
core reset. It is therefore not unique while a message is open, and a request's first
message need not have local id 0. For example, an engine that has sent 16 messages and
then 68 write bursts since the reset gives its next message local id 4. A port can hold
up to 24 unconfirmed messages (8 in its message queue, one at its head and 15 in the
transmit window), and one engine can own all of them. The subsystem counts confirmations
by the engine bits alone, so a repeated id is harmless, and a port only returns the id
it was given.

The request queue frames descriptors by ``desc_last`` alone. ``desc_ready`` is 1 from
the second cycle after a core reset on, even while the queue is full, and ``desc_valid``
may drop between the words of a descriptor. A descriptor that ends before word 193 is
checked on the words it had, so the elements it sent must make up the list totals, and
one whose last word comes before word 163 always fails. If it passes, every element it
lacks lies past the end of its stream or past the element counts and is never used.
Words after word 193 of a descriptor without ``desc_last`` there are dropped up to its
``desc_last``. A descriptor dropped for a full queue is framed in the same way.
``req_free`` goes down at the edge that takes a post's first word, and a slot comes back
when its request leaves the queue: for a good request once its 194 words have been
loaded into the engine (about 197 cycles after dispatch), for a rejected one when the
completion queue takes its record.

``cpl_ack_ready`` is 1 from the second cycle after a core reset on, so an
acknowledgement is taken in the cycle it is offered. A matching acknowledgement changes
``cpl_count`` at the edge that takes it, and ``cpl_word`` shows the next head (or 0) from
the second cycle after that edge. A new record counts in ``cpl_count`` from the edge
after its last word is written, and its words appear on ``cpl_word`` one cycle later. The
head changes only through an acknowledgement, so software reads CPL_COUNT and then the
head's words. Word 0 of a record is never 0, since either ``ran`` or the status is
nonzero, so a nonzero word 0 marks a record as well.

Words 2 to 33 carry the per-strip checksums defined in the specification (Per-strip
checksum). For a request that succeeded, word 2 + i holds the checksum of source i, the
i-th strip of its source list, for i < k, and the words of sources k to 31 are 0. For
any other status all 32 words are 0, even for sources whose strips were read completely,
and a checksum of 0 from a successful request is a real value.

.. table:: Message confirmation status and the request status it gives

   ======  ========================================  ======================
   Value   Meaning                                   Request status
   ======  ========================================  ======================
   0       delivered (acknowledged)                  none
   1       link down                                 LINK_DOWN
   2       lost (negative acknowledgement, or a      MESSAGE_FAILED
           frame after a loss)
   3       acknowledgement timeout                   MESSAGE_FAILED
   4       remote memory error                       REMOTE_MEMORY_ERROR
   5 to 7  not sent by the ports                     MESSAGE_FAILED
   ======  ========================================  ======================

Registers
=========

The register bus runs on ``core_clk`` between the USB command decoder and ``gdg_regs``.
Registers are 32 bits at 4-aligned byte addresses. The block takes one access at a time
and holds ``reg_ready`` low while an access is open, so accesses are done in the order
of the host's commands. A CPL_ACK write also holds the bus until the completion queue
has taken it, so a second acknowledgement never overwrites the first. The queue takes
it in the next cycle, so the bus is free again in the second cycle after the write. A
plain read accepted in cycle t answers in cycle t + 1, a CPL_HEAD read in t + 3, and a
MEMWIN_DATA access when its memory access has finished. A write takes effect at the
clock edge that accepts it. Addresses not in the table, every address with bits 1:0 not
0 among them, read as 0 and ignore writes, and writes to read-only registers are
ignored. Bits that the table does not name read as 0 and ignore writes, except that
SCRATCH keeps all 32 bits and TRACE_READ_ADDR all of bits 15:0. A write-only register
uses only its named bits, so CPL_ACK compares bits 15:0 alone.

.. table:: Register map (RO read-only, RW read and write, WO write-only, reads as 0)

   ==============  =================  ======  ===========  =========================================================
   Address         Name               Access  Reset        Fields
   ==============  =================  ======  ===========  =========================================================
   0x0000          ID                 RO      0x47454331   "GEC1"
   0x0004          VERSION            RO      0x00010000
   0x0008          SCRATCH            RW      0
   0x000C          STATUS             RO                   [0] PLL A locked, [1] PLL B locked, [2] SDRAM A ready,
                                                           [3] SDRAM B ready, [4] link 0 up, [5] link 1 up
   0x0010          RESET_HOLD         RW      0            [0] SDRAM A, [1] SDRAM B, [2] port 0, [3] port 1,
                                                           [5] port 0 transmit, [6] port 0 receive, [7] port 1
                                                           transmit, [8] port 1 receive, each held in reset
                                                           while 1. Bit 4 reads 0
   0x0014          RESET_PULSE        WO      0            [0] SDRAM A, [1] SDRAM B, [2] port 0, [3] port 1,
                                                           [4] USB, [5] to [8] as in RESET_HOLD, each a reset
                                                           of 64 core cycles
   0x0018          CMD_DROPPED        RO      0            [15:0] USB commands dropped by the inter-byte
                                                           timeout, saturating
   0x0020          REQ_FREE           RO      8            [3:0] free request slots
   0x0024          REQ_REJECTED       RO      0            [15:0] descriptors dropped by a full request queue,
                                                           POSTs answered with status 1 included, saturating
   0x0030          CPL_COUNT          RO      0            [4:0] records waiting
   0x0034          CPL_ACK            WO                   [15:0] sequence number of the head record, removes it
                                                           if it matches
   0x0040 + 4w     CPL_HEAD[w]        RO      0            word w (0 to 35) of the head record, 0 when empty
   0x0100          ENGINE_STATUS      RO      0            [3:0] engine holds a request
   0x0104          ECC_INJECT         WO                   [1:0] engine, [3:2] output, [4] single, [5] double.
                                                           A write arms it
   0x0108          ECC_CORRECTED      RO      0            [15:0] engine cycles with a correction, saturating
   0x0200 + 256p   PORT_CONTROL       RW      0x00000008   [0] enable, [1] PHY reset_n, [2] MDC, [3] MDIO out,
                                                           [4] MDIO output enable
   0x0204 + 256p   PORT_STATUS        RO      0            [0] link up, [1] receive clock good, [2] MDIO in,
                                                           [3] in-band link, [5:4] in-band speed (RXD[2:1]),
                                                           [6] in-band full duplex, [7] peer lost,
                                                           [15:8] transmit epoch,
                                                           [23:16] receive epoch
   0x0208 + 256p   PORT_RX_FRAMES     RO      0            WRITE frames landed without error, wraps
   0x020C + 256p   PORT_RX_DROPPED    RO      0            frames dropped (FCS, header, room, sequence, epoch),
                                                           wraps
   0x0210 + 256p   PORT_TX_FRAMES     RO      0            frames sent with a good FCS, wraps
   0x0214 + 256p   PORT_MAC_LO        RW      see below    own MAC [31:0]
   0x0218 + 256p   PORT_MAC_HI        RW      0x00000247   own MAC [47:32] in [15:0]
   0x021C + 256p   PORT_PEER_LO       RW      see below    peer MAC [31:0]
   0x0220 + 256p   PORT_PEER_HI       RW      0x00000247   peer MAC [47:32] in [15:0]
   0x0400          TRACE_CONTROL      RW      0            write: [0] arm, [1] trigger now, [2] trigger on the
                                                           first descriptor, [3] clear. Read: [0] armed,
                                                           [1] triggered, [2] the last arm waits for a
                                                           descriptor (bit 2 set and bit 1 clear)
   0x0404          TRACE_STATUS       RO      0            [0] armed, [1] triggered, [2] full, [3] overflow,
                                                           [31:16] entries used
   0x0408          TRACE_READ_ADDR    RW      0            [15:0] entry index for readout, bits 12:0 select
                                                           the entry
   0x040C          TRACE_DATA_LO      RO                   entry [31:0] at TRACE_READ_ADDR
   0x0410          TRACE_DATA_HI      RO                   entry [35:32] in [3:0]. The read advances
                                                           TRACE_READ_ADDR by one
   0x0500          MEMWIN_ADDR        RW      0            [26:2] host byte address of the window word
   0x0504          MEMWIN_DATA        RW                   one 32-bit word at MEMWIN_ADDR, read or written through
                                                           the arbiter, then MEMWIN_ADDR advances by 4
   0x0508          MEMWIN_STATUS      RO      0            [0] the last window access got ``err``
   ==============  =================  ======  ===========  =========================================================

Port p is 0 or 1, so port 1's registers are at 0x0300 to 0x0320. The MAC registers reset
to 02:47:45:43:00:0p for the port's own MAC (PORT_MAC_LO 0x4543000p) and to
02:47:45:43:01:0p for the peer (PORT_PEER_LO 0x4543010p), and bits 47:40 go first on the
wire. PORT_CONTROL resets with MDIO out at 1 and every other bit 0, so both links are
down and both PHYs in reset until software enables them. A core reset therefore also
resets both PHYs, and the links stay down for the PHYs' start-up time after the ports
are set up again.

While enable is 0 the port is down. It sends no SYNC, SYNC_ACK, ACK or NACK, and its
receiver waits for a SYNC that it does not answer, so received WRITE frames are dropped
and counted. The MACs, the link monitor and the counters keep running. When enable goes
to 1, ``link_up`` rises in the second cycle after the write if the receive clock is good
and the in-band status shows link at 1000 Mb/s full duplex, and the port always starts a SYNC exchange in a new
epoch. PORT_STATUS[15:8] shows that new epoch from the start of the exchange.
PORT_STATUS[2] is the MDIO pin after a two-flop synchronizer on ``core_clk``, so it shows
the pin as it was two to three core cycles before the edge that takes the read.

PORT_STATUS[6:3] are RXD[3:0] of the last in-band status taken between frames, so a PHY
at 1000 Mb/s full duplex with link reads 1101 there, and PORT_STATUS reads 0x6F in its
low byte once the link is up with the MDIO pin high. The speed field is 00 for 10 Mb/s, 01
for 100 Mb/s, 10 for 1000 Mb/s and 11 reserved. PORT_STATUS[0] is 1 only with 1101. Every
status taken between frames is held for at least three receive cycles, so it shows in the
fields and in ``link_up`` for at least one core cycle, and a status of a single receive
cycle other than 1101 takes the port down (specification, Link and rejoin). A status that
arrives less than three receive cycles after the one before can be passed over, and the
fields and ``link_up`` then settle on the last status between frames. A new status
reaches them within the delays below of its arrival at the RXD pins, which are four
receive cycles and three core cycles (fields) or four core cycles (``link_up``). A status
that arrives during the hold of the one before can take two receive cycles more.

.. table:: Delay of an in-band status from the RXD pins

   ==========  ========  ====================  ====================
   Speed       RXC       To PORT_STATUS[6:3]   To ``link_up``
   ==========  ========  ====================  ====================
   1000 Mb/s   125 MHz   92 ns (5 cycles)      112 ns (6 cycles)
   100 Mb/s    25 MHz    220 ns (11 cycles)    240 ns (12 cycles)
   10 Mb/s     2.5 MHz   1,660 ns (83 cycles)  1,680 ns (84 cycles)
   ==========  ========  ====================  ====================

The cycles are core cycles, rounded up. Each bit of the fields passes its own
synchronizer, so a read that falls within one core cycle of a change can show some bits
of the old status and some of the new. While the receive clock
is stopped they keep the last status. They read 0 from the first cycle of a port reset or
a receive reset request until the first status after the reset.

PORT_STATUS[7] is 1 from the give-up on a silent peer (specification, Transport rules,
rule 11) until the peer's SYNC_ACK completes the exchange or the port goes down, and
PORT_STATUS[0] is 0 while it is 1.

The frame counters wrap and are cleared by a core reset only. PORT_RX_FRAMES counts
WRITE frames whose landing ended with no memory error, and a WRITE whose landing failed
(answered with STATUS) counts in neither receive counter. PORT_RX_DROPPED counts the
frames that the receive buffer drops (bad FCS or RX_ER, header, length, under 64 or over
2,047 bytes, no room) and the WRITE frames that the transport refuses (out of sequence,
another epoch, or received while it waits for a SYNC, as after a transmit, receive or
port reset, while disabled and before the first SYNC). Control frames that the transport
ignores (an ACK, NACK or STATUS of another epoch or outside the window, a SYNC that
arrives while a landing still owes responses, a SYNC_ACK when not syncing) are not
counted, and neither is a partial frame cut by a lost receive clock or a reset.
PORT_TX_FRAMES counts every frame sent with a good FCS, control frames included.

STATUS[0] reads 1 whenever the host can read it, because a loss of PLL A's lock is a
power-on reset, which also resets the register block and the USB bridge. Software sees a
lock loss only as a power-on reset (SCRATCH 0, PORT_CONTROL 0x8). The SDRAM ready bits
show the core side of the channel's crossing. They are 0 while the channel initializes
and between a reset and the reopening of its crossing, and the channel answers every
request with ``err`` while its controller is not initialized. STATUS[4] and [5] are the
ports' ``link_up``, as PORT_STATUS[0], and rise before the SYNC exchange.

After a core reset, both SDRAM ready bits are 1 again from the third to the fifth cycle
after the release. A controller finishes its burst during the reset, and that burst
takes at most 72 SDRAM cycles and a refresh (0.66 us) against the 1.28 us of the reset,
so only the synchronizers of the crossing's reopening remain: two or three SDRAM cycles
into the controller side, one for the state change and two or three core cycles back.
The case reopen_after_core_reset measured 3 cycles on both channels after each of its
three core resets.

After a port reset, ``link_up`` also waits until the landing has finished the bursts
and write responses it owes. It owes at most its 16 slots of frames of up to 1,024
bytes, which is 64 bursts of 256 bytes, and in the worst case all of them go to one
channel. The arbiter takes the two landings in turn, so each of these bursts waits for
at most one burst of the other port's landing. The 128 bursts of at most 72 SDRAM cycles
each, the subsystem's burst in progress with the one queued behind it (148 cycles) and
nine refreshes (144 cycles) come to 9,508 SDRAM cycles (71.3 us). With the held grant
(0.34 us) and the response crossing (0.1 us), the landing is done at most 72 us (3,600
core cycles) after the reset request ends. ``link_up`` is 1 once the landing is done and
the receive side shows link, which after a port reset also waits for the end of the
frame on the wire (at most 16.4 us and three cycles). The case rejoin_after_port_reset
resets the ports five times while both land on channel A and four engines load it, and
the landing was done at most 61 cycles and ``link_up`` was 1 at most 369 cycles after the
reset request ended.

ENGINE_STATUS bit e is 1 from dispatch until the engine's record is taken for writing,
which is 37 cycles before CPL_COUNT counts that record, so software waits for CPL_COUNT
and not for ENGINE_STATUS. Completion sequence numbers count modulo 2^16. A CPL_ACK
while the queue is empty is ignored, also while a record is being written, because a
record is the head only once CPL_COUNT counts it. REQ_REJECTED stops at 65,535 and is
cleared by a core reset only. CMD_DROPPED also stops at 65,535, and a core reset or a USB
reset clears it.

RESET_PULSE bits take effect together, bit 4 with the others, and each starts its own
pulse. Every bit behaves as the specification's example for bit 5: a RESET_PULSE write
taken in cycle 0 requests the reset in cycles 2 to 65, and a RESET_HOLD write from cycle
1. Writing 1 to RESET_HOLD bit 4 does nothing.

A MEMWIN_DATA read that gets ``err`` returns undefined data, so software checks
MEMWIN_STATUS after a window access that matters. MEMWIN_DATA stores nothing, and every
read of it is a memory access, so it has no reset value. MEMWIN_ADDR advances after every
window access, with or without ``err``, and goes from 0x7FFFFFC to 0. MEMWIN_STATUS
shows the last access only, so a burst through the window tells an error of its last
word alone, and software uses single accesses where each word's error matters.

ECC_INJECT with bit 4 or 5 set arms one flip for the next partial-parity write of that
engine and output, and bit 5 takes precedence. A write with both bits 0 disarms it.
An injection armed for an output that the next request on that engine does not compute
waits for a later request that does. Software cannot read whether an injection is armed
or has been taken, and sees its effect in ECC_CORRECTED or the completion status. A
triggered trace records every write as an entry of its own, with the value and the core
cycle in which the arm reaches the subsystem (the Trace section of the specification).

TRACE_CONTROL writes are commands. Clear (bit 3) empties the trace and disarms it and
wins over every other bit of the same write, so arming after a clear takes a second
write. Arm (bit 0) with bit 2 set and bit 1 clear waits for the first descriptor word
accepted at the boundary, and any other arm triggers in the next cycle. The trigger
cycle writes a start entry. A write without arm (0x2, 0x4, 0x6) does nothing. Armed and
triggered stay 1 after the trigger and after the memory is full, until a clear.
TRACE_CONTROL read bit 2 changes only with an arm, so it keeps its value after the
trigger and the clear, and a write of 0x7 reads back 0x3. An arm while the trace waits
for a descriptor replaces that choice, so a following 0x1 triggers in the next cycle.
Once the trace has triggered, arming again without a clear changes only read bit 2, and
the capture goes on at the next entry. Clear also empties the entries used and the full
and overflow flags, and leaves TRACE_READ_ADDR and the trace memory as they are. After
an overflow, recording goes on, and overflow stays 1 until a clear. To read the trace,
write TRACE_READ_ADDR, then read TRACE_DATA_LO and TRACE_DATA_HI for each entry in turn.
TRACE_READ_ADDR goes from 8,191 to 8,192, which reads entry 0 again. An entry at or
above the entries used holds whatever the memory held before (undefined after power-on).

USB commands
============

The host sends commands as bytes over the FT232H, and multi-byte fields are
little-endian. Commands are done one at a time in order, and a command byte that is not
in the table is dropped.

.. table:: USB commands

   ====  ===========  ===================================  ============================================
   Byte  Command      Bytes after the command              Reply
   ====  ===========  ===================================  ============================================
   0x01  WRITE        address (2), data (4)                none
   0x02  READ         address (2)                          0xA2, data (4)
   0x03  WRITE_BURST  address (2), count - 1 (2),          none. Every word is written to the same
                      count x data (4 each)                address
   0x04  READ_BURST   address (2), count - 1 (2)           0xA4, count x data (4 each), each a read
                                                           of the same address
   0x05  POST         194 x data (4 each)                  0xA5, status (1): 0 accepted, 1 request
                                                           queue full and descriptor dropped
   0x06  CORE_RESET   none                                 none. Resets the core for 64 cycles once
                                                           the replies of earlier commands have left
                                                           the reply crossing
   ====  ===========  ===================================  ============================================

A burst has 1 to 65,536 words. The header byte of a read reply is sent before the
register is read. A POST is collected whole in the bridge and then streamed into the
request queue as one descriptor, but only if ``req_free`` is not 0 at that moment. The
reply goes out as the stream starts, and the next command is taken only once the stream
is done. A USB reset drops a half-received command and any reply not yet sent. A
CORE_RESET also clears the register block, so the host must set up the ports again.
Bytes that the host sends behind a CORE_RESET are kept and taken as the next command
once the core is out of reset.

For example, reading CPL_HEAD word 1 is the five bytes 0x02 0x44 0x00 (READ of 0x0044)
and the reply 0xA2 followed by the word, least significant byte first. Acknowledging
sequence number 0x0102 is 0x01 0x34 0x00 0x02 0x01 0x00 0x00.

A command is done, and the next command byte is taken, once its last register write has
been accepted or its last reply byte has entered the reply crossing, which holds 16
bytes. CORE_RESET waits until the reply crossing is empty, that is until the USB side
has taken every reply byte of the commands before it, and only then starts the core
reset. A core reset does not touch the FIFO interface on the USB side, so the byte that
it holds or has set aside for the FT232H goes out as well, possibly after the core reset
has started, and every reply sent before a CORE_RESET reaches the host whole. For example, a READ_BURST of 8 words followed at once by
CORE_RESET and a READ gives the host all 33 bytes of the burst reply, then the 5 bytes
of the READ after the reset. While the host does not read, the FT232H's transmit buffer
stays full and the core reset waits for as long as that lasts. A host that reads always
drains it, so the wait then ends. A USB reset or a power-on reset still drops whatever
the reply crossing holds, and with it up to 17 bytes of a READ_BURST reply. The POST
status is final. The bridge is the only poster and streams a descriptor only with a free
slot, so the request queue never drops a descriptor that the bridge has answered with 0.

A USB reset drops the decoder's state and every byte that the bridge has already read
from the FT232H but not parsed, up to 25 bytes in the FIFO interface, its 8-byte skid
buffer and the 16-byte host-byte crossing. Bytes still in the FT232H are read once the
reset has ended, and RD# can fall from the third ``usb_clk`` edge after the release. A
RESET_PULSE write of bit 4 starts the reset in the second cycle after the write is
taken, so the host sends nothing behind it until the reset is over (1.28 us of pulse and
the synchronizers, so 10 us is enough) and then starts with a new command. A burst cut by a
USB reset has made only the register accesses taken before it, and a cut READ_BURST of
TRACE_DATA_HI or MEMWIN_DATA may have advanced the address past the last word received,
so the host reads TRACE_READ_ADDR or MEMWIN_ADDR before it goes on. A POST cut while it
is collected leaves no trace, while one cut after its stream has started runs and
completes without its reply. The host tells them apart by the completion with the
POST's tag, so it gives every POST a tag of its own.

Only RESET_PULSE bit 4 and the power-on reset reset the USB domain. If ``usb_clk``
stops, for example when the FT232H is reset or its cable pulled, the FIFO interface stops
where it is. The decoder never holds a register access open while it waits for a byte or
for room in the reply crossing, so requests, completions, landings and the trace go on,
and a descriptor that is streaming finishes. A command whose bytes stop coming is
dropped by the inter-byte timeout below. When the clock returns the bridge carries on,
and the rest of any reply comes out first.

Inter-byte timeout
------------------

Once the decoder has taken a command byte and the command still needs bytes, every gap
between two bytes of that command must stay within CMD_TIMEOUT_US, which is 1,000 us
(the specification derives it for an FT232H connected at high speed). A longer gap drops the command. Nothing more of it is
done, it is counted in CMD_DROPPED, and the decoder waits for a new command byte. Register
writes that the command has already made stay made, so a WRITE_BURST cut after two whole
words has written those two words, while a WRITE whose data is cut writes nothing. A cut
READ or READ_BURST reads nothing and sends no reply, and a cut POST leaves no trace.

The timer runs only while the decoder waits for the next byte of a command: after the
command byte, in the address, count and data fields, and between the words of a
WRITE_BURST or POST. Every byte taken restarts it. It is stopped while the decoder waits
for the register bus inside a WRITE_BURST and starts again from 0 when the decoder waits
for the next word. A READ, READ_BURST or POST has all its bytes once its last field has
arrived, so the waits for the register bus, for room in the reply crossing (a READ_BURST
whose reply backs up) and for the request queue (a POST that streams behind another)
never count. The timer counts ``hk_tick``, once per microsecond, and drops the command at
the 1,000th tick after the last byte taken, which is between 999 and 1,000 us after that
byte reached the decoder. The host-byte crossing adds the same few cycles to every byte,
so the gap at the FT232H pins is the same to within 0.1 us.

On a high-speed link a host that hands each command to the FT232H driver in one write
never comes near the timeout, because the bytes of one write are held back only by USB
scheduling and the FT232H's receive buffer, at most 250 us. This holds also while the
host leaves replies unread, since the bridge sets a reply byte that TXE# refuses aside
and goes on reading. A host that sends one command
in pieces must keep each pause below 999 us. At full speed, behind a USB 1.1 hub for
example, the packets of one POST can come more than 1 ms apart, so the timeout can drop a
command that was sent whole. The host program refuses to open an FT232H that is connected
at any speed but high speed, and says so in its error message.

A host that has lost its place in the command stream (a program stopped in mid-command,
a cable pulled, a wrong count) gets back in step without a reset as follows:

1. Stop sending and wait at least 2,000 us, twice CMD_TIMEOUT_US. A cut command is
   dropped and counted in CMD_DROPPED meanwhile.
2. Read and discard replies until none has come for 1 ms.
3. Send READ of ID and expect exactly 0xA2 0x31 0x43 0x45 0x47.

A command that was cut in step 1 has done only what its bytes before the cut allowed, as
above, so software reads back the registers that a cut WRITE_BURST may have written.
Bytes that a wrong count leaves over are decoded as commands until the pause, so they can
also have made register accesses before the host stopped.

Where requests meet
===================

These are the cases in which two requests or events can meet on one address or resource,
with what is seen at the ports and registers.

Two engines write the same host address
   The order is free. Write bursts are never interleaved on a channel, and each byte
   ends with the data of whichever burst the channel took last, which depends on the
   channel mux's round robin and not on the posting order. Both requests complete
   normally. The host must not give running requests overlapping outputs if it cares
   about the result.

A landing write and an engine read of the same address
   The order is free at burst granularity. A read burst returns either all before or
   all after each landing burst it overlaps, never part of one. A frame's data is
   certain to be read only if the request is posted after the frame has landed, that
   is after PORT_RX_FRAMES has counted it (a frame is counted only once all its write
   responses are back). The same holds for a MEMWIN_DATA write against a running
   request.

Both ports landing on the same host address
   The order is free at burst granularity. The arbiter takes the two landings in turn,
   one burst each, so the bytes end with the later burst on that channel. Within one
   port, frames land in sequence order.

Messages of two requests on one port
   The message router takes the engines in turn, one whole message at a time, and each
   message becomes one WRITE frame with its own sequence number. Messages of one engine
   keep their order. Confirmations come in sequence order for acknowledgements, NACKs
   and timeouts, and a STATUS confirmation can come ahead of them for its own message.

Acknowledgement, timeout and link loss of one message
   Each admitted message gets exactly one confirmation, from whichever event comes first:
   the acknowledgement that covers it (delivered), the acknowledgement timer (timeout), a
   NACK (lost), a STATUS frame (remote memory error) or the port going down (link down).
   A later event for the same message changes nothing, and a stale acknowledgement from
   an older epoch is dropped. For the request, the first error recorded is its status. A
   peer request also takes LINK_DOWN if its port goes down at any time before it
   completes, even when every message was delivered, so it completes with SUCCESS only if
   the port is up when it completes. The transport takes one event per cycle. A link loss
   in the same cycle as a received ACK, NACK or STATUS frame, or as an acknowledgement
   timeout, wins and confirms the window with link down, and a timeout wins over a frame
   received in its cycle. A frame that loses waits and then finds its messages already
   confirmed. A link loss while a window is being confirmed, or in the cycle in which a
   WRITE frame ends, is held until that is finished, and the messages still open are then
   confirmed with link down, even when the loss lasted one cycle. The give-up on a silent
   peer cannot meet an open message, because it runs only while the port is syncing, when
   the window has already been confirmed. An ACK, NACK or STATUS of the old epoch that
   arrives after the give-up, or after the rejoin that follows it, is dropped, because
   the port is syncing a new epoch or synced in it, and changes no confirmation.

Messages in the transmit buffer across a link loss
   While the port is down, each message is confirmed with link down as it is discarded
   from the transmit buffer, so no frame is started for a message after its
   confirmation. A message that has not been discarded when the link comes back, such as
   one still being taken from the subsystem, has had no confirmation yet. It is sent
   after the SYNC exchange and confirmed by the peer like any other. A WRITE that the
   framer has started when the link goes down finishes on the wire unless a port or
   transmit reset cuts it. Its message is confirmed with link down once the framer has
   handed over the last word, which can be up to 16 words before the frame ends on the
   wire. A peer that still hears us can land that frame, and the request ends with
   LINK_DOWN all the same.

A peer that never answers SYNC
   A port whose PHY shows link while the peer returns no SYNC_ACK sends SYNC every 20 us
   with ``msg_ready`` at 0, and gives up on the peer 499 to 500 us after the exchange
   started. From then on PORT_STATUS[7] (peer lost) is 1 and ``link_up``, PORT_STATUS[0]
   and the port's LED are 0. The port's running requests end with LINK_DOWN, a peer
   request at the head of the queue for it ends with LINK_DOWN and ``ran`` = 0, and the
   port takes whole messages and confirms each one with link down, exactly as a port
   that is down. The port keeps sending SYNC of the same epoch every 20 us. When a
   SYNC_ACK echoing that epoch arrives, PORT_STATUS[7] goes to 0, ``link_up`` rises and
   the port sends messages again in the new epoch. A SYNC_ACK taken in the cycle of the
   give-up wins, so the port does not give up. Going down ends peer lost as well, and
   the next exchange runs its own 500 us.

   A peer that stops acknowledging in mid-epoch meets both timers. Its open messages are
   confirmed with status 3 199 to 200 us after the acknowledgement timer last
   restarted, the port resyncs, and if the peer stays silent the give-up follows 499 to
   500 us later. Messages waiting in the transmit buffer are then confirmed with link
   down, so every message of that port is confirmed within 701 us of the last restart
   of the acknowledgement timer.

A peer request queued while its port goes down
   The dispatcher looks at the link of the request at the head of the queue in every
   cycle, also while that request waits for an engine, and from dispatch on the request
   follows ``link_up``. A peer request at the head whose port goes down ends at once
   with LINK_DOWN and ``ran`` = 0, even if the port would be back before an engine
   frees. A request further back is not looked at until it reaches the head, so it runs
   normally if its port is up again by then.

Two requests with the same tag
   Hardware never reads the tag, so both run and each gets its own completion with that
   tag. Completions come in completion order, not posting order. The host tells them
   apart by the sequence number and, for requests that ran, the engine field.

A register write during a running request
   The write takes effect at once and only through the unit it names. PORT_CONTROL
   enable 0, and RESET_HOLD or RESET_PULSE of a port or of its transmit or receive
   domain, end that port's running requests with LINK_DOWN. An SDRAM reset ends with
   MEMORY_ERROR every request that has a burst open on that channel when the reset
   starts, or offers one there before the channel is ready again (STATUS bit 2 or 3).
   Bursts offered after that are served normally, so a request dispatched during the
   reset whose first access to the channel comes later ends with SUCCESS.
   A port in reset still takes whole messages and confirms each one with link down, so
   no engine waits for the reset to end.
   A change of PORT_MAC or PORT_PEER applies from the next frame, so frames the peer no
   longer accepts are lost and their requests end with MESSAGE_FAILED. ECC_INJECT applies
   to the next partial-parity write. SCRATCH, the trace registers and the window address
   do not touch running requests.

MAC registers against frames in flight
   The framer reads PORT_PEER and PORT_MAC while it writes a frame's header, so a frame
   carries the values of that moment, whenever its message was admitted. The receive
   buffer compares the destination MAC with PORT_MAC as the header arrives, so a frame
   already stored is kept or dropped by the address it arrived under. Each register
   write applies at once, and a frame between the LO and HI writes can carry or be
   checked against a mix of the two addresses. Software changes these registers only
   while the port is disabled.

ECC_INJECT against partial-parity writes
   Each engine holds one armed injection. It is armed at the second edge after the one
   that accepts the register write, and the first partial-parity write of that engine
   and output that is in stage 5 after that edge takes it. A second write for the same
   engine replaces its armed output, and a write with bits 4 and 5 clear disarms that
   engine only. Injections armed for different engines are independent.

Reset requests that overlap
   Every RESET_PULSE bit restarts its own 64-cycle count when written again, so a second
   write during a pulse extends it to 64 cycles from the second write. The request of
   each SDRAM, port, transmit and receive domain is the OR of its RESET_HOLD bit and its
   pulse. A port held by both its port bit and its transmit or receive bit comes back
   when the last of them ends, as after that reset alone.

A descriptor posted while the request queue is full
   Through USB, the POST reply has status 1, the descriptor is dropped, no completion
   ever appears for it and REQ_REJECTED counts it. The bridge checks ``req_free`` before
   it streams, so the subsystem never sees such a descriptor. At the boundary itself, a
   descriptor whose first word arrives with all 8 slots taken is taken whole and
   dropped, and ``desc_rejected_count`` counts it (also in REQ_REJECTED). A slot freed
   by a dispatch in the cycle of the check is not yet seen, so the POST is refused.

A completion read across a USB reset
   Reading the head does not remove it, so a reset that cuts a READ loses only the
   reply and the host reads again. A record leaves only on a CPL_ACK write with its
   sequence number. If the reset cut the write, the record is still at the head with
   the same sequence number and the host acknowledges it again. If the write got
   through, the head has the next sequence number, and a repeated acknowledgement with
   the old one is ignored. Nothing is lost or seen twice as long as the host keys
   records by sequence number. A core reset, unlike a USB reset, empties the queue.

CORE_RESET behind replies that the host has not read
   The order is fixed. Every reply byte of the commands before CORE_RESET reaches the
   host ahead of any reply of a command behind it, and the core reset starts only once
   the reply crossing is empty (the byte that the FIFO interface holds may still be on
   its way), so a
   completion word read just before the reset arrives whole although the reset then
   empties the completion queue. Commands behind CORE_RESET are taken after the reset.

A command cut by the inter-byte timeout against the next command
   The cut command ends at the timeout, and a byte that arrives after it starts a new
   command. A byte that arrives within 999 us belongs to the cut command, so a host
   that sends a new command into a pause of less than that length has it read as the
   missing fields. The host's recovery waits 2,000 us for that reason.

An acknowledgement against a record being written
   A record is not the head until all 36 of its words are written, so an
   acknowledgement of its sequence number offered while they are written finds the
   queue empty or another head and is ignored. This includes one offered in the last
   cycle before ``cpl_count`` shows the record, which is taken at the edge at which the
   count rises. One offered in the first cycle that shows the record removes it if it
   is the head. An engine waiting on a full queue writes its record from the cycle
   after the acknowledgement that makes room.

Dispatch against a completing engine
   The head request goes to the lowest-numbered engine that is free in the cycle of the
   check. An engine becomes free in the cycle after its record is taken, so a check in
   the cycle of that record does not see it. A rejected request at the head waits for
   room in the completion queue like an engine does, and good requests behind it wait
   for it.

Memory written and read by requests
   The order of two bursts on one channel is free, and a burst is never split, so every
   beat of a read burst sees each write burst it overlaps all before or all after. This
   holds for an engine's read against another engine's write, a landing or a MEMWIN_DATA
   write, and for a MEMWIN_DATA read (one beat) against any write. One engine's write
   bursts reach the channel in stream order, so where two output elements of one request
   cover the same bytes, the later one in the output stream wins, and the same holds for
   messages to one peer. Within one request, an output byte that is also a source byte is
   defined only when it has the same offset in its strip as in the source strip (a
   recovery written over a source strip in place), because segment p of every source is
   read before segment p of the outputs is written. Any other overlap of a request's
   outputs with its own sources, or with another running request's sources, gives
   undefined bytes, and nothing checks for it.

The memory window against other traffic
   The window is the lowest of a channel's four requesters and gets a cycle only when
   neither landing nor the subsystem has a burst waiting. Its wait has no fixed bound
   and can last until the requests already posted have finished, while the register bus
   and with it every other register access wait too. Software uses the window while the
   engines and the ports are quiet.

Trace entries and trace commands
   Entries of one cycle go to the trace memory one per cycle, the run entry first, then
   read bursts of channel 0 and 1, write responses of channel 0 and 1, and confirmations
   of port 0 and 1. A response entry carries its own cycle stamp, so a replay does not
   depend on this order. The trigger cycle writes the start entry, and the first run entry
   starts in that cycle with that cycle's probe vector. The trace is armed at the edge
   after the one that accepts the TRACE_CONTROL write, so a descriptor word taken at
   either of those two edges does not trigger. With bit 2 the capture triggers on the
   first word taken after them, which is not a first word if a descriptor is streaming.
   Arm or trigger-now during a capture, or after it without a clear,
   starts nothing. A
   clear wins over an entry due in its cycle, which is lost with the rest. Entries can be
   read during a capture, and every entry below an entries-used count read earlier is
   final. The 34-bit cycle counter wraps after 2^34 cycles (about 344 s). A replay starts
   from a core reset with the subsystem idle, and the subsystem does not use ``hk_tick``,
   so an idle time shortened by the wrap does not change the result.


