`timescale 1ns/1ps

// Simulation models of the ECP5 cells that the Yosys simulation library leaves as
// black boxes. The flip-flops, LUTs, carry chains, distributed RAM and I/O buffers
// come from that library (common_sim.vh and ccu2c_sim.vh in `yosys-config --datdir`/ecp5).

// Block RAM, 18 kbit, two ports. Only what synth_ecp5 writes for this design is
// modelled: x9, x18 and x36 words, NORMAL and READBEFOREWRITE, no output register and
// chip select decode 0b000. Any other parameter value stops the simulation at time 0.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter [319:0] INITVAL_00 = 320'h0;
  parameter [319:0] INITVAL_01 = 320'h0;
  parameter [319:0] INITVAL_02 = 320'h0;
  parameter [319:0] INITVAL_03 = 320'h0;
  parameter [319:0] INITVAL_04 = 320'h0;
  parameter [319:0] INITVAL_05 = 320'h0;
  parameter [319:0] INITVAL_06 = 320'h0;
  parameter [319:0] INITVAL_07 = 320'h0;
  parameter [319:0] INITVAL_08 = 320'h0;
  parameter [319:0] INITVAL_09 = 320'h0;
  parameter [319:0] INITVAL_0A = 320'h0;
  parameter [319:0] INITVAL_0B = 320'h0;
  parameter [319:0] INITVAL_0C = 320'h0;
  parameter [319:0] INITVAL_0D = 320'h0;
  parameter [319:0] INITVAL_0E = 320'h0;
  parameter [319:0] INITVAL_0F = 320'h0;
  parameter [319:0] INITVAL_10 = 320'h0;
  parameter [319:0] INITVAL_11 = 320'h0;
  parameter [319:0] INITVAL_12 = 320'h0;
  parameter [319:0] INITVAL_13 = 320'h0;
  parameter [319:0] INITVAL_14 = 320'h0;
  parameter [319:0] INITVAL_15 = 320'h0;
  parameter [319:0] INITVAL_16 = 320'h0;
  parameter [319:0] INITVAL_17 = 320'h0;
  parameter [319:0] INITVAL_18 = 320'h0;
  parameter [319:0] INITVAL_19 = 320'h0;
  parameter [319:0] INITVAL_1A = 320'h0;
  parameter [319:0] INITVAL_1B = 320'h0;
  parameter [319:0] INITVAL_1C = 320'h0;
  parameter [319:0] INITVAL_1D = 320'h0;
  parameter [319:0] INITVAL_1E = 320'h0;
  parameter [319:0] INITVAL_1F = 320'h0;
  parameter [319:0] INITVAL_20 = 320'h0;
  parameter [319:0] INITVAL_21 = 320'h0;
  parameter [319:0] INITVAL_22 = 320'h0;
  parameter [319:0] INITVAL_23 = 320'h0;
  parameter [319:0] INITVAL_24 = 320'h0;
  parameter [319:0] INITVAL_25 = 320'h0;
  parameter [319:0] INITVAL_26 = 320'h0;
  parameter [319:0] INITVAL_27 = 320'h0;
  parameter [319:0] INITVAL_28 = 320'h0;
  parameter [319:0] INITVAL_29 = 320'h0;
  parameter [319:0] INITVAL_2A = 320'h0;
  parameter [319:0] INITVAL_2B = 320'h0;
  parameter [319:0] INITVAL_2C = 320'h0;
  parameter [319:0] INITVAL_2D = 320'h0;
  parameter [319:0] INITVAL_2E = 320'h0;
  parameter [319:0] INITVAL_2F = 320'h0;
  parameter [319:0] INITVAL_30 = 320'h0;
  parameter [319:0] INITVAL_31 = 320'h0;
  parameter [319:0] INITVAL_32 = 320'h0;
  parameter [319:0] INITVAL_33 = 320'h0;
  parameter [319:0] INITVAL_34 = 320'h0;
  parameter [319:0] INITVAL_35 = 320'h0;
  parameter [319:0] INITVAL_36 = 320'h0;
  parameter [319:0] INITVAL_37 = 320'h0;
  parameter [319:0] INITVAL_38 = 320'h0;
  parameter [319:0] INITVAL_39 = 320'h0;
  parameter [319:0] INITVAL_3A = 320'h0;
  parameter [319:0] INITVAL_3B = 320'h0;
  parameter [319:0] INITVAL_3C = 320'h0;
  parameter [319:0] INITVAL_3D = 320'h0;
  parameter [319:0] INITVAL_3E = 320'h0;
  parameter [319:0] INITVAL_3F = 320'h0;

  // A run with +plant_ram_latency answers every read one clock edge late, so that
  // the smoke test can be seen to fail on such a memory without a second build.
  bit late;

  initial late = $test$plusargs("plant_ram_latency");

  // Pins as buses
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
                           DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
                           DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        enable_a = CEA && {CSA2, CSA1, CSA0} == 3'b000;
  wire        enable_b = CEB && {CSB2, CSB1, CSB0} == 3'b000;
  wire        clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        async_reset_a = RESETMODE == "ASYNC" ? RSTA : 1'b0;
  wire        async_reset_b = RESETMODE == "ASYNC" ? RSTB : 1'b0;

  localparam bit PSEUDO_DUAL = DATA_WIDTH_A == 36;
  localparam bit WIDE_READ = DATA_WIDTH_B == 36;

  // Output latches and the late copies. A x36 read drives the A pins with its lower half.
  logic [17:0] out_a [2];
  logic [17:0] out_b [2];
  logic [17:0] out_wide [2];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = WIDE_READ ? out_wide[late] : out_a[late];
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = out_b[late];

  // The array as 1,024 words of 18 bits. A x9 word is one half of an 18-bit word
  // (address bit 3 picks the upper half), and a x36 word is two 18-bit words, the
  // lower one on the A pins. This is the layout Yosys assumes when it maps mixed
  // widths (lattice/brams_map_16kd.v in its data directory).
  logic [17:0] words [1024];

  function automatic bit width_ok(int width);
    return width == 9 || width == 18 || width == 36;
  endfunction

  // Refused configurations
  initial begin
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B))
      $fatal(1, "%m: DP16KD data widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (WIDE_READ && !PSEUDO_DUAL)
      $fatal(1, "%m: DP16KD x36 read needs the x36 write port");
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "%m: DP16KD output register modes %s and %s are not modelled", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: DP16KD reset mode %s is not modelled", RESETMODE);
    if (ASYNC_RESET_RELEASE != RESETMODE)
      $fatal(1, "%m: DP16KD reset release %s with reset mode %s is not modelled", ASYNC_RESET_RELEASE, RESETMODE);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: DP16KD chip select decode %s and %s is not modelled", CSDECODE_A, CSDECODE_B);
    if (!(WRITEMODE_A inside {"NORMAL", "READBEFOREWRITE"}) || !(WRITEMODE_B inside {"NORMAL", "READBEFOREWRITE"}))
      $fatal(1, "%m: DP16KD write modes %s and %s are not modelled", WRITEMODE_A, WRITEMODE_B);
    if (!(CLKAMUX inside {"CLKA", "INV"}) || !(CLKBMUX inside {"CLKB", "INV"}))
      $fatal(1, "%m: DP16KD clock inversions %s and %s are not modelled", CLKAMUX, CLKBMUX);
  end

  // Initial contents, 16 words of 18 bits in every 20 bits of an INITVAL
  localparam logic [319:0] ROWS [64] = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05,
    INITVAL_06, INITVAL_07, INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E,
    INITVAL_0F, INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
    INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F, INITVAL_20,
    INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27, INITVAL_28, INITVAL_29,
    INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F, INITVAL_30, INITVAL_31, INITVAL_32,
    INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37, INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B,
    INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial begin
    for (int row = 0; row < 64; row++)
      for (int i = 0; i < 16; i++) words[row * 16 + i] = ROWS[row][i * 20 +: 18];
    out_a = '{default: '0};
    out_b = '{default: '0};
    out_wide = '{default: '0};
  end

  // Reads at one port's width, x9 and x18 in the low bits
  function automatic logic [35:0] read_word(int width, logic [13:0] address);
    logic [17:0] word = words[address[13:4]];
    case (width)
      36: return {words[{address[13:5], 1'b1}], words[{address[13:5], 1'b0}]};
      18: return {18'b0, word};
      default: return {27'b0, address[3] ? word[17:9] : word[8:0]};
    endcase
  endfunction

  // A write becomes up to two whole 18-bit words with the unwritten bytes kept.
  // Byte enables sit on the low address pins at x18 (two) and x36 (four).
  typedef struct packed {
    logic        enable;
    logic [9:0]  index;
    logic [17:0] value;
  } word_write_t;

  function automatic word_write_t merge(logic [9:0] index, logic [1:0] byte_enable, logic [17:0] data);
    logic [17:0] value = words[index];
    if (byte_enable[0]) value[8:0] = data[8:0];
    if (byte_enable[1]) value[17:9] = data[17:9];
    return '{enable: |byte_enable, index: index, value: value};
  endfunction

  function automatic word_write_t write_low(int width, logic [13:0] address, logic [35:0] data);
    case (width)
      36: return merge({address[13:5], 1'b0}, address[1:0], data[17:0]);
      18: return merge(address[13:4], address[1:0], data[17:0]);
      default: return merge(address[13:4], address[3] ? 2'b10 : 2'b01, {data[8:0], data[8:0]});
    endcase
  endfunction

  function automatic word_write_t write_high(int width, logic [13:0] address, logic [35:0] data);
    if (width == 36) return merge({address[13:5], 1'b1}, address[3:2], data[35:18]);
    return '0;
  endfunction

  // Read data after an enabled edge: the old word, or the held output during a NORMAL write
  function automatic logic [17:0] port_result(string mode, bit write, int width, logic [13:0] address,
                                              logic [17:0] held);
    logic [35:0] word = read_word(width, address);
    if (!write || mode == "READBEFOREWRITE") return word[17:0];
    return held;
  endfunction

  // Port A, or the x36 write port
  word_write_t a_low;
  word_write_t a_high;

  assign a_low  = PSEUDO_DUAL ? write_low(36, address_a, {data_in_b, data_in_a})
                              : write_low(DATA_WIDTH_A, address_a, {18'b0, data_in_a});
  assign a_high = PSEUDO_DUAL ? write_high(36, address_a, {data_in_b, data_in_a}) : '0;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (RSTA) begin
      if (enable_a && WEA) $fatal(1, "%m: DP16KD reset during a write on port A is not modelled");
      out_a <= '{default: '0};
    end else begin
      if (enable_a) begin
        if (WEA && a_low.enable) words[a_low.index] <= a_low.value;
        if (WEA && a_high.enable) words[a_high.index] <= a_high.value;
        if (!PSEUDO_DUAL) out_a[0] <= port_result(WRITEMODE_A, WEA, DATA_WIDTH_A, address_a, out_a[0]);
      end
      out_a[1] <= out_a[0];
    end
  end

  // Port B, or the read port
  word_write_t b_low;

  assign b_low = write_low(DATA_WIDTH_B, address_b, {18'b0, data_in_b});

  always @(posedge clock_b or posedge async_reset_b) begin
    if (RSTB) begin
      if (enable_b && WEB) $fatal(1, "%m: DP16KD reset during a write on port B is not modelled");
      out_b <= '{default: '0};
      out_wide <= '{default: '0};
    end else begin
      if (enable_b && WIDE_READ) begin
        if (WEB) $fatal(1, "%m: DP16KD write on the read port of a x36 configuration");
        {out_b[0], out_wide[0]} <= read_word(36, address_b);
      end else if (enable_b) begin
        if (WEB && b_low.enable) words[b_low.index] <= b_low.value;
        out_b[0] <= port_result(WRITEMODE_B, WEB, DATA_WIDTH_B, address_b, out_b[0]);
      end
      out_b[1] <= out_b[0];
      out_wide[1] <= out_wide[0];
    end
  end

  wire unused = &{OCEA, OCEB, 1'b0};
endmodule

// PLL. The outputs are generated from time, as the io_sim PLL models do, with a
// nominal 25 MHz reference, so the frequencies and phases follow the dividers and
// phase settings of the instance but neither CLKI nor the feedback path is used.
module EHXPLLL (
  input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST,
  input  ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK,
  output INTLOCK, REFCLK, CLKINTFB
);
  parameter CLKI_DIV = 1;
  parameter CLKFB_DIV = 1;
  parameter CLKOP_DIV = 8;
  parameter CLKOS_DIV = 8;
  parameter CLKOS2_DIV = 8;
  parameter CLKOS3_DIV = 8;
  parameter CLKOP_ENABLE = "ENABLED";
  parameter CLKOS_ENABLE = "DISABLED";
  parameter CLKOS2_ENABLE = "DISABLED";
  parameter CLKOS3_ENABLE = "DISABLED";
  parameter CLKOP_CPHASE = 0;
  parameter CLKOS_CPHASE = 0;
  parameter CLKOS2_CPHASE = 0;
  parameter CLKOS3_CPHASE = 0;
  parameter CLKOP_FPHASE = 0;
  parameter CLKOS_FPHASE = 0;
  parameter CLKOS2_FPHASE = 0;
  parameter CLKOS3_FPHASE = 0;
  parameter FEEDBK_PATH = "CLKOP";
  parameter CLKOP_TRIM_POL = "RISING";
  parameter CLKOP_TRIM_DELAY = 0;
  parameter CLKOS_TRIM_POL = "RISING";
  parameter CLKOS_TRIM_DELAY = 0;
  parameter OUTDIVIDER_MUXA = "DIVA";
  parameter OUTDIVIDER_MUXB = "DIVB";
  parameter OUTDIVIDER_MUXC = "DIVC";
  parameter OUTDIVIDER_MUXD = "DIVD";
  parameter PLL_LOCK_MODE = 0;
  parameter PLL_LOCK_DELAY = 200;
  parameter STDBY_ENABLE = "DISABLED";
  parameter REFIN_RESET = "DISABLED";
  parameter SYNC_ENABLE = "DISABLED";
  parameter INT_LOCK_STICKY = "ENABLED";
  parameter DPHASE_SOURCE = "DISABLED";
  parameter PLLRST_ENA = "DISABLED";
  parameter INTFB_WAKE = "DISABLED";

  localparam real REFERENCE_PERIOD = 40.0;
  localparam real VCO_PERIOD = REFERENCE_PERIOD * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV);

  // Phase of each output against CLKOP, in VCO periods and eighths of one
  localparam real OS_DELAY  = VCO_PERIOD * (CLKOS_CPHASE - CLKOP_CPHASE) +
                              VCO_PERIOD * (CLKOS_FPHASE - CLKOP_FPHASE) / 8.0;
  localparam real OS2_DELAY = VCO_PERIOD * (CLKOS2_CPHASE - CLKOP_CPHASE) +
                              VCO_PERIOD * (CLKOS2_FPHASE - CLKOP_FPHASE) / 8.0;
  localparam real OS3_DELAY = VCO_PERIOD * (CLKOS3_CPHASE - CLKOP_CPHASE) +
                              VCO_PERIOD * (CLKOS3_FPHASE - CLKOP_FPHASE) / 8.0;

  // Refused settings
  initial begin
    if (FEEDBK_PATH != "CLKOP")
      $fatal(1, "%m: EHXPLLL feedback path %s is not modelled", FEEDBK_PATH);
    if (OUTDIVIDER_MUXA != "DIVA" || OUTDIVIDER_MUXB != "DIVB" || OUTDIVIDER_MUXC != "DIVC" ||
        OUTDIVIDER_MUXD != "DIVD")
      $fatal(1, "%m: EHXPLLL output multiplexers other than the dividers are not modelled");
    if (DPHASE_SOURCE != "DISABLED" || PLLRST_ENA != "DISABLED" || STDBY_ENABLE != "DISABLED")
      $fatal(1, "%m: EHXPLLL dynamic phase, reset and standby are not modelled");
    if (CLKOP_TRIM_DELAY != 0 || CLKOS_TRIM_DELAY != 0)
      $fatal(1, "%m: EHXPLLL output trim is not modelled");
    if (OS_DELAY < 0.0 || OS2_DELAY < 0.0 || OS3_DELAY < 0.0)
      $fatal(1, "%m: EHXPLLL output ahead of CLKOP is not modelled");
  end

  // Lock times of the io_sim models, which are told apart by instance name so
  // that a renamed PLL stops the run instead of taking the wrong one.
  real lock_time;

  initial begin
    string path = $sformatf("%m");
    if (find(path, "pll_core")) lock_time = 3000.0;
    else if (find(path, "pll_sdram")) lock_time = 3500.0;
    else $fatal(1, "%m: EHXPLLL instance without an io_sim lock time");
    LOCK = 1'b0;
    #(lock_time) LOCK = 1'b1;
  end

  function automatic bit find(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // Outputs, each starting low
  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
  end

  always #(VCO_PERIOD * CLKOP_DIV / 2.0) if (CLKOP_ENABLE == "ENABLED") CLKOP = ~CLKOP;

  initial begin
    #(OS_DELAY);
    forever #(VCO_PERIOD * CLKOS_DIV / 2.0) if (CLKOS_ENABLE == "ENABLED") CLKOS = ~CLKOS;
  end

  initial begin
    #(OS2_DELAY);
    forever #(VCO_PERIOD * CLKOS2_DIV / 2.0) if (CLKOS2_ENABLE == "ENABLED") CLKOS2 = ~CLKOS2;
  end

  initial begin
    #(OS3_DELAY);
    forever #(VCO_PERIOD * CLKOS3_DIV / 2.0) if (CLKOS3_ENABLE == "ENABLED") CLKOS3 = ~CLKOS3;
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  wire unused = &{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG, STDBY, PLLWAKESYNC, RST, ENCLKOP,
                  ENCLKOS, ENCLKOS2, ENCLKOS3, 1'b0};
endmodule

// Primary clock buffer with enable
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  assign CLKO = CLKI & CE;
endmodule

// Output DDR register, behaving as the io_sim RGMII cells do: both bits are taken
// at the rising edge, D0 is driven while SCLK is high and D1 while it is low.
module ODDRX1F (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  parameter GSR = "ENABLED";

  logic rise = 1'b0;
  logic fall = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rise <= 1'b0;
      fall <= 1'b0;
    end else begin
      rise <= D0;
      fall <= D1;
    end
  end

  assign Q = SCLK ? rise : fall;
endmodule

// Input DDR register, behaving as the io_sim RGMII cells do: the bit sampled at a
// rising edge (Q0) and the one at the falling edge after it (Q1) appear together
// after the next rising edge.
module IDDRX1F (
  input  D,
  input  SCLK,
  input  RST,
  output logic Q0,
  output logic Q1
);
  parameter GSR = "ENABLED";

  logic sample_rise = 1'b0;
  logic sample_fall = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) sample_rise <= 1'b0;
    else sample_rise <= D;
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) sample_fall <= 1'b0;
    else sample_fall <= D;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= sample_rise;
      Q1 <= sample_fall;
    end
  end
endmodule

// Input delay. The delay is left out, as in the io_sim cells, so the setup and hold
// at the input registers are not checked here.
module DELAYG (
  input  A,
  output Z
);
  parameter DEL_MODE = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  initial begin
    if (!(DEL_MODE inside {"SCLK_CENTERED", "SCLK_ALIGNED", "SCLK_ZEROHOLD", "USER_DEFINED"}))
      $fatal(1, "%m: DELAYG mode %s is not modelled", DEL_MODE);
  end

  assign Z = A;
endmodule

// Tristate buffer that Yosys leaves as a generic cell at the management and USB pins
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);
  assign Y = E ? A : 1'bz;
endmodule

// Bidirectional pad. The library's TRELLIS_IO compares T with z, which Verilator
// refuses as a tristate at a top-level port, so the netlist writer renames the pads
// to this model. Only the BIDIR direction is used by the design (SDRAM and USB data).
module gdg_trellis_io (
  inout  B,
  input  I,
  input  T,
  output O
);
  parameter DIR = "INPUT";

  initial begin
    if (DIR != "BIDIR") $fatal(1, "%m: TRELLIS_IO direction %s is not modelled", DIR);
  end

  assign B = T ? 1'bz : I;
  assign O = B;
endmodule
