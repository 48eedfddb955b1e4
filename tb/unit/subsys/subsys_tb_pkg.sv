// Shared state of the subsystem testbench and its models
package subsys_tb_pkg;

  int model_errors;
  int engine_starts [4];

  // memory channel settings, per channel
  int read_latency  [2] = '{20, 20};
  int write_latency [2] = '{20, 20};
  bit channel_hold  [2];
  int read_error_engine  [2] = '{-1, -1};
  int write_error_engine [2] = '{-1, -1};
  bit read_error_last_beat;
  bit response_hold;

  // message port settings, per port
  int confirm_latency [2] = '{30, 30};
  int confirm_status  [2];
  bit port_hold       [2];

  // boundary bookkeeping, per engine
  int open_reads    [4];
  int open_writes   [4];
  int open_messages [4];
  int messages_seen [4];
  longint last_answer [4];
  int burst_pauses [4];
  longint cycle;

  // engines hold their last state before idle while this is set
  bit finish_hold;
  int checksum_reads [4];

  // the saved state that the engine model returns for source i of a request
  function automatic logic [31:0] checksum_value(int engine, int tag, int index);
    return {8'(tag), 8'(engine + 1), 8'(index), 8'hA5};
  endfunction

  function automatic void model_error(string text);
    model_errors++;
    $display("%0d ERROR %s", cycle, text);
  endfunction

endpackage
