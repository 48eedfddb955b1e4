`timescale 1ns/1ps

// Self-test of the DP16KD model in the configurations the netlist uses and in x18
// NORMAL, against plain arrays with the read-during-write behaviour that Yosys maps
// onto each of them. +plant_ram_latency must make it fail.
module tb_cells;
  logic clk = 1'b0;
  always #5.0 clk = ~clk;

  int errors [4];
  int reads [4];
  bit done [4];

  ram_check #(.WIDTH(36), .MODE("NORMAL"))          wide      (.clk, .errors(errors[0]), .reads(reads[0]), .done(done[0]));
  ram_check #(.WIDTH(18), .MODE("READBEFOREWRITE")) half      (.clk, .errors(errors[1]), .reads(reads[1]), .done(done[1]));
  ram_check #(.WIDTH(9),  .MODE("READBEFOREWRITE")) byte_wide (.clk, .errors(errors[2]), .reads(reads[2]), .done(done[2]));
  ram_check #(.WIDTH(18), .MODE("NORMAL"))          held      (.clk, .errors(errors[3]), .reads(reads[3]), .done(done[3]));

  initial begin
    wait (done[0] && done[1] && done[2] && done[3]);
    $display("x36: %0d reads, %0d errors", reads[0], errors[0]);
    $display("x18 read before write: %0d reads, %0d errors", reads[1], errors[1]);
    $display("x9 read before write: %0d reads, %0d errors", reads[2], errors[2]);
    $display("x18 normal: %0d reads, %0d errors", reads[3], errors[3]);
    $display("%0d passed, %0d failed", reads.sum() - errors.sum(), errors.sum());
    $finish;
  end
endmodule

// Random writes with random byte enables and random reads through one DP16KD. At x36
// port A writes and port B reads. At x18 and x9 port A also reads, the old word in
// READBEFOREWRITE and its held output during a write in NORMAL.
module ram_check #(
  parameter int    WIDTH = 36,
  parameter string MODE = "NORMAL"
) (
  input  logic clk,
  output int   errors,
  output int   reads,
  output bit   done
);
  localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : 3;
  localparam int DEPTH = 1 << (14 - SHIFT);

  logic [17:0] dia = '0;
  logic [17:0] dib = '0;
  logic [13:0] ada = '0;
  logic [13:0] adb = '0;
  logic        cea = 1'b0;
  logic        ceb = 1'b0;
  logic        wea = 1'b0;
  logic        oceb = 1'b1;
  logic        ocea = 1'b1;
  logic        clka;
  logic        clkb;
  logic        rsta = 1'b0;
  logic        rstb = 1'b0;
  logic        web = 1'b0;
  logic [17:0] doa;
  logic [17:0] dob;

  assign clka = clk;
  assign clkb = clk;

  DP16KD #(.DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .WRITEMODE_A(MODE), .WRITEMODE_B(MODE),
           .RESETMODE("ASYNC"), .ASYNC_RESET_RELEASE("ASYNC"), .GSR("DISABLED")) ram (
    .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]),
    .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]), .DIA5(dia[5]),
    .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]), .ADA13(ada[13]), .ADA12(ada[12]),
    .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]), .ADA7(ada[7]), .ADA6(ada[6]), .ADA5(ada[5]),
    .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]), .ADA1(ada[1]), .ADA0(ada[0]), .CEA(cea), .OCEA(ocea), .CLKA(clka),
    .WEA(wea), .RSTA(rsta), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0), .DOA17(doa[17]), .DOA16(doa[16]),
    .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]), .DOA11(doa[11]), .DOA10(doa[10]),
    .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]), .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]),
    .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]), .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]),
    .DIB14(dib[14]), .DIB13(dib[13]), .DIB12(dib[12]), .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]),
    .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]), .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]),
    .DIB1(dib[1]), .DIB0(dib[0]), .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]),
    .ADB9(adb[9]), .ADB8(adb[8]), .ADB7(adb[7]), .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]),
    .ADB2(adb[2]), .ADB1(adb[1]), .ADB0(adb[0]), .CEB(ceb), .OCEB(oceb), .CLKB(clkb), .WEB(web), .RSTB(rstb),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0), .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]),
    .DOB13(dob[13]), .DOB12(dob[12]), .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]),
    .DOB7(dob[7]), .DOB6(dob[6]), .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]),
    .DOB0(dob[0])
  );

  logic [WIDTH-1:0] reference [DEPTH];
  logic [WIDTH-1:0] expected_a;
  logic [WIDTH-1:0] expected_b;
  logic [WIDTH-1:0] data;
  logic [3:0]       byte_enable;
  int               write_address;
  int               read_address;
  bit               write;
  bit               read;

  function automatic logic [WIDTH-1:0] merged(logic [WIDTH-1:0] old, logic [WIDTH-1:0] value, logic [3:0] enable);
    for (int b = 0; b < WIDTH / 9; b++) if (enable[b]) old[b * 9 +: 9] = value[b * 9 +: 9];
    return old;
  endfunction

  function automatic logic [WIDTH-1:0] seen_a();
    return WIDTH == 36 ? {dob, doa} : WIDTH'(doa);
  endfunction

  function automatic logic [WIDTH-1:0] seen_b();
    return WIDTH == 36 ? {dob, doa} : WIDTH'(dob);
  endfunction

  initial begin
    foreach (reference[i]) reference[i] = '0;
    expected_a = '0;
    expected_b = '0;
    errors = 0;
    reads = 0;
    done = 0;
    for (int step = 0; step < 20000; step++) begin
      @(negedge clk);

      // a small address range, so that reads meet recent writes
      write = $urandom_range(1) == 1;
      read = $urandom_range(3) != 0;
      write_address = $urandom_range(31);
      read_address = $urandom_range(31);
      if (step % 7 == 0) read_address = write_address;
      data = {$urandom, $urandom};
      byte_enable = WIDTH == 9 ? 4'b0001 : 4'($urandom_range(15));

      if (WIDTH == 36) begin
        {dib, dia} = data;
        ada = {9'(write_address), 1'b0, byte_enable};
        cea = write;
        wea = 1'b1;
        adb = {9'(read_address), 5'b0};
      end else if (WIDTH == 18) begin
        dia = data;
        ada = {10'(write_address), 2'b0, byte_enable[1:0]};
        cea = 1'b1;
        wea = write;
        adb = {10'(read_address), 4'b0};
      end else begin
        dia = data;
        ada = {11'(write_address), 3'b0};
        cea = 1'b1;
        wea = write;
        adb = {11'(read_address), 3'b0};
      end
      ceb = read;

      if (read) expected_b = reference[read_address];
      if (WIDTH != 36 && (MODE == "READBEFOREWRITE" || !write)) expected_a = reference[write_address];
      if (write) reference[write_address] = merged(reference[write_address], data, byte_enable);

      @(posedge clk);
      #1.0;
      reads++;
      if (seen_b() != expected_b) begin
        errors++;
        if (errors <= 4) $display("x%0d read port: 0x%0h, expected 0x%0h", WIDTH, seen_b(), expected_b);
      end
      if (WIDTH != 36) begin
        reads++;
        if (seen_a() != expected_a) begin
          errors++;
          if (errors <= 4) $display("x%0d write port: 0x%0h, expected 0x%0h", WIDTH, seen_a(), expected_a);
        end
      end
    end
    done = 1;
  end
endmodule

// A configuration the model does not cover, which must stop the run
module tb_cells_refused;
  DP16KD #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_B("OUTREG")) ram ();
  initial #10 $display("an output register was accepted");
endmodule
