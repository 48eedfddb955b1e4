// Ethernet port for the subsystem testbench: takes whole messages and confirms them later
module tb_message_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_up,
  input  logic         msg_valid,
  output logic         msg_ready,
  input  logic [31:0]  msg_addr,
  input  logic [10:0]  msg_len,
  input  logic [5:0]   msg_id,
  input  logic [127:0] msg_data,
  input  logic [15:0]  msg_strb,
  input  logic         msg_last,
  output logic         conf_valid,
  output logic [5:0]   conf_id,
  output logic [2:0]   conf_status
);

  import subsys_tb_pkg::*;

  typedef struct {
    longint     due;
    logic [5:0] id;
    bit         link_lost;
  } confirm_t;

  confirm_t pending [$];
  bit       in_message;
  int       beat;
  logic [5:0] message_id;

  // a held port still takes the rest of a message it has started
  assign msg_ready = !rst && (in_message || !port_hold[PORT]);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_message <= 1'b0;
      conf_valid <= 1'b0;
    end else begin
      conf_valid <= 1'b0;

      if (in_message && !msg_valid)
        model_error($sformatf("port %0d message has a gap", PORT));

      if (!link_up)
        foreach (pending[i]) pending[i].link_lost = 1'b1;

      if (msg_valid && msg_ready) begin
        automatic int engine = int'((in_message ? message_id : msg_id) >> 4);
        if (!in_message) begin
          message_id <= msg_id;
          if (msg_data[31:0] != 32'(msg_id[5:4]))
            model_error($sformatf("port %0d message from engine %0d has id %h", PORT, msg_data[31:0], msg_id));
          if (msg_addr[9:0] != 10'd0 || msg_len == 11'd0)
            model_error($sformatf("port %0d message header %h %0d", PORT, msg_addr, msg_len));
          open_messages[engine]++;
          messages_seen[engine]++;
        end
        if (msg_data[127:64] != 64'(in_message ? beat : 0))
          model_error($sformatf("port %0d message beat out of order", PORT));
        if (msg_last) begin
          pending.push_back('{cycle + longint'(confirm_latency[PORT]), in_message ? message_id : msg_id, !link_up});
          in_message <= 1'b0;
        end else begin
          in_message <= 1'b1;
          beat <= (in_message ? beat : 0) + 1;
        end
      end

      if (pending.size() != 0 && pending[0].due <= cycle) begin
        automatic confirm_t confirm = pending.pop_front();
        conf_valid  <= 1'b1;
        conf_id     <= confirm.id;
        conf_status <= confirm.link_lost ? 3'd1 : 3'(confirm_status[PORT]);
        open_messages[int'(confirm.id[5:4])]--;
        last_answer[int'(confirm.id[5:4])] = cycle;
      end
    end
  end

  wire unused = &{1'b0, msg_strb};

endmodule
