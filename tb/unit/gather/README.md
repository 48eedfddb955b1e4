# Gather and scatter unit tests

The two testbenches drive `gdg_gather` and `gdg_scatter` alone, each against a behavioral model of what sits on its far side, and check every byte against the scatter list of the request. They build with Verilator (`--binary --timing`), print one line per case and end with `N passed, N failed`. Any failed case makes the run exit non-zero.

## Running

| Target | What it does |
|---|---|
| `make -C tb/unit/gather` | builds and runs both testbenches (`SEED=n` selects another seed) |
| `make -C tb/unit/gather lint` | Verilator `-Wall`, Icarus `-g2012` and Yosys `read_slang` on the unit RTL |
| `make -C tb/unit/gather ooc` | synthesizes and places each unit out of context and fails below 67 MHz |
| `make -C tb/unit/gather seeds` | runs both testbenches on seeds 1 to 30 (`SEEDS="..."` selects others) and fails if any run fails |
| `make -C tb/unit/gather planted` | reruns the testbenches on copies of the RTL with one planted bug each, and the gather testbench with three kinds of misuse, and fails unless every one is caught |

Everything is built under `build/gather/`. The testbenches are built with `GDG_ASSERT` defined and Verilator's `--assert`, so the assertions in the unit RTL stop a run that breaks them.

## Gather testbench

Host memory holds a hash of each byte address, so any 27-bit address can be read without storing anything. A read goes to the channel named by address bit 10. Each channel returns its bursts in order after a random latency, and the beats of the two channels are interleaved on the return port, so tags come back out of order. One case keeps each burst whole instead.

The source list is random. It has up to 64 elements at unaligned addresses, and in the random lists no element boundary falls on a strip boundary, so every strip starts inside an element. Most lists contain a single-byte element, and the tiny-element cases add a run of elements of 1 to 23 bytes. Each lane is checked byte for byte against the list, together with its source, index, segment, first and last labels. The memory model also fails the case when a tag is reused before its burst has returned, when a read crosses a 256-byte block, or when a waiting request changes.

In the abort cases, abort is raised after a given number of lanes and held until busy falls. At most one read may be accepted after it (the one already offered), no lane may be offered two cycles after it, and busy must not fall while any burst is still in the memory model. One abort case returns 10% of the bursts with `rd_err`, whose data is then not checked. The next case runs a clean request to show that nothing is left over.

The source list cases also place an element boundary at every byte offset of a lane, with element starts at every offset of a 16-byte line, use two to four elements that each cover several strips or one element for 32 strips, and build strips of 64 short elements.

### Checksum

The testbench has its own checksum reference, written from the definition in the specification (Per-strip checksum). It takes one little-endian 32-bit word per Horner step (h = x h + w modulo P, P = 0x00080087) over the strip's bytes as the source list places them. Before the first case the reference is checked against the five values of the table Checksum examples, and the run stops if any of them differs. A second model follows the lanes actually delivered and keeps, for each of rows 128 to 159, the state that lane 255 of that source last saved, in every segment.

After each request, once busy has fallen, rows 0 to 31 are read through `checksum_read` and `checksum_index`, one per cycle from the cycle after the first one with busy low, and `checksum_word` is checked in the cycle after each read. For a request that delivered every lane, the words of sources 0 to k-1 must equal the reference. Every other row must hold the state last saved in it, which after an abort is the partial state of the last segment completed, and above k the state left by an earlier request. Rows not saved since the last reset are not checked. The word must not change between reads until the next `load_start`. The testbench also fails if it reads while busy is high or in the cycle of `load_start`, and if a complete request did not have all k words compared with the reference. In the case lines, `checksums=a+b` counts the words compared with the reference (a) and with saved states (b). One case reads the rows in shuffled order with pauses of up to three cycles.

In the source switch cases the consumer holds `lane_ready` low for exactly 0, 1, 2, 3 or 40 cycles after lane 255 of every source and raises it in the cycle after. It also stalls for 32 cycles at lane 223 so that the next source's first lanes are buffered. Each case fails unless every listed gap was met at least once, with lane 0 taken exactly that many cycles after lane 255. At k = 2 the restore armed by lane 0 of a source reads the row that lane 255 of the source before it has just saved, so with a gap of 0 the restore read can come two cycles after the save. In our runs the gather offered lane 0 in the cycle after lane 255 only when that lane came from a single beat, so these cases place every byte at an address equal to its stream position modulo 16 and keep element boundaries out of the first lane of each segment. The random-list and tiny-element switch cases, whose lane 0 usually needs two beats, report how many switches met their gap (`switches=`) and the shortest switch seen with ready held high (`shortest=`) without requiring them.

The abort cases stop a three-source request mid-strip in each of the four segments, and each is followed by a clean request. The reset case holds `rst` for three cycles in segment 2 and loads the next request from the first cycle after the reset. In the back-to-back cases the second descriptor load starts in the first cycle with busy low. The readout of the first request starts two cycles later in one pair and overlaps the load's first words, and in the other it starts 41 cycles later and overlaps the writes of the element words.

The two rate cases use a memory that is always ready and a consumer that never stalls. The aligned case must reach 0.9 lanes per cycle with 100 cycles (2 us) of latency, and the random list must reach 0.8 with 50 to 100 cycles.

## Scatter testbench

The drain stream carries a hash of the output stream position, in the order of the accumulate unit (every output of segment 0, then segment 1 and so on), with random gaps. The output list has up to 16 elements of random, unaligned lengths, including a single-byte element in most lists. The elements are placed in shuffled order with random gaps between them, in host memory or at a 32-bit remote address for a peer.

The sink raises ready at random for the first beat and then holds it until the last. It fails the case when valid falls inside a burst, when a write crosses a 256-byte block or a message crosses a 1 KB block, when a message is longer than 1,024 bytes or its length disagrees with its strobes, when the bytes of a burst are not contiguous, when tags are out of order, or when anything appears on the interface not selected by the destination. Every strobed byte must fall inside the list, must not have been written before and must hold the expected value. At the end every byte of the list must have been written, and `issue_done` must have pulsed exactly once, after the last byte. In the abort cases no burst may start two cycles after abort, a burst already offered must still finish, and `issue_done` must not pulse.

## Results

These figures are from seed 1 on RTL commit 7c5735a, and 6108b9d gave the same lines. Seeds 2 to 130 of the gather testbench and 2 to 30 of the scatter testbench also pass on 7c5735a. Reference words and saved words are the checksum words compared with the reference and with the last saved state, and switches on time counts the source switches at which lane 0 was taken exactly at the gap asked for.

| Gather case | k | Elements | Lanes | Lanes per cycle | Reference words | Saved words | Switches on time | Result |
|---|---|---|---|---|---|---|---|---|
| random list | 1 | 14 | 1,024 | 0.58 | 1 | 0 |  | pass |
| random list | 8 | 3 | 8,192 | 0.70 | 8 | 0 |  | pass |
| random list | 32 | 57 | 32,768 | 0.70 | 32 | 0 |  | pass |
| tiny and single-byte elements | 1 | 64 | 1,024 | 0.43 | 1 | 31 |  | pass |
| tiny and single-byte elements | 8 | 64 | 8,192 | 0.65 | 8 | 24 |  | pass |
| tiny and single-byte elements | 32 | 64 | 32,768 | 0.70 | 32 | 0 |  | pass |
| boundary at every lane offset | 1 | 36 | 1,024 | 0.48 | 1 | 31 |  | pass |
| boundary at every lane offset | 2 | 29 | 2,048 | 0.63 | 2 | 30 |  | pass |
| boundary at every lane offset | 3 | 31 | 3,072 | 0.62 | 3 | 29 |  | pass |
| elements across strips | 3 | 2 | 3,072 | 0.69 | 3 | 29 |  | pass |
| elements across strips | 32 | 4 | 32,768 | 0.72 | 32 | 0 |  | pass |
| one element | 32 | 1 | 32,768 | 0.72 | 32 | 0 |  | pass |
| 64 short elements | 1 | 64 | 1,024 | 0.43 | 1 | 31 |  | pass |
| 64 short elements | 2 | 64 | 2,048 | 0.52 | 2 | 30 |  | pass |
| heavy back-pressure | 8 | 42 | 8,192 | 0.29 | 8 | 24 |  | pass |
| heavy back-pressure | 2 | 64 | 2,048 | 0.27 | 2 | 30 |  | pass |
| whole bursts per channel | 8 | 44 | 8,192 | 0.68 | 8 | 24 |  | pass |
| source switch | 1 | 13 | 1,024 | 0.77 | 1 | 31 | 3 of 3 | pass |
| source switch | 1 | 17 | 1,024 | 0.75 | 1 | 31 | 3 of 3 | pass |
| source switch | 2 | 18 | 2,048 | 0.76 | 2 | 30 | 7 of 7 | pass |
| source switch | 3 | 2 | 3,072 | 0.77 | 3 | 29 | 11 of 11 | pass |
| source switch | 32 | 15 | 32,768 | 0.78 | 32 | 0 | 127 of 127 | pass |
| source switch, random list | 3 | 10 | 3,072 | 0.79 | 3 | 29 | 6 of 11 | pass |
| source switch, tiny elements | 2 | 57 | 2,048 | 0.66 | 2 | 30 | 1 of 7 | pass |
| source switch, tiny elements | 3 | 61 | 3,072 | 0.70 | 3 | 29 | 2 of 11 | pass |
| abort in segment 1 with errors | 8 | 35 | 2,126 |  | 0 | 32 |  | pass |
| abort in segment 0 | 1 | 53 | 101 |  | 0 | 32 |  | pass |
| clean request after abort | 8 | 21 | 8,192 | 0.69 | 8 | 24 |  | pass |
| abort mid-strip in segment 0 | 3 | 48 | 385 |  | 0 | 32 |  | pass |
| clean request after abort | 2 | 17 | 2,048 | 0.63 | 2 | 30 |  | pass |
| abort mid-strip in segment 1 | 3 | 9 | 1,036 |  | 0 | 32 |  | pass |
| clean request after abort | 3 | 18 | 3,072 | 0.65 | 3 | 29 |  | pass |
| abort mid-strip in segment 2 | 3 | 4 | 1,968 |  | 0 | 32 |  | pass |
| clean request after abort | 2 | 37 | 2,048 | 0.60 | 2 | 30 |  | pass |
| abort mid-strip in segment 3 | 3 | 37 | 2,666 |  | 0 | 32 |  | pass |
| clean request after abort | 3 | 35 | 3,072 | 0.62 | 3 | 29 |  | pass |
| reset mid-strip in segment 2 | 3 | 23 | 1,936 |  | 0 | 0 |  | pass |
| request after reset | 2 | 19 | 2,048 | 0.64 | 2 | 0 |  | pass |
| back to back, first | 2 | 57 | 2,048 | 0.53 | 2 | 0 |  | pass |
| back to back, second | 3 | 23 | 3,072 | 0.66 | 3 | 0 |  | pass |
| back to back, late readout, first | 3 | 9 | 3,072 | 0.69 | 3 | 0 |  | pass |
| back to back, late readout, second | 1 | 13 | 1,024 | 0.61 | 1 | 2 |  | pass |
| rate, aligned elements, 2 us | 32 | 64 | 32,768 | 0.99 | 32 | 0 |  | pass |
| rate, random list, 1-2 us | 32 | 41 | 32,768 | 0.87 | 32 | 0 |  | pass |

The cases with random ready (70% for reads, 80% for lanes) run slower than the rate cases because the memory model throttles them.

| Scatter case | m | Destination | Elements | Bursts | Bytes written | Result |
|---|---|---|---|---|---|---|
| random list | 1 | host | 14 | 81 | 16,384 | pass |
| random list | 4 | host | 12 | 283 | 65,536 | pass |
| tiny and single-byte elements | 3 | host | 16 | 221 | 49,152 | pass |
| random list | 1 | peer | 15 | 35 | 16,384 | pass |
| random list | 3 | peer | 10 | 69 | 49,152 | pass |
| tiny and single-byte elements | 4 | peer | 16 | 96 | 65,536 | pass |
| heavy back-pressure | 2 | host | 16 | 152 | 32,768 | pass |
| heavy back-pressure | 2 | peer | 2 | 40 | 32,768 | pass |
| no back-pressure | 4 | host | 9 | 280 | 65,536 | pass |
| abort in segment 1 | 2 | host | 5 | 49 | 11,108 | pass |
| abort in segment 2 | 4 | peer | 8 | 45 | 32,768 | pass |
| clean request after abort | 4 | peer | 16 | 95 | 65,536 | pass |

All fourteen planted bugs of `planted.sh` are caught. One earlier candidate, a lane mask one byte too wide at its upper end, turned out to be equivalent, because the extra byte is always overwritten by the next beat before the lane is emitted, and it was replaced by a mask that drops the first byte. The testbenches run with `+stop_at_first_failure` there, so a caught bug ends its run at the first failing case.

| Checksum bug planted in `gdg_gather` | First failure seen |
|---|---|
| checksum polynomial without its x^2 term | checksum of source 0 differs from the reference (first case) |
| restored state ignored at lane 0 of a later segment | checksum of source 0 differs (first case with k above 1) |
| k = 1 restores the state of the segment before | checksum of source 0 differs (first case) |
| segment 0 does not start from zero | checksum of source 0 differs (first case with k above 1) |
| restore takes the list read port from the walk | bad bytes in lane 130 of source 3, segment 3 |

`planted.sh` also runs the unmodified gather testbench three ways that must fail. With `+reference_polynomial=8000001B` the reference disagrees with three of the five known answers and the run stops before the first case. With `+bad_readout=1` the testbench reads a checksum row while lanes stream, and with `+bad_readout=2` in the cycle of `load_start` while busy is still low. Both must stop the run with the RTL's assertion (`checksum readout while the gather is not idle`).

## Out-of-context closure

Each unit is synthesized with `synth_ecp5 -nowidelut` and placed and routed alone with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 67`, using the block RAM version of `gdg_sram_1r1w`.

| Unit | Fmax (MHz) | LUT sites | FF | DP16KD | Critical path |
|---|---|---|---|---|---|
| `gdg_gather` | 114.9 | 2,251 | 1,185 | 5 | reorder buffer read through the realigner rotator |
| `gdg_scatter` | 93.3 | 2,318 | 1,390 | 4 | piece cut, element end compare through the address adder into the output context |

The source list was first held as 64 words of 52 bits in two DP16KD. Storing the address and the length as separate 27-bit words fits it in one DP16KD, but the first run of that version reached only 80.3 MHz. Its worst path (12.5 ns) ran from the list block RAM, whose clock-to-output alone is 4.1 ns, through the element end adder and the strip compare into the context memory write. We now register the element end and length one cycle later in the list walk, which costs a cycle per element at load time only.

| `gdg_gather` version | Fmax (MHz) | Worst path (ns) | LUT sites | FF | DP16KD |
|---|---|---|---|---|---|
| 52-bit source list | 89.9 | 11.1 | 2,301 | 1,183 | 6 |
| 27-bit source list | 80.3 | 12.5 | 2,249 | 1,134 | 5 |
| element end registered | 114.9 | 8.7 | 2,251 | 1,185 | 5 |

The per-source context restore and save sit in their own states and are not near the critical path. The reorder buffer and the scatter beat buffer are 128 and 144 bits wide and take four DP16KD each, since a DP16KD is at most 36 bits wide. The fifth gather block RAM holds the source list.
