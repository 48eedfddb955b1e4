  // Steps for the USB command framing: the inter-byte timeout and CORE_RESET behind unread replies

  localparam logic [15:0] REG_CMD_DROPPED  = 16'h0018;
  localparam logic [15:0] REG_CPL_HEAD     = 16'h0040;
  localparam logic [15:0] REG_PORT_CONTROL = 16'h0200;

  // A byte that reaches the pins this long after the last byte of a cut command starts a
  // new command. The decoder drops the cut one at most 1,000 us after that byte, and the
  // pins see the same gaps to within 0.1 us.
  localparam real USB_CUT_IDLE_NS = 1000500.0;

  // A byte pushed into the FT232H model reaches the pins 4 to 6 usb_clk cycles later
  localparam real USB_TAKE_LEAD_NS = 150.0;
  localparam real USB_GAP_SLACK_NS = 300.0;

  localparam real USB_REPLY_LIMIT_NS = 500000.0;

  // One host command as bytes, with the replies and SCRATCH value it must leave
  class usb_command_t;
    string         kind;
    logic [7:0]    bytes [$];
    logic [7:0]    reply [$];
    logic [31:0]   words [$];
    logic [31:0]   descriptor [$];
    gdg_tb_request request;
  endclass

  function automatic void usb_push_half(ref logic [7:0] bytes [$], input logic [15:0] value);
    bytes.push_back(value[7:0]);
    bytes.push_back(value[15:8]);
  endfunction

  function automatic void usb_push_word(ref logic [7:0] bytes [$], input logic [31:0] value);
    for (int i = 0; i < 4; i++) bytes.push_back(value[8*i +: 8]);
  endfunction

  // Every command works on SCRATCH, so a dropped or misread one shows in its value
  task automatic usb_make_command(string kind, logic [31:0] scratch, output usb_command_t command);
    command = new();
    command.kind = kind;
    case (kind)
      "write": begin
        command.words.push_back($urandom);
        command.bytes = '{8'h01};
        usb_push_half(command.bytes, REG_SCRATCH);
        usb_push_word(command.bytes, command.words[0]);
      end
      "read": begin
        command.bytes = '{8'h02};
        usb_push_half(command.bytes, REG_SCRATCH);
        command.reply = '{8'hA2};
        usb_push_word(command.reply, scratch);
      end
      "write_burst": begin
        for (int i = 0; i < 3; i++) command.words.push_back($urandom);
        command.bytes = '{8'h03};
        usb_push_half(command.bytes, REG_SCRATCH);
        usb_push_half(command.bytes, 16'd2);
        foreach (command.words[i]) usb_push_word(command.bytes, command.words[i]);
      end
      "read_burst": begin
        command.bytes = '{8'h04};
        usb_push_half(command.bytes, REG_SCRATCH);
        usb_push_half(command.bytes, 16'd2);
        command.reply = '{8'hA4};
        for (int i = 0; i < 3; i++) usb_push_word(command.reply, scratch);
      end
      "post": begin
        element_t sources [$];
        element_t outputs [$];
        logic [31:0] descriptor [$];
        gdg_tb_request request;
        make_list(16384, 1, 0, 0, 0, sources);
        make_list(16384, 1, 0, 0, 0, outputs);
        fill_sources(sources);
        request = model_request("framed post", 1, 1, 1, 0, sources, outputs, 0, 0, 0, descriptor);
        command.request = request;
        command.descriptor = descriptor;
        command.bytes = '{8'h05};
        foreach (descriptor[i]) usb_push_word(command.bytes, descriptor[i]);
        command.reply = '{8'hA5, 8'h00};
      end
      default: check(0, $sformatf("unknown USB command '%s'", kind));
    endcase
  endtask

  // SCRATCH after the first count bytes of a write command, whole words only
  function automatic logic [31:0] usb_scratch_after(usb_command_t command, int count, logic [31:0] scratch);
    int whole;
    case (command.kind)
      "write": return count >= 7 ? command.words[0] : scratch;
      "write_burst": begin
        whole = count < 5 ? 0 : (count - 5) / 4;
        return whole == 0 ? scratch : command.words[whole - 1];
      end
      default: return scratch;
    endcase
  endfunction

  task automatic usb_wait_until(real time_ns);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic usb_push(logic [7:0] bytes [$]);
    foreach (bytes[i]) usb.send_byte(bytes[i]);
  endtask

  task automatic usb_expect_reply(usb_command_t command, string what);
    int wrong = 0;
    bit ok = 1;
    foreach (command.reply[i]) begin
      logic [7:0] value;
      if (ok) usb.receive_byte(value, ok);
      if (!ok || value != command.reply[i]) begin
        if (wrong < 4)
          $display("%0t usb: %s reply byte %0d is %s, expected 0x%02x", $time, what, i,
                   ok ? $sformatf("0x%02x", value) : "missing", command.reply[i]);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("%s: %0d reply bytes right (%0d wrong or missing)", what,
                                command.reply.size(), wrong));
  endtask

  // Cut a command after count bytes, leave the link idle past the timeout and send a READ.
  // A cut POST is left to the bridge's unit bench.
  task automatic usb_cut(string kind, int count);
    usb_command_t command;
    usb_command_t next;
    logic [31:0] scratch;
    logic [31:0] dropped;
    logic [31:0] after;
    int received;
    real cut_time;
    real sent_time;

    check(kind != "post", "usb_cut takes a write, read, write_burst or read_burst");
    pause_poller();
    scratch = $urandom;
    usb.reg_write(REG_SCRATCH, scratch);
    reg_read_checked(REG_CMD_DROPPED, dropped);
    usb_make_command(kind, scratch, command);
    check(count >= 1 && count < command.bytes.size(),
          $sformatf("%s cut after %0d of its %0d bytes", kind, count, command.bytes.size()));
    command.bytes = command.bytes[0:count - 1];

    usb.lock();
    received = usb.bytes_out;
    usb_push(command.bytes);
    usb.wait_drained();
    cut_time = usb.last_in_time;
    usb_wait_until(cut_time + USB_CUT_IDLE_NS);
    check(usb.bytes_out == received,
          $sformatf("%s cut after %0d bytes: no reply byte (%0d came)", kind, count, usb.bytes_out - received));
    usb.unlock();

    usb_make_command("read", usb_scratch_after(command, count, scratch), next);
    usb.lock();
    sent_time = $realtime;
    usb_push(next.bytes);
    usb_expect_reply(next, $sformatf("READ of SCRATCH %.3f us after a %s cut after %0d bytes",
                                     (sent_time - cut_time) / 1000.0, kind, count));
    usb.unlock();

    reg_read_checked(REG_CMD_DROPPED, after);
    $display("%0t usb: %s cut after %0d bytes, next command sent %.3f us after the cut, CMD_DROPPED %0d to %0d",
             $time, kind, count, (sent_time - cut_time) / 1000.0, dropped, after);
    check(after == dropped + 1, $sformatf("%s cut after %0d bytes: CMD_DROPPED from %0d to %0d, expected %0d",
                                          kind, count, dropped, after, dropped + 1));

    poller_enable = 1;
  endtask

  // Send a whole command with a pause of gap_us at the pins before each listed byte
  task automatic usb_gapped(string kind, real gap_us, int positions [$]);
    usb_command_t command;
    logic [31:0] scratch;
    real gap = 1000.0 * gap_us;
    real shortest = 1.0e12;
    real longest = 0.0;

    pause_poller();
    scratch = $urandom;
    usb.reg_write(REG_SCRATCH, scratch);
    usb_make_command(kind, scratch, command);
    if (command.request != null) begin
      command.request.accepted = 1 << SUCCESS;
      command.request.post_time = $realtime;
      outstanding[command.request.tag] = command.request;
    end

    usb.lock();
    foreach (command.bytes[i]) begin
      if (i inside {positions}) begin
        real previous;
        usb.wait_drained();
        previous = usb.last_in_time;
        usb_wait_until(previous + gap - USB_TAKE_LEAD_NS);
        usb.send_byte(command.bytes[i]);
        usb.wait_drained();
        if (usb.last_in_time - previous < shortest) shortest = usb.last_in_time - previous;
        if (usb.last_in_time - previous > longest) longest = usb.last_in_time - previous;
      end else begin
        usb.send_byte(command.bytes[i]);
      end
    end
    usb_expect_reply(command, $sformatf("%s with %0d gaps of %.2f us", kind, positions.size(), gap_us));
    usb.unlock();

    $display("%0t usb: %s gaps at the pins from %.3f to %.3f us", $time, kind, shortest / 1000.0, longest / 1000.0);
    check(positions.size() > 0 && shortest >= gap - USB_GAP_SLACK_NS && longest <= gap,
          $sformatf("%s: gaps at the pins from %.3f to %.3f us, asked for %.3f us", kind, shortest / 1000.0,
                    longest / 1000.0, gap_us));
    expect_register(REG_CMD_DROPPED, 32'hFFFF_FFFF, 32'h0);
    if (kind == "write" || kind == "write_burst") expect_register(REG_SCRATCH, 32'hFFFF_FFFF, command.words[$]);
    poller_enable = 1;
  endtask

  // CORE_RESET behind replies that the FT232H does not take
  logic [7:0] usb_replies [$];
  bit         usb_collecting = 0;
  bit         usb_offered_while_held = 0;
  logic [7:0] usb_expected [$];
  int         usb_expected_before = 0;
  int         usb_bytes_at_batch = 0;
  real        usb_batch_time = 0.0;
  bit         usb_link_at_batch = 0;
  real        usb_link_falls [$];
  real        usb_reset_starts [$];
  int         usb_bytes_at_reset [$];
  int         usb_reset_lengths [$];
  int         usb_reset_cycles = 0;

  always @(posedge usb_clk) begin
    if (usb_collecting) begin
      while (usb.from_fpga.size() != 0) usb_replies.push_back(usb.from_fpga.pop_front());
      if (usb.tx_held && !usb_wr_n) usb_offered_while_held = 1;
    end
  end

  always @(negedge led[1]) usb_link_falls.push_back($realtime);

`ifndef GDG_NETLIST
  always @(posedge dut.core_rst) begin
    usb_reset_starts.push_back($realtime);
    usb_bytes_at_reset.push_back(usb.bytes_out);
  end

  always @(posedge dut.core_clk) begin
    if (dut.core_rst) usb_reset_cycles++;
    else if (usb_reset_cycles != 0) begin
      usb_reset_lengths.push_back(usb_reset_cycles);
      usb_reset_cycles = 0;
    end
  end
`endif

  function automatic void usb_read_command(ref logic [7:0] bytes [$], input logic [15:0] address);
    bytes.push_back(8'h02);
    usb_push_half(bytes, address);
  endfunction

  function automatic void usb_read_reply(logic [31:0] value);
    usb_expected.push_back(8'hA2);
    usb_push_word(usb_expected, value);
  endfunction

  // Commands whose replies fill the reply crossing, CORE_RESET and commands behind it, sent
  // with TXE# held from after_bytes more reply bytes on, for hold_us or until usb_release_tx
  task automatic usb_replies_then_reset(string kind, real hold_us, int after_bytes);
    logic [7:0] bytes [$];
    int answer;
    bit ok;

    pause_poller();
    usb_expected = {};
    if (kind == "reads") begin
      usb_command_t post;
      logic [31:0] head [$];
      logic [31:0] scratch = $urandom;
      logic [31:0] dropped;
      real start;
      int count = 0;

      // a record read but not acknowledged, which the core reset empties
      usb_make_command("post", 0, post);
      post_request(post.request, post.descriptor, "ok", answer);
      check(answer == 0, $sformatf("POST ahead of the CORE_RESET accepted (answer %0d)", answer));
      start = $realtime;
      do begin
        usb.cpl_count(count, ok);
        if (count == 0) #2000.0;
      end while (count == 0 && $realtime - start < 2.0e6);
      check(count == 1, $sformatf("one record waits ahead of the CORE_RESET (%0d)", count));
      cpl_visible_time = $realtime;
      usb.cpl_read_head(head, ok);
      check(ok, "completion head read ahead of the CORE_RESET");
      if (ok) handle_completion(head);
      usb.reg_write(REG_SCRATCH, scratch);
      reg_read_checked(REG_CMD_DROPPED, dropped);

      // 15 reply bytes, which fit in the reply crossing
      usb_read_command(bytes, REG_SCRATCH);
      usb_read_command(bytes, REG_CMD_DROPPED);
      usb_read_command(bytes, REG_CPL_HEAD + 16'd4);
      usb_read_reply(scratch);
      usb_read_reply(dropped);
      usb_read_reply(head.size() > 1 ? head[1] : 32'h0);
      usb_expected_before = usb_expected.size();
      bytes.push_back(8'h06);
      usb_read_command(bytes, REG_SCRATCH);
      usb_read_command(bytes, REG_CMD_DROPPED);
      usb_read_command(bytes, REG_CPL_COUNT);
      usb_read_command(bytes, REG_PORT_CONTROL);
      usb_read_reply(32'h0);
      usb_read_reply(32'h0);
      usb_read_reply(32'h0);
      usb_read_reply(32'h8);
    end else if (kind == "burst") begin
      int unsigned base = allocate_host(96, 4);
      logic [31:0] values [$];

      // eight words of host memory through the window, read back as one burst
      for (int i = 0; i < 8; i++) values.push_back($urandom);
      usb.reg_write(REG_MEMWIN_ADDR, base);
      usb.burst_write(REG_MEMWIN_DATA, values);
      foreach (values[i]) gdg_model_mem_write32(base + 4 * i, values[i]);
      usb.reg_write(REG_MEMWIN_ADDR, base);

      bytes = '{8'h04};
      usb_push_half(bytes, REG_MEMWIN_DATA);
      usb_push_half(bytes, 16'd7);
      usb_expected = '{8'hA4};
      foreach (values[i]) usb_push_word(usb_expected, values[i]);
      usb_expected_before = usb_expected.size();
      bytes.push_back(8'h06);
      usb_read_command(bytes, REG_MEMWIN_ADDR);
      usb_read_reply(32'h0);
    end else begin
      check(0, $sformatf("unknown reply batch '%s'", kind));
    end

    check(usb.from_fpga.size() == 0, $sformatf("no reply byte waits ahead of the batch (%0d do)", usb.from_fpga.size()));
    usb_replies = {};
    usb_offered_while_held = 0;
    usb_link_falls = {};
    usb_reset_starts = {};
    usb_bytes_at_reset = {};
    usb_reset_lengths = {};
    usb_link_at_batch = led[1];
    usb_bytes_at_batch = usb.bytes_out;
    usb_batch_time = $realtime;
    mark_reset("core");
    usb_collecting = 1;
    usb.hold_tx(1000.0 * hold_us, after_bytes);
    usb.lock();
    usb_push(bytes);
    usb.unlock();
  endtask

  // Every reply byte in order, the reset once the crossing has emptied, and its effects
  task automatic usb_expect_reset_replies();
    real start = $realtime;
    int wrong = 0;
    int size;

    while ((usb.tx_held || usb.tx_hold_at >= 0 || usb_replies.size() < usb_expected.size()) &&
           $realtime - start < USB_REPLY_LIMIT_NS)
      #100.0;
    #5000.0;
    usb_collecting = 0;

    check(usb.tx_held_since >= usb_batch_time && usb.tx_released_at > usb.tx_held_since,
          $sformatf("TXE# held from %.3f us after the batch for %.3f us", (usb.tx_held_since - usb_batch_time) / 1000.0,
                    (usb.tx_released_at - usb.tx_held_since) / 1000.0));
    size = usb_replies.size() > usb_expected.size() ? usb_replies.size() : usb_expected.size();
    for (int i = 0; i < size; i++)
      if (i >= usb_replies.size() || i >= usb_expected.size() || usb_replies[i] !== usb_expected[i]) begin
        if (wrong < 4)
          $display("%0t usb: reply byte %0d is %s, expected %s", $time, i,
                   i < usb_replies.size() ? $sformatf("0x%02x", usb_replies[i]) : "missing",
                   i < usb_expected.size() ? $sformatf("0x%02x", usb_expected[i]) : "none");
        wrong++;
      end
    check(wrong == 0, $sformatf("%0d reply bytes before the CORE_RESET and %0d after it, in order (%0d received, %0d wrong)",
                                usb_expected_before, usb_expected.size() - usb_expected_before, usb_replies.size(), wrong));
    $display("%0t usb: %0d reply bytes received, %0d expected", $time, usb_replies.size(), usb_expected.size());
    if (usb_offered_while_held) $display("%0t usb: WR# low with a reply byte while TXE# was held", $time);

`ifndef GDG_NETLIST
    check(usb_reset_starts.size() == 1, $sformatf("one core reset from the CORE_RESET (%0d)", usb_reset_starts.size()));
    if (usb_reset_starts.size() != 0) begin
      $display("%0t usb: core reset %.3f us after the release of TXE#, %0d reply bytes at the host, %0d cycles", $time,
               (usb_reset_starts[0] - usb.tx_released_at) / 1000.0, usb_bytes_at_reset[0] - usb_bytes_at_batch,
               usb_reset_lengths.size() == 0 ? 0 : usb_reset_lengths[0]);
      check(usb_reset_starts[0] > usb.tx_released_at,
            $sformatf("core reset started after TXE# was released (%.3f us from the release)",
                      (usb_reset_starts[0] - usb.tx_released_at) / 1000.0));
      check(usb_bytes_at_reset[0] - usb_bytes_at_batch >= usb_expected_before - 1,
            $sformatf("%0d of the %0d reply bytes before the CORE_RESET at the host when the core reset started",
                      usb_bytes_at_reset[0] - usb_bytes_at_batch, usb_expected_before));
    end
    if (usb_reset_lengths.size() != 0)
      check(usb_reset_lengths[0] >= 65 && usb_reset_lengths[0] <= 67,
            $sformatf("core reset of %0d cycles, expected 64 and the two-flop release", usb_reset_lengths[0]));
`else
    check(0, "usb_expect_reset_replies times the core reset, whose signal a netlist build leaves out");
`endif
    if (usb_link_at_batch)
      check(usb_link_falls.size() != 0 && usb_link_falls[0] > usb.tx_released_at,
            $sformatf("link LED of port 0 lit while TXE# was held and dark after the core reset (fell %s)",
                      usb_link_falls.size() == 0 ? "never" :
                      $sformatf("%.3f us after the release", (usb_link_falls[0] - usb.tx_released_at) / 1000.0)));

    if (usb.tx_held) usb.release_tx();
    outstanding.delete();
    expected_sequence = 0;
    capture_after_reset = 1;
    allow_cut_frame(0);
    allow_cut_frame(1);
    poller_enable = 1;
  endtask

  // Raw bytes with the poller paused until usb_expect_bytes
  task automatic usb_send(string words [$]);
    pause_poller();
    usb.lock();
    for (int i = 1; i < words.size(); i++) usb.send_byte(8'(words[i].atohex()));
    usb.unlock();
  endtask

  task automatic usb_expect_bytes(string words [$]);
    logic [7:0] value;
    int wrong = 0;
    bit ok = 1;
    for (int i = 1; i < words.size(); i++) begin
      if (ok) usb.receive_byte(value, ok);
      if (!ok || value != 8'(words[i].atohex())) begin
        if (wrong < 4)
          $display("%0t usb: byte %0d is %s, expected 0x%s", $time, i - 1, ok ? $sformatf("0x%02x", value) : "missing",
                   words[i]);
        wrong++;
      end
    end
    check(wrong == 0 && usb.from_fpga.size() == 0,
          $sformatf("%0d bytes from the FPGA as expected (%0d wrong or missing, %0d more)", words.size() - 1, wrong,
                    usb.from_fpga.size()));
    poller_enable = 1;
  endtask

  function automatic bit usb_arguments(string words [$], int low, int high);
    check(words.size() >= low + 1 && words.size() <= high + 1,
          $sformatf("'%s' takes %0d to %0d arguments", words[0], low, high));
    return words.size() >= low + 1 && words.size() <= high + 1;
  endfunction

  task automatic usb_step(string words [$]);
    case (words[0])
      "usb_cut": if (usb_arguments(words, 2, 2)) usb_cut(words[1], words[2].atoi());
      "usb_gapped": if (usb_arguments(words, 3, 40)) begin
        int positions [$];
        for (int i = 3; i < words.size(); i++) positions.push_back(words[i].atoi());
        usb_gapped(words[1], words[2].atoreal(), positions);
      end
      "usb_replies_then_reset": if (usb_arguments(words, 2, 3))
        usb_replies_then_reset(words[1], words[2].atoreal(), words.size() > 3 ? words[3].atoi() : 0);
      "usb_hold_tx": if (usb_arguments(words, 1, 2))
        usb.hold_tx(1000.0 * words[1].atoreal(), words.size() > 2 ? words[2].atoi() : 0);
      "usb_release_tx": usb.release_tx();
      "usb_send": if (usb_arguments(words, 1, 64)) usb_send(words);
      "usb_expect_bytes": if (usb_arguments(words, 1, 64)) usb_expect_bytes(words);
      "usb_expect_reset_replies": usb_expect_reset_replies();
      default: check(0, $sformatf("unknown USB step '%s'", words[0]));
    endcase
  endtask
