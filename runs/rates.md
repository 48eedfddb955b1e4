# Landing and engine rates at full length

Both ports must land remote writes at line rate while the engines encode all of it as 32 + 4 and forward the parity, and the speed bridges must throttle the engines without loss. We measured this in the top-level testbench with three full-length cases, all with the RTL of commit ac48416 and the testbench of the working tree on top of it:

```
tb/top/run_case.sh tests/cases/land_encode_32_4.case tests/cases/land_host_encode_32_4.case \
  tests/cases/host_encode_32_4.case
```

land_encode_32_4 lands 32 strips per round on both ports (1 MB per port), encodes each round 32 + 4 once it has landed and sends the parity to peer 1, with both receive clocks drifting at the 190 ppm limit. land_host_encode_32_4 lands 1 MB on each port while eight 32 + 4 encodes run from host memory to host memory, which keeps all four engines busy and the channels full. host_encode_32_4 runs the same eight encodes with no landing, which gives the engines' own rate on these channels. All three passed (2,124, 2,171 and 106 checks), and the rate checks described in tb/top/README.md ("Rates") held.

## Landing against the wire

The steady part of each port is the middle three quarters of its frames in the order the peer sent them, frames 128 to 895 of 1,024 here. The landed rate must be within 2 % of the payload rate on the wire over those frames, with no frame sent twice and no change in PORT_RX_DROPPED.

| Case | Port | Wire | Landed | Landed / wire | Sent twice | Dropped |
|---|---|---|---|---|---|---|
| land_encode_32_4 | 0 | 119.18 MB/s | 119.18 MB/s | 100.00 % | 0 | 0 |
| land_encode_32_4 | 1 | 116.63 MB/s | 116.63 MB/s | 100.00 % | 0 | 0 |
| land_host_encode_32_4 | 0 | 119.18 MB/s | 119.26 MB/s | 100.06 % | 0 | 0 |
| land_host_encode_32_4 | 1 | 119.18 MB/s | 119.24 MB/s | 100.05 % | 0 | 0 |

Port 0 gets 119.18 MB/s of payload on the wire, the line rate of 1,024-byte frames (125 x 1024 / 1074). In land_encode_32_4 the wire of port 1 carries less, because peer 1 also acknowledges the parity we send it, about 29 ACK frames per millisecond on the same receive line. The landing keeps up with whatever the wire delivers. Over the whole run, from the first frame queued to the last round landed, the old figure of the case is 234.0 MB/s for both ports, which includes the ramp at the start and the drain at the end.

## Channels and engines

The busy share counts SDRAM cycles with a data beat at the pins, from the SDRAM models' counters.

| Case | Window | Channel A | Channel B |
|---|---|---|---|
| land_encode_32_4 | steady part of the landing, 2,120 to 8,854 us | 44.2 % | 43.8 % |
| land_host_encode_32_4 | while the encodes ran, 1,009 to 7,790 us | 87.9 % | 87.8 % |
| land_host_encode_32_4 | steady part of the landing, 2,125 to 8,712 us | 78.9 % | 78.9 % |
| host_encode_32_4 | while the encodes ran, 1,009 to 6,026 us | 88.6 % | 88.5 % |

Eight 32 + 4 encodes read and write 4,718,592 bytes of host memory. Alone they took 5,016 us (940.6 MB/s), and with both ports landing 6,781 us (695.9 MB/s). The difference, 245 MB/s, is about the 238.4 MB/s that the two ports land, and the channels stayed at the same busy share of about 88 %, close to the 87.4 % that the specification derives for bursts that all miss their row. So the engines were throttled by the channels, the landing took its full share first, and no frame was lost or sent again.

## Buffer and crossing fills

High-water marks over the whole of each run, read through hierarchical names in the testbench.

| Buffer | Depth | land_encode_32_4 | land_host_encode_32_4 | host_encode_32_4 |
|---|---|---|---|---|
| Receive ring, port 0 | 512 beats | 89 | 148 | 0 |
| Receive ring, port 1 | 512 beats | 88 | 150 | 0 |
| Receive crossing, each port | 16 | 3 | 3 | 3 |
| Transmit crossing, port 0 | 16 | 7 | 7 | 7 |
| Transmit crossing, port 1 | 16 | 16 | 7 | 7 |
| Command crossing, each channel | 32 | 21 | 32 | 32 |
| Read data crossing, each channel | 64 | 19 | 19 | 19 |
| Write response crossings | 16 | 1 | 2 | 2 |
| Host bytes crossing | 16 | 16 | 16 | 16 |
| Reply bytes crossing | 16 | 4 | 4 | 4 |

The receive rings never held more than 150 of their 512 beats, under a third, even with the channels saturated. The command crossings filled in both memory-bound runs, which is where the back-pressure on the engines starts. The transmit crossing of port 1 filled while parity went to peer 1, as it should, because the transmit MAC starts a frame only when its crossing holds all of it or is full. The host bytes crossing fills during every descriptor POST, where the FT232H sends faster than the bridge takes the bytes. A crossing's fill is its write side's own count, which lags the reader by the pointer synchronization, so it can overstate a fill by a few words.

## Check on a bad input

A case kept outside the repository, run on the same RTL, landed 256 frames on each port and held the landing of port 0 (`stall_landing`) for 50 us just before the last frame of the steady part. No frame was lost, so only the rate check could see it, and it failed:

```
rate: port 0 frames 32 to 223 of 256, 195584 bytes, wire 119.18 MB/s, landed 116.36 MB/s (97.64 %), 0 sent twice
FAIL port 0 lands 116.36 MB/s, within 2.0 % of 119.18 MB/s on the wire
```

With the hold at 200 us instead, the ring overflowed, 24 frames were sent twice and PORT_RX_DROPPED rose from 0 to 17, and the retry and drop checks failed. With a 40 us hold earlier in the run, the landing caught up and the case passed, since the ring absorbs that.

## Again on 73d95dd

The SDRAM crossings were changed after these runs (a head register in the command FIFO, registered writes in the read FIFO, a registered output word in the arbiter's subsystem input), so all 42 cases of `make -C tb/top full` were run again on the RTL of 73d95dd. All passed, and the rates moved by less than 0.1 %:

| Figure | ac48416 | 73d95dd |
|---|---|---|
| host_encode_32_4, engines alone | 940.6 MB/s | 939.76 MB/s |
| land_host_encode_32_4, engines while both ports land | 695.9 MB/s | 696.31 MB/s |
| land_host_encode_32_4, ports 0 and 1 landed against the wire | | 100.06 %, 100.05 % |
| land_encode_32_4, ports 0 and 1 landed against the wire | | 100.00 %, 100.00 % |
| Channel busy share while the engines ran (host_encode_32_4) | about 88 % | 88.5 %, 88.4 % |

```
rate: engines read and wrote 4718592 bytes of host memory in 5021.0 us (939.76 MB/s)
rate: engines read and wrote 4718592 bytes of host memory in 6776.5 us (696.31 MB/s)
rate: port 0 frames 128 to 895 of 1024, 785408 bytes, wire 119.18 MB/s, landed 119.26 MB/s (100.06 %), 0 sent twice
```

## Not checked

The peer model sends its WRITE frames back to back without the 15-frame window of the transport, so a landing that acknowledges late shows as dropped frames here rather than as a peer that waits. Each case ran on one seed. The engines' rate is taken from the first POST to the last completion, so it includes the USB time of the posts. The busy share counts data beats only, so it does not show how the rest of the cycles split between row changes, refresh and idle. These are runs of the RTL in Verilator, not of the netlist.
