// Partial-parity buffers and the accumulate loop of one engine
//
// Each output has a 512 x 144 SRAM holding two segment buffers (address bit 8 is
// the segment parity, bits 7:0 the lane) of {cw1, cw0} words. Lanes of the first
// source are encoded and written without a read. Later lanes are read, registered,
// decoded, corrected, XORed with their products and re-encoded, and the write lands
// six cycles after the lane was taken. Drain reads take the cycles in which the loop
// does not read and go through the decoders of the output they read.
module gdg_pp_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,

  input  logic [3:0]   output_active,

  input  logic         lane_take,
  input  logic [7:0]   lane_index,
  input  logic         lane_buffer,
  input  logic         lane_first,
  input  logic         lane_last,
  input  logic [511:0] products,

  input  logic         drain_request,
  input  logic [1:0]   drain_output,
  input  logic [8:0]   drain_address,
  input  logic [11:0]  drain_tag,
  output logic         drain_grant,
  output logic         drain_return_valid,
  output logic [127:0] drain_return_data,
  output logic [11:0]  drain_return_tag,

  input  logic [3:0]   inject_armed,
  input  logic         inject_double,
  output logic [3:0]   inject_taken,

  output logic         segment_written,
  output logic         segment_written_buffer,
  output logic         ecc_corrected,
  output logic         ecc_uncorrectable,
  output logic         busy
);

  // stage valids and lane control
  logic       valid1, valid2, valid3, valid4, valid5, valid6;
  logic       first1;
  logic       last1, last2, last3, last4, last5, last6;
  logic [8:0] address1, address2, address3, address4, address5, address6;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
    end else if (enable) begin
      valid1 <= lane_take;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (lane_take) begin
        address1 <= {lane_buffer, lane_index};
        first1   <= lane_first;
        last1    <= lane_last;
      end
      address2 <= address1;
      address3 <= address2;
      address4 <= address3;
      address5 <= address4;
      address6 <= address5;
      last2    <= last1;
      last3    <= last2;
      last4    <= last3;
      last5    <= last4;
      last6    <= last5;
    end
  end

  // read port arbitration
  logic        accumulate_read;
  logic        drain_valid1, drain_valid2, drain_valid3;
  logic [11:0] drain_tag1, drain_tag2, drain_tag3;

  assign accumulate_read = valid1 & ~first1;
  assign drain_grant     = drain_request & ~accumulate_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drain_valid1 <= 1'b0;
      drain_valid2 <= 1'b0;
      drain_valid3 <= 1'b0;
    end else if (enable) begin
      drain_valid1 <= drain_grant;
      drain_valid2 <= drain_valid1;
      drain_valid3 <= drain_valid2;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      drain_tag1 <= drain_tag;
      drain_tag2 <= drain_tag1;
      drain_tag3 <= drain_tag2;
    end
  end

  // per-output SRAM and loop
  logic [3:0][143:0] read_data;
  logic [3:0][143:0] raw;
  logic [3:0][127:0] decoded;
  logic [3:0][127:0] sum;
  logic [3:0][143:0] codeword;
  logic [3:0]        write_enable;
  logic [3:0]        read_enable, read_taken, raw_taken;
  logic [3:0]        accumulate2, accumulate3, accumulate4;
  logic [3:0][1:0]   corrected;
  logic [3:0][1:0]   uncorrectable;

  for (genvar r = 0; r < 4; r++) begin : outputs

    assign read_enable[r] = (accumulate_read & output_active[r]) |
                            (drain_grant && drain_output == 2'(r));

    gdg_sram_1r1w #(.WIDTH(144), .DEPTH(512), .NO_COLLISION(1'b1)) ram (
      .clk     (clk),
      .clk_en  (enable),
      .wr_en   (write_enable[r]),
      .wr_addr (address6),
      .wr_data (codeword[r]),
      .rd_en   (read_enable[r]),
      .rd_addr (accumulate_read ? address1 : drain_address),
      .rd_data (read_data[r])
    );

    // An output that was not read registers a zero word, which decodes clean. Stage 4
    // adds the decoded word only when the read was the loop's own.
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        read_taken[r]  <= 1'b0;
        raw_taken[r]   <= 1'b0;
        accumulate2[r] <= 1'b0;
        accumulate3[r] <= 1'b0;
        accumulate4[r] <= 1'b0;
      end else if (enable) begin
        read_taken[r]  <= read_enable[r];
        raw_taken[r]   <= read_taken[r];
        accumulate2[r] <= accumulate_read & output_active[r];
        accumulate3[r] <= accumulate2[r];
        accumulate4[r] <= accumulate3[r];
      end
    end

    always_ff @(posedge clk) begin
      if (enable) raw[r] <= read_taken[r] ? read_data[r] : '0;
    end

    logic [15:0] check;

    for (genvar h = 0; h < 2; h++) begin : halves
      gdg_secded codec (
        .clk                  (clk),
        .rst                  (rst),
        .enable               (enable),
        .encode_data          (sum[r][64*h +: 64]),
        .encode_check         (check[8*h +: 8]),
        .decode_valid         (raw_taken[r]),
        .decode_codeword      (raw[r][72*h +: 72]),
        .decode_data          (decoded[r][64*h +: 64]),
        .decode_corrected     (corrected[r][h]),
        .decode_uncorrectable (uncorrectable[r][h])
      );
    end

    // A first-source lane adds to zero, and the decoder may hold a drain word then.
    always_ff @(posedge clk) begin
      if (enable) sum[r] <= (accumulate4[r] ? decoded[r] : '0) ^ products[128*r +: 128];
    end

    // Injection flips data bit 0, or bits 0 and 1, of cw0 after encoding.
    logic [1:0] inject_flip;

    assign inject_taken[r] = valid5 & output_active[r] & inject_armed[r];
    assign inject_flip     = inject_taken[r] ? {inject_double, 1'b1} : 2'b00;

    always_ff @(posedge clk) begin
      if (enable) begin
        codeword[r] <= {check[15:8], sum[r][127:64], check[7:0],
                        sum[r][63:2], sum[r][1:0] ^ inject_flip};
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst)         write_enable[r] <= 1'b0;
      else if (enable) write_enable[r] <= valid5 & output_active[r];
    end

  end

  // Drain return. A granted drain read is the only read in its slot, so the other
  // three decoders hold zero and an XOR picks the word without a wide multiplexer.
  assign drain_return_valid = drain_valid3;
  assign drain_return_data  = decoded[0] ^ decoded[1] ^ decoded[2] ^ decoded[3];
  assign drain_return_tag   = drain_tag3;

  // events
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ecc_corrected          <= 1'b0;
      ecc_uncorrectable      <= 1'b0;
      segment_written        <= 1'b0;
      segment_written_buffer <= 1'b0;
    end else if (enable) begin
      ecc_corrected          <= |corrected;
      ecc_uncorrectable      <= |uncorrectable;
      segment_written        <= valid6 & last6 & (address6[7:0] == 8'hFF);
      segment_written_buffer <= address6[8];
    end
  end

  assign busy = valid1 | valid2 | valid3 | valid4 | valid5 | valid6 |
                drain_valid1 | drain_valid2 | drain_valid3 |
                segment_written | ecc_corrected | ecc_uncorrectable;

`ifdef GDG_ASSERT
  // No read may reach an address whose write is still in the loop.
  logic [8:0] read_address;
  logic       read_now;

  assign read_now     = accumulate_read | drain_grant;
  assign read_address = accumulate_read ? address1 : drain_address;

  always @(posedge clk) begin
    if (enable && read_now) begin
      assert (!(valid2 && address2 == read_address) &&
              !(valid3 && address3 == read_address) &&
              !(valid4 && address4 == read_address) &&
              !(valid5 && address5 == read_address) &&
              !(valid6 && address6 == read_address))
        else $error("gdg_pp_buffer: read of address %h with a write in flight", read_address);
    end
    if (enable && drain_valid2) begin
      assert ($onehot(raw_taken))
        else $error("gdg_pp_buffer: drain word shares its slot with another read (%b)", raw_taken);
    end
  end
`endif

endmodule
