// Arbiter of one host-memory channel. The landing of port 0 and port 1 are served
// in turn ahead of everything, then the subsystem, then the host-memory window. A
// grant is registered and held from the first beat to the last, so a write burst is
// never split, and the requester number goes out in the top two tag bits to route
// read data and write responses back. Every requester and the channel side sit
// behind a buffer with registered valid and ready, so the long wires to the landing
// and the subsystem end on flops. The subsystem's buffer is four beats deep.
module gdg_mem_arbiter (
  input  logic         clk,
  input  logic         rst,

  // requesters: 0 port 0 landing, 1 port 1 landing, 2 subsystem, 3 window
  input  logic [3:0]   req_valid,
  output logic [3:0]   req_ready,
  input  logic [3:0]   req_write,
  input  logic [87:0]  req_addr,
  input  logic [15:0]  req_beats,
  input  logic [23:0]  req_tag,
  input  logic [511:0] req_data,
  input  logic [63:0]  req_strb,
  input  logic [3:0]   req_last,
  output logic [3:0]   rd_valid,
  output logic [127:0] rd_data,
  output logic [5:0]   rd_tag,
  output logic         rd_last,
  output logic         rd_err,
  output logic [3:0]   wr_resp_valid,
  output logic [5:0]   wr_resp_tag,
  output logic         wr_resp_err,

  // channel
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic         mem_req_write,
  output logic [21:0]  mem_req_addr,
  output logic [3:0]   mem_req_beats,
  output logic [7:0]   mem_req_tag,
  output logic [127:0] mem_req_data,
  output logic [15:0]  mem_req_strb,
  output logic         mem_req_last,
  input  logic         mem_rd_valid,
  input  logic [127:0] mem_rd_data,
  input  logic [7:0]   mem_rd_tag,
  input  logic         mem_rd_last,
  input  logic         mem_rd_err,
  input  logic         mem_wr_resp_valid,
  input  logic [7:0]   mem_wr_resp_tag,
  input  logic         mem_wr_resp_err
);

  // requester buffers, beat = {write, addr, beats, tag, data, strb, last}
  logic [3:0]   queued_valid;
  logic [3:0]   queued_ready;
  logic [177:0] queued [4];

  for (genvar r = 0; r < 4; r++) begin : requester
    logic [177:0] incoming;

    assign incoming = {req_write[r], req_addr[22 * r +: 22], req_beats[4 * r +: 4], req_tag[6 * r +: 6],
                       req_data[128 * r +: 128], req_strb[16 * r +: 16], req_last[r]};

    if (r == 2) begin : subsystem
      // The subsystem's input holds four beats, because the grant cycle and the bridge's
      // header cycle each hold a beat back. Ready then stays high from the first beat of
      // an unloaded burst to the last, which the trace depth counts on. As in the skid
      // buffer, valid, ready and the output word are flops. The output word is the
      // oldest beat, and up to three more wait behind it.
      logic [177:0] entry [4];
      logic [177:0] head;
      logic [1:0]   write_pointer;
      logic [1:0]   read_pointer;
      logic [2:0]   count;
      logic [2:0]   count_next;
      logic         in_ready;
      logic         out_valid;
      logic         in_fire;
      logic         out_fire;
      logic         behind;
      logic         push;
      logic         pop;
      logic         load;

      assign in_fire    = req_valid[r] && in_ready;
      assign out_fire   = out_valid && queued_ready[r];
      assign count_next = count + 3'(in_fire) - 3'(out_fire);

      // A beat goes straight to the output word when nothing waits ahead of it.
      assign behind = count >= 3'd2;
      assign pop    = out_fire && behind;
      assign push   = in_fire && count != 3'd0 && !(count == 3'd1 && out_fire);
      assign load   = (in_fire && count == 3'd0) || (out_fire && (behind || in_fire));

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          count         <= '0;
          in_ready      <= 1'b0;
          out_valid     <= 1'b0;
        end else begin
          if (push) write_pointer <= write_pointer + 1'b1;
          if (pop)  read_pointer  <= read_pointer + 1'b1;
          count     <= count_next;
          in_ready  <= count_next != 3'd4;
          out_valid <= count_next != 3'd0;
        end
      end

      always_ff @(posedge clk) begin
        if (push) entry[write_pointer] <= incoming;
        if (load) head <= behind ? entry[read_pointer] : incoming;
      end

      assign req_ready[r]    = in_ready;
      assign queued_valid[r] = out_valid;
      assign queued[r]       = head;
    end else begin : landing_or_window
      gdg_skid_buffer #(.WIDTH(178)) request_buffer (
        .clk       (clk),
        .rst       (rst),
        .in_valid  (req_valid[r]),
        .in_ready  (req_ready[r]),
        .in_data   (incoming),
        .out_valid (queued_valid[r]),
        .out_ready (queued_ready[r]),
        .out_data  (queued[r])
      );
    end
  end

  logic       granted;
  logic [1:0] grant;
  logic       landing_turn;
  logic [1:0] choice;
  logic       choice_valid;

  // next grant
  always_comb begin
    choice_valid = 1'b1;
    if (queued_valid[0] && (!queued_valid[1] || !landing_turn)) choice = 2'd0;
    else if (queued_valid[1])                                   choice = 2'd1;
    else if (queued_valid[2])                                   choice = 2'd2;
    else if (queued_valid[3])                                   choice = 2'd3;
    else begin
      choice       = 2'd0;
      choice_valid = 1'b0;
    end
  end

  logic         channel_valid;
  logic         channel_ready;
  logic [177:0] channel_beat;
  logic         transfer_last;

  assign channel_valid = granted && queued_valid[grant];
  assign channel_beat  = queued[grant];
  assign transfer_last = channel_valid && channel_ready && channel_beat[0];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      granted      <= 1'b0;
      grant        <= '0;
      landing_turn <= 1'b0;
    end else if (!granted) begin
      if (choice_valid) begin
        granted <= 1'b1;
        grant   <= choice;
        if (choice == 2'd0) landing_turn <= 1'b1;
        if (choice == 2'd1) landing_turn <= 1'b0;
      end
    end else if (transfer_last) begin
      granted <= 1'b0;
    end
  end

  always_comb begin
    queued_ready = '0;
    queued_ready[grant] = granted && channel_ready;
  end

  // channel buffer, the requester number joins the tag here
  logic [179:0] outgoing;

  gdg_skid_buffer #(.WIDTH(180)) channel_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (channel_valid),
    .in_ready  (channel_ready),
    .in_data   ({channel_beat[177:151], grant, channel_beat[150:0]}),
    .out_valid (mem_req_valid),
    .out_ready (mem_req_ready),
    .out_data  (outgoing)
  );

  assign mem_req_write = mem_req_valid && outgoing[179];
  assign mem_req_addr  = outgoing[178:157];
  assign mem_req_beats = outgoing[156:153];
  assign mem_req_tag   = outgoing[152:145];
  assign mem_req_data  = outgoing[144:17];
  assign mem_req_strb  = outgoing[16:1];
  assign mem_req_last  = mem_req_valid && outgoing[0];

  // responses
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd_valid      <= '0;
      wr_resp_valid <= '0;
    end else begin
      rd_valid      <= {3'b0, mem_rd_valid} << mem_rd_tag[7:6];
      wr_resp_valid <= {3'b0, mem_wr_resp_valid} << mem_wr_resp_tag[7:6];
    end
  end

  always_ff @(posedge clk) begin
    rd_data     <= mem_rd_data;
    rd_tag      <= mem_rd_tag[5:0];
    rd_last     <= mem_rd_last;
    rd_err      <= mem_rd_err;
    wr_resp_tag <= mem_wr_resp_tag[5:0];
    wr_resp_err <= mem_wr_resp_err;
  end

endmodule
