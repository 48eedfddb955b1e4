# FIFO reset inputs

On seeds 5 and 6 of the release 1.0 route, the release of port 0's transmit crossing read-side reset reached its tx_clk synchronizer 8.721 and 8.122 ns after core_clk, over the one-period bound of 8 ns, and seeds 2 and 4 had 7.973 and 7.854 ns. The path was logic, not only wire. `gdg_async_fifo` fed `wr_rst | rd_rst` into the synchronizers on both of its sides, and the port drove `wr_rst` with `framer_rst`, which is itself the OR of four core flops (`core_rst`, `port_rst_core`, `landing_reset_due` and `tx_domain_reset`). Synthesis made that three LUTs from five flops in two clocks in front of `port0.tx_crossing.rd_reset`.

## Fix

The FIFO now has one synchronizer per reset input on each side (`wr_reset`, `wr_reset_at_rd`, `rd_reset`, `rd_reset_at_wr`), and each side's reset is the OR of its own two synchronizer outputs. Assertion is still asynchronous on both sides at once, and each side is released on the same clock edge as before, so the FIFO's behaviour is unchanged cycle for cycle. The OR has moved behind the synchronizers, so a reset input reaches the other side's synchronizer as a plain wire, and each caller must drive it from a flop.

Three callers drove a FIFO reset with logic, and each now registers it in core_clk, set at once by any source and released one cycle after them: `tx_crossing_rst` (from `framer_rst`) and `rx_crossing_rst` (from `port_side_rst | rx_hold`) in both Ethernet ports, and `reply_crossing_rst` (from `decoder_rst`) in the USB bridge. The framer, the receive buffer and the command decoder keep their own resets, so they are never in reset for less time than before. They come out a cycle before their crossing, and each transfers only on the crossing's valid or ready, which stays low until both sides of the crossing are out of reset. The USB host crossing (`usb_rst` and `usb_rst_at_core`) and the six SDRAM crossings (`crossing_clear` on one side, tied off on the other) already had a flop on each input and needed only the FIFO change. The tied-off inputs leave two synchronizers per SDRAM FIFO that synthesis removes.

## Structural check

`flow/check_fifo_resets.py` reads the netlist of `make synth` and follows the asynchronous reset of every reset synchronizer inside an asynchronous FIFO (one found beside a Gray pointer synchronizer) back through LUTs. It fails where logic sits between that reset and a source in another clock. It was run on the netlist of 0772a9e (synthesized from a copy of that commit) and on the netlist of this change.

```
before:  port0.tx_crossing.rd_reset  tx_clk  3 cells  core_rst (core_clk), port0.port_rst_core (core_clk), ... port0.tx_rst (tx_clk)  FAIL
         24 reset synchronizers in 12 FIFOs, 12 failures
after:   port0.tx_crossing.wr_reset_at_rd  tx_clk  flop  port0.tx_crossing_rst (core_clk)  ok
         36 reset synchronizers in 12 FIFOs, 0 failures
```

| Crossing | Before | After |
|---|---|---|
| Transmit, ports 0 and 1 | 3 LUTs from 4 core flops and `tx_rst`, into both sides | one flop each way (`tx_crossing_rst`, `tx_rst`) |
| Receive, ports 0 and 1 | 2 LUTs from 4 core flops and `rx_mac_rst`, into both sides | one flop each way (`rx_crossing_rst`, `rx_mac_rst`) |
| USB reply | 2 LUTs from `core_rst`, `usb_rst_at_core` and `usb_rst` | one flop each way (`reply_crossing_rst`, `usb_rst`) |
| USB host | 1 LUT from `usb_rst_at_core` and `usb_rst` | one flop each way |
| SDRAM command, read data and responses, both channels | one flop (`crossing_clear`) | one flop, tied-off synchronizers removed |
| Whole design | 43,503 flip-flops, 53,062 LUT4 | 43,526 flip-flops, 53,050 LUT4 |

The check's self-test (`flow/check_fifo_resets.py --selftest`) synthesizes the crossing test case twice. It passes the clean case and fails the case with `PLANT_RESET_LOGIC` set, where `core_rst | count[7]` drives the FIFO's write reset, on `port0.tx_crossing.wr_reset_at_rd`.

## Tests

Every stage of `flow/ci.sh` passed with this change, run in its lanes with three jobs and not side by side: the 44 top-level CI cases (with the reset checker bound to every crossing, and the reset-alone and domain reset cases among them), the five replay captures, lint, the model tests, every unit testbench (the dual-clock FIFO's 10 checks, the Ethernet port's 69, 82 and 22), synthesis with packing and the pin checks, the 44 sign-off self-tests (the routed crossing case now has 27 bits in 8 synchronizers, with no failure) and the 4 planted faults. `make xcheck` saw no unknown control output in 2,500 samples.

## Not checked

No route has been run with this change, so the routed delay of the new paths is not known. The launch flop now has only the two synchronizers of its FIFO as loads, but the placer may still put it far from the tx_clk side. Reset synchronizers outside the FIFOs still take an OR of resets from core flops, as the specification's rule for reset synchronizer inputs allows: `tx_reset`, `rx_status_reset` and `rx_mac_reset` in each port, and the SDRAM and USB synchronizers of `gdg_reset_control`. The check lists them without judging them.
