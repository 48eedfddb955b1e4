# Trace replay

The replay bench (`replay_bench.cpp`) runs `ec_subsystem` alone under Verilator, on the behavioral memory and clock gate wrappers, and replays one capture folder on it cycle for cycle. The rules for rebuilding the inputs and for the comparison are in the Replay part of the Trace section of the specification. The folder format is read by `replay_capture.cpp`, which also writes it for the trace recorder.

The bench reads every completion record whole. The trace does not record `cpl_word_index`, and nothing but `cpl_word` depends on it, so once `cpl_count` shows a record the bench steps the index from 0 to 35, one word a cycle, and takes each word in the cycle after its index. At the end every record is compared word for word with the model's record for the request of the same tag. The status in that record is the one the host read, since errors that arise while a request runs are outside the model, and it decides the checksum words: the model's checksums of the k sources for SUCCESS and 0 otherwise. The engine field is left out, the ran bit of a LINK_DOWN that the model did not reject is taken from the record (the link can drop before or after dispatch), and word 1 must hold the sequence number that the host acknowledged. The checksum words of each record must then also equal the ones the host read, from the `checksums` line of `case.txt`, so a board whose words differ from those of its own RTL is caught too. A record acknowledged before the bench has read all of it, or still being read when the trace ends, and a `checksums` line that is missing, does not parse or does not fit the record's status and k, leave the capture undecided. The trace recorder reads its record the same way and writes the `checksums` line as the host program does.

The bench prints one line and exits with its verdict:

| Verdict | Exit | Meaning |
|---|---|---|
| `PASS` | 0 | every output handshake and byte matched, every request completed with the host's status, every word of every completion record matched the model's, and the correction count is the host's ECC_CORRECTED |
| `MISMATCH` | 1 | the first differing cycle and signal, or an input that the subsystem makes impossible. A failed RTL assertion is counted and the replay goes on, so the line then names the assertion's cycle as well, and a replay that ends without another difference is a mismatch at that cycle |
| `UNDECIDED` | 2 | the capture cannot be replayed (missing file, unparsed line, overflow, a request still open at the end) |

A `PASS` line also gives the cycles replayed, the trace entries, the read and write bursts, the messages, the bytes checked and the reads that overtook an older read of the other channel (`overtakes`).

## Trace recorder

`trace_recorder` puts the trace unit beside the subsystem, with channel and port models of its own, posts one request, acknowledges its completion and reads the trace out into a capture folder. Its options set the request (`--k`, `--m`, `--destination`, `--lost` for a recovery mask, `--split`), the channel latencies and stall shares (`--latency`, `--stall`) and one injected error (`--read-error`, `--write-error`, `--conf-error`, `--link-drop`). `recorder_pairs.txt` lists the recordings that CI replays. They exercise the bench on the subsystem alone and do not replace the captures of the whole prototype.

## Failing cases

`tests/cases/replay_bad/cases.txt` lists captures that the bench must refuse, each a good capture with one change: inputs shifted by one cycle, the bench built with `gdg_sram_1r1w_late.sv` (one more cycle of read latency than the silicon SRAM), one read beat flipped, a response entry for a tag that was never requested, two tags swapped, a wrong host status, a model record with one bit flipped in the checksum word of source 1 (`--wrong-model-word 3`) and one with a bit set in word 2 of a record that ended with MEMORY_ERROR, a host checksum word changed in `case.txt`, and five captures that cannot be decided (one of them without the `checksums` line). Two more change the CI capture with port 0's cable pulled: its inputs shifted by one cycle, and a confirmation for a message id that was never sent. Three change the CI captures with ECC_INJECT armed: the injection entry removed from the single-bit and from the double-bit capture, and the double-bit one stamped one cycle early. `run_replay.py --bad` replays the good capture first and then each case, which passes only with the expected verdict and text.

## Make targets

| Target | Runs |
|---|---|
| `replay-build`, `replay-build-late`, `recorder-build` | the bench, the bench with the late wrapper, the recorder, in `build/replay/` |
| `replay-pairs` | every recording of `recorder_pairs.txt`, then its replay |
| `replay-bad` | the failing cases, on a recorder pair and on a CI capture of the prototype |
| `replay-ci` | the pairs, the failing cases and the CI captures of the prototype |
| `replay` | every capture folder of the full set, `JOBS` at a time |

`run_replay.py` prints the bench's line for each capture with its pattern, then the totals (patterns run and passed, misses, undecided, largest trace, run time), and `--summary` keeps them in a file (`build/replay/replay_summary.txt` for the full set).
