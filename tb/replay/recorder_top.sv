// Subsystem with the trace unit beside it, wired as in gudgeon_top, for the trace recorder
module recorder_top
  import gdg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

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

  input  logic         trace_control_write,
  input  logic [3:0]   trace_control_wdata,
  output logic [31:0]  trace_status,
  input  logic         trace_read_addr_write,
  input  logic [15:0]  trace_read_addr_wdata,
  output logic [35:0]  trace_read_data
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]  engine_busy;
  logic [15:0] ecc_corrected_count;
  logic [15:0] desc_rejected_count;
  logic [3:0]  trace_control;
  logic [15:0] trace_read_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  logic hk_tick;

  gdg_hk_divider #(.DIVIDE(50)) hk_divider (.clk, .rst, .tick(hk_tick));

  ec_subsystem subsystem (
    .clk, .rst, .hk_tick,
    .desc_valid, .desc_ready, .desc_data, .desc_last, .req_free,
    .cpl_count, .cpl_word_index, .cpl_word, .cpl_ack_valid, .cpl_ack_ready, .cpl_ack_sequence,
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_beats,
    .mem_req_tag, .mem_req_data, .mem_req_strb, .mem_req_last,
    .mem_rd_valid, .mem_rd_data, .mem_rd_tag, .mem_rd_last, .mem_rd_err,
    .mem_wr_resp_valid, .mem_wr_resp_tag, .mem_wr_resp_err,
    .msg_valid, .msg_ready, .msg_addr, .msg_len, .msg_id, .msg_data, .msg_strb, .msg_last,
    .msg_conf_valid, .msg_conf_id, .msg_conf_status, .link_up,
    .ecc_inject(6'd0), .ecc_inject_arm(1'b0), .engine_busy, .ecc_corrected_count, .desc_rejected_count);

  logic [19:0] probe;

  assign probe = {link_up, msg_conf_valid, msg_ready[1], msg_valid[1], msg_ready[0],
                  msg_valid[0], mem_wr_resp_valid, mem_rd_valid, mem_req_ready[1],
                  mem_req_valid[1], mem_req_ready[0], mem_req_valid[0], cpl_ack_ready,
                  cpl_ack_valid, desc_ready, desc_valid};

  gdg_trace trace (
    .clk, .rst, .probe,
    .rd_valid(mem_rd_valid), .rd_last(mem_rd_last), .rd_tag(mem_rd_tag), .rd_err(mem_rd_err),
    .wr_resp_valid(mem_wr_resp_valid), .wr_resp_tag(mem_wr_resp_tag), .wr_resp_err(mem_wr_resp_err),
    .conf_valid(msg_conf_valid), .conf_id(msg_conf_id), .conf_status(msg_conf_status),
    .inject_arm(1'b0), .inject(6'd0),
    .control_write(trace_control_write), .control_wdata(trace_control_wdata),
    .control(trace_control), .status(trace_status),
    .read_addr_write(trace_read_addr_write), .read_addr_wdata(trace_read_addr_wdata),
    .read_addr(trace_read_addr), .read_advance(1'b0), .read_data(trace_read_data));

endmodule
