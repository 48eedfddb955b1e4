// Stand-in engine for closing the subsystem alone: every output is a flop and every input feeds one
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

  logic [127:0] state;
  logic [127:0] control;
  logic [127:0] data_in;
  logic [8:0]   control_in;

  // Data inputs only reach data outputs, so unqualified data (X in a four-state
  // simulation) never turns into an unknown valid.
  assign data_in = rd_data ^ {67'd0, 4'(ENGINE_ID), rd_err, rd_last, wr_resp_err, ecc_inject,
                              wr_resp_tag, rd_tag, load_index, load_word};
  assign control_in = {ecc_inject_arm, msg_ready, wr_resp_valid, wr_ready, rd_valid, rd_req_ready,
                       abort, load_start, load_valid};

  always_ff @(posedge gated_clk or posedge rst) begin
    if (rst) begin
      state   <= '0;
      control <= '0;
    end else if (gated_enable) begin
      state   <= {state[126:0], state[127] ^ state[100]} ^ data_in;
      control <= {control[0], control[127:1] ^ control[126:0]} ^ 128'(control_in);
    end
  end

  assign idle             = control[0];
  assign rd_req_valid     = control[1];
  assign wr_valid         = control[2];
  assign wr_last          = control[3];
  assign msg_valid        = control[4];
  assign msg_last         = control[5];
  assign ev_rd_issue      = control[6];
  assign ev_wr_issue      = control[7];
  assign ev_msg_issue     = control[8];
  assign ev_issue_done    = control[9];
  assign ev_ecc_error     = control[10];
  assign ev_ecc_corrected = control[11];
  assign rd_req_addr      = control[34:12];
  assign rd_req_beats     = control[38:35];
  assign rd_req_tag       = control[42:39];
  assign wr_addr          = control[65:43];
  assign wr_beats         = control[69:66];
  assign wr_tag           = control[73:70];
  assign wr_strb          = control[89:74];
  assign msg_len          = control[100:90];
  assign msg_id           = control[104:101];
  assign msg_strb         = control[120:105];
  assign wr_data          = state;
  assign msg_data         = {state[63:0], state[127:64]};
  assign msg_addr         = state[95:64] ^ control[127:96];

  // a block RAM on the gated clock, so the readout path starts at its clock-to-output
  gdg_sram_1r1w #(.WIDTH(32), .DEPTH(512), .NO_COLLISION(1'b1)) list (
    .clk     (gated_clk),
    .clk_en  (gated_enable),
    .wr_en   (control[121]),
    .wr_addr (state[40:32]),
    .wr_data (state[31:0]),
    .rd_en   (checksum_read),
    .rd_addr ({4'b1000, checksum_index}),
    .rd_data (checksum_word)
  );

  /* verilator lint_off UNUSEDSIGNAL */ logic unused_clk; /* verilator lint_on UNUSEDSIGNAL */
  assign unused_clk = clk;

endmodule
