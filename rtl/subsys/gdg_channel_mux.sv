// Channel mux: the four engines' reads and writes onto the two host memory channels.
// Each request goes to the channel of its host address bit 10 and the two
// channels arbitrate round robin over the eight requesters (a read and a write
// per engine). Once a write's first beat is taken the channel stays with that
// engine until its last beat, so the beats of one burst are never interleaved
// with another even when the channel's edge buffer stalls in mid-burst.
module gdg_channel_mux
  import gdg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic [3:0]   rd_req_valid,
  output logic [3:0]   rd_req_ready,
  input  logic [91:0]  rd_req_addr,
  input  logic [15:0]  rd_req_beats,
  input  logic [15:0]  rd_req_tag,

  input  logic [3:0]   wr_valid,
  output logic [3:0]   wr_ready,
  input  logic [91:0]  wr_addr,
  input  logic [15:0]  wr_beats,
  input  logic [15:0]  wr_tag,
  input  logic [511:0] wr_data,
  input  logic [63:0]  wr_strb,
  input  logic [3:0]   wr_last,
  input  logic [3:0]   write_allowed,
  output logic [3:0]   write_start,

  output logic [1:0]   mem_req_valid,
  input  logic [1:0]   mem_req_ready,
  output logic [1:0]   mem_req_write,
  output logic [43:0]  mem_req_addr,
  output logic [7:0]   mem_req_beats,
  output logic [11:0]  mem_req_tag,
  output logic [255:0] mem_req_data,
  output logic [31:0]  mem_req_strb,
  output logic [1:0]   mem_req_last
);

  // requester r = 2 * engine + kind, kind 1 = write
  logic [3:0] read_grant  [2];
  logic [3:0] write_grant [2];
  logic [3:0] write_open;
  logic [3:0] write_open_set;
  logic [3:0] write_open_clear;

  always_comb begin
    rd_req_ready     = read_grant[0] | read_grant[1];
    wr_ready         = write_grant[0] | write_grant[1];
    write_start      = wr_ready & ~write_open;
    write_open_set   = '0;
    write_open_clear = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (wr_ready[e] && !wr_last[e]) write_open_set[e] = 1'b1;
      if (wr_ready[e] && wr_last[e]) write_open_clear[e] = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_open <= '0;
    else     write_open <= (write_open | write_open_set) & ~write_open_clear;
  end

  for (genvar c = 0; c < 2; c++) begin : channel

    logic [7:0] request;
    logic [2:0] pointer;
    logic       granted;
    logic [1:0] engine;
    logic       kind;
    logic       locked;
    logic       found;
    logic [2:0] pick;
    logic       fire;
    logic       regrant;

    // candidates for a new grant
    always_comb begin
      for (int e = 0; e < ENGINES; e++) begin
        request[2 * e]     = rd_req_valid[e] && rd_req_addr[23 * e + 6] == 1'(c);
        request[2 * e + 1] = wr_valid[e] && wr_addr[23 * e + 6] == 1'(c)
                             && write_allowed[e] && !write_open[e];
      end
    end

    always_comb begin
      found = 1'b0;
      pick  = pointer;
      for (int i = 0; i < 8; i++) begin
        if (!found && request[3'(pointer + 3'(i))]) begin
          found = 1'b1;
          pick  = 3'(pointer + 3'(i));
        end
      end
    end

    // The grant is a register and the beat comes straight from the engine, which
    // holds it stable until the transfer. The request is checked again in the
    // granted cycle because an engine that has just been served may already show
    // its next request, and that one can belong to the other channel.
    assign mem_req_valid[c] = granted && (locked ? wr_valid[engine] : request[{engine, kind}]);
    assign fire    = mem_req_valid[c] && mem_req_ready[c];
    assign regrant = locked ? fire && wr_last[engine]
                            : !mem_req_valid[c] || (fire && (!kind || wr_last[engine]));

    always_comb begin
      read_grant[c]  = '0;
      write_grant[c] = '0;
      if (fire) begin
        if (kind) write_grant[c][engine] = 1'b1;
        else      read_grant[c][engine] = 1'b1;
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        granted <= 1'b0;
        engine  <= '0;
        kind    <= 1'b0;
        pointer <= '0;
        locked  <= 1'b0;
      end else begin
        if (regrant) begin
          granted <= found;
          engine  <= pick[2:1];
          kind    <= pick[0];
          if (found) pointer <= pick + 1'b1;
        end

        // once a write's first beat is taken the grant stays until its last
        if (fire && kind) locked <= !wr_last[engine];
      end
    end

    // beat from the granted engine
    assign mem_req_write[c]             = kind;
    assign mem_req_last[c]              = mem_req_valid[c] && (kind ? wr_last[engine] : 1'b1);
    assign mem_req_data[128 * c +: 128] = wr_data[128 * engine +: 128];
    assign mem_req_strb[16 * c +: 16]   = wr_strb[16 * engine +: 16];
    assign mem_req_addr[22 * c +: 22]   = kind ? {wr_addr[23 * engine + 7 +: 16], wr_addr[23 * engine +: 6]}
                                               : {rd_req_addr[23 * engine + 7 +: 16], rd_req_addr[23 * engine +: 6]};
    assign mem_req_beats[4 * c +: 4]    = kind ? wr_beats[4 * engine +: 4] : rd_req_beats[4 * engine +: 4];
    assign mem_req_tag[6 * c +: 6]      = {engine, kind ? wr_tag[4 * engine +: 4] : rd_req_tag[4 * engine +: 4]};

  end

endmodule
