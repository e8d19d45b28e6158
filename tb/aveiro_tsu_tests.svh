  // COMMON STEPS
  task automatic release_power_on_resets();
    fork
      begin
        repeat (16) @(posedge core_clk);
        #(DRIVE);
        release_core_reset();
      end
      begin
        repeat (16) @(posedge mem_clk);
        #(DRIVE);
        release_mem_reset();
      end
      begin
        repeat (4) @(posedge reg_clk);
        #(REG_DRIVE);
        reg_rst_n = 1'b1;
        reg_release_pending = 1'b1;
      end
    join
  endtask

  task automatic power_on(int spares, int disturb, int promote);
    release_power_on_resets();
    firmware_boot(spares, disturb, promote);
  endtask

  task automatic expect_status_field(string name, int low, int width, int expected);
    logic [31:0] status;
    reg_read_word(REG_STATUS, status);
    if (int'((status >> low) & ((1 << width) - 1)) != expected)
      fail($sformatf("STATUS %08h: %s is %0d, expected %0d", status, name, (status >> low) & ((1 << width) - 1),
                     expected));
  endtask

  task automatic expect_statistic(int index, longint expected);
    logic [31:0] value;
    read_statistic(index, value);
    if (value != 32'(expected))
      fail($sformatf("statistic %s is %0d, expected %0d", stat_name(index), value, expected));
  endtask

  function automatic void release_slow(int phys, int page);
    logic [23:0] key = page_key(phys, page);
    if (slow_latency.exists(key))
      slow_latency.delete(key);
    if (slow_fill_latency.exists(key))
      slow_fill_latency.delete(key);
    foreach (flash_queue[i]) begin
      logic [63:0] command = flash_queue[i].command;
      if ((command[63:61] == FLASH_READ || command[63:61] == FLASH_FILL_READ) &&
          page_key(command[33:21], command[20:10]) == key)
        flash_queue[i].due = 64'(cycle + 2);
    end
  endfunction

  function automatic int outstanding_reads();
    int count = 0;
    for (int id = 0; id < TRACKER_ENTRIES; id++)
      if (id_outstanding[id])
        count++;
    return count;
  endfunction

  // reads every line that the bench wrote in a superblock, and a few that it did not
  task automatic read_back_superblock(int sb);
    logic [30:0] lines [$];
    int tag;
    foreach (line_value[addr])
      if (addr[30:19] == 12'(sb))
        lines.push_back(addr);
    for (int i = 0; i < 8; i++)
      lines.push_back(line_address(sb, random_range(0, 2047), random_range(0, 255)));
    foreach (lines[i])
      send(lines[i], 0);
    wait_sent();
    wait_quiet(200000);
    $display("note: read back %0d lines of superblock %0d", lines.size(), sb);
  endtask

  task automatic trigger_relocation(int sb, int reads);
    int tag;
    reg_write_word(REG_DISTURB, 32'(reads));
    for (int i = 0; i < reads; i++) begin
      access(line_address(sb, random_range(0, 2047), 0), 0, tag);
      wait_read_done(tag, 20000);
    end
    reg_write_word(REG_DISTURB, 32'h0);
  endtask

  task automatic wait_relocation_state(int sb, int state, int limit);
    int waited = 0;
    int entry;
    forever begin
      entry = reloc_entry_of(sb);
      if (entry >= 0 && reloc_state[entry] >= state)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("relocation of superblock %0d did not reach state %0d", sb, state));
    end
  endtask

  task automatic wait_pointer(int sb, int pointer, int limit);
    int waited = 0;
    int entry;
    forever begin
      entry = reloc_entry_of(sb);
      if (entry >= 0 && reloc_ptr[entry] >= pointer)
        break;
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("relocation of superblock %0d did not reach page %0d", sb, pointer));
    end
  endtask

  task automatic wait_relocations_done(int limit);
    int waited = 0;
    while (count_relocation_entries() - expected_queued_relocations > 0 || retired_expect.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail("relocations did not finish");
    end
  endtask

  // fills a page into DRAM by reading it until a read hits
  task automatic install_page(logic [30:0] addr);
    int tag;
    for (int attempt = 0; attempt < 12; attempt++) begin
      access(addr, 0, tag);
      wait_read_done(tag, 20000);
      if (request_dram[tag] != 0)
        return;
      wait_cycles(120);
    end
    fail($sformatf("%s never hit DRAM", address_text(addr)));
  endtask

  // SUSTAINED WORKLOAD
  task automatic test_workload();
    longint window_start, window_end, accepted_start, accepted, fills_start;
    longint commands_before, idle_start_cycle;
    real idle_start, idle_end;
    watchdog_ns = 120000.0;
    dram_ready_pct = 90;
    flash_ready_pct = 100;
    completion_max = 6;
    power_on(4, 0, 8);
    service_enable = 1'b1;

    // warm-up with fills of the hot set
    window_start = cycle;
    $display("FIGURE load_start_ns %0d", longint'($realtime));
    accepted_start = stat_expect[STAT_ACCEPTED];
    generator = GEN_WORKLOAD;
    workload_phase = 0;
    wait_cycles(3000);
    fills_start = stat_expect[STAT_FILLS_INSTALLED];

    // read disturb on one superblock
    reg_write_word(REG_PROMOTE, 32'h0);
    reg_write_word(REG_DISTURB, 32'd200);
    workload_phase = 1;
    while (relocations_started == 0) begin
      wait_cycles(10);
      if (cycle - window_start > 30000)
        fail("workload: no relocation started");
    end

    // relocation under traffic with a second hot set filling
    reg_write_word(REG_PROMOTE, 32'd8);
    workload_phase = 2;
    while (relocations_retired == 0 || retired_expect.size() > 0) begin
      wait_cycles(10);
      if (cycle - window_start > 80000)
        fail("workload: relocation did not finish");
    end
    window_end = cycle;
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    accepted = stat_expect[STAT_ACCEPTED] - accepted_start;
    generator = GEN_NONE;
    $display("note: workload window %0d cycles, %0d accepted, %0d fills installed, %0d relocations",
             window_end - window_start, accepted, stat_expect[STAT_FILLS_INSTALLED], relocations_retired);
    $display("FIGURE accepted_per_kcycle %0d", accepted * 1000 / (window_end - window_start));

    // idle window with traffic and relocation stopped
    stop_service();
    reg_write_word(REG_DISTURB, 32'h0);
    reg_write_word(REG_PROMOTE, 32'h0);
    stop_traffic();
    wait_quiet(100000);
    wait_relocations_done(100000);
    while (reg_busy)
      @(posedge reg_clk);
    wait_cycles(20);
    commands_before = stat_expect[STAT_FLASH_READS] + stat_expect[STAT_FLASH_PROGRAMS] + relocations_started;
    idle_start = $realtime;
    idle_start_cycle = cycle;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    wait_cycles(1600);
    idle_end = $realtime;
    $display("FIGURE idle_end_ns %0d", longint'(idle_end));
    if (stat_expect[STAT_FLASH_READS] + stat_expect[STAT_FLASH_PROGRAMS] + relocations_started != commands_before)
      fail("commands issued during the idle window");

    final_checks();
    if (latency_count == 0 || dram_latency_count == 0)
      fail($sformatf("workload: %0d flash and %0d DRAM commands timed, latency not measured", latency_count,
                     dram_latency_count));
    $display("FIGURE flash_latency_cycles %0d", latency_max);
    $display("FIGURE dram_latency_cycles %0d", dram_latency_cycles);
    $display("FIGURE command_latency_cycles %0d",
             latency_max > dram_latency_cycles ? latency_max : dram_latency_cycles);
  endtask

  // RELOCATION UNDER TRAFFIC
  task automatic test_relocation();
    int tag, sb_first, sb_second, fill_page_number;
    int old_first;
    watchdog_ns = 300000.0;
    flash_ready_pct = 85;
    dram_ready_pct = 80;
    flash_latency_max[FLASH_COPY] = 12;
    completion_max = 10;
    power_on(4, 0, 0);
    sb_first = 40;
    sb_second = 41;
    focus_sb = 40;

    // a fill and a read of the old superblock that outlast the commit
    fill_page_number = 2047;
    old_first = map_phys[sb_first];
    reg_write_word(REG_PROMOTE, 32'd3);
    for (int i = 0; i < 2; i++) begin
      access(line_address(sb_first, 100 + i, 0), 0, tag);
      wait_read_done(tag, 20000);
    end
    slow_latency[page_key(old_first, fill_page_number)] = 1000000;
    slow_fill_latency[page_key(old_first, fill_page_number)] = 1000000;
    send(line_address(sb_first, fill_page_number, 0), 0);
    wait_sent();
    wait_cycles(40);
    reg_write_word(REG_PROMOTE, 32'h0);
    if (fill_reads_issued == 0)
      fail("relocation: the fill before the relocation was not issued");

    // two relocations at once
    reg_write_word(REG_DISTURB, 32'd4);
    access(line_address(sb_first, 200, 0), 0, tag);
    for (int i = 0; i < 4; i++)
      send(line_address(sb_second, 300 + i, 0), 0);
    wait_sent();
    wait_cycles(200);
    reg_write_word(REG_DISTURB, 32'h0);
    if (relocations_started != 2)
      fail($sformatf("relocation: %0d relocations started, expected 2", relocations_started));

    // traffic near the pointers with errors and out-of-order completions
    error_permille[FLASH_COPY] = 20;
    error_permille[FLASH_READ] = 10;
    service_enable = 1'b1;
    reserved_pct = 3;
    generator = GEN_RANDOM;
    wait_relocation_state(sb_first, RELOC_RETIRING, 80000);
    wait_cycles(500);
    if (reloc_state[reloc_entry_of(sb_first)] == RELOC_ERASING)
      fail("relocation: ERASE left while a fill still reads the old superblock");
    release_slow(old_first, fill_page_number);
    while (relocations_retired < 2) begin
      wait_cycles(10);
      if (cycle > 150000)
        fail("relocation: relocations did not retire");
    end
    generator = GEN_NONE;
    stop_traffic();
    error_permille[FLASH_COPY] = 0;
    error_permille[FLASH_READ] = 0;
    wait_quiet(100000);
    stop_service();
    firmware_pop_retired();
    read_back_superblock(sb_first);
    read_back_superblock(sb_second);
    relocation_retired_full();
    final_checks();
  endtask

  // Sixteen relocations fill the retired FIFO, which firmware leaves unread, and a seventeenth then waits in RETIRING
  // without its ERASE until one entry is popped. The spare FIFO takes sixteen pushes and ignores a seventeenth, so
  // the seventeenth relocation also waits for a spare.
  task automatic relocation_retired_full();
    int members [$];
    int tag, last_sb, entry, ignored_spare;
    int started = relocations_started;
    int retired = relocations_retired;
    logic [31:0] value;
    flash_latency_min[FLASH_COPY] = 1;
    flash_latency_max[FLASH_COPY] = 2;
    completion_min = 0;
    completion_max = 1;
    reg_write_word(REG_PROMOTE, 32'h0);
    if (retired_expect.size() != 0)
      fail("relocation: retired FIFO not empty before it is filled");

    // spare FIFO full, and one push beyond
    push_spares(RELOC_ENTRIES);
    ignored_spare = next_spare();
    reg_write_word(REG_SPARE_PUSH, 32'(ignored_spare));
    reg_read_word(REG_SPARE_PUSH, value);
    if (value != 32'h8000_0010)
      fail($sformatf("SPARE_PUSH reads %08h after seventeen pushes, expected 80000010", value));

    // sixteen relocations, acknowledged as they commit
    reg_write_word(REG_DISTURB, 32'd2);
    for (int i = 0; i < RELOC_ENTRIES; i++) begin
      members.push_back(2100 + 41 * i);
      for (int k = 0; k < 2; k++) begin
        access(line_address(members[i], 10 + k, 0), 0, tag);
        wait_read_done(tag, 20000);
      end
    end
    reg_write_word(REG_DISTURB, 32'h0);
    while (relocations_retired - retired < RELOC_ENTRIES) begin
      wait_cycles(200);
      firmware_acknowledge();
      if (cycle > 10000000)
        fail("relocation: sixteen relocations did not retire");
    end
    if (relocations_started - started != RELOC_ENTRIES || retired_expect.size() != RELOC_ENTRIES)
      fail($sformatf("relocation: %0d started and %0d retired entries waiting, expected %0d each",
                     relocations_started - started, retired_expect.size(), RELOC_ENTRIES));

    // the seventeenth finds no spare
    last_sb = 2100 + 41 * RELOC_ENTRIES;
    reg_write_word(REG_DISTURB, 32'd2);
    for (int k = 0; k < 2; k++) begin
      access(line_address(last_sb, 10 + k, 0), 0, tag);
      wait_read_done(tag, 20000);
    end
    reg_write_word(REG_DISTURB, 32'h0);
    expected_queued_relocations++;
    wait_cycles(500);
    expect_status_field("relocation entries", 8, 5, count_relocation_entries());
    reg_read_word(REG_SPARE_PUSH, value);
    if (value != 32'h0)
      fail($sformatf("SPARE_PUSH reads %08h with every pushed spare taken, expected 0", value));
    push_spares(1);

    // committed and acknowledged, it waits for room in the retired FIFO
    wait_relocation_state(last_sb, RELOC_COMMITTED, 100000);
    wait_cycles(40);
    firmware_acknowledge();
    entry = reloc_entry_of(last_sb);
    wait_cycles(1000);
    if (reloc_state[entry] != RELOC_RETIRING)
      fail($sformatf("relocation: superblock %0d in state %0d with the retired FIFO full", last_sb,
                     reloc_state[entry]));
    expect_status_field("relocation entries", 8, 5, 1);

    // one pop lets its ERASE go
    reg_read_word(REG_RETIRED_POP, value);
    if (value != (32'h8000_0000 | 32'(retired_expect[0])))
      fail($sformatf("RETIRED_POP reads %08h, expected %08h", value, 32'h8000_0000 | 32'(retired_expect[0])));
    void'(retired_expect.pop_front());
    while (relocations_retired - retired < RELOC_ENTRIES + 1) begin
      wait_cycles(10);
      if (cycle > 10000000)
        fail("relocation: ERASE did not leave after a retired entry was popped");
    end
    firmware_pop_retired();
    expect_status_field("relocation entries", 8, 5, 0);
    flash_latency_min[FLASH_COPY] = 2;
    flash_latency_max[FLASH_COPY] = 6;
  endtask

  // ORDERING HAZARDS AND THE HOLD QUEUE
  task automatic test_hazard();
    int tag, read_tag, write_tag, phys, distance, accepted;
    logic [30:0] addr;
    longint start;
    watchdog_ns = 200000.0;
    power_on(0, 0, 0);

    // write after read at distance 1, 2 and 3
    for (int d = 1; d <= 3; d++) begin
      addr = line_address(500 + d, 7, 9);
      phys = map_phys[500 + d];
      slow_latency[page_key(phys, 7)] = 300;
      send(addr, 0);
      for (int k = 1; k < d; k++)
        send(line_address(510 + k, 3, 3), 0);
      send(addr, 1);
      wait_sent();
      distance = int'(last_accept_cycle - request_accept[last_accept_tag - d]);
      $display("note: write after read at distance %0d accepted %0d cycles apart", d, distance);
      wait_quiet(20000);
      release_slow(phys, 7);
      access(addr, 0, tag);
      wait_quiet(20000);
    end

    // read after write at distance 1, 2 and 3
    for (int d = 1; d <= 3; d++) begin
      addr = line_address(520 + d, 11, 4);
      send(addr, 1);
      for (int k = 1; k < d; k++)
        send(line_address(530 + k, 3, 3), 1);
      send(addr, 0);
      wait_sent();
      wait_quiet(20000);
    end

    // three reads cross the disturb threshold together
    reg_write_word(REG_DISTURB, 32'd5);
    for (int i = 0; i < 4; i++) begin
      access(line_address(600, 10 + i, 0), 0, tag);
      wait_read_done(tag, 20000);
    end
    for (int i = 0; i < 3; i++)
      send(line_address(600, 20 + i, 0), 0);
    wait_sent();
    wait_quiet(20000);
    expected_queued_relocations = 1;
    expect_status_field("relocation entries", 8, 5, 1);
    reg_write_word(REG_DISTURB, 32'h0);

    // three reads cross the promotion threshold together on one page
    reg_write_word(REG_PROMOTE, 32'd5);
    for (int i = 0; i < 4; i++) begin
      access(line_address(610, 10 + i, 0), 0, tag);
      wait_read_done(tag, 20000);
    end
    for (int i = 0; i < 3; i++)
      send(line_address(610, 40, i), 0);
    wait_sent();
    wait_quiet(20000);
    access(line_address(610, 40, 7), 0, tag);
    wait_quiet(20000);
    if (request_dram[tag] == 0)
      fail("hazard: page filled by three crossing reads does not hit");

    // held write with DRAM-hit traffic behind it
    reg_write_word(REG_PROMOTE, 32'd2);
    hot_pages = 8;
    for (int p = 0; p < hot_pages; p++)
      install_page(line_address(hot_sb, p, 0));
    addr = line_address(620, 5, 5);
    slow_latency[page_key(map_phys[620], 5)] = 3000;
    access(addr, 0, read_tag);
    wait_cycles(10);
    access(addr, 1, write_tag);
    wait_cycles(10);
    expect_status_field("hold-queue entries", 24, 4, 1);
    start = stat_expect[STAT_ACCEPTED];
    generator = GEN_HOT;
    wait_cycles(1000);
    accepted = int'(stat_expect[STAT_ACCEPTED] - start);
    stop_traffic();
    $display("note: %0d of 1000 cycles accepted DRAM-hit reads behind a held write", accepted);
    if (accepted < 950)
      fail($sformatf("hazard: only %0d hits accepted in 1000 cycles behind a held write", accepted));
    if (!request_live[write_tag])
      fail("hazard: write left before the read of its page completed");
    release_slow(map_phys[620], 5);
    wait_quiet(20000);

    // held write under writes every cycle
    addr = line_address(630, 6, 6);
    slow_latency[page_key(map_phys[630], 6)] = 400;
    access(addr, 0, read_tag);
    wait_cycles(10);
    access(addr, 1, write_tag);
    generator = GEN_WRITES;
    wait_cycles(1500);
    stop_traffic();
    wait_quiet(20000);
    begin
      int read_id = -1;
      for (int id = 0; id < TRACKER_ENTRIES; id++)
        if (id_command[id][47:34] == 14'(read_tag) && id_issue_cycle[id] >= request_accept[read_tag])
          read_id = id;
      if (read_id < 0)
        fail("hazard: READ of the starved write not found");
      $display("note: held write left %0d cycles after the completion of its read under full write traffic",
               request_command_cycle[write_tag] - id_completion_cycle[read_id]);
      if (request_command_cycle[write_tag] - id_completion_cycle[read_id] > 64)
        fail("hazard: held write starved by writes every cycle");
    end

    // full hold queue
    for (int i = 0; i < 8; i++) begin
      slow_latency[page_key(map_phys[640 + i], 1)] = 600 + 50 * i;
      send(line_address(640 + i, 1, 1), 0);
    end
    wait_sent();
    wait_cycles(10);
    for (int i = 0; i < 8; i++)
      send(line_address(640 + i, 1, 1), 1);
    send(line_address(640, 1, 1), 1);
    send(line_address(650, 2, 2), 1);
    wait_cycles(200);
    expect_status_field("hold-queue entries", 24, 4, 8);
    if (host_queue.size() + (host_have ? 1 : 0) != 2)
      fail($sformatf("hazard: %0d requests waiting with a full hold queue, expected 2",
                     host_queue.size() + (host_have ? 1 : 0)));
    wait_sent();
    wait_quiet(20000);
    for (int i = 0; i < 8; i++)
      send(line_address(640 + i, 1, 1), 0);
    wait_sent();
    wait_quiet(20000);
    hazard_tracker_pages();
    hazard_join_behind();
    hazard_count_words();
    hazard_ready_and_fifo();
    hazard_count_saturation();
    hazard_count_rates();
    final_checks();
  endtask

  task automatic expect_holds(longint holds_before, int added, string where);
    logic [31:0] value;
    read_statistic(STAT_HOLDS, value);
    if (longint'(value) != holds_before + added)
      fail($sformatf("%s: HOLDS rose by %0d, expected %0d", where, longint'(value) - holds_before, added));
  endtask

  // writes held behind reads that later tracker allocations surround
  task automatic hazard_tracker_pages();
    logic [31:0] holds;
    longint low_before;
    read_statistic(STAT_HOLDS, holds);
    for (int i = 0; i < 6; i++) begin
      slow_latency[page_key(map_phys[660 + i], 9)] = 900;
      send(line_address(660 + i, 9, i), 0);
    end
    for (int i = 0; i < 16; i++)
      send(line_address(670 + i, 20 + i, 0), 0);
    wait_sent();
    wait_cycles(20);
    for (int i = 0; i < 6; i++)
      send(line_address(660 + 5 - i, 9, 100 + i), 1);
    for (int i = 0; i < 8; i++)
      send(line_address(690 + i, 30 + i, 0), 0);
    wait_sent();
    wait_cycles(20);
    expect_status_field("hold-queue entries", 24, 4, 6);
    expect_holds(longint'(holds), 6, "hazard tracker pages");

    // nothing that the held writes wait for happens, so no release bubble may come
    wait_cycles(100);
    low_before = ready_low_cycles;
    wait_cycles(300);
    if (ready_low_cycles != low_before)
      fail($sformatf("hazard: host_req_ready low in %0d idle cycles with six writes held", ready_low_cycles - low_before));
    for (int i = 0; i < 6; i++)
      release_slow(map_phys[660 + i], 9);
    wait_quiet(20000);
    for (int i = 0; i < 6; i++)
      send(line_address(660 + i, 9, 100 + i), 0);
    wait_sent();
    wait_quiet(20000);

    // every tracker entry outstanding, then writes behind the last reads allocated
    read_statistic(STAT_HOLDS, holds);
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      slow_latency[page_key(map_phys[1200 + i], 9)] = 600;
      send(line_address(1200 + i, 9, 1), 0);
    end
    wait_sent();
    wait_cycles(20);
    if (outstanding_reads() != TRACKER_ENTRIES)
      fail($sformatf("hazard: %0d reads outstanding, expected %0d", outstanding_reads(), TRACKER_ENTRIES));
    for (int i = 0; i < 8; i++)
      send(line_address(1200 + TRACKER_ENTRIES - 1 - i, 9, 2), 1);
    wait_sent();
    wait_cycles(20);
    expect_holds(longint'(holds), 8, "hazard full tracker");
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      release_slow(map_phys[1200 + i], 9);
    wait_quiet(20000);
    for (int i = 0; i < 8; i++)
      send(line_address(1200 + TRACKER_ENTRIES - 1 - i, 9, 2), 0);
    wait_sent();
    wait_quiet(20000);
  endtask

  // a read or a write right behind a write that goes to the hold queue
  task automatic hazard_join_behind();
    logic [31:0] holds;
    logic [30:0] addr;
    int tag;
    for (int d = 1; d <= 3; d++)
      for (int second = 0; second < 2; second++) begin
        addr = line_address(700 + 2 * d + second, 12, 12);
        read_statistic(STAT_HOLDS, holds);
        slow_latency[page_key(map_phys[addr[30:19]], 12)] = 200;
        access(addr, 0, tag);
        wait_cycles(10);
        send(addr, 1);
        for (int k = 1; k < d; k++)
          send(line_address(720 + k, 5, 5), 1);
        send({addr[30:8], 8'd13}, second);
        wait_sent();
        wait_cycles(10);
        expect_holds(longint'(holds), 2, $sformatf("hazard %s at distance %0d behind a held write",
                                                   second ? "write" : "read", d));
        release_slow(map_phys[addr[30:19]], 12);
        wait_quiet(20000);
        send(addr, 0);
        send({addr[30:8], 8'd13}, 0);
        wait_sent();
        wait_quiet(20000);
      end
  endtask

  // Reads of count words in one bank back to back fill the write buffer, and reads spread over all banks then drain
  // it while it is read through.
  task automatic hazard_count_words();
    int members [$];
    int sb, lowest, highest;
    logic [31:0] value;
    reg_write_word(REG_PROMOTE, 32'h0);
    flash_latency_min[FLASH_READ] = 4;
    flash_latency_max[FLASH_READ] = 12;
    for (int word = 70; word < 86; word++)
      for (int lane = 0; lane < 4; lane += 3)
        members.push_back((word << 4) | (lane << 2));
    for (int bank = 1; bank < 4; bank++)
      for (int word = 70; word < 74; word++)
        for (int lane = 0; lane < 4; lane += 3)
          members.push_back((word << 4) | (lane << 2) | bank);
    fork
      begin
        for (int i = 0; i < 1100; i++) begin
          sb = i < 500 || chance(25) ? members[random_range(0, 31)] : members[random_range(32, 55)];
          send(line_address(sb, random_range(0, 2047), random_range(0, 255)), 0);
        end
        wait_sent();
      end
      begin
        for (int i = 0; i < 3; i++) begin
          sb = members[random_range(0, 31)];
          reg_write_word(REG_REMAP_INDEX, 32'(sb));
          lowest = read_count[sb];
          reg_read_word(REG_COUNT_DATA, value);
          highest = read_count[sb];
          if (value[15:0] < lowest || value[15:0] > highest)
            fail($sformatf("COUNT_DATA of superblock %0d reads %0d under traffic, bench counted %0d to %0d", sb,
                           value[15:0], lowest, highest));
        end
      end
    join
    wait_quiet(20000);
    foreach (members[i]) begin
      reg_write_word(REG_REMAP_INDEX, 32'(members[i]));
      reg_read_word(REG_COUNT_DATA, value);
      if (value != 32'(read_count[members[i]]))
        fail($sformatf("COUNT_DATA of superblock %0d reads %0d, bench counted %0d", members[i], value,
                       read_count[members[i]]));
    end
    flash_latency_min[FLASH_READ] = 10;
    flash_latency_max[FLASH_READ] = 60;
  endtask

  // One superblock is read past 0xFFFF while the other lanes of its count word are read now and then, so the
  // saturated lane must neither wrap nor carry into its neighbours. A read at the saturated count still meets a
  // disturb threshold of 0xFFFF.
  task automatic hazard_count_saturation();
    int sb = 2004;
    int neighbours [$];
    int reads, tag;
    logic [31:0] value;
    reg_write_word(REG_PROMOTE, 32'h0);
    flash_latency_min[FLASH_READ] = 1;
    flash_latency_max[FLASH_READ] = 4;
    for (int lane = 0; lane < 4; lane++)
      if (lane != ((sb >> 2) & 3))
        neighbours.push_back((sb & ~32'hC) | (lane << 2));
    reads = 65535 + 40 - read_count[sb];
    for (int i = 0; i < reads; i++) begin
      send(line_address(sb, i % PAGES, (i / PAGES) % 256), 0);
      if (i % 1024 == 0 || i >= reads - 64)
        send(line_address(neighbours[i % 3], i % PAGES, 1), 0);
    end
    wait_sent();
    wait_quiet(20000);
    if (read_count[sb] != 65535)
      fail($sformatf("hazard: bench count of superblock %0d is %0d after %0d reads", sb, read_count[sb], reads));
    reg_write_word(REG_REMAP_INDEX, 32'(sb));
    reg_read_word(REG_COUNT_DATA, value);
    if (value != 32'hFFFF)
      fail($sformatf("COUNT_DATA of superblock %0d reads %08h after %0d reads, expected 0000ffff", sb, value, reads));
    foreach (neighbours[i]) begin
      reg_write_word(REG_REMAP_INDEX, 32'(neighbours[i]));
      reg_read_word(REG_COUNT_DATA, value);
      if (value != 32'(read_count[neighbours[i]]))
        fail($sformatf("COUNT_DATA of superblock %0d, in the word of saturated superblock %0d, reads %0d, bench counted %0d",
                       neighbours[i], sb, value, read_count[neighbours[i]]));
    end

    reg_write_word(REG_DISTURB, 32'hFFFF);
    access(line_address(sb, 5, 5), 0, tag);
    wait_read_done(tag, 20000);
    for (int i = 0; i < 3; i++) begin
      access(line_address(neighbours[i], 5, 5), 0, tag);
      wait_read_done(tag, 20000);
    end
    wait_cycles(20);
    expected_queued_relocations++;
    expect_status_field("relocation entries", 8, 5, count_relocation_entries());
    reg_write_word(REG_DISTURB, 32'h0);
    flash_latency_min[FLASH_READ] = 10;
    flash_latency_max[FLASH_READ] = 60;
  endtask

  // Reads every cycle in turn over one to ten count words of one bank. That bank never drains while it is read, so
  // past six buffered words every bubble drains one word, which the next round of reads takes again.
  task automatic hazard_count_rates();
    localparam int WINDOW = 1680;       // whole periods of every pattern
    int expected [10] = '{1000, 1000, 1000, 1000, 1000, 1000, 875, 800, 750, 714};
    int sb, rate;
    longint accepted_before;
    flash_latency_min[FLASH_READ] = 4;
    flash_latency_max[FLASH_READ] = 4;
    completion_min = 0;
    completion_max = 0;
    for (int words = 1; words <= 10; words++) begin
      for (int i = 0; i < 2100; i++) begin
        sb = ((200 + i % words) << 4) | 2;
        send(line_address(sb, random_range(0, 2047), random_range(0, 255)), 0);
      end
      wait_cycles(200);
      accepted_before = stat_expect[STAT_ACCEPTED];
      wait_cycles(WINDOW);
      rate = int'((stat_expect[STAT_ACCEPTED] - accepted_before) * 1000 / WINDOW);
      $display("note: reads over %0d count words of one bank accepted at %0d per 1000 cycles", words, rate);
      if (rate != expected[words - 1])
        fail($sformatf("hazard: reads over %0d count words of one bank accepted at %0d per 1000 cycles, expected %0d",
                       words, rate, expected[words - 1]));
      wait_sent();
      wait_quiet(20000);
    end
    flash_latency_min[FLASH_READ] = 10;
    flash_latency_max[FLASH_READ] = 60;
    completion_min = 0;
    completion_max = 4;
  endtask

  // host_req_ready under writes every cycle, and a DRAM FIFO that fills up
  task automatic hazard_ready_and_fifo();
    longint low_before, accepted_before;
    low_before = ready_low_cycles;
    generator = GEN_WRITES;
    wait_cycles(600);
    stop_traffic();
    if (ready_low_cycles != low_before)
      fail($sformatf("hazard: host_req_ready low in %0d cycles of writes with no bubble due",
                     ready_low_cycles - low_before));
    wait_quiet(20000);

    dram_ready_force = 0;
    accepted_before = stat_expect[STAT_ACCEPTED];
    generator = GEN_HOT;
    wait_cycles(300);
    if (stat_expect[STAT_ACCEPTED] - accepted_before > 60)
      fail($sformatf("hazard: %0d DRAM hits accepted with dram_cmd_ready low", stat_expect[STAT_ACCEPTED] - accepted_before));
    dram_ready_force = -1;
    wait_cycles(200);
    stop_traffic();
    wait_quiet(20000);
  endtask

  // FILLS RACING REQUESTS
  task automatic test_fill_race();
    int tag, write_tag, page_number, distance, slot_a, sb_way;
    logic [31:0] cancelled_before;
    longint fills_before, installs_before;
    logic [22:0] page;
    logic [30:0] addr;
    string distances;
    watchdog_ns = 80000.0;
    flash_latency_min[FLASH_FILL_READ] = 64;
    flash_latency_max[FLASH_FILL_READ] = 64;
    completion_min = 1;
    completion_max = 1;
    power_on(0, 0, 2);
    fill_first_installs();
    for (int i = 0; i < 2; i++) begin
      access(line_address(700, 1000 + i, 0), 0, tag);
      wait_read_done(tag, 20000);
    end
    wait_quiet(20000);

    // a write, or a write and a read, in each cycle around the install
    for (int kind = 0; kind < 2; kind++) begin
      distances = "";
      for (int k = 0; k <= 12; k++) begin
        page_number = 16 + 20 * k + kind * 300;
        page = {12'd700, 11'(page_number)};
        read_statistic(STAT_FILLS_CANCELLED, cancelled_before);
        fills_before = fill_reads_issued;
        installs_before = stat_expect[STAT_FILLS_INSTALLED];
        access(line_address(700, page_number, 0), 0, tag);
        while (!(last_fill_completion_page == page && last_fill_completion_cycle <= cycle &&
                 last_fill_completion_cycle > request_accept[tag]))
          @(posedge core_clk);
        wait_cycles(k);
        send(line_address(700, page_number, 5), kind == 0 ? 1 : 0);
        if (kind == 0)
          send(line_address(700, page_number, 5), 0);
        wait_sent();
        distance = int'(request_accept[kind == 0 ? last_accept_tag - 1 : last_accept_tag] -
                        last_fill_completion_cycle);
        distances = {distances, $sformatf(" %0d", distance)};
        wait_quiet(20000);
        send(line_address(700, page_number, 5), 0);
        send(line_address(700, page_number, 0), 0);
        wait_sent();
        wait_quiet(20000);

        // every FILL_READ of the round ended once, and those without a FILL were cancelled
        expect_statistic(STAT_FILLS_CANCELLED, longint'(cancelled_before) + (fill_reads_issued - fills_before) -
                                               (stat_expect[STAT_FILLS_INSTALLED] - installs_before));
      end
      $display("note: %s accepted at these cycles after the fill completion:%s", kind == 0 ? "writes" : "reads",
               distances);
    end

    // a held write while its page loses its way
    addr = line_address(710, 33, 3);
    reg_write_word(REG_PROMOTE, 32'd1);
    slow_latency[page_key(map_phys[710], 33)] = 1000000;
    access(addr, 0, tag);
    slot_a = -1;
    for (int waited = 0; waited < 2000 && slot_a < 0; waited++) begin
      @(posedge core_clk);
      foreach (slot_page[s])
        if (slot_page[s] == {12'd710, 11'd33})
          slot_a = s;
    end
    if (slot_a < 0)
      fail("fill race: page A was not installed");
    access(addr, 1, write_tag);
    wait_cycles(10);
    expect_status_field("hold-queue entries", 24, 4, 1);
    for (int j = 0; j < 24 && slot_page[slot_a] == {12'd710, 11'd33}; j++) begin
      access(line_address(711 + j / 8, 33 + 256 * (j % 8), 3), 0, tag);
      wait_cycles(300);
    end
    if (slot_page[slot_a] == {12'd710, 11'd33})
      fail("fill race: page A kept its way");
    $display("note: slot %0d of page A now holds sb %0d page %0d", slot_a, slot_page[slot_a][22:11],
             slot_page[slot_a][10:0]);
    release_slow(map_phys[710], 33);
    wait_quiet(20000);
    send(addr, 0);
    for (int j = 0; j < 24; j++)
      send(line_address(711 + j / 8, 33 + 256 * (j % 8), 3), 0);
    for (int j = 0; j < 24; j++)
      send(line_address(711 + j / 8, 33 + 256 * (j % 8), 3), 0);
    wait_sent();
    final_checks();
  endtask

  // The first install of every fill entry since power-on, with a write and then a read of the page presented once the
  // install bubbles have started, so that both are accepted right after them and must hit the installed way.
  task automatic fill_first_installs();
    int tag, write_tag, read_tag, sb, page_number, waited;
    longint start, bubble_cycle;
    logic [22:0] page;

    // eight fills outstanding at once
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      sb = 730 + i;
      access(line_address(sb, 10, 0), 0, tag);
      wait_read_done(tag, 20000);
      slow_fill_latency[page_key(map_phys[sb], 40 + i)] = 1000000;
      send(line_address(sb, 40 + i, 0), 0);
    end
    wait_sent();
    wait_cycles(100);
    expect_status_field("fill entries", 16, 4, FILL_ENTRIES);

    // complete them one at a time
    for (int i = 0; i < FILL_ENTRIES; i++) begin
      sb = 730 + i;
      page_number = 40 + i;
      page = {12'(sb), 11'(page_number)};
      start = cycle;
      release_slow(map_phys[sb], page_number);
      waited = 0;
      while (!(last_fill_completion_page == page && last_fill_completion_cycle > start)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000)
          fail($sformatf("fill race: FILL_READ of sb %0d page %0d did not complete", sb, page_number));
      end
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        if (waited > 200)
          fail($sformatf("fill race: no install bubble after the FILL_READ of sb %0d page %0d", sb, page_number));
      end while (host_req_ready !== 1'b0);
      bubble_cycle = cycle;
      send(line_address(sb, page_number, 7), 1);
      send(line_address(sb, page_number, 7), 0);
      wait_sent();
      write_tag = last_accept_tag - 1;
      read_tag = last_accept_tag;
      wait_read_done(read_tag, 2000);
      wait_cycles(20);
      if (request_accept[write_tag] != bubble_cycle + 2)
        fail($sformatf("fill race: write to sb %0d page %0d accepted %0d cycles after the first install bubble, expected 2",
                       sb, page_number, request_accept[write_tag] - bubble_cycle));
      if (request_dram[write_tag] == 0 || request_dram[read_tag] == 0)
        fail($sformatf("fill race: write and read of sb %0d page %0d accepted right after its install bubbles got %s and %s",
                       sb, page_number, request_dram[write_tag] != 0 ? "a DRAM WRITE" : "no DRAM WRITE",
                       request_dram[read_tag] != 0 ? "a DRAM READ" : "no DRAM READ"));
    end
    $display("note: first install of each of the %0d fill entries served a write and a read right behind its bubbles",
             FILL_ENTRIES);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int tag, entry, sb;
    logic [31:0] value;
    bit done;
    watchdog_ns = 300000.0;
    power_on(4, 0, 6);
    service_enable = 1'b1;
    reserved_pct = 5;

    // core reset at its minimum length in mid-traffic
    generator = GEN_RANDOM;
    wait_cycles(3000);
    fork
      core_reset(16);
      begin
        wait_cycles(3);
        reg_access(1'b0, REG_STATUS, '0, value, done);
        if (!done || value[0])
          fail($sformatf("register read across a core reset returned %08h", value));
      end
    join
    boot_after_reset(4, 0, 6);
    wait_cycles(3000);
    final_checks();

    // core reset with the tracker full and late completions
    stop_service();
    flash_latency_min[FLASH_READ] = 2500;
    flash_latency_max[FLASH_READ] = 3000;
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      send(line_address(800 + i, 5, 5), 0);
    wait_sent();
    wait_cycles(20);
    if (outstanding_reads() != TRACKER_ENTRIES)
      fail($sformatf("core reset: %0d reads outstanding, expected %0d", outstanding_reads(), TRACKER_ENTRIES));
    core_reset(16);
    flash_latency_min[FLASH_READ] = 10;
    flash_latency_max[FLASH_READ] = 60;
    boot_after_reset(4, 0, 0);
    if (stat_expect[STAT_CPL_BEFORE_RUN] < TRACKER_ENTRIES)
      fail("core reset: late completions not counted before run");
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      send(line_address(800 + i, 5, 5), 1);
      send(line_address(800 + i, 5, 5), 0);
    end
    wait_sent();
    final_checks();

    // core reset while a FILL_READ waits behind a stalled flash port, with fills off after the reset
    reg_write_word(REG_PROMOTE, 32'd2);
    access(line_address(850, 77, 0), 0, tag);
    wait_read_done(tag, 20000);
    flash_ready_force = 0;
    send(line_address(850, 77, 1), 0);
    wait_sent();
    wait_cycles(30);
    expect_status_field("fill entries", 16, 4, 1);
    core_reset(16);
    flash_ready_force = -1;
    boot_after_reset(4, 0, 0);
    send(line_address(850, 77, 2), 0);
    wait_sent();
    wait_quiet(20000);

    // Core reset in each cycle after a read that queues a fill, with writes taking all the other flash slots, so that
    // some reset meets the FILL_READ loaded and waiting for its slot. Fills stay off after each reset.
    for (int k = 0; k < 20; k++) begin
      sb = 860 + k;
      reg_write_word(REG_PROMOTE, 32'd2);
      access(line_address(sb, 77, 0), 0, tag);
      wait_read_done(tag, 20000);
      send(line_address(sb, 77, 1), 0);
      generator = GEN_WRITES;
      wait_accepted(line_address(sb, 77, 1), 0);
      wait_cycles(k);
      fork
        core_reset(16);
        begin
          @(negedge core_rst_n);
          generator = GEN_NONE;
        end
      join
      boot_after_reset(4, 0, 0);
      send(line_address(sb, 77, 2), 0);
      wait_sent();
      wait_quiet(20000);
    end
    begin
      longint low_before = ready_low_cycles;
      generator = GEN_WRITES;
      wait_cycles(400);
      stop_traffic();
      if (ready_low_cycles != low_before)
        fail($sformatf("core reset: host_req_ready low in %0d cycles of writes after the reset, with no bubble due",
                       ready_low_cycles - low_before));
    end
    final_checks();

    // core reset while copying, firmware reloads the old mapping
    relocation_and_reset(900, 0);
    // core reset after the commit, before the acknowledgement
    relocation_and_reset(901, 1);
    // core reset after the acknowledgement and the erase
    relocation_and_reset(902, 2);
    final_checks();
  endtask

  task automatic boot_after_reset(int spares, int disturb, int promote);
    firmware_boot(spares, disturb, promote);
  endtask

  // stage 0 resets mid-copy, 1 after the commit, 2 after the acknowledgement and erase
  task automatic relocation_and_reset(int sb, int stage);
    int entry, pointer;
    flash_latency_min[FLASH_COPY] = 1;
    flash_latency_max[FLASH_COPY] = 3;
    completion_min = 0;
    completion_max = 2;
    trigger_relocation(sb, 3);
    wait_pointer(sb, 600, 40000);
    for (int i = 0; i < 40; i++)
      send(line_address(sb, random_range(0, 2047), random_range(0, 255)), 1);
    wait_sent();
    if (stage == 0) begin
      wait_pointer(sb, 1200, 40000);
      entry = reloc_entry_of(sb);
      pointer = reloc_ptr[entry];
      for (int i = 0; i < 30; i++)
        send(line_address(sb, random_range(0, pointer - 2), random_range(0, 255)), 1);
      for (int i = 0; i < 10; i++)
        send(line_address(sb, pointer + 2 + random_range(0, 200), random_range(0, 255)), 1);
      for (int i = 0; i < 10; i++)
        send(line_address(sb, pointer + random_range(-3, 3), random_range(0, 255)), 1);
      wait_sent();
      wait_cycles(30);
    end else begin
      wait_relocation_state(sb, RELOC_COMMITTED, 60000);
      for (int i = 0; i < 40; i++)
        send(line_address(sb, random_range(0, 2047), random_range(0, 255)), 1);
      wait_sent();
      wait_cycles(30);
      if (stage == 2) begin
        firmware_acknowledge();
        for (int i = 0; i < 20; i++)
          send(line_address(sb, random_range(0, 2047), random_range(0, 255)), 1);
        wait_sent();
        while (retired_expect.size() == 0) begin
          wait_cycles(10);
          if (reloc_entry_of(sb) >= 0 && reloc_state[reloc_entry_of(sb)] == RELOC_RETIRING && cycle > 10000000)
            fail("core reset: erase did not complete");
        end
        firmware_pop_retired();
      end
    end
    $display("note: core reset at relocation stage %0d of superblock %0d, firmware maps it to %0d", stage, sb,
             firmware_map.exists(sb) ? firmware_map[sb] : sb);
    core_reset(16);
    boot_after_reset(4, 0, 0);
    read_back_superblock(sb);
  endtask

  // MEM RESET
  task automatic test_mem_reset();
    int tag, lost, waiting, installs_before, dropped_before, hits_before;
    longint accepted_before;
    logic [31:0] value, stat_before, stat_after;
    longint reads_before;
    watchdog_ns = 150000.0;
    power_on(2, 0, 4);
    hot_pages = 16;
    for (int p = 0; p < hot_pages; p++)
      install_page(line_address(hot_sb, p, 0));
    wait_quiet(20000);

    // hits in P2 to P4 and in the FIFO when the mem reset comes
    reg_write_word(REG_PROMOTE, 32'h0);
    dram_ready_pct = 10;
    generator = GEN_HOT;
    wait_cycles(200);
    mem_reset(16);
    wait_cycles(300);
    stop_traffic();
    dram_ready_pct = 100;
    wait_quiet(20000);
    lost = 0;
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        lost++;
    $display("note: %0d reads lost to the mem reset", lost);
    if (lost == 0)
      fail("mem reset: no DRAM command was in flight at the reset");
    expect_statistic(STAT_DRAM_DROPPED, lost);
    expect_status_field("dram_lost", 1, 1, 1);
    reg_write_word(REG_STATUS, 32'h2);
    expect_status_field("dram_lost", 1, 1, 0);
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        request_live[t] = 1'b0;
    foreach (firmware_map[sb]) begin
      reg_write_word(REG_REMAP_INDEX, 32'(sb));
      reg_read_word(REG_REMAP_DATA, value);
      if (value[12:0] != 13'(firmware_map[sb]))
        fail($sformatf("mem reset changed the remap entry of superblock %0d to %0d", sb, value[12:0]));
    end
    reg_write_word(REG_REMAP_INDEX, 32'(hot_sb));
    reg_read_word(REG_COUNT_DATA, value);
    if (value[15:0] != 16'(read_count[hot_sb]))
      fail($sformatf("count of superblock %0d is %0d after the mem reset, bench counted %0d", hot_sb, value[15:0],
                     read_count[hot_sb]));

    // access in the first cycle after a mem reset
    send(line_address(hot_sb, 3, 3), 0);
    fork
      mem_reset(16);
      begin
        @(negedge mem_rst_n);
        @(posedge mem_rst_n);
        send(line_address(hot_sb, 4, 4), 0);
        send(line_address(hot_sb, 4, 4), 1);
      end
    join
    wait_quiet(20000);
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        request_live[t] = 1'b0;

    // long mem reset with traffic running and fills due
    reg_write_word(REG_PROMOTE, 32'd4);
    service_enable = 1'b1;
    generator = GEN_RANDOM;
    write_pct = 30;
    for (int waited = 0; waited < 20000; waited++) begin
      @(posedge core_clk);
      if (fill_state[0] == 1 || fill_state[1] == 1 || fill_state[2] == 1 || fill_state[3] == 1)
        break;
    end
    read_statistic(STAT_FILLS_INSTALLED, stat_before);
    reads_before = dram_reads_seen;
    fork
      mem_reset(20000);
      begin
        #2000;
        expect_status_field("mem_blackout", 3, 1, 1);
        read_statistic(STAT_FILLS_INSTALLED, stat_before);
        #15000;
        expect_status_field("mem_blackout", 3, 1, 1);
        read_statistic(STAT_FILLS_INSTALLED, stat_after);
        if (stat_after != stat_before)
          fail("mem reset: a fill was installed during the mem blackout");
      end
    join
    wait_cycles(400);
    expect_status_field("mem_blackout", 3, 1, 0);
    wait_cycles(5000);
    if (dram_reads_seen == reads_before)
      fail("mem reset: no DRAM hit after the long mem reset");
    stop_traffic();
    wait_quiet(40000);
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        request_live[t] = 1'b0;

    // mem reset in each cycle of a FIFO transfer
    stop_service();
    reg_write_word(REG_PROMOTE, 32'd2);
    for (int j = 0; j < 16; j++) begin
      install_page(line_address(hot_sb, 5, 0));
      wait_quiet(20000);
      read_statistic(STAT_DRAM_DROPPED, stat_before);
      send(line_address(hot_sb, 5, 9), 0);
      wait_sent();
      tag = last_accept_tag;
      repeat (j) @(posedge mem_clk);
      mem_reset(16);
      wait_quiet(20000);
      read_statistic(STAT_DRAM_DROPPED, stat_after);
      // the read is delivered from DRAM, sent to flash as a blackout miss, or lost and counted
      if (stat_after - stat_before != (request_dram[tag] != 0 || request_flash[tag] != 0 ? 0 : 1))
        fail($sformatf("mem reset %0d mem cycles after acceptance: DRAM_DROPPED rose by %0d, read %s", j,
                       stat_after - stat_before, request_dram[tag] != 0 ? "delivered" :
                       request_flash[tag] != 0 ? "sent to flash" : "lost"));
      $display("note: mem reset %0d mem cycles after acceptance, read %s", j, request_dram[tag] != 0 ? "delivered" :
               request_flash[tag] != 0 ? "sent to flash" : "lost and counted");
      if (request_live[tag])
        request_live[tag] = 1'b0;
      wait_cycles(300);
      expect_status_field("mem_blackout", 3, 1, 0);
    end

    // mem reset that meets dram_cmd_ready high with DRAM commands waiting in the FIFO
    install_page(line_address(hot_sb, 7, 0));
    wait_quiet(20000);
    read_statistic(STAT_DRAM_DROPPED, stat_before);
    dram_ready_force = 0;
    for (int i = 0; i < 8; i++)
      send(line_address(hot_sb, 7, 10 + i), 0);
    wait_sent();
    wait_cycles(30);
    @(posedge mem_clk);
    #(0.2);
    dram_ready_force = 1;
    dram_cmd_ready = 1'b1;
    assert_mem_reset();
    repeat (16) @(posedge mem_clk);
    #(DRIVE);
    release_mem_reset();
    dram_ready_force = -1;
    wait_quiet(20000);
    read_statistic(STAT_DRAM_DROPPED, stat_after);
    if (stat_after - stat_before != 8)
      fail($sformatf("mem reset with eight DRAM reads waiting: DRAM_DROPPED rose by %0d", stat_after - stat_before));
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        request_live[t] = 1'b0;
    wait_cycles(300);

    // mem reset with the FIFO full up to the backpressure limit and the host held back
    install_page(line_address(hot_sb, 8, 0));
    wait_quiet(20000);
    read_statistic(STAT_DRAM_DROPPED, stat_before);
    dram_ready_force = 0;
    accepted_before = stat_expect[STAT_ACCEPTED];
    for (int i = 0; i < 48; i++)
      send(line_address(hot_sb, 8, 20 + i), 0);
    wait_cycles(200);
    waiting = int'(stat_expect[STAT_ACCEPTED] - accepted_before);
    if (host_queue.size() == 0)
      fail($sformatf("mem reset: all 48 DRAM hits accepted with dram_cmd_ready low (%0d)", waiting));
    mem_reset(16);
    dram_ready_force = -1;
    wait_sent();
    wait_quiet(20000);
    lost = 0;
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        lost++;
    read_statistic(STAT_DRAM_DROPPED, stat_after);
    $display("note: %0d DRAM hits waited behind dram_cmd_ready low, %0d lost to the mem reset", waiting, lost);
    if (lost != waiting || stat_after - stat_before != lost)
      fail($sformatf("mem reset with a full FIFO: %0d hits waiting, %0d lost, DRAM_DROPPED rose by %0d", waiting, lost,
                     stat_after - stat_before));
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t])
        request_live[t] = 1'b0;
    wait_cycles(300);
    final_checks();
  endtask

  // REGISTER RESET AND REGISTER ACCESS DURING TRAFFIC
  task automatic test_reg_reset();
    logic [31:0] value, value_before, value_after;
    bit done;
    int sb;
    watchdog_ns = 100000.0;
    power_on(4, 0, 6);
    service_enable = 1'b1;
    generator = GEN_RANDOM;
    reserved_pct = 2;

    // register access during traffic, with reg_req held and the fields changing for a while after each reg_ack
    port_hold_cycles = 4;
    for (int i = 0; i < 30; i++) begin
      sb = random_range(0, 4095);
      reg_write_word(REG_REMAP_INDEX, 32'(sb));
      reg_read_word(REG_REMAP_DATA, value);
      if (reloc_entry_of(sb) < 0 && value[12:0] != 13'(map_phys[sb]))
        fail($sformatf("REMAP_DATA of superblock %0d reads %0d, expected %0d", sb, value[12:0], map_phys[sb]));
      value_before = 32'(read_count[sb]);
      reg_read_word(REG_COUNT_DATA, value);
      value_after = 32'(read_count[sb]);
      if (reloc_entry_of(sb) < 0 && (value[15:0] < value_before[15:0] || value[15:0] > value_after[15:0]))
        fail($sformatf("COUNT_DATA of superblock %0d reads %0d, bench counted %0d to %0d", sb, value[15:0], value_before,
                       value_after));
      value_before = 32'(stat_expect[STAT_ACCEPTED]);
      read_statistic(STAT_ACCEPTED, value);
      value_after = 32'(stat_expect[STAT_ACCEPTED]);
      if (value < value_before || value > value_after)
        fail($sformatf("ACCEPTED reads %0d during traffic, bench counted %0d to %0d", value, value_before, value_after));
      reg_write_word(REG_DISTURB, 32'(1000 + i));
      reg_read_word(REG_DISTURB, value);
      if (value != 32'(1000 + i))
        fail($sformatf("DISTURB_THRESHOLD reads %0d after writing %0d", value, 1000 + i));
    end
    reg_write_word(REG_DISTURB, 32'h0);
    port_hold_cycles = 1;

    // register reset in each reg_clk cycle of a write access
    stop_service();
    for (int phase = 0; phase < 8; phase++) begin
      reg_write_word(REG_PROMOTE, 32'd6);
      fork
        begin
          logic [31:0] unused;
          reg_access(1'b1, REG_PROMOTE, 32'd77, unused, done);
        end
        begin
          wait (reg_req === 1'b1);
          repeat (phase) @(posedge reg_clk);
          reg_reset(4);
        end
      join
      reg_read_word(REG_PROMOTE, value);
      if (value != 32'd6 && value != 32'd77)
        fail($sformatf("PROMOTE_THRESHOLD reads %0d after a register reset in its write", value));
      reg_read_word(REG_CONTROL, value);
      if (value[0] != 1'b1)
        fail("register reset cleared the run bit");
    end
    reg_write_word(REG_PROMOTE, 32'd6);

    // a request held high through the register reset is not served
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_busy = 1'b1;
    reg_addr = REG_DISTURB;
    reg_write = 1'b1;
    reg_wdata = 32'd55;
    reg_req = 1'b1;
    reg_reset(4);
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        fail("a request held through the register reset was served");
    end
    #(REG_DRIVE);
    reg_req = 1'b0;
    reg_busy = 1'b0;
    reg_read_word(REG_DISTURB, value);
    if (value != 32'd0)
      fail($sformatf("DISTURB_THRESHOLD reads %0d after a request held through reset", value));

    // register access in the first cycle after the reset
    fork
      reg_reset(4);
      begin
        @(negedge reg_rst_n);
        @(posedge reg_rst_n);
        reg_read_word(REG_PROMOTE, value);
        if (value != 32'd6)
          fail($sformatf("first access after register reset reads %0d", value));
      end
    join
    service_enable = 1'b1;
    wait_cycles(2000);
    final_checks();
  endtask

  // A threshold write whose reg_ack has not risen when a core reset is asserted must be performed after the release,
  // and one acknowledged before the reset is cleared by it. The reset is swept across the whole access.
  bit reg_ack_risen = 1'b0;

  always @(posedge reg_ack)
    reg_ack_risen = 1'b1;

  task automatic test_reg_write_core_reset();
    watchdog_ns = 190000.0;
    power_on(0, 0, 0);
    reg_write_across_core_reset();
  endtask

  // A write is performed once whether the core reset comes before or after its reg_ack.
  task automatic reg_write_across_core_reset();
    logic [31:0] value, written;
    bit done, acknowledged;
    int misses = 0;
    watchdog_ns = $realtime + 190000.0;
    for (int delay = 0; delay < 90; delay += 3) begin
      written = 32'(100 + delay);
      reg_ack_risen = 1'b0;
      fork
        reg_access(1'b1, REG_DISTURB, written, value, done);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(delay);
          @(posedge core_clk);
          #(0.3);
          acknowledged = reg_ack_risen;
          assert_core_reset();
          repeat (16) @(posedge core_clk);
          #(DRIVE);
          release_core_reset();
        end
      join
      if (!done)
        fail($sformatf("register write across a core reset %0d cycles into it was not acknowledged", delay));
      reg_read_word(REG_DISTURB, value);
      if (value != (acknowledged ? 32'd0 : written)) begin
        $display("note: core reset %0d core cycles after reg_req, reg_ack %s before it: DISTURB_THRESHOLD reads %0d",
                 delay, acknowledged ? "risen" : "not risen", value);
        misses++;
      end
      firmware_boot(0, 0, 0);
    end
    if (misses > 0)
      fail($sformatf("%0d register writes across a core reset were acknowledged but not performed", misses));
  endtask

  // ALL RESETS, FROM A RANDOM START
  task automatic test_all_resets();
    int tag;
    logic [31:0] value;
    bit done;
    watchdog_ns = 150000.0;

    // power-on at minimum lengths with accesses waiting on every port
    send(line_address(hot_sb, 1, 1), 0);
    inject_queue.push_back('{completion(8'h07, 0, 14'h0), 1'b0});
    fork
      release_power_on_resets();
      begin
        @(posedge reg_rst_n);
        reg_access(1'b0, REG_CONTROL, '0, value, done);
        if (!done || value != 0)
          fail($sformatf("CONTROL reads %08h after power-on", value));
      end
    join
    boot_after_reset(4, 0, 4);
    wait_sent();
    if (stat_expect[STAT_CPL_BEFORE_RUN] != 1)
      fail("all resets: completion waiting at power-on not counted before run");
    service_enable = 1'b1;

    // all three together in mid-traffic
    generator = GEN_RANDOM;
    wait_cycles(2000);
    fork
      core_reset(16);
      mem_reset(16);
      reg_reset(4);
      begin
        @(posedge reg_rst_n);
        reg_access(1'b0, REG_STATUS, '0, value, done);
        if (!done)
          fail("register read in the first cycle after all resets not served");
      end
    join
    boot_after_reset(4, 0, 4);
    wait_cycles(2000);

    // overlapping resets in both orders
    fork
      mem_reset(400);
      begin
        wait_cycles(30);
        core_reset(16);
      end
    join
    boot_after_reset(4, 0, 4);
    wait_cycles(1500);
    fork
      core_reset(300);
      begin
        wait_cycles(50);
        mem_reset(16);
      end
    join
    boot_after_reset(4, 0, 4);
    wait_cycles(1500);
    final_checks();

    // core reset in each cycle of a FIFO transfer
    stop_service();
    for (int j = 0; j < 14; j++) begin
      install_page(line_address(hot_sb, 6, 0));
      wait_quiet(20000);
      send(line_address(hot_sb, 6, 2), 0);
      wait_sent();
      tag = last_accept_tag;
      repeat (j) @(posedge mem_clk);
      core_reset(16);
      boot_after_reset(2, 0, 2);
    end
    final_checks();
    all_entries_copying();
  endtask

  // Every relocation entry copies at once under traffic to its superblock, and a core reset ends the copies.
  task automatic all_entries_copying();
    int tag;
    int members [$];
    int started = relocations_started;
    reg_write_word(REG_PROMOTE, 32'h0);
    reg_write_word(REG_DISTURB, 32'd2);
    for (int i = 0; i < RELOC_ENTRIES; i++) begin
      members.push_back(1600 + 37 * i);
      for (int k = 0; k < 2; k++) begin
        access(line_address(members[i], 10 + k, 0), 0, tag);
        wait_read_done(tag, 20000);
      end
    end
    reg_write_word(REG_DISTURB, 32'h0);
    wait_cycles(20);
    expected_queued_relocations = RELOC_ENTRIES;
    expect_status_field("relocation entries", 8, 5, RELOC_ENTRIES);
    slow_copy_latency = 40;
    push_spares(RELOC_ENTRIES);
    while (relocations_started - started < RELOC_ENTRIES) begin
      wait_cycles(10);
      if (cycle > 10000000)
        fail("all entries: relocations did not start");
    end
    for (int round = 0; round < 6; round++) begin
      foreach (members[i]) begin
        int entry = reloc_entry_of(members[i]);
        int page = reloc_ptr[entry] + random_range(-1, 3);
        send(line_address(members[i], page < 0 ? 0 : page, random_range(0, 255)), random_range(0, 1));
        send(line_address(members[i], random_range(0, 2047), random_range(0, 255)), random_range(0, 1));
      end
      wait_sent();
      wait_cycles(60);
    end
    wait_cycles(40);
    core_reset(16);
    slow_copy_latency = 0;
    boot_after_reset(2, 0, 0);
    foreach (members[i])
      read_back_superblock(members[i]);
    final_checks();
  endtask

  // COMPLETIONS
  task automatic test_completions();
    int tag, read_tag, write_tag, id, phys, sb;
    logic [31:0] value, cancelled_before, installed_before;
    logic [63:0] command;
    watchdog_ns = 100000.0;

    // completions during init and before the run bit
    fork
      release_power_on_resets();
      begin
        @(posedge core_rst_n);
        inject_queue.push_back('{completion(8'h03, 0, 14'h0), 1'b0});
      end
    join
    begin
      int polls = 0;
      do begin
        reg_read_word(REG_STATUS, value);
        polls++;
        if (polls > 40)
          fail("init_done not set");
      end while (!value[0]);
    end
    inject_queue.push_back('{completion(8'h41, 0, 14'h5), 1'b0});
    inject_queue.push_back('{completion(8'hC0, 3, 14'h0), 1'b0});
    boot_after_reset(2, 0, 0);
    expect_statistic(STAT_CPL_BEFORE_RUN, 3);

    // unknown IDs with nothing in flight
    inject_queue.push_back('{completion(8'h05, 0, 14'h0), 1'b1});
    inject_queue.push_back('{completion(8'h32, 0, 14'h0), 1'b1});
    inject_queue.push_back('{completion(8'h43, 0, 14'h0), 1'b1});
    inject_queue.push_back('{completion(8'h54, 0, 14'h0), 1'b1});
    inject_queue.push_back('{completion(8'h82, 0, 14'h0), 1'b1});
    inject_queue.push_back('{completion(8'h89, 0, 14'h0), 1'b1});
    inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
    wait_cycles(50);
    expect_statistic(STAT_UNKNOWN_CPL, 7);

    // bad parity and bad tag echo against an outstanding READ with a held write
    sb = 1500;
    phys = map_phys[sb];
    slow_latency[page_key(phys, 12)] = 5000;
    access(line_address(sb, 12, 1), 0, read_tag);
    wait_cycles(20);
    access(line_address(sb, 12, 1), 1, write_tag);
    id = -1;
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      if (id_outstanding[i] && id_command[i][47:34] == 14'(read_tag))
        id = i;
    if (id < 0)
      fail("completions: READ not found");
    value = completion(id, 0, 14'(read_tag));
    inject_queue.push_back('{value ^ 32'h1, 1'b1});
    inject_queue.push_back('{completion(id, 0, 14'(read_tag) ^ 14'h100), 1'b1});
    inject_queue.push_back('{completion(id, 5, 14'(read_tag) ^ 14'h1), 1'b1});
    wait_cycles(60);
    expect_statistic(STAT_UNKNOWN_CPL, 10);
    expect_status_field("hold-queue entries", 24, 4, 1);
    if (!request_live[write_tag])
      fail("completions: a dropped completion released the held write");
    release_slow(phys, 12);
    wait_quiet(20000);

    // error on a READ releases a held write
    slow_latency[page_key(map_phys[sb], 13)] = 300;
    force_error[FLASH_READ] = 1'b1;
    access(line_address(sb, 13, 1), 0, read_tag);
    wait_cycles(20);
    access(line_address(sb, 13, 1), 1, write_tag);
    wait_quiet(20000);
    access(line_address(sb, 13, 1), 0, tag);
    wait_quiet(20000);
    expect_status_field("flash_error", 2, 1, 1);
    reg_write_word(REG_STATUS, 32'h4);
    expect_status_field("flash_error", 2, 1, 0);

    // error on a FILL_READ cancels the fill, and the next read of the page fills it
    read_statistic(STAT_FILLS_CANCELLED, cancelled_before);
    read_statistic(STAT_FILLS_INSTALLED, installed_before);
    reg_write_word(REG_PROMOTE, 32'd2);
    access(line_address(1510, 1, 0), 0, tag);
    wait_quiet(20000);
    force_error[FLASH_FILL_READ] = 1'b1;
    access(line_address(1510, 2, 0), 0, tag);
    wait_quiet(20000);
    expect_statistic(STAT_FILLS_CANCELLED, longint'(cancelled_before) + 1);
    expect_statistic(STAT_FILLS_INSTALLED, longint'(installed_before));
    access(line_address(1510, 2, 1), 0, tag);
    wait_quiet(20000);
    expect_statistic(STAT_FILLS_CANCELLED, longint'(cancelled_before) + 1);
    expect_statistic(STAT_FILLS_INSTALLED, longint'(installed_before) + 1);
    reg_write_word(REG_PROMOTE, 32'h0);

    // COPY errors during a relocation, then a failed ERASE
    flash_latency_min[FLASH_COPY] = 1;
    flash_latency_max[FLASH_COPY] = 3;
    completion_max = 6;
    error_permille[FLASH_COPY] = 100;
    error_permille[FLASH_READ] = 20;
    trigger_relocation(1520, 3);
    host_rate = 20;
    generator = GEN_RANDOM;
    focus_sb = 1520;
    write_pct = 40;
    wait_relocation_state(1520, RELOC_COMMITTED, 80000);
    stop_traffic();
    host_rate = 100;
    error_permille[FLASH_READ] = 0;
    wait_quiet(20000);
    force_error[FLASH_ERASE] = 1'b1;
    firmware_acknowledge();
    while (retired_expect.size() == 0)
      wait_cycles(10);
    firmware_pop_retired();
    focus_sb = 40;
    read_back_superblock(1520);
    final_checks();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    watchdog_ns = 100000.0;
    flash_ready_pct = 80;
    dram_ready_pct = 70;
    completion_rate = 70;
    completion_max = 12;
    error_permille[FLASH_READ] = 5;
    error_permille[FLASH_COPY] = 5;
    reserved_pct = 5;
    write_pct = 35;
    power_on(6, 400, 6);
    service_enable = 1'b1;
    generator = GEN_RANDOM;
    for (int i = 0; i < 40; i++) begin
      logic [31:0] value;
      wait_cycles(random_range(200, 800));
      if (relocations_started > 0)
        reg_write_word(REG_DISTURB, 32'h0);
      reg_write_word(REG_REMAP_INDEX, 32'(random_range(0, 4095)));
      if (chance(50))
        reg_read_word(REG_COUNT_DATA, value);
      else
        reg_read_word(REG_REMAP_DATA, value);
    end
    reg_write_word(REG_DISTURB, 32'h0);
    stop_traffic();
    wait_relocations_done(150000);
    stop_service();
    final_checks();
    $display("note: %0d relocations, %0d fills installed", relocations_retired, stat_expect[STAT_FILLS_INSTALLED]);
  endtask

  // TEST MODE
  function automatic logic [66:0] core_outputs();
    return {host_req_ready, flash_cmd_valid, flash_cmd_data, flash_cpl_ready};
  endfunction

  function automatic logic [46:0] mem_outputs();
    return {dram_cmd_valid, dram_cmd_data};
  endfunction

  // Every clock is low just after a core_clk fall that meets mem_clk, reg_clk and scan_clk low, so scan_mode can
  // change there without an edge on any clock of the block.
  task automatic wait_clocks_low();
    forever begin
      @(negedge core_clk);
      #0.05;
      if (mem_clk === 1'b0 && reg_clk === 1'b0 && scan_clk === 1'b0)
        break;
    end
  endtask

  task automatic scan_pulse();
    scan_clk = 1'b1;
    #5.0;
    scan_clk = 1'b0;
    #5.0;
  endtask

  // Drops scan_en and records the core and mem edges, counted from the fall, after which the outputs changed.
  task automatic capture_window(bit select, output int core_at [$], output int mem_at [$],
                                output logic [66:0] core_after, output logic [46:0] mem_after);
    logic [66:0] core_last;
    logic [46:0] mem_last;
    core_at.delete();
    mem_at.delete();
    scan_capture_mem = select;
    #20.0;
    core_last = core_outputs();
    mem_last = mem_outputs();
    scan_en = 1'b0;
    fork
      for (int k = 1; k <= 48; k++) begin
        @(posedge core_clk);
        @(negedge core_clk);
        if (core_outputs() !== core_last)
          core_at.push_back(k);
        core_last = core_outputs();
      end
      for (int k = 1; k <= 60; k++) begin
        @(posedge mem_clk);
        @(negedge mem_clk);
        if (mem_outputs() !== mem_last)
          mem_at.push_back(k);
        mem_last = mem_outputs();
      end
    join
    core_after = core_last;
    mem_after = mem_last;
  endtask

  function automatic string edge_list(int edges [$]);
    string text = "";
    foreach (edges[i])
      text = {text, $sformatf(" %0d", edges[i])};
    return edges.size() == 0 ? " none" : text;
  endfunction

  // Pulses of one capture come on consecutive edges 18 to 21 after the scan_en fall.
  function automatic void check_pulse_edges(string domain, int edges [$], int expected);
    bit ok = edges.size() <= 2 && (expected < 0 || edges.size() == expected);
    foreach (edges[i])
      ok = ok && edges[i] >= 18 && edges[i] <= 21 && (i == 0 || edges[i] == edges[0] + i);
    if (!ok)
      fail($sformatf("test mode: %s outputs changed after edges%s of a capture", domain, edge_list(edges)));
  endfunction

  // In test mode the register domain runs on scan_clk alone, so its outputs may change only at a scan_clk rise.
  bit  register_watch = 1'b0;
  real scan_rise_time = -1.0;

  always @(posedge scan_clk)
    scan_rise_time = $realtime;

  always @(reg_ack or reg_rdata)
    if (register_watch && $realtime - scan_rise_time > 0.01)
      fail($sformatf("test mode: reg_ack or reg_rdata changed %0.3f ns after the last scan_clk rise",
                     $realtime - scan_rise_time));

  // A register read carried out by capture windows alone: two core_clk pulses per window and then one scan_clk
  // pulse for the register domain, with no shift, so the RTL and every netlist hold the same state. Functional
  // traffic then resumes without a reset.
  task automatic test_mode_register_read();
    logic [31:0] expected = 32'h0000_2A5C;
    logic [31:0] value;
    logic [66:0] core_after;
    logic [46:0] mem_after;
    int core_at [$], mem_at [$];
    int windows = 0;
    reg_write_word(REG_DISTURB, expected);
    generator = GEN_RANDOM;
    wait_cycles(1000);
    stop_traffic();
    wait_quiet(20000);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;

    wait_clocks_low();
    test_session = 1'b1;
    scan_mode = 1'b1;
    register_watch = 1'b1;
    #20.0;
    scan_en = 1'b1;
    reg_addr = REG_DISTURB;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) begin
      if (windows > 0) begin
        #10.0;
        scan_en = 1'b1;
      end
      capture_window(1'b0, core_at, mem_at, core_after, mem_after);
      if (core_at.size() != 0 || mem_at.size() != 0)
        fail($sformatf("test mode: idle block changed its outputs after core edges%s and mem edges%s of a capture",
                       edge_list(core_at), edge_list(mem_at)));
      scan_pulse();
      windows++;
      if (windows > 16)
        fail("test mode: no reg_ack after 16 capture windows with a register read waiting");
    end
    if (reg_rdata !== expected)
      fail($sformatf("test mode: register read by capture pulses returned %08h, expected %08h", reg_rdata, expected));
    $display("note: register read in test mode acknowledged after %0d capture windows", windows);

    // the port returns to idle under the same pulses
    reg_req = 1'b0;
    for (int i = 0; i < 8; i++) begin
      #10.0;
      scan_en = 1'b1;
      capture_window(1'b0, core_at, mem_at, core_after, mem_after);
      scan_pulse();
    end
    if (reg_ack !== 1'b0)
      fail("test mode: reg_ack stays high after reg_req fell");

    // back to functional mode as the last capture left it
    wait_clocks_low();
    register_watch = 1'b0;
    scan_mode = 1'b0;
    #0.001;
    if (scan_out !== 12'h000)
      fail("test mode: scan_out is not 0 once scan_mode is low");
    test_session = 1'b0;
    reg_busy = 1'b0;
    reg_read_word(REG_DISTURB, value);
    if (value != expected)
      fail($sformatf("DISTURB_THRESHOLD reads %08h after test mode, expected %08h", value, expected));
    reg_write_word(REG_DISTURB, 32'h0);
    generator = GEN_RANDOM;
    wait_cycles(2000);
    final_checks();
  endtask

  task automatic test_scan();
    logic [46:0] start, first, second, mem_after;
    logic [66:0] core_after, core_last;
    logic [46:0] mem_last;
    int core_at [$], mem_at [$];
    int reference_changes, reference_advance, flash_tag, expected_tags [2];
    bit reference_valid, found;
    watchdog_ns = 60000.0;
    scan_clock_free = 1'b0;
    power_on(0, 0, 2);
    test_mode_register_read();

    // DRAM reads waiting in the FIFO
    install_page(line_address(hot_sb, 0, 0));
    wait_quiet(20000);
    reg_write_word(REG_PROMOTE, 32'h0);
    dram_ready_force = 0;
    for (int i = 0; i < 10; i++)
      send(line_address(hot_sb, 0, 20 + i), 0);
    wait_sent();
    wait_cycles(40);
    if (dram_cmd_valid !== 1'b1)
      fail("test mode: no DRAM command waits in the FIFO");

    // two functional mem edges with dram_cmd_ready high, as a reference for the mem capture
    @(negedge mem_clk);
    start = mem_outputs();
    dram_ready_force = 1;
    dram_cmd_ready = 1'b1;
    @(negedge mem_clk);
    first = mem_outputs();
    dram_ready_force = 0;
    @(negedge mem_clk);
    second = mem_outputs();
    reference_changes = int'(first !== start) + int'(second !== first);
    reference_advance = (int'(second[10:1]) - int'(start[10:1]) + 1024) % 1024;
    reference_valid = second[46];
    $display("note: two functional mem edges change the DRAM port %0d times and advance the sequence by %0d",
             reference_changes, reference_advance);
    wait_cycles(40);

    // enter test mode with a write in every pipeline stage
    generator = GEN_WRITES;
    wait_cycles(60);
    found = 1'b0;
    for (int attempt = 0; attempt < 200 && !found; attempt++) begin
      wait_clocks_low();
      flash_tag = int'(flash_cmd_data[47:34]);
      found = flash_cmd_valid === 1'b1 && flash_cmd_data[63:61] == 3'(FLASH_PROGRAM) &&
              accept_ring[(cycle - 4) % 16] == flash_tag && accept_ring[(cycle - 3) % 16] >= 0 &&
              accept_ring[(cycle - 2) % 16] >= 0;
    end
    if (!found)
      fail("test mode: no cycle with writes accepted back to back at the flash port");
    expected_tags[0] = accept_ring[(cycle - 3) % 16];
    expected_tags[1] = accept_ring[(cycle - 2) % 16];
    test_session = 1'b1;
    scan_mode = 1'b1;
    register_watch = 1'b1;
    host_req_valid = 1'b0;
    flash_cpl_valid = 1'b0;
    flash_cmd_ready = 1'b1;
    dram_cmd_ready = 1'b1;
    generator = GEN_NONE;

    // capture in core_clk without a shift, so RTL and netlist hold the same state
    #20.0;
    scan_en = 1'b1;
    capture_window(1'b0, core_at, mem_at, core_after, mem_after);
    check_pulse_edges("core", core_at, 2);
    if (mem_at.size() != 0)
      fail($sformatf("test mode: DRAM port changed after mem edges%s of a core_clk capture", edge_list(mem_at)));
    if (core_after[65] !== 1'b1 || int'(core_after[48:35]) != expected_tags[1])
      fail($sformatf("test mode: after the core capture the flash port shows valid %b tag %0d, expected the write tag %0d",
                     core_after[65], core_after[48:35], expected_tags[1]));

    // capture in mem_clk, which must move the DRAM port as two functional edges did
    #10.0;
    scan_en = 1'b1;
    start = mem_outputs();
    capture_window(1'b1, core_at, mem_at, core_after, mem_after);
    check_pulse_edges("mem", mem_at, reference_changes);
    if (core_at.size() != 0)
      fail($sformatf("test mode: core outputs changed after core edges%s of a mem_clk capture", edge_list(core_at)));
    if (mem_after[46] !== reference_valid ||
        (reference_valid && (int'(mem_after[10:1]) - int'(start[10:1]) + 1024) % 1024 != reference_advance))
      fail($sformatf("test mode: mem capture leaves valid %b sequence %0d from %0d, two functional edges advanced %0d",
                     mem_after[46], mem_after[10:1], start[10:1], reference_advance));

    // register-domain capture pulse, which the fast domains must not see
    core_last = core_outputs();
    mem_last = mem_outputs();
    scan_pulse();
    if (core_outputs() !== core_last || mem_outputs() !== mem_last)
      fail("test mode: a scan_clk pulse with scan_en low reached a fast domain");

    // Shift, where outputs may change only after a scan_clk rise. The scan_clk edges keep 0.3 ns from every core_clk
    // fall, at which the outputs are sampled.
    scan_en = 1'b1;
    #5.0;
    @(negedge core_clk);
    #0.3;
    scan_rises = 0;
    fork
      repeat (24) begin
        scan_in = 12'($urandom);
        scan_clk = 1'b1;
        scan_rises++;
        #5.0;
        scan_clk = 1'b0;
        #5.0;
      end
      begin
        int seen_rises = 0;
        core_last = core_outputs();
        mem_last = mem_outputs();
        repeat (190) begin
          @(negedge core_clk);
          if ((core_outputs() !== core_last || mem_outputs() !== mem_last) && scan_rises == seen_rises)
            fail($sformatf("test mode: a fast-domain output changed in shift without a scan_clk edge (core %h to %h, mem %h to %h)",
                           core_last, core_outputs(), mem_last, mem_outputs()));
          seen_rises = scan_rises;
          core_last = core_outputs();
          mem_last = mem_outputs();
        end
      end
    join

    // captures after the shift, whose state the bench does not know
    capture_window(1'b0, core_at, mem_at, core_after, mem_after);
    check_pulse_edges("core", core_at, -1);
    if (mem_at.size() != 0)
      fail($sformatf("test mode: DRAM port changed after mem edges%s of a core_clk capture", edge_list(mem_at)));
    #10.0;
    scan_en = 1'b1;
    capture_window(1'b1, core_at, mem_at, core_after, mem_after);
    check_pulse_edges("mem", mem_at, -1);
    if (core_at.size() != 0)
      fail($sformatf("test mode: core outputs changed after core edges%s of a mem_clk capture", edge_list(core_at)));

    // back to functional mode, with every reset at its minimum length
    wait_clocks_low();
    register_watch = 1'b0;
    scan_mode = 1'b0;
    #0.001;
    if (scan_out !== 12'h000)
      fail("test mode: scan_out is not 0 once scan_mode is low");
    core_rst_n = 1'b0;
    mem_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_effects();
    mem_reset_effects();
    check_forced_low();
    flash_ready_force = -1;
    dram_ready_force = -1;
    test_session = 1'b0;
    scan_clock_free = 1'b1;
    release_power_on_resets();
    boot_after_reset(2, 0, 2);
    service_enable = 1'b1;
    generator = GEN_RANDOM;
    wait_cycles(3000);
    final_checks();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "relocation": test_relocation();
      "hazard": test_hazard();
      "fill_race": test_fill_race();
      "core_reset": begin
        test_core_reset();
        reg_write_across_core_reset();
        port_retry_sweep();
        final_checks();
      end
      "mem_reset": begin
        test_mem_reset();
        blackout_sweep();
        final_checks();
      end
      "reg_reset": test_reg_reset();
      "reg_write_core_reset": test_reg_write_core_reset();
      "all_resets": test_all_resets();
      "completions": test_completions();
      "random": test_random();
      "scan": test_scan();
      "blackout_race": test_blackout_race();
      "port_retry": test_port_retry();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
