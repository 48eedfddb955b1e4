# Line coverage of the RTL by the top-level testbench

We build the top-level testbench a second time with Verilator `--coverage-line`, in build/coverage/CONFIG (the same configuration name as the plain build), so that it never disturbs the CI build. Every case of the CI set (`ci 1` in tests/cases) runs `JOBS` at a time and writes its own data file. `verilator_coverage` merges them and exports the merged data as an lcov info file, and `tb/top/coverage_summary.py` counts the lines of every file under rtl/ that the simulation compiles. The testbench, its reset checker, the SDRAM, PHY, peer and FT232H models and the C++ reference model are left out. The per-unit and per-file tables are printed, and summary.txt in the build folder also lists the uncovered line numbers of each file. The target fails when a case fails or leaves no data file, when a step fails, or when the total is under `COVERAGE_MIN` (90 % by default). With `COVERAGE_RATE=1` the rate case land_encode_32_4 runs after the CI set.

Verilator places a line point on every block and branch of procedural code, so continuous assignments and pure structure are not counted. A line counts once per file and is covered when any instance reaches it. Files that are only instances and assignments (`gdg_engine.sv`, `gdg_sdram_channel.sv`, `gdg_usb_bridge.sv`) therefore have no lines. The ECP5 I/O modules and rtl/wrap/fpga are not compiled for simulation and are not in the figures.

The figures are from the RTL of commit ac48416 with the testbench of the working tree on top of it, which adds the cases for each domain reset alone and for a lost receive clock. They were taken with

```
make -C tb/top coverage JOBS=3 COVERAGE_RATE=1
```

The run took 5 minutes 42 seconds, the instrumented build included. All 39 CI cases and the rate case passed.

## Result

The total is 97.3 % (2,889 of 2,970 lines).

| Unit | Lines | Covered | % |
|---|---|---|---|
| Engine (rtl/engine) | 681 | 675 | 99.1 |
| Subsystem (rtl/subsys) | 481 | 467 | 97.1 |
| SDRAM (rtl/proto/sdram) | 475 | 466 | 98.1 |
| Ethernet (rtl/proto/eth) | 760 | 740 | 97.4 |
| USB (rtl/proto/usb) | 185 | 182 | 98.4 |
| Registers (rtl/proto/regs) | 150 | 133 | 88.7 |
| Trace (rtl/proto/trace) | 97 | 89 | 91.8 |
| Top (rtl/top) | 36 | 32 | 88.9 |
| Common and wrappers (rtl/common, rtl/wrap) | 105 | 105 | 100.0 |
| Total | 2,970 | 2,889 | 97.3 |

| Run | RTL | Cases | Covered | % |
|---|---|---|---|---|
| Before the reset cases | a3cd34d | 25 CI cases and the rate case | 2,771 of 2,855 | 97.1 |
| With the reset cases | ac48416 | 39 CI cases and the rate case | 2,889 of 2,970 | 97.3 |
| Changed SDRAM crossings | 73d95dd | 39 CI cases | 2,912 of 2,992 | 97.3 |

On 73d95dd (`make -C tb/top coverage` with the default `JOBS` and without the rate case, run on the tree at bc83ae1, whose RTL is the same) the asynchronous FIFO's block RAM mode and the arbiter's subsystem input added 22 counted lines, every one of them reached, and one more line of the engine is reached, so the largest gaps below are unchanged. The tables below are those of ac48416.

The RTL grew by 115 counted lines between the two commits (hub skid buffers, the SDRAM pipeline, the port domain resets), and the uncovered lines went from 84 to 81. The transmit MAC gained the lines that end a frame in its data state when a core reset flushes it, which reset_alone_core reaches and domain_resets does not (checked on the two cases' own data files).

## Largest gaps

| File | Lines | Uncovered | % |
|---|---|---|---|
| rtl/proto/regs/gdg_regs.sv | 150 | 17 | 88.7 |
| rtl/subsys/gdg_completion_unit.sv | 135 | 12 | 91.1 |
| rtl/proto/eth/gdg_eth_tx_mac.sv | 103 | 8 | 92.2 |
| rtl/proto/trace/gdg_trace.sv | 97 | 8 | 91.8 |
| rtl/proto/eth/gdg_eth_rx_mac.sv | 83 | 6 | 92.8 |
| rtl/proto/sdram/gdg_sdram_ctrl.sv | 248 | 5 | 98.0 |
| rtl/proto/sdram/gdg_sdram_bridge.sv | 129 | 3 | 97.7 |

Eleven of the 17 lines in `gdg_regs.sv` are the arms of `port_read`, and four in `gdg_completion_unit.sv` are the arms of `confirmation_status`. Both functions are called in the CI cases. Verilator loses the count of a case arm that ends in `return`, which we confirmed on a small module in which both such arms ran and were reported as never reached. The remaining register lines are real. REQ_FREE is never read, no case reads an unmapped address or writes an unmapped port offset, and the state machine default is never taken.

The other eight lines in the completion unit are the consistency reports compiled with `GDG_ASSERT`, and they must stay unreached. In `gdg_eth_tx_mac.sv` the missed lines end a frame that is in its preamble or pad when the core is reset, and the state machine default. No case times a core reset into those few cycles of a frame.

The trace gap is the clear bit of TRACE_CONTROL, which no case writes. The receive MAC misses its error paths: a full receive FIFO, a preamble cut short, a frame over the maximum length and a frame that starts without a preamble. The peer model sends only well-formed frames with at most a bad FCS, so these need a PHY model that can send malformed frames. The SDRAM controller misses the masked remainder of a write burst cut by a core reset and its default.

The one- and two-line gaps elsewhere are mostly state machine defaults. The others are the SYNC resend of the transport after 20 us (every SYNC in the cases is answered sooner), the saturation of the rejected-descriptor counter, an unknown USB command byte, and the initial block that starts `tx_clk_90` and `sdram_clk_pin` after a delay in the PLL models. That block runs in every case, because both clocks toggle, so this is also a counting limit of Verilator, apparently for a block that begins with a delay.

## Checks of the target

The threshold was checked once at an unreachable minimum on the merged data of this run, by calling the summary script as the target does, and it failed with the same figures:

```
$ python3 coverage_summary.py --root . --min 101 --sources ... merged.info
line coverage of rtl/: 2889/2970 = 97.3% (minimum 101%)
coverage: line coverage 97.3% is under the minimum of 101%
```

Earlier, with the target itself, `make -C tb/top coverage COVERAGE_MIN=101` failed the same way, and a case file with an unknown step failed in `run_case.sh --coverage` with `0 passed, 1 failed` and wrote no data file. The summary script stops with an error on a missing info file, on an unknown or unparsable record and on a file list that holds no rtl/ source.

## Not checked

Coverage is not part of CI. Only line coverage is measured, not toggle, branch or expression coverage. A line that one engine or port reaches is counted as covered for all of them, so an idle instance does not show. The synthesized netlist and the ECP5 I/O modules are not covered by these figures.
