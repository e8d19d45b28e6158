  // REGISTER PORT RETRY
  real retry_ack_time = -1.0;           // first rise of reg_ack in the access under test
  real retry_init_time = -1.0;          // first rise of flash_cpl_ready after the core reset, that is init done
  real retry_release_time = 0.0;
  int  retry_taken = 0;                 // accesses caught by a core reset before their reg_ack
  int  retry_answered = 0;              // accesses whose reg_ack rose before the port decided on the reset
  int  retry_answered_in_reset = 0;     // the same, with reg_ack rising after the assertion
  real retry_latency_max = 0.0;         // reg_clk cycles from the latest of request, release and init done
  int  retry_ack_rises = 0;
  real retry_ack_fall_time = -1.0;
  real retry_request_fall_time = -1.0;

  always @(posedge reg_ack) begin
    retry_ack_rises++;
    if (retry_ack_time < 0.0)
      retry_ack_time = $realtime;
  end

  always @(negedge reg_ack)
    retry_ack_fall_time = $realtime;

  always @(negedge reg_req)
    retry_request_fall_time = $realtime;

  always @(posedge flash_cpl_ready)
    if (retry_init_time < 0.0)
      retry_init_time = $realtime;

  function automatic bit unit_register(logic [15:0] address);
    return address == REG_SPARE_PUSH || address == REG_RETIRED_POP || address == REG_RELOC_COMMIT ||
           address == REG_REMAP_INDEX || address == REG_REMAP_DATA || address == REG_COUNT_DATA;
  endfunction

  task automatic retry_core_reset(int length);
    assert_core_reset();
    retry_init_time = -1.0;
    repeat (length) @(posedge core_clk);
    #(DRIVE);
    release_core_reset();
    retry_release_time = $realtime;
  endtask

  // The access waits out the reset, so reg_ack must rise at the fourth reg_clk edge after the release or later, and
  // within 64 reg_clk cycles of the latest of the request, the release and, for 0x010 to 0x028, init done. An
  // acknowledge ahead of init done is inside that bound.
  function automatic void check_retry_timing(string what, logic [15:0] address, real request_time);
    real start = request_time > retry_release_time ? request_time : retry_release_time;
    real earliest = core_release_edge + 4.0 * REG_PERIOD;
    if (retry_ack_time < retry_release_time)
      fail($sformatf("%s of %03h: reg_ack rose at %0.1f ns, before the core reset was released at %0.1f ns", what,
                     address, retry_ack_time, retry_release_time));
    if (retry_ack_time < earliest)
      fail($sformatf("%s of %03h: reg_ack rose at %0.1f ns, ahead of the fourth reg_clk edge after the release", what,
                     address, retry_ack_time));
    if (unit_register(address) && retry_init_time > start)
      start = retry_init_time;
    if ((retry_ack_time - start) / 20.0 > retry_latency_max)
      retry_latency_max = (retry_ack_time - start) / 20.0;
    if (retry_ack_time - start > 64 * 20.0)
      fail($sformatf("%s of %03h: reg_ack rose %0.1f reg_clk cycles after the request, release or init done", what,
                     address, (retry_ack_time - start) / 20.0));
  endfunction

  function automatic void expect_word(string what, logic [15:0] address, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      fail($sformatf("%s: %03h reads %08h, expected %08h", what, address, value, expected));
  endfunction

  // Core reset of length core cycles, asserted delay core cycles after reg_req rises. An access counts as early when
  // its reg_ack rose before the edge at which the port decides, and sweeps run until two have risen before the
  // assertion itself.
  task automatic access_across_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                     input int delay, input int length, output logic [31:0] read_data,
                                     output bit early, output bit before_assertion, output string what);
    bit done;
    real request_time;
    retry_ack_time = -1.0;
    fork
      reg_access(write, address, data, read_data, done);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        wait_cycles(delay);
        @(posedge core_clk);
        #(0.3);
        before_assertion = retry_ack_time >= 0.0;
        retry_core_reset(length);
      end
    join
    early = ack_before_core_reset(retry_ack_time);
    what = $sformatf("%s with a core reset of %0d cycles %0d cycles after reg_req, reg_ack %0s",
                     write ? "write" : "read", length, delay,
                     before_assertion ? "before the reset" :
                     early ? "after the assertion, before the port decided" : "after the release");
    if (trace)
      $display("trace %0d %s of %03h", cycle, what, address);
    if (!done)
      fail($sformatf("%s of %03h: no reg_ack", what, address));
    if (early) begin
      retry_answered++;
      if (!before_assertion)
        retry_answered_in_reset++;
    end else begin
      retry_taken++;
      check_retry_timing(what, address, request_time);
    end
  endtask

  // From a point 1 ns after a reg_clk edge, the reset starts after assert_ns and reg_req rises 2 ns after the edge
  // that follows request_cycles reg_clk cycles.
  // A separate task keeps the delay out of the fork, where Verilator's SAIF tracing stops with an internal error.
  task automatic delayed_core_reset(input real delay_ns, input int length);
    #(delay_ns);
    retry_core_reset(length);
  endtask

  task automatic access_in_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 input int request_cycles, input real assert_ns, input int length,
                                 output logic [31:0] read_data);
    bit done;
    bit in_reset;
    real request_time;
    retry_ack_time = -1.0;
    @(posedge reg_clk);
    #(1.0);
    fork
      begin
        #(20.0 * request_cycles);
        reg_access(write, address, data, read_data, done);
      end
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
        in_reset = !core_rst_n;
      end
      delayed_core_reset(assert_ns, length);
    join
    if (!in_reset)
      fail($sformatf("stimulus: reg_req for %03h rose at %0.1f ns outside the core reset", address, request_time));
    if (!done)
      fail($sformatf("access to %03h raised in a core reset was not acknowledged", address));
    retry_taken++;
    check_retry_timing(write ? "write raised in a core reset" : "read raised in a core reset", address,
                       request_time);
  endtask

  // reg_req rises 2 ns after the reg_clk edge that follows cycles reg_clk cycles after the release
  task automatic access_after_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                    input int cycles, output logic [31:0] read_data);
    bit done;
    real request_time;
    @(posedge core_clk);
    #(0.3);
    retry_core_reset(16);
    retry_ack_time = -1.0;
    repeat (cycles) @(posedge reg_clk);
    fork
      reg_access(write, address, data, read_data, done);
      begin
        wait (reg_req === 1'b1);
        request_time = $realtime;
      end
    join
    if (!done)
      fail($sformatf("access to %03h %0d reg_clk cycles after a core reset was not acknowledged", address, cycles));
    check_retry_timing($sformatf("access %0d reg_clk cycles after a core reset", cycles), address, request_time);
  endtask

  // ACKNOWLEDGE HELD THROUGH A CORE RESET
  task automatic reset_after_ack(input real delay_ns);
    @(posedge reg_ack);
    delayed_core_reset(delay_ns, 16);
  endtask

  task automatic watch_held_ack(input string what);
    wait (reg_ack === 1'b1);
    while (reg_req === 1'b1) begin
      @(posedge reg_clk);
      if (reg_req === 1'b1 && reg_ack !== 1'b1)
        fail($sformatf("%s: reg_ack is low at a reg_clk edge with reg_req high", what));
    end
  endtask

  // A SPARE_PUSH write meets a core reset delay_ns after the reg_clk edge at which its reg_ack rises. The host sees
  // reg_ack one edge later and holds reg_req for three more edges.
  task automatic held_ack_across_reset(input real delay_ns);
    logic [31:0] value;
    bit done;
    int spare = next_spare();
    int hold_cycles = port_hold_cycles;
    string what = $sformatf("spare push with a core reset %0.1f ns after its reg_ack rose", delay_ns);
    retry_ack_time = -1.0;
    retry_ack_rises = 0;
    port_hold_cycles = 3;
    fork
      reg_access(1'b1, REG_SPARE_PUSH, 32'(spare), value, done);
      reset_after_ack(delay_ns);
      watch_held_ack(what);
    join
    port_hold_cycles = hold_cycles;
    if (trace)
      $display("trace %0d %s", cycle, what);
    if (!done)
      fail($sformatf("%s: no reg_ack", what));
    if (retry_ack_time > core_assert_time || !ack_before_core_reset(retry_ack_time))
      fail($sformatf("stimulus: %s, reg_ack rose at %0.1f ns and the reset at %0.1f ns", what, retry_ack_time,
                     core_assert_time));
    if (retry_ack_rises != 1)
      fail($sformatf("%s: reg_ack rose %0d times", what, retry_ack_rises));
    if (retry_ack_fall_time < retry_request_fall_time)
      fail($sformatf("%s: reg_ack fell at %0.1f ns, before reg_req at %0.1f ns", what, retry_ack_fall_time,
                     retry_request_fall_time));

    // performed before the reset, so emptied by it
    reg_read_word(REG_SPARE_PUSH, value);
    expect_word(what, REG_SPARE_PUSH, value, 32'h0);
    firmware_boot(2, 0, 0);
  endtask

  // The block is booted with the run bit set when this starts, and again when it ends.
  task automatic held_ack_sweep();
    real delays [6] = '{REG_PERIOD + 5.0, 2.0, 6.0, 10.0, 14.0, 18.0};
    watchdog_ns = $realtime + 50000.0;
    foreach (delays[i])
      held_ack_across_reset(delays[i]);
  endtask

  task automatic test_held_ack();
    watchdog_ns = 50000.0;
    power_on(2, 0, 0);
    held_ack_sweep();
    final_checks();
  endtask

  task automatic test_port_retry();
    watchdog_ns = 300000.0;
    power_on(0, 0, 0);
    port_retry_sweep();
    final_checks();
  endtask

  // The sweep also runs at the end of the core_reset run, which leaves the block booted with no spares and zero
  // thresholds, as power_on(0, 0, 0) does.
  task automatic port_retry_sweep();
    logic [31:0] value;
    logic [31:0] written;
    bit early;
    bit before_assertion;
    string what;
    int answered;
    int spare;
    int sb;
    int write_lengths [2] = '{16, 400};
    int request_cycles [3] = '{0, 1, 23};
    real assert_ns [3] = '{20.5, 0.0, 0.0};
    int lengths [3] = '{16, 400, 400};
    logic [15:0] accepted_address = REG_STAT_BASE + 16'(4 * STAT_ACCEPTED);
    watchdog_ns = $realtime + 300000.0;

    // threshold write at each point of the access, minimum and long reset
    foreach (write_lengths[l]) begin
      answered = 0;
      for (int delay = 0; answered < 2; delay += 2) begin
        if (delay > 300)
          fail("stimulus: no threshold write was acknowledged before its core reset");
        written = 32'(1000 + delay);
        access_across_reset(1'b1, REG_PROMOTE, written, delay, write_lengths[l], value, early, before_assertion,
                            what);
        reg_read_word(REG_PROMOTE, value);
        expect_word(what, REG_PROMOTE, value, early ? 32'h0 : written);
        answered += before_assertion;
      end
    end

    // reads return the reset state unless answered before the reset
    answered = 0;
    for (int delay = 0; answered < 2; delay += 3) begin
      if (delay > 300)
        fail("stimulus: no CONTROL read was acknowledged before its core reset");
      reg_write_word(REG_CONTROL, 32'h1);
      access_across_reset(1'b0, REG_CONTROL, '0, delay, delay % 2 == 0 ? 16 : 400, value, early, before_assertion,
                          what);
      expect_word(what, REG_CONTROL, value, early ? 32'h1 : 32'h0);
      answered += before_assertion;
    end
    answered = 0;
    for (int delay = 0; answered < 2; delay += 3) begin
      if (delay > 300)
        fail("stimulus: no ACCEPTED read was acknowledged before its core reset");
      reg_write_word(REG_CONTROL, 32'h1);
      for (int i = 0; i < 3; i++)
        send(line_address(700 + i, 9, 9), 2);
      wait_sent();
      access_across_reset(1'b0, accepted_address, '0, delay, delay % 2 == 0 ? 400 : 16, value, early,
                          before_assertion, what);
      expect_word(what, accepted_address, value, early ? 32'd3 : 32'd0);
      answered += before_assertion;
    end
    answered = 0;
    for (int delay = 0; answered < 2; delay += 3) begin
      if (delay > 400)
        fail("stimulus: no SPARE_PUSH read was acknowledged before its core reset");
      push_spares(2);
      access_across_reset(1'b0, REG_SPARE_PUSH, '0, delay, delay % 2 == 0 ? 16 : 400, value, early,
                          before_assertion, what);
      expect_word(what, REG_SPARE_PUSH, value, early ? 32'd2 : 32'd0);
      answered += before_assertion;
    end

    // accesses raised while the core reset is asserted, early in a short and a long one and late in the long one
    foreach (request_cycles[c]) begin
      access_in_reset(1'b1, REG_CONTROL, 32'h1, request_cycles[c], assert_ns[c], lengths[c], value);
      reg_read_word(REG_CONTROL, value);
      expect_word("run bit written in a core reset", REG_CONTROL, value, 32'h1);
      wait_cycles(300);
      if (host_req_ready !== 1'b1)
        fail("host_req_ready is low 300 cycles after the run bit was written in a core reset");
      written = 32'(2000 + c);
      access_in_reset(1'b1, REG_PROMOTE, written, request_cycles[c], assert_ns[c], lengths[c], value);
      reg_read_word(REG_PROMOTE, value);
      expect_word("threshold written in a core reset", REG_PROMOTE, value, written);
      access_in_reset(1'b0, REG_SPARE_PUSH, '0, request_cycles[c], assert_ns[c], lengths[c], value);
      expect_word("SPARE_PUSH read in a core reset", REG_SPARE_PUSH, value, 32'h0);
      spare = next_spare();
      access_in_reset(1'b1, REG_SPARE_PUSH, 32'(spare), request_cycles[c], assert_ns[c], lengths[c], value);
      reg_read_word(REG_SPARE_PUSH, value);
      expect_word("spare pushed in a core reset", REG_SPARE_PUSH, value, 32'h1);
      spare_queue.push_back(spare);
    end
    $display("note: %0d register accesses retried after a core reset, %0d acknowledged before it (%0d after the assertion), reg_ack at most %0.1f reg_clk cycles late",
             retry_taken, retry_answered, retry_answered_in_reset, retry_latency_max);
    if (retry_answered_in_reset == 0)
      fail("no reg_ack in the sweep rose between a core reset assertion and the third reg_clk edge after it");

    // The spare of the last push must be the destination of the next relocation, which the COPY checks compare
    // against the oldest spare that the bench pushed.
    firmware_boot(0, 0, 0);
    sb = 640;
    trigger_relocation(sb, 2);
    wait_relocation_state(sb, RELOC_COPYING, 20000);
    if (reloc_new[reloc_entry_of(sb)] != spare)
      fail($sformatf("relocation after a spare pushed in a core reset goes to %0d, expected %0d",
                     reloc_new[reloc_entry_of(sb)], spare));
    service_enable = 1'b1;
    wait_relocations_done(100000);
    stop_service();

    // threshold write in the first reg_clk cycles after the release, while the port may still see the reset
    for (int cycles = 0; cycles < 3; cycles++) begin
      written = 32'(3000 + cycles);
      access_after_reset(1'b1, REG_PROMOTE, written, cycles, value);
      reg_read_word(REG_PROMOTE, value);
      expect_word($sformatf("threshold written %0d reg_clk cycles after a core reset", cycles), REG_PROMOTE, value,
                  written);
    end

    // A spare push has a side effect, so one performed twice shows as two entries.
    answered = 0;
    for (int delay = 0; answered < 2; delay += 2) begin
      if (delay > 400)
        fail("stimulus: no spare push was acknowledged before its core reset");
      spare = next_spare();
      access_across_reset(1'b1, REG_SPARE_PUSH, 32'(spare), delay, delay % 4 == 0 ? 16 : 400, value, early,
                          before_assertion, what);
      reg_read_word(REG_SPARE_PUSH, value);
      expect_word($sformatf("spare push %s", what), REG_SPARE_PUSH, value, early ? 32'h0 : 32'h1);
      if (!early)
        spare_queue.push_back(spare);
      answered += before_assertion;
    end
    for (int cycles = 0; cycles < 3; cycles++) begin
      spare = next_spare();
      access_after_reset(1'b1, REG_SPARE_PUSH, 32'(spare), cycles, value);
      reg_read_word(REG_SPARE_PUSH, value);
      expect_word($sformatf("spare pushed %0d reg_clk cycles after a core reset", cycles), REG_SPARE_PUSH, value,
                  32'h1);
      spare_queue.push_back(spare);
    end

    firmware_boot(2, 0, 0);
    held_ack_sweep();
  endtask
