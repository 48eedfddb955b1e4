// Link and call check of the reference model DPI layer
module gdg_model_dpi_check;

`include "gdg_model_dpi.svh"

  localparam int STRIP_BYTES = 16384;
  localparam int K = 4;
  localparam int M = 2;
  localparam int unsigned SOURCE_BASE = 32'h0010_0003;
  localparam int unsigned OUTPUT_BASE = 32'h0020_0005;
  localparam int unsigned RECOVER_BASE = 32'h0030_0009;
  localparam int unsigned PEER_BASE = 32'hFFFF_F801;

  int passed = 0;
  int failed = 0;

  task automatic expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  function automatic int unsigned source_byte(input int s, input int t);
    return (s * 37 + t * 11 + (t >> 7)) & 32'hFF;
  endfunction

  function automatic int expected_output(input int r, input int t);
    int sum = 0;
    for (int s = 0; s < K; s++)
      sum = sum ^ gdg_model_gf_mul(gdg_model_cauchy_coef(K, r, s), int'(source_byte(s, t)));
    return sum;
  endfunction

  // Per-strip checksum of source s, h = x h + w_j over the strip's little-endian words
  function automatic int unsigned source_checksum(input int s);
    int unsigned sum = 0;
    for (int j = 0; j < STRIP_BYTES / 4; j++) begin
      int unsigned word = source_byte(s, 4 * j) | source_byte(s, 4 * j + 1) << 8 |
                          source_byte(s, 4 * j + 2) << 16 | source_byte(s, 4 * j + 3) << 24;
      sum = (sum << 1) ^ (sum[31] ? 32'h0008_0087 : 32'h0) ^ word;
    end
    return sum;
  endfunction

  // Sources as one byte stream, split unevenly into two elements per strip
  task automatic build_encode(input int tag, input int destination, input int unsigned output_base);
    int unsigned address;
    gdg_model_build_begin(tag, 1, K, M, destination);
    gdg_model_build_cauchy();
    address = SOURCE_BASE;
    for (int s = 0; s < K; s++) begin
      void'(gdg_model_build_source(address, 100 + s));
      void'(gdg_model_build_source(address + 200 + s, STRIP_BYTES - 100 - s));
      address = address + 32'h8000;
    end
    void'(gdg_model_build_output(output_base, 3));
    void'(gdg_model_build_output(output_base + 3, M * STRIP_BYTES - 3));
  endtask

  function automatic int unsigned stream_address(input int s, input int t);
    int unsigned strip_base = SOURCE_BASE + 32'h8000 * s;
    return t < 100 + s ? strip_base + t : strip_base + 200 + s + (t - 100 - s);
  endfunction

  initial begin
    int status;
    int bad;
    int unsigned word;
    longint unsigned lost;

    gdg_model_reset();

    // Arithmetic
    expect_true(gdg_model_gf_mul(2, 'h80) == 'h1D, "2 * 0x80");
    expect_true(gdg_model_gf_mul(gdg_model_gf_inv('h53), 'h53) == 1, "inv(0x53) * 0x53");
    expect_true(gdg_model_cauchy_coef(8, 1, 3) == gdg_model_gf_inv(9 ^ 3), "Cauchy coefficient");
    expect_true(gdg_model_cauchy_coef(8, 0, 8) == -1, "Cauchy source out of range");

    // Host memory image
    for (int s = 0; s < K; s++)
      for (int t = 0; t < STRIP_BYTES; t++)
        gdg_model_mem_write8(stream_address(s, t), source_byte(s, t));
    gdg_model_mem_write32(32'h0700_0000, 32'hA1B2C3D4);
    expect_true(gdg_model_mem_read32(32'h0700_0000) == 32'hA1B2C3D4, "32-bit write and read");
    expect_true(gdg_model_mem_read8(32'h0700_0001) == 32'hC3, "little-endian byte order");

    // Encode to host memory
    build_encode('h21, 0, OUTPUT_BASE);
    gdg_model_build_load();
    expect_true(gdg_model_desc_check() == 0, "encode descriptor passes");
    expect_true(gdg_model_desc_overlap() == 0, "encode lists do not overlap");
    status = gdg_model_run();
    expect_true(status == 0, "encode runs");
    bad = 0;
    for (int r = 0; r < M; r++)
      for (int t = 0; t < STRIP_BYTES; t++)
        if (gdg_model_mem_read8(OUTPUT_BASE + r * STRIP_BYTES + t) != expected_output(r, t))
          bad++;
    expect_true(bad == 0, "encode output bytes");
    word = gdg_model_source_lane32(1, 0, 0, 0);
    expect_true(word == (source_byte(1, 0) | source_byte(1, 1) << 8 | source_byte(1, 2) << 16 |
                         source_byte(1, 3) << 24), "source lane word");
    word = gdg_model_output_lane32(1, 3, 255, 3);
    expect_true(word >> 24 == expected_output(1, STRIP_BYTES - 1), "output lane word");

    // Completion
    gdg_model_cpl_fields(5, 2);
    expect_true(gdg_model_cpl_word(0) == ('h21 | 2 << 16 | 1 << 18), "completion word 0");
    expect_true(gdg_model_cpl_word(1) == 5, "completion word 1");
    expect_true(gdg_model_cpl_check(0, 'h21 | 3 << 16 | 1 << 18) == 0, "engine field is not checked");
    expect_true(gdg_model_cpl_check(1, 6) == 1, "wrong sequence number is caught");
    bad = 0;
    for (int s = 0; s < K; s++)
      if (gdg_model_checksum(s) != source_checksum(s) || gdg_model_cpl_word(2 + s) != source_checksum(s)) bad++;
    expect_true(bad == 0 && gdg_model_checksum(0) != 0, "checksums of the sources in words 2 to 5");
    expect_true(gdg_model_checksum(K) == 0 && gdg_model_checksum(31) == 0, "no checksum past k");
    bad = 0;
    for (int w = 2 + K; w < 36; w++) if (gdg_model_cpl_word(w) != 0) bad++;
    expect_true(bad == 0, "words 6 to 35 are 0");
    expect_true(gdg_model_cpl_check(3, source_checksum(1) ^ 32'h100) == 1, "wrong checksum word is caught");
    gdg_model_cpl_status('h0A);
    expect_true(gdg_model_cpl_word(0) == ('h21 | 'h0A << 8 | 2 << 16 | 1 << 18), "status replaced");
    expect_true(gdg_model_cpl_word(2) == 0 && gdg_model_checksum(0) == source_checksum(0),
                "an error status zeroes the checksum words and keeps the checksums");

    // Recover source strips 0 and 2 from strips 1, 3, 4 and 5
    lost = 64'b000101;
    expect_true(gdg_model_recovery_count(K, M, lost) == 2, "two lost strips");
    expect_true(gdg_model_recovery_source(K, M, lost, 0) == 1 && gdg_model_recovery_source(K, M, lost, 3) == 5,
                "survivors as sources");
    expect_true(gdg_model_recovery_output(K, M, lost, 1) == 2, "lost strips as outputs");
    expect_true(gdg_model_recovery_count(K, M, 64'b000111) == -1, "three lost of two parity");
    gdg_model_build_begin('h22, 2, K, M, 0);
    expect_true(gdg_model_build_recovery(M, lost) == 0, "recovery matrix built");
    void'(gdg_model_build_source(SOURCE_BASE + 32'h8000, 100 + 1));
    void'(gdg_model_build_source(SOURCE_BASE + 32'h8000 + 201, STRIP_BYTES - 101));
    void'(gdg_model_build_source(SOURCE_BASE + 3 * 32'h8000, 103));
    void'(gdg_model_build_source(SOURCE_BASE + 3 * 32'h8000 + 203, STRIP_BYTES - 103));
    void'(gdg_model_build_source(OUTPUT_BASE, 2 * STRIP_BYTES));
    void'(gdg_model_build_output(RECOVER_BASE, 2 * STRIP_BYTES));
    expect_true(((gdg_model_build_word(0) >> 18) & 7) == 2, "recovery m field");
    gdg_model_build_load();
    expect_true(gdg_model_run() == 0, "recovery runs");
    bad = 0;
    for (int t = 0; t < STRIP_BYTES; t++) begin
      if (gdg_model_mem_read8(RECOVER_BASE + t) != source_byte(0, t)) bad++;
      if (gdg_model_mem_read8(RECOVER_BASE + STRIP_BYTES + t) != source_byte(2, t)) bad++;
    end
    expect_true(bad == 0, "recovered strips");

    // Peer destination on port 1
    build_encode('h23, 2, PEER_BASE);
    gdg_model_build_load();
    gdg_model_set_link(1, 0);
    expect_true(gdg_model_desc_check() == 'h08, "port 1 down");
    expect_true(gdg_model_run() == 'h08, "run with port 1 down");
    gdg_model_cpl_fields(6, 3);
    expect_true(gdg_model_cpl_word(0) == ('h23 | 'h08 << 8), "dispatch failure has no engine");
    expect_true(gdg_model_checksum(0) == 0 && gdg_model_cpl_word(2) == 0, "dispatch failure has no checksum");
    gdg_model_set_link(1, 1);
    expect_true(gdg_model_run() == 0, "peer encode runs");
    bad = 0;
    for (int t = 0; t < M * STRIP_BYTES; t++)
      if (gdg_model_peer_read8(1, PEER_BASE + t) != expected_output(t / STRIP_BYTES, t % STRIP_BYTES)) bad++;
    expect_true(bad == 0, "peer output bytes, wrapping at 4 GB");
    expect_true(gdg_model_peer_read8(0, PEER_BASE) == 0, "other peer untouched");

    // Bad descriptor words
    gdg_model_desc_word(0, 32'h0000_3F21 | 1 << 18);
    expect_true(gdg_model_desc_check() == 'h01, "opcode 15");
    gdg_model_desc_word(0, 32'h0000_4121);
    gdg_model_desc_word(1, 0);
    expect_true(gdg_model_desc_check() == 'h03, "m = 0");

    // Errors are counted, not hidden
    expect_true(gdg_model_error_count() == 0, "no model errors so far");
    gdg_model_desc_word(194, 0);
    expect_true(gdg_model_error_count() == 1, "index 194 is counted as an error");
    void'(gdg_model_checksum(32));
    expect_true(gdg_model_error_count() == 2, "source 32 is counted as an error");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "DPI check failed");
    $finish;
  end

endmodule
