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

## Acknowledgements against the window

The transport lets a sender have 15 WRITE frames unacknowledged. A 1,024-byte frame takes 1,074 bytes of line with preamble and gap (8.592 us), so the ACK that covers frame n must be back before frame n + 15 would start, 14 frames and a gap after frame n ends: 14 x 8.592 + 0.096 = 120.38 us. Only a larger delay could limit the rate. `expect_ack_window` now measures the delay for every WRITE frame from the end of the frame on the wire to the moment its sender takes the first ACK that covers it. For the frames the peer sends, the sender is the peer model and the moment is the end of our ACK frame at its pins. For the parity frames we send, it is the cycle in which our transport takes the peer's ACK, so our receive path is included. The check fails if the largest delay of any direction exceeds the window's time.

The peer model now also keeps to the window. It sends a WRITE only while fewer than 15 are open, and counts how often it had to wait. It never waited in these runs, and the figures of the rate checks did not change with it.

These are the largest delays on the seed of each case, with the working tree on top of dccf3f4:

| Case | Port | Frames | Count | Largest delay | Window |
|---|---|---|---|---|---|
| land_encode_32_4 | 0 | received | 1,024 | 5.86 us | 120.38 us |
| land_encode_32_4 | 1 | received | 1,024 | 14.17 us | 120.38 us |
| land_encode_32_4 | 1 | sent (parity) | 328 | 9.30 us | 120.38 us |
| land_host_encode_32_4 | 0 | received | 1,024 | 13.99 us | 120.38 us |
| land_host_encode_32_4 | 1 | received | 1,024 | 13.88 us | 120.38 us |

Port 0 sends nothing in these two cases and host_encode_32_4 has no frames, so those directions were not measured here. The CI case land_encode_short measures port 0 sending (largest 8.40 us) and both ports receiving (14.71 us and 5.50 us). The largest delay is about 14 us, the figure that the specification's buffer table estimates (landing, one largest frame ahead of the ACK at the sender, the ACK itself). That is under an eighth of the window, so about two frames are open at line rate and the window never limits the rate. The delay is longest on a port whose ACK has to wait behind one of our own 1,074-byte frames, which is why port 1 of land_encode_32_4 (which sends parity) and both ports of land_host_encode_32_4 (whose landing waits behind the engines' bursts) reach 14 us while port 0 of land_encode_32_4 stays under 6 us.

The check was seen to fail with the window's time set too small:

```
build/tb/.../tb_top +case=tests/cases/land_encode_short.case +ack_window_ns=10000
ack: port 0, frames received: 192 of up to 1024 bytes, largest delay 14.71 us (frame 75, ACK at 1677.7 us), window 10.00 us
FAIL port 0, frames received: every ACK within the window (14.71 us against 10.00 us)
441 passed, 1 failed
```

## Three seeds

`make -C tb/top full-seeds JOBS=3` runs the three rate cases on their own seeds (17, 19 and 19) and on seeds 2 and 3, with the RTL and testbench of the working tree on top of dccf3f4. All nine runs passed:

```
case                   seed  result                 landed p0  landed p1  engines      busy A/B   largest ACK delay (port, direction)  window
land_encode_32_4       17    2129 passed, 0 failed  100.00 %   100.00 %                           14.17 us (1, received)               120.38 us
land_encode_32_4       2     2129 passed, 0 failed  100.00 %   100.00 %                           14.17 us (1, received)               120.38 us
land_encode_32_4       3     2129 passed, 0 failed  100.00 %   100.00 %                           14.20 us (1, received)               120.38 us
land_host_encode_32_4  19    2175 passed, 0 failed  100.06 %   100.05 %   696.31 MB/s  88.0/87.8  13.99 us (0, received)               120.38 us
land_host_encode_32_4  2     2175 passed, 0 failed  100.09 %   100.09 %   695.03 MB/s  87.8/87.7  14.11 us (1, received)               120.38 us
land_host_encode_32_4  3     2175 passed, 0 failed  100.10 %   100.10 %   696.00 MB/s  87.8/87.9  14.57 us (0, received)               120.38 us
host_encode_32_4       19    106 passed, 0 failed                         939.76 MB/s  88.5/88.4
host_encode_32_4       2     106 passed, 0 failed                         939.72 MB/s  88.5/88.5
host_encode_32_4       3     106 passed, 0 failed                         942.25 MB/s  88.8/88.7
9 runs passed, 0 failed
```

Landed against wire stays within 0.1 % of the wire on every seed, the engines' rate varies by 0.3 % alone and by 0.2 % with both ports landing, and the largest ACK delay by under 1 us. The busy shares are over the time the engines ran. The parity frames that port 1 sends in land_encode_32_4 were acknowledged within 9.30, 9.30 and 9.28 us on the three seeds. The seed changes what the testbench draws at random, such as the data and the list shapes. The drift profiles of the receive clocks are set in the cases and are the same on every seed.

## Not checked

Each direction's delay is taken against a window of back-to-back 1,024-byte frames. Smaller frames would shorten the window's time, and the rate cases have none. Port 0 sending was measured only in the CI case, with about 120 frames. The engines' rate is taken from the first POST to the last completion, so it includes the USB time of the posts. The busy share counts data beats only, so it does not show how the rest of the cycles split between row changes, refresh and idle. These are runs of the RTL in Verilator, not of the netlist.
