// One erasure-coding engine: gather, accumulate and drain, scatter
// The engine number goes into the tags outside, so nothing in here reads it.
/* verilator lint_off UNUSEDPARAM */
module gdg_engine #(
  parameter int ENGINE_ID = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic         clk,
  input  logic         rst,
  input  logic         gated_clk,
  input  logic         gated_enable,

  input  logic         load_valid,
  input  logic [7:0]   load_index,
  input  logic [31:0]  load_word,
  input  logic         load_start,
  output logic         idle,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */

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
  // Write responses are counted by the completion unit and not used in here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         wr_resp_valid,
  input  logic [3:0]   wr_resp_tag,
  input  logic         wr_resp_err,
  /* verilator lint_on UNUSEDSIGNAL */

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

  // lanes from gather
  logic         lane_valid;
  logic         lane_ready;
  logic [127:0] lane_data;
  logic [4:0]   lane_source;
  logic [7:0]   lane_index;
  logic [1:0]   lane_segment;
  logic         lane_first;
  logic         lane_last;
  logic         gather_busy;

  // drained words to scatter
  logic         drain_valid;
  logic         drain_ready;
  logic [127:0] drain_data;
  logic [1:0]   drain_output;
  logic [7:0]   drain_index;
  logic [1:0]   drain_segment;
  logic         scatter_busy;

  gdg_gather gather (
    .clk          (gated_clk),
    .rst          (rst),
    .enable       (gated_enable),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_word    (load_word),
    .load_start   (load_start),
    .abort        (abort),
    .rd_req_valid (rd_req_valid),
    .rd_req_ready (rd_req_ready),
    .rd_req_addr  (rd_req_addr),
    .rd_req_beats (rd_req_beats),
    .rd_req_tag   (rd_req_tag),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .rd_tag       (rd_tag),
    .rd_last      (rd_last),
    .rd_err       (rd_err),
    .lane_valid   (lane_valid),
    .lane_ready   (lane_ready),
    .lane_data    (lane_data),
    .lane_source  (lane_source),
    .lane_index   (lane_index),
    .lane_segment (lane_segment),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .ev_rd_issue  (ev_rd_issue),
    .checksum_read  (checksum_read),
    .checksum_index (checksum_index),
    .checksum_word  (checksum_word),
    .busy         (gather_busy)
  );

  gdg_engine_core core (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .gated_enable     (gated_enable),
    .rst              (rst),
    .load_valid       (load_valid),
    .load_index       (load_index),
    .load_word        (load_word),
    .load_start       (load_start),
    .abort            (abort),
    .idle             (idle),
    .lane_valid       (lane_valid),
    .lane_ready       (lane_ready),
    .lane_data        (lane_data),
    .lane_source      (lane_source),
    .lane_index       (lane_index),
    .lane_segment     (lane_segment),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .gather_busy      (gather_busy),
    .drain_valid      (drain_valid),
    .drain_ready      (drain_ready),
    .drain_data       (drain_data),
    .drain_output     (drain_output),
    .drain_index      (drain_index),
    .drain_segment    (drain_segment),
    .scatter_busy     (scatter_busy),
    .ecc_inject       (ecc_inject),
    .ecc_inject_arm   (ecc_inject_arm),
    .ev_ecc_error     (ev_ecc_error),
    .ev_ecc_corrected (ev_ecc_corrected)
  );

  gdg_scatter scatter (
    .clk           (gated_clk),
    .rst           (rst),
    .enable        (gated_enable),
    .load_valid    (load_valid),
    .load_index    (load_index),
    .load_word     (load_word),
    .load_start    (load_start),
    .abort         (abort),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_data    (drain_data),
    .drain_output  (drain_output),
    .drain_index   (drain_index),
    .drain_segment (drain_segment),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_addr       (wr_addr),
    .wr_beats      (wr_beats),
    .wr_tag        (wr_tag),
    .wr_data       (wr_data),
    .wr_strb       (wr_strb),
    .wr_last       (wr_last),
    .msg_valid     (msg_valid),
    .msg_ready     (msg_ready),
    .msg_addr      (msg_addr),
    .msg_len       (msg_len),
    .msg_id        (msg_id),
    .msg_data      (msg_data),
    .msg_strb      (msg_strb),
    .msg_last      (msg_last),
    .ev_wr_issue   (ev_wr_issue),
    .ev_msg_issue  (ev_msg_issue),
    .issue_done    (ev_issue_done),
    .busy          (scatter_busy)
  );

endmodule
