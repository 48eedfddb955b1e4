// Self-checking smoke test of a whole engine against a host-memory model
`timescale 1ns/1ps
module gdg_engine_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic gated_clk;
  logic gated_enable;

  always #5 clk = ~clk;

  gdg_clock_gate gate (
    .clk          (clk),
    .enable       (1'b1),
    .test_enable  (1'b0),
    .gated_clk    (gated_clk),
    .gated_enable (gated_enable)
  );

  logic         load_valid = 1'b0;
  logic [7:0]   load_index = '0;
  logic [31:0]  load_word = '0;
  logic         load_start = 1'b0;
  logic         idle;
  logic         rd_req_valid;
  logic         rd_req_ready = 1'b1;
  logic [22:0]  rd_req_addr;
  logic [3:0]   rd_req_beats;
  logic [3:0]   rd_req_tag;
  logic         rd_valid = 1'b0;
  logic [127:0] rd_data = '0;
  logic [3:0]   rd_tag = '0;
  logic         rd_last = 1'b0;
  logic         wr_valid;
  logic         wr_ready = 1'b1;
  logic [22:0]  wr_addr;
  logic [3:0]   wr_beats;
  logic [3:0]   wr_tag;
  logic [127:0] wr_data;
  logic [15:0]  wr_strb;
  logic         wr_last;
  logic         msg_valid;
  logic [31:0]  msg_addr;
  logic [10:0]  msg_len;
  logic [3:0]   msg_id;
  logic [127:0] msg_data;
  logic [15:0]  msg_strb;
  logic         msg_last;
  logic         ev_rd_issue;
  logic         ev_wr_issue;
  logic         ev_msg_issue;
  logic         ev_issue_done;
  logic         ev_ecc_error;
  logic         ev_ecc_corrected;

  gdg_engine #(.ENGINE_ID(0)) dut (
    .clk              (clk),
    .rst              (rst),
    .gated_clk        (gated_clk),
    .gated_enable     (gated_enable),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_word        (load_word),
    .load_start       (load_start),
    .idle             (idle),
    .abort            (1'b0),
    .rd_req_valid     (rd_req_valid),
    .rd_req_ready     (rd_req_ready),
    .rd_req_addr      (rd_req_addr),
    .rd_req_beats     (rd_req_beats),
    .rd_req_tag       (rd_req_tag),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_tag           (rd_tag),
    .rd_last          (rd_last),
    .rd_err           (1'b0),
    .wr_valid         (wr_valid),
    .wr_ready         (wr_ready),
    .wr_addr          (wr_addr),
    .wr_beats         (wr_beats),
    .wr_tag           (wr_tag),
    .wr_data          (wr_data),
    .wr_strb          (wr_strb),
    .wr_last          (wr_last),
    .wr_resp_valid    (1'b0),
    .wr_resp_tag      (4'd0),
    .wr_resp_err      (1'b0),
    .msg_valid        (msg_valid),
    .msg_ready        (1'b0),
    .msg_addr         (msg_addr),
    .msg_len          (msg_len),
    .msg_id           (msg_id),
    .msg_data         (msg_data),
    .msg_strb         (msg_strb),
    .msg_last         (msg_last),
    .ev_rd_issue      (ev_rd_issue),
    .ev_wr_issue      (ev_wr_issue),
    .ev_msg_issue     (ev_msg_issue),
    .ev_issue_done    (ev_issue_done),
    .ev_ecc_error     (ev_ecc_error),
    .ev_ecc_corrected (ev_ecc_corrected),
    .ecc_inject       (6'd0),
    .ecc_inject_arm   (1'b0),
    .checksum_read    (1'b0),
    .checksum_index   (5'd0),
    .checksum_word    ()
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit condition);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // GF(2^8), polynomial 0x11D
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product = 8'h00;
    logic [7:0] shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) product ^= shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // host memory contents as a function of the byte address
  function automatic logic [7:0] memory_byte(input logic [26:0] address);
    logic [31:0] x;
    x = {5'd0, address} * 32'h9E3779B1;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x[7:0];
  endfunction

  // request: k = 3, m = 2, source list of three elements that split strips and
  // lanes, output list of two elements split in the middle of output 0
  localparam int K = 3;
  localparam int M = 2;

  logic [7:0]  coefficient [4][32];
  logic [31:0] source_address [3] = '{32'h0010_0000, 32'h0020_0007, 32'h0030_0003};
  logic [31:0] source_length  [3] = '{32'd20000, 32'd9000, 32'd20152};
  logic [31:0] output_address [2] = '{32'h0040_0005, 32'h0050_0000};
  logic [31:0] output_length  [2] = '{32'd10000, 32'd22768};

  function automatic logic [26:0] stream_address(input bit outputs, input int offset);
    int remaining = offset;
    for (int e = 0; e < 3; e++) begin
      int length = outputs ? (e < 2 ? output_length[e] : 0) : source_length[e];
      if (remaining < length)
        return outputs ? 27'(output_address[e] + remaining) : 27'(source_address[e] + remaining);
      remaining -= length;
    end
    return 27'h7FFFFFF;
  endfunction

  // read side: whole bursts back in request order after a short wait
  logic [22:0] pending_address [$];
  logic [3:0]  pending_beats [$];
  logic [3:0]  pending_tag [$];
  int          bursts_read = 0;

  always @(negedge clk) begin
    #1;
    if (rd_req_valid && rd_req_ready) begin
      pending_address.push_back(rd_req_addr);
      pending_beats.push_back(rd_req_beats);
      pending_tag.push_back(rd_req_tag);
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      rd_valid <= 1'b0;
      rd_last  <= 1'b0;
      if (pending_address.size() != 0) begin
        logic [22:0] beat_address;
        logic [3:0]  beats;
        logic [3:0]  tag;
        beat_address = pending_address.pop_front();
        beats        = pending_beats.pop_front();
        tag          = pending_tag.pop_front();
        repeat (6) @(negedge clk);
        for (int b = 0; b <= int'(beats); b++) begin
          for (int j = 0; j < 16; j++)
            rd_data[8*j +: 8] <= memory_byte({beat_address + 23'(b), 4'(j)});
          rd_valid <= 1'b1;
          rd_tag   <= tag;
          rd_last  <= b == int'(beats);
          @(negedge clk);
        end
        rd_valid <= 1'b0;
        rd_last  <= 1'b0;
        bursts_read++;
      end
    end
  end

  // write side
  logic [7:0] written [logic [26:0]];
  int         rewritten = 0;
  int         beats_written = 0;
  logic [22:0] burst_address;
  int          burst_beat = 0;

  always @(negedge clk) begin
    #1;
    if (wr_valid && wr_ready) begin
      if (burst_beat == 0) burst_address = wr_addr;
      for (int j = 0; j < 16; j++) begin
        if (wr_strb[j]) begin
          logic [26:0] address;
          address = {burst_address + 23'(burst_beat), 4'(j)};
          if (written.exists(address)) rewritten++;
          written[address] = wr_data[8*j +: 8];
        end
      end
      beats_written++;
      burst_beat = wr_last ? 0 : burst_beat + 1;
    end
  end

  int issue_done_count = 0;
  int message_count    = 0;
  int ecc_events       = 0;

  always @(negedge clk) begin
    #1;
    if (ev_issue_done) issue_done_count++;
    if (msg_valid) message_count++;
    if (ev_ecc_error || ev_ecc_corrected) ecc_events++;
  end

  task automatic load_descriptor();
    logic [31:0] words [194];
    for (int w = 0; w < 194; w++) words[w] = 32'd0;
    words[0] = {9'd0, 2'd0, 3'(M), 6'(K), 4'd1, 8'h5A};
    words[1] = {19'd0, 5'd2, 1'b0, 7'd3};
    for (int r = 0; r < 4; r++)
      for (int s = 0; s < 32; s++) begin
        coefficient[r][s] = 8'($urandom_range(1, 255));
        words[2 + 8 * r + s / 4][8 * (s % 4) +: 8] = coefficient[r][s];
      end
    for (int e = 0; e < 3; e++) begin
      words[34 + 2 * e] = source_address[e];
      words[35 + 2 * e] = source_length[e];
    end
    for (int e = 0; e < 2; e++) begin
      words[162 + 2 * e] = output_address[e];
      words[163 + 2 * e] = output_length[e];
    end
    for (int w = 0; w < 194; w++) begin
      @(negedge clk);
      load_valid <= 1'b1;
      load_index <= 8'(w);
      load_word  <= words[w];
    end
    @(negedge clk);
    load_valid <= 1'b0;
    load_start <= 1'b1;
    @(negedge clk);
    load_start <= 1'b0;
  endtask

  initial begin
    int cycles;
    int wrong;
    int missing;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    #1;
    check("engine idle after reset", idle === 1'b1);

    load_descriptor();
    cycles = 0;
    @(negedge clk);
    while (!idle && cycles < 300000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (20) @(negedge clk);
    check("request finishes and the engine goes idle", idle && cycles < 300000);

    wrong   = 0;
    missing = 0;
    for (int r = 0; r < M; r++) begin
      for (int offset = 0; offset < 16384; offset++) begin
        logic [7:0]  expected;
        logic [26:0] address;
        expected = 8'h00;
        for (int s = 0; s < K; s++)
          expected ^= gf_mul(coefficient[r][s], memory_byte(stream_address(1'b0, 16384 * s + offset)));
        address = stream_address(1'b1, 16384 * r + offset);
        if (!written.exists(address)) missing++;
        else if (written[address] != expected) begin
          if (wrong < 4)
            $display("  output %0d byte %0d at %h: got %h expected %h", r, offset, address,
                     written[address], expected);
          wrong++;
        end
      end
    end
    $display("  %0d cycles, %0d read bursts, %0d write beats, %0d bytes written", cycles,
             bursts_read, beats_written, written.size());
    check("every output byte is written", missing == 0);
    check("output bytes match the GF model", wrong == 0);
    check("no byte is written twice", rewritten == 0);
    check("no byte outside the output list is written", written.size() == 16384 * M);
    check("ev_issue_done pulses once", issue_done_count == 1);
    check("no message for a host destination", message_count == 0);
    check("no ECC event", ecc_events == 0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "gdg_engine_tb failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "gdg_engine_tb timed out");
  end

endmodule
