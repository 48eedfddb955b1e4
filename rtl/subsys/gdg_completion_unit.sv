// Completion unit: per-engine request state, outstanding counts and the single completion.
// Once dispatch claims an engine we count its read bursts, write bursts and
// messages from their start at the mux or router to their return, response or
// confirmation, and latch the first error or a lost link as an abort. A request
// completes when its last lane is sent or it is aborted, all three counts are
// zero and the engine is idle, and only then are the engine and its tags free.
// Events pass one register before they are counted, and the check reads
// registers only.
module gdg_completion_unit
  import gdg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        claim_valid,
  input  logic [1:0]  claim_engine,
  input  logic [7:0]  claim_tag,
  input  logic [5:0]  claim_k,
  input  logic [1:0]  claim_destination,
  input  logic        reject_valid,
  output logic        reject_ready,
  input  logic [7:0]  reject_tag,
  input  logic [7:0]  reject_status,

  input  logic [3:0]  engine_idle,
  output logic [3:0]  engine_free,
  output logic [3:0]  engine_abort,
  output logic [3:0]  engine_busy,
  output logic [7:0]  engine_destination,
  output logic [3:0]  write_allowed,

  input  logic [3:0]  read_start,
  input  logic [3:0]  write_start,
  input  logic [3:0]  message_start,
  input  logic [3:0]  read_return,
  input  logic [3:0]  read_error,
  input  logic [3:0]  write_response,
  input  logic [3:0]  write_error,
  input  logic [1:0]  msg_conf_valid,
  input  logic [11:0] msg_conf_id,
  input  logic [5:0]  msg_conf_status,
  input  logic [1:0]  link_up,
  input  logic [3:0]  engine_done,
  input  logic [3:0]  ecc_error,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [7:0]  record_tag,
  output logic [7:0]  record_status,
  output logic [1:0]  record_engine,
  output logic        record_ran,
  output logic [5:0]  record_k
);

  // Starts reach the write count two cycles late and a grant fires a cycle after
  // it is made, so a limit of 14 keeps every engine at 16 open write bursts.
  localparam int WRITE_LIMIT = 14;

  function automatic logic [7:0] confirmation_status(logic [2:0] status);
    case (status)
      CONF_DELIVERED:    return ST_SUCCESS;
      CONF_LINK_DOWN:    return ST_LINK_DOWN;
      CONF_REMOTE_ERROR: return ST_REMOTE_MEMORY_ERROR;
      default:           return ST_MESSAGE_FAILED;
    endcase
  endfunction

  // request state per engine
  logic [3:0] active;
  logic [3:0] started;
  logic [3:0] done;
  logic [3:0] aborted;
  logic [7:0] status [ENGINES];
  logic [7:0] tag    [ENGINES];
  logic [5:0] k      [ENGINES];
  logic [1:0] destination [ENGINES];
  logic [3:0] reads    [ENGINES];
  logic [7:0] writes   [ENGINES];
  logic [7:0] messages [ENGINES];

  // events of this cycle, per engine
  logic [1:0] confirmed [ENGINES];
  logic [7:0] message_fault [ENGINES];
  logic [7:0] fault [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      confirmed[e]     = '0;
      message_fault[e] = ST_SUCCESS;
      for (int p = 1; p >= 0; p--) begin
        if (msg_conf_valid[p] && msg_conf_id[6 * p + 4 +: 2] == 2'(e)) begin
          confirmed[e] = confirmed[e] + 1'b1;
          if (msg_conf_status[3 * p +: 3] != CONF_DELIVERED)
            message_fault[e] = confirmation_status(msg_conf_status[3 * p +: 3]);
        end
      end

      if (ecc_error[e])                         fault[e] = ST_ECC_ERROR;
      else if (read_error[e] || write_error[e]) fault[e] = ST_MEMORY_ERROR;
      else                                      fault[e] = message_fault[e];
    end
  end

  // Event register. Every event, the done pulse and the engine's idle
  // flag pass this one stage together, so the check never sees an engine idle
  // or done while the increment of its last start is still on its way. The
  // idle flag is not among the stated rules but needs the same stage for the
  // same reason as the done pulse.
  logic [3:0] event_read_start;
  logic [3:0] event_write_start;
  logic [3:0] event_message_start;
  logic [3:0] event_read_return;
  logic [3:0] event_write_response;
  logic [1:0] event_confirmed [ENGINES];
  logic [7:0] event_fault [ENGINES];
  logic [3:0] event_done;
  logic [3:0] event_idle;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_read_start     <= '0;
      event_write_start    <= '0;
      event_message_start  <= '0;
      event_read_return    <= '0;
      event_write_response <= '0;
      event_done           <= '0;
      event_idle           <= '1;
      for (int e = 0; e < ENGINES; e++) begin
        event_confirmed[e] <= '0;
        event_fault[e]     <= ST_SUCCESS;
      end
    end else begin
      event_read_start     <= read_start;
      event_write_start    <= write_start;
      event_message_start  <= message_start;
      event_read_return    <= read_return;
      event_write_response <= write_response;
      event_done           <= engine_done;
      event_idle           <= engine_idle;
      for (int e = 0; e < ENGINES; e++) begin
        event_confirmed[e] <= confirmed[e];
        event_fault[e]     <= fault[e];
      end
    end
  end

  // completion check on registers only, engines first, then a rejected request
  logic port0_down;
  logic port1_down;
  logic [3:0] link_lost;
  logic [3:0] may_complete;
  logic [3:0] retire;
  logic [1:0] retire_engine;
  logic       retire_any;

  assign port0_down = !link_up[0];
  assign port1_down = !link_up[1];

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      link_lost[e] = (destination[e] == DEST_PORT0 && port0_down)
                  || (destination[e] == DEST_PORT1 && port1_down);

      // the link-down latch wins over a completion decided in the same cycle
      may_complete[e] = active[e] && started[e] && event_idle[e] && (done[e] || aborted[e])
                     && reads[e] == '0 && writes[e] == '0 && messages[e] == '0
                     && !(link_lost[e] && !aborted[e]);
    end

    retire_any    = may_complete != '0;
    retire_engine = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (may_complete[e]) retire_engine = 2'(e);
  end

  assign record_valid  = retire_any || reject_valid;
  assign record_ran    = retire_any;
  assign record_engine = retire_any ? retire_engine : 2'd0;
  assign record_tag    = retire_any ? tag[retire_engine] : reject_tag;
  assign record_status = retire_any ? status[retire_engine] : reject_status;
  assign record_k      = retire_any ? k[retire_engine] : 6'd0;
  assign reject_ready  = record_ready && !retire_any;

  always_comb begin
    retire = '0;
    if (record_ready && retire_any) retire[retire_engine] = 1'b1;
  end

  // state and count update from the event register
  logic [7:0] writes_next [ENGINES];

  always_comb begin
    for (int e = 0; e < ENGINES; e++)
      writes_next[e] = writes[e] + 8'(event_write_start[e]) - 8'(event_write_response[e]);
  end

  // The limit flag is a flop that follows the count in the same cycle, so the
  // channel mux reads a register instead of the count compare.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_allowed <= '1;
    else
      for (int e = 0; e < ENGINES; e++) write_allowed[e] <= writes_next[e] < 8'(WRITE_LIMIT);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active  <= '0;
      started <= '0;
      done    <= '0;
      aborted <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        status[e]      <= ST_SUCCESS;
        destination[e] <= DEST_HOST;
        reads[e]       <= '0;
        writes[e]      <= '0;
        messages[e]    <= '0;
      end
    end else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (claim_valid && claim_engine == 2'(e)) begin
          active[e]      <= 1'b1;
          started[e]     <= 1'b0;
          done[e]        <= 1'b0;
          aborted[e]     <= 1'b0;
          status[e]      <= ST_SUCCESS;
          destination[e] <= claim_destination;
        end else if (retire[e]) begin
          active[e]      <= 1'b0;
          destination[e] <= DEST_HOST;
        end else if (active[e]) begin
          if (!event_idle[e]) started[e] <= 1'b1;
          if (event_done[e]) done[e] <= 1'b1;
          if (!aborted[e]) begin
            if (link_lost[e]) begin
              aborted[e] <= 1'b1;
              status[e]  <= ST_LINK_DOWN;
            end else if (event_fault[e] != ST_SUCCESS) begin
              aborted[e] <= 1'b1;
              status[e]  <= event_fault[e];
            end
          end
        end

        // Counts take every event, also outside a request, so a stray event
        // leaves a nonzero count behind instead of vanishing.
        reads[e]    <= reads[e] + 4'(event_read_start[e]) - 4'(event_read_return[e]);
        writes[e]   <= writes_next[e];
        messages[e] <= messages[e] + 8'(event_message_start[e]) - 8'(event_confirmed[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++)
      if (claim_valid && claim_engine == 2'(e)) begin
        tag[e] <= claim_tag;
        k[e]   <= claim_k;
      end
  end

  // engine side
  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_free[e]                 = !active[e] && engine_idle[e];
      engine_abort[e]                = aborted[e] && started[e];
      engine_busy[e]                 = active[e];
      engine_destination[2 * e +: 2] = destination[e];
    end
  end

`ifdef GDG_ASSERT
  // Exactly one completion per request, none with anything open. The count
  // lets a testbench that runs on past an error still see it at the end.
  logic [3:0] retired_once;
  int         assertion_failures;

  initial assertion_failures = 0;

  task automatic report(string text);
    $error("%s", text);
    assertion_failures++;
  endtask

  always @(posedge clk or posedge rst) begin
    if (rst) retired_once <= '0;
    else begin
      for (int e = 0; e < ENGINES; e++) begin
        if (claim_valid && claim_engine == 2'(e)) begin
          if (active[e]) report($sformatf("engine %0d claimed while its request is open", e));
          retired_once[e] <= 1'b0;
        end
        if (retire[e]) begin
          if (retired_once[e]) report($sformatf("engine %0d completed one request twice", e));
          if (reads[e] != '0 || writes[e] != '0 || messages[e] != '0)
            report($sformatf("engine %0d completed with %0d reads, %0d writes, %0d messages open",
                             e, reads[e], writes[e], messages[e]));
          if (event_read_start[e] || event_write_start[e] || event_message_start[e]
              || event_read_return[e] || event_write_response[e] || event_confirmed[e] != '0)
            report($sformatf("engine %0d completed with an event still in the event register", e));
          retired_once[e] <= 1'b1;
        end
        if (!active[e] && (event_read_start[e] || event_write_start[e] || event_message_start[e]))
          report($sformatf("engine %0d started a transfer without a request", e));
        if (!active[e] && (event_read_return[e] || event_write_response[e] || event_confirmed[e] != '0))
          report($sformatf("engine %0d answered without a request", e));
        if (reads[e] + 4'(event_read_start[e]) < 4'(event_read_return[e]))
          report($sformatf("engine %0d read return not outstanding", e));
        if (writes[e] + 8'(event_write_start[e]) < 8'(event_write_response[e]))
          report($sformatf("engine %0d write response not outstanding", e));
        if (messages[e] + 8'(event_message_start[e]) < 8'(event_confirmed[e]))
          report($sformatf("engine %0d confirmation not outstanding", e));
      end
    end
  end
`endif

endmodule
