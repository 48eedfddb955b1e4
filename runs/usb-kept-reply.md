# USB FIFO interface keeps a refused reply byte

Before bc39884 the FIFO interface held a reply byte on the bus with WR# low for as long as TXE# stayed high, and read nothing meanwhile. A host that left its replies unread and sent a command in pieces therefore had the second piece wait in the FT232H, and the decoder dropped the command 1 ms after the first piece (DR-50). Since bc39884 the interface sets a refused byte aside when RXF# is low and the receive crossing has room, releases WR#, goes back to reading, and presents the byte again before any newer one once TXE# falls (specification, USB command timeout; interface document, Inter-byte timeout).

We checked the change in the bridge's unit bench from those two texts, planted four faults of the new rule, and tried to break it in simulation, in a bounded proof of the FIFO interface alone and in synthesis. The tree is bc39884 with the bench changes below, and every run used this tree's own build folder (`BUILD=/var/cache/gudgeon-ec/build-usbunit/usbtest`) while a place and route shared the machine.

```
make -C tb/unit/usb test    BUILD=/var/cache/gudgeon-ec/build-usbunit/usbtest
make -C tb/unit/usb plant   BUILD=/var/cache/gudgeon-ec/build-usbunit/usbtest
make -C tb/unit/usb corrupt BUILD=/var/cache/gudgeon-ec/build-usbunit/usbtest
make -C tb/unit/usb icarus  BUILD=/var/cache/gudgeon-ec/build-usbunit/usbtest
make -C tb/unit/usb ooc     BUILD=/var/cache/gudgeon-ec/build-usbunit/usbtest
```

## The new bench steps

The FT232H model can now refuse one reply byte and every byte after it until released, which is what an FT232H with a full transmit buffer does. The hold starts on the first edge that offers that byte with WR# low, so a byte is always refused. The model also watches the pins for a refused byte that WR# gives up, and fails a step if the next byte written is any other (check "refused byte written next", in every step).

| Step | What it does | Seed 1 |
|---|---|---|
| WRITE in pieces behind a held READ reply | READ, hold from its fourth reply byte, WRITE and READ in pieces of 3 bytes 100 us apart | 1 byte set aside |
| WRITE_BURST in pieces behind a held READ reply | hold from the second reply byte, 8-word WRITE_BURST and READ in pieces of 7 bytes | 1 |
| POST in pieces behind a held READ reply | hold from the fifth reply byte, POST in pieces of 200 bytes | 2 |
| held READ_BURST reply | 40-word READ_BURST held after 3 bytes, 16-word WRITE_BURST and READ behind it, then TXE# at random | 20 of 72 host bytes read during the hold, 280 refusals with no room |
| CORE_RESET behind a held reply | READ held after its header, CORE_RESET and READ sent during the hold with 3 reply bytes in the crossing | core reset after the release, 5 of 5 bytes out |
| CORE_RESET behind a refused byte | READ held on its last byte, so the crossing is empty, then CORE_RESET and READ | core reset during the hold |
| USB reset with a byte set aside | byte set aside, then a USB reset with TXE# still held | no stale byte afterwards |
| commands in pieces, TXE# at random | 150 random commands a few at a time, RXF# 10 % and TXE# 60 % high | 36 set aside, 32 with host bytes read meanwhile |
| commands in pieces, TXE# low after each refusal | the same with TXE# low on the edge after every refusal | 23 set aside, 20 with host bytes read |

In each of the first three steps the command must be done during the 1.5 ms hold, every host byte must have been read, the host must hold exactly the bytes before the refused one, CMD_DROPPED must not change, and after the release every reply byte must arrive once and in order. The run as a whole must have set at least one byte aside, and prints how many.

## Results

| Run | Result |
|---|---|
| `make test` | usb_bridge 4,499 passed, regs 223, trace 88, 4,810 passed and 0 failed, TXE# cone check passed and its plant caught |
| `make plant` | 11 of 11 planted faults caught |
| `make corrupt` | usb_bridge 0 passed and 4,801 failed, regs 0 and 223, trace 0 and 88 |
| `make icarus` | usb_bridge 6,028 passed, regs 223, trace 88, 0 failed (84 s) |
| `make ooc` | both clocks pass on seeds 1 and 2 (table below) |
| bench on the FIFO interface of ca4d0fa (before the fix) | 4,630 passed, 48 failed |
| bench on seeds 2 to 12, as `make test SEED=n` runs it | 0 failed on every seed, 129 to 197 bytes set aside |

```
WRITE in pieces behind a held READ reply: 1 refused bytes set aside
held READ_BURST reply: 20 of 72 host bytes read during the hold
held READ_BURST reply: 280 refusals with host bytes waiting and no room
CORE_RESET behind a held reply: 5 of 5 reply bytes at the host when the core reset started
commands in pieces, TXE# at random: 36 refused bytes set aside, 32 with host bytes read meanwhile
commands in pieces, TXE# low after each refusal: 23 refused bytes set aside, 20 with host bytes read meanwhile
refused reply bytes set aside: 138, 83 of them with host bytes read meanwhile
```

Before the fix the WRITE is dropped as in the top-level case:

```
FAIL WRITE in pieces behind a held READ reply: register accesses made during the hold: got 0x00000001, expected 0x00000003
FAIL WRITE in pieces behind a held READ reply: host bytes read during the hold: got 0x00000007, expected 0x00000000
FAIL WRITE in pieces behind a held READ reply: CMD_DROPPED unchanged: got 0x00000001, expected 0x00000000
FAIL POST in pieces behind a held READ reply: descriptor words during the hold: got 0x00000000, expected 0x000000c2
```

## Planted faults

The four new faults are made in a copy of `gdg_usb_fifo_if.sv` by `tb/unit/usb/plant.py`, the others in the decoder and the register block as before.

| Fault | Checks failed | First failing check |
|---|---|---|
| keep-never (the keep condition never true) | 48 | WRITE in pieces behind a held READ reply: register accesses made during the hold |
| kept-byte-forgotten (WR# released, byte not kept, the next byte loaded over it) | 159 | random commands, busy flags: finished in time, with "refused byte written next" in the same step |
| newer-byte-first (the newer byte taken and loaded ahead of the kept one) | 150 | random commands, busy flags: finished in time, with "refused byte written next" in the same step |
| kept-across-usb-reset (the kept flag not cleared by a USB reset) | 7 | no reply byte after a USB reset dropped the byte set aside |
| reset-without-drain (CORE_RESET without waiting for the reply crossing) | 9 | CORE_RESET behind a held reply: no core reset during the hold |
| no-timeout, timer-in-every-state, early-timeout, wrapping-count, count-kept-by-usb-reset, no-cmd-dropped | 37, 75, 5, 1, 1, 2 | unchanged from the bench's README |

## CORE_RESET and the plant it lost

On bc39884 as committed, `make plant` fails. The CORE_RESET plant is no longer caught by "every reply byte delivered across CORE_RESET" (`usb_bridge: 2457 passed, 0 failed` on a clean export of bc39884, while ca4d0fa gives 7 failures with 36 of 38 bytes). That check can only fail when the crossing still holds more bytes than the FIFO interface takes in the few cycles before the core reset reaches the USB side. On ca4d0fa the reset request found 4 bytes there and 2 were lost, and on bc39884 it found 3 and none were lost. The fix did not break the wait, it moved the timing that the check relied on. The new step "CORE_RESET behind a held reply" reads CORE_RESET while three reply bytes sit in the crossing behind TXE#, which the interface can only do since the fix, so the plant now fails on every run with the reset 1.5 ms early.

A byte that the interface has set aside is outside the crossing. In "CORE_RESET behind a refused byte" the core reset starts during the hold with 4 of 5 bytes at the host, and the fifth reaches the host after the release, ahead of the next READ's reply. The interface document (USB commands) says exactly this of the byte that the FIFO interface holds, and the specification (Resets) asks only that every earlier reply reach the host, so both hold. The same happened before the fix whenever CORE_RESET had been read before the hold, and the fix adds the case of a CORE_RESET sent during the hold.

## Timing

Out of context, both seeds pass both clocks by a wide margin. On seed 1 usb_clk lost 25 MHz, but the worst path has the same 1.94 ns of logic as before (skid buffer pointer, free-space compare, next-state logic) and the loss is in its routing (3.99 against 3.22 ns).

| Run | usb_clk placed, routed (MHz) | core_clk placed, routed (MHz) | LUT4, FF |
|---|---|---|---|
| ca4d0fa, seed 1 | 214.09, 193.76 | 173.64, 172.62 | 372, 508 |
| ca4d0fa, seed 2 | 212.72, 188.43 | 190.01, 177.62 | |
| bc39884, seed 1 | 176.58, 168.55 | 181.46, 183.92 | 377, 509 |
| bc39884, seed 2 | 212.72, 196.08 | 194.59, 181.92 | |

The targets are 80 MHz for usb_clk and 75 MHz for core_clk. The ca4d0fa figures were made with `make -C tb/unit/usb ooc ROOT=... BUILD=...` on an export of that commit's rtl/ and match the earlier record. TXE# is a top-level input out of context, so nextpnr times none of its paths. We counted LUT levels from TXE# to every flop instead, on `synth_ecp5 -nowidelut -abc9` netlists of the bridge with its real pin cells (`io_ecp5/gdg_usb_io.sv`), walking from the output of `io.txe_delay`:

| TXE# endpoint | ca4d0fa | bc39884 |
|---|---|---|
| WR# output register | 2 | 4 |
| data output registers (8) | 3 | 4 |
| reply crossing read flops (8) | 3 | 4 |
| reply crossing read pointer enables (18) | 2 | 3 |
| state and other fabric flops | 2 to 3 | 1 to 4 |
| all endpoints | 39, deepest 3 | 41, deepest 4 |

The path is deeper by one LUT level at most endpoints and by two at WR#. The keep decision adds RXF#, the receive room and `byte_kept` to the logic that TXE# already fed, and abc9 does not know that TXE# arrives late, so it puts TXE# at the start of the longer cone. On the out-of-context stand-in the deepest TXE# path stays at 4 levels (2 endpoints before, 3 after). The USB interface budget's routed TXE# slacks of release 1.0 (2.21 ns at the data output registers, 2.90 ns at WR#) were taken on the old logic and must be measured again on a routed device.

## Bounded proof

The FIFO interface was also checked alone with SymbiYosys (yices, BMC of 40 and 60 steps) from a small harness kept outside the repository. The FT232H pins are registered as in the I/O cells, the reply source is a counter whose head stays valid until taken, and TXE#, RXF#, the receive room and a USB reset are free in every cycle. The properties are the bench's pin rules, every popped byte written exactly once and in order with the byte on the bus equal to the oldest unwritten one, and that RD# falls within 7 cycles once RXF# is low with room while TXE# stays high. All hold on bc39884 to 60 steps, and two covers reach a set-aside byte being written and a read while a byte is set aside. The interface of ca4d0fa and keep-never fail the read bound at step 10, and kept-byte-forgotten, newer-byte-first and kept-across-usb-reset fail the order at steps 4 to 8. k-induction did not close, because the harness's copies of the pins are not tied to the interface's own flops.

## Not checked

- The top-level case usb_write_behind_held_reply and the rest of the top-level set were not run on this tree.
- TXE# timing was counted in LUT levels from synthesis only, not placed or routed with its pin cells.
- The bench keeps the FT232H's TXE# hold in whole cycles. Setup and hold of TXE# around the edge on which the interface decides to keep a byte are in the USB interface budget only.
- The FT232H and USB figures behind the 1 ms timeout are the specification's assumed ones.

## Routed on the committed seed

bc39884 was synthesized and placed and routed on the committed seed 3 (`make pnr` on a fresh clone, 6,059 s, router1 5,284 s) beside other runs. Every clock, hold, net (2,079 crossing bits) and floorplan bound is met, with core_clk 57.84 MHz (+2.712 ns), sdram_clk 175.72 MHz (+1.809 ns), usb_clk 147.75 MHz, and 66,729 logic cells and 43,733 flip-flops. `flow/pin_paths.py` walks TXE# to 41 endpoints, against 39 on seed 3 of release 1.2:

| TXE# on seed 3 | Release 1.2 (5a2cc2a) | bc39884 |
|---|---|---|
| Latest, data output register | 4.652 ns | 5.129 ns |
| WR# output register | 3.657 ns | 4.448 ns |
| Earliest, fabric flop | 1.468 ns | 2.171 ns |
| Setup slack at the pins (6.53 ns less the latest) | 1.88 ns | 1.40 ns |

With the budget's assumed FT232H and ECP5 figures (runs/usb-interface-budget.md) TXE# keeps 1.40 ns of setup, 0.48 ns less than on the release. The core_clk slack of this route is under the +3.0 ns bar of the release. Its worst endpoints are the same accept cone as on the release's seeds (an engine's issue flag at +2.712 ns and the completion queue's header register at +2.819 ns), which the USB change does not touch. The netlist changed, so the placement moved, and the margin of that cone (DR-51) is not robust to such a move. `make netlist` (smoke, planted late reads 323 failed, r0c3 capture 48 passed) and `make replay` (801 patterns, largest trace 4,010 entries) of bc39884 passed in the same clone. Only one seed was routed.
