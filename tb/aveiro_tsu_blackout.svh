  // MEM BLACKOUT RACE
  localparam real RACE_RESET_NS = 16.5;        // 16 mem_clk cycles, with the assertion half a period off the release
  localparam int  RACE_BLACKOUT_CYCLES = 272;
  localparam int  RACE_HIT_LIMIT = 5000;

  bit          race_active = 1'b0;
  bit          race_released = 1'b0;
  bit          race_feed = 1'b0;
  bit          race_feeding = 1'b0;
  bit          race_writes = 1'b0;
  bit          race_hold_ready = 1'b0;      // dram_cmd_ready stays low until the first command after the release
  bit          race_fresh_fill [8];         // FILL_READ of the entry issued after the release
  bit          race_page_hit [2];
  bit          race_first_seen = 1'b0;
  longint      race_first_cycle = 0;
  int          race_ready_edges = 0;
  int          race_hot_sb = 100;
  string       race_case = "";

  // fill reads after the release
  always @(posedge core_clk)
    if (race_active && race_released && flash_cmd_valid === 1'b1 && flash_cmd_ready &&
        int'(flash_cmd_data[63:61]) == FLASH_FILL_READ)
      race_fresh_fill[flash_cmd_data[50:48]] = 1'b1;

  // DRAM port after the release
  always @(posedge mem_clk) begin
    string fill_text;
    if (race_active && race_released && mem_rst_n && core_rst_n && dram_cmd_valid === 1'b1) begin
      // The directory is invalid when the blackout ends, so only a FILL of a fill read after the release can
      // open the port again, and it carries sequence number 0.
      if (!race_first_seen) begin
        race_first_seen = 1'b1;
        race_first_cycle = cycle;
        fill_text = race_fresh_fill[dram_cmd_data[32:30]] ? "read after the release" : "not read since the release";
        if (int'(dram_cmd_data[45:44]) != DRAM_FILL || dram_cmd_data[10:1] != 10'd0 ||
            !race_fresh_fill[dram_cmd_data[32:30]])
          fail($sformatf("%s: first DRAM command after the release is %012h (opcode %0d, sequence %0d, fill entry %0d %s)",
                         race_case, dram_cmd_data, dram_cmd_data[45:44], dram_cmd_data[10:1], dram_cmd_data[32:30],
                         fill_text));
      end
      if (dram_cmd_ready && int'(dram_cmd_data[45:44]) == DRAM_FILL && !race_fresh_fill[dram_cmd_data[32:30]])
        fail($sformatf("%s: FILL %012h of entry %0d, whose page was not read from flash since the release", race_case,
                       dram_cmd_data, dram_cmd_data[32:30]));
      if (dram_cmd_ready && int'(dram_cmd_data[45:44]) == DRAM_READ &&
          request_addr[dram_cmd_data[43:30]][30:19] == 12'(race_hot_sb) &&
          request_addr[dram_cmd_data[43:30]][18:9] == 10'd0)
        race_page_hit[request_addr[dram_cmd_data[43:30]][8]] = 1'b1;
    end
    if (race_hold_ready && race_first_seen) begin
      race_ready_edges++;
      if (race_ready_edges > 10) begin
        race_hold_ready = 1'b0;
        dram_ready_force = 1;
      end
    end
  end

  // hits on pages 0 and 1 of the hot superblock, one request per cycle
  task automatic race_feeder();
    race_feeding = 1'b1;
    while (race_feed) begin
      @(posedge core_clk);
      while (race_feed && host_queue.size() < 2)
        send(line_address(race_hot_sb, random_range(0, 1), random_range(0, 255)), race_writes && chance(25) ? 1 : 0);
    end
    race_feeding = 1'b0;
  endtask

  // Release time at or after earliest. With mem_edge below 0 it lies offset after the start of a frame of four
  // core_clk cycles, which at 1.25 ns is also five mem_clk cycles, otherwise offset after mem edge mem_edge of the
  // frame.
  function automatic real race_release_time(real earliest, real core_anchor, real mem_anchor, real offset,
                                            int mem_edge);
    real frame = 4.0 * core_period;
    real start = core_anchor + $ceil((earliest - core_anchor) / frame) * frame;
    if (mem_edge < 0)
      return start + offset;
    return mem_anchor + $ceil((start - mem_anchor) / MEM_PERIOD) * MEM_PERIOD + mem_edge * MEM_PERIOD + offset;
  endfunction

  function automatic real race_phase(real time_ns, real anchor, real period);
    real phase = time_ns - anchor - $floor((time_ns - anchor) / period) * period;
    return phase > period - 0.0005 ? 0.0 : phase;
  endfunction

  // One mem reset of RACE_RESET_NS released at the given place, with hits streaming in and a fill read in flight.
  task automatic blackout_point(int point, real core_anchor, real mem_anchor, real offset, int mem_edge,
                                bit ready_high, bit writes, inout logic [31:0] dropped, output int lost,
                                output longint first_latency);
    logic [31:0] status, dropped_now;
    logic [30:0] fill_address;
    int fill_page = 16 + point % 32;
    int completion_delay = 200 + (point * 37) % 161;
    int tag, fill_entry, possible_writes, waited;
    longint start_cycle;
    real release_time;
    string ready_text, traffic_text;

    // fill read that stays out until around the blackout end
    fill_address = line_address(race_hot_sb, fill_page, 0);
    slow_fill_latency[page_key(race_hot_sb, fill_page)] = 1000000;
    access(fill_address, 0, tag);
    waited = 0;
    while (!(fill_active.exists(fill_address[30:8]) && fill_state[fill_active[fill_address[30:8]]] == 1)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("stimulus: no FILL_READ for sb %0d page %0d before the mem reset of point %0d", race_hot_sb,
                       fill_page, point));
    end
    fill_entry = fill_active[fill_address[30:8]];

    // hits, with the FIFO filling behind dram_cmd_ready low or draining with it high
    start_cycle = cycle;
    race_first_seen = 1'b0;
    race_ready_edges = 0;
    dram_ready_force = ready_high ? 1 : 0;
    race_hold_ready = !ready_high;
    race_writes = writes;
    race_feed = 1'b1;
    fork
      race_feeder();
    join_none
    release_time = race_release_time($realtime + 40.0 * core_period + RACE_RESET_NS, core_anchor, mem_anchor, offset,
                                     mem_edge);
    ready_text = ready_high ? "high" : "low";
    traffic_text = writes ? "reads and writes" : "reads";
    race_case = $sformatf("point %0d, release %0.3f ns after a core_clk edge and %0.3f ns after a mem_clk edge, dram_cmd_ready %s, %s",
                          point, race_phase(release_time, core_anchor, core_period),
                          race_phase(release_time, mem_anchor, MEM_PERIOD), ready_text, traffic_text);
    #(release_time - RACE_RESET_NS - $realtime);
    race_page_hit[0] = 1'b0;
    race_page_hit[1] = 1'b0;
    for (int e = 0; e < 8; e++)
      race_fresh_fill[e] = 1'b0;
    if (fill_state[fill_entry] != 1)
      fail($sformatf("stimulus: %s: the fill of sb %0d page %0d is not in flight at the mem reset", race_case,
                     race_hot_sb, fill_page));
    assert_mem_reset();
    #(release_time - $realtime);
    release_mem_reset();
    race_released = 1'b1;
    if ($realtime > release_time + 0.0005 || $realtime < release_time - 0.0005)
      fail($sformatf("stimulus: %s: released at %0.4f ns instead of %0.4f ns", race_case, $realtime, release_time));

    fork
      begin
        while (cycle < mem_release_cycle + completion_delay)
          @(posedge core_clk);
        release_slow(race_hot_sb, fill_page);
      end
      begin
        while (cycle < mem_release_cycle + 240)
          @(posedge core_clk);
        race_writes = 1'b0;
      end
      begin
        while (cycle < mem_release_cycle + RACE_BLACKOUT_CYCLES)
          @(posedge core_clk);
        reg_read_word(REG_STATUS, status);
        if (status[3])
          fail($sformatf("%s: STATUS.mem_blackout still set %0d core cycles after the release", race_case,
                         RACE_BLACKOUT_CYCLES));
      end
      begin
        while (!(race_page_hit[0] && race_page_hit[1])) begin
          @(posedge core_clk);
          if (cycle > mem_release_cycle + RACE_HIT_LIMIT)
            fail($sformatf("%s: pages 0 and 1 of sb %0d did not hit DRAM again within %0d core cycles of the release",
                           race_case, race_hot_sb, RACE_HIT_LIMIT));
        end
      end
    join
    race_feed = 1'b0;
    while (race_feeding)
      @(posedge core_clk);
    wait_sent();
    first_latency = race_first_cycle - mem_release_cycle;

    // the fill that was in flight across the blackout end left its page uninstalled
    access(fill_address, 0, tag);
    wait_read_done(tag, 20000);
    if (request_flash[tag] == 0 || request_dram[tag] != 0)
      fail($sformatf("%s: sb %0d page %0d, whose fill read completed %0d core cycles after the release, was read from DRAM",
                     race_case, race_hot_sb, fill_page, completion_delay));
    wait_quiet(20000);

    // every lost DRAM command counted once, the reads of this point exactly
    lost = 0;
    possible_writes = 0;
    for (int t = 0; t < 16384; t++) begin
      if (request_live[t] && request_may_drop[t] && request_opcode[t] == 0 && request_dram[t] == 0 &&
          request_flash[t] == 0) begin
        lost++;
        page_release(t);
        request_live[t] = 1'b0;
      end
      if (request_opcode[t] == 1 && request_accept[t] >= start_cycle && request_accept[t] < mem_assert_cycle + 5 &&
          request_dram[t] == 0)
        possible_writes++;
    end
    read_statistic(STAT_DRAM_DROPPED, dropped_now);
    if (longint'(dropped_now - dropped) < lost || longint'(dropped_now - dropped) > lost + possible_writes)
      fail($sformatf("%s: DRAM_DROPPED rose by %0d, with %0d reads lost%s", race_case, dropped_now - dropped, lost,
                     writes ? $sformatf(" and %0d writes that may have hit", possible_writes) : ""));
    if (status[1] != (dropped_now != dropped))
      fail($sformatf("%s: STATUS.dram_lost is %0d with DRAM_DROPPED up by %0d", race_case, status[1],
                     dropped_now - dropped));
    if (status[1])
      reg_write_word(REG_STATUS, 32'h2);
    $display("note: %s: %0d reads lost, DRAM_DROPPED +%0d, first command %0d cycles after the release, fill read back %0d cycles after it",
             race_case, lost, dropped_now - dropped, first_latency, completion_delay);
    dropped = dropped_now;
    race_released = 1'b0;
    race_hold_ready = 1'b0;
    dram_ready_force = -1;
  endtask

  task automatic test_blackout_race();
    watchdog_ns = 400000.0;
    power_on(2, 0, 2);
    blackout_sweep();
    final_checks();
  endtask

  // The sweep also runs at the end of the mem_reset run, after its own checks, with traffic stopped.
  task automatic blackout_sweep();
    logic [31:0] dropped;
    real core_anchor, mem_anchor;
    real offsets [$];
    int  mem_edges [$];
    int  point = 0;
    int  lost, lost_total, lost_points;
    longint first_latency, latency_low, latency_high;
    string level;
    watchdog_ns = $realtime + 400000.0;
    reg_write_word(REG_PROMOTE, 32'd2);
    for (int p = 0; p < 2; p++)
      install_page(line_address(race_hot_sb, p, 0));
    wait_quiet(20000);
    @(posedge core_clk);
    core_anchor = $realtime;
    @(posedge mem_clk);
    mem_anchor = $realtime;

    // Forty steps of a tenth of a core_clk cycle cover four core_clk and five mem_clk cycles. Releases on each
    // mem_clk edge and a picosecond before each edge of either clock put the release on both sides of the edge
    // that first samples it.
    for (int i = 0; i < 40; i++) begin
      offsets.push_back(i * core_period / 10.0);
      mem_edges.push_back(-1);
    end
    for (int i = 0; i < 4; i++) begin
      offsets.push_back((i + 1) * core_period - 0.001);
      mem_edges.push_back(-1);
    end
    for (int j = 0; j < 5; j++) begin
      offsets.push_back(0.0);
      mem_edges.push_back(j);
      offsets.push_back(-0.001);
      mem_edges.push_back(j);
    end

    race_active = 1'b1;
    read_statistic(STAT_DRAM_DROPPED, dropped);
    for (int ready_high = 0; ready_high < 2; ready_high++) begin
      lost_total = 0;
      lost_points = 0;
      latency_low = 1000000;
      latency_high = 0;
      foreach (offsets[i]) begin
        blackout_point(point, core_anchor, mem_anchor, offsets[i], mem_edges[i], ready_high[0], point % 2 == 1,
                       dropped, lost, first_latency);
        lost_total += lost;
        lost_points += lost > 0;
        if (first_latency < latency_low)
          latency_low = first_latency;
        if (first_latency > latency_high)
          latency_high = first_latency;
        point++;
      end
      level = ready_high ? "high" : "low";
      $display("note: dram_cmd_ready %s: %0d releases, %0d reads lost over %0d of them, first DRAM command %0d to %0d core cycles after the release",
               level, offsets.size(), lost_total, lost_points, latency_low, latency_high);
    end
    race_active = 1'b0;
  endtask
