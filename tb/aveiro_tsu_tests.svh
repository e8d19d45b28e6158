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
    relocation_spare_order();
  endtask

  task automatic make_hot(int sb, int reads);
    int tag;
    for (int i = 0; i < reads; i++) begin
      access(line_address(sb, 30 + i, 0), 0, tag);
      wait_read_done(tag, 20000);
    end
  endtask

  // Two superblocks queue for a spare while a third copies, which then frees its entry, and a fourth queues after
  // that. Spares pushed one at a time go to the queued superblocks in the order they were queued.
  task automatic relocation_spare_order();
    int copying = 2500;
    int queued [3] = '{2600, 2700, 2800};
    int started;
    watchdog_ns = $realtime + 100000.0;
    flash_latency_min[FLASH_COPY] = 1;
    flash_latency_max[FLASH_COPY] = 1;
    completion_min = 0;
    completion_max = 1;
    reg_write_word(REG_PROMOTE, 32'h0);
    push_spares(1);
    reg_write_word(REG_DISTURB, 32'd4);
    make_hot(copying, 4);
    wait_relocation_state(copying, RELOC_COPYING, 20000);
    for (int i = 0; i < 2; i++) begin
      make_hot(queued[i], 4);
      expected_queued_relocations++;
    end

    // the copying entry frees
    wait_relocation_state(copying, RELOC_COMMITTED, 60000);
    wait_cycles(40);
    firmware_acknowledge();
    while (reloc_entry_of(copying) >= 0)
      wait_cycles(10);
    firmware_pop_retired();
    make_hot(queued[2], 4);
    expected_queued_relocations++;
    reg_write_word(REG_DISTURB, 32'h0);
    wait_cycles(20);
    expect_status_field("relocation entries with three queued", 8, 5, 3);

    // one spare at a time
    foreach (queued[i]) begin
      started = relocations_started;
      push_spares(1);
      for (int waited = 0; relocations_started == started; waited++) begin
        wait_cycles(10);
        if (waited > 200)
          fail($sformatf("relocation: no queued relocation took spare %0d", spare_queue[0]));
      end
      for (int j = i + 1; j < 3; j++)
        if (reloc_entry_of(queued[j]) >= 0)
          fail($sformatf("relocation: spare %0d went to superblock %0d, queued after superblock %0d",
                         reloc_new[reloc_entry_of(queued[j])], queued[j], queued[i]));
      if (reloc_entry_of(queued[i]) < 0)
        fail($sformatf("relocation: superblock %0d got no spare", queued[i]));
    end

    // a core reset ends the three copies
    core_reset(16);
    boot_after_reset(0, 0, 0);
    flash_latency_min[FLASH_COPY] = 2;
    flash_latency_max[FLASH_COPY] = 6;
    read_back_superblock(copying);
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
    hazard_entry_frees();
  endtask

  // The ERASE of a relocation entry is held in the flash model, and its completion is injected at a chosen edge.
  function automatic void complete_erase(int entry);
    foreach (flash_queue[i])
      if (flash_queue[i].command[63:61] == FLASH_ERASE && flash_queue[i].command[55:48] == 8'(8'h40 | entry)) begin
        flash_epoch[int'(flash_queue[i].command[33:21])]++;
        flash_queue.delete(i);
        break;
      end
    inject_queue.push_back('{completion(8'h40 | entry, 0, 14'h0), 1'b0});
  endfunction

  task automatic next_core_edge();
    @(posedge core_clk);
    #(DRIVE / 2);
  endtask

  function automatic int accepted_tag(logic [30:0] addr, int opcode, longint after);
    for (int t = 0; t < 16384; t++)
      if (request_addr[t] == addr && request_opcode[t] == 3'(opcode) && request_accept[t] >= after)
        return t;
    return -1;
  endfunction

  task automatic wait_requests_done(longint after, int limit);
    bit busy;
    int waited = 0;
    do begin
      busy = 1'b0;
      for (int t = 0; t < 16384; t++)
        if (request_live[t] && request_accept[t] >= after)
          busy = 1'b1;
      wait_cycles(10);
      waited += 10;
      if (waited > limit)
        fail("hazard: requests around an entry free not answered");
    end while (busy);
  endtask

  // Relocations of several superblocks commit with the disturb threshold at 2. For each, after the acknowledgement
  // one read counts 1, and a read that counts 2 is accepted at an offset from the edge that transfers the ERASE
  // completion, with writes of the superblock right behind it. Spares are pushed, so a read that takes a new entry
  // starts a relocation. The routing checks judge every command of the superblock.
  task automatic hazard_entry_frees();
    localparam int SWEEP_LOW = -2;
    localparam int SWEEP_HIGH = 5;
    localparam int MEMBERS = SWEEP_HIGH - SWEEP_LOW + 1;
    int members [$];
    int achieved;
    string offsets = "";
    watchdog_ns = $realtime + 100000.0;
    core_reset(16);
    boot_after_reset(MEMBERS, 0, 0);
    flash_latency_min[FLASH_COPY] = 0;
    flash_latency_max[FLASH_COPY] = 0;
    flash_latency_min[FLASH_ERASE] = 1000000;
    flash_latency_max[FLASH_ERASE] = 1000000;
    completion_min = 0;
    completion_max = 0;

    // every member copies, then commits
    reg_write_word(REG_DISTURB, 32'd2);
    for (int i = 0; i < MEMBERS; i++) begin
      members.push_back(2300 + 37 * i);
      make_hot(members[i], 2);
    end
    for (int waited = 0; commit_queue.size() < MEMBERS; waited++) begin
      wait_cycles(100);
      if (waited > 1000)
        fail("hazard: relocations before the entry frees did not commit");
    end
    push_spares(MEMBERS);
    wait_cycles(40);

    for (int offset = SWEEP_LOW; offset <= SWEEP_HIGH; offset++) begin
      entry_frees_under_read(offset, achieved);
      offsets = {offsets, $sformatf(" %0d", achieved)};
    end
    $display("note: reads counting to the disturb threshold accepted at these edges from the ERASE completion:%s",
             offsets);

    // a core reset ends the relocations that the reads started
    reg_write_word(REG_DISTURB, 32'h0);
    core_reset(16);
    boot_after_reset(0, 0, 0);
    flash_latency_min[FLASH_COPY] = 2;
    flash_latency_max[FLASH_COPY] = 6;
    flash_latency_min[FLASH_ERASE] = 10;
    flash_latency_max[FLASH_ERASE] = 30;
    completion_max = 4;
    foreach (members[i])
      read_back_superblock(members[i]);
    final_checks();
  endtask

  // returns the edge of the read's acceptance counted from the completion transfer
  task automatic entry_frees_under_read(int offset, output int achieved);
    int entry = commit_queue[0];
    int sb = reloc_sb[entry];
    logic [30:0] crossing = line_address(sb, random_range(0, 2047), 200);
    longint start = cycle;
    int tag;
    firmware_acknowledge();
    for (int waited = 0; reloc_state[entry] != RELOC_ERASING; waited++) begin
      wait_cycles(1);
      if (waited > 2000)
        fail($sformatf("hazard: no ERASE for the relocation of superblock %0d", sb));
    end
    access(line_address(sb, random_range(0, 2047), 100), 0, tag);
    wait_read_done(tag, 2000);
    wait_cycles(4);

    next_core_edge();
    if (offset >= 0) begin
      complete_erase(entry);
      repeat (offset)
        next_core_edge();
    end
    send(crossing, 0);
    for (int i = 0; i < 6; i++)
      send(line_address(sb, random_range(16, 2047), random_range(0, 255)), 1);
    if (offset < 0) begin
      repeat (-offset)
        next_core_edge();
      complete_erase(entry);
    end
    wait_cycles(12);
    for (int i = 0; i < 6; i++)
      send(line_address(sb, random_range(16, 2047), random_range(0, 255)), i == 3 ? 0 : 1);
    wait_sent();
    wait_requests_done(start, 3000);
    firmware_pop_retired();
    tag = accepted_tag(crossing, 0, start);
    achieved = int'(request_accept[tag] - last_erase_completion_cycle);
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
    wait_quiet(20000);
    fill_behind_waiting_fill();
    final_checks();
  endtask

  task automatic wait_fill_completion(logic [22:0] page, longint after);
    int waited = 0;
    while (!(last_fill_completion_page == page && last_fill_completion_cycle > after)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        fail($sformatf("fill race: FILL_READ of sb %0d page %0d did not complete", page[22:11], page[10:0]));
    end
  endtask

  // A page installs while dram_cmd_ready is low, so its FILL waits in the DRAM FIFO, and a second page fills behind
  // it. Each FILL must write its own page, so the first page's hit returns the first page's line.
  task automatic fill_behind_waiting_fill();
    logic [30:0] first = line_address(100, 5, 1);
    logic [30:0] second = line_address(200, 7, 1);
    int tag, first_tag, second_tag;
    longint start;
    flash_latency_min[FLASH_READ] = 4;
    flash_latency_max[FLASH_READ] = 4;
    flash_latency_min[FLASH_FILL_READ] = 4;
    flash_latency_max[FLASH_FILL_READ] = 4;
    completion_min = 0;
    completion_max = 0;
    reg_write_word(REG_PROMOTE, 32'd1);
    dram_ready_force = 0;

    // first page installed, its FILL held in the FIFO
    start = cycle;
    access(first, 0, tag);
    wait_fill_completion(first[30:8], start);
    wait_cycles(200);

    // second page fills while the first FILL still waits
    start = cycle;
    access(second, 0, tag);
    wait_fill_completion(second[30:8], start);
    wait_cycles(40);
    dram_ready_force = -1;
    wait_quiet(20000);

    // both pages hit, and the DRAM model checks the data of each
    send({first[30:8], 8'd2}, 0);
    send({second[30:8], 8'd2}, 0);
    wait_sent();
    first_tag = last_accept_tag - 1;
    second_tag = last_accept_tag;
    wait_quiet(20000);
    if (request_dram[first_tag] == 0 || request_dram[second_tag] == 0)
      fail($sformatf("fill race: reads of pages filled behind a waiting FILL got %s and %s",
                     request_dram[first_tag] != 0 ? "a DRAM READ" : "no DRAM READ",
                     request_dram[second_tag] != 0 ? "a DRAM READ" : "no DRAM READ"));
    reg_write_word(REG_PROMOTE, 32'h0);
    flash_latency_min[FLASH_READ] = 10;
    flash_latency_max[FLASH_READ] = 60;
    flash_latency_min[FLASH_FILL_READ] = 64;
    flash_latency_max[FLASH_FILL_READ] = 64;
    completion_min = 1;
    completion_max = 1;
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

  // A threshold write whose reg_ack has not risen when the port decides on a core reset must be performed after the
  // release, and one acknowledged before that edge is cleared by the reset. The reset is swept across the whole access.
  real reg_ack_rise_time = -1.0;

  always @(posedge reg_ack)
    if (reg_ack_rise_time < 0.0)
      reg_ack_rise_time = $realtime;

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
      reg_ack_rise_time = -1.0;
      fork
        reg_access(1'b1, REG_DISTURB, written, value, done);
        begin
          wait (reg_req === 1'b1);
          wait_cycles(delay);
          @(posedge core_clk);
          #(0.3);
          assert_core_reset();
          repeat (16) @(posedge core_clk);
          #(DRIVE);
          release_core_reset();
        end
      join
      acknowledged = ack_before_core_reset(reg_ack_rise_time);
      if (!done)
        fail($sformatf("register write across a core reset %0d cycles into it was not acknowledged", delay));
      reg_read_word(REG_DISTURB, value);
      if (value != (acknowledged ? 32'd0 : written)) begin
        $display("note: core reset %0d core cycles after reg_req, reg_ack %s before the port decided: DISTURB_THRESHOLD reads %0d",
                 delay, acknowledged ? "risen" : "not risen", value);
        misses++;
      end
      firmware_boot(0, 0, 0);
    end
    if (misses > 0)
      fail($sformatf("%0d register writes across a core reset were acknowledged but not performed", misses));
  endtask

  // ALL RESETS, FROM A RANDOM START
  // With nothing retired or committed, both registers read 0 whatever their storage held before, and the pop
  // removes nothing.
  task automatic expect_superblock_fifos_empty(string when);
    logic [31:0] value;
    for (int i = 0; i < 2; i++) begin
      reg_read_word(REG_RETIRED_POP, value);
      if (value != 32'h0)
        fail($sformatf("RETIRED_POP reads %08h %s with nothing retired, expected 0", value, when));
    end
    reg_read_word(REG_RELOC_COMMIT, value);
    if (value != 32'h0)
      fail($sformatf("RELOC_COMMIT reads %08h %s with nothing committed, expected 0", value, when));
  endtask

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
    expect_superblock_fifos_empty("after power-on");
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
      if (j == 0)
        expect_superblock_fifos_empty("after a core reset");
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
  task automatic expect_dropped(string cause);
    expect_status_field($sformatf("cpl_dropped after %s", cause), 4, 1, 1);
    reg_write_word(REG_STATUS, 32'h10);
    expect_status_field($sformatf("cpl_dropped after its W1C, set by %s", cause), 4, 1, 0);
  endtask

  function automatic void withdraw_read(int id);
    for (int i = 0; i < flash_queue.size(); i++)
      if (flash_queue[i].command[63:61] == FLASH_READ && flash_queue[i].command[55:48] == 8'(id)) begin
        flash_queue.delete(i);
        break;
      end
  endfunction

  task automatic wait_injected();
    while (inject_queue.size() > 0 || completion_have)
      @(posedge core_clk);
    wait_cycles(8);
  endtask

  // An error completion and a drop on consecutive edges set flash_error and, one cycle later, cpl_dropped, and one
  // W1C of both bits clears them at a single edge. The pair moves one core cycle later at each step, so the step that
  // clears flash_error and keeps cpl_dropped is the one where the drop's set meets the clear. At each step a STATUS
  // read also meets the drop alone at the same offset. A read samples STATUS at the edge where a write clears it, so
  // a drop that the W1C cleared must show in the read.
  task automatic cpl_dropped_sweep(int first_step, int steps);
    int sb = 1505;
    int phys = map_phys[sb];
    int ids [$];
    int tags [$];
    int meet_step = -1;
    int step = first_step;
    logic [1:0] cleared = 2'b00;         // flash_error and cpl_dropped after the W1C
    logic [31:0] status, unused;
    bit read_dropped;
    bit done;

    // one READ held in flash for each step
    for (int k = 0; k < steps; k++) begin
      slow_latency[page_key(phys, 100 + k)] = 100000;
      send(line_address(sb, 100 + k, 0), 0);
    end
    wait_sent();
    wait_cycles(20);
    for (int k = 0; k < steps; k++)
      for (int id = 0; id < TRACKER_ENTRIES; id++)
        if (id_outstanding[id] && id_command[id][33:21] == 13'(phys) && id_command[id][20:10] == 11'(100 + k)) begin
          ids.push_back(id);
          tags.push_back(int'(id_command[id][47:34]));
        end
    if (ids.size() != steps)
      fail($sformatf("cpl_dropped sweep: %0d of %0d READs outstanding", ids.size(), steps));
    reg_write_word(REG_STATUS, 32'h14);

    for (int k = 0; k < steps && cleared != 2'b11; k++) begin
      step = first_step + k;

      // W1C of both bits against the pair
      fork
        reg_access(1'b1, REG_STATUS, 32'h14, unused, done);
        begin
          wait (reg_req === 1'b1);
          repeat (step + 1) @(posedge core_clk);
          withdraw_read(ids[k]);
          inject_queue.push_back('{completion(ids[k], 5, 14'(tags[k])), 1'b0});
          inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
        end
      join
      wait_injected();
      reg_read_word(REG_STATUS, status);
      cleared = {status[2], status[4]};
      reg_write_word(REG_STATUS, 32'h14);

      // read against the drop alone, transferred at the same edge
      fork
        reg_read_word(REG_STATUS, status);
        begin
          wait (reg_req === 1'b1);
          repeat (step + 2) @(posedge core_clk);
          inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
        end
      join
      read_dropped = status[4];
      wait_injected();
      reg_write_word(REG_STATUS, 32'h10);

      if (k == 0 && cleared != 2'b00)
        fail($sformatf("cpl_dropped sweep: the first step leaves STATUS bits 2 and 4 at %b, so it starts too late",
                       cleared));
      if (cleared == 2'b10)
        fail($sformatf("STATUS W1C at step %0d kept flash_error and cleared cpl_dropped, which was set a cycle later",
                       step));
      if (cleared[0] == 1'b0 && !read_dropped)
        fail($sformatf("STATUS at step %0d: a drop was neither shown by a read nor left set by a W1C", step));
      if (cleared == 2'b01) begin
        if (meet_step >= 0)
          fail($sformatf("STATUS W1C cleared flash_error and kept cpl_dropped at steps %0d and %0d", meet_step, step));
        meet_step = step;
      end
    end
    if (cleared != 2'b11)
      fail($sformatf("cpl_dropped sweep: no W1C came before both sets within %0d steps", steps));
    if (meet_step < 0)
      fail("STATUS.cpl_dropped: no step kept the bit, so a drop set in the cycle of its W1C was lost");
    $display("note: cpl_dropped set and cleared in one core_clk cycle, drop transferred %0d edges after reg_req",
             meet_step + 3);
    for (int k = 0; k < steps; k++)
      release_slow(phys, 100 + k);
    wait_quiet(20000);
  endtask

  // A fill's FILL_READ waits behind a READ held in the flash output register, and completions arrive on every fill
  // ID. None of them has a command outstanding, so all are dropped and the fill installs later as usual. The DRAM
  // port is held too, so that a wrong install shows first in the counters.
  task automatic cpl_fill_read_waiting(int sb);
    logic [31:0] unknown_before;
    int tag;
    read_statistic(STAT_UNKNOWN_CPL, unknown_before);
    reg_write_word(REG_PROMOTE, 32'd1);
    flash_ready_force = 0;
    dram_ready_force = 0;
    access(line_address(sb, 100, 0), 0, tag);
    wait_cycles(30);
    expect_status_field("fill entries with the flash port stalled", 16, 4, 1);
    for (int index = 0; index < FILL_ENTRIES; index++)
      inject_queue.push_back('{completion(8'h80 | index, 0, 14'h0), 1'b1});
    wait_injected();
    expect_statistic(STAT_UNKNOWN_CPL, longint'(unknown_before) + FILL_ENTRIES);
    expect_dropped("completions of a FILL_READ that has not left");
    flash_ready_force = -1;
    dram_ready_force = -1;
    wait_quiet(20000);
    reg_write_word(REG_PROMOTE, 32'h0);
    access(line_address(sb, 100, 9), 0, tag);
    wait_read_done(tag, 2000);
    if (request_dram[tag] == 0)
      fail($sformatf("completions: page %0d of sb %0d not installed after its FILL_READ was sent", 100, sb));
  endtask

  // Four READs wait, the first in the flash output register and three inside the block. Completions on every
  // tracker ID with each of their tags are all dropped, and the READs complete once the port is free.
  // Two FILL_READs wait behind a held flash port when a mem blackout starts. The first leaves in the blackout,
  // and completions on every other fill ID must still be dropped, the waiting one's included. With busy above 0,
  // that many fills have sent their FILL_READs first and stay outstanding, so the pair takes the fill entries
  // busy and busy + 1; completions are then sent only on the fill IDs that have no FILL_READ out.
  task automatic cpl_fill_read_blackout(int sb, int busy);
    logic [31:0] unknown_before;
    int tag;
    int reads_before;
    int sent_fill;
    int fill_latency_min;
    int fill_latency_max;
    bit out_before [FILL_ENTRIES];
    int dropped;
    fill_latency_min = flash_latency_min[FLASH_FILL_READ];
    fill_latency_max = flash_latency_max[FLASH_FILL_READ];
    flash_latency_min[FLASH_FILL_READ] = busy > 0 ? 1500 : 600;
    flash_latency_max[FLASH_FILL_READ] = busy > 0 ? 1500 : 600;
    reg_write_word(REG_PROMOTE, 32'd1);

    // the busy fills send their FILL_READs and wait for completions
    if (busy > 0) begin
      int out_first;
      out_first = 0;
      foreach (flash_queue[i])
        if (flash_queue[i].command[63:61] == FLASH_FILL_READ)
          out_first++;
      for (int i = 0; i < busy; i++)
        send(line_address(sb, 310 + i, 0), 0);
      for (int waited = 0; ; waited++) begin
        int fill_reads;
        next_core_edge();
        fill_reads = 0;
        foreach (flash_queue[i])
          if (flash_queue[i].command[63:61] == FLASH_FILL_READ)
            fill_reads++;
        if (fill_reads >= out_first + busy)
          break;
        if (waited > 400)
          fail($sformatf("completions: the FILL_READs of %0d busy fills did not leave", busy));
      end
    end
    foreach (out_before[i])
      out_before[i] = 0;
    foreach (flash_queue[i])
      if (flash_queue[i].command[63:61] == FLASH_FILL_READ)
        out_before[int'(flash_queue[i].command[50:48])] = 1;
    reads_before = 0;
    foreach (flash_queue[i])
      if (flash_queue[i].command[63:61] == FLASH_READ)
        reads_before++;

    // both READs leave, then the port is held before either FILL_READ
    send(line_address(sb, 300, 0), 0);
    send(line_address(sb, 301, 0), 0);
    for (int waited = 0; ; waited++) begin
      int reads;
      next_core_edge();
      reads = 0;
      foreach (flash_queue[i])
        if (flash_queue[i].command[63:61] == FLASH_READ)
          reads++;
      if (reads >= reads_before + 2)
        break;
      if (waited > 200)
        fail("completions: two READs of a blackout fill pair did not leave");
    end
    flash_ready_force = 0;
    foreach (flash_queue[i])
      if (flash_queue[i].command[63:61] == FLASH_FILL_READ && !out_before[int'(flash_queue[i].command[50:48])])
        fail("completions: a FILL_READ left before the port was held");
    wait_cycles(40);
    expect_status_field("fill entries before the blackout", 16, 4, busy + 2);

    // one FILL_READ leaves at the start of the blackout, the other waits until the blackout has ended
    fork
      mem_reset(16);
    join_none
    while (mem_rst_n)
      next_core_edge();
    repeat (3)
      next_core_edge();
    flash_ready_force = 1;
    next_core_edge();
    flash_ready_force = 0;
    wait_cycles(4);
    sent_fill = -1;
    foreach (flash_queue[i])
      if (flash_queue[i].command[63:61] == FLASH_FILL_READ && !out_before[int'(flash_queue[i].command[50:48])]) begin
        if (sent_fill >= 0)
          fail("completions: both FILL_READs left at the start of the blackout");
        sent_fill = int'(flash_queue[i].command[50:48]);
      end
    if (sent_fill < 0)
      fail("completions: no FILL_READ left at the start of the blackout");
    if (busy > 0 && sent_fill != busy)
      fail($sformatf("completions: fill entry %0d left first, where entry %0d was allocated first", sent_fill, busy));
    read_statistic(STAT_UNKNOWN_CPL, unknown_before);
    dropped = 0;
    for (int index = 0; index < FILL_ENTRIES; index++)
      if (index != sent_fill && !out_before[index]) begin
        inject_queue.push_back('{completion(8'h80 | index, 0, 14'h0), 1'b1});
        dropped++;
      end
    wait_injected();
    expect_statistic(STAT_UNKNOWN_CPL, longint'(unknown_before) + dropped);
    expect_dropped("completions of a FILL_READ that waits in a blackout");
    while (!mem_rst_n)
      next_core_edge();
    wait_cycles(400);
    flash_ready_force = -1;
    flash_latency_min[FLASH_FILL_READ] = fill_latency_min;
    flash_latency_max[FLASH_FILL_READ] = fill_latency_max;
    wait_quiet(20000);
    reg_write_word(REG_PROMOTE, 32'h0);
  endtask

  task automatic cpl_reads_waiting(int sb);
    logic [31:0] unknown_before;
    int tags [4];
    read_statistic(STAT_UNKNOWN_CPL, unknown_before);
    flash_ready_force = 0;
    for (int i = 0; i < 4; i++)
      send(line_address(sb, 20 + i, 0), 0);
    wait_sent();
    for (int i = 0; i < 4; i++)
      tags[i] = last_accept_tag - 3 + i;
    wait_cycles(20);
    for (int id = 0; id < TRACKER_ENTRIES; id++)
      foreach (tags[i])
        inject_queue.push_back('{completion(id, 0, 14'(tags[i])), 1'b1});
    wait_injected();
    expect_statistic(STAT_UNKNOWN_CPL, longint'(unknown_before) + 4 * TRACKER_ENTRIES);
    expect_dropped("completions of READs that have not left");
    flash_ready_force = -1;
    wait_quiet(20000);
  endtask

  // A COPY completes while a host READ holds the flash output register, so the next COPY waits behind it. A
  // completion on the entry's ID is dropped, and the waiting COPY leaves as the only one in flight.
  task automatic cpl_copy_waiting(int sb);
    logic [31:0] unknown_before;
    int entry = reloc_entry_of(sb);
    int waited = 0;
    read_statistic(STAT_UNKNOWN_CPL, unknown_before);
    do begin
      @(posedge core_clk);
      #(DRIVE / 2);
      waited++;
      if (waited > 2000)
        fail($sformatf("completions: no COPY of superblock %0d seen", sb));
    end while (!(reloc_inflight[entry] && id_issue_cycle[8'h40 | entry] == cycle));
    flash_ready_force = 0;
    send(line_address(3000, 12, 0), 0);
    while (reloc_inflight[entry])
      @(posedge core_clk);
    wait_cycles(20);
    inject_queue.push_back('{completion(8'h40 | entry, 0, 14'(reloc_new[entry])), 1'b1});
    wait_injected();
    expect_statistic(STAT_UNKNOWN_CPL, longint'(unknown_before) + 1);
    expect_dropped("a completion of a COPY that has not left");
    flash_ready_force = -1;
    wait_cycles(200);
  endtask

  // A READ completes while the run bit is clear. The completion is taken, so a write of the page set running again
  // is not held.
  task automatic run_cleared_read(int sb);
    logic [31:0] before_run;
    logic [30:0] addr = line_address(sb, 66, 3);
    int read_tag, write_tag, id, waited;
    read_statistic(STAT_CPL_BEFORE_RUN, before_run);
    slow_latency[page_key(map_phys[sb], 66)] = 400;
    access(addr, 0, read_tag);
    wait_cycles(20);
    id = -1;
    for (int i = 0; i < TRACKER_ENTRIES; i++)
      if (id_outstanding[i] && id_command[i][47:34] == 14'(read_tag))
        id = i;
    if (id < 0)
      fail("completions: READ before the run bit is cleared not found");
    reg_write_word(REG_CONTROL, 32'h0);
    waited = 0;
    while (id_outstanding[id]) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000)
        fail("completions: READ did not complete while the run bit was clear");
    end
    wait_cycles(8);
    expect_statistic(STAT_CPL_BEFORE_RUN, longint'(before_run));
    reg_write_word(REG_CONTROL, 32'h1);
    release_slow(map_phys[sb], 66);
    access(addr, 1, write_tag);
    wait_cycles(40);
    if (request_live[write_tag])
      fail("completions: write held after its page's READ completed while the run bit was clear");
    if (request_command_cycle[write_tag] - 1 - request_accept[write_tag] != 4)
      fail($sformatf("completions: PROGRAM loaded %0d cycles after the write was accepted, expected 4",
                     request_command_cycle[write_tag] - 1 - request_accept[write_tag]));
  endtask

  // The run bit is cleared for 1,500 cycles while a relocation copies. Engine work carries on, so its COPYs and
  // their completions go on, also once the run bit is set again.
  task automatic run_cleared_copy(int sb);
    int entry = reloc_entry_of(sb);
    int pointer;
    reg_write_word(REG_CONTROL, 32'h0);
    pointer = reloc_ptr[entry];
    wait_cycles(1500);
    if (reloc_ptr[entry] < pointer + 50)
      fail($sformatf("completions: relocation of superblock %0d copied pages %0d to %0d in 1500 cycles with the run bit clear",
                     sb, pointer, reloc_ptr[entry]));
    reg_write_word(REG_CONTROL, 32'h1);
    pointer = reloc_ptr[entry];
    wait_cycles(1000);
    if (reloc_ptr[entry] < pointer + 50)
      fail($sformatf("completions: relocation of superblock %0d copied pages %0d to %0d in 1000 cycles after the run bit was set again",
                     sb, pointer, reloc_ptr[entry]));
  endtask

  task automatic test_completions();
    int tag, read_tag, write_tag, id, phys, sb;
    int unknown_ids [7] = '{8'h05, 8'h32, 8'h43, 8'h54, 8'h82, 8'h89, 8'hC0};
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
    expect_status_field("cpl_dropped after completions before run", 4, 1, 0);

    // unknown IDs with nothing in flight, each setting STATUS.cpl_dropped
    foreach (unknown_ids[i]) begin
      inject_queue.push_back('{completion(unknown_ids[i], 0, 14'h0), 1'b1});
      wait_cycles(8);
      expect_dropped($sformatf("unknown ID %02h", unknown_ids[i]));
    end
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
    wait_cycles(8);
    expect_dropped("a parity error");
    inject_queue.push_back('{completion(id, 0, 14'(read_tag) ^ 14'h100), 1'b1});
    wait_cycles(8);
    expect_dropped("a tag echo mismatch");
    inject_queue.push_back('{completion(id, 5, 14'(read_tag) ^ 14'h1), 1'b1});
    wait_cycles(60);
    expect_statistic(STAT_UNKNOWN_CPL, 10);
    expect_status_field("hold-queue entries", 24, 4, 1);
    if (!request_live[write_tag])
      fail("completions: a dropped completion released the held write");
    expect_dropped("a tag echo mismatch with an error status");
    release_slow(phys, 12);
    wait_quiet(20000);
    expect_status_field("cpl_dropped after a good completion", 4, 1, 0);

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
    expect_status_field("cpl_dropped after error completions", 4, 1, 0);

    // cpl_dropped through a W1C of flash_error and a register reset
    inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
    wait_cycles(8);
    reg_write_word(REG_STATUS, 32'h4);
    expect_status_field("flash_error", 2, 1, 0);
    expect_status_field("cpl_dropped after a W1C of flash_error", 4, 1, 1);
    reg_reset(4);
    expect_status_field("cpl_dropped after a register reset", 4, 1, 1);
    cpl_dropped_sweep(26, 8);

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

    // completions for commands that have not left the flash port
    cpl_fill_read_waiting(1550);
    cpl_fill_read_blackout(1570, 0);
    // the waiting FILL_READ on fill entry 6
    cpl_fill_read_blackout(1580, 5);
    cpl_reads_waiting(1560);

    // the run bit cleared with a READ outstanding
    run_cleared_read(1540);

    // one relocation copies through a cleared run bit and a stalled flash port
    watchdog_ns = $realtime + 60000.0;
    error_permille[FLASH_COPY] = 0;
    flash_latency_min[FLASH_COPY] = 2;
    flash_latency_max[FLASH_COPY] = 2;
    completion_min = 0;
    completion_max = 0;
    push_spares(1);
    trigger_relocation(1530, 4);
    wait_pointer(1530, 10, 2000);
    run_cleared_copy(1530);
    cpl_copy_waiting(1530);
    completion_max = 6;

    // core reset clears cpl_dropped, and ends the relocation
    inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
    wait_cycles(8);
    expect_status_field("cpl_dropped before a core reset", 4, 1, 1);
    core_reset(16);
    boot_after_reset(2, 0, 0);
    expect_status_field("cpl_dropped after a core reset", 4, 1, 0);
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
    flash_backpressure();
  endtask

  // FLASH PORT BACKPRESSURE
  // Continues a running block. One relocation is started, then the flash controller holds flash_cmd_ready low for
  // stretches of 8 to 70 cycles with one to four transfers between them, while reads, writes, fills and the
  // relocation's COPYs all want the flash port, so the output queue (seven commands with the port register) runs
  // full with the relocation and fill engines waiting for a slot. A command lost or doubled in the queue shows as a
  // read or write without its command, an ID reused while outstanding, or a request that produced no command.
  task automatic flash_backpressure();
    int stretches = 0;
    longint relocations_before = relocations_started;
    longint fills_before = fill_reads_issued;
    int saved_ready_pct = flash_ready_pct;
    watchdog_ns = $realtime + 150000.0;
    push_spares(2);
    trigger_relocation(disturb_sb, 4);
    reg_write_word(REG_PROMOTE, 32'd2);
    service_enable = 1'b1;
    generator = GEN_RANDOM;
    while (stretches < 400) begin
      flash_ready_force = 0;
      wait_cycles(random_range(8, 70));
      flash_ready_force = 1;
      wait_cycles(random_range(1, 4));
      stretches++;
    end
    flash_ready_force = -1;
    flash_ready_pct = 100;
    stop_traffic();
    wait_relocations_done(150000);
    stop_service();
    final_checks();
    flash_ready_pct = saved_ready_pct;
    $display("note: flash backpressure: %0d stretches of flash_cmd_ready low, %0d relocations started, %0d FILL_READs",
             stretches, relocations_started - relocations_before, fill_reads_issued - fills_before);
    if (relocations_started == relocations_before || fill_reads_issued == fills_before)
      fail($sformatf("flash backpressure: %0d relocations and %0d FILL_READs, both engines must run",
                     relocations_started - relocations_before, fill_reads_issued - fills_before));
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
      "held_ack": test_held_ack();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  endtask
