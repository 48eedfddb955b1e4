// Register pair across a clock and its copy delayed through a chain of LUTs
module hold_skew #(
  parameter bit LATE_CAPTURE = 1'b1
) (
  input  logic       clk,
  input  logic       d,
  output logic       q,
  output logic [7:0] count
);

  localparam int STAGES = 16;

  logic [STAGES:0] late_clock;
  logic            launch_clock;
  logic            capture_clock;
  logic            launch;
  logic            captured;
  logic [7:0]      late_count;

  assign late_clock[0] = clk;

  // Buffers are instantiated as LUT4 cells so synthesis cannot fold the chain.
  for (genvar i = 0; i < STAGES; i++) begin : delay
    LUT4 #(.INIT(16'hAAAA)) buffer (
      .A(late_clock[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clock[i+1]));
  end

  assign launch_clock  = LATE_CAPTURE ? clk : late_clock[STAGES];
  assign capture_clock = LATE_CAPTURE ? late_clock[STAGES] : clk;

  always_ff @(posedge launch_clock) launch <= d;

  always_ff @(posedge capture_clock) begin
    captured <= launch;
    q        <= captured;
  end

  // interior paths of both clocks
  always_ff @(posedge clk) count <= count + late_count[0];

  always_ff @(posedge late_clock[STAGES]) late_count <= late_count + 1'b1;

endmodule
