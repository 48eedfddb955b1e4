// Host memory channel for the subsystem testbench: fixed latencies, whole bursts, injected errors
module tb_memory_channel #(
  parameter int CHANNEL = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [21:0]  req_addr,
  input  logic [3:0]   req_beats,
  input  logic [5:0]   req_tag,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_strb,
  input  logic         req_last,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic [5:0]   rd_tag,
  output logic         rd_last,
  output logic         rd_err,
  output logic         wr_resp_valid,
  output logic [5:0]   wr_resp_tag,
  output logic         wr_resp_err
);

  import subsys_tb_pkg::*;

  typedef struct {
    longint     due;
    logic [5:0] tag;
    int         beats;
    logic       err;
    logic [21:0] addr;
  } answer_t;

  answer_t reads [$];
  answer_t writes [$];

  bit         in_burst;
  int         burst_beat;
  logic [3:0] burst_beats;
  logic [5:0] burst_tag;
  logic [22:0] burst_host;
  int         sending;
  answer_t    current;

  assign req_ready = !rst && (in_burst || !channel_hold[CHANNEL]);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_burst      <= 1'b0;
      rd_valid      <= 1'b0;
      wr_resp_valid <= 1'b0;
      sending       <= 0;
    end else begin
      rd_valid      <= 1'b0;
      wr_resp_valid <= 1'b0;

      // a write burst may not pause once its first beat is in
      if (in_burst && !req_valid)
        model_error($sformatf("channel %0d write burst has a gap", CHANNEL));

      if (req_valid && req_ready) begin
        automatic int engine = int'(req_tag[5:4]);
        if (req_write) begin
          automatic logic [22:0] host = req_data[54:32];
          automatic int beat_number = in_burst ? burst_beat : 0;
          if (!in_burst) begin
            burst_beats <= req_beats;
            burst_tag   <= req_tag;
            burst_host  <= host;
            if (host[6] != 1'(CHANNEL))
              model_error($sformatf("write for host beat %h on channel %0d", host, CHANNEL));
            if (req_addr != {host[22:7], host[5:0]})
              model_error($sformatf("channel address %h for host beat %h", req_addr, host));
            if (req_data[31:0] != 32'(engine))
              model_error($sformatf("write from engine %0d carries tag of engine %0d", req_data[31:0], engine));
          end else if (host != burst_host) begin
            model_error("write beats of one burst from different bursts");
          end
          if (!in_burst) open_writes[engine]++;
          if (req_data[127:64] != 64'(beat_number))
            model_error($sformatf("write beat %0d arrived as beat %0d", req_data[127:64], beat_number));
          if (req_last) begin
            if (beat_number != int'(in_burst ? burst_beats : req_beats))
              model_error("write burst length differs from its header");
            writes.push_back('{cycle + longint'(write_latency[CHANNEL]), in_burst ? burst_tag : req_tag, 1,
                               write_error_engine[CHANNEL] == engine, req_addr});
            if (write_error_engine[CHANNEL] == engine) write_error_engine[CHANNEL] = -1;
            in_burst <= 1'b0;
          end else begin
            in_burst   <= 1'b1;
            burst_beat <= beat_number + 1;
          end
        end else begin
          if (!req_last) model_error("read request without last");
          reads.push_back('{cycle + longint'(read_latency[CHANNEL]), req_tag, int'(req_beats) + 1,
                            read_error_engine[CHANNEL] == engine, req_addr});
          if (read_error_engine[CHANNEL] == engine) read_error_engine[CHANNEL] = -1;
          open_reads[engine]++;
        end
      end

      // read bursts leave whole, on consecutive cycles
      if (sending == 0 && reads.size() != 0 && reads[0].due <= cycle) begin
        current = reads.pop_front();
        sending = current.beats;
      end
      if (sending != 0) begin
        rd_valid <= 1'b1;
        rd_data  <= {32'(CHANNEL), 32'(sending), 42'd0, current.addr};
        rd_tag   <= current.tag;
        rd_err   <= current.err && (sending == 1 || !read_error_last_beat);
        rd_last  <= sending == 1;
        if (sending == 1) begin
          open_reads[int'(current.tag[5:4])]--;
          last_answer[int'(current.tag[5:4])] = cycle;
        end
        sending = sending - 1;
      end

      if (!response_hold && writes.size() != 0 && writes[0].due <= cycle) begin
        automatic answer_t answer = writes.pop_front();
        wr_resp_valid <= 1'b1;
        wr_resp_tag   <= answer.tag;
        wr_resp_err   <= answer.err;
        open_writes[int'(answer.tag[5:4])]--;
        last_answer[int'(answer.tag[5:4])] = cycle;
      end
    end
  end

  wire unused = &{1'b0, req_strb};

endmodule
