// Crossing between the memory port in core_clk and the controller in sdram_clk.
// Requests go over in one FIFO (a header entry, then the write beats), read beats
// and responses come back in two more, and the core side keeps its own queue of open
// requests so that it can answer each with an error when the channel goes down. We
// clear the crossing only from the SDRAM side, after the controller has ended its
// burst, and reopen it through a handshake with the core side.
module gdg_sdram_bridge #(
  parameter int COMMAND_DEPTH_LOG2     = 6,
  parameter int READ_DEPTH_LOG2        = 6,
  parameter int RESPONSE_DEPTH_LOG2    = 4,
  parameter int OUTSTANDING_DEPTH_LOG2 = 5
) (
  // memory port
  input  logic         core_clk,
  // The core reset is also read as a level in sdram_clk, to end the current burst.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_rst,
  /* verilator lint_on SYNCASYNCNET */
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

  // controller
  input  logic         sdram_clk,
  input  logic         sdram_rst,
  input  logic         initialized,
  input  logic         ctrl_idle,
  output logic         drain,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [143:0] cmd_data,
  output logic [COMMAND_DEPTH_LOG2:0] cmd_count,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  output logic [READ_DEPTH_LOG2:0] read_count,
  input  logic         rsp_valid,
  input  logic [14:0]  rsp_data,
  output logic [RESPONSE_DEPTH_LOG2:0] rsp_count
);

  localparam int COMMAND_DEPTH     = 1 << COMMAND_DEPTH_LOG2;
  localparam int OUTSTANDING_DEPTH = 1 << OUTSTANDING_DEPTH_LOG2;

  // ---------------------------------------------------------------- sdram side

  typedef enum logic [1:0] {
    XS_CLOSED,
    XS_OPEN,
    XS_DRAIN
  } crossing_state_t;

  crossing_state_t crossing_state;
  logic            crossing_clear;
  logic            crossing_open;
  logic            core_rst_at_sdram;
  logic            core_up;
  logic            core_up_at_sdram;

  gdg_sync2 #(.RESET_VALUE(1'b1)) core_rst_sync (
    .clk(sdram_clk), .rst(sdram_rst), .d(core_rst), .q(core_rst_at_sdram));
  gdg_sync2 #(.RESET_VALUE(1'b1)) core_up_sync (
    .clk(sdram_clk), .rst(sdram_rst), .d(core_up), .q(core_up_at_sdram));

  always_ff @(posedge sdram_clk or posedge sdram_rst) begin
    if (sdram_rst) begin
      crossing_state <= XS_CLOSED;
      crossing_clear <= 1'b1;
      crossing_open  <= 1'b0;
    end else begin
      unique case (crossing_state)
        XS_CLOSED:
          if (initialized && !core_rst_at_sdram && !core_up_at_sdram) begin
            crossing_state <= XS_OPEN;
            crossing_clear <= 1'b0;
            crossing_open  <= 1'b1;
          end
        XS_OPEN:
          if (core_rst_at_sdram) begin
            crossing_state <= XS_DRAIN;
            crossing_open  <= 1'b0;
          end
        XS_DRAIN:
          if (ctrl_idle) begin
            crossing_state <= XS_CLOSED;
            crossing_clear <= 1'b1;
          end
        default: crossing_state <= XS_CLOSED;
      endcase
    end
  end

  // The controller takes no command unless the crossing is open, because the
  // counts it uses lag a clear by a cycle.
  assign drain = crossing_state != XS_OPEN;

  // ---------------------------------------------------------------- crossing FIFOs

  // Each FIFO clears both sides on either reset input, so only the SDRAM side
  // drives one. A core reset reaches the FIFOs through crossing_clear, after the
  // controller has ended its burst.
  logic         command_push;
  logic         command_ready;
  logic [143:0] command_entry;
  logic [COMMAND_DEPTH_LOG2:0] command_used;
  logic         read_fifo_valid;
  logic         read_fifo_pop;
  logic [127:0] read_fifo_data;
  logic [READ_DEPTH_LOG2:0] read_fifo_count;
  logic         response_valid;
  logic         response_pop;
  logic [14:0]  response_entry;
  logic         unused_read_ready;
  logic         unused_response_ready;
  logic [RESPONSE_DEPTH_LOG2:0] unused_response_count;

  gdg_async_fifo #(.WIDTH(144), .DEPTH_LOG2(COMMAND_DEPTH_LOG2), .BLOCK_RAM(1'b1)) command_fifo (
    .wr_clk(core_clk), .wr_rst(1'b0),
    .wr_valid(command_push), .wr_ready(command_ready), .wr_data(command_entry),
    .wr_count(command_used),
    .rd_clk(sdram_clk), .rd_rst(crossing_clear),
    .rd_valid(cmd_valid), .rd_ready(cmd_ready), .rd_data(cmd_data), .rd_count(cmd_count));

  // The read FIFO is left in LUT RAM mode, because Yosys already maps it to block RAM
  // by merging mem_rd_data into the read port. Block RAM mode would add 128 flops.
  // Its write port is registered, so the block RAM can sit away from the controller.
  gdg_async_fifo #(.WIDTH(128), .DEPTH_LOG2(READ_DEPTH_LOG2), .WRITE_REGISTER(1'b1)) read_fifo (
    .wr_clk(sdram_clk), .wr_rst(crossing_clear),
    .wr_valid(read_valid), .wr_ready(unused_read_ready), .wr_data(read_data), .wr_count(read_count),
    .rd_clk(core_clk), .rd_rst(1'b0),
    .rd_valid(read_fifo_valid), .rd_ready(read_fifo_pop), .rd_data(read_fifo_data),
    .rd_count(read_fifo_count));

  gdg_async_fifo #(.WIDTH(15), .DEPTH_LOG2(RESPONSE_DEPTH_LOG2)) response_fifo (
    .wr_clk(sdram_clk), .wr_rst(crossing_clear),
    .wr_valid(rsp_valid), .wr_ready(unused_response_ready), .wr_data(rsp_data), .wr_count(rsp_count),
    .rd_clk(core_clk), .rd_rst(1'b0),
    .rd_valid(response_valid), .rd_ready(response_pop), .rd_data(response_entry),
    .rd_count(unused_response_count));

  // ---------------------------------------------------------------- core side

  // These two status synchronizers have no reset, so that their view of the
  // channel is already valid in the first cycle after a core reset.
  logic open_at_core;
  logic channel_ready;

  gdg_sync2 open_sync (
    .clk(core_clk), .rst(1'b0), .d(crossing_open), .q(open_at_core));
  gdg_sync2 ready_sync (
    .clk(core_clk), .rst(1'b0), .d(initialized), .q(channel_ready));

  // intake
  typedef enum logic [1:0] {
    IN_IDLE,
    IN_WRITE_DATA
  } intake_state_t;

  intake_state_t intake_state;
  logic        write_to_fifo;
  logic [7:0]  write_tag;
  logic [3:0]  write_beats;
  logic [1:0]  generation;
  logic        command_room;
  logic        header_push;
  logic        header_accept;

  // open requests
  logic        outstanding_push;
  logic        outstanding_pop;
  logic        outstanding_valid;
  logic [12:0] outstanding_entry;
  logic [OUTSTANDING_DEPTH_LOG2:0] outstanding_count;
  logic        outstanding_room;
  logic        unused_outstanding_ready;

  gdg_fifo #(.WIDTH(13), .DEPTH_LOG2(OUTSTANDING_DEPTH_LOG2)) outstanding (
    .clk(core_clk), .rst(core_rst),
    .wr_valid(outstanding_push), .wr_ready(unused_outstanding_ready),
    .wr_data(intake_state == IN_WRITE_DATA ? {1'b1, write_tag, write_beats} :
                                             {mem_req_write, mem_req_tag, mem_req_beats}),
    .rd_valid(outstanding_valid), .rd_ready(outstanding_pop), .rd_data(outstanding_entry),
    .count(outstanding_count));

  assign outstanding_room = outstanding_count < (OUTSTANDING_DEPTH_LOG2 + 1)'(OUTSTANDING_DEPTH);

  assign command_room = (COMMAND_DEPTH_LOG2 + 2)'(command_used) + (COMMAND_DEPTH_LOG2 + 2)'(mem_req_beats) +
                        (COMMAND_DEPTH_LOG2 + 2)'(2) <= (COMMAND_DEPTH_LOG2 + 2)'(COMMAND_DEPTH);

  always_comb begin
    header_push   = 1'b0;
    header_accept = 1'b0;
    if (!core_rst && intake_state == IN_IDLE && mem_req_valid && outstanding_room) begin
      if (core_up) begin
        header_push   = command_ready && (!mem_req_write || command_room);
        header_accept = header_push && !mem_req_write;
      end else if (!channel_ready) begin
        header_accept = !mem_req_write;
      end
    end
  end

  assign mem_req_ready = header_accept || (intake_state == IN_WRITE_DATA);

  assign command_push  = header_push || (intake_state == IN_WRITE_DATA && write_to_fifo && mem_req_valid);
  assign command_entry = header_push ?
                         {107'b0, generation, mem_req_write, mem_req_tag, mem_req_beats, mem_req_addr} :
                         {mem_req_strb, mem_req_data};

  // A read is queued when it is accepted and a write at its last beat.
  assign outstanding_push = header_accept ||
                            (intake_state == IN_WRITE_DATA && mem_req_valid && mem_req_last);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      intake_state  <= IN_IDLE;
      write_to_fifo <= 1'b0;
    end else begin
      unique case (intake_state)
        IN_IDLE:
          if (mem_req_valid && mem_req_write && outstanding_room &&
              ((core_up && header_push) || (!core_up && !channel_ready))) begin
            intake_state  <= IN_WRITE_DATA;
            write_to_fifo <= core_up;
          end
        IN_WRITE_DATA:
          if (mem_req_valid && mem_req_last) intake_state <= IN_IDLE;
        default: intake_state <= IN_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (intake_state == IN_IDLE) begin
      write_tag   <= mem_req_tag;
      write_beats <= mem_req_beats;
    end
  end

  // responses
  typedef enum logic [1:0] {
    RS_IDLE,
    RS_READ,
    RS_ERROR
  } response_state_t;

  response_state_t response_state;
  logic        response_read_whole;
  logic        response_current;
  logic [3:0]  beats_left;
  logic [7:0]  burst_tag;
  logic        burst_discard;
  logic        mode_change;

  assign response_current    = response_entry[14:13] == generation;
  assign response_read_whole = (READ_DEPTH_LOG2 + 1)'(response_entry[3:0]) < read_fifo_count;

  always_comb begin
    response_pop    = 1'b0;
    outstanding_pop = 1'b0;
    read_fifo_pop   = 1'b0;
    if (response_state == RS_IDLE) begin
      if (core_up) begin
        if (response_valid && (response_entry[12] || response_read_whole)) begin
          response_pop    = 1'b1;
          outstanding_pop = response_current;
        end
      end else begin
        outstanding_pop = outstanding_valid;
      end
    end
    if (response_state == RS_READ) read_fifo_pop = 1'b1;
  end

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      response_state    <= RS_IDLE;
      mem_rd_valid      <= 1'b0;
      mem_rd_last       <= 1'b0;
      mem_rd_err        <= 1'b0;
      mem_wr_resp_valid <= 1'b0;
      mem_wr_resp_err   <= 1'b0;
      beats_left        <= '0;
      burst_tag         <= '0;
      burst_discard     <= 1'b0;
    end else begin
      mem_rd_valid      <= 1'b0;
      mem_rd_last       <= 1'b0;
      mem_rd_err        <= 1'b0;
      mem_wr_resp_valid <= 1'b0;
      mem_wr_resp_err   <= 1'b0;

      unique case (response_state)
        RS_IDLE:
          if (response_pop) begin
            burst_tag  <= response_entry[11:4];
            beats_left <= response_entry[3:0];
            if (response_entry[12]) begin
              mem_wr_resp_valid <= response_current;
            end else begin
              burst_discard  <= !response_current;
              response_state <= RS_READ;
            end
          end else if (outstanding_pop) begin
            burst_tag  <= outstanding_entry[11:4];
            beats_left <= outstanding_entry[3:0];
            if (outstanding_entry[12]) begin
              mem_wr_resp_valid <= 1'b1;
              mem_wr_resp_err   <= 1'b1;
            end else begin
              response_state <= RS_ERROR;
            end
          end

        // A clear in mid-release only happens on an SDRAM reset, and the beats
        // that are gone are sent with err.
        RS_READ: begin
          mem_rd_valid <= !burst_discard;
          mem_rd_last  <= beats_left == '0;
          mem_rd_err   <= !read_fifo_valid;
          beats_left   <= beats_left - 1'b1;
          if (beats_left == '0) response_state <= RS_IDLE;
        end

        RS_ERROR: begin
          mem_rd_valid <= 1'b1;
          mem_rd_last  <= beats_left == '0;
          mem_rd_err   <= 1'b1;
          beats_left   <= beats_left - 1'b1;
          if (beats_left == '0) response_state <= RS_IDLE;
        end

        default: response_state <= RS_IDLE;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    mem_rd_data <= read_fifo_data;
    if (response_state == RS_IDLE) mem_wr_resp_tag <= response_pop ? response_entry[11:4] : outstanding_entry[11:4];
  end

  assign mem_rd_tag = burst_tag;

  // core side mode
  logic seen_closed;

  assign mode_change = core_up ? !open_at_core :
                       (open_at_core && seen_closed && intake_state == IN_IDLE &&
                        response_state == RS_IDLE && !outstanding_valid && channel_ready);

  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) begin
      core_up     <= 1'b0;
      seen_closed <= 1'b0;
      generation  <= '0;
    end else begin
      if (!open_at_core) seen_closed <= 1'b1;
      if (mode_change) begin
        core_up <= !core_up;
        if (!core_up) begin
          generation  <= generation + 1'b1;
          seen_closed <= 1'b0;
        end
      end
    end
  end

  assign ready = core_up;

endmodule
