// ECC_INJECT entries of the trace unit: stamp, wait behind busy queues, overflow
module tb_trace;

  logic        clk = 0;
  logic        rst = 1;
  logic [19:0] probe = '0;
  logic [1:0]  rd_valid = '0;
  logic [1:0]  rd_last = '0;
  logic        inject_arm = 0;
  logic [5:0]  inject = '0;
  logic        control_write = 0;
  logic [3:0]  control_wdata = '0;
  logic [3:0]  control;
  logic [31:0] status;
  logic        read_addr_write = 0;
  logic [15:0] read_addr_wdata = '0;
  logic [15:0] read_addr;
  logic [35:0] read_data;
  int          failures = 0;

  gdg_trace dut (
    .clk, .rst, .probe,
    .rd_valid, .rd_last, .rd_tag(12'd5), .rd_err(2'b00),
    .wr_resp_valid(2'b00), .wr_resp_tag(12'd0), .wr_resp_err(2'b00),
    .conf_valid(2'b00), .conf_id(12'd0), .conf_status(6'd0),
    .inject_arm, .inject,
    .control_write, .control_wdata, .control, .status,
    .read_addr_write, .read_addr_wdata, .read_addr, .read_advance(1'b0), .read_data);

  always #10 clk = ~clk;

  task automatic check(bit condition, string what);
    $display("%s %s", condition ? "PASS" : "FAIL", what);
    if (!condition) failures++;
  endtask

  task automatic command(logic [3:0] value);
    @(negedge clk);
    control_write = 1;
    control_wdata = value;
    @(negedge clk);
    control_write = 0;
  endtask

  // Pulses the arm for one cycle and returns the cycle counter it is stamped with. The
  // boundary inputs are registered and the counter leaves reset at -1, so it runs one
  // behind the boundary cycle in which the arm is driven.
  task automatic arm(logic [5:0] value, output logic [21:0] stamp);
    @(negedge clk);
    inject_arm = 1;
    inject = value;
    stamp = dut.cycle[21:0] + 22'd1;
    @(negedge clk);
    inject_arm = 0;
  endtask

  // Reads the trace for ECC_INJECT entries
  task automatic find_injections(output int count, output logic [35:0] last, output int index);
    count = 0;
    index = -1;
    for (int i = 0; i < int'(status[31:16]); i++) begin
      @(negedge clk);
      read_addr_write = 1;
      read_addr_wdata = 16'(i);
      @(negedge clk);
      read_addr_write = 0;
      @(negedge clk);
      if (read_data[35:32] == 4'b0111) begin
        count++;
        last = read_data;
        index = i;
      end
    end
  endtask

  // Read bursts of one beat on channel 0, one a cycle, keep a queue busy
  task automatic busy(int cycles);
    @(negedge clk);
    rd_valid = 2'b01;
    rd_last = 2'b01;
    repeat (cycles) @(negedge clk);
    rd_valid = 2'b00;
    rd_last = 2'b00;
  endtask

  initial begin
    logic [21:0] stamp;
    logic [21:0] ignored;
    logic [35:0] entry;
    int          count;
    int          index;

    repeat (3) @(negedge clk);
    rst = 0;

    // an arm while idle
    command(4'b0011);
    repeat (5) @(negedge clk);
    arm(6'h29, stamp);
    repeat (5) @(negedge clk);
    find_injections(count, entry, index);
    check(count == 1 && entry[30:25] == 6'h29 && entry[31] == 0 && entry[24:22] == 0 && entry[21:0] == stamp,
          $sformatf("idle arm: one entry, value 0x29, stamp %0d (found %0d, 0x%09h)", stamp, count, entry));
    check(!status[3], "idle arm: no overflow");

    // an arm behind a busy queue waits and keeps its stamp
    command(4'b1000);
    command(4'b0011);
    fork
      busy(20);
      begin
        repeat (5) @(negedge clk);
        arm(6'h16, stamp);
      end
    join
    repeat (10) @(negedge clk);
    find_injections(count, entry, index);
    check(count == 1 && entry[30:25] == 6'h16 && entry[21:0] == stamp && index > 20,
          $sformatf("arm behind a busy queue: written after the bursts (entry %0d) with stamp %0d (found %0d, 0x%09h)",
                    index, stamp, count, entry));
    check(!status[3], "arm behind a busy queue: no overflow");

    // a second arm while the first still waits
    command(4'b1000);
    command(4'b0011);
    fork
      busy(20);
      begin
        repeat (5) @(negedge clk);
        arm(6'h11, ignored);
        repeat (2) @(negedge clk);
        arm(6'h21, ignored);
      end
    join
    repeat (10) @(negedge clk);
    check(status[3], "second arm while one waits sets overflow");

    // clear drops a waiting arm
    command(4'b1000);
    command(4'b0011);
    fork
      busy(20);
      begin
        repeat (5) @(negedge clk);
        arm(6'h12, ignored);
        command(4'b1000);
        command(4'b0011);
      end
    join
    repeat (10) @(negedge clk);
    find_injections(count, entry, index);
    check(count == 0 && !status[3], $sformatf("clear drops a waiting arm (found %0d)", count));

    $display("%0d failed", failures);
    $finish;
  end

endmodule
