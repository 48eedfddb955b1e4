// Core reset at a set cycle of a completion record write, included in tb_top

  int reset_readouts = 0;
  int reset_readout_faults = 0;
  int reset_readout_watched = 0;
  bit reset_readout_watch = 0;

`ifndef GDG_NETLIST
  wire [3:0] engine_checksum_read = {dut.subsystem.engine[3].checksum_read, dut.subsystem.engine[2].checksum_read,
                                     dut.subsystem.engine[1].checksum_read, dut.subsystem.engine[0].checksum_read};

  // From the first cycle of the reset to the next accept, no word is written, no
  // engine's index register is valid and CPL_COUNT is 0. Sampled at the falling edge,
  // between the edges that move them.
  task automatic watch_after_reset();
    reset_readout_watched = 0;
    reset_readout_faults = 0;
    reset_readout_watch = 1;
    while (!dut.subsystem.completion_queue.accept) begin
      reset_readout_watched++;
      if (dut.subsystem.completion_queue.records.wr_en || engine_checksum_read != '0 || cpl_count != '0) begin
        reset_readout_faults++;
        if (reset_readout_faults <= 5)
          $display("%0t after the core reset in a readout: record write %0b of word %0d, checksum_read %b, cpl_count %0d",
                   $time, dut.subsystem.completion_queue.records.wr_en, dut.subsystem.completion_queue.write_word,
                   engine_checksum_read, cpl_count);
      end
      @(negedge dut.core_clk);
    end
    reset_readout_watch = 0;
    check(reset_readout_faults == 0,
          $sformatf("from the core reset to the next accept (%0d cycles): no record word written, no index register valid and CPL_COUNT 0",
                    reset_readout_watched));
  endtask
`endif

  // Waits for the next accept of a record that ran and asserts the core reset in the
  // cycle that many cycles after it, through the same request as the USB command.
  task automatic reset_in_readout(int cycles, real limit);
`ifndef GDG_NETLIST
    logic [31:0] value;
    bit          ok;
    bit          found = 0;
    bit          writing;
    int          word;
    int          index;
    logic [3:0]  valid;
    int          engine;
    int          stored;
    logic [7:0]  status;
    real         start;

    check(cycles >= 1 && cycles <= 40, $sformatf("reset_in_readout takes 1 to 40 cycles, not %0d", cycles));
    check(!reset_readout_watch, "reset_in_readout: the reset before it was followed by an accept");
    pause_poller();
    mark_reset("core");
    start = $realtime;
    while (!found && $realtime - start < limit) begin
      @(negedge dut.core_clk);
      found = dut.subsystem.completion_queue.accept && dut.subsystem.completion_queue.record_ran;
    end
    check(found, "a record that ran was accepted for the reset in its readout");
    if (!found) begin
      poller_enable = 1;
      return;
    end
    engine = int'(dut.subsystem.completion_queue.record_engine);
    status = dut.subsystem.completion_queue.record_status;

    // The request is taken at the edge that ends the cycle before the reset, and the
    // reset control asserts the core reset right after that edge.
    repeat (cycles - 1) @(negedge dut.core_clk);
    writing = dut.subsystem.completion_queue.writing;
    word    = int'(dut.subsystem.completion_queue.write_word);
    index   = int'(dut.subsystem.completion_queue.readout_index);
    valid   = dut.subsystem.completion_queue.readout_valid;
    stored  = int'(cpl_count);
    check(!dut.core_rst, "reset_in_readout: no core reset before its own");
    force dut.core_reset_request = 1'b1;
    @(negedge dut.core_clk);
    release dut.core_reset_request;
    check(dut.core_rst, $sformatf("core reset asserted %0d cycles after the accept", cycles));
    fork watch_after_reset(); join_none
    reset_readouts++;
    $display("%0t core reset %0d cycles after the accept of a record of engine %0d with status 0x%02x: writing %0b, word %0d, readout valid %b at index %0d, %0d records stored",
             $time, cycles, engine, status, writing, word, valid, index, stored);

    // bookkeeping of a core reset, as for reset core
    do @(negedge dut.core_clk); while (dut.core_rst);
    #300.0;
    usb.reg_read(REG_ID, value, ok);
    check(ok && value == 32'h4745_4331, "register read right after a core reset");
    reg_read_checked(REG_CPL_COUNT, value);
    check(value == 32'h0, $sformatf("CPL_COUNT 0 after a core reset in a readout (0x%08x)", value));
    capture_after_reset = 1;
    outstanding.delete();
    expected_sequence = 0;
    allow_cut_frame(0);
    allow_cut_frame(1);
    configure_ports();
    wait_status(32'h3F, 32'h3F, 3.0e6, "links up again after the core reset");
    poller_enable = 1;
`else
    check(0, "reset_in_readout needs the completion queue's signals, which a netlist build leaves out");
`endif
  endtask

  task automatic expect_reset_readouts(int count);
    check(reset_readouts == count && !reset_readout_watch,
          $sformatf("%0d core resets in a readout, each followed by an accept (%0d made, %0s)", count, reset_readouts,
                    reset_readout_watch ? "the last not yet followed by one" : "all followed by one"));
  endtask
