==========================================
Gudgeon erasure-coding prototype
==========================================

Gudgeon puts the erasure-coding subsystem of our RDMA NIC (``ec_subsystem``) on an
LFE5U-85F-8 in the CABGA381 package and surrounds it with the parts that stand in for
the rest of the NIC. Two 32-bit SDR SDRAMs are the host memory, two gigabit RGMII ports
carry a remote-write framing whose both ends we own, and a USB FIFO bridge gives the
host PC the register bus, request posting and trace readout. A peer lands data in host
memory through remote writes, the host posts a work request, and one of four engines
reads the named source strips, multiplies them by the request's coefficient matrix over
GF(2^8) and writes the parity or recovered strips to host memory or sends them to a
peer. Every request ends with exactly one completion record.

The subsystem is written as it would go to silicon. It has no device primitive inside,
its memories, clock gates and housekeeping divider are wrapper instances, and every
signal at its boundary is synchronous to ``core_clk``. All clock crossings, I/O cells
and PLLs are in the prototype parts around it. The ports and registers are in the
interface document. This document gives the formats, rules and sizes behind them.

Units and clocks
================

.. table:: Units, their clocks and resets

   ==============================  ===========================  ======================
   Unit                            Clock                        Reset
   ==============================  ===========================  ======================
   Subsystem (queues, 4 engines,   ``core_clk``                 ``core_rst``
   completion unit)
   Register block, trace,          ``core_clk``                 ``core_rst``
   host-memory window
   Memory arbiters, SDRAM bridge   ``core_clk``                 ``core_rst``
   core side
   SDRAM controllers               ``sdram_clk``                ``sdram_rst[c]``
   Ethernet framing, transport,    ``core_clk``                 ``core_rst`` and the
   landing                                                      port reset
   Transmit MACs                   ``tx_clk``                   port reset
   Receive MACs                    ``eth0_rxc``, ``eth1_rxc``   port reset, core reset
                                                                and lost clock
   USB FIFO interface              ``usb_clk``                  ``usb_rst``
   USB command decoder             ``core_clk``                 ``core_rst`` or
                                                                ``usb_rst``
   ==============================  ===========================  ======================

.. table:: Clocks of the prototype
   :name: clock-table

   ==============  ========  ==============================================
   Clock net       MHz       Source
   ==============  ========  ==============================================
   clk25           25        board oscillator, PLL input pin A6
   core_clk        50        PLL A, VCO 500 MHz divided by 10
   tx_clk          125       PLL A, VCO divided by 4
   tx_clk_90       125       PLL A, VCO divided by 4, one VCO period later
   sdram_clk       133.333   PLL B, 25 MHz / 3 x 16, VCO 533.33 MHz / 4
   sdram_clk_pin   133.333   PLL B, phase-shifted copy for the SDRAM pins
   eth0_rxc        125       PHY 0 receive clock
   eth1_rxc        125       PHY 1 receive clock
   usb_clk         60        FT232H CLKOUT
   ==============  ========  ==============================================

One PLL cannot make both 125 MHz and 133.33 MHz from 25 MHz inside the 400 to 800 MHz
VCO range, so there are two. Both use CLKOP as feedback.

.. table:: PLL divider settings (``rtl/top/io_ecp5``)

   =========  ========  =========  ======  ============  =======  ==============================
   PLL        Output    CLKI_DIV   FB_DIV  Output DIV    CPHASE   Frequency and phase
   =========  ========  =========  ======  ============  =======  ==============================
   A          CLKOP     1          2       10            4        50 MHz ``core_clk``
   A          CLKOS                        4             4        125 MHz ``tx_clk``
   A          CLKOS2                       4             5        125 MHz ``tx_clk_90``, +2 ns
   B          CLKOP     3          16      4             1        133.33 MHz ``sdram_clk``
   B          CLKOS                        4             2        133.33 MHz ``sdram_clk_pin``,
                                                                  FPHASE 6, 157.5 degrees
   =========  ========  =========  ======  ============  =======  ==============================

PLL A has a 500 MHz VCO (25 x 2 x 10) and PLL B a 533.33 MHz VCO (25 / 3 x 16 x 4). A
CPHASE step is one VCO period, 2 ns (90 degrees of 125 MHz) on PLL A and 1.875 ns on PLL
B, and an FPHASE step is an eighth of that. The SDRAM pin clock leaves through an
ODDRX1F and takes its phase from two parameters. The top level sets ``PIN_CPHASE`` 2 and
``PIN_FPHASE`` 6, which puts its edges 157.5 degrees (3.28 ns) after those of
``sdram_clk``, the phase of the SDRAM interface budget
(``runs/sdram-interface-budget.md``).

The housekeeping divider (``gdg_hk_divider``, a core-domain wrapper) raises ``hk_tick``
for one ``core_clk`` cycle in every 50. It is a phase enable, not a clock, and every
time-out and the rejoin timer count it, so one tick is 1 us.

On the FPGA the clock-gate wrapper leaves the clock alone and turns the gate into an
enable on every flop of the engine. That enable reaches about 3,300 flop enables and
LUT inputs per engine, so it goes through a DCCA onto a primary clock network
(``gdg_global_buffer``) rather than fabric routing. In silicon the same wrapper is a
latch-based gate.

The device has 16 primary clock networks, and in nextpnr's model only networks 0 to 7
reach fabric inputs, among which it counts flop enables and block RAM clock pins. Six
nets need one of those: the four
engine enables, ``core_clk`` and ``sdram_clk`` (whose loads include block RAM clocks).
The other six clocks reach only flop and I/O register clocks. nextpnr 0.11.1 serves the
global buffers in reverse netlist order and gives each the lowest free network, so
``gudgeon_top`` buffers those six clocks itself, with instance names (``DCC_*``) that
sort before every other cell and are therefore served last.
``flow/check_routing.py`` fails a route in which a buffer got no network or a net was
left unrouted.

Engine
======

Each engine works on one request at a time in 4 KB segments, four per strip, and reads
all k sources of one segment before moving on. For segment p it fetches bytes [4096 p,
4096 p + 4095] of source 0, then the same bytes of source 1, and so on to source k-1. A
lane is 16 bytes, so a segment of one source is 256 lanes, and lane i of source s in
segment p holds source stream bytes 16384 s + 4096 p + 16 i to 16384 s + 4096 p + 16 i +
15.

For example, a 3 + 2 encode runs segment 0 as 256 lanes of source 0, 256 of source 1 and
256 of source 2, and only then starts segment 1. After the 768th lane the two 4 KB
partial-parity buffers of segment 0 hold the finished parity and are drained while
segment 1 accumulates in the other half of the memory.

Gather
------

After ``load_start`` the gather unit walks the source list once and stores where each
strip starts in a per-source context memory (element index, byte offset). For each
segment and source it restores that context, sends reads split at element ends, aligned
256-byte host blocks and the segment end, and saves the context again. It has 8 read
tags (local tags 0 to 7) and a reorder buffer of 8 x 256 bytes, and it takes the returns
in the order the reads were sent and feeds them through the realigner, which packs the
fetched bytes into 16-byte lanes.

Per-strip checksum
------------------

Each gather unit computes a 32-bit checksum of every source strip from the lanes it
delivers, and the completion record of a request that succeeded returns the checksum of
source i in word 2 + i. Source i is the i-th strip of the request's source list (source
stream bytes 16,384 i to 16,384 i + 16,383) for encode and recovery alike.

We take the strip's 16,384 bytes as 4,096 little-endian 32-bit words w_0 to w_4095
(word j is bytes 4j to 4j + 3, byte 4j in bits 7:0) and bit b of a word as the
coefficient of x^b. The checksum is

   C = sum over j of w_j(x) x^(4095 - j) mod P(x),  P(x) = x^32 + x^19 + x^7 + x^2 + x + 1,

over GF(2). Written without its x^32 term P is 0x00080087. The initial value is 0 and
there is no final XOR. In Horner form h starts at 0 and takes h = x h + w_j for j = 0 to
4095, where x h is h shifted left by one with 0x00080087 XORed in when bit 31 falls out.
The gather takes a whole lane per cycle:

   h = x^4 h + x^3 w0 + x^2 w1 + x w2 + w3

Lane byte b is ``lane_data[8b+7:8b]``, so w0 to w3 are ``lane_data[31:0]``,
``[63:32]``, ``[95:64]`` and ``[127:96]``, and w0 holds lane bytes 3 to 0.

.. table:: Checksum examples

   ======================================================  ==============
   Strip                                                   C
   ======================================================  ==============
   all bytes 0x00                                          0x00000000
   only byte 16,380 = 0x01 (bit 0 of w_4095, x^0)          0x00000001
   only byte 16,379 = 0x80 (bit 31 of w_4094, x^32)        0x00080087
   all bytes 0xFF                                          0x21A61D6F
   byte i = i mod 256                                      0xF4895AA0
   ======================================================  ==============

The last two values come from a second implementation written from this definition
alone (``tests/cases/checksum/known_answers.py``), which the model's unit test checks
against.

The checksum is taken over the strip's bytes in strip order after realignment, so it
does not depend on how the source list splits the strip or where its elements lie. A
strip split mid-element at unaligned addresses gives the value of the same bytes in one
element. Position i does not enter the value either. The sources of a recovery request
are surviving strips, read like any other source, so a survivor's checksum equals the
one it had as a source of the encode that wrote it, and the record holds none for the
recovered outputs.

.. table:: Checksum words of the completion record

   ===========================================  ===========================================
   Request                                      Words 2 to 33
   ===========================================  ===========================================
   SUCCESS                                      word 2 + i is C of source i for i < k, and
                                                0 for i >= k
   failed a check at dispatch (0x01 to 0x08)    0
   ended with an error while running (0x08 to   0, also for sources whose strips were
   0x0C, a link loss included)                  complete
   core reset while queued, running or while    no record, the request is lost (Completion
   its record is written                        record)
   ===========================================  ===========================================

A checksum of 0 from a request that succeeded is a real value, so software must take
validity from the status and k, never from a zero word.

Bit b of w_j is the coefficient of x^(4095 - j + b), so the 131,072 bits of a strip land
on only 4,127 exponents (0 to 4,126), and the bits that share an exponent are XORed
together. C is the remainder of this folded sequence divided by P. Since C is linear, an
error is missed exactly when its folded sequence is a multiple of P. P has no multiple
of weight 2 or 4 below degree 4,127, and x + 1 divides it, so every error whose folded
sequence has one to five bits set is detected (Hamming distance 6 on the folded
sequence). An error whose bits cancel in the folding is missed by any P.

.. table:: Errors the checksum detects

   =================================================  ==========================================
   Error in one strip                                 Detected
   =================================================  ==========================================
   any error inside one aligned 32-bit word, so       always
   every single-bit error
   any error of odd weight                            always, because x + 1 divides P
   two-bit errors                                     always, except bit b of w_j with bit b + d
                                                      of w_(j+d), which share an exponent. These
                                                      are 2,026,160 of the 8,589,869,056 two-bit
                                                      errors of a strip (2.36e-4).
   four-bit errors                                    always, unless they fold to zero as two
                                                      such pairs
   two words swapped                                  always, unless they differ by exactly
                                                      0xFFF8007D (P / (x + 1))
   burst of up to 32 bits across the boundary of      always, except exactly three patterns
   w_j and w_(j+1)                                    (below)
   uniformly random error pattern                     missed with probability 2^-32
   =================================================  ==========================================

A burst of up to 32 bits that crosses the boundary runs from bit s of w_j to bit s - 1 of
w_(j+1) at most. Its exponents lie in the 33 values from 4094 - j to 4126 - j with one
left out, so its folded sequence is a multiple of P only if it is x^(4094 - j) P itself
and the left-out exponent falls where P has no term. P has three runs of zero
coefficients (x^3 to x^6, x^8 to x^18 and x^20 to x^31), which gives these three missed
bursts at every boundary:

* bits 6, 18 and 31 of w_j with bits 0, 1 and 2 of w_(j+1), 29 bits long;
* bits 18 and 31 of w_j with bits 0, 1, 2 and 7 of w_(j+1), 22 bits long;
* bit 31 of w_j with bits 0, 1, 2, 7 and 19 of w_(j+1), 21 bits long.

A CRC-32C of the strip would also catch every burst of up to 32 bits wherever it falls.
It does not fit the gather's budget (Checksum cost).

Checksum polynomial
-------------------

P was chosen by three criteria in this order: the Hamming distance on the folded
sequence, then the fewest missed bursts of up to 32 bits across a word boundary, then
the cost of the lane update. We searched the even-weight polynomials with six terms,
x^32 + x^a + x^b + x^c + x^d + 1, since their update costs about as much as the sparsest
form allows. Of those whose update was estimated at 90 LUT4s or fewer, 157 have no
multiple of weight 2 or 4 below degree 4,127 and so reach distance 6. A six-term P
misses one boundary burst for every run of zero coefficients between its terms, and none
of the 157 has fewer than three such runs (27 have three, 58 four and 72 five). Among
the 27, P = 0x00080087 has the smallest update in Yosys.

.. table:: Polynomials compared, update alone (``synth_ecp5 -nowidelut``)

   ============  =================================  ========  ===============  =====
   P             Terms below x^32                   Folded    Boundary bursts  LUT4
                                                    distance  missed
   ============  =================================  ========  ===============  =====
   0x00080087    x^19, x^7, x^2, x, 1               6         3                73
   0x10C00003    x^28, x^23, x^22, x, 1             6         3                74
   0x00044013    x^18, x^14, x^4, x, 1              6         4                72
   0x8000001B    x^31, x^4, x^3, x, 1               4         2                73
   ============  =================================  ========  ===============  =====

The last row shows why the order of the criteria matters. 0x8000001B misses one
boundary burst fewer but has the weight-4 multiple x^34 + x^31 + x^6 + 1, so it misses,
for example, bits 0, 6 and 31 of w_4095 together with bit 31 of w_4092. CRC-32C's
polynomial (0x1EDC6F41) in the same lane form has no multiple of weight 2 or 4 below
degree 4,127 either, but its update takes 108 LUT4s. The search and the Yosys runs are recorded in ``runs/checksum-cost.md``.

Checksum state and readout
--------------------------

The gather holds the running checksum of the source it streams in a 32-bit checksum
register and keeps a saved state for each of up to 32 sources in rows 128 to 159 of the
source list RAM. A 32-bit hold register takes the restored state of the next source.
Lane i of source s in segment p updates the state from the previous value given below,
and at lane 255 the updated state is also written to row 128 + s, in every segment and
for every k. After segment 3 that row holds C of source s.

.. table:: Previous state for the update of lane i of source s in segment p

   ==============================  ===================================
   Lane                            Previous state
   ==============================  ===================================
   i > 0                           checksum register
   i = 0, p = 0                    0
   i = 0, p > 0, k = 1             checksum register
   i = 0, p > 0, k >= 2            hold register (state of s restored)
   ==============================  ===================================

With k >= 2, while source s streams in segment p the gather restores the state of the
source that comes next (s + 1 in segment p, or source 0 in segment p + 1 after the last
source), unless that segment is 0 or past 3. The restore read is made in a cycle in
which the list walk does not read, and no earlier than the cycle after lane 0 of s is
taken. The save of the previous source was written when its lane 255 was taken, so a
restore never reads a row in the cycle it is written. This matters at k = 2, where the
row restored is the one saved just before, and the wrapper would return the old word on
a collision. The walk never reads in more than two cycles in a row (ELEMENT_READ and
ELEMENT_LENGTH), so the read follows within three cycles. Lane 0 of a source that needs
the hold register still waits until the hold register has its state. A pending restore
is dropped at ``load_start`` and while the gather is idle.

An aborted request leaves partial states in its rows. Its record reads them out like any
other but writes 0 in their place, and the next request starts every source from 0 in
segment 0, so nothing is cleared.

.. table:: Use of the source list RAM (one DP16KD, 512 x 36, rows 0 to 159 used)

   ==========  ======================  =================================================
   Port        User                    Rule
   ==========  ======================  =================================================
   Write       descriptor load         rows 0 to 127, only before ``load_start``
   Write       save                    row 128 + s when lane 255 of source s is taken
   Read        list walk               WALK_READ, WALK_LENGTH, ELEMENT_READ and
                                       ELEMENT_LENGTH, always granted
   Read        restore                 a cycle in which the walk does not read, from the
                                       cycle after lane 0 of the current source
   Read        readout                 only while the engine's readout index is valid,
                                       when the walk and the restore never read
   ==========  ======================  =================================================

No read ever meets a write of the same row. The load writes only while the gather is
idle, the save writes a row that no restore of the same cycle reads, and the readout
reads only while nothing is saved. The list RAM is therefore instantiated with
``NO_COLLISION``, which drops the wrapper's collision bypass (35 LUT4s and 63
flip-flops at 27 bits). An assertion checks that a descriptor load finds the gather
idle, since without the bypass a load during a request would return undefined words on
the FPGA instead of the old ones.

Every record with ``ran`` = 1 reads the states of its engine, whatever its status, and
the completion queue keeps word 2 + i only if the record's status is SUCCESS and i < k.
A record with ``ran`` = 0 (rejected at dispatch, with ``record_engine`` 0) reads nothing
from any engine and writes 0 in words 2 to 33. The start of the readout is decided from
the accept and ``ran`` alone, because the status reaches the completion queue late in
the accept cycle. The completion unit selects it behind the reset-gated ``link_up`` of
the ports, and on release 1.1 that decision was the worst core_clk path. The zeroing is
decided in each write cycle from the registered header word (``ran`` and the status
field) instead.

A readout of a record that failed changes nothing that a successful one would not. A
request is retired only when its engine is idle, whether it ended with an error or not,
so the gather is in IDLE with no restore pending, and the rows read are those of the
engine that ran it. The next claim of that engine therefore meets the readout under the
same arbitration (claim in A + 1 at the earliest, ``load_start`` in A + 195 or later,
descriptor writes to rows 0 to 127 only). The reads change no state, and the words they
return, the aborted request's partial states or older values, are never written.

k for the zeroing comes with the request. The
request queue keeps k for each slot as it keeps the tag and passes it with the claim
(``claim_k``, 6 bits), the completion unit holds it for each engine and gives it with the
record (``record_k``). The completion queue takes ``record_k`` into a register of its
own (``accepted_k``) in every cycle, with no enable, and in the first write cycle (A + 1)
computes the end of the kept words (``checksum_end`` = k + 2) from that register. The accept cycle
therefore loads k without an adder or an enable, which keeps the record select's depth
behind a port's ``link_up`` off the adder's carry chain. The first word that can be
kept is word 2, written in A + 4. The gather's own ``source_count`` cannot be used, because the next
claim of the engine can come in the cycle after the accept, and its descriptor load
overwrites ``source_count`` a few cycles later.

The readout is registered at both ends of the hub. Cycle A below is the cycle in which
the completion queue accepts the record, and i runs from 0 to 31.

.. table:: Readout of the checksum words

   =========  ==========================================  ===========================================
   Cycle      Unit                                        Action
   =========  ==========================================  ===========================================
   A          completion queue                            latches the header (engine e among its
                                                          fields), takes ``record_k`` into
                                                          ``accepted_k``, starts the readout if
                                                          ``ran`` = 1
   A + 1      completion queue                            loads ``checksum_end`` with
                                                          ``accepted_k`` + 2 as it writes word 0
   A + 1 + i  completion queue                            index register drives index i and valid
   A + 2 + i  index register at engine e, in              list RAM read of row 128 + i at the end of
              ``ec_subsystem``                            the cycle
   A + 3 + i  data register at engine e's hub edge, in    takes the RAM word (4.1 ns clock-to-output
              ``ec_subsystem``                            on the FPGA)
   A + 4 + i  completion queue                            writes word 2 + i, the word of engine e if
                                                          the header has SUCCESS and i < k, and 0
                                                          otherwise
   =========  ==========================================  ===========================================

The queue therefore writes word 0 in A + 1, word 1 in A + 2, nothing in A + 3 and word w
in A + 2 + w for w = 2 to 35. Every record follows this schedule, so a record takes 37
cycles to write instead of 36 and the next record can be accepted in A + 38. Both
registers are on ``core_clk`` and are placed at the engine. The index crosses the hub
from flop to flop, and the data crosses it from the data register through the 4-to-1
engine select, the zeroing and the word select into the completion SRAM's write data.
Both paths must be confirmed in the routed full design.

The engine's clock gate must be open for the reads. Its request is retired in cycle A,
so ``active`` is 0 from A + 1, and ``wanted_before`` keeps the gate open only through
A + 1. The gate enable therefore takes one more term:

   wanted = engine_busy | ~engine_idle | inject_arm | checksum_read

Here ``checksum_read`` is the valid bit of engine e's index register, which is 1 in
A + 2 to A + 33, exactly the cycles whose closing edge reads the RAM. On the FPGA the same
term keeps ``clk_en`` high. We keep the gate open rather than copying the states out
before the retire, because a copy would hold the engine about 34 cycles longer on every
request.

The list walk is idle throughout. The readout reads in A + 2 to A + 33. The engine is
free from A + 1, so its next claim comes in A + 1 at the earliest, and the 194 words of
the next descriptor take at least 194 cycles to load. ``load_start`` therefore comes in
A + 195 or later and the first walk read in A + 196 or later, 163 cycles after the last
readout read. Restores follow lanes, which follow the walk. The descriptor load writes
only rows 0 to 127, so it never meets the rows being read out.

The readout does not delay the engine's free, since it overlaps the next claim and
descriptor load. Its only cost is the extra cycle per record. A retiring engine can
find at most four records ahead of it (the record being written, those of engines that
retired in the same cycle and a rejected request), so it waits at most four cycles
longer than before. The shortest request (k = 1) streams 1,024 lanes, which bounds the
loss at 0.4 %, and a 32 + 4 request streams 32,768, where it is below 0.02 %. The traffic
figures of Rates and buffer depths do not change.

.. table:: Assertions the checksum RTL must carry (``GDG_ASSERT``)

   ===================================================================  ====================
   Assertion                                                            Unit
   ===================================================================  ====================
   ``checksum_read`` of an engine is never 1 while its gated enable is  ``ec_subsystem``
   0
   a readout starts exactly in the cycle after the accept of a record   completion queue
   with ``ran`` = 1, whatever its status, for that record's engine
   alone, and its ``record_k`` is 1 to 32
   in every write cycle of words 2 to 35, ``checksum_end`` is the k     completion queue
   of the record accepted last, plus 2
   while the readout index is valid, the gather is in IDLE, makes no    ``gdg_gather``
   walk or restore read and sees no ``load_start``
   a restore read never addresses the row written in the same cycle     ``gdg_gather``
   lane 0 of a source with p > 0 and k >= 2 is taken only with a valid  ``gdg_gather``
   hold register
   a descriptor load writes the list only while the gather is in IDLE   ``gdg_gather``
   with no lane held
   ``claim_k`` equals the ``source_count`` that the load writes          ``ec_subsystem``
   ===================================================================  ====================

Checksum cost
-------------

The checksum may grow ``gdg_gather`` by no more than a tenth in logic cells and in
flip-flops, with no more block RAM. Out of context with the ``ooc`` target of the gather
unit testbench on 72af63f, nextpnr reports 2,093 logic cells (TRELLIS_COMB after
packing), 920 flip-flops, 5 DP16KD and 116.93 MHz. Before packing it lists 1,967 LUT4s
(1,437 logic, 332 carry, 132 RAM and 66 RAM write LUTs), so packing adds 126 cells, which
we did not break down further. The limits are taken on the reported count: 2,302 cells
(209 more) and 1,012 flip-flops (92 more).

Whatever the function, the gather needs the checksum register and a saved state for
each of up to 32 sources. In LUT RAM, 32 states of 32 bits take 16 DPR16X4 (96 cells),
32 LUT4s to select one of the two 16-word banks, and the 32 flip-flops of the wrapper's
read register. With the checksum register and the select between update, restore and
initial value this is about 190 cells and 64 flip-flops before the update itself, and
the cheapest update (the XOR of the lane's four words, 64 LUT4s) already brings it to
253 cells in a trial. No function fits with the states in LUT RAM.

The source list is one DP16KD of 512 x 36 that holds 128 words of 27 bits. Rows 128 to
159 of it, at 32 bits, hold the 32 states with no new block RAM. This costs about 32
LUT4s to select the write data, 16 for the addresses and the 32 flip-flops of the hold
register. With the checksum register
and its select (32 flip-flops and 32 LUT4s) about 110 cells and 20 flip-flops are left
for the update.

.. table:: Update functions at 16 bytes per cycle

   ========================  ======================================  ===========  ==============
   Function                  Update logic                            Cells        Fits
   ========================  ======================================  ===========  ==============
   CRC-32C                   32 XORs of 57 to 95 terms (mean 79,     about 1,010  no
                             63 data and 15 state), about 840 LUT4s
                             without sharing
   Fletcher-32 (16-bit       A = A + 8 words, B = B + 8A + 8w0 +     over 400     no
   words, mod 65535)         7w1 + ... + w7, at least 16 adders of
                             16 bits (256 cells) before the end-
                             around carry
   two 32-bit sums over      A = A + w0 + w1 + w2 + w3, B = B + 4A   over 250     no, and 128
   32-bit words (64-bit      + 4w0 + 3w1 + 2w2 + w3, at least 8                   flip-flops of
   result)                   adders of 32 bits                                    state
   32-bit sum of words       4 adders of 32 bits (128 cells), not    213          no
                             position-sensitive
   XOR of words              5-input XOR per bit, not position-      64           yes
                             sensitive
   chosen (above)            6.25 terms per bit on average, 5 to     73           yes
                             12, so 2 to 4 LUT4s a bit
   ========================  ======================================  ===========  ==============

The cells column is the synthesized update alone where a trial was run and the count
from the logic otherwise. For the chosen function it is the LUT4 count of the update
alone in Yosys. Any arithmetic function must add all 128 bits into the state in every
cycle, which is four 32-bit carry chains at the least, and together with the storage
that passes the limit. Among the functions that fit, the chosen one is position-sensitive
and catches every odd-weight error, so we take it over the plain XOR.

The gather with the checksum has 2,240 logic cells (147 more, 7.0 %), 929 flip-flops
(9 more, 1.0 %), 5 DP16KD and 122.25 MHz out of context (``runs/checksum-cost.md``).
The flip-flops grow so little because the 64 of the checksum and hold registers are paid
for by the collision bypass that the list RAM no longer needs. The gather's
out-of-context check fails above 2,302 logic cells, 1,012 flip-flops or 5 DP16KD, as
well as below its frequency target.

The index and data registers at the engines (38 flip-flops each, 152 in all), ``k`` for
each request slot and each engine, and the completion queue's engine select and zeroing
(about 130 LUT4s) sit outside the gather and count against the request and completion
queues.

Accumulate loop
---------------

Each output r has one 512 x 144 SRAM (``gdg_sram_1r1w``). Address bit 8 is the segment
buffer (p mod 2) and bits 7:0 the lane index. A word holds two (72,64) SECDED codewords
{cw1, cw0}, where cw0 protects data bits 63:0 of the lane and cw1 bits 127:64, and each
codeword is data in bits 63:0 and check bits in 71:64.

The multiplier array forms 64 products per cycle (16 byte lanes by 4 outputs) over
GF(2^8) with the polynomial 0x11D. Each coefficient is applied as the 8 x 8 bit matrix
of multiplication by it. While a source streams, engine control reads the next source's
coefficients from the matrix store and loads them into the array one output and one
group of four lanes per cycle (16 cycles), and the first lane of a source waits only if
that load has not finished. The products of a lane are registered in stage 4, where the
corrected word meets them.

.. table:: Accumulate pipeline, stage n is n cycles after the lane is taken

   =====  ==========================================================================
   Stage  Work
   =====  ==========================================================================
   1      SRAM read of the lane's word (not for the first source)
   2      read data registered, or zero if this output was not read
   3      syndrome of both codewords
   4      correction, XOR with the products (products alone for the first source)
   5      re-encoding, and the injected bit flips if an injection is armed
   6      SRAM write
   =====  ==========================================================================

The same address is read again no sooner than 256 lanes later, far beyond the six
stages, so the loop has no bypass. A simulation assertion (``GDG_ASSERT``) checks that
no read reaches an address whose write is still in the loop.

Partial-parity buffer ports
---------------------------

The wrapper has one read port and one write port with a one-cycle read. No read ever
meets the write of its own address (the assertion above checks it), so the buffers are
instantiated with ``NO_COLLISION`` and the FPGA wrapper maps them onto block RAM without
a bypass for that case.

.. table:: Use of the partial-parity SRAM ports

   ============  ==============================  =======================================
   Port          User                            Rule
   ============  ==============================  =======================================
   Read          accumulate loop, stage 1        has the port whenever it reads
   Read          drain                           takes every cycle the loop does not
                                                 read (first source, stalls, idle)
   Write         accumulate loop, stage 6        only writer
   ============  ==============================  =======================================

A drain read is decoded by the two decoders of the output it reads. The loop does not
read in that cycle, and an output that was not read decodes a zero word, so the drain
word is the XOR of the four outputs' decoded words. When the slot also carries a
first-source lane, stage 4 adds that lane's products to zero instead of to the decoded
drain word. For example, a drain read of output 2 granted next to a first-source lane
returns output 2's corrected word, while outputs 0 to m-1 write the lane's products.

.. table:: Ports of the accumulate and buffer block (``gdg_pp_buffer``)

   ===============================  =====  =======================================================
   Signal                           Dir.   Meaning
   ===============================  =====  =======================================================
   ``enable``                       in     gated-clock enable of the engine, qualifies every flop
   ``output_active[3:0]``           in     outputs 0 to m-1 of the request
   ``lane_take``                    in     a lane enters the loop this cycle
   ``lane_index[7:0]``,             in     lane address, segment buffer (p mod 2), first and last
   ``lane_buffer``,                        source of the segment
   ``lane_first``, ``lane_last``
   ``products[511:0]``              in     the lane's 4 x 128-bit products, registered in stage
                                           4, output r in bits 128r + 127 to 128r
   ``drain_request``,               in     drain read of output ``drain_output`` at address
   ``drain_output[1:0]``,                  ``drain_address`` (buffer bit and lane), with a tag
   ``drain_address[8:0]``,                 that comes back with the data
   ``drain_tag[11:0]``
   ``drain_grant``                  out    the drain read is taken this cycle
   ``drain_return_valid``,          out    corrected drain word and its tag, three cycles after
   ``drain_return_data[127:0]``,           the grant
   ``drain_return_tag[11:0]``
   ``inject_armed[3:0]``,           in,    injection per output, double-bit select, and the
   ``inject_double``,               out    write that took it
   ``inject_taken[3:0]``
   ``segment_written``,             out    last lane of the last source written, and its buffer
   ``segment_written_buffer``
   ``ecc_corrected``,               out    a corrected or an uncorrectable codeword this cycle
   ``ecc_uncorrectable``
   ``busy``                         out    a lane or drain read is still in the pipeline
   ===============================  =====  =======================================================

A segment buffer is full from the write of its last lane of the last source until the
drain has read its last word. Lanes of a segment wait (``lane_ready`` low) while that
segment's buffer is still full from two segments earlier.

Drain
-----

The drain reads a full segment buffer output by output (r = 0 to m-1) and lane by lane
(0 to 255), corrects each word and hands it to the scatter unit. Drained lane i of
output r in segment p is output stream bytes 16384 r + 4096 p + 16 i onward. A read is
requested only when the 8-entry drain FIFO has room for it and for every read in flight,
so a corrected word never has to be held back. The buffer is released as soon as its
last word is read.

With the engine's read side at full speed the drain only gets the first source's 256
cycles per segment, and an m-output segment needs 256 m reads. The lanes of segment p +
2 then wait for the rest. At k = 32, m = 4 this costs 768 cycles per 8,192, so one
engine alone can still move 131,072 bytes in 8,960 cycles (731 MB/s). In the rate
workload every engine waits on memory most of the time and the drain always finds free
cycles.

Scatter
-------

The scatter unit maps drained bytes through the output list, splits them at element
ends, segment ends and aligned blocks (256 bytes for host memory, 1 KB for a peer),
rotates each piece into the memory lanes of its address with byte strobes, and collects
whole bursts in its 256-beat buffer. A burst or message is offered only when all its
beats are buffered, because it must then move back to back. Write tags are local 0 to 15
and wrap, and the channel mux lets an engine have at most 16 writes open. The channels
answer independently, so a tag can come again while a write with it is still open.
Write responses are counted by engine, and their tags are not decoded. A peer message
carries at most 1,024 bytes and lies inside one aligned 1 KB block of remote address
space.

ECC
---

Both codewords of a word are decoded on every accumulate read and every drain read, by
the two decoders of the output that was read. An engine has eight decoders and eight
encoders. The code is a Hsiao code (``rtl/engine/gdg_secded.sv`` lists its columns). A
single-bit error is corrected and counted, and the corrected data is used. A double-bit
error ends the request with ECC_ERROR, whether it is found by the loop or by the drain.

An injection armed through the ECC_INJECT register flips data bit 0 of cw0 (single) or
bits 0 and 1 (double) in the next partial-parity write of the chosen engine and output,
after encoding. The flip is found by the next read of that word, which is in the loop if
more sources follow and in the drain otherwise. The ECC_CORRECTED count goes up by one
for every engine and cycle with at least one corrected codeword, so two corrections by
one engine in one cycle count once, and it saturates at 65,535.

Requests and completions
========================

Descriptor format
-----------------

A descriptor is 194 words of 32 bits, word 0 first.

.. table:: Descriptor

   =============  =========  ===================================================================
   Word           Bits       Field
   =============  =========  ===================================================================
   0              7:0        tag, returned in the completion and not otherwise used
   0              11:8       opcode, 1 encode, 2 recover (the same operation)
   0              17:12      k, source strips, 1 to 32
   0              20:18      m, output strips, 1 to 4
   0              22:21      destination, 0 host memory, 1 peer on port 0, 2 peer on port 1
   0              31:23      reserved, 0
   1              7:0        source element count, 1 to 64 (bit 7 reserved, 0)
   1              31:8       output element count, 1 to 16 (bits 31:13 reserved, 0)
   2 to 33                   coefficient matrix
   34 + 2e        31:0       source element e (0 to 63), byte address
   35 + 2e        31:0       source element e, length in bytes, 1 to 16,777,216
   162 + 2e       31:0       output element e (0 to 15), byte address, host or remote
   163 + 2e       31:0       output element e, length in bytes, 1 to 16,777,216
   =============  =========  ===================================================================

Coefficient (r, s), of output r for source s, is byte s mod 4 of word 2 + 8 r + s / 4
(bits 8 (s mod 4) + 7 to 8 (s mod 4)). For example, the coefficient of output 1 for
source 6 is bits 23:16 of word 11. Entries past the element counts are ignored, and so
are the coefficients of outputs m to 3 and of sources k to 31.

The source list describes one byte stream, and strip s is stream bytes [16384 s, 16384 s
+ 16383]. It must total exactly 16,384 k bytes. The output list describes the output
stream in the same way and must total 16,384 m bytes. Elements have no alignment rule,
so a strip boundary can fall inside an element and an element boundary inside a lane.
Recovery and encode differ only in the matrix, which the host computes.

Checks and status codes
-----------------------

The request queue checks a descriptor as it is posted and the dispatcher checks the link
in every cycle that the request spends at the head of the queue, whether or not an engine
is free. The first failing check, in the order
below, is the status. A request that fails a check completes with that status at once,
without touching memory and without an engine, and the completion record has ``ran`` =
0.

.. table:: Status codes

   ====  ===================  =========================================================================
   Code  Name                 Raised when
   ====  ===================  =========================================================================
   0x00  SUCCESS              the request ran to its end without an error
   0x01  BAD_OPCODE           opcode not 1 or 2, or a reserved bit of word 0 is set
   0x02  BAD_K                k is 0 or above 32
   0x03  BAD_M                m is 0 or above 4
   0x04  BAD_DESTINATION      destination is 3
   0x05  BAD_SOURCE_LIST      element count 0 or above 64 (so also word 1 bit 7 set), a length of
                              0 or above 2^24 (so also a reserved length bit set), or a total
                              other than 16,384 k
   0x06  BAD_OUTPUT_LIST      the same for the output list with m (so also a set bit in word 1
                              bits 31:13)
   0x07  BAD_ADDRESS          a source element, or for the host destination an output element,
                              with address + length above 2^27 (an element that ends on the
                              last byte, address + length = 2^27, is good)
   0x08  LINK_DOWN            at dispatch, the destination port's ``link_up`` is 0, or while the
                              request runs, that port goes down
   0x09  ECC_ERROR            a double-bit error in a partial-parity read
   0x0A  MEMORY_ERROR         a read beat or a write response with ``err``
   0x0B  MESSAGE_FAILED       a message confirmed lost (negative acknowledgement, or a frame after a
                              loss) or timed out
   0x0C  REMOTE_MEMORY_ERROR  the peer reported a memory error for one of the request's frames
   ====  ===================  =========================================================================

Remote addresses are not checked. A peer output element is cut into messages at 1 KB
blocks of remote address space, and its addresses wrap modulo 2^32, so an element at
0xFFFF_FC00 of 16 KB sends its first 1 KB there and the rest from address 0. The peer
fails the landing of any address with bits 31:27 set, which ends the request with
REMOTE_MEMORY_ERROR.

Codes 0x01 to 0x07 are decided on the descriptor alone and 0x08 at dispatch. Codes 0x08
to 0x0C can also arise while a request runs. The first one recorded is the status, and
later errors of the same request are ignored. If several are taken in one cycle, the
order is LINK_DOWN, ECC_ERROR, MEMORY_ERROR, then the message result.

Lifecycle
---------

The request queue holds 8 descriptor slots of 1 KB in SRAM. A slot is taken by the first
word of a post, so ``req_free`` drops as the post starts. Dispatch takes the slots in
posting order, and the head request goes to the lowest-numbered free engine. A head
request that failed a check completes at once, but it still waits behind an earlier good
request that is waiting for an engine, and while the completion queue is full it waits
for room and holds the requests behind it.

The completion unit keeps, for each engine, the count of read bursts sent and not yet
fully returned, write bursts sent and not yet answered, and messages admitted by a port
and not yet confirmed. It also keeps a done flag (the scatter has sent the last byte),
``aborted`` and the first error status. Any error latches ``aborted``, which makes the
engine drop its remaining lanes and stop raising requests, while read data that still
returns is absorbed and discarded. The gather raises no read after the edge of the
latch, and the scatter no write burst or message after the edge that follows it. A
raised request is held until it is taken, and neither the channel mux, the message
router nor the hub edge buffers look at the abort, so whatever was raised still leaves
the subsystem. After the latch, up to 7 reads and up to 7 write bursts of the request
can start at the subsystem boundary: one raised by the engine, two in the engine's edge
buffer and two in each channel's edge buffer. Up to 5 messages can: one raised, two in
the engine's edge buffer and two in the port's. The channel edge buffers hold reads and
write beats alike, so reads and write bursts together are at most 10. An edge buffer
holds the first beats of two write bursts or messages only when the older of the two
is a single beat. Of these starts, the channel mux and the message router take at most
three of each kind after the latch, and the rest before it. A port that goes down
latches an abort with LINK_DOWN on every running request whose destination is that
port, whether or not it has messages open, and a rejoin does not clear it.

An error counts from the edge at which the completion unit takes it: the first edge for
a link loss, the third after the boundary for a confirmation (input register, event
register) and the fifth for a read beat or a write response (the return router's two
registers, the engine's return register, the event register). A read beat or write
response from channel B can wait longer, queued in the return router behind channel A's
returns for the same engine and behind the returns of other engines queued ahead of it.
While one engine runs, a read beat waits at most 242 cycles longer and a write response
at most 39, and with four engines a read beat waits at most 962. Until the error counts
the engine runs on. After a read error the channel mux takes at most one read on each
of the engine's other 7 tags, because the failed burst keeps its tag until after the
latch and every read older than it passed the mux before it. At the boundary, at most 9
reads of the request start after the cycle of the error beat: a read older than the
failed burst can still wait in the other channel's edge buffer, which holds two, and
such a read can start, return and have its tag issued again before the error counts, so
each of up to two tags starts twice. The scatter goes on writing what it drains and
offers at most one write burst or message every two cycles, while those already in the
edge buffers can start at the boundary back to back.

A request completes only when it is done or aborted, all three counts are zero and the
engine is idle. Only then are the engine and its tags free. This holds for errors too,
so a late response never lands on the engine's next request. Engines that can complete
in the same cycle go in engine order, and a request rejected at dispatch goes after
them. An engine whose completion finds the completion queue full waits.

Completion record
-----------------

A record is 36 words. Words 2 to 33 hold the per-strip checksums of a request that
succeeded, checksum i of source i in word 2 + i, and are 0 for sources i >= k and for a
request with any other status (Per-strip checksum).

.. table:: Completion record

   ========  ======  ======================================================================
   Word      Bits    Field
   ========  ======  ======================================================================
   0         7:0     tag
   0         15:8    status code
   0         17:16   engine that ran the request (0 for a request that failed at dispatch)
   0         18      ran, 1 if an engine ran it
   0         31:19   reserved, 0
   1         15:0    sequence number, 0 after a core reset and one more for every record
   1         31:16   reserved, 0
   2 to 33   31:0    checksum of source strip i in word 2 + i, 0 for i >= k and for any
                     status but SUCCESS
   34, 35    31:0    reserved, 0
   ========  ======  ======================================================================

The completion queue holds 16 records in SRAM. The host reads the head record word by
word, which does not remove it, and removes it by writing its sequence number to
CPL_ACK. A wrong sequence number is ignored. A record takes 37 cycles to write (one
idle cycle after word 1 lets the first checksum arrive) and is counted in ``cpl_count``
only when all of it is written, from the 38th cycle after its accept.

A core reset empties the completion queue, so a record that is being written is lost
with those already stored. With the accept in cycle A, the record is written in A + 1 to
A + 37 and its checksums are read from the engine in A + 2 to A + 33 (Checksum state and
readout). A core reset asserted in any of the cycles A + 1 to A + 37, or before them,
loses the request: it gets no record, and ``cpl_count`` and ``cpl_word`` are 0 from the
reset until a later record has been written whole. The reset clears the record write
(``writing``), the queue's readout valid bits and index, the valid bit of every engine's
index register (``checksum_read``) and the sequence counter at once, so no further word
of the cut record is written and none of its checksums reaches a later record. The first
record after the reset has sequence number 0 and goes to slot 0, and all 36 of its words
are written before it is counted, so no word that the cut record left in any slot can be
read. It is accepted no earlier than the second cycle after the reset ends, since
``record_ready`` is 0 while ``cpl_ack_ready`` is, and it follows the schedule above from
its own accept, with the checksums of its own request only.

Nothing that keeps its value through the reset can reach that record. The registers
without a reset are loaded before they are used: the header word (which holds the
engine) and the record's sequence number at the accept, the k register in every cycle and ``checksum_end`` from it in
the record's first write cycle, an engine's index register together with its valid
bit, its data register in every cycle from the list RAM word of the cycle before, the
gather's checksum register by lane 0 of segment 0 of each source (whose previous state
is 0), and the hold register only by a restore, whose valid flag is reset. Rows 128 to
159 of the list RAM are not reset either. A restore of source s in segment p reads the
row that lane 255 of s wrote in segment p - 1 of the same request, and a record with
status SUCCESS has streamed all four segments of every source i < k, so every row it
keeps was written in segment 3 of its own request. The rows of sources i >= k, and every
row of a record that failed, may still hold states of an earlier request or of the one
cut by the reset. They are read and written as 0.

Host memory
===========

Host memory is 128 MB at host byte addresses A[26:0]. A descriptor address with A[31:27]
not zero is out of range. The two channels are interleaved on A[10] in 1 KB blocks, so
every sequential stream of 2 KB or more splits evenly between them.

.. table:: Address mapping

   ======================  ==========================================================
   Item                    Mapping
   ======================  ==========================================================
   Channel                 A[10], 0 is channel A (left), 1 is channel B (right)
   Channel byte address C  {A[26:11], A[9:0]}, 26 bits, 64 MB per channel
   Channel beat address    C[25:4], 16-byte beats, 22 bits
   SDRAM word address W    C[25:2]
   Column                  W[8:0]
   Bank                    W[10:9]
   Row                     W[23:11]
   Byte lane               byte C mod 4 = i on DQ[8i+7:8i], masked by DQM[i]
   ======================  ==========================================================

For example, host address 0x0000_1C40 has A[10] = 1, so it is on channel B at channel
byte address 0xC40, SDRAM word 0x310, column 0x110, bank 1, row 0. A 2 KB SDRAM row
holds two 1 KB host blocks of one channel, the bank changes every 4 KB of host address
and the row every 16 KB, so a 16 KB-aligned strip lies in one row of each of the four
banks on both channels.

Burst rules
-----------

A burst is 1 to 16 beats of 128 bits and lies inside one aligned 256-byte block of host
address space, so it never crosses the channel interleave or an SDRAM row. Write beat
byte i sits at channel byte address 16 x beat + i, and byte strobes mark the bytes
written. A read is a single request beat. A write is beats + 1 request beats. Its sender
keeps valid high from the first beat to the last, and the SDRAM bridge raises ready at
the first beat only if it has room for the whole burst, so the burst enters the bridge
back to back. The edge buffers in front of the bridge (below) can drop ready in the
middle of a burst while the stage after them waits. Read data of a burst is released
only when all of it has arrived and then on consecutive cycles, and there is no ready on
read data or write responses. Each channel answers one requester in request order, and
the two channels are independent.

Each channel has an arbiter (``gdg_mem_arbiter``) with four requesters: the landing of
port 0 and of port 1, served first and in turn because the wire cannot be held, then the
subsystem, then the host-memory window. A grant is held from the first beat to the last,
and the requester number goes out in the top two bits of the 8-bit channel tag.

Hub edge buffers
----------------

The engines, the routers, the arbiters and both ports' landing meet in the middle of the
device, and their wires are long. We therefore put a register on every edge of this hub,
so no core path crosses it in one cycle. An edge with a ready is a skid buffer
(``gdg_skid_buffer``) of two entries, whose valid, ready and entry select are flops. The
second entry takes the beat that was already on its way when ready fell, so the buffer
moves one beat per cycle and adds one cycle of latency. The downstream ready only moves
the read pointer and never reaches the enables of the data flops. An edge without a
ready (read data, write responses, confirmations) is a plain register. Each buffer sits
at the unit that is farther from the hub, where it cuts the long wire.

.. table:: Registers at the hub edges

   ===================================  ============  =====  ===============================
   Edge                                 Placed in     Bits   Kind
   ===================================  ============  =====  ===============================
   Engine read request, per engine      ec_subsystem  31     skid buffer
   Engine write beat, per engine        ec_subsystem  176    skid buffer
   Engine message beat, per engine      ec_subsystem  192    skid buffer
   Read data and write response to      ec_subsystem  139    register
   each engine
   Channel mux output, per channel      ec_subsystem  178    skid buffer
   Message router output, per port      ec_subsystem  194    skid buffer
   Confirmations, both ports            ec_subsystem  18     register
   Arbiter input, landings and window   arbiter       178    skid buffer
   Arbiter input, subsystem             arbiter       178    four-beat buffer, registered
                                                             valid and ready
   Arbiter output to the SDRAM bridge   arbiter       180    skid buffer
   ===================================  ============  =====  ===============================

None of them changes what is counted or in what order. Starts are counted where the
channel mux and the message router take them, behind the engine's edge buffers, so the
completion unit sees an engine as idle only when the engine reports idle and its three
edge buffers are empty. Without that, a write that the engine had handed to its edge
buffer just before going idle could be counted after the completion check had already
passed. Read returns and write responses are counted at the register next to the
engine, as the engine sees them, so a request never completes while one of its beats is
still on its way to the engine. Confirmations are counted after their register. Every
buffer is reset with the core, holds ready low in reset and in the first cycle after it,
and depends on nothing outside the subsystem ports, so a replay of ``ec_subsystem`` on
behavioral memories still reproduces the boundary cycle for cycle.

SDRAM controller
----------------

The device is a 16M x 32 SDR SDRAM (4 banks of 8,192 rows of 512 columns) at 133.33 MHz.
The controller runs it with burst length 1 (mode register 0x0030: CAS latency 3,
sequential, burst writes), so a burst of n beats becomes 4n column commands in one row,
and it keeps one row open per bank. A read starts only when the read FIFO has room for
all of it, and a write as soon as its first beat is in the crossing.

The command crossing is in block RAM. Its head word waits in a register, and the block
RAM reads the word after it at an address taken from flops, so a pop takes the next word
at once and never reaches the block RAM in the cycle it is made. The read data crossing
writes its block RAM from registers one cycle after the push and shows the new word to
the core side only then. Either block RAM can therefore sit anywhere between the hub and
the pins. The controller reads the command head only through a copy registered one
cycle later. It pops a header one cycle after it starts the burst,
and a write beat one cycle after the beat's first WRITE, and it keeps the other three
words of the beat itself. The next beat therefore has three cycles to reach the copy,
and a write burst runs without gaps as long as its beats keep up.

The open row of every bank is compared with the row of the head copy in every cycle, in
two registered steps: seven 2-bit compares per bank on rows padded to 14 bits
(``row_part_equal``), then their AND (``row_equal``). The row lookup of a burst therefore
sees a compare of the head and the open rows as they were two cycles before it, that is,
one cycle before the burst started. Neither can have changed since. The start check is
cleared for two cycles after every pop and needs a valid head, so the head copy is the
same in the cycle before the start and in the start cycle itself. Only the activate in
the open state writes an open row, and the cycle before a start is never in that state.

.. table:: SDRAM timing in cycles of 7.5 ns (assumed -7 grade figures)

   =====  =====  =====  =====  =====  =====  =====  =====  ====================
   tRCD   tRP    tRAS   tWR    tRFC   tMRD   tRRD   CL     Refresh interval
   =====  =====  =====  =====  =====  =====  =====  =====  ====================
   3      3      6      2      9      2      2      3      950 cycles (7.125 us)
   =====  =====  =====  =====  =====  =====  =====  =====  ====================

The device needs 8,192 refreshes in 64 ms, one per 7.8 us (1,040 cycles). We request a
refresh every 950 cycles, and the REFRESH follows its request after 2 cycles at the
soonest (controller idle, every bank closed) and 76 at the latest (a 16-beat burst with a
row miss that started in the cycle of the request, then precharge-all and tRP). The worst
interval between two periodic refreshes is therefore 950 + 76 - 2 = 1,024 cycles. The
first interval after an initialization is longer. It starts at the second REFRESH of the
initialization, 10 cycles before the mode register write that starts the refresh timer
(tRFC and one state cycle), so it is at most 10 + 950 + 76 = 1,036 cycles, still under
1,040.

At power-up, and after PLL B loses lock, the controller waits 13,334 cycles (100 us) and
then runs precharge-all, two refreshes and the mode register write. A reset with the
clock already stable waits 8 cycles instead of 100 us, so the channel is back in about
33 cycles.

Remote-write transport
======================

Frame format
------------

Each port runs 1000BASE-T only. A frame is the usual preamble (7 x 0x55), SFD 0xD5,
destination and source MAC and EtherType 0x88B5, then our 12-byte header, the payload of
a WRITE, pad to 60 bytes and the FCS (IEEE 802.3 CRC-32). Multi-byte header fields are
big-endian.

.. table:: Remote-write header, bytes after the EtherType

   ======  =========  ====================================================================
   Byte    Field      Meaning
   ======  =========  ====================================================================
   0       opcode     0x01 WRITE, 0x02 ACK, 0x03 NACK, 0x04 SYNC, 0x05 SYNC_ACK, 0x06 STATUS
   1       epoch      WRITE and SYNC: the sender's transmit epoch. ACK and NACK: its receive
                      epoch, taken from the peer's last SYNC. STATUS: the epoch of the
                      frame it names. SYNC_ACK: the epoch of the SYNC it answers
   2, 3    sequence   WRITE: the frame's number. ACK: the highest number of the landed
                      prefix. NACK: the first lost number. STATUS: the failed frame
   4 to 7  address    WRITE: remote byte address of the first payload byte
   8, 9    length     WRITE: payload bytes, 1 to 1,024
   10      status     STATUS: 1 (memory error). ACK and NACK: failed landings, rule 5.
                      Other frames: 0
   11      reserved   0
   ======  =========  ====================================================================

The payload of a WRITE must lie inside one aligned 1 KB block (address[9:0] + length up
to 1,024). One message is one WRITE frame, so the payload share of the line is 1024 / (8
+ 26 + 1024 + 4 + 12) = 95.3 %.

A received frame is stored whole in the receive ring and checked before any of it lands.
It is dropped, and counted in PORT_RX_DROPPED, if any of these fail: FCS good and no
RX_ER, destination MAC equal to the port's own, EtherType 0x88B5, opcode 1 to 6, at
least 64 bytes with the FCS, and for a WRITE a length of 1 to 1,024 that stays inside
its 1 KB block with every payload byte present. The source MAC is not checked. A frame
that starts while the ring lacks room for a largest frame (65 beats) is dropped whole. A
WRITE whose address has bits 31:27 set fails its landing as a memory error.

Nothing else is checked. A frame of up to 2,047 bytes with the FCS is accepted even when
it is longer than the largest we send (1,054 bytes with the FCS), and a
longer one is dropped. A WRITE with more bytes than its length and pad lands its length
and ignores the rest. The reserved byte 11, the status byte of a WRITE and SYNC, and the
address and length fields of the other frames are not read. We always send them as 0
and pad every frame to 60 bytes before the FCS, with a gap of at least 12 byte times
after it.

Transport rules
---------------

The transport has no replay. A failed message fails its request, and the host retries
the request. The rules are the same at both ends, since we own both.

1. Every frame carries the epoch that the frame format table gives for its opcode. The
   receiver drops a WRITE whose epoch is not its receive epoch, and the transmitter
   drops an ACK, NACK, STATUS or SYNC_ACK whose epoch is not its transmit epoch. A SYNC
   is taken in any epoch (rule 8). WRITE frames are numbered from 0 after each SYNC
   exchange. At most 15 are unacknowledged at once, in a window indexed by the low four
   sequence bits, so a cumulative acknowledgement is never ambiguous.
2. The receiver lands WRITE frames of the current epoch in sequence order. The landed
   prefix is the run of frames from 0 up in which every frame has landed with all its
   write responses back, and an ACK names the highest number in it, so an
   acknowledgement never covers a frame that is still being written. An ACK is due after
   every landing, and landings that meet a busy framer share one ACK.
3. A missing or corrupt frame is dropped, and so is every later frame of the epoch. The
   receiver sends NACK n, naming the first lost number, only once every frame before n
   has all its write responses. NACK n also acknowledges n - 1, so the transmitter
   confirms every message up to n - 1 as delivered and fails every message from n on as
   lost.
4. When a frame's write response returns with an error, the receiver sends STATUS for
   that frame, always before any ACK that covers it. Its message fails with a remote
   memory error, the frame still counts as consumed and later frames go on landing. A
   memory error never ends the epoch, so one request's bad remote address fails only
   that request. STATUS frames wait in a 16-entry queue. Control frames go one at a time
   ahead of the next WRITE, in the order SYNC_ACK, STATUS, NACK, ACK, SYNC, so a STATUS
   always leaves before the ACK that covers its frame.
5. The status byte of every ACK and NACK carries the number (modulo 256) of frames of
   the current epoch, at or below its sequence number, whose landing failed. The
   transmitter counts the STATUS frames it has had for that range. If the ACK counts
   more, a STATUS frame was lost, and since the transmitter cannot tell which, every
   message that the ACK newly covers fails with a remote memory error. A message named
   by a STATUS frame stays failed when an ACK covers it.
6. The transmitter runs an acknowledgement timer of 200 us (ACK_TIMEOUT_US) while any
   sequence number is unacknowledged, not only while a message is open, so a window
   whose frames have all failed through STATUS is still cleared. The timer restarts when
   a frame enters an empty window and whenever an ACK moves the window on. On expiry
   every open message fails (timeout). Confirmations that retire or fail a window go out
   one message per cycle.
7. A side that loses its sequence state (after a NACK, a timeout, a port reset or a
   rejoin) sends SYNC with epoch + 1 at once and then every 20 us (SYNC_INTERVAL_US)
   until it gets a SYNC_ACK echoing that epoch. While it is syncing, ``msg_ready`` stays
   low and messages wait, until the peer answers or the transmitter gives up on it
   (rule 11).
8. The receiver takes a SYNC only when none of its landed frames still waits for a write
   response, and drops it otherwise (it comes again 20 us later). On taking it the
   receiver adopts the epoch, restarts its expected number and its prefix at 0, clears
   its error count, drops the STATUS frames still in its queue and sends SYNC_ACK. A SYNC
   with the current epoch is taken the same way, which is safe because every copy of a
   SYNC arrives before the first WRITE of the new epoch. The dropped STATUS frames name
   frames of the old epoch, whose messages the transmitter confirmed before it sent the
   SYNC, so they carry nothing. Dropping them means that an old STATUS never reaches the
   new epoch, however many resyncs happen while it waits behind a landing. A STATUS
   queued after the SYNC was taken belongs to the new epoch and is kept.
9. A port reset drops every message queued for transmit (each is confirmed with link
   down) and every frame held in the receive buffer, so that no frame survives into the
   next epoch, and leaves the receiver waiting for a SYNC. It keeps the landing's write
   counts, because memory still owes those responses. Going down fails the queued
   messages in the same way and drops partial frames. After a core reset the transmitter
   starts down and the receiver waits for a SYNC, so the first exchange when the link
   comes up uses epoch 1.
10. The epoch is the 8-bit header field and counts modulo 256. An ACK or NACK that a
    peer still holds for us when our port goes down leaves the peer within microseconds,
    while an old epoch number can come round again only after 256 resyncs, so the 8-bit
    epoch is enough for those frames. A STATUS can wait longer, behind a landing of up to
    72 us, and does not rely on the epoch, because the peer drops it when it takes our
    SYNC (rule 8).
11. The transmitter gives up on a peer that does not answer its SYNC within 500 us
    (PEER_TIMEOUT_US) of the start of the exchange. The give-up timer starts with the
    exchange, when the transmitter moves to the new epoch, and the repeats of the SYNC
    do not restart it. On expiry the port is "peer lost": its ``link_up`` towards the
    subsystem goes to 0, so its requests end with LINK_DOWN as for a port that is down
    (Link and rejoin), and it admits whole messages and confirms each one with link down
    as it discards it. The transmitter keeps sending SYNC of the same epoch every 20 us,
    and the receiver keeps answering SYNC from the peer. A SYNC_ACK that echoes the
    epoch ends peer lost and completes the exchange, so ``link_up`` rises and messages
    are sent again in the new epoch. Peer lost also ends when the port goes down, and
    the next exchange after it comes up runs its own give-up timer. A SYNC_ACK taken in
    the cycle in which the timer expires wins, and the port is never peer lost for that
    exchange.

The transmitter also drops frames of an old epoch. On one ordered link every frame of
an old epoch arrives ahead of the SYNC_ACK that ends the exchange, while the transmitter
is syncing, because the peer drops its queued STATUS frames when it takes the SYNC (rule
8). The compare is kept as a second guard. Without it, a STATUS of the old epoch that
arrived after the exchange would fail a message of the new epoch that has the same
number.

A control frame that fits no rule is ignored and not counted: an ACK that names a
number outside the open window, a NACK that names neither an open frame nor the next
number, a STATUS for a frame that is not open (never sent, or already confirmed), and a
SYNC_ACK while the port is not syncing. If a STATUS is due while its 16-entry queue is
full, it is dropped, and the peer then learns of the failure from the ACK's count (rule
5), which fails every message that ACK newly covers. A peer that keeps to 15 open frames
cannot fill the queue within one epoch, because every STATUS leaves ahead of the ACK
that would let the peer send more.

The timers count housekeeping ticks (1 us) and start from a cycle that can fall anywhere
between two ticks. The acknowledgement timeout therefore fires between 199 and 200 us
after a frame enters an empty window or an ACK moves it on. A SYNC falls due again every
20 ticks counted from the start of the exchange, the first repeat 19 to 20 us after the
start. The give-up of rule 11 comes between 499 and 500 us after the start of the
exchange. A receive clock that returns counts as good again between 999 and 1,000 us after
its first edge.

The give-up time is set well above the longest time in which a live peer answers. The
peer drops our SYNC while one of its landed frames still waits for a write response
(rule 8), and a full window of landed frames is acknowledged within 120.38 us (Buffer
depths). The next copy of the SYNC comes at most 20 us later. Our SYNC leaves behind at
most one largest frame (1,054 bytes with the FCS, 8 bytes of preamble and 12 of gap,
8.592 us) and behind our own pending control frames (16 STATUS, a SYNC_ACK, a NACK and an
ACK, 0.672 us each for 84 byte times), and the peer's SYNC_ACK leaves behind at most one
largest frame. With the two frames themselves that is

   120.38 + 20 + 2 x 8.592 + 19 x 0.672 + 2 x 0.672 = 171.68 us,

which leaves 327 us of margin to the earliest give-up at 499 us.

A peer that stops acknowledging in mid-epoch is found by the two timers in turn. The
acknowledgement timer fails the open messages 199 to 200 us after it last restarted,
the transmitter resyncs, and if the peer still does not answer, the give-up comes 499 to
500 us after that. The sweep after the timeout and the discards after the give-up
confirm about one message per cycle, which adds well under 1 us, so every message of
that port, open or waiting in the transmit ring, is confirmed within 701 us of the last
restart of the acknowledgement timer.

Link and rejoin
---------------

A port is down when its receive clock stops, when the PHY's in-band status reports
anything but link at 1000 Mb/s and full duplex, when PORT_CONTROL.enable is 0, or while
the port, its transmit domain or its receive domain is in reset. The receive clock
counts as lost when a divided copy of it shows no edge for three housekeeping ticks (2
to 3 us), and as good again after 1,000 ticks (1 ms) without a loss. Going down fails
every message in the transmit window (link down), drops partial frames and latches
LINK_DOWN on the port's running requests. Any loss of the port's link takes the
transmitter down, however short it is. The receiver and the subsystem act on a loss of a
single core cycle (an in-band status that the core samples once, for example), so the
transmitter holds the loss until it can act on it. A loss that meets a window sweep or
the end of a WRITE frame takes the transmitter down once that sweep or frame has
finished, even when the link is back by then, and the port then rejoins through the SYNC
exchange. A port that is down still admits whole messages and confirms each one with
link down as it discards it from the transmit buffer, so an engine in the middle of a
message is never held. This also holds while the port, its transmit domain or its
receive domain is in reset, because the transmit buffer and the transport run on the
core reset alone and are never in reset then. A message that has not been discarded when
the link comes back (one still being admitted, for example) has had no confirmation, and
it is sent after the SYNC exchange instead. Every admitted message gets exactly one
confirmation, and no frame is started for a message after its confirmation. A port whose
transmitter has given up on its peer (Transport rules, rule 11) behaves in the same way
towards the subsystem, with ``link_up`` at 0, until the peer's SYNC_ACK arrives or the
port goes down. The port rejoins through the SYNC exchange once the clock is good again,
the in-band status shows link at 1000 Mb/s and full duplex and the port is enabled and
out of reset. A port reset or a receive reset also stops the divided copy of the receive
clock. A RESET_PULSE (1.28 us) is shorter than the loss detection, so the port comes
back from it without the 1 ms wait, but a port held in RESET_HOLD for more than 3 us
counts its clock as lost and waits 1 ms after the hold ends.

The in-band status is the one of the Reduced Gigabit Media Independent Interface (RGMII)
specification, version 2.0, section 3.4.1. Between frames (RX_DV and RX_ER low) the PHY
drives its link state on RXD[0] (1 up), its speed on RXD[2:1] (00 10 Mb/s, 01 100 Mb/s,
10 1000 Mb/s, 11 reserved) and its duplex on RXD[3] (1 full). The link monitor takes all
four bits of the rising-edge half in every receive cycle with RX_DV and RX_ER low. There
is no filter, so a status that lasts one receive cycle is taken whole, whichever of its
bits changed. The port has link only for the status 1101 (link, 1000 Mb/s, full
duplex). Any other status, such as 1011 (100 Mb/s), 1001 (10 Mb/s), a reserved speed,
half duplex or no link, takes the port down as a lost link does. ``link_up`` is 0, the
port's running requests end with LINK_DOWN, and messages are confirmed with link down as
they are discarded. When the status is 1101 again the port rejoins through the SYNC
exchange, without the 1 ms wait, which belongs to the receive clock alone. The decision
is made from a single receive sample and crosses to the core on a synchronizer bit of its
own, so the link never acts on a mix of two statuses. The four status bits cross beside
it for PORT_STATUS only.

The monitor holds every status that it takes, the nibble and the usable bit alike, for at
least three receive cycles. At 125 MHz that is 24 ns, so it spans a whole core cycle with
2 ns to spare on either side, and every status taken reaches PORT_STATUS[6:3] and
``link_up`` for at least one core cycle whatever the phase of the two clocks. A status
that arrives during a hold waits for the end of the hold and is then taken if it is still
the last one seen between frames, so the held value always settles on the last status.
For example, 1011 for one receive cycle between two runs of 1101 takes the port down for
one or two core cycles. In a burst of changes less than three receive cycles apart, a
status that comes and goes inside another's hold is never shown. The port still goes
down at least once in any burst that contains a status other than 1101, because a hold
of 1101 can only follow a status that was held with the port down.

A status passes four registers on the receive clock (the pin sample and the output
register of the input DDR cell, ``rx_data`` and the monitor). The first rising edge that
samples it comes up to one receive cycle after it reaches the RXD pins, and the monitor
shows it three receive cycles after that edge. The two-flop
synchronizer adds up to three core cycles (60 ns), one of them for an edge that falls too
close to the change, and ``link_up`` is registered once more, so the delay from the pins
is at most four receive cycles and three core cycles to PORT_STATUS[6:3] and one core
cycle more to ``link_up``. A status that arrives during the hold of an earlier one can
wait two receive cycles more. The interface document gives the resulting figure for each
speed.

At 10 and 100 Mb/s the PHY slows RXC to 2.5 and 25 MHz. The divided copy that the core
watches is bit 2 of a counter on the receive clock, so it toggles every four receive
cycles. That is every 1.6 us at 2.5 MHz, and at most two housekeeping ticks pass between
two edges, so a slow clock still counts as good and only the status keeps the port down.
At 125 MHz the bit holds each level for 32 ns, longer than a core cycle, so the core sees
every edge. Frames at those speeds carry one nibble per receive cycle. With the nibble
held on both edges, the receive MAC reads the preamble as bytes 0x55 and the start-of-frame
delimiter as 0xDD, so it drops the frame before its first word and neither PORT_RX_FRAMES
nor PORT_RX_DROPPED counts it. A frame that did get through would still be refused, since
the port is down and waits for a SYNC.

The transmit MAC starts a frame only when its crossing holds all of the frame or is
full, and the framer refills the crossing at 200 MB/s against the line's 125 MB/s, so a
frame never runs dry. A message is admitted from the subsystem only when the transmit
ring has room for all of it.

Clock and reset plan
====================

Crossings
---------

Every data crossing is an asynchronous FIFO (``gdg_async_fifo``) with Gray-coded
pointers and two-flop synchronizers, whose full flag throttles the writer, so no side
ever drops data. Single-bit status crosses through ``gdg_sync2`` and events through the
toggle synchronizer ``gdg_pulse_sync``.

.. table:: Clock crossings

   =========================================  ===========  ==========  ==========  ========
   Crossing                                   From, to     Width       Depth       Needed
   =========================================  ===========  ==========  ==========  ========
   Receive MAC to receive buffer, per port    rxc, core    36          16          125 MB/s
   Framer to transmit MAC, per port           core, tx     36          16          125 MB/s
   Commands and write data, per channel       core, sdram  144         32          281 MB/s
   Read data, per channel                     sdram, core  128         64          281 MB/s
   Write responses, per channel               sdram, core  15          16
   Host bytes                                 usb, core    8           16          40 MB/s
   Reply bytes                                core, usb    8           16          40 MB/s
   Channel open and initialized               sdram, core  1 + 1       sync2
   Core reset, core up, into sdram            core, sdram  1 + 1       sync2
   Receive clock activity, in-band status     rxc, core    1 + 5       sync2
   Core reset (flush) into tx                 core, tx     1           sync2
   Frame sent event                           tx, core     pulse       toggle
   USB reset into core                        usb, core    1           reset sync
   Domain resets and holds                    core, each   1 each      reset sync
   Lost receive clock into receive MAC reset  core, rxc    1           reset sync
   PLL B lock into the controller             none, sdram  1           reset sync
   PLL A lock into power-on reset             none, core   1           reset sync
   Button                                     none, core   1           sync2
   PLL lock bits into STATUS                  none, core   2           sync2
   MDIO pins into PORT_STATUS                 none, core   2           sync2
   =========================================  ===========  ==========  ==========  ========

The capacities are 200 MB/s for the Ethernet crossings (4 bytes per core cycle), 800
MB/s for commands (16 bytes per core cycle), 533 MB/s for SDRAM read data (16 bytes
every four SDRAM cycles) and 50 MB/s for USB (one byte per core cycle).

Crossing delay bounds
---------------------

Each synchronizer bit must go from its launch flop straight into the first flop of its
synchronizer, with no logic between, and that first flop must drive nothing but the
second stage. Logic in front of a synchronizer can glitch, and the synchronizer would
then catch a value that was never meant. Two cases are allowed. An input pin may pass
one inverter, because a function of a single input cannot glitch (``button_n`` does).
The asynchronous reset of a reset synchronizer may be the OR of several reset sources,
because the assertion is asynchronous anyway and the release still passes both stages.

The routed delay of a bit is the launch flop's clock-to-output time, plus the routed
wire and any reset logic up to the synchronizer, plus the setup time of the synchronizer
input (0.29 ns on a reset input, none on a data input), all as nextpnr gives them for
the routed design. Every clock of the prototype runs on a primary clock network, which
nextpnr models with no skew, so that delay is the whole timing of the bit. Each kind of
crossing has its own bound.

.. table:: Bounds on the routed delay of a crossing bit

   ==========================  ======================================  ====================
   Bit                         Bound                                   With our clocks
   ==========================  ======================================  ====================
   Gray pointer bit            Under one period of the capture clock,  7.5 ns between core
                               and the spread between the bits of one  and sdram, 8 ns
                               pointer under one period of the faster  between core and tx
                               of the two clocks                       or rxc, 16.7 ns
                                                                       between core and usb
   Level, alive or toggle bit  Under one period of the capture clock   7.5 to 20 ns
   Reset synchronizer input    Under one period of the capture clock   7.5 to 20 ns
                               for the release, none for the
                               assertion
   Pin or PLL lock             None
   FIFO storage                Read side in the read clock only
   ==========================  ======================================  ====================

A Gray pointer moves at most once per cycle of its own clock, one bit at a time. If the
bits of one pointer stay closer together than that cycle, every change arrives in the
order it was made, and the reader sees either the old or the new value, never a mix. We
take the faster of the two clocks, so one figure serves both pointers of a FIFO and
leaves some margin on the slower side. For example, the write pointer of a command FIFO
moves at most every 20 ns, but its bits must stay within 7.5 ns of each other.

A synchronizer takes two to three capture cycles, and the FIFO counts, the alive
hand-shake and the reset releases of the next section assume no more. A wire longer than
one capture period would add a cycle without anyone noticing, so every bit, the reset
releases included, must arrive within one capture period. A pin or a PLL lock has no
clock to count from, so it has no bound.

A FIFO's storage is written on the write clock and read on the read clock, and nextpnr
has no timing arc from the write clock through a LUT RAM or block RAM to the read
data. The word at the head is written at least two read cycles before the reader can
see it, because the write pointer has to pass the two-flop synchronizer first. So we
only check that the storage is read by the read side and belongs to a FIFO of the
table.

Every flop input whose fan-in reaches another clock, an input pin or a PLL lock is a
crossing. Input pins captured on the clock of their own interface (RGMII receive data on
its receive clock, the FT232H bus on ``usb_clk`` and SDRAM data on ``sdram_clk``) are
interface paths and not crossings. The MDIO pins have no clock of their own, so each passes
a synchronizer like ``button_n``. A crossing that is not a
synchronizer or FIFO storage of a row above fails the check, and so does a row with no
synchronizer in the routed design.

Resets
------

Each domain has its own active-high reset, asserted at once and released through a
two-flop synchronizer in that domain (``gdg_reset_control``). Power-on reset comes from
the button and PLL A's lock and resets every domain. A pulse from RESET_PULSE or the USB
CORE_RESET command lasts 64 core cycles (1.28 us), and RESET_HOLD keeps a domain in
reset for as long as its bit is 1. A crossing is reset as a unit, and both sides hold
valid and ready low until both are out of reset. Each of its two reset inputs has a
synchronizer on both sides, so either input asserts both sides at once, and each side
is released in its own clock two or three cycles after the later input. Because an
input goes straight into the other side's synchronizer, it must come from a flop.
Where a reset input is a combination of resets (the core side of each port's receive
and transmit crossings and of the USB reply crossing), it is registered in the core
clock first, set at once by any of its sources and released one cycle after them. The
logic behind that side of the crossing (the receive buffer, the framer or the command
decoder) is then out of reset a cycle before the crossing, which is harmless, because
it transfers only on the crossing's valid or ready.

.. table:: Reset of one domain alone

   =============  =========================  =====================================================
   Reset          Source                     Effect
   =============  =========================  =====================================================
   Core           power-on, USB CORE_RESET   Clears the subsystem, both queues (posted requests
                                             and unread completions are lost), the registers,
                                             the trace, the arbiters and the core side of every
                                             port. Host bytes already in the USB crossing are
                                             kept for the next command. A CORE_RESET starts
                                             only once the reply crossing is empty, so every
                                             earlier reply reaches the host. Each SDRAM
                                             controller finishes its burst (a
                                             write goes on fully masked, read data is dropped)
                                             before its crossing is cleared and reopened. Each
                                             transmit MAC cuts its frame with an uninverted FCS,
                                             so the peer drops it. The completion sequence
                                             starts again at 0.
   SDRAM channel  RESET_PULSE or RESET_HOLD  Re-initializes the channel (about 33 cycles with
                  bits 0, 1, PLL B lock      the clock stable, 100 us after a lock loss). The
                                             bridge answers every open request with ``err``
                                             (reads with beats + 1 error beats, writes with one
                                             error response) and, until the channel is ready,
                                             answers new ones with ``err`` at once. Requests
                                             involved end with MEMORY_ERROR, and landed frames
                                             involved are answered with STATUS. Responses of
                                             the old crossing are dropped by a 2-bit
                                             generation.
   Port           RESET_PULSE or RESET_HOLD  ``link_up`` falls, so running requests to the port
                  bits 2, 3                  end with LINK_DOWN. Messages are still admitted and
                                             confirmed with link down. The landing is reset once
                                             its bursts and responses are done. The MACs, the
                                             receive buffer and the framer are cleared and the
                                             transport resynchronizes with SYNC. Frame counters
                                             keep counting.
   Port           RESET_PULSE or RESET_HOLD  Clears the transmit MAC, the transmit crossing and
   transmit       bits 5 (port 0), 7         the framer. TX_CTL falls within two transmit clock
                  (port 1)                   cycles, so the frame on the wire is cut and the peer
                                             drops it. The words in the crossing and the framer's
                                             frame are dropped. The port is down while the reset
                                             lasts. The transport acts as on a lost link: every
                                             open message fails with link down, the message the
                                             framer was sending included, messages offered
                                             meanwhile are admitted and fail the same way, and the
                                             port rejoins with SYNC in a new epoch after the
                                             reset. The receive MAC, the receive buffer, the
                                             landing and the frame counters keep running, but as
                                             on a lost link the receiver drops WRITE frames until
                                             the next SYNC.
   Port           RESET_PULSE or RESET_HOLD  Clears the receive MAC, the receive crossing and the
   receive        bits 6 (port 0), 8         receive-clock side of the link monitor. A frame
                  (port 1)                   being received is cut, and the receive buffer
                                             drops what it holds of it without counting it. The
                                             port is down while the reset lasts and until the
                                             in-band status has been seen again between frames.
                                             The transport acts as for a transmit reset. Whole
                                             frames already in the receive buffer do not land,
                                             because the receiver waits for a SYNC, and the
                                             WRITE frames among them count in PORT_RX_DROPPED.
                                             As with a port reset, a hold of more than 3 us
                                             counts as a lost receive clock and the port waits
                                             1 ms after it ends.
   USB            RESET_PULSE bit 4          Clears the FIFO interface, both USB crossings and
                                             the command decoder. A half-received command is
                                             dropped. A descriptor already streaming into the
                                             request queue finishes, because the streamer runs
                                             on the core reset only. Posted requests keep
                                             running and completions stay until acknowledged.
   =============  =========================  =====================================================

A core reset does not reset the SDRAM controllers. They keep their initialization and
go on refreshing, so host memory keeps its contents. A channel reset stops refresh only
for the reset and the short re-initialization, so a RESET_PULSE keeps the contents too,
but a RESET_HOLD longer than the SDRAM's 64 ms retention time may lose them. A channel
reset shows COMMAND INHIBIT from the next ``sdram_clk`` edge, so a burst it cuts leaves
only the words already written. The open rows are closed by the PRECHARGE ALL of the
re-initialization, which comes at least 8 cycles after the reset ends, well after tWR
and tRAS. The 100 us power-up wait (13,334 cycles) is counted from the release of
``sdram_rst`` after PLL B locks. A reset that comes later without a lock loss has only
the 8-cycle wait.

Ports in and after reset
------------------------

No port accepts a transfer while the logic behind it is in reset. The tables give what
the subsystem boundary shows during each reset and in the first cycle after it.

.. table:: Subsystem boundary in and after a core reset

   =======================================  ===========  ====================================
   Port                                     In reset     First cycle after
   =======================================  ===========  ====================================
   ``desc_ready``, ``cpl_ack_ready``        0            0, and 1 from the second cycle
   ``req_free``                             8            8
   ``cpl_count``, ``cpl_word``              0            0
   ``mem_req_valid``, ``msg_valid``         0            0
   ``mem_req_ready``                        0            0, and 1 from the second cycle.
                                                         Up to six beats (four in the
                                                         arbiter's subsystem input, two
                                                         in its output buffer) then
                                                         wait until the SDRAM crossing
                                                         has reopened.
   ``mem_rd_valid``, ``mem_wr_resp_valid``  0            0
   ``msg_ready``                            0            1 only with ``msg_valid`` and room
   ``msg_conf_valid``, ``link_up``          0            0
   ``engine_busy``                          0            0
   =======================================  ===========  ====================================

.. table:: Subsystem boundary in and after a reset of one other domain

   ===============  ======================================  ======================================
   Reset            In reset                                First cycle after
   ===============  ======================================  ======================================
   SDRAM channel c  ``mem_req_ready[c]`` takes every        the same, until the controller is
                    request and the channel answers it      initialized and the crossing reopens
                    with ``err``, open requests first
   Port p           ``link_up[p]`` 0. Whole messages are    the same until the landing has been
                    taken, and each of them and every open  reset too. Then as after a transmit
                    message gets one ``msg_conf_valid[p]``  reset
                    with link down
   Port p           as for a port reset, from the first     the same for three cycles. From the
   transmit or      cycle of the request. The subsystem's   fourth, ``link_up[p]`` is 1 when the
   receive          own memory requests go on               receive clock is good and the
                                                            in-band status shows link at 1000
                                                            Mb/s and full duplex. While
                                                            ``link_up[p]`` is 0, whole messages
                                                            are taken and confirmed with link
                                                            down. Once it is 1, ``msg_ready[p]``
                                                            is 0 until the SYNC exchange is done
   USB              ``desc_valid`` finishes a descriptor    no command until the host sends one
                    already streaming, then 0, and no new
                    register access
   ===============  ======================================  ======================================

The bridge's channel-state synchronizers have no reset, so after a core reset its core
side knows in the first cycle whether the channel is ready. A write request is never
taken in its first cycle, in reset or not, because the bridge pushes the header then
and takes the beats from the next cycle on. At the pins, the SDRAM
command outputs are set flops and show COMMAND INHIBIT from configuration on, the USB
strobes (RD#, WR#, OE#) are high and the data bus is released during a USB reset, and
TX_CTL is low during a port reset or a transmit reset from the second transmit clock
edge on, because the DDR output register follows the MAC by one cycle.

The request of a transmit or receive reset is the OR of its RESET_HOLD bit and its
stretched RESET_PULSE (``port_tx_rst_async`` and ``port_rx_rst_async`` of
``gdg_reset_control``), and it comes from core flops. It clears ``link_up`` in the same
cycle, asserts the reset at once in its own domain and in the core, and is released
through a two-flop synchronizer in each. The framer takes no
control frame or message while it is in reset or in the first cycle after it. Each
crossing is reset as a unit with its MAC, so in the first cycle after a transmit reset
the transmit crossing takes no word from the framer, and in the first cycle after a
receive reset the receive crossing offers no word to the receive buffer.

For example, a RESET_PULSE write of bit 5 in cycle 0 requests the transmit reset of port
0 in cycles 2 to 65 (a RESET_HOLD write requests it from cycle 1). From cycle 2
``link_up[0]`` is 0, the framer is cleared and the frame on TX_CTL is cut. An engine
that offers a message to port 0 meanwhile has it taken and confirmed with link down.
The core side is released in cycle 68, and if the link was good ``link_up[0]`` is 1
again from cycle 69, while ``msg_ready[0]`` stays 0 for the SYNC exchange.

After a receive reset the in-band status is 0 until the first receive clock cycle with
RX_DV and RX_ER low, so the port waits at most for the end of the frame on the wire
(2,047 bytes, 16.4 us) and then three core cycles. After a port reset, the port also
waits for the landing to finish its bursts and responses, at most 72 us, which the
interface document derives in its Registers section.

``hk_tick`` is first high after the 50th ``core_clk`` edge that follows the release of
the core reset, and then after every 50th edge, which is also how the replay bench's
divider counts.

The register bus and the USB command decoder start from idle after a core or USB reset,
and either reset clears CMD_DROPPED.
``reg_ready`` is 1 in the first cycle after a core reset and the decoder can take a
command byte in that cycle, so the earliest register access starts in the fourth cycle,
once a command byte and two address bytes have been taken. After a core reset,
STATUS[3:2] read 0 until each channel has finished its burst and its crossing has
reopened, which is from the third to the fifth cycle after the release (interface
document, Registers).

Rates and buffer depths
=======================

Traffic
-------

The rate claim is both ports landing remote writes at line rate while the engines encode
all of it as 32 + 4 and the parity goes on. An 8 + 4 workload at line rate would need
about 750 MB/s, so the claim is made for 32 + 4.

.. table:: Traffic for 32 + 4 with both ports at line rate

   ================================  ============  ===========
   Traffic                           Requirement   Design
   ================================  ============  ===========
   Remote writes landed              250 MB/s      238.4 MB/s
   Sources read by the engines       250 MB/s      238.4 MB/s
   Parity written                    31 MB/s       29.8 MB/s
   Parity read for forwarding        31 MB/s       0
   Total                             562 MB/s      506.6 MB/s
   Two channels at 70 % of peak      746.7 MB/s
   ================================  ============  ===========

The design figures follow from the frame format. A port lands 125 x 1024 / 1074 = 119.2
MB/s of payload (the Ethernet unit testbench measures 119.0 MB/s over 39 frames), both
ports 238.4 MB/s, and 32 + 4 parity is an eighth of that, 29.8 MB/s. The engines send
parity to a peer straight from the drain, so there is no parity read from host memory,
and a peer destination saves the 29.8 MB/s write as well. The parity then takes 29.8 x
1074 / 1024 = 31.3 MB/s of the transmit line. The requirement's 562 MB/s is larger than
the design's own traffic, and we keep it as the figure the channels are sized against.
That is 281 MB/s per channel, 52.7 % of the 533.33 MB/s peak.

SDRAM efficiency
----------------

A burst costs 3 cycles on top of its column commands (idle, the row lookup and open).
The start check is cleared for two cycles after every pop from the command crossing. A
write pops its last beat two cycles before its last WRITE, so the burst that follows is
not delayed by that. Write after read must wait until the last read data has left the
pins, 7 cycles after the last READ, and a row miss adds a precharge and an activate (5
cycles). A refresh costs about 16 cycles: precharge-all,
tRP, REFRESH, tRFC and one more activate for the next burst.

.. table:: Cycles per 256-byte burst at 133.33 MHz

   =====================================  ======  ==========
   Case                                   Cycles  Efficiency
   =====================================  ======  ==========
   Read after read, row hit               67      95.5 %
   Row hit after a write                  67      95.5 %
   Bank closed (after a refresh)          69      92.8 %
   Write after read, row hit              70      91.4 %
   Row miss after a read                  72      88.9 %
   Row miss after a write                 72      88.9 %
   =====================================  ======  ==========

Every burst a row miss, with refresh (1 - 16 / 950), gives 64 / 72 x 0.983 = 87.4 %,
which is 466 MB/s per channel against the 281 MB/s needed. A 128-byte burst in the same
case gives 32 / 40 x 0.983 = 78.6 % and a 64-byte one 65.5 %, so the
requirement's 70 % holds for every burst of 128 bytes or more. Bursts shorter than that
come only from unaligned element ends, which is why the engines fetch and write in
bursts of up to 256 bytes.

Buffer depths
-------------

.. table:: Buffer depths and the worst case each one covers

   ==============================  ================  ===========================================
   Buffer                          Depth             Worst case covered
   ==============================  ================  ===========================================
   SDRAM command crossing          32 x 144 bits     A write enters only when its header and 16
                                                     beats fit (17 entries), so a full burst
                                                     enters once two beats of the burst ahead
                                                     have left, about 56 cycles before that
                                                     burst ends. The pointer synchronization
                                                     takes 5 to 7 cycles, so the controller
                                                     never waits for the next header.
   SDRAM read crossing             64 beats (1 KB)   A read starts only with room for all of it.
                                                     The core releases a burst at 800 MB/s
                                                     against 533 MB/s of arrival, so two bursts
                                                     in flight keep the pins busy and four fit.
   Controller pending bursts and   4, 16             A burst starts only with room for its
   response crossing                                 response, so no response is ever dropped.
   Bridge open requests            32 per channel    Every open request can be answered with
                                                     ``err`` when the channel goes down.
   Return router, channel 1        512 beats, 64     Every read beat the engines can have open
                                   responses         (4 engines x 8 tags x 16 beats) and every
                                                     write (4 x 16), because the channel cannot
                                                     be held.
   Receive crossing                16 words          The receive buffer is always ready and reads
                                                     200 MB/s against 125 MB/s, so it never fills.
   Receive ring and frame queue    512 beats, 8      Seven largest frames (65 beats each), 60 us
                                   frames            of line, against a landing that holds a
                                                     frame for about 3.9 us (below). A channel
                                                     that is down answers at once.
   Landing slots                   16 frames         A frame holds a slot until its responses,
                                                     about 3.9 us against 8.6 us per largest
                                                     frame.
   Transmit ring and message       512 beats, 8      Seven largest messages, admitted whole.
   queue                           messages
   Transmit window                 15 frames         An ACK comes back about 14 us after its
                                                     frame ends (3.9 us of landing, a largest
                                                     frame ahead of it at the peer, the ACK
                                                     itself), so about 3 frames are open at
                                                     line rate. The window stalls a sender only
                                                     if that delay exceeds 120.4 us (below).
   Transmit crossing               16 words          512 ns of line, against a refill of one word
                                                     per core cycle after 2 to 3 cycles of pointer
                                                     synchronization.
   USB skid buffer and crossings   8 bytes, 16       The FIFO interface stops reading with 4
                                   bytes each        entries of the skid buffer left, because RD#
                                                     and RXF# each lag by a register and up to 3
                                                     bytes still come. The skid buffer also holds
                                                     the bytes that arrive while the crossing
                                                     reopens after a USB reset.
   Gather reorder buffer           8 x 256 bytes     The read round trip is about 1 us unloaded,
                                                     and both channels at peak move 1 KB in that
                                                     time, so one engine alone can keep both busy.
   Scatter beat buffer             256 beats         A whole largest message (65 beats) with the
                                                     next bursts behind it.
   Drain FIFO                      8 lanes           The 3-cycle drain read with every read in
                                                     flight reserved.
   Request queue                   8 slots           Paced by the host. A POST to a full queue
                                                     is answered with status 1.
   Completion queue                16 records        All 8 queued and 4 running requests can
                                                     complete with no acknowledgement. Engines
                                                     wait beyond that.
   ==============================  ================  ===========================================

A largest frame takes 1,074 bytes of line with its preamble and gap, 8.592 us. The
window stalls a sender at line rate only when frame n + 15 is due to start before the
ACK that covers frame n has come back. Frame n + 15 starts 14 frames and a gap after
frame n ends, so each ACK must reach its sender within 14 x 8.592 + 0.096 = 120.38 us of
the end of its frame. The testbench measures that delay for both directions of both
ports, from the end of the frame on the wire to the moment the sender takes the ACK,
and fails a case whose largest delay exceeds this time.

Two of these latencies need adding up. A landing burst waits at most for a held grant
(17 core cycles, 0.34 us), the burst in progress and the one queued behind it in the
command crossing (148 SDRAM cycles, 1.1 us) and a refresh (0.12 us), and a frame's own
four bursts take 2.2 us more before the last write response crosses back (about 0.1 us),
so a frame holds its slot for about 3.9 us. The two arbiter edge buffers add 2 cycles
(0.04 us) to that. A port delivers a largest frame every 8.6 us (1,074 bytes at 8 ns),
and even with both ports landing on one channel that channel is busy half the time. An
unloaded engine read takes about 25 core cycles (arbitration, five hub edge registers,
intake, release of 16 beats, routing) and 74 SDRAM cycles (pointer synchronization both
ways and a 67-cycle burst), 1.06 us in all.

USB command timeout
-------------------

The command decoder drops a command whose next byte has not come CMD_TIMEOUT_US after
the last one, so that a host that stops in mid-command cannot leave the decoder waiting
for ever (the interface document gives the rule and the host's recovery). The timeout
must never cut a command that the host sent in one piece, so we take it from the longest
gap that USB and the FT232H can put between the bytes of one host write.

The host program builds each command whole and hands it to libftdi in one write call.
libftdi sends a write as bulk OUT transfers of up to its write chunk size, which the
program sets to 65,536 bytes, and our longest command is a POST of 777 bytes, so every
command goes out in one bulk transfer. On a high-speed link that transfer is cut into
packets of 512 bytes (Universal Serial Bus Specification, Revision 2.0, section 5.8.3,
Bulk Transfer Packet Size Constraints), sent in microframes of 125 us (section 8.4.3.1,
USB Frames and Microframes). Periodic transfers may take at most 80 % of a microframe
(sections 5.6.4 and 5.7.4, the bus access constraints of isochronous and interrupt
transfers), so the remaining 25 us of every microframe carry at least one more bulk
packet of ours even with other devices on the bus. The FT232H holds the bytes in its
1 KB receive buffer (FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC data
sheet, section 1, Features) and shows them on RXF# in synchronous FIFO mode (section FT245
Synchronous FIFO Interface Mode). While the decoder waits for a byte it takes one per
core cycle (50 MB/s), so the buffer empties in about 20 us and the FT232H is ready for
the next packet long before the host sends it. When it is not, it answers NYET, and the host asks again with PING (section 8.5.1,
NAK Limiting via Ping Flow Control) in the same or the next microframe.

This needs the FIFO interface to read whenever RXF# is low and the crossing has room,
also while a reply byte waits for TXE#. A host may leave replies unread, and the
FT232H's transmit buffer then stays full and TXE# high for as long as it likes. The
interface therefore keeps a reply byte that TXE# refuses while RXF# is low, releases WR#
and goes back to reading, and presents the kept byte again before any newer one once
TXE# falls. Replies keep their order, and the host's bytes are never held back by
replies it has not read (DR-50).

The worst normal case is therefore a packet that misses its microframe and goes in the
next one, a gap of at most two microframes, 250 us, between the last byte of one packet
and the first of the next. CMD_TIMEOUT_US is 1,000 us, four times that. The timer counts
``hk_tick`` and fires at the 1,000th tick after a byte, between 999 and 1,000 us after it.
A gap of a millisecond or more inside one write
means that the host, the driver or the cable has stopped, which is what the timeout is
for.

This derivation holds at high speed only. Behind a USB 1.1 hub the FT232H runs at full
speed, where a bulk packet holds 64 bytes, frames are 1 ms long and periodic transfers
may take 90 % of a frame (sections 5.6.4 and 5.7.4). With isochronous devices on the bus
and another bulk device sharing the rest of each frame, each of the 13 packets of a POST
can go in the next frame, up to 1.1 ms after the one before, and the decoder would drop
the POST. The host program therefore reads the connection speed when it opens the FT232H
(``libusb_get_device_speed`` on the device that libftdi opened) and refuses any speed
but high speed before it sends a command. Full speed would need a CMD_TIMEOUT_US of about
4.4 ms, four times the 1.1 ms gap.

Two limits come with this. The 250 us holds only inside one bulk transfer. A WRITE_BURST
of more than 16,382 words is longer than the chunk size and goes out as several
transfers, and the gap between them depends on how the host schedules libftdi, so
software splits long bursts into commands of at most 16,382 words. The FT232H and USB
figures above are assumed, as the other FT232H figures of the project are, because
neither document was reached when this section was written. The factor of four leaves
room for figures somewhat worse than these, but they must be checked before the board
is built.

Trace
=====

The trace unit (``gdg_trace``) records the subsystem boundary's handshakes, not its
data, since the emulated memory already holds the data. Each core cycle a 20-bit probe
vector is registered and compared with the last one, and a run entry is written when it
changes or when its run counter fills. Every read burst (at its first beat), write response and message
confirmation also gets a response entry with its tag, channel and status, because a
replay cannot infer from handshakes alone which channel answered first. A simulation of
the subsystem on behavioral memories replays a captured trace's input timing and must
reproduce its output timing cycle for cycle.

.. table:: Trace entries, 36 bits

   ==========  ======  ===================================================================
   Kind        Bits    Field
   ==========  ======  ===================================================================
   all         35:34   kind, 00 run, 01 response, 10 start
   run         33:14   probe vector held during the run
   run         13:0    run length minus 1 (a full counter, 16,383, ends a run of 16,384
                       cycles and a new entry follows)
   response    33:32   source, 0 read burst, 1 write response, 2 message confirmation,
                       3 ECC_INJECT arm
   response    31      channel or port, 0 for an arm
   response    30:25   tag (memory), message id, or the arm's ``ecc_inject[5:0]``
   response    24:22   ``err`` in bit 22 (memory) or the 3-bit confirmation status, 0 for
                       an arm
   response    21:0    low 22 bits of the cycle counter
   start       33:0    cycle counter at the trigger
   ==========  ======  ===================================================================

.. table:: Probe vector bits

   ======  ======================  ======  ======================
   Bit     Signal                  Bit     Signal
   ======  ======================  ======  ======================
   0       ``desc_valid``          10, 11  ``mem_wr_resp_valid``
   1       ``desc_ready``          12      ``msg_valid[0]``
   2       ``cpl_ack_valid``       13      ``msg_ready[0]``
   3       ``cpl_ack_ready``       14      ``msg_valid[1]``
   4       ``mem_req_valid[0]``    15      ``msg_ready[1]``
   5       ``mem_req_ready[0]``    16, 17  ``msg_conf_valid``
   6       ``mem_req_valid[1]``    18, 19  ``link_up``
   7       ``mem_req_ready[1]``
   8, 9    ``mem_rd_valid``
   ======  ======================  ======  ======================

The probe vector and every response input (valid, tag, status) pass through one
register before the unit looks at them, so no boundary signal reaches the run compare or
the queues in the cycle it changes. Before, the worst core path of every routed seed ran
from a port's transmit buffer through ``msg_ready`` into the compare. Run and response
entries are both taken from the registered copies, so they stay aligned, one cycle
behind the boundary. The cycle counter leaves reset at -1 to make up for that register.
A stamp, and the start entry, therefore still give the boundary cycle counted from the
core reset, and the replay reads a capture exactly as before.

Entries of one cycle wait in a queue per source (the run and six response sources) and
go to the memory one per cycle in fixed order: run entries, read bursts of channel 0
and 1, write responses of channel 0 and 1, then confirmations of port 0 and 1. The run,
read and write queues hold four entries, which absorbs one-beat read bursts returning
back to back. The confirmation queues hold 32 entries each, as derived below. If a
source fires into a full queue, TRACE_STATUS.overflow is set and the capture is
unusable. Recording stops when the memory is full.

An ECC_INJECT write reaches the subsystem in a core cycle that depends on the USB
crossing, so the trace records the ``ecc_inject_arm`` pulse as a response entry of
source 3 with the value of ``ecc_inject`` in the tag field. Both pass through the same
input register as the other response inputs, so the arm's stamp is its boundary cycle
as well. Arms are register writes and come many cycles apart, so the entry waits in a
holding register of its own, which is written after the queues, in a cycle where all of
them are empty. An arm that finds the register still waiting sets
TRACE_STATUS.overflow. Like every response, an arm is recorded only from the cycle after
the trigger. The trace unit testbench (``tb/unit/trace``) checks the stamp of an arm,
its wait behind a busy queue, the overflow of a second arm while one waits and the
clear of a waiting arm.

Confirmation queues
-------------------

A link loss gives the most confirmations in a row. The transport sweeps the port's
window and confirms every open frame with LINK_DOWN, one per cycle, and then discards
every message waiting in the transmit buffer, again one per cycle, after one idle
cycle. The window holds at most 15 frames and the transmit buffer 9 messages (8 in its
message queue and one at its head), so a port confirms up to 24 messages in 25 cycles.
Both cables pulled in the same cycle give 48 in those 25 cycles.

The confirmation queues come last in the drain order. In the worst case the five
sources ahead of them fill every memory cycle of those 25: one-beat read bursts return
back to back on both channels, write responses arrive at their highest rate, and their
queues are already full. Neither confirmation queue then gets a memory cycle before the
sweep and the discards are over, so each must hold its port's 24 confirmations. We make
them 32 deep, which leaves 8 entries for messages that the subsystem hands to the port
after its buffer is empty. Each of those is taken through the message port with at
least one beat and then discarded, so they come far apart compared with the sweep.

The four-entry queues used before could not do this even with idle memory traffic.
With both ports confirming in the same cycles, port 0's queue takes every free memory
cycle, and port 1's queue overflows at its fifth confirmation.

After the storm both queues drain in every cycle that the other sources leave free. The
heaviest request writes about 0.45 entries per cycle averaged over the request (4,480
entries in about 10,000 cycles, see Depth below), so 48 queued confirmations are written
within about 90 cycles at that load. A sustained entry rate of one per cycle or more
cannot be recorded by any queue depth. It would overflow the run and memory queues as
well, and the overflow flag reports it.

The two confirmation queues have no reset and take 2 x 32 x 36 bits of distributed RAM,
so the trace memory stays at 16 block RAMs.

.. table:: Link-loss captures of the whole prototype (8 + 4 encode to a peer, 15 frames open at the pull)

   ===========  ===============  ==================  ============  =========  =====================
   Capture      Cables pulled    Confirmations       Peak in the   Entries    Replay cycles
                                 (in a row)          queues, 0/1
   ===========  ===============  ==================  ============  =========  =====================
   cable_port0  port 0           24 (23 in 24)       3 / 0         2,078      8,878
   cable_port1  port 1           24 (23 in 24)       0 / 3         2,052      8,928
   cable_both   both, same       25 (24 in 25)       10 / 23       3,595      11,687
                cycle            and 24 (23 in 24)
   ===========  ===============  ==================  ============  =========  =====================

The captures were taken on dccf3f4 with this queue sizing and the registered probe
applied, and every one replays cycle for cycle. The peaks come from a model of the drain
order fed with each capture's entries, as the trace capture run record describes. The
same ``cable_both`` case on the trace unit of dccf3f4 was refused with the overflow
flag set.

Depth
-----

The trace is 8,192 entries in 16 block RAMs (512 x 36 each). An unloaded read burst
costs 5 entries: its request valid rises and falls, its read data valid rises and falls,
and it adds one response entry. A write burst costs the same (2 for the request, 2 for
the response pulse, 1 response entry), and so does a message. The request ready stays
high through an unloaded burst of any length from 1 to 16 beats, because the arbiter
holds four beats of the subsystem requester in its input buffer with a registered ready.
The arbiter's grant cycle and the bridge's header cycle each hold back one beat, which
made the two-entry buffer used before drop the ready twice in every unloaded write. The
SDRAM unit testbench checks that an unloaded 16-beat write of the subsystem requester
sees no cycle with ready low, and a shorter burst is held back by the same two cycles.
The ready falls only while the arbiter serves another requester or the bridge waits for
room, and each fall costs 2 more entries. The rows below assume 5 entries a burst. If the ready of every burst fell
once (7 entries), the split host row would need 6,268 entries, which fits 8,192 but not
with a quarter in reserve. The descriptor, the completion acknowledgement, the start
entry and full run counters add about 10. An 8 + 4 request takes about 10,000 cycles to
host memory and about 27,500 cycles to a peer, where it is paced by the line.

.. table:: Trace entries of one 8 + 4 request

   ==========================  ======  ======  =============  ========  ===============
   Request                     Reads   Writes  Messages       Entries   With a quarter
                                                                        in reserve
   ==========================  ======  ======  =============  ========  ===============
   Host, aligned lists         512     256                    3,850     5,133
   Host, lists split           607     287                    4,480     5,973
   mid-element
   Peer, aligned lists         512             64             2,890     3,853
   Peer, lists split           607             95             3,520     4,693
   mid-element
   ==========================  ======  ======  =============  ========  ===============

The split rows take the worst case of the test requests. A 4 KB segment of a source at
any byte offset spans at most 17 aligned 256-byte blocks, and each of the other 63
source element ends (15 output element ends) inside a segment adds a burst. Every row
fits 8,192 entries with a quarter in reserve, so 16 block RAMs are enough for one
request per capture. A host request and a peer request in one capture need 8,000
entries, which just fit 8,192 without reserve, and with a quarter in reserve they would
need 10,667, that is 16,384 entries in 32 block RAMs. We capture one request at a time.

The top-level cases ``trace_depth_host`` and ``trace_depth_peer`` capture a whole 8 + 4
request from its descriptor with lists split mid-element and check that it fits three
quarters of the trace. On the RTL of 73d95dd the host request took 3,862 entries and the
peer request 3,006, with no overflow, and the largest of the 796 replay captures
(``runs/replay.md``) took 4,026.

Replay
------

A capture is replayed on ``ec_subsystem`` alone, built from the RTL with the
behavioral wrappers, by the replay bench in ``tb/replay``. The trace unit's cycle
counter starts at the core reset, so the bench releases reset, holds every valid low
and the other inputs at the first run's levels for as many cycles as the start entry
gives, and then drives the trigger cycle as cycle 0. From there every input of every
cycle is rebuilt from the capture folder.

.. table:: Inputs of the replay

   ====================================  =================================================
   Input                                 Taken from
   ====================================  =================================================
   ``desc_valid``, ``cpl_ack_valid``,    the probe vector of the cycle
   ``mem_req_ready``, ``msg_ready``,
   ``link_up``
   ``desc_data``, ``desc_last``          the next descriptor word of ``inputs.txt``,
                                         ``desc_last`` on word 193
   ``cpl_ack_sequence``                  the next acknowledgement of ``inputs.txt``
   ``mem_rd_valid``                      the probe vector. A burst starts at a read
                                         response entry
   ``mem_rd_tag``, ``mem_rd_err``        the read response entry of the burst
   ``mem_rd_last``                       the beat count of the request that the
                                         subsystem made with that tag on that channel
   ``mem_rd_data``                       ``memory.txt`` at that request's address,
                                         and 0 for bytes that it does not hold
   ``mem_wr_resp_*``, ``msg_conf_*``     the response entry of the cycle
   ``hk_tick``                           every 50th cycle from the reset, as the
                                         housekeeping divider gives it
   ``ecc_inject_arm``                    the ECC_INJECT entry of the cycle
   ``ecc_inject``                        the value of the last ECC_INJECT entry, 0 before
                                         the first
   ``cpl_word_index``                    0 to 35 in turn once ``cpl_count`` shows a
                                         record, so the bench reads every record whole
   ====================================  =================================================

A response entry belongs to the cycle of its stamp minus the low 22 bits of the start
cycle, modulo 2^22. For example, the CI capture ``r0c3`` starts at cycle 917 and its
first read response is stamped 1,427, so that burst's first beat is in replay cycle 510.
An ECC_INJECT entry is placed the same way, and the bench raises ``ecc_inject_arm`` in
exactly that cycle.

In every cycle the bench compares ``desc_ready``, ``cpl_ack_ready``, both
``mem_req_valid`` and both ``msg_valid`` with the probe vector. Every byte that the
subsystem writes to host memory or sends in a message is compared, in the cycle it
leaves, with the reference model's result for the same descriptor on the same memory
image. An input that the subsystem makes impossible is a mismatch too: a read burst for
a tag with no read open on that channel, a burst that starts before the previous one
has all its beats or stops short of them, and a write response or confirmation for
which nothing of that tag is open. The first mismatch ends the replay with its cycle and
signal. When the trace ends, every posted request must have completed with the status
that the host read, a request that the model rejects must carry the model's status, and
a request that succeeded must have written every byte of its outputs. Every record is
compared word for word with the model's record for its tag, with the engine field left
out, word 1 equal to the host's acknowledgement and the status that the host read
deciding the checksum words, and its checksums are compared with the host's
``checksums`` line in ``case.txt``. An RTL assertion that fails is counted and reported
with its cycle, and the replay goes on to its verdict. ``ecc_corrected_count`` must equal the ECC_CORRECTED value that the host read after the
last completion (``ecc_corrected`` in ``case.txt``), since a corrected single-bit error
shows nowhere else.

A capture that the bench cannot decide on fails as well. That covers a missing file, a
line that does not parse, TRACE_STATUS with overflow or with an entry count other than
the file's, a valid bit without its response entry or the reverse, and descriptor words
or acknowledgements that the trace never takes, an ECC_INJECT entry in a capture
whose ``case.txt`` has no ``ecc_corrected``, a record acknowledged before it was read
whole, a trace that ends in the middle of a record, and a ``checksums`` line that is
missing, does not parse or does not fit the records.

A capture with an injection is taken with ``gdg_host capture --inject VALUE``, which
writes ECC_INJECT after a given number of CPL_COUNT polls behind the POSTs, so the arm
lands while a request runs and after the trigger. An arm written before the trigger is
not in the trace, so the replay of such a capture ends with a wrong status or count. A
core reset before every capture clears any arm left from earlier. A double-bit
injection ends its request with ECC_ERROR, and the bench then checks the hardware status
against the host's and every byte that left before the abort against the model. A
single-bit injection changes nothing at the boundary except the count.

The arm is taken by the next partial-parity write of its output, so every arm cycle
between two such writes gives the same run. Moving an arm by one cycle changes the run
only when it moves across one of those writes. For a double-bit error the abort then
comes at another time, which the handshakes show. A single-bit error is corrected
wherever it lands, so no replay can tell such a move apart.

Pins and banks
==============

The pin plan (``constraints/gudgeon_pins.lpf``) is generated by ``flow/make_pinplan.py``
from the Trellis I/O database, and ``flow/make_pin_table.py`` writes the tables below
and in the interface document from it. The PHYs use 2.5 V I/O, so bank 1 on the top side
is at 2.5 V and holds both RGMII ports with their MDC, MDIO and reset. Bank 0, also on
top, is at 3.3 V because the FT232H has 3.3 V I/O, and holds the USB FIFO, the
oscillator, the button and the LEDs. Each SDRAM takes a 3.3 V side of its own, channel A
banks 6 and 7 on the left and channel B banks 2 and 3 on the right, so no bus crosses
into a bank of the other voltage. Bank 8 is left to the configuration flash.

The oscillator is on a PLL input pin (A6) and every received clock on a primary clock
input (``usb_clk`` on B11, ``eth0_rxc`` on B12, ``eth1_rxc`` on D11).
The timing of each interface at its pins is budgeted in ``runs/usb-interface-budget.md``,
``runs/rgmii-interface-budget.md`` and ``runs/sdram-interface-budget.md``, and that of the
slow pins in ``runs/slow-pins.md``.

.. include:: bank_table.rst

Resources
=========

The estimates are the requirements' figures. The plan expected the partial-parity line
to be low, because correcting and re-encoding eight 72-bit codewords per engine each
cycle costs about 2,000 LUTs rather than 600, and so 53,000 to 56,000 LUTs in all (64 to
67 % of 83,640). The design is larger still. The measured columns are the out-of-context
figures of each unit times its count, from the unit records (``runs/eth-port-closure.md``,
``runs/sdram-ooc-timing.md``, ``runs/subsys-timing.md``, ``runs/engine-area.md`` and the
unit testbench folders and ``runs/unit-ooc.md``), and the total is the whole placed design
(``runs/pnr-closure.md``, the four routed seeds of t8 on 0c08dcd).
Gather and scatter need four 36-bit block RAMs for every 128- or 144-bit buffer. Four of
the queues' block RAMs are the channel 1 read return queue, which the estimate did not
foresee.

.. table:: Resources per unit

   ======================================  =====  ========  =========  ===========  ===========
   Unit                                    Count  Estimate  Estimate   Measured     Measured
                                                  LUTs      RAMs       LUTs         RAMs
   ======================================  =====  ========  =========  ===========  ===========
   RGMII MAC and framing                   2      5,200     12         7,642        16
   SDRAM controller, bridge and arbiter    2      4,000     8          5,490        16
   USB bridge and register bus             1      1,500     2          1,302        1
   Trace capture                           1      2,000     16         1,204        16
   Request and completion queues           1      3,500     8          7,079        10
   Gather and scatter with realignment     4      12,000    12         16,936       36
   Multiply-accumulate array, matrix       4      19,600    68         25,256       64
   store and partial-parity buffers
   Total, of 83,640 LUTs and 208 RAMs             47,800    126        65,503       159
   ======================================  =====  ========  =========  ===========  ===========

The Ethernet, SDRAM and engine figures count logic cells with carry and LUT RAM (3,821
per port from ``runs/eth-area.md``, 1,329 per SDRAM channel and 1,416 per arbiter, and
the engine rows from ``runs/engine-area.md``), the USB, trace and queue figures count
LUT4s, and the total is nextpnr's count of logic cells after placement. Gather and
scatter are 2,093 and 2,141 cells alone, the engine core (multiplier array, matrix store,
partial-parity buffers, control and drain) is 6,314, and a whole engine is 10,400. The
queues' figure is the subsystem alone less its four stand-in engines, and about 2,750 of
its LUT4s and 5,360 flops are the hub's edge buffers. Each SDRAM channel's command FIFO
takes four block RAMs, which the estimate did not foresee either.

Both engine rows are still over their estimates, for these reasons:

* Gather and scatter each rotate a 128-bit lane by a byte count, and each rotator is 528
  LUT4s. Four levels of 2:1 multiplexers are the fewest that a 16-way byte rotation
  needs in LUT4s. Their address and length arithmetic is 25 to 32 bits wide, because
  element lengths and host addresses are, and takes 335 carry cells between them.
* The multiplier array alone is 2,604 LUT4s, because each of its 512 product bits is
  the parity of 8 ANDed pairs, and 16 inputs need five LUT4s. The eight SECDED codecs
  that correct and re-encode four 144-bit words per cycle add about 2,400 LUT4s, which
  the requirements' 600 LUTs for the partial-parity buffers leave out.

The Ethernet ports are 525 cells each smaller than in the placed total. A port still
exceeds its estimate, although its 2,367 plain LUT4s are below it, for these reasons:

* A carry cell fills two logic cells, and a port has 370 of them, mostly in its three
  32-bit frame counters and in the 16-bit sequence arithmetic that the frame header
  sets. The crossings and queues add 71 LUT RAM cells.
* The transport's 15-frame window and the landing's 16 slots, with the response counts
  that the transport rules need, take 1,154 of the LUT4s.
* Each ring holds 144-bit beats, and a block RAM port is at most 36 bits wide, so each
  ring takes four block RAMs where the estimate allows three.

Model checking
==============

The request lifecycle, the transport and the completion unit's count pipeline were
model-checked in Murphi before their RTL was written (``formal/murphi``, run by ``make
model``, record in ``runs/model-check.md``). The rules in this document already include
what the models had to decide. These are the points that a reader of the RTL would not
find obvious.

1. Validation runs on the request at the head of the queue before an engine is chosen,
   so a bad request, or a peer request whose port is down, completes without waiting for
   an engine, and completions leave in any order.
2. After an abort the engine finishes a write burst or message that it has begun to
   offer, because neither may stop in the middle, and what it had raised still starts
   (Lifecycle). The completion unit waits for the engine to report idle, and frees the
   engine and its tags in the cycle the completion record is written.
3. A read return, write response or confirmation for an idle engine, or one whose count
   is already zero, is a design error. The RTL asserts it in simulation and never clamps
   a count.
4. The LINK_DOWN latch follows the level of ``link_up``, so a request still loading its
   descriptor when the link falls is caught as well, and in a cycle with the link down a
   request to that port may not complete with success.
5. On a channel reset the bridge answers every open transaction exactly once with
   ``err``. The response at the head of the crossing may already be on its way and
   arrive later, and it is dropped in the bridge by its generation before any tag is
   decoded.
6. Every event, the done pulse and the engine's idle flag pass one event register
   together, and each count is then updated once per cycle by the sum of all its events
   of the previous cycle, so two responses in one cycle take 2 off and no event has
   priority. The completion check reads only registers, so it never sees an engine done
   or idle while the increment of its last start is still on its way. While the
   completion queue is full the check holds and the counts keep moving.
7. Each count is wide enough for everything an engine can have open (4 bits for 8 reads,
   8 bits for writes and messages), and the channel mux stalls an engine at 16 open
   writes, so no count wraps.
8. The transport decisions are rules 3 to 10 of the transport rules.

.. table:: Model sizes and runs

   ====================  ==========================================  ==========  =====
   Model                 Size                                        States      Time
   ====================  ==========================================  ==========  =====
   Lifecycle             2 requests, 2 engines, 2 channels, 1 port,  613,222     25 s
                         1 read and 2 writes or messages each, one
                         reset per channel, one link loss
   Transport             4 messages, sequence numbers modulo 4,      6,170,376   39 s
                         epochs modulo 3, 2 link losses, 2 peer
                         port resets
   Completion pipeline   1 engine with 2 requests back to back,      310         1 s
                         3 writes each, 2 channels
   ====================  ==========================================  ==========  =====

The lifecycle model was cut from two channel resets and two link losses, which took 233
s, to one of each. It has no core reset, no completion queue back-pressure and no ECC
error (a double-bit error takes the abort path of a memory error), and with one reset
per channel the generation counter never wraps. The transport model has one data
direction and abstract time, so a timeout can fire at any moment and the 1 ms rejoin is
only "after the latch has acted". The completion model counts write bursts only, and the
counter widths of the RTL (8 reads, 16 writes per engine) are not checked. Each
counterexample found on the way is a row of the design review with its test.
