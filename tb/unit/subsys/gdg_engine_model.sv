// Behavioral engine for the subsystem testbench, same ports as gdg_engine
module gdg_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         gated_clk,
  input  logic         gated_enable,
  input  logic         load_valid,
  input  logic [7:0]   load_index,
  input  logic [31:0]  load_word,
  input  logic         load_start,
  output logic         idle,
  input  logic         abort,
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic [22:0]  rd_req_addr,
  output logic [3:0]   rd_req_beats,
  output logic [3:0]   rd_req_tag,
  input  logic         rd_valid,
  input  logic [127:0] rd_data,
  input  logic [3:0]   rd_tag,
  input  logic         rd_last,
  input  logic         rd_err,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [22:0]  wr_addr,
  output logic [3:0]   wr_beats,
  output logic [3:0]   wr_tag,
  output logic [127:0] wr_data,
  output logic [15:0]  wr_strb,
  output logic         wr_last,
  input  logic         wr_resp_valid,
  input  logic [3:0]   wr_resp_tag,
  input  logic         wr_resp_err,
  output logic         msg_valid,
  input  logic         msg_ready,
  output logic [31:0]  msg_addr,
  output logic [10:0]  msg_len,
  output logic [3:0]   msg_id,
  output logic [127:0] msg_data,
  output logic [15:0]  msg_strb,
  output logic         msg_last,
  output logic         ev_rd_issue,
  output logic         ev_wr_issue,
  output logic         ev_msg_issue,
  output logic         ev_issue_done,
  output logic         ev_ecc_error,
  output logic         ev_ecc_corrected,
  input  logic [5:0]   ecc_inject,
  input  logic         ecc_inject_arm,
  input  logic         checksum_read,
  input  logic [4:0]   checksum_index,
  output logic [31:0]  checksum_word
);

  import subsys_tb_pkg::*;

  typedef enum int {IDLE, READING, WRITING, FINISHING} state_t;

  state_t      state;
  logic [31:0] words [256];
  logic [21:0] tag_address [8];
  logic [7:0]  expected_index;
  logic [7:0]  outstanding;
  int          reads_sent;
  int          reads_returned;
  int          bursts_sent;
  int          beat;
  logic        first_return_seen;
  logic        ecc_pending;
  logic        corrected_pending;
  logic        burst_open;
  logic [5:0]  armed_inject;
  logic        armed;
  logic [31:0] saved [32];

  // Word 2 of the descriptor is read as a script instead of coefficients:
  // [3:0] reads, [7:4] writes or messages, [11:8] read beats - 1,
  // [15:12] write or message beats - 1, [16] ECC error after the first return.
  // Reads go to the first source element and writes or messages to the first
  // output element, stepping by 1 KB so that they alternate between channels.
  wire [31:0] script    = words[2];
  wire [3:0]  read_total = script[3:0];
  wire [3:0]  burst_total = script[7:4];
  wire        to_peer    = words[0][22:21] != 2'd0;
  wire [22:0] read_base  = words[34][26:4];
  wire [22:0] write_base = words[162][26:4];

  logic [3:0] free_tag;
  always_comb begin
    free_tag = 4'd0;
    for (int t = 7; t >= 0; t--) if (!outstanding[t]) free_tag = 4'(t);
  end

  assign idle = state == IDLE;

  // read requests
  assign rd_req_valid = state == READING && !abort && reads_sent < int'(read_total) && outstanding != 8'hFF;
  assign rd_req_addr  = read_base + 23'(64 * reads_sent);
  assign rd_req_beats = script[11:8];
  assign rd_req_tag   = free_tag;
  assign ev_rd_issue  = rd_req_valid && rd_req_ready;

  // writes and messages, one beat at a time, back to back once started
  logic [22:0] burst_addr;
  assign burst_addr = write_base + 23'(64 * bursts_sent);

  assign wr_valid  = state == WRITING && !to_peer && (burst_open || (!abort && bursts_sent < int'(burst_total)));
  assign wr_addr   = burst_addr;
  assign wr_beats  = script[15:12];
  assign wr_tag    = 4'(bursts_sent);
  assign wr_data   = {64'(beat), 9'd0, burst_addr, 32'(ENGINE_ID)};
  assign wr_strb   = '1;
  assign wr_last   = beat == int'(script[15:12]);
  assign ev_wr_issue = wr_valid && wr_ready && !burst_open;

  assign msg_valid = state == WRITING && to_peer && (burst_open || (!abort && bursts_sent < int'(burst_total)));
  assign msg_addr  = words[162] + 32'(1024 * bursts_sent);
  assign msg_len   = 11'(16 * (int'(script[15:12]) + 1));
  assign msg_id    = 4'(bursts_sent);
  assign msg_data  = {64'(beat), 32'(bursts_sent), 32'(ENGINE_ID)};
  assign msg_strb  = '1;
  assign msg_last  = beat == int'(script[15:12]);
  assign ev_msg_issue = msg_valid && msg_ready && !burst_open;

  // the done pulse comes with the handshake of the last beat, the earliest a real engine may send it
  logic done_late;
  assign ev_issue_done = done_late
                      || (state == WRITING && !abort && bursts_sent == int'(burst_total) - 1
                          && ((wr_valid && wr_ready) || (msg_valid && msg_ready)) && beat == int'(script[15:12]));

  always_ff @(posedge gated_clk or posedge rst) begin
    if (rst) begin
      state             <= IDLE;
      expected_index    <= '0;
      outstanding       <= '0;
      reads_sent      <= 0;
      reads_returned    <= 0;
      bursts_sent     <= 0;
      beat              <= 0;
      burst_open        <= 1'b0;
      first_return_seen <= 1'b0;
      ecc_pending       <= 1'b0;
      corrected_pending <= 1'b0;
      done_late   <= 1'b0;
      ev_ecc_error      <= 1'b0;
      ev_ecc_corrected  <= 1'b0;
      armed             <= 1'b0;
      armed_inject      <= '0;
    end else if (gated_enable) begin
      done_late  <= 1'b0;
      ev_ecc_error     <= 1'b0;
      ev_ecc_corrected <= 1'b0;

      if (ecc_inject_arm) begin
        if (ecc_inject[1:0] != 2'(ENGINE_ID)) model_error($sformatf("engine %0d armed for engine %0d", ENGINE_ID, ecc_inject[1:0]));
        armed        <= 1'b1;
        armed_inject <= ecc_inject;
      end

      // load
      if (load_valid) begin
        if (state != IDLE) model_error($sformatf("engine %0d loaded while running", ENGINE_ID));
        if (load_index != expected_index) model_error($sformatf("engine %0d load word %0d, expected %0d", ENGINE_ID, load_index, expected_index));
        words[load_index] <= load_word;
        expected_index    <= load_index + 1'b1;
      end

      if (load_start) begin
        if (expected_index != 8'd194) model_error($sformatf("engine %0d started after %0d words", ENGINE_ID, expected_index));
        expected_index    <= '0;
        state             <= READING;
        reads_sent      <= 0;
        reads_returned    <= 0;
        bursts_sent     <= 0;
        first_return_seen <= 1'b0;
        engine_starts[ENGINE_ID]++;
        // Rows past k keep a value as stale rows of the list RAM would, so zeroing is seen.
        for (int i = 0; i < 32; i++) saved[i] <= checksum_value(ENGINE_ID, int'(words[0][7:0]), i);
        if (armed) begin
          armed             <= 1'b0;
          corrected_pending <= armed_inject[4];
          ecc_pending       <= armed_inject[5];
        end
      end

      if (corrected_pending) begin
        ev_ecc_corrected  <= 1'b1;
        corrected_pending <= 1'b0;
      end

      // read returns, every one must belong to this request
      if (rd_valid) begin
        if (!outstanding[rd_tag[2:0]] || state == IDLE)
          model_error($sformatf("engine %0d got a return for tag %0d that is not outstanding", ENGINE_ID, rd_tag));
        else if (rd_data[21:0] != tag_address[rd_tag[2:0]])
          model_error($sformatf("engine %0d got a return for channel address %h on tag %0d, expected %h",
                                ENGINE_ID, rd_data[21:0], rd_tag, tag_address[rd_tag[2:0]]));
        if (rd_last) begin
          reads_returned <= reads_returned + 1;
          if (!first_return_seen && script[16]) ecc_pending <= 1'b1;
          first_return_seen <= 1'b1;
        end
      end

      if (ecc_pending && state != IDLE) begin
        ev_ecc_error <= 1'b1;
        ecc_pending  <= 1'b0;
      end

      outstanding <= (outstanding | (ev_rd_issue ? 8'(1) << free_tag : 8'd0))
                   & ~(rd_valid && rd_last ? 8'(1) << rd_tag[2:0] : 8'd0);
      if (ev_rd_issue) begin
        reads_sent <= reads_sent + 1;
        tag_address[free_tag[2:0]] <= {rd_req_addr[22:7], rd_req_addr[5:0]};
      end

      // transfer sequence
      case (state)
        READING: begin
          if ((abort || reads_sent == int'(read_total)) && outstanding == '0 && !ev_rd_issue)
            state <= abort ? FINISHING : WRITING;
        end

        WRITING: begin
          if ((wr_valid && wr_ready) || (msg_valid && msg_ready)) begin
            if (beat == int'(script[15:12])) begin
              beat          <= 0;
              burst_open    <= 1'b0;
              bursts_sent <= bursts_sent + 1;
            end else begin
              beat       <= beat + 1;
              burst_open <= 1'b1;
            end
          end else if (!burst_open && (abort || bursts_sent == int'(burst_total))) begin
            if (!abort && burst_total == 4'd0) done_late <= 1'b1;
            state <= FINISHING;
          end
        end

        FINISHING: if (!finish_hold) state <= IDLE;

        default: ;
      endcase
    end
  end

  // checksum readout, a registered read of the saved state on the gated clock
  always_ff @(posedge gated_clk) begin
    if (gated_enable && checksum_read) checksum_word <= saved[checksum_index];
  end

  // A read is allowed only while idle and without load_start, and the gated clock
  // must run at the edge that ends the read cycle.
  bit read_at_edge;
  bit gated_edge;

  always @(posedge gated_clk) if (gated_enable) gated_edge = 1'b1;

  always @(posedge clk) begin
    read_at_edge = !rst && checksum_read;
    if (read_at_edge) begin
      checksum_reads[ENGINE_ID]++;
      if (state != IDLE) model_error($sformatf("engine %0d checksum read while not idle", ENGINE_ID));
      if (load_start) model_error($sformatf("engine %0d checksum read with load_start", ENGINE_ID));
    end
  end

  always @(negedge clk) begin
    if (read_at_edge && !gated_edge)
      model_error($sformatf("engine %0d checksum read on a stopped clock", ENGINE_ID));
    gated_edge = 1'b0;
  end

  // A started burst can wait at its edge buffer while the channel or port is busy,
  // so a pause is counted rather than reported. The boundary models still fail any
  // gap inside a burst.
  always_ff @(posedge gated_clk) begin
    if (gated_enable && burst_open && !(wr_valid && wr_ready) && !(msg_valid && msg_ready))
      burst_pauses[ENGINE_ID]++;
  end

  wire unused = &{1'b0, clk, rd_data[127:22], rd_err, wr_resp_tag, wr_resp_err};

endmodule
