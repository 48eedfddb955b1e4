// Erasure-coding subsystem: request queue, four engines and the completion unit.
// Posted descriptors wait in the request queue and are streamed into free
// engines in posting order. The channel mux, return router and message router
// connect the engines to the two host memory channels and the two Ethernet
// ports, and the completion unit counts every engine's open traffic and writes
// one completion record per request once its count has drained. Every edge of
// this hub is a skid buffer or a register, so no path crosses it in one cycle.
// That includes the checksum readout, whose index and data registers sit at each
// engine.
module ec_subsystem
  import gdg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hk_tick,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  input  logic         desc_last,
  output logic [3:0]   req_free,

  output logic [4:0]   cpl_count,
  input  logic [5:0]   cpl_word_index,
  output logic [31:0]  cpl_word,
  input  logic         cpl_ack_valid,
  output logic         cpl_ack_ready,
  input  logic [15:0]  cpl_ack_sequence,

  output logic [1:0]   mem_req_valid,
  input  logic [1:0]   mem_req_ready,
  output logic [1:0]   mem_req_write,
  output logic [43:0]  mem_req_addr,
  output logic [7:0]   mem_req_beats,
  output logic [11:0]  mem_req_tag,
  output logic [255:0] mem_req_data,
  output logic [31:0]  mem_req_strb,
  output logic [1:0]   mem_req_last,
  input  logic [1:0]   mem_rd_valid,
  input  logic [255:0] mem_rd_data,
  input  logic [11:0]  mem_rd_tag,
  input  logic [1:0]   mem_rd_last,
  input  logic [1:0]   mem_rd_err,
  input  logic [1:0]   mem_wr_resp_valid,
  input  logic [11:0]  mem_wr_resp_tag,
  input  logic [1:0]   mem_wr_resp_err,

  output logic [1:0]   msg_valid,
  input  logic [1:0]   msg_ready,
  output logic [63:0]  msg_addr,
  output logic [21:0]  msg_len,
  output logic [11:0]  msg_id,
  output logic [255:0] msg_data,
  output logic [31:0]  msg_strb,
  output logic [1:0]   msg_last,
  input  logic [1:0]   msg_conf_valid,
  input  logic [11:0]  msg_conf_id,
  input  logic [5:0]   msg_conf_status,
  input  logic [1:0]   link_up,

  input  logic [5:0]   ecc_inject,
  input  logic         ecc_inject_arm,
  output logic [3:0]   engine_busy,
  output logic [15:0]  ecc_corrected_count,
  output logic [15:0]  desc_rejected_count
);

  // nothing in the subsystem counts time yet
  /* verilator lint_off UNUSEDSIGNAL */ logic unused_tick; /* verilator lint_on UNUSEDSIGNAL */
  assign unused_tick = hk_tick;

  // request queue and dispatch
  logic [3:0]  engine_free;
  logic [3:0]  load_valid;
  logic [7:0]  load_index;
  logic [31:0] load_word;
  logic [3:0]  load_start;
  logic        claim_valid;
  logic [1:0]  claim_engine;
  logic [7:0]  claim_tag;
  logic [5:0]  claim_k;
  logic [1:0]  claim_destination;
  logic        reject_valid;
  logic        reject_ready;
  logic [7:0]  reject_tag;
  logic [7:0]  reject_status;

  gdg_request_queue request_queue (
    .clk                 (clk),
    .rst                 (rst),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .desc_last           (desc_last),
    .req_free            (req_free),
    .desc_rejected_count (desc_rejected_count),
    .link_up             (link_up),
    .engine_free         (engine_free),
    .load_valid          (load_valid),
    .load_index          (load_index),
    .load_word           (load_word),
    .load_start          (load_start),
    .claim_valid         (claim_valid),
    .claim_engine        (claim_engine),
    .claim_tag           (claim_tag),
    .claim_k             (claim_k),
    .claim_destination   (claim_destination),
    .reject_valid        (reject_valid),
    .reject_ready        (reject_ready),
    .reject_tag          (reject_tag),
    .reject_status       (reject_status)
  );

  // engine side buses, engine e in slice e
  logic [3:0]   engine_idle;
  logic [3:0]   engine_abort;
  logic [3:0]   rd_req_valid;
  logic [3:0]   rd_req_ready;
  logic [91:0]  rd_req_addr;
  logic [15:0]  rd_req_beats;
  logic [15:0]  rd_req_tag;
  logic [3:0]   rd_valid;
  logic [511:0] rd_data;
  logic [15:0]  rd_tag;
  logic [3:0]   rd_last;
  logic [3:0]   rd_err;
  logic [3:0]   wr_valid;
  logic [3:0]   wr_ready;
  logic [91:0]  wr_addr;
  logic [15:0]  wr_beats;
  logic [15:0]  wr_tag;
  logic [511:0] wr_data;
  logic [63:0]  wr_strb;
  logic [3:0]   wr_last;
  logic [3:0]   wr_resp_valid;
  logic [15:0]  wr_resp_tag;
  logic [3:0]   wr_resp_err;
  logic [3:0]   engine_msg_valid;
  logic [3:0]   engine_msg_ready;
  logic [127:0] engine_msg_addr;
  logic [43:0]  engine_msg_len;
  logic [15:0]  engine_msg_id;
  logic [511:0] engine_msg_data;
  logic [63:0]  engine_msg_strb;
  logic [3:0]   engine_msg_last;
  logic [3:0]   ev_issue_done;
  logic [3:0]   ev_ecc_error;
  logic [3:0]   ev_ecc_corrected;
  logic [3:0]   write_allowed;
  logic [7:0]   engine_destination;
  logic [3:0]   engine_quiet;
  logic [3:0]   routed_rd_valid;
  logic [511:0] routed_rd_data;
  logic [15:0]  routed_rd_tag;
  logic [3:0]   routed_rd_last;
  logic [3:0]   routed_rd_err;
  logic [3:0]   routed_wr_resp_valid;
  logic [15:0]  routed_wr_resp_tag;
  logic [3:0]   routed_wr_resp_err;

  // The engines' own start pulses are not used for counting. The completion
  // unit counts the handshakes at the mux and router instead, which are the
  // transfers that can be answered.
  /* verilator lint_off UNUSEDSIGNAL */ logic [3:0] ev_rd_issue, ev_wr_issue, ev_msg_issue; /* verilator lint_on UNUSEDSIGNAL */

  // checksum readout, index from the completion queue and data back to it
  logic [3:0]   readout_valid;
  logic [4:0]   readout_index;
  logic [127:0] readout_data;

`ifdef GDG_ASSERT
  logic [3:0] engine_checksum_read;
  logic [3:0] engine_gate_open;
`endif

  // ECC inject decode
  logic [5:0] inject;
  logic [3:0] inject_arm;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inject     <= '0;
      inject_arm <= '0;
    end else begin
      inject <= ecc_inject;
      for (int e = 0; e < ENGINES; e++)
        inject_arm[e] <= ecc_inject_arm && ecc_inject[1:0] == 2'(e);
    end
  end

  // engines and their clock gates
  for (genvar e = 0; e < ENGINES; e++) begin : engine

    logic gated_clk;
    logic gated_enable;
    logic wanted;
    logic wanted_before;

    logic        checksum_read;
    logic [4:0]  checksum_index;
    logic [31:0] checksum_word;
    logic [31:0] checksum_data;

    logic         read_valid;
    logic         read_ready;
    logic [30:0]  read_request;
    logic [30:0]  read_queued;
    logic         write_valid;
    logic         write_ready;
    logic [175:0] write_beat;
    logic [175:0] write_queued;
    logic         message_valid;
    logic         message_ready;
    logic [191:0] message_beat;
    logic [191:0] message_queued;

    // Index and data registers of the readout, both on the free-running clock and
    // placed at the engine
    always_ff @(posedge clk or posedge rst) begin
      if (rst) checksum_read <= 1'b0;
      else     checksum_read <= readout_valid[e];
    end

    always_ff @(posedge clk) begin
      if (readout_valid[e]) checksum_index <= readout_index;
      checksum_data <= checksum_word;
    end

    assign readout_data[32 * e +: 32] = checksum_data;

    // The gate stays open one cycle after the engine is done, so a pulse from
    // its last clocked edge is cleared instead of frozen high. The request is
    // retired before its checksums are read, so the readout holds the gate open
    // for the list RAM reads.
    assign wanted = engine_busy[e] | ~engine_idle[e] | inject_arm[e] | checksum_read;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) wanted_before <= 1'b1;
      else     wanted_before <= wanted;
    end

    gdg_clock_gate gate (
      .clk          (clk),
      .enable       (wanted | wanted_before),
      .test_enable  (1'b0),
      .gated_clk    (gated_clk),
      .gated_enable (gated_enable)
    );

    gdg_engine #(.ENGINE_ID(e)) core (
      .clk              (clk),
      .rst              (rst),
      .gated_clk        (gated_clk),
      .gated_enable     (gated_enable),
      .load_valid       (load_valid[e]),
      .load_index       (load_index),
      .load_word        (load_word),
      .load_start       (load_start[e]),
      .idle             (engine_idle[e]),
      .abort            (engine_abort[e]),
      .rd_req_valid     (read_valid),
      .rd_req_ready     (read_ready),
      .rd_req_addr      (read_request[30:8]),
      .rd_req_beats     (read_request[7:4]),
      .rd_req_tag       (read_request[3:0]),
      .rd_valid         (rd_valid[e]),
      .rd_data          (rd_data[128 * e +: 128]),
      .rd_tag           (rd_tag[4 * e +: 4]),
      .rd_last          (rd_last[e]),
      .rd_err           (rd_err[e]),
      .wr_valid         (write_valid),
      .wr_ready         (write_ready),
      .wr_addr          (write_beat[175:153]),
      .wr_beats         (write_beat[152:149]),
      .wr_tag           (write_beat[148:145]),
      .wr_data          (write_beat[144:17]),
      .wr_strb          (write_beat[16:1]),
      .wr_last          (write_beat[0]),
      .wr_resp_valid    (wr_resp_valid[e]),
      .wr_resp_tag      (wr_resp_tag[4 * e +: 4]),
      .wr_resp_err      (wr_resp_err[e]),
      .msg_valid        (message_valid),
      .msg_ready        (message_ready),
      .msg_addr         (message_beat[191:160]),
      .msg_len          (message_beat[159:149]),
      .msg_id           (message_beat[148:145]),
      .msg_data         (message_beat[144:17]),
      .msg_strb         (message_beat[16:1]),
      .msg_last         (message_beat[0]),
      .ev_rd_issue      (ev_rd_issue[e]),
      .ev_wr_issue      (ev_wr_issue[e]),
      .ev_msg_issue     (ev_msg_issue[e]),
      .ev_issue_done    (ev_issue_done[e]),
      .ev_ecc_error     (ev_ecc_error[e]),
      .ev_ecc_corrected (ev_ecc_corrected[e]),
      .ecc_inject       (inject),
      .ecc_inject_arm   (inject_arm[e]),
      .checksum_read    (checksum_read),
      .checksum_index   (checksum_index),
      .checksum_word    (checksum_word)
    );

`ifdef GDG_ASSERT
    assign engine_checksum_read[e] = checksum_read;
    assign engine_gate_open[e]     = (wanted | wanted_before) && gated_enable;
`endif

    // engine edge of the hub
    gdg_skid_buffer #(.WIDTH(31)) read_request_buffer (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (read_valid),
      .in_ready  (read_ready),
      .in_data   (read_request),
      .out_valid (rd_req_valid[e]),
      .out_ready (rd_req_ready[e]),
      .out_data  (read_queued)
    );

    assign rd_req_addr[23 * e +: 23] = read_queued[30:8];
    assign rd_req_beats[4 * e +: 4]  = read_queued[7:4];
    assign rd_req_tag[4 * e +: 4]    = read_queued[3:0];

    gdg_skid_buffer #(.WIDTH(176)) write_buffer (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (write_valid),
      .in_ready  (write_ready),
      .in_data   (write_beat),
      .out_valid (wr_valid[e]),
      .out_ready (wr_ready[e]),
      .out_data  (write_queued)
    );

    assign wr_addr[23 * e +: 23]   = write_queued[175:153];
    assign wr_beats[4 * e +: 4]    = write_queued[152:149];
    assign wr_tag[4 * e +: 4]      = write_queued[148:145];
    assign wr_data[128 * e +: 128] = write_queued[144:17];
    assign wr_strb[16 * e +: 16]   = write_queued[16:1];
    assign wr_last[e]              = write_queued[0];

    gdg_skid_buffer #(.WIDTH(192)) message_buffer (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (message_valid),
      .in_ready  (message_ready),
      .in_data   (message_beat),
      .out_valid (engine_msg_valid[e]),
      .out_ready (engine_msg_ready[e]),
      .out_data  (message_queued)
    );

    assign engine_msg_addr[32 * e +: 32]   = message_queued[191:160];
    assign engine_msg_len[11 * e +: 11]    = message_queued[159:149];
    assign engine_msg_id[4 * e +: 4]       = message_queued[148:145];
    assign engine_msg_data[128 * e +: 128] = message_queued[144:17];
    assign engine_msg_strb[16 * e +: 16]   = message_queued[16:1];
    assign engine_msg_last[e]              = message_queued[0];

    // A beat still in an edge buffer is not counted yet, so the engine only
    // counts as idle for the completion unit once its buffers have drained.
    assign engine_quiet[e] = engine_idle[e] && !rd_req_valid[e] && !wr_valid[e] && !engine_msg_valid[e];

    // returns, registered next to the engine
    logic         return_valid;
    logic [133:0] return_beat;
    logic         response_valid;
    logic [4:0]   response;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        return_valid   <= 1'b0;
        response_valid <= 1'b0;
      end else begin
        return_valid   <= routed_rd_valid[e];
        response_valid <= routed_wr_resp_valid[e];
      end
    end

    always_ff @(posedge clk) begin
      return_beat <= {routed_rd_data[128 * e +: 128], routed_rd_tag[4 * e +: 4],
                      routed_rd_last[e], routed_rd_err[e]};
      response    <= {routed_wr_resp_tag[4 * e +: 4], routed_wr_resp_err[e]};
    end

    assign rd_valid[e]             = return_valid;
    assign rd_data[128 * e +: 128] = return_beat[133:6];
    assign rd_tag[4 * e +: 4]      = return_beat[5:2];
    assign rd_last[e]              = return_beat[1];
    assign rd_err[e]               = return_beat[0];
    assign wr_resp_valid[e]        = response_valid;
    assign wr_resp_tag[4 * e +: 4] = response[4:1];
    assign wr_resp_err[e]          = response[0];

  end

  // host memory channels
  logic [3:0]   write_start;
  logic [1:0]   channel_valid;
  logic [1:0]   channel_ready;
  logic [1:0]   channel_write;
  logic [43:0]  channel_addr;
  logic [7:0]   channel_beats;
  logic [11:0]  channel_tag;
  logic [255:0] channel_data;
  logic [31:0]  channel_strb;
  logic [1:0]   channel_last;

  gdg_channel_mux channel_mux (
    .clk           (clk),
    .rst           (rst),
    .rd_req_valid  (rd_req_valid),
    .rd_req_ready  (rd_req_ready),
    .rd_req_addr   (rd_req_addr),
    .rd_req_beats  (rd_req_beats),
    .rd_req_tag    (rd_req_tag),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_beats      (wr_beats),
    .wr_tag        (wr_tag),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_last       (wr_last),
    .write_allowed (write_allowed),
    .write_start   (write_start),
    .mem_req_valid (channel_valid),
    .mem_req_ready (channel_ready),
    .mem_req_write (channel_write),
    .mem_req_addr  (channel_addr),
    .mem_req_beats (channel_beats),
    .mem_req_tag   (channel_tag),
    .mem_req_data  (channel_data),
    .mem_req_strb  (channel_strb),
    .mem_req_last  (channel_last)
  );

  for (genvar c = 0; c < 2; c++) begin : channel_edge

    logic [177:0] queued;

    gdg_skid_buffer #(.WIDTH(178)) request_buffer (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (channel_valid[c]),
      .in_ready  (channel_ready[c]),
      .in_data   ({channel_write[c], channel_addr[22 * c +: 22], channel_beats[4 * c +: 4],
                   channel_tag[6 * c +: 6], channel_data[128 * c +: 128],
                   channel_strb[16 * c +: 16], channel_last[c]}),
      .out_valid (mem_req_valid[c]),
      .out_ready (mem_req_ready[c]),
      .out_data  (queued)
    );

    assign mem_req_addr[22 * c +: 22]   = queued[176:155];
    assign mem_req_beats[4 * c +: 4]    = queued[154:151];
    assign mem_req_tag[6 * c +: 6]      = queued[150:145];
    assign mem_req_data[128 * c +: 128] = queued[144:17];
    assign mem_req_strb[16 * c +: 16]   = queued[16:1];

    // write and last are held low without valid, because the entries have no reset
    assign mem_req_write[c] = mem_req_valid[c] && queued[177];
    assign mem_req_last[c]  = mem_req_valid[c] && queued[0];

  end

  gdg_return_router return_router (
    .clk               (clk),
    .rst               (rst),
    .mem_rd_valid      (mem_rd_valid),
    .mem_rd_data       (mem_rd_data),
    .mem_rd_tag        (mem_rd_tag),
    .mem_rd_last       (mem_rd_last),
    .mem_rd_err        (mem_rd_err),
    .mem_wr_resp_valid (mem_wr_resp_valid),
    .mem_wr_resp_tag   (mem_wr_resp_tag),
    .mem_wr_resp_err   (mem_wr_resp_err),
    .rd_valid          (routed_rd_valid),
    .rd_data           (routed_rd_data),
    .rd_tag            (routed_rd_tag),
    .rd_last           (routed_rd_last),
    .rd_err            (routed_rd_err),
    .wr_resp_valid     (routed_wr_resp_valid),
    .wr_resp_tag       (routed_wr_resp_tag),
    .wr_resp_err       (routed_wr_resp_err)
  );

  // peer messages
  logic [3:0]   message_start;
  logic [1:0]   port_valid;
  logic [1:0]   port_ready;
  logic [63:0]  port_addr;
  logic [21:0]  port_len;
  logic [11:0]  port_id;
  logic [255:0] port_data;
  logic [31:0]  port_strb;
  logic [1:0]   port_last;

  gdg_message_router message_router (
    .clk                (clk),
    .rst                (rst),
    .engine_destination (engine_destination),
    .engine_msg_valid   (engine_msg_valid),
    .engine_msg_ready   (engine_msg_ready),
    .engine_msg_addr    (engine_msg_addr),
    .engine_msg_len     (engine_msg_len),
    .engine_msg_id      (engine_msg_id),
    .engine_msg_data    (engine_msg_data),
    .engine_msg_strb    (engine_msg_strb),
    .engine_msg_last    (engine_msg_last),
    .message_start      (message_start),
    .msg_valid          (port_valid),
    .msg_ready          (port_ready),
    .msg_addr           (port_addr),
    .msg_len            (port_len),
    .msg_id             (port_id),
    .msg_data           (port_data),
    .msg_strb           (port_strb),
    .msg_last           (port_last)
  );

  for (genvar p = 0; p < 2; p++) begin : port_edge

    logic [193:0] queued;

    gdg_skid_buffer #(.WIDTH(194)) message_buffer (
      .clk       (clk),
      .rst       (rst),
      .in_valid  (port_valid[p]),
      .in_ready  (port_ready[p]),
      .in_data   ({port_addr[32 * p +: 32], port_len[11 * p +: 11], port_id[6 * p +: 6],
                   port_data[128 * p +: 128], port_strb[16 * p +: 16], port_last[p]}),
      .out_valid (msg_valid[p]),
      .out_ready (msg_ready[p]),
      .out_data  (queued)
    );

    assign msg_addr[32 * p +: 32]   = queued[193:162];
    assign msg_len[11 * p +: 11]    = queued[161:151];
    assign msg_id[6 * p +: 6]       = queued[150:145];
    assign msg_data[128 * p +: 128] = queued[144:17];
    assign msg_strb[16 * p +: 16]   = queued[16:1];
    assign msg_last[p]              = msg_valid[p] && queued[0];

  end

  // confirmations, registered next to the completion unit
  logic [1:0]  confirmation_valid;
  logic [11:0] confirmation_id;
  logic [5:0]  confirmation_status;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) confirmation_valid <= '0;
    else     confirmation_valid <= msg_conf_valid;
  end

  always_ff @(posedge clk) begin
    confirmation_id     <= msg_conf_id;
    confirmation_status <= msg_conf_status;
  end

  // completions
  logic       record_valid;
  logic       record_ready;
  logic [7:0] record_tag;
  logic [7:0] record_status;
  logic [1:0] record_engine;
  logic       record_ran;
  logic [5:0] record_k;

  gdg_completion_unit completion_unit (
    .clk                (clk),
    .rst                (rst),
    .claim_valid        (claim_valid),
    .claim_engine       (claim_engine),
    .claim_tag          (claim_tag),
    .claim_k            (claim_k),
    .claim_destination  (claim_destination),
    .reject_valid       (reject_valid),
    .reject_ready       (reject_ready),
    .reject_tag         (reject_tag),
    .reject_status      (reject_status),
    .engine_idle        (engine_quiet),
    .engine_free        (engine_free),
    .engine_abort       (engine_abort),
    .engine_busy        (engine_busy),
    .engine_destination (engine_destination),
    .write_allowed      (write_allowed),
    .read_start         (rd_req_valid & rd_req_ready),
    .write_start        (write_start),
    .message_start      (message_start),
    .read_return        (rd_valid & rd_last),
    .read_error         (rd_valid & rd_err),
    .write_response     (wr_resp_valid),
    .write_error        (wr_resp_valid & wr_resp_err),
    .msg_conf_valid     (confirmation_valid),
    .msg_conf_id        (confirmation_id),
    .msg_conf_status    (confirmation_status),
    .link_up            (link_up),
    .engine_done        (ev_issue_done),
    .ecc_error          (ev_ecc_error),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_tag         (record_tag),
    .record_status      (record_status),
    .record_engine      (record_engine),
    .record_ran         (record_ran),
    .record_k           (record_k)
  );

  gdg_completion_queue completion_queue (
    .clk              (clk),
    .rst              (rst),
    .record_valid     (record_valid),
    .record_ready     (record_ready),
    .record_tag       (record_tag),
    .record_status    (record_status),
    .record_engine    (record_engine),
    .record_ran       (record_ran),
    .record_k         (record_k),
    .readout_valid    (readout_valid),
    .readout_index    (readout_index),
    .readout_data     (readout_data),
    .cpl_count        (cpl_count),
    .cpl_word_index   (cpl_word_index),
    .cpl_word         (cpl_word),
    .cpl_ack_valid    (cpl_ack_valid),
    .cpl_ack_ready    (cpl_ack_ready),
    .cpl_ack_sequence (cpl_ack_sequence)
  );

  // corrected single-bit errors, saturating
  logic [2:0] corrected_now;

  always_comb begin
    corrected_now = '0;
    for (int e = 0; e < ENGINES; e++) corrected_now = corrected_now + 3'(ev_ecc_corrected[e]);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) ecc_corrected_count <= '0;
    else if (corrected_now != '0)
      ecc_corrected_count <= {1'b0, ecc_corrected_count} + 17'(corrected_now) > 17'hFFFF
                             ? 16'hFFFF : ecc_corrected_count + 16'(corrected_now);
  end

`ifdef GDG_ASSERT
  // The gate is checked at its input as well as at gated_enable, because the
  // silicon wrapper gates the clock and holds gated_enable at 1. The k of each
  // claim must be the k that the descriptor load gives the engine, and the one
  // that comes back with the engine's record.
  int         assertion_failures;
  logic [5:0] claimed_k [ENGINES];

  initial assertion_failures = 0;

  always @(posedge clk or posedge rst) begin
    if (!rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (engine_checksum_read[e] && !engine_gate_open[e]) begin
          $error("engine %0d checksum read with its clock gate closed", e);
          assertion_failures <= assertion_failures + 1;
        end
        if (load_valid[e] && load_index == 8'd0 && load_word[17:12] != claimed_k[e]) begin
          $error("engine %0d loads k %0d, claimed with %0d", e, load_word[17:12], claimed_k[e]);
          assertion_failures <= assertion_failures + 1;
        end
      end
      if (record_valid && record_ready && record_ran && record_k != claimed_k[record_engine]) begin
        $error("record of engine %0d carries k %0d, claimed with %0d", record_engine, record_k,
               claimed_k[record_engine]);
        assertion_failures <= assertion_failures + 1;
      end
      if (claim_valid) claimed_k[claim_engine] <= claim_k;
    end
  end
`endif

endmodule
