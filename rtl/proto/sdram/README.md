# Host memory

Host memory is two channels of 16M x 32 SDR SDRAM at 133.33 MHz, 64 MB each. A channel is built from four parts: the arbiter (`gdg_mem_arbiter`) and the core side of the bridge run in `core_clk`, the controller (`gdg_sdram_ctrl`) runs in `sdram_clk`, and the I/O module (`gdg_sdram_io`) holds the pin registers. `gdg_sdram_channel` puts the bridge, controller and I/O module together. The host-memory window (`gdg_mem_window`) sits in front of both arbiters.

## Requests and bursts

The arbiter takes requests from the landing of port 0 and port 1 (served in turn, ahead of everything), the subsystem, and the window, in that order of priority. It registers a grant, holds it until the last beat of the request, and puts the requester number in the top two bits of the 8-bit tag. Read data and write responses are routed back by those bits one cycle later. Note that the window gets nothing while the other three keep the channel busy.

The bridge writes a header entry and then the write beats into the command FIFO (144 bits: data and strobes, in block RAM). A write is accepted only when the FIFO has room for its header and all its beats. The core side also keeps a queue of open requests in request order, which it needs when the channel goes down.

The controller runs the device with burst length 1. A request of n beats becomes 4n consecutive READ or WRITE commands in one row, because a burst never leaves its aligned 256-byte block. One row is kept open per bank. A read starts only when the read FIFO has room for all its beats, and its response goes into the response FIFO after its last word is captured. The core side releases the burst only when all of it is in the read FIFO, then on consecutive cycles. A write starts as soon as its first beat is in the FIFO, and its response is queued after its last WRITE. Refresh is requested every 950 cycles and waits for the end of the current burst.

For example, a 16-beat read to a closed bank takes an ACTIVE, three cycles of tRCD and 64 READs, and its first word reaches the input registers five edges after the first READ leaves the controller.

| Address | Bits |
|---|---|
| Channel | host address bit 10 |
| Channel beat address | host address bits 26:11 and 9:4 |
| SDRAM word | beat address followed by the word within the beat |
| Column, bank, row | word bits 8:0, 10:9, 23:11 |

## Resets

After PLL lock the controller waits 100 µs and then sends PRECHARGE ALL, two REFRESH and the mode register write (CL 3, burst length 1). A channel reset with the clock still locked skips the wait, so the channel is initialized again 32 cycles after its reset ends.

While a channel is down, the core side answers every request itself: a read gets beats + 1 beats with `mem_rd_err`, and a write has its beats taken and gets one response with `mem_wr_resp_err`. Requests that were open when the channel went down are answered the same way, in order. These answers wait only for the ones queued ahead of them.

The crossing is cleared only from the SDRAM side. On a core reset the controller sees the reset through a synchronizer, takes no new command and finishes its current burst. A write whose beats stopped coming is completed with all byte masks set, and the rest of a read is captured and thrown away with the FIFO. Then the FIFOs are cleared and reopened through a handshake with the core side, which holds requesters until that is done. The core side tags each command with a 2-bit generation, which changes every time the crossing reopens, and drops any response from another generation.

No port is ready while the logic behind it is in reset. A request presented in the first cycle after a core reset is held until the crossing has reopened, and in the testbench a window read made that way is answered 18 cycles after the reset ends.

## Sizes

| FIFO | Width | Depth | Reason |
|---|---|---|---|
| Command | 144 | 32 | a 16-beat write is 17 entries, so a second one can follow while the first goes out |
| Read data | 128 | 64 | two 16-beat reads in flight and one being released |
| Response | 15 | 16 | at most four bursts in the controller |
| Open requests | 13 | 32 | the intake waits when it is full, which the requesters' tag counts make rare |

## Testbench

`make -C tb/unit/sdram` runs the unit testbench (Verilator) against a model of the SDRAM that checks tRCD, tRP, tRAS, tRC, tWR, tRFC, tRRD, tMRD, the refresh interval, the power-up wait, the mode register value and the READ-to-WRITE turnaround. It also runs the dual-clock FIFO with LUT RAM and with block RAM side by side under random traffic and resets. `make -C tb/unit/sdram iologic PACKED=...` checks in a packed netlist of the whole design that every SDRAM pin is registered in its I/O cell. `make -C tb/unit/sdram timing` runs the out-of-context place and route, and `make -C tb/unit/sdram lint` the three front ends.
