# gudgeon-ec

Pre-silicon prototype of an RDMA NIC's erasure-coding subsystem on an LFE5U-85F-8 in the CABGA381 package. Four GF(2^8) engines encode and recover 16 KB strips through scatter lists (up to 32 sources and 4 outputs per request). Around them sit two SDR SDRAM channels that stand in for host memory, two gigabit RGMII ports with our own remote-write transport, an FT232H USB FIFO bridge for the register bus and request posting, and a trace unit at the subsystem boundary.

The subsystem (`ec_subsystem`, in rtl/subsys and rtl/engine) is written as silicon RTL. Its memories and clock gates are instances of the wrappers in rtl/wrap, with a behavioral silicon model in rtl/wrap/behav and the prototype version in rtl/wrap/fpga. The prototype parts around it (rtl/proto, rtl/top) hold the clock crossings, I/O cells and PLLs. The bit-exact reference model is in model/, the Murphi models in formal/murphi, the testbenches in tb/ and their inputs in tests/cases.

The design is described in doc/specification.rst, its ports, registers and host commands in doc/interface.rst, and the review of the plan in doc/design_review.rst. Run records are in runs/.

## Build and test

The machine needs Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog 13 and the Trellis database. `.ci/run` installs the Debian packages it needs (make, g++, python3) and runs the test command:

```
make test
```

That runs Verilator lint of the prototype and of the silicon subsystem, the reference model's unit tests, every unit testbench under tb/unit, the top-level testbench's CI cases (with the reset checker on every crossing), two trace captures through the host program with their replay on the subsystem alone and the replay's failing cases, Yosys synthesis of the whole design, nextpnr packing with the pin check and the I/O register check of every SDRAM pin, the pin-plan, pin-table and clock-constraint checks, the sign-off checks against small routed designs with planted hold and crossing faults, and the planted-fault runs of flow/mutations.tsv. From an empty build folder and an empty HOME, on a fresh clone of commit ce14b2a, it took 16 minutes 43 seconds on this machine, with no other run beside it.

Longer runs are outside CI:

| Command | What it runs |
|---|---|
| `make pnr` | place and route of the whole design on the committed seed (flow/seed), then the timing and hold check, the per-bit crossing check, the placement picture and the bitstream |
| `make pnr-seeds` | the same on the committed seed and the three seeds of flow/extra_seeds, side by side, and their table (flow/seed_report.py) |
| `make replay` | every erasure pattern of up to four strips of an 8 + 4 stripe, the two encodes and a capture with landing, each captured through the host program in the whole prototype and replayed on `ec_subsystem` alone (`JOBS` at a time) |
| `make netlist` | the smoke case on the synthesized netlist, and the same case failing on late block RAM reads |
| `make model` | the Murphi models of the request lifecycle, the transport and the completion pipeline, and their planted bugs; needs the Debian package rumur |
| `make -C tb/top full` | every top-level case, including the rate runs |
| `make -C tb/top xcheck` | the four-state run of the whole top level in Icarus |
| `make -C tb/top coverage` | line coverage of the RTL over the CI cases, failing under COVERAGE_MIN (90 by default) |

The board's host program for the trace is in host/ (README there), and the replay in tb/replay. Build output goes to build/, which is never committed.

## Status

Each row names its run record and the commit of the RTL it ran on. The place and route figures are from run t8 on 0c08dcd, the current RTL (runs/pnr-closure.md). The simulation figures are from 73d95dd; defebb5 adds clock buffers that are pass-through assignments in simulation, and 0c08dcd sets one SDRAM controller flag a cycle later. CI passes every CI case on 0c08dcd.

| Target | State |
|---|---|
| Reference model and its unit tests | met: 4,808 checks, including every erasure pattern of up to four strips in an 8 + 4 stripe |
| Model check of the lifecycle, transport and completion pipeline | met: three models pass with liveness, and 15 planted bugs are caught (runs/model-check.md) |
| Unit testbenches | met: all pass (engine, gather and scatter, subsystem, SDRAM, Ethernet, USB, registers and trace) |
| Top-level testbench at full strip size | met: 39 of 39 CI cases pass, with the reset checker on every crossing and boundary port (tests/cases; `make sim`), and 42 of 42 cases of the full set on 73d95dd (runs/rates.md) |
| Each domain reset alone, with a transfer in the first cycle after it | met: core, each SDRAM channel, each port, each port's transmit and receive domain and USB, and each port's receive clock lost and restored, all in mid-traffic (reset_alone_*, clock_loss_*) |
| Both ports at line rate while encoding 32 + 4 and forwarding parity | met: on 73d95dd ports 0 and 1 land 100.06 % and 100.05 % of the payload on their wires over the steady part, with nothing sent twice (runs/rates.md) |
| Speed bridges throttle the engines without loss | met: on 73d95dd eight 32 + 4 host encodes run at 939.76 MB/s alone and 696.31 MB/s while both ports land, channels 88.5 % and 88.4 % busy, no frame lost (runs/rates.md) |
| Trace replay comparison of every erasure pattern (DR-7) | met: on 73d95dd 796 of 796 captures (793 patterns on split lists, two encodes, one with landing) replay cycle for cycle and byte for byte, largest trace 4,026 of 8,192 entries; a one-cycle shift and one more cycle of memory read latency are reported as mismatches (runs/replay.md, runs/trace-capture.md) |
| Trace depth for a whole 8 + 4 request with a quarter in reserve | met: 3,862 entries to host memory and 3,006 to a peer on 73d95dd (trace_depth_host, trace_depth_peer), under 6,144 |
| Smoke test on the synthesized netlist | met: netlist_smoke passes on the netlist of 73d95dd (64 checks, completions at the same times as the RTL run), and fails with block RAM reads one clock late (runs/netlist-smoke.md; `make netlist`, about 20 minutes after synthesis, outside CI). A capture from the netlist simulation of d9a6941 replays exactly on the RTL (runs/replay.md) |
| No unknown control output after reset (Icarus, four-state) | met for 100 us after reset, 2,500 samples (`make -C tb/top xcheck`, RTL of 73d95dd) |
| Line coverage of the RTL by the top-level testbench | met: 97.3 %, 2,912 of 2,992 lines (runs/coverage.md, RTL of 73d95dd) |
| Every unit alone with a third of margin | met: runs/unit-ooc.md |
| Place and route on four seeds, every clock met on the committed seed and one other | met: all four seeds of t8 (0c08dcd) routed, and each meets every clock with hold, every net routed and every crossing bit bounded, the committed seed 1 after 8,862 s of routing (runs/pnr-closure.md, runs/pnr-closure-t8-placement.png). On t7 (defebb5) the committed seed missed sdram_clk by 74 ps on the enable that 0c08dcd changed |
| Every net routed, every global buffer on a network | met on all four seeds of t8 (flow/check_routing.py). Every route before defebb5 left the four engine enables unrouted (DR-22) |
| core_clk at 50 MHz after routing | met on all four seeds of t8: 56.06 to 60.37 MHz, 56.32 MHz on the committed seed |
| sdram_clk at 133.33 MHz after routing | met on all four seeds of t8: 142.69 MHz (+0.492 ns) on the committed seed, 148.99 to 154.34 MHz on the others |
| Ethernet and USB clocks after routing | met on all four seeds of t8: tx_clk 167.08 to 174.89, eth0_rxc 142.71 to 185.46, eth1_rxc 164.04 to 186.50, usb_clk 176.46 to 210.26 MHz |
| Pins, banks and I/O standards | met: 165 pins, each bus in a bank of its own voltage, every SDRAM pin registered in its I/O cell |
| Hold | met on all four seeds of t8: nextpnr 0.11.1 computes hold on ECP5 and reports none; a planted violation shows how it prints one, and where it cannot be trusted (runs/hold-analysis.md) |
| Every crossing bounded per bit in the routed delays | met on all four seeds of t8: 2,065 crossing bits in 86 synchronizers and 12 FIFO memories, each flop to flop and within the bound the specification derives (flow/check_crossings.py, runs/hold-analysis.md) |
| SDRAM and RGMII interface budgets | written, with assumed board and SDRAM figures marked (runs/sdram-interface-budget.md, runs/rgmii-interface-budget.md); the thinnest slack is 0.27 ns on SDRAM write data setup across banks |

## Known issues

Every missed target, failing test and part not yet built is listed here with its reason.

| Item | State and reason |
|---|---|
| sdram_clk margin | 0.492 ns of 7.5 ns on the committed seed of t8 and 0.788 to 1.021 ns on the others. The worst path of seeds 1, 2 and 4 is the controller's compare of each bank's open row with the command FIFO head, which abc9 mapped as a chain of six LUTs. A compare in two registered steps would shorten it and has not been routed. On t7 seed 3 a placement alone cost 2.305 ns in channel A's sequencer enables, which meet on every seed of t8. |
| Global network order | The six clocks that reach only clock pins are buffered in `gudgeon_top` under names that sort first, because nextpnr 0.11.1 serves global buffers in reverse netlist order and otherwise left the four engine enables without a network and unrouted (DR-22). This depends on that version's order of service. `flow/check_routing.py` fails any route in which it goes wrong. |
| Routing time | router1 takes 3,914 to 8,862 s per seed on t8 (the committed seed the longest), run side by side with other place and route runs, and seeds that place with more wire take longer. Earlier runs on other RTL stalled on some seeds (runs/pnr-closure.md). |
| core_clk margin | 56.06 to 60.37 MHz on t8, at least 12 %. The worst path runs from a port's transmit buffer through `msg_ready` into the trace unit's probe compare, most of it routing. A registered probe vector would cut it. |
| Utilization | 65,503 logic cells (78 %) and 159 of 208 block RAMs on t8 against the requirements' estimate of 47,800 LUTs. The engines, gather and scatter, and the Ethernet ports are still over their estimates, for the reasons in the specification's resources section (byte rotators, the multiplier array and the SECDED codecs, carry cells and the transport's tables). The hub's edge buffers add about 2,750 LUT4 and 5,360 flops in the subsystem. |
| SDRAM interface budget | Its board and SDRAM figures are assumed, not taken from data sheets. The slack of command setup is 0.57 ns and of write data setup across banks 0.27 ns (DR-20), and both depend on those figures. |
| Trace confirmation queue | A link loss confirms every open message of the port in consecutive cycles. With more than four open and other response entries queued, the confirmation queue of the trace overflows and the capture is refused (seen with the replay's own port model, not yet with the Ethernet port). |
| Replay inputs | A capture taken with ECC_INJECT armed cannot be replayed, because the injection is not in the trace. One capture of the netlist simulation was replayed, by hand, and `make replay` takes its captures from the RTL only. |
| Netlist simulation | The PLLs, DELAYG and DCCA are models driven from time, and the DP16KD model follows Yosys's own mapping rules, as the Lattice memory guide was not at hand; the handshake checks inside the design are compiled out in the netlist build (tb/netlist/README.md). |
| Undriven nets in the netlist | read_slang makes no flip-flop for a variable assigned only in its reset branch, which left TX_ER undriven until f92d6fa. The synthesized JSON still has 97 other named nets with undefined bits, mostly unused register bits and state encodings, and only TX_ER was traced. flow/check_synth.py does not flag the pattern. |
| FT232H link of the host program | Compiled against libftdi1 but never run against a device, since no board exists; CI builds only the pipe link of the simulation. |
| Receive ring after a lost receive clock | The ring itself is cleared only by a port or core reset. A link loss drops the receive sequence state, so whole frames left in the ring are refused until the next SYNC (case link_loss_queued). |
| Per-strip checksum | Not built (next release). The completion record already has its words, which read as 0. |
| Reserved descriptor bits | Reserved bits of word 1 and of the length words widen the count or length beside them, so they fail as a bad list rather than a bad opcode, in the model and the RTL alike. |
| Rate cases | Each ran on one seed, and the peer model sends without the transport's 15-frame window (runs/rates.md). |
