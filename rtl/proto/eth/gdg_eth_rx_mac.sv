// Receive MAC: byte stream from the RGMII cells to 36-bit crossing words
//
// We find the preamble and SFD, check the FCS and pass the frame on as words of four
// byte lanes with strobes. The 26 header bytes are packed from lane 0, and payload
// byte k is placed in lane (address + k) mod 4, so the core only has to stack words
// into memory-aligned beats. A word with no strobe ends the frame and carries the
// verdict (bit 31) and the byte count including the FCS. A frame that finds the
// crossing full loses its remaining words and ends with a bad verdict.
module gdg_eth_rx_mac (
  input  logic        clk,
  input  logic        rst,

  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,

  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [35:0] wr_data,
  input  logic [4:0]  wr_count
);

  localparam int HEADER_BYTES = 26;
  localparam int MAX_BYTES    = 2047;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, FRAME, DROP} state_t;

  state_t      state;
  logic [10:0] count;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic        error_seen;
  logic        overflow;
  logic [1:0]  address_low;
  logic [10:0] length;
  logic [10:0] payload_left;
  logic        payload_more;
  logic        payload_last;
  logic        header_last;
  logic [1:0]  lane;
  logic [31:0] word;
  logic [3:0]  strobe;
  logic        end_pending;
  logic [31:0] end_word;

  gdg_eth_crc32 fcs (.crc_in(crc), .data(rx_data), .crc_out(crc_next));

  // byte placement
  logic        in_header;
  logic        in_payload;
  logic [31:0] word_next;
  logic [3:0]  strobe_next;
  logic        emit;

  assign in_payload = !in_header && payload_more;

  always_comb begin
    word_next   = word;
    strobe_next = strobe;
    word_next[8*lane +: 8] = rx_data;
    strobe_next[lane]      = 1'b1;
  end

  assign emit = state == FRAME && rx_dv && !overflow && (in_header || in_payload) &&
                (lane == 2'd3 || header_last || (in_payload && payload_last));

  // crossing register
  //
  // A word is written only when the crossing had two free entries a cycle earlier,
  // so it is always taken and the full flag stays off our own timing paths. The
  // crossing refuses words only while it is in reset, and that frame is then bad.
  logic slot_free;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) slot_free <= 1'b0;
    else     slot_free <= wr_count <= 5'd14;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= WAIT_IDLE;
      wr_valid     <= 1'b0;
      end_pending  <= 1'b0;
      overflow     <= 1'b0;
      error_seen   <= 1'b0;
      in_header    <= 1'b0;
      header_last  <= 1'b0;
      count        <= '0;
      strobe       <= '0;
      lane         <= '0;
      payload_left <= '0;
      payload_more <= 1'b0;
      payload_last <= 1'b0;
    end else begin
      wr_valid <= 1'b0;
      if (wr_valid && !wr_ready) overflow <= 1'b1;

      if (emit) begin
        if (slot_free) begin
          wr_valid <= 1'b1;
          wr_data  <= {strobe_next, word_next};
        end else begin
          overflow <= 1'b1;
        end
      end else if (end_pending && slot_free) begin
        wr_valid    <= 1'b1;
        wr_data     <= {4'b0000, end_word};
        end_pending <= 1'b0;
      end

      unique case (state)
        WAIT_IDLE: if (!rx_dv) state <= IDLE;

        IDLE: if (rx_dv) state <= state_t'((rx_data == 8'h55 && !end_pending) ? PREAMBLE : DROP);

        PREAMBLE: begin
          if (!rx_dv)                  state <= IDLE;
          else if (rx_data == 8'hD5) begin
            state      <= FRAME;
            in_header  <= 1'b1;
            header_last <= 1'b0;
            count      <= '0;
            lane       <= '0;
            crc        <= 32'hFFFFFFFF;
            strobe     <= '0;
            error_seen <= 1'b0;
            overflow   <= 1'b0;
          end else if (rx_data != 8'h55) state <= DROP;
        end

        FRAME: begin
          if (rx_dv) begin
            crc <= crc_next;
            if (rx_er) error_seen <= 1'b1;
            if (count != MAX_BYTES[10:0]) count <= count + 1'b1;
            else                          overflow <= 1'b1;

            if (in_header || in_payload) begin
              if (emit || (!in_header && lane == 2'd3) || overflow) strobe <= '0;
              else                                                   strobe <= strobe_next;
              word <= word_next;
              lane <= lane + 1'b1;
              if (!in_header) begin
                payload_left <= payload_left - 1'b1;
                payload_more <= payload_left != 11'd1;
                payload_last <= payload_left == 11'd2;
              end
            end

            // header fields that steer the payload lanes
            if (count == 11'(HEADER_BYTES - 1)) in_header <= 1'b0;
            header_last <= count == 11'(HEADER_BYTES - 2);
            if (count == 11'd21) address_low <= rx_data[1:0];
            // A length over 2047 is cut to 11 bits here, and the receive buffer
            // drops the frame for its full length.
            if (count == 11'd22) length[10:8] <= rx_data[2:0];
            if (count == 11'd23) length[7:0]  <= rx_data;
            if (count == 11'd25) begin
              lane         <= address_low;
              payload_left <= length;
              payload_more <= length != 11'd0;
              payload_last <= length == 11'd1;
            end
          end else begin
            state       <= IDLE;
            end_pending <= 1'b1;
            end_word    <= {crc == CRC_RESIDUE && !error_seen && !overflow, 20'd0, count};
          end
        end

        DROP: if (!rx_dv) state <= IDLE;

        default: state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
