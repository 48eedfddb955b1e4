# Top-level cases of the USB command timeout and of CORE_RESET behind unread replies

Rows DR-43 and DR-44 were covered by the bridge's unit bench only. We added three top-level cases, written from the interface document (USB commands, Inter-byte timeout, Where requests meet) and the specification (Resets, USB command timeout). The FT232H model gained a hold of TXE# (`hold_tx`, `release_tx`), which stands for a host that does not read. The new steps are in `tb/top/tb_usb_steps.svh`. The tree is commit c89d7b2 with these changes. Every run used the build folder of this tree, while other simulations and builds shared the machine (load average 9 to 31).

```
make -C tb/top build JOBS=10
tb/top/run_case.sh tests/cases/usb_cut_command.case tests/cases/usb_core_reset_replies.case tests/cases/usb_gap_under_timeout.case
tb/top/run_case.sh tests/cases/usb_reset_completion.case tests/cases/reset_alone_usb.case tests/cases/register_fields.case
make -C tb/top selftest JOBS=4
```

## Results

| Case | Set | Checks | Simulated | Wall time |
|---|---|---|---|---|
| usb_cut_command | CI | 66 passed | 4.1 ms | 31 to 42 s |
| usb_core_reset_replies | CI | 90 passed | 2.4 ms | 19 to 22 s |
| usb_gap_under_timeout | full | 84 passed | 17.4 ms | 135 to 163 s |
| usb_reset_completion | CI | 48 passed | | 11 to 12 s |
| reset_alone_usb | CI | 256 passed | | 22 to 25 s |
| register_fields | CI | 109 passed | | 14 to 18 s |

The scoreboard self-test passed with 124 checks. The wall times are the range over the runs made while the testbench was finished (four of the new cases, two or three of the others), with `JOBS=2` or `JOBS=3`. The 1 ms of link bring-up and 1 ms per cut command make up almost all of the two CI cases.

```
2010345000 usb: write cut after 3 bytes, next command sent 1000.500 us after the cut, CMD_DROPPED 0 to 1
3012571000 usb: read_burst cut after 2 bytes, next command sent 1000.500 us after the cut, CMD_DROPPED 1 to 2
4015348000 usb: write_burst cut after 14 bytes, next command sent 1000.500 us after the cut, CMD_DROPPED 2 to 3
2148391000 usb: core reset 0.424 us after the release of TXE#, 15 reply bytes at the host, 66 cycles
2274719000 usb: WR# low with a reply byte while TXE# was held
2274719000 usb: core reset 0.831 us after the release of TXE#, 33 reply bytes at the host, 66 cycles
7000812000 usb: write gaps at the pins from 998.777 to 998.777 us
17277817000 usb: post gaps at the pins from 249.923 to 249.923 us
```

The decoder may drop a command 999 to 1,000 us after its last byte, and the pins see the same gaps to within 0.1 us, so a gap of at most 998.9 us at the pins must never drop it. `usb_gapped` asked for 998.85 us and got 998.777 us at every one of its 16 gaps, in the address, count and data fields of a WRITE, a READ_BURST, a WRITE_BURST (also between two words) and a POST. The POST whose second 512-byte packet comes 250 us late is the specification's worst case for one host write. The cut commands were followed by a READ whose first byte was sent 1,000.5 us after the last byte of the cut one reached the pins.

In usb_core_reset_replies the first CORE_RESET waits behind 15 reply bytes with TXE# held for 40 us. Every reply byte had reached the host when the reset started, because the FIFO interface had not begun a write before the hold. The second one waits behind an 8-word READ_BURST with TXE# held after 10 bytes until a later step released it. There the bridge kept WR# low on the eleventh byte through the hold, and that byte went out first after the release. The link LED of port 0 stayed lit through the first hold and fell after the release.

## Bad RTL

Each fault was made in a copy of one RTL file under `build/plants/NAME/`, with the testbench built on the RTL list of the tree with that file replaced (`RTL=...`, a build folder of its own). rtl/ was not changed. Every case that covers the fault failed.

| Fault | File | Case | First failures |
|---|---|---|---|
| no timeout (`gap_expired` tied to 0) | gdg_usb_command.sv | usb_cut_command | READ of SCRATCH after the cut WRITE gets no reply, CMD_DROPPED from 0 to 0 |
| timeout of 1,001 ticks | gdg_usb_command.sv | usb_cut_command | READ after the cut READ_BURST gets no reply, 34 reply bytes to the cut WRITE_BURST |
| CMD_DROPPED never counts | gdg_usb_command.sv | usb_cut_command | CMD_DROPPED from 0 to 0 after each of the three cuts |
| CMD_DROPPED cleared by a core reset only | gdg_usb_command.sv | usb_cut_command | CMD_DROPPED 3 after the USB reset |
| timeout of 500 ticks | gdg_usb_command.sv | usb_gap_under_timeout | CMD_DROPPED 1 after the gapped WRITE, SCRATCH not written, READ_BURST reply wrong |
| timeout of 999 ticks | gdg_usb_command.sv | usb_gap_under_timeout | the same, from the first gapped WRITE on |
| CORE_RESET not waiting for the reply crossing | gdg_usb_command.sv | usb_core_reset_replies | none of the 15 bytes before the reset arrive, the reset starts 39 us before the release, the LED falls during the hold |
| CORE_RESET that never resets | gdg_usb_command.sv | usb_core_reset_replies | the 20 bytes after it never come, no core reset, time-out |
| pulse of 60 cycles instead of 64 | gdg_reset_control.sv | usb_core_reset_replies | core reset of 62 cycles, twice |

```
2605391000 FAIL 15 reply bytes before the CORE_RESET and 20 after it, in order (20 received, 21 wrong)
2605391000 FAIL core reset started after TXE# was released (-38.996 us from the release)
2605391000 FAIL 0 of the 15 reply bytes before the CORE_RESET at the host when the core reset started
2342698000 FAIL READ of SCRATCH 1000.500 us after a write cut after 3 bytes: 5 reply bytes right (5 wrong or missing)
2676018000 FAIL write cut after 3 bytes: CMD_DROPPED from 0 to 0, expected 1
7001278000 FAIL register 0x0018 is 0x00000001, expected 0x00000000 under 0xffffffff
```

The testbench's own checks were also run on bad inputs. With 90 % RXF# stalls the gaps at the pins came out 100.429 to 103.729 us against 100 us asked, and `usb_gapped` failed its gap check. A hold that waits for 100 reply bytes of a 38-byte batch never starts, and `usb_expect_reset_replies` failed on it. A wrong byte given to `usb_expect_bytes` failed it. These cases are in `build/plants/bad_inputs/` and are not in the tree.

The first seven faults were run on the testbench both before and after the raw-byte steps and the last message changes were added, with the same first failures, and the last two on the final testbench only. Each build took 12 to 15 minutes with seven or nine of them side by side.

## A command held back by a reply byte

The interface document says that the bytes of one host write are held back only by USB scheduling and the FT232H's receive buffer, at most 250 us. That is not so while the host does not read. The FIFO interface waits in its write state with WR# low for as long as TXE# is high, and reads nothing meanwhile. A command whose first bytes were read before the hold and whose other bytes reach the FT232H during it therefore waits in the FT232H, and the decoder drops it once the hold passes 1 ms, although the host paused for 100 us only. With a 500 us hold the same sequence passes. On a board this needs a host that leaves the FT232H's 1 KB transmit buffer full for over a millisecond while the second packet of a command is on its way, for example a POST sent behind a long READ_BURST by a program that reads only after its write returns.

```
# A WRITE sent in two pieces 100 us apart while the host does not read
ci 0
seed 439
timeout_us 8000
write 0008 11111111
# the FPGA holds the third reply byte of the READ while TXE# is high
usb_hold_tx 1500 2
usb_send 02 08 00 01 08 00
delay_us 100
usb_send 22 22 22 22
delay_us 1600
usb_expect_bytes A2 11 11 11 11
expect_register 0008 FFFFFFFF 22222222
expect_register 0018 FFFFFFFF 0
```

```
2718616000 FAIL register 0x0008 is 0x11111111, expected 0x22222222 under 0xffffffff
2719100000 FAIL register 0x0018 is 0x00000001, expected 0x00000000 under 0xffffffff
```

The case is tests/cases/usb_write_behind_held_reply.case, in the full set. It failed on the RTL of ca4d0fa as above. The FIFO interface now keeps a reply byte that TXE# refuses while RXF# is low and goes back to reading (DR-50), and the case passes, in 32 s, together with usb_cut_command, usb_core_reset_replies, usb_gap_under_timeout, usb_reset_completion, reset_alone_usb and register_fields (7 passed, 0 failed, `JOBS=7`).

## Not run

The new cases were not run on the synthesized netlist, and `usb_expect_reset_replies` fails there by design, because it times the reset from `dut.core_rst`. The whole CI set, the full set, coverage and `make xcheck` were not run. A cut POST is left to the unit bench. The host program was not run, so its bursts are modelled by the 250 us gap of the specification and not measured. The saturation of CMD_DROPPED at 65,535 is covered by the unit bench only, because it would take 65,535 ms here.
