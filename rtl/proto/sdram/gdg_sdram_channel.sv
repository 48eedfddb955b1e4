// One host-memory channel: crossing, SDRAM controller and pins
module gdg_sdram_channel #(
  parameter int POWERUP_CYCLES = 13334,
  parameter int REFRESH_PERIOD = 950
) (
  input  logic         core_clk,
  // The core reset is also read as a level in sdram_clk, to end the current burst.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         sdram_clk,
  input  logic         sdram_clk_pin,
  input  logic         sdram_rst,
  input  logic         pll_locked,

  // memory port from the arbiter
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [21:0]  mem_req_addr,
  input  logic [3:0]   mem_req_beats,
  input  logic [7:0]   mem_req_tag,
  input  logic [127:0] mem_req_data,
  input  logic [15:0]  mem_req_strb,
  input  logic         mem_req_last,
  output logic         mem_rd_valid,
  output logic [127:0] mem_rd_data,
  output logic [7:0]   mem_rd_tag,
  output logic         mem_rd_last,
  output logic         mem_rd_err,
  output logic         mem_wr_resp_valid,
  output logic [7:0]   mem_wr_resp_tag,
  output logic         mem_wr_resp_err,
  output logic         ready,

  // SDRAM pins
  output logic         dram_clk,
  output logic         dram_cke,
  output logic         dram_cs_n,
  output logic         dram_ras_n,
  output logic         dram_cas_n,
  output logic         dram_we_n,
  output logic [1:0]   dram_ba,
  output logic [12:0]  dram_a,
  output logic [3:0]   dram_dqm,
  inout  wire  [31:0]  dram_dq
);

  localparam int COMMAND_DEPTH_LOG2  = 5;
  localparam int READ_DEPTH_LOG2     = 6;
  localparam int RESPONSE_DEPTH_LOG2 = 4;

  logic         initialized;
  logic         ctrl_idle;
  logic         drain;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [143:0] cmd_data;
  logic [COMMAND_DEPTH_LOG2:0] cmd_count;
  logic         read_valid;
  logic [127:0] read_data;
  logic [READ_DEPTH_LOG2:0] read_count;
  logic         rsp_valid;
  logic [14:0]  rsp_data;
  logic [RESPONSE_DEPTH_LOG2:0] rsp_count;

  logic         io_cke;
  logic         io_cs_n;
  logic         io_ras_n;
  logic         io_cas_n;
  logic         io_we_n;
  logic [1:0]   io_ba;
  logic [12:0]  io_addr;
  logic [3:0]   io_dqm;
  logic [31:0]  io_dq_out;
  logic         io_dq_oe_n;
  logic [31:0]  io_dq_in;

  gdg_sdram_bridge #(
    .COMMAND_DEPTH_LOG2(COMMAND_DEPTH_LOG2),
    .READ_DEPTH_LOG2(READ_DEPTH_LOG2),
    .RESPONSE_DEPTH_LOG2(RESPONSE_DEPTH_LOG2)
  ) bridge (
    .core_clk, .core_rst,
    .mem_req_valid, .mem_req_ready, .mem_req_write, .mem_req_addr, .mem_req_beats,
    .mem_req_tag, .mem_req_data, .mem_req_strb, .mem_req_last,
    .mem_rd_valid, .mem_rd_data, .mem_rd_tag, .mem_rd_last, .mem_rd_err,
    .mem_wr_resp_valid, .mem_wr_resp_tag, .mem_wr_resp_err, .ready,
    .sdram_clk, .sdram_rst, .initialized, .ctrl_idle, .drain,
    .cmd_valid, .cmd_ready, .cmd_data, .cmd_count,
    .read_valid, .read_data, .read_count,
    .rsp_valid, .rsp_data, .rsp_count);

  gdg_sdram_ctrl #(
    .COMMAND_DEPTH_LOG2(COMMAND_DEPTH_LOG2),
    .READ_DEPTH_LOG2(READ_DEPTH_LOG2),
    .RESPONSE_DEPTH_LOG2(RESPONSE_DEPTH_LOG2),
    .POWERUP_CYCLES(POWERUP_CYCLES),
    .REFRESH_PERIOD(REFRESH_PERIOD)
  ) ctrl (
    .clk(sdram_clk), .rst(sdram_rst), .pll_locked, .drain, .initialized, .idle(ctrl_idle),
    .cmd_valid, .cmd_ready, .cmd_data, .cmd_count,
    .read_valid, .read_data, .read_count,
    .rsp_valid, .rsp_data, .rsp_count,
    .io_cke, .io_cs_n, .io_ras_n, .io_cas_n, .io_we_n, .io_ba, .io_addr, .io_dqm,
    .io_dq_out, .io_dq_oe_n, .io_dq_in);

  gdg_sdram_io io (
    .clk(sdram_clk), .clk_pin(sdram_clk_pin),
    .io_cke, .io_cs_n, .io_ras_n, .io_cas_n, .io_we_n, .io_ba, .io_addr, .io_dqm,
    .io_dq_out, .io_dq_oe_n, .io_dq_in,
    .dram_clk, .dram_cke, .dram_cs_n, .dram_ras_n, .dram_cas_n, .dram_we_n,
    .dram_ba, .dram_a, .dram_dqm, .dram_dq);

endmodule
