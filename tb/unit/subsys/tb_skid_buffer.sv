// Skid buffer: full rate, back-pressure on both sides, ready in and after reset
`timescale 1ns / 1ps

module tb_skid_buffer;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [15:0] in_data = '0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [15:0] out_data;

  gdg_skid_buffer #(.WIDTH(16)) dut (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit condition, string text);
    if (condition) passed++;
    else begin
      failed++;
      $display("%0t FAIL %s", $time, text);
    end
  endtask

  // scoreboard
  logic [15:0] expected [$];
  logic [15:0] sent;
  int          received;
  bit          held_valid;
  logic [15:0] held_data;
  int          cycle;
  int          first_out;
  int          last_out;

  always @(posedge clk) begin
    if (!rst) begin
      if (in_valid && in_ready) expected.push_back(in_data);
      if (held_valid) check(out_valid && out_data == held_data, "output changed while stalled");
      if (out_valid && out_ready) begin
        if (expected.size() == 0) check(1'b0, "beat out of an empty buffer");
        else check(out_data == expected.pop_front(), "beat out of order");
        if (received == 0) first_out = cycle;
        last_out = cycle;
        received++;
      end
      cycle++;
      held_valid <= out_valid && !out_ready;
      held_data  <= out_data;
    end
  end

  // source keeps a beat until it is taken
  task automatic offer(bit want);
    if (in_valid && in_ready) begin
      sent++;
      in_data <= sent;
    end
    if (!in_valid || in_ready) in_valid <= want;
  endtask

  int streak;
  int stalls;

  initial begin
    sent = 16'd1;
    in_data = 16'd1;

    // ready in reset and in the first cycle after it
    repeat (3) @(posedge clk);
    check(!in_ready && !out_valid, "ready or valid in reset");
    #1 rst = 1'b0;
    #1 check(!in_ready, "ready in the first cycle after reset");
    @(posedge clk);
    #1 check(in_ready, "not ready in the second cycle after reset");

    // full rate: 200 beats with both sides always willing
    @(negedge clk);
    out_ready = 1'b1;
    for (int i = 0; i < 201; i++) begin
      @(posedge clk);
      offer(i < 200);
    end
    repeat (3) @(posedge clk);
    streak = last_out - first_out + 1;
    check(received == 200 && streak == 200,
          $sformatf("full rate moved %0d beats in %0d cycles", received, streak));

    // back-pressure: both sides at random
    stalls = 0;
    for (int i = 0; i < 5000; i++) begin
      @(posedge clk);
      if (out_valid && !out_ready) stalls++;
      offer($urandom_range(3) != 0);
      out_ready <= $urandom_range(2) != 0;
    end
    @(posedge clk);
    in_valid <= 1'b0;
    out_ready <= 1'b1;
    repeat (4) @(posedge clk);
    check(expected.size() == 0 && !out_valid, "beats left in the buffer");
    check(stalls > 500, $sformatf("only %0d stalled cycles", stalls));
    $display("%0d beats received, %0d stalled cycles", received, stalls);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "skid buffer testbench failed");
    $finish;
  end

endmodule
