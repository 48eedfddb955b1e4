# Trace replay

The replay bench (`replay_bench.cpp`) runs `ec_subsystem` alone under Verilator, on the behavioral memory and clock gate wrappers, and replays one capture folder on it cycle for cycle. The rules for rebuilding the inputs and for the comparison are in the Replay part of the Trace section of the specification. The folder format is read by `replay_capture.cpp`, which also writes it for the trace recorder.

The bench prints one line and exits with its verdict:

| Verdict | Exit | Meaning |
|---|---|---|
| `PASS` | 0 | every output handshake and byte matched, every request completed with the host's status, and the correction count is the host's ECC_CORRECTED |
| `MISMATCH` | 1 | the first differing cycle and signal, or an input that the subsystem makes impossible |
| `UNDECIDED` | 2 | the capture cannot be replayed (missing file, unparsed line, overflow, a request still open at the end) |

A `PASS` line also gives the cycles replayed, the trace entries, the read and write bursts, the messages, the bytes checked and the reads that overtook an older read of the other channel (`overtakes`).

## Trace recorder

`trace_recorder` puts the trace unit beside the subsystem, with channel and port models of its own, posts one request, acknowledges its completion and reads the trace out into a capture folder. Its options set the request (`--k`, `--m`, `--destination`, `--lost` for a recovery mask, `--split`), the channel latencies and stall shares (`--latency`, `--stall`) and one injected error (`--read-error`, `--write-error`, `--conf-error`, `--link-drop`). `recorder_pairs.txt` lists the recordings that CI replays. They exercise the bench on the subsystem alone and do not replace the captures of the whole prototype.

## Failing cases

`tests/cases/replay_bad/cases.txt` lists captures that the bench must refuse, each a good capture with one change: inputs shifted by one cycle, the bench built with `gdg_sram_1r1w_late.sv` (one more cycle of read latency than the silicon SRAM), one read beat flipped, a response entry for a tag that was never requested, two tags swapped, a wrong host status, and four captures that cannot be decided. Two more change the CI capture with port 0's cable pulled: its inputs shifted by one cycle, and a confirmation for a message id that was never sent. Three change the CI captures with ECC_INJECT armed: the injection entry removed from the single-bit and from the double-bit capture, and the double-bit one stamped one cycle early. `run_replay.py --bad` replays the good capture first and then each case, which passes only with the expected verdict and text.

## Make targets

| Target | Runs |
|---|---|
| `replay-build`, `replay-build-late`, `recorder-build` | the bench, the bench with the late wrapper, the recorder, in `build/replay/` |
| `replay-pairs` | every recording of `recorder_pairs.txt`, then its replay |
| `replay-bad` | the failing cases, on a recorder pair and on a CI capture of the prototype |
| `replay-ci` | the pairs, the failing cases and the CI captures of the prototype |
| `replay` | every capture folder of the full set, `JOBS` at a time |

`run_replay.py` prints the bench's line for each capture with its pattern, then the totals (patterns run and passed, misses, undecided, largest trace, run time), and `--summary` keeps them in a file (`build/replay/replay_summary.txt` for the full set).
