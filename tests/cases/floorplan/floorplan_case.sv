// Two engines' accumulate loops under the prototype's hierarchy names, with light stand-ins for the
// array and the codecs so that the case routes in a minute
module floorplan_case #(
  parameter int ENGINES = 2
) (
  input  logic               core_clk,
  input  logic               rst,
  input  logic               seed,
  output logic [ENGINES-1:0] parity
);

  case_subsystem #(.ENGINES(ENGINES)) subsystem (
    .clk    (core_clk),
    .rst    (rst),
    .seed   (seed),
    .parity (parity)
  );

endmodule

module case_subsystem #(
  parameter int ENGINES = 2
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               seed,
  output logic [ENGINES-1:0] parity
);

  for (genvar e = 0; e < ENGINES; e++) begin : engine
    case_engine #(.TAP(97 + 3 * e)) core (.clk(clk), .rst(rst), .seed(seed), .parity(parity[e]));
  end

endmodule

module case_engine #(
  parameter int TAP = 97
) (
  input  logic clk,
  input  logic rst,
  input  logic seed,
  output logic parity
);

  case_engine_core #(.TAP(TAP)) core (.clk(clk), .rst(rst), .seed(seed), .parity(parity));

endmodule

module case_engine_core #(
  parameter int TAP = 97
) (
  input  logic clk,
  input  logic rst,
  input  logic seed,
  output logic parity
);

  // Stimulus from a shift register with a tap of its own, so that synthesis cannot
  // share logic between the engines and every cell keeps its engine's name
  logic [127:0] pattern;

  always_ff @(posedge clk) begin
    pattern <= {pattern[126:0], seed ^ pattern[127] ^ pattern[125] ^ pattern[TAP]};
  end

  logic [511:0] products;
  logic [127:0] drain_data;

  case_mac_array mac_array (.clk(clk), .pattern(pattern), .products(products));

  case_pp_buffer pp_buffer (
    .clk        (clk),
    .pattern    (pattern),
    .products   (products),
    .drain_data (drain_data)
  );

  always_ff @(posedge clk) begin
    parity <= ^drain_data;
  end

endmodule

// Products from a few rotations of the stimulus, in place of the GF(2^8) array
module case_mac_array (
  input  logic         clk,
  input  logic [127:0] pattern,
  output logic [511:0] products
);

  logic [127:0] taken;

  always_ff @(posedge clk) begin
    taken    <= pattern;
    products <= {taken ^ {taken[0], taken[127:1]}, taken ^ {taken[1:0], taken[127:2]},
                 taken ^ {taken[2:0], taken[127:3]}, taken ^ {taken[3:0], taken[127:4]}};
  end

endmodule

// Four 512 x 144 partial-parity RAMs through the project's wrapper, with a loop of the
// same stages and names as the engine's (raw, halves[h].codec, sum, codeword)
module case_pp_buffer (
  input  logic         clk,
  input  logic [127:0] pattern,
  input  logic [511:0] products,
  output logic [127:0] drain_data
);

  logic [8:0]        address1, address6;
  logic [3:0][127:0] decoded;

  always_ff @(posedge clk) begin
    address1 <= pattern[8:0];
    address6 <= pattern[17:9];
  end

  for (genvar r = 0; r < 4; r++) begin : outputs
    logic [143:0] read_data, raw, codeword;
    logic [127:0] sum;
    logic [15:0]  check;

    gdg_sram_1r1w #(.WIDTH(144), .DEPTH(512), .NO_COLLISION(1'b1)) ram (
      .clk     (clk),
      .clk_en  (1'b1),
      .wr_en   (pattern[18 + r]),
      .wr_addr (address6),
      .wr_data (codeword),
      .rd_en   (pattern[22 + r]),
      .rd_addr (address1),
      .rd_data (read_data)
    );

    always_ff @(posedge clk) raw <= read_data;

    for (genvar h = 0; h < 2; h++) begin : halves
      case_codec codec (
        .clk          (clk),
        .codeword     (raw[72*h +: 72]),
        .decoded      (decoded[r][64*h +: 64]),
        .encode_data  (sum[64*h +: 64]),
        .encode_check (check[8*h +: 8])
      );
    end

    always_ff @(posedge clk) begin
      sum      <= decoded[r] ^ products[128*r +: 128];
      codeword <= {check[15:8], sum[127:64], check[7:0], sum[63:0]};
    end
  end

  assign drain_data = decoded[0] ^ decoded[1] ^ decoded[2] ^ decoded[3];

endmodule

module case_codec (
  input  logic        clk,
  input  logic [71:0] codeword,
  output logic [63:0] decoded,
  input  logic [63:0] encode_data,
  output logic [7:0]  encode_check
);

  for (genvar i = 0; i < 8; i++) begin : checks
    assign encode_check[i] = ^encode_data[8*i +: 8];
  end

  always_ff @(posedge clk) decoded <= codeword[63:0] ^ {8{codeword[71:64]}};

endmodule
