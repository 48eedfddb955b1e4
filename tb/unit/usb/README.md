# USB bridge, register block and trace unit testbenches

These three benches check `gdg_usb_bridge`, `gdg_regs` and `gdg_trace` on their own,
each against models written from the register map, the USB command format and the trace
entry format rather than from the RTL.

`tb_usb_bridge` runs the bridge with a 60 MHz `usb_clk` and a 50 MHz `core_clk`, both
wandering by up to 0.5% every 1.5 us. Our FT232H model drops RXF# and TXE# at random,
also while RD# or WR# is low, and checks the pins at every edge: RD# only after OE# has
been low for a cycle, no FPGA drive while OE# is low, WR# only with the bus driven. On
the core side a register responder takes one access at a time with random ready and
read latency, and a descriptor sink takes words with random ready. Every command is
sent with distinct bytes in every field, so a swapped byte shows up as a wrong address,
data word or reply byte. The bench also sends unknown command bytes, USB resets in the
middle of a POST, of a READ reply and of a descriptor stream, and commands that wait in
the FT232H while a reset ends. It cuts a WRITE, a WRITE_BURST, a POST, a READ_BURST and a
READ short and checks that 0x00 filler sent at once completes each with zeros and is then
dropped. It stops `usb_clk` in the middle of a READ_BURST reply and of a descriptor
stream, and checks that no register access stays open, that the descriptor finishes and
that the reply goes on when the clock returns, or that the host gets back in step with
the recovery of the interface document once the FT232H was reset. It also times RD#
after a USB reset.

The bench drives `hk_tick` every 50th core cycle, as the divider does, and counts the
inter-byte timeout in core cycles, because its clocks drift. A WRITE cut in its data, a
WRITE_BURST cut after two words, a POST cut after ten words, a READ_BURST cut in its count
and a READ cut in its address must each be dropped 49,951 to 50,000 core cycles (999 to
1,000 us) after their last byte, counted, and followed by a command that works, and the
two words of the cut WRITE_BURST must have been written. A WRITE whose third data byte
comes 997.6 to 999.0 us after the second must complete. Neither a WRITE_BURST held by the
register bus for 1.5 ms nor a READ_BURST whose reply backs up for 1.5 ms may be dropped.
CMD_DROPPED must saturate at 65,535 (the count is forced to 65,534 first) and be cleared
by a USB reset and by a core reset. A CORE_RESET sent behind that backed-up READ_BURST
must wait until the host has taken all 33 reply bytes, and the READ behind it must be
answered after the reset.

Replies that the host leaves unread are checked with TXE# held. The FT232H model can
refuse one reply byte and every byte after it until it is released, as an FT232H with a
full transmit buffer does. It also watches WR# for a refused byte that the bridge gives
up, and fails the step if the next byte written is any other. A READ's reply is held for
1.5 ms while a WRITE, a WRITE_BURST and a POST behind it arrive in pieces 100 us apart,
the first piece before the hold. Each must be done during the hold with CMD_DROPPED
unchanged and every host byte read, and once TXE# falls every reply byte must reach the
host once and in order. A WRITE_BURST sent behind a held READ_BURST reply fills the
host-byte crossing, so reading stops with bytes left in the FT232H, and none may be lost.
A CORE_RESET read behind a held READ reply must wait while three of its bytes are still
in the reply crossing. One sent when the only byte left is the one at the pins starts at
once, and that byte must still reach the host ahead of the next reply. A USB reset drops
a byte that was set aside. Two runs of 150 random commands, sent a few at a time with
TXE# at random, the second with TXE# low on the edge right after each refusal, must each
set refused bytes aside and read host bytes meanwhile. The bench prints both counts.

`tb_regs` reads every register after reset, writes every RW register and reads it back,
and checks the pulses and handshakes that `gdg_regs` drives. The completion head and
the trace read data come from stubs that answer exactly one cycle after their index or
address, and the host-memory window answers after 3 to 20 cycles. Bus accesses are at
least two cycles apart, as they are from the command decoder. It also checks that
unaligned addresses are not decoded, the CPL_HEAD range included, and the answer cycle of
a plain read, a CPL_HEAD read and a CPL_ACK write. CMD_DROPPED must show its input in bits
15:0 and ignore writes.

`tb_trace` keeps the probe vector and every response of each cycle, rebuilds the run
entries from that history and compares them in order. Response entries are matched by
content and cycle stamp, since they leave their holding registers in a fixed order. A
second instance with 64 entries checks the full flag. The bench also checks that
TRACE_CONTROL writes without arm do nothing, that arming again does not restart a
capture, that recording goes on after an overflow and that the read address past the
last entry reads entry 0.

## Running

| Target | What it does |
|---|---|
| `make test` | Builds the three benches with Verilator and runs them, then prints the total `N passed, N failed` and fails on any failure |
| `make icarus` | Runs the same benches under Icarus Verilog |
| `make corrupt` | Runs every bench with each expected value inverted (`+corrupt`) and fails unless every check then fails |
| `make plant` | Undoes one rule of the decoder, the FIFO interface or the register block at a time in a copy of the RTL (`plant.py`) and fails unless the bench then fails |
| `make ooc` | Places and routes the bridge alone on seeds 1 and 2 side by side (`OOC_SEEDS`) and fails unless both clocks pass on every seed (runs/unit-ooc.md) |

`SEED=n` picks another random seed for `make test`. Builds go to `build/usbtest/`.

## Planted faults

`make plant` builds the bench once per fault. The last four are made in the FIFO
interface. Each of these was caught on seed 1, with the first failing check named.

| Fault | Bench | First failing check |
|---|---|---|
| no timeout | bridge | WRITE cut in its data: dropped |
| timer running in every state but COMMAND | bridge | no command dropped while the reply backs up |
| timeout one tick early | bridge | WRITE cut in its data: dropped 999 to 1,000 us after the last byte |
| CORE_RESET without waiting for the reply crossing | bridge | CORE_RESET behind a held reply: no core reset during the hold |
| count that wraps | bridge | CMD_DROPPED saturates at 65,535 |
| count cleared by a core reset only | bridge | CMD_DROPPED cleared by a USB reset |
| CMD_DROPPED left out of the decode | registers | CMD_DROPPED (0x0018) |
| refused reply byte never kept (`keep-never`) | bridge | WRITE in pieces behind a held READ reply: register accesses made during the hold |
| kept byte forgotten, so the next reply byte is loaded over it (`kept-byte-forgotten`) | bridge | random commands, busy flags: finished in time, then refused byte written next |
| newer reply byte taken and loaded ahead of the kept one (`newer-byte-first`) | bridge | random commands, busy flags: finished in time, then refused byte written next |
| kept flag left set by a USB reset (`kept-across-usb-reset`) | bridge | no reply byte after a USB reset dropped the byte set aside |

## Misses found and fixed

Each of these checks failed on the first version of the RTL and passes since the fix named.

| Bench | Check | Failing case | Fix |
|---|---|---|---|
| `tb_usb_bridge` | read right behind CORE_RESET | The host sends CORE_RESET and a READ in one stream, and the READ bytes were dropped by the core reset of the receive crossing | The receive crossing is reset by a USB reset only, the decoder takes no byte while in reset and waits for the reset after CORE_RESET |
| `tb_usb_bridge` | read queued across a USB reset | A READ waiting in the FT232H when a USB reset ends lost its first bytes, because the FIFO interface left reset before the crossing | An 8-byte skid buffer in the USB domain holds every captured byte until the crossing takes it |
| `tb_regs` | CPL_ACK back to back | A second CPL_ACK write replaced the first while it was still waiting | `reg_ready` stays low while an acknowledgement waits (the bench releases ready beside the second write) |
| `tb_regs` | ECC_INJECT is write-only | The block returned the last value written | ECC_INJECT reads as 0, as a write-only register |
| `tb_regs` | unaligned CPL_HEAD[0], unaligned CPL_HEAD[1] | Reads at 0x0041 and 0x0046 returned CPL_HEAD words 0 and 1, while every other unaligned address reads 0 | The CPL_HEAD decode also requires address bits 1:0 to be 0 |
