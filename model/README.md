# Reference model

The model is the bit-exact reference for every output byte and every completion of the subsystem. It runs one request at a time on memory images and has no notion of time, engines or queues. A run gathers the source stream from the host image, multiplies it by the request's coefficient matrix over GF(2^8) and writes the output stream through the output list, either back to the host image or to the peer image of the chosen port. The testbench compares the design's memories and completion records against it.

## Building

`make -C model` builds three things in `build/model/`:

| File | Use |
|---|---|
| `libgdg_model.a` | the model, for C++ tests and for linking into a simulation |
| `gdg_model_dpi.o` | the DPI-C layer declared in `gdg_model_dpi.svh` |
| `gdg_model_cli` | the debug program described below |

A Verilator testbench includes `gdg_model_dpi.svh` inside its module or package and adds both object files to its command line, for example `verilator --binary -Imodel tb.sv build/model/gdg_model_dpi.o build/model/libgdg_model.a`. Icarus has no DPI, so the header is for Verilator only.

`make -C model smoke` runs a quick self-check of the C++ model and `make -C model dpi-check` links the DPI layer into a small Verilator testbench and runs it (`make -C model check` runs both). Both print `N passed, N failed` and fail on any failure. They are quick checks and not the unit tests of the model.

## Arithmetic and matrices

The field uses the polynomial 0x11D with generator 2, as in the Intel ISA-L erasure-code library. The log and antilog tables are built from the polynomial on first use, and the multiplication table from them. The inverse of 0 is taken as 0, as in ISA-L. Matrices are inverted by Gauss-Jordan elimination with row swaps.

The host's encode matrix is the Cauchy matrix of ISA-L (`gf_gen_cauchy1_matrix` in the library's erasure-code API). The coefficient of output r for source j is the inverse of ((k + r) XOR j). Together with the identity for the data strips it forms the (k + m) x k generator.

For recovery, strips 0 to k-1 are data and strips k to k+m-1 are parity, and bit n of the lost mask stands for strip n. The sources of the recovery request are the first k surviving strips in ascending order and its outputs are the lost strips in ascending order. We invert the k x k matrix of the surviving rows of the generator, and the coefficient row of each lost strip is its generator row times that inverse. For example, with k = 8, m = 4 and mask 0x005 the request has k = 8 and m = 2, its sources are strips 1, 3, 4, 5, 6, 7, 8 and 9, and its outputs are strips 0 and 2. A mask is refused when it is 0, names a strip at or above k + m, or names more strips than there are parity strips.

## Requests

Descriptors are checked in the dispatch order of the specification, and the first failing check gives the status. A bad request changes no memory and completes with the ran bit clear. Note that the model takes the reserved bits of word 1 and of every length word as part of the field beside them. A set bit 7 of word 1 therefore makes the source count exceed 64, a set bit in 31:13 makes the output count exceed 16, and a set bit in 31:25 of a length word makes the length exceed 2^24. The element length limit can never decide the status on its own, because an element over 2^24 bytes also breaks the list total.

A request that passes is run as follows. The whole source stream is read first, so no source byte sees an output of the same request. The outputs are then written in the order the engine drains them: segment 0 to 3, and within each segment output 0 to m-1. For a peer destination the output list holds remote addresses, which wrap at 2^32, and the bytes go to the peer image of port (destination - 1). When outputs overlap each other or, for a host destination, the sources, the hardware gives no defined result. `gdg_model_desc_overlap` reports such a descriptor so that the testbench can avoid it.

Unwritten bytes of every image read as 0. The host image is 128 MB and each peer image 4 GB, and both are allocated in 4 KB pages on the first write.

The completion record of a run holds the tag, status and per-strip checksums from the model, and the sequence number and engine given by the caller. The engine field is 0 when the request did not run. An error that only the hardware sees (a memory error, an ECC error, a link lost during the run or a failed message) is recorded by the testbench with `gdg_model_cpl_status`, which keeps the ran bit. The compare leaves out the engine field of a request that ran, because the hardware picks the engine.

## DPI functions

Arguments and results are `int`, `int unsigned` or, for lost masks, `longint unsigned`. Apart from the -1 results in the table, a call with an index, port or address out of range prints a message, adds one to `gdg_model_error_count` and returns 0. A testbench should check that the count is still 0 at the end.

| Function | Result | Meaning |
|---|---|---|
| `gdg_model_reset()` | | clears every image, the descriptor and the builder, and takes both links as up |
| `gdg_model_error_count()` | count | calls that failed so far |
| `gdg_model_set_link(port, up)` | | link state used by the LINK_DOWN check |
| `gdg_model_mem_write8(address, data)` | | host byte |
| `gdg_model_mem_write32(address, data)` | | host word, little-endian, any alignment |
| `gdg_model_mem_read8(address)` | byte | |
| `gdg_model_mem_read32(address)` | word | |
| `gdg_model_peer_write8(port, address, data)` | | peer byte |
| `gdg_model_peer_read8(port, address)` | byte | |
| `gdg_model_peer_read32(port, address)` | word | |
| `gdg_model_desc_clear()` | | zeroes the descriptor buffer |
| `gdg_model_desc_word(index, word)` | | sets descriptor word 0 to 193 |
| `gdg_model_desc_check()` | status | dispatch checks only |
| `gdg_model_desc_overlap()` | 0 or 1 | 1 when the result would not be defined |
| `gdg_model_run()` | status | checks, then runs the request on the images |
| `gdg_model_cpl_fields(sequence_number, engine)` | | fields of the expected record, kept until changed |
| `gdg_model_cpl_status(status)` | | replaces the status of the last run |
| `gdg_model_cpl_word(index)` | word | expected completion word 0 to 35 of the last run |
| `gdg_model_cpl_check(index, word)` | 0 or 1 | 0 when the design's word matches |
| `gdg_model_checksum(source)` | word | checksum of source strip 0 to 31 of the last run, 0 for a source at or past its k and after a dispatch failure, whatever the status |
| `gdg_model_source_lane32(strip, segment, lane, word)` | word | 32-bit word 0 to 3 of a source lane of the last run |
| `gdg_model_output_lane32(strip, segment, lane, word)` | word | the same for an output lane |
| `gdg_model_gf_mul(a, b)` | byte | |
| `gdg_model_gf_inv(a)` | byte | |
| `gdg_model_cauchy_coef(k, r, j)` | byte or -1 | encode coefficient, -1 outside 1 <= k <= 32, r < 4, j < k |
| `gdg_model_recovery_count(k, m, lost_mask)` | count or -1 | outputs of the recovery request, -1 for a refused mask |
| `gdg_model_recovery_source(k, m, lost_mask, s)` | strip or -1 | strip read as source s |
| `gdg_model_recovery_output(k, m, lost_mask, r)` | strip or -1 | strip written as output r |
| `gdg_model_recovery_coef(k, m, lost_mask, r, s)` | byte or -1 | coefficient of output r for source s |
| `gdg_model_build_begin(tag, opcode, k, m, destination)` | | clears the builder and writes word 0 |
| `gdg_model_build_coef(r, s, value)` | | one coefficient |
| `gdg_model_build_cauchy()` | | encode matrix for the k and m of word 0 |
| `gdg_model_build_recovery(m, lost_mask)` | 0 or -1 | recovery matrix, and the m field set to the number of lost strips |
| `gdg_model_build_source(address, length)` | 0 or -1 | appends a source element, -1 past 64 |
| `gdg_model_build_output(address, length)` | 0 or -1 | appends an output element, -1 past 16 |
| `gdg_model_build_set_word(index, word)` | | overwrites any word, to make bad descriptors |
| `gdg_model_build_word(index)` | word | reads the built descriptor |
| `gdg_model_build_load()` | | copies the built descriptor into the descriptor buffer |

The builder masks each header value to its field, so k = 33 or m = 5 can be built on purpose. Element counts in word 1 follow the appended elements.

A recovery of strips 0 and 2 of an 8 + 4 stripe is built like this:

```systemverilog
gdg_model_build_begin(tag, 2, 8, 4, 0);
void'(gdg_model_build_recovery(4, 64'h005));
for (int s = 0; s < 8; s++)
  void'(gdg_model_build_source(strip_address[gdg_model_recovery_source(8, 4, 64'h005, s)], 16384));
void'(gdg_model_build_output(spare_address, 2 * 16384));
gdg_model_build_load();
status = gdg_model_run();
```

## C++ interface

`gdg_model.hpp` declares everything in namespace `gdg`. `Model` owns the host and peer images (`SparseMemory`) and the link state, and its `check` and `run` take the 194 descriptor words. `decode_descriptor` gives the decoded `Request` and the status on their own, and `DescriptorBuilder` is the builder behind the DPI calls. The arithmetic is in `gf_mul`, `gf_inv`, `gf_div`, `gf_exp`, `gf_log`, `GfMatrix` and `gf_invert`, and the host's matrices come from `cauchy_coefficient`, `cauchy_generator` and `recovery_plan`. The data path is split into `gather_stream`, `compute_outputs` and `scatter_outputs`, and `map_stream` splits a stream range into pieces at element ends and at aligned blocks (256 bytes for host bursts, 1 KB for peer messages). `request_overlaps` is the overlap test behind `gdg_model_desc_overlap`. `make_completion` and `completion_word_matches` build and compare records, and `message_status` maps a message confirmation to its completion status.

`strip_checksum` computes the per-strip checksum of the specification over one strip's 16,384 bytes, and `source_checksums` does so for the k source strips of a gathered stream. A run keeps them in `last_checksums()`. `last_completion` fills words 2 to 33 of the record with `fill_checksum_words`, which writes checksum i to word 2 + i for a request that succeeded and 0 everywhere else. A status set afterwards with `set_last_status` decides the words in the same way, so a run that the testbench ends with a memory error gets zeros while `last_checksums()` keeps the values. The checksum unit test also types in dense known answers from `tests/cases/checksum/known_answers.py`, a second implementation of the definition that divides the whole folded strip by P.

## Debug program

`gdg_model_cli` runs one descriptor against a host memory image and prints the status, the decoded header, completion words 0 and 1 (with sequence number and engine 0) and, for a request that succeeded, its k checksum words. The descriptor file holds 194 hex words, one a line, with or without `0x`, and `#` starts a comment. The image is raw bytes loaded at `--base` (0 by default).

For example, the copy case of `tests/cases/model` on the image that `make -C model unit-test` writes gives:

```
build/model/gdg_model_cli --expect 0 tests/cases/model/copy_split.desc build/model/model_case_image.bin
status 0x00 SUCCESS
tag 0x21 k 1 m 1 destination 0 ran 1
completion 0x00040021 0x00000000
checksums 0x26F5FB33
```

`--link-down PORT` takes a port as down for the dispatch check, and `--dump ADDRESS:LENGTH:FILE` writes host bytes to a file after the run. `--peer-dump PORT:ADDRESS:LENGTH:FILE` writes peer bytes in the same way. The exit code is 1 when `--expect` does not match and 2 for a bad argument or file.
