// Dual-clock FIFO in LUT RAM, in block RAM and with a registered write, side by side
`timescale 1ns / 1ps
module tb_async_fifo;

  localparam int WIDTH      = 40;
  localparam int DEPTH_LOG2 = 4;
  localparam int WORDS      = 20000;

  // clocks and resets
  logic wr_clk = 0;
  logic rd_clk = 0;
  logic wr_rst = 1;
  logic rd_rst = 1;
  real  wr_half = 3.75;
  real  rd_half = 10.0;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  // results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) passed++;
    else begin
      failed++;
      $display("%t FAIL: %s", $realtime, name);
    end
  endtask

  // three FIFOs
  logic                  wr_valid [3];
  logic                  wr_ready [3];
  logic [WIDTH-1:0]      wr_data [3];
  logic [DEPTH_LOG2:0]   wr_count [3];
  logic                  rd_valid [3];
  logic                  rd_ready [3];
  logic [WIDTH-1:0]      rd_data [3];
  logic [DEPTH_LOG2:0]   rd_count [3];

  gdg_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) lut_fifo (
    .wr_clk, .wr_rst, .wr_valid(wr_valid[0]), .wr_ready(wr_ready[0]), .wr_data(wr_data[0]),
    .wr_count(wr_count[0]), .rd_clk, .rd_rst, .rd_valid(rd_valid[0]), .rd_ready(rd_ready[0]),
    .rd_data(rd_data[0]), .rd_count(rd_count[0]));

  gdg_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .BLOCK_RAM(1'b1)) block_fifo (
    .wr_clk, .wr_rst, .wr_valid(wr_valid[1]), .wr_ready(wr_ready[1]), .wr_data(wr_data[1]),
    .wr_count(wr_count[1]), .rd_clk, .rd_rst, .rd_valid(rd_valid[1]), .rd_ready(rd_ready[1]),
    .rd_data(rd_data[1]), .rd_count(rd_count[1]));

  gdg_async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .WRITE_REGISTER(1'b1)) registered_fifo (
    .wr_clk, .wr_rst, .wr_valid(wr_valid[2]), .wr_ready(wr_ready[2]), .wr_data(wr_data[2]),
    .wr_count(wr_count[2]), .rd_clk, .rd_rst, .rd_valid(rd_valid[2]), .rd_ready(rd_ready[2]),
    .rd_data(rd_data[2]), .rd_count(rd_count[2]));

  // writers and readers
  // Each word carries its sequence number, so order, loss and duplication all show
  // as a wrong number. A reset clears both FIFOs, and both sides restart the count.
  int written [3];
  int read_out [3];
  int errors [3] = '{0, 0, 0};
  int count_errors [3] = '{0, 0, 0};
  int wr_count_errors [3] = '{0, 0, 0};
  int write_percent = 70;
  int read_percent = 70;
  bit reader_eager = 0;
  bit clearing = 0;

  for (genvar f = 0; f < 3; f++) begin : sides
    always_ff @(posedge wr_clk) begin
      if (wr_rst || clearing) begin
        wr_valid[f] <= 1'b0;
        written[f]  <= 0;
      end else begin
        if (wr_valid[f] && wr_ready[f]) written[f] <= written[f] + 1;
        if (!wr_valid[f] || wr_ready[f]) begin
          wr_valid[f] <= $urandom_range(99) < write_percent;
          wr_data[f]  <= {8'(f), 32'(written[f] + (wr_valid[f] && wr_ready[f] ? 1 : 0))};
        end
      end
    end

    // A reader that holds rd_ready high while the FIFO is empty must still see the
    // right head word when rd_valid rises.
    always_ff @(posedge rd_clk) begin
      if (rd_rst || clearing) begin
        rd_ready[f] <= 1'b0;
        read_out[f] <= 0;
      end else begin
        rd_ready[f] <= reader_eager || $urandom_range(99) < read_percent;
        if (rd_valid[f] && rd_ready[f]) begin
          if (rd_data[f] != {8'(f), 32'(read_out[f])}) errors[f] <= errors[f] + 1;
          read_out[f] <= read_out[f] + 1;
        end
        if (rd_count[f] != '0 && !rd_valid[f] && f == 1) count_errors[f] <= count_errors[f] + 1;
        if (rd_count[f] > (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2)) count_errors[f] <= count_errors[f] + 1;
      end
    end

    always_ff @(posedge wr_clk) begin
      if (!wr_rst && wr_count[f] > (DEPTH_LOG2 + 1)'(1 << DEPTH_LOG2))
        wr_count_errors[f] <= wr_count_errors[f] + 1;
    end
  end

  // phases
  task automatic run_words(input int words);
    int start [3];
    int cycles = 0;
    start = read_out;
    while ((read_out[0] < start[0] + words || read_out[1] < start[1] + words ||
            read_out[2] < start[2] + words) && cycles < 1000000) begin
      @(posedge rd_clk);
      cycles++;
    end
  endtask

  task automatic clear_both(input bit write_side);
    @(posedge wr_clk);
    clearing = 1;
    if (write_side) wr_rst = 1; else rd_rst = 1;
    repeat (3) @(posedge rd_clk);
    if (write_side) wr_rst = 0; else rd_rst = 0;
    repeat (2) @(posedge rd_clk);
    clearing = 0;
  endtask

  initial begin
    repeat (4) @(posedge rd_clk);
    wr_rst = 0;
    rd_rst = 0;

    // fast writer, slow reader
    run_words(WORDS / 4);
    check(read_out[0] >= WORDS / 4 && read_out[1] >= WORDS / 4 && read_out[2] >= WORDS / 4,
          "fast writer: every FIFO delivers");

    // slow writer, fast reader that waits with rd_ready high
    clear_both(1'b1);
    wr_half = 10.0;
    rd_half = 3.75;
    write_percent = 40;
    reader_eager = 1;
    run_words(WORDS / 4);
    check(read_out[0] >= WORDS / 4 && read_out[1] >= WORDS / 4 && read_out[2] >= WORDS / 4,
          "eager reader: every FIFO delivers");

    // near clocks, bursty both sides, cleared from the read side
    clear_both(1'b0);
    wr_half = 5.1;
    rd_half = 4.9;
    write_percent = 90;
    read_percent = 30;
    reader_eager = 0;
    run_words(WORDS / 4);
    check(read_out[0] >= WORDS / 4 && read_out[1] >= WORDS / 4 && read_out[2] >= WORDS / 4,
          "near clocks: every FIFO delivers");

    read_percent = 95;
    write_percent = 20;
    run_words(WORDS / 4);

    check(errors[0] == 0, "LUT RAM FIFO: words in order, none lost or repeated");
    check(errors[1] == 0, "block RAM FIFO: words in order, none lost or repeated");
    check(count_errors[0] == 0 && wr_count_errors[0] == 0, "LUT RAM FIFO: counts within the depth");
    check(wr_count_errors[1] == 0, "block RAM FIFO: write count within the depth");
    check(count_errors[1] == 0, "block RAM FIFO: rd_count never ahead of rd_valid");
    check(errors[2] == 0, "registered write FIFO: words in order, none lost or repeated");
    check(count_errors[2] == 0 && wr_count_errors[2] == 0, "registered write FIFO: counts within the depth");
    $display("LUT RAM FIFO: %0d words read, block RAM FIFO: %0d, registered write FIFO: %0d",
             read_out[0], read_out[1], read_out[2]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "async FIFO test failed");
    $finish;
  end

endmodule
