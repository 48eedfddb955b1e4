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
   Descriptor posting        ``desc_valid``, ``desc_ready``,             in     Whole descriptors of 194 words back to
                             ``desc_data[31:0]``, ``desc_last``                 back, ``desc_last`` on word 193.
   Free slots                ``req_free[3:0]``                           out    Level, 0 to 8. Drops at the first word
                                                                                of a post.
   Completion head           ``cpl_count[4:0]``,                         both   ``cpl_word`` shows word
                             ``cpl_word_index[5:0]``,                           ``cpl_word_index`` of the head record one
                             ``cpl_word[31:0]``                                 cycle after the index, and 0 when the
                                                                                queue is empty or the index is above 35.
   Completion                ``cpl_ack_valid``, ``cpl_ack_ready``,       in     Valid and ready. Removes the head record
   acknowledgement           ``cpl_ack_sequence[15:0]``                         if the sequence number matches it.
   Memory request, per       ``mem_req_valid``, ``mem_req_ready``,       out    Valid and ready, one beat per transfer.
   channel                   ``mem_req_write``, ``mem_req_addr[21:0]``,         Header fields on the first beat. A read is
                             ``mem_req_beats[3:0]``,                            one beat. A write is ``beats`` + 1 beats,
                             ``mem_req_tag[5:0]``,                              and valid stays high from the first to
                             ``mem_req_data[127:0]``,                           the last. Ready comes from the arbiter's
                             ``mem_req_strb[15:0]``, ``mem_req_last``           edge buffer and can fall in mid-burst.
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
   Status                    ``engine_busy[3:0]``,                       out    Levels.
                             ``ecc_corrected_count[15:0]``,
                             ``desc_rejected_count[15:0]``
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

A message is laid out like a host write. Its first byte is in lane ``msg_addr[3:0]`` of
the first beat, ``msg_strb`` marks the message bytes, the length is 1 to 1,024 and the
message lies inside one aligned 1 KB block of remote address space. ``msg_valid`` never
drops in the middle of a message.

.. table:: Message confirmation status and the request status it gives

   =====  ========================================  ======================
   Value  Meaning                                   Request status
   =====  ========================================  ======================
   0      delivered (acknowledged)                  none
   1      link down                                 LINK_DOWN
   2      lost (negative acknowledgement, or a      MESSAGE_FAILED
          frame after a loss)
   3      acknowledgement timeout                   MESSAGE_FAILED
   4      remote memory error                       REMOTE_MEMORY_ERROR
   =====  ========================================  ======================

Registers
=========

The register bus runs on ``core_clk`` between the USB command decoder and ``gdg_regs``.
Registers are 32 bits at 4-aligned byte addresses. The block takes one access at a time
and holds ``reg_ready`` low while an access is open, so accesses are done in the order
of the host's commands. A CPL_ACK write also holds the bus until the completion queue
has taken it, so a second acknowledgement never overwrites the first. A plain read
answers in the next cycle, a CPL_HEAD read two cycles after that, and a MEMWIN_DATA
access when its memory access has finished. A write takes effect at the clock edge that
accepts it. Addresses not in the table read as 0 and ignore writes, and writes to
read-only registers are ignored.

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
   0x0020          REQ_FREE           RO      8            [3:0] free request slots
   0x0024          REQ_REJECTED       RO      0            [15:0] descriptors dropped by a full request queue,
                                                           POSTs answered with status 1 included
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
                                                           [15:8] transmit epoch, [23:16] receive epoch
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
                                                           [1] triggered, [2] waiting for a descriptor
   0x0404          TRACE_STATUS       RO      0            [0] armed, [1] triggered, [2] full, [3] overflow,
                                                           [31:16] entries used
   0x0408          TRACE_READ_ADDR    RW      0            [15:0] entry index for readout, bits 12:0 used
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
down and both PHYs in reset until software enables them. The frame counters are cleared
by a core reset only.

The SDRAM ready bits show the core side of the channel's crossing. They are 0 while the
channel initializes and between a reset and the reopening of its crossing, and the
channel answers every request with ``err`` while its controller is not initialized.
ENGINE_STATUS bit e is 1 from dispatch to the end of the request's completion.

A MEMWIN_DATA read that gets ``err`` returns undefined data, so software checks
MEMWIN_STATUS after a window access that matters.

ECC_INJECT with bit 4 or 5 set arms one flip for the next partial-parity write of that
engine and output, and bit 5 takes precedence. A write with both bits 0 disarms it.

TRACE_CONTROL writes are commands. Clear (bit 3) empties the trace and disarms it and
wins over every other bit of the same write, so arming after a clear takes a second
write. Arm (bit 0) with bit 2 set and bit 1 clear waits for the first descriptor word
accepted at the boundary, and any other arm triggers in the next cycle. The trigger
cycle writes a start entry. To read the trace, write TRACE_READ_ADDR, then read
TRACE_DATA_LO and TRACE_DATA_HI for each entry in turn.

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
   0x06  CORE_RESET   none                                 none. Resets the core for 64 cycles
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
   Each admitted message gets exactly one confirmation, from whichever event comes
   first: the acknowledgement that covers it (delivered), the acknowledgement timer
   (timeout), a NACK (lost), a STATUS frame (remote memory error) or the port going down
   (link down). A later event for the same message changes nothing, and a stale
   acknowledgement from an older epoch is dropped. For the request, the first error
   recorded is its status. A peer request also takes LINK_DOWN if its port goes down at
   any time before it completes, even when every message was delivered, so it completes
   with SUCCESS only if the port is up when it completes.

Two requests with the same tag
   Hardware never reads the tag, so both run and each gets its own completion with that
   tag. Completions come in completion order, not posting order. The host tells them
   apart by the sequence number and, for requests that ran, the engine field.

A register write during a running request
   The write takes effect at once and only through the unit it names. PORT_CONTROL
   enable 0, and RESET_HOLD or RESET_PULSE of a port or of its transmit or receive
   domain, end that port's running requests with LINK_DOWN, and an SDRAM reset ends the
   requests with memory traffic open or still to come on that channel with MEMORY_ERROR.
   A port in reset still takes whole messages and confirms each one with link down, so
   no engine waits for the reset to end.
   A change of PORT_MAC or PORT_PEER applies from the next frame, so frames the peer no
   longer accepts are lost and their requests end with MESSAGE_FAILED. ECC_INJECT applies
   to the next partial-parity write. SCRATCH, the trace registers and the window address
   do not touch running requests.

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


