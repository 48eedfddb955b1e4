# Netlist simulation

The top-level testbench of tb/top also runs on the synthesized netlist. We take the JSON that `make synth` writes, turn it into a flat Verilog netlist with Yosys (write_netlist.tcl) and build tb_top on it with Verilator, with `GDG_NETLIST` defined. Nothing else in the testbench changes, so the models of the SDRAMs, PHYs, peers and FT232H, the C++ reference model and the scoreboard are the ones of the RTL runs. The netlist is written to the build folder and never committed.

## Cells

The flip-flops, LUTs, carry chains, distributed RAM and I/O registers are simulated with the Yosys ECP5 library, which ecp5_library.sv includes by path from `yosys-config --datdir`. The library leaves the cells below as black boxes, so ecp5_models.sv models them. Each model stops the run at time 0 on a parameter value it does not model.

| Cell | In the netlist | Model |
|---|---|---|
| DP16KD | 137 x36 write and read, 2 x18 and 20 x9 read-before-write | Array of 1,024 18-bit words with one-edge read latency, byte enables on the low address pins, clock enables and resets. Only the x9, x18 and x36 widths, NORMAL and READBEFOREWRITE, NOREG and chip select decode 0b000 are modelled. |
| EHXPLLL | 2 | Clocks generated from time, as the io_sim PLL models do. Frequency and phase follow the instance's dividers and phase settings on a nominal 25 MHz reference. Lock comes at 3.0 us (PLL A) and 3.5 us (PLL B), the io_sim times. |
| ODDRX1F, IDDRX1F | 14, 10 | The behaviour of the io_sim RGMII and SDRAM clock cells |
| DELAYG | 10 | No delay, as in io_sim |
| DCCA | 4 | Clock and enable ANDed |
| TRELLIS_IO (BIDIR) | 64 | gdg_trellis_io, because the library's model compares T with z and Verilator refuses it as a tristate at a top-level port. The netlist writer renames the cells. |
| `$_TBUF_` | 10 | Tristate buffer at the MDIO and USB data pins |

The DP16KD behaviour is the one that Yosys assumes when it maps memories onto the block (lattice/brams_16kd.txt and brams_map_16kd.v in its data directory): a x36 word is two 18-bit words with the lower one on the A pins, NORMAL write mode holds the output during a write, and READBEFOREWRITE returns the old word. We did not find the Lattice memory usage guide in the reference material we could reach, so the model was not checked against it. A read and a write of one address on the two ports in the same edge returns the old word, where the device gives no defined result. `make -C tb/netlist cells` checks the model against plain arrays in the three configurations of the netlist and in x18 NORMAL, and checks that it fails with late reads and refuses an output register.

Because every clock comes from time, the netlist run checks no PLL setting beyond frequency and phase: not the VCO range, the feedback path, the lock behaviour or the jitter. Nor does it check any delay. The DELAYG value, the RGMII receive setup and hold, and the SDRAM pin timing are left to the interface budgets and the routed timing report.

## What the netlist build leaves out

A flat netlist has none of the design's hierarchy, so the testbench steps and checkers that watch or force signals inside it are compiled out under `GDG_NETLIST`:

- the handshake checks around resets at every crossing and at the subsystem boundary, and the crossing high-water marks;
- the steps `stall_channel`, `stall_landing`, `reset_after_read`, `capture_overflow` and those that wait for an internal state (`wait_tx_queued`, held messages, transfers in the first cycle after a reset). Each fails the case if it is used.

The completion-queue timing check (DR-3) stays. The netlist has no `cpl_count` net, so the testbench counts records from the queue's own write and remove strobes, which the netlist writer requires to exist under their RTL names.

## Running

`make netlist` at the top runs the whole target on build/synth/gudgeon_top.json: the cell self-test, the smoke case, the planted fault and the replay of a netlist capture on the RTL. The pieces are targets here, with `JSON` and `OUT` to choose the input and the build folder.

| Target | What it does |
|---|---|
| `netlist` | writes `$(OUT)/gudgeon_top_netlist.v` |
| `build` | builds tb_top on the netlist in `$(OUT)/tb` |
| `smoke` | runs tests/cases/netlist_smoke.case through tb/top/run_case.sh, with the pass rule of the RTL cases |
| `planted` | runs the same case with every block RAM read one edge late (`+plant_ram_latency`) and passes only if the case fails on its checks |
| `run` | runs any case file, `CASE=FILE` with an absolute path, with further plusargs in `PLUSARGS` |
| `cells` | the cell model self-test |
| `replay` | takes the capture of tests/cases/replay/netlist.case (a recovery of four strips of an 8 + 4 stripe) from the netlist through the host program, into `$(OUT)/capture/netlist`, and replays it on the subsystem RTL with the bench of tb/replay, which must pass cycle for cycle |

A trace capture from the netlist is taken like one from the RTL, for example:

```
make -C tb/netlist run CASE=$PWD/tests/cases/MY_CAPTURE.case \
  PLUSARGS="+capture_root=$PWD/build/netlist/captures +host_program=PATH_TO_HOST_PROGRAM"
```

The host program is told `netlist=1` for the capture's info file. A case needs no change to run on the netlist unless it uses one of the steps above.

The build of tb_top on the netlist compiles its C++ at -O0 (`OPT_FAST` and `OPT_SLOW`) to keep the build short. The one build we started at the default optimisation was stopped before it finished. Build and run times are in runs/netlist-smoke.md. They are too long for CI, so `make netlist` is in the full set of runs outside it.
