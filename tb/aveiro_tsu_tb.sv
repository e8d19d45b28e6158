`timescale 1ns/1ps

module aveiro_tsu_tb;
  import tsu_tb_pkg::*;

  // CLOCKS, RESETS AND PORTS
  logic        core_clk = 1'b0;
  logic        mem_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        mem_rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic [30:0] host_req_addr = '0;
  logic [13:0] host_req_tag = '0;
  logic [2:0]  host_req_opcode = '0;
  logic        flash_cmd_valid;
  logic        flash_cmd_ready = 1'b0;
  logic [63:0] flash_cmd_data;
  logic        flash_cpl_valid = 1'b0;
  logic        flash_cpl_ready;
  logic [31:0] flash_cpl_data = '0;
  logic        dram_cmd_valid;
  logic        dram_cmd_ready = 1'b0;
  logic [45:0] dram_cmd_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_capture_mem = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  aveiro_tsu dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .mem_clk(mem_clk), .mem_rst_n(mem_rst_n),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .scan_clk(scan_clk),
    .host_req_valid(host_req_valid), .host_req_ready(host_req_ready), .host_req_addr(host_req_addr),
    .host_req_tag(host_req_tag), .host_req_opcode(host_req_opcode),
    .flash_cmd_valid(flash_cmd_valid), .flash_cmd_ready(flash_cmd_ready), .flash_cmd_data(flash_cmd_data),
    .flash_cpl_valid(flash_cpl_valid), .flash_cpl_ready(flash_cpl_ready), .flash_cpl_data(flash_cpl_data),
    .dram_cmd_valid(dram_cmd_valid), .dram_cmd_ready(dram_cmd_ready), .dram_cmd_data(dram_cmd_data),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_mode(scan_mode), .scan_en(scan_en), .scan_capture_mem(scan_capture_mem),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  // RUN CONTROL
  real       core_period = 1.25;
  localparam real DRIVE = 0.1;          // inputs change this long after the edge of their clock
  localparam real REG_DRIVE = 2.0;
  localparam real REG_PERIOD = 20.0;
  string     test_name = "workload";
  int        seed = 1;
  bit        failed = 1'b0;
  longint    cycle = 0;
  longint    mem_cycle = 0;
  real       watchdog_ns = 200000.0;
  bit        trace = 1'b0;
  bit        no_fills = 1'b0;              // stimulus option: promotion threshold kept at 0

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s [test %s, %0.3f ns, core cycle %0d]", reason, test_name, $realtime, cycle);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic int random_range(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.31;
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  localparam real MEM_PERIOD = 1.0;

  initial begin
    #0.137;
    forever begin
      mem_clk = 1'b1;
      #(MEM_PERIOD / 2.0);
      mem_clk = 1'b0;
      #(MEM_PERIOD / 2.0);
    end
  end

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2.0);
    end
  end

  bit scan_clock_free = 1'b1;           // the test-mode run stops scan_clk low and drives it itself
  int scan_rises = 0;

  initial begin
    #1.7;
    forever begin
      if (scan_clock_free) begin
        scan_clk = 1'b1;
        #5.0;
        scan_clk = 1'b0;
        #5.0;
      end else begin
        #5.0;
      end
    end
  end

  // WATCHDOG
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail($sformatf("watchdog at %0.0f ns", watchdog_ns));
  end

  // MODEL SETTINGS
  int flash_latency_min [6];
  int flash_latency_max [6];
  int error_permille [6];
  int completion_min = 0;
  int completion_max = 4;
  int completion_rate = 100;
  int flash_ready_pct = 100;
  int dram_ready_pct = 100;
  int flash_ready_force = -1;           // 0 or 1 holds flash_cmd_ready, -1 draws it from flash_ready_pct
  int dram_ready_force = -1;
  int slow_latency [logic [23:0]];      // READ of a physical page, fixed latency
  int slow_fill_latency [logic [23:0]]; // FILL_READ of a physical page
  int slow_copy_latency = 0;
  bit force_error [6];                  // next command of this opcode fails

  // HOST REQUESTS
  localparam int GEN_NONE = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int GEN_WRITES = 3;
  localparam int GEN_HOT = 4;

  host_request_t host_queue [$];
  host_request_t host_current;
  bit            host_have = 1'b0;
  int            generator = GEN_NONE;
  int            host_rate = 100;
  logic [13:0]   next_tag = '0;
  longint        write_serial = 0;
  longint        last_accept_cycle = 0;
  int            last_accept_tag = 0;

  bit          request_live [16384];
  logic [30:0] request_addr [16384];
  logic [2:0]  request_opcode [16384];
  logic [63:0] request_value [16384];
  longint      request_accept [16384];
  byte         request_flash [16384];
  byte         request_dram [16384];
  bit          request_unknown [16384];
  bit          request_hazard [16384];
  bit          request_may_hold [16384];  // a write, or a request that may have been held
  bit          request_may_drop [16384];
  bit          request_no_dram [16384];
  bit          request_expect_dram_write [16384];
  bit          request_way_taken [16384];        // a later fill of the set may have taken the installed way
  int          request_block_id [16384];
  longint      request_block_issue [16384];
  real         request_accept_time [16384];
  longint      request_command_cycle [16384];

  logic [63:0] line_value [logic [30:0]];
  bit          line_unknown [logic [30:0]];
  int          page_busy [logic [22:0]];
  longint      page_release_cycle [logic [22:0]];
  int          page_may_hold [logic [22:0]];        // live requests that a read to the page can be held behind
  longint      page_may_hold_release [logic [22:0]];
  longint      page_read_cycle [logic [22:0]];

  // FLASH MODEL
  typedef struct packed {
    logic [63:0] command;
    logic [63:0] value;
    logic [63:0] due;
    logic        stale;
  } flash_entry_t;

  typedef struct packed {
    logic [31:0] data;
    logic [63:0] due;
  } completion_entry_t;

  typedef struct packed {
    logic [31:0] data;
    logic        bad;
  } injected_t;

  flash_entry_t      flash_queue [$];
  completion_entry_t completion_queue [$];
  injected_t         inject_queue [$];
  bit                completion_have = 1'b0;
  bit                completion_bad = 1'b0;
  logic [31:0]       completion_current = '0;
  bit                flash_waiting = 1'b0;
  logic [63:0]       flash_held = '0;
  longint            flash_visible = 0;
  longint            last_flash_stall = -100;

  bit          id_outstanding [256];
  bit          id_stale [256];
  logic [63:0] id_command [256];
  longint      id_issue_cycle [256];
  longint      id_completion_cycle [256];

  logic [63:0] flash_data [logic [31:0]];
  int          flash_data_epoch [logic [31:0]];
  logic [255:0] page_written [logic [23:0]];  // lines of a physical page held in flash_data
  int          page_base [logic [23:0]];       // what a COPY left in the other lines, as phys_initial
  int          page_base_epoch [logic [23:0]];
  int          flash_epoch [8192];
  int          phys_initial [8192];     // logical superblock whose initial data the physical one holds, -1 when erased
  bit          erase_outstanding [8192];

  // DRAM MODEL
  logic [63:0] dram_data [logic [18:0]];
  logic [22:0] slot_page [int];
  bit          dram_waiting = 1'b0;
  logic [45:0] dram_held = '0;
  real         dram_visible_time = 0.0;
  int          dram_idle_edges = 0;     // mem_clk edges in a row with dram_cmd_valid low
  int          dram_visible_idle = 0;   // the same count when the current command appeared
  int          dram_sequence = 0;

  // FILLS
  int          fill_state [8];          // 0 free, 1 FILL_READ out, 2 read done, waiting for FILL
  logic [22:0] fill_page [8];
  bit          fill_mem_cancel [8];
  bit          fill_previous_valid [8];   // installed, its FILL may still be in the FIFO
  logic [22:0] fill_previous_page [8];
  int          fill_write_tag [8];
  logic [63:0] fill_buffer [8][256];
  int          fill_active [logic [22:0]];
  longint      last_fill_completion_cycle = 0;
  logic [22:0] last_fill_completion_page = '0;

  // RELOCATIONS
  localparam int RELOC_FREE = 0;
  localparam int RELOC_COPYING = 1;
  localparam int RELOC_COMMITTED = 2;
  localparam int RELOC_ACKING = 3;
  localparam int RELOC_RETIRING = 4;
  localparam int RELOC_ERASING = 5;

  int     reloc_state [16];
  int     reloc_sb [16];
  int     reloc_old [16];
  int     reloc_new [16];
  int     reloc_ptr [16];
  bit     reloc_inflight [16];
  int     reloc_copy_page [16];
  longint reloc_ack_cycle [16];
  int     commit_queue [$];
  int     retired_expect [$];           // {error, superblock}
  int     spare_queue [$];
  int     map_phys [4096];
  int     phys_owner [8192];
  int     read_count [4096];
  int     relocations_started = 0;
  int     relocations_retired = 0;
  longint last_erase_completion_cycle = 0;

  // FIRMWARE
  int          firmware_map [int];
  int          spare_serial = 0;
  int          run_state = 0;           // 0 clear, 1 write in flight, 2 set
  bit          run_seen = 1'b0;         // run set since the last core reset
  longint      run_write_cycle = 0;
  bit          service_enable = 1'b0;
  bit          service_busy = 1'b0;
  bit          reg_busy = 1'b0;
  int          expected_queued_relocations = 0;
  bit          disturb_armed = 1'b0;    // a non-zero threshold was written since the last core reset
  bit          promote_armed = 1'b0;
  int          promote_value = 0;       // last PROMOTE_THRESHOLD written
  longint      promote_write_cycle = 0;
  longint      commit_cycle [16];

  // STATISTICS AND FIGURES
  longint stat_expect [STAT_COUNT];
  longint fill_reads_issued = 0;
  longint definite_holds = 0;
  bit     mem_reset_since_core = 1'b0;
  bit     cpl_dropped_expect = 1'b0;     // STATUS.cpl_dropped
  bit     cpl_dropped_free = 1'b0;       // a drop met a W1C of the bit, so either value is right
  longint last_drop_cycle = -1000000;
  longint cpl_clear_cycle = 0;
  longint latency_max = 0;
  longint latency_count = 0;
  longint dram_latency_cycles = 0;
  longint dram_latency_count = 0;
  longint possible_holds = 0;           // requests accepted with a hazard that may hold them
  longint fills_unseen = 0;             // writes that may cancel a fill before its FILL_READ leaves
  longint dram_reads_seen = 0;
  longint ready_low_cycles = 0;         // cycles with host_req_ready low while running
  bit     test_session = 1'b0;          // scan_mode session: the port monitors and drivers stand still
  int     accept_ring [16];             // tag accepted in each of the last 16 core cycles, -1 for none

  // RESET STATE
  longint mem_assert_cycle = -1000000;
  longint mem_release_cycle = -1000000;
  longint mem_drop_until = -1000000;
  bit     core_release_pending = 1'b0;
  bit     mem_release_pending = 1'b0;
  bit     reg_release_pending = 1'b0;
  bit     previous_core_rst_n = 1'b0;
  bit     previous_mem_ok = 1'b0;
  real    core_assert_time = -1.0;
  real    core_assert_edge = -1.0;      // last reg_clk edge at or before the assertion of core_rst_n
  real    core_release_edge = -1.0;     // the same for its release

  // FLASH STORAGE
  function automatic logic [31:0] line_key(int phys, int page, int line);
    return {13'(phys), 11'(page), 8'(line)};
  endfunction

  // initial data of a logical superblock, or ERASED (-1) or GARBAGE (-2), in the lines of a page not written since
  function automatic int base_of(int phys, int page);
    logic [23:0] key = page_key(phys, page);
    if (page_base.exists(key) && page_base_epoch[key] == flash_epoch[phys])
      return page_base[key];
    if (flash_epoch[phys] != 0 || phys_initial[phys] < 0)
      return -1;
    return phys_initial[phys];
  endfunction

  function automatic logic [63:0] flash_read_line(int phys, int page, int line);
    logic [31:0] key = line_key(phys, page, line);
    int base;
    if (flash_data.exists(key) && flash_data_epoch[key] == flash_epoch[phys])
      return flash_data[key];
    base = base_of(phys, page);
    if (base == -2)
      return GARBAGE;
    if (base < 0)
      return ERASED;
    return initial_value(base, page, line);
  endfunction

  function automatic void flash_write_line(int phys, int page, int line, logic [63:0] value);
    logic [31:0] key = line_key(phys, page, line);
    logic [23:0] page_index = page_key(phys, page);
    flash_data[key] = value;
    flash_data_epoch[key] = flash_epoch[phys];
    if (!page_written.exists(page_index))
      page_written[page_index] = '0;
    page_written[page_index][line] = 1'b1;
  endfunction

  // A COPY replaces the whole destination page. Only the written lines are moved, and the rest follow the source's
  // base, so a relocation does not store 2,048 pages of initial data.
  function automatic void flash_copy_page(int source, int destination, int page, bit failed_copy);
    logic [23:0] from = page_key(source, page);
    logic [23:0] to = page_key(destination, page);
    if (page_written.exists(to)) begin
      for (int l = 0; l < 256; l++)
        if (page_written[to][l])
          flash_data.delete(line_key(destination, page, l));
      page_written.delete(to);
    end
    page_base[to] = failed_copy ? -2 : base_of(source, page);
    page_base_epoch[to] = flash_epoch[destination];
    if (!failed_copy && page_written.exists(from))
      for (int l = 0; l < 256; l++) begin
        logic [31:0] key = line_key(source, page, l);
        if (page_written[from][l] && flash_data.exists(key) && flash_data_epoch[key] == flash_epoch[source])
          flash_write_line(destination, page, l, flash_data[key]);
      end
  endfunction

  function automatic logic [63:0] expected_line(logic [30:0] addr);
    if (line_value.exists(addr))
      return line_value[addr];
    return initial_value(addr[30:19], addr[18:8], addr[7:0]);
  endfunction

  function automatic string address_text(logic [30:0] addr);
    return $sformatf("sb %0d page %0d line %0d", addr[30:19], addr[18:8], addr[7:0]);
  endfunction

  // BENCH STATE
  task automatic clear_bench_state();
    for (int i = 0; i < 16384; i++) begin
      request_live[i] = 1'b0;
      request_addr[i] = '0;
      request_opcode[i] = '0;
      request_value[i] = '0;
      request_accept[i] = 0;
      request_flash[i] = 0;
      request_dram[i] = 0;
      request_unknown[i] = 1'b0;
      request_hazard[i] = 1'b0;
      request_may_hold[i] = 1'b0;
      request_may_drop[i] = 1'b0;
      request_no_dram[i] = 1'b0;
      request_expect_dram_write[i] = 1'b0;
      request_way_taken[i] = 1'b0;
      request_block_id[i] = -1;
      request_block_issue[i] = 0;
      request_accept_time[i] = 0.0;
    end
    for (int i = 0; i < 256; i++) begin
      id_outstanding[i] = 1'b0;
      id_stale[i] = 1'b0;
      id_command[i] = '0;
      id_issue_cycle[i] = 0;
      id_completion_cycle[i] = 0;
    end
    for (int i = 0; i < 8192; i++) begin
      flash_epoch[i] = 0;
      phys_initial[i] = i < 4096 ? i : -1;
      erase_outstanding[i] = 1'b0;
    end
    for (int i = 0; i < 6; i++) begin
      force_error[i] = 1'b0;
      error_permille[i] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      fill_state[i] = 0;
      fill_page[i] = '0;
      fill_mem_cancel[i] = 1'b0;
      fill_write_tag[i] = -1;
      fill_previous_valid[i] = 1'b0;
    end
    flash_latency_min[FLASH_READ] = 10;
    flash_latency_max[FLASH_READ] = 60;
    flash_latency_min[FLASH_PROGRAM] = 1;
    flash_latency_max[FLASH_PROGRAM] = 8;
    flash_latency_min[FLASH_PROGRAM_BOTH] = 1;
    flash_latency_max[FLASH_PROGRAM_BOTH] = 8;
    flash_latency_min[FLASH_COPY] = 2;
    flash_latency_max[FLASH_COPY] = 6;
    flash_latency_min[FLASH_ERASE] = 10;
    flash_latency_max[FLASH_ERASE] = 30;
    flash_latency_min[FLASH_FILL_READ] = 64;
    flash_latency_max[FLASH_FILL_READ] = 90;
    clear_core_tables();
    for (int i = 0; i < STAT_COUNT; i++)
      stat_expect[i] = 0;
  endtask

  function automatic void clear_core_tables();
    for (int i = 0; i < 16; i++) begin
      reloc_state[i] = RELOC_FREE;
      reloc_sb[i] = -1;
      reloc_old[i] = -1;
      reloc_new[i] = -1;
      reloc_ptr[i] = 0;
      reloc_inflight[i] = 1'b0;
      reloc_copy_page[i] = 0;
      reloc_ack_cycle[i] = 0;
    end
    commit_queue.delete();
    retired_expect.delete();
    spare_queue.delete();
    for (int i = 0; i < 4096; i++) begin
      map_phys[i] = i;
      read_count[i] = 0;
    end
    rebuild_owner();
    slot_page.delete();
    fill_active.delete();
    page_busy.delete();
    page_release_cycle.delete();
    page_may_hold.delete();
    page_may_hold_release.delete();
    page_read_cycle.delete();
    expected_queued_relocations = 0;
  endfunction

  function automatic void rebuild_owner();
    for (int i = 0; i < 8192; i++)
      phys_owner[i] = -1;
    for (int i = 0; i < 4096; i++)
      phys_owner[map_phys[i]] = i;
    for (int e = 0; e < 16; e++)
      if (reloc_state[e] != RELOC_FREE && reloc_state[e] != RELOC_ERASING)
        phys_owner[reloc_old[e]] = reloc_sb[e];
  endfunction

  function automatic int reloc_entry_of(int sb);
    for (int e = 0; e < 16; e++)
      if (reloc_state[e] != RELOC_FREE && reloc_sb[e] == sb)
        return e;
    return -1;
  endfunction

  function automatic void page_release(int tag);
    logic [22:0] page = request_addr[tag][30:8];
    page_release_cycle[page] = cycle;
    if (request_may_hold[tag] && page_may_hold.exists(page)) begin
      request_may_hold[tag] = 1'b0;
      page_may_hold_release[page] = cycle;
      page_may_hold[page]--;
      if (page_may_hold[page] <= 0)
        page_may_hold.delete(page);
    end
    if (page_busy.exists(page)) begin
      page_busy[page]--;
      if (page_busy[page] <= 0)
        page_busy.delete(page);
    end
  endfunction

  // HOST ACCEPTANCE
  function automatic logic [13:0] new_tag();
    for (int k = 0; k < 16384; k++) begin
      next_tag = next_tag + 1'b1;
      if (!request_live[next_tag])
        return next_tag;
    end
    fail("no free host tag");
    return '0;
  endfunction

  function automatic bit in_blackout_for_sure(longint at);
    if (!mem_rst_n)
      return at >= mem_assert_cycle + 5;
    return mem_release_cycle > mem_assert_cycle && at <= mem_release_cycle + 250;
  endfunction

  function automatic void host_accept(host_request_t request);
    int tag = request.tag;
    logic [22:0] page = request.addr[30:8];
    int sb = request.addr[30:19];
    int page_number = int'(request.addr[18:8]);
    int entry;
    bit page_was_busy = page_busy.exists(page);
    bit may_be_held;
    if (trace)
      $display("trace %0d accept tag %0d op %0d %s", cycle, tag, request.opcode, address_text(request.addr));
    if (request_live[tag])
      fail($sformatf("tag %0d accepted while still pending", tag));
    stat_expect[STAT_ACCEPTED]++;
    last_accept_cycle = cycle;
    last_accept_tag = tag;
    request_addr[tag] = request.addr;
    request_opcode[tag] = request.opcode;
    request_accept[tag] = cycle;
    request_accept_time[tag] = $realtime;
    request_flash[tag] = 0;
    request_dram[tag] = 0;
    request_unknown[tag] = 1'b0;
    request_expect_dram_write[tag] = 1'b0;
    request_way_taken[tag] = 1'b0;
    request_block_id[tag] = -1;
    request_may_drop[tag] = cycle <= mem_drop_until;
    request_no_dram[tag] = in_blackout_for_sure(cycle);
    // The bench applies a completion at its transfer and the block three edges later, so a page released in the
    // last two cycles and the page behind the copy pointer may still hold a request.
    entry = reloc_entry_of(sb);
    request_hazard[tag] = page_was_busy ||
                          (page_release_cycle.exists(page) && page_release_cycle[page] >= cycle - 2) ||
                          (entry >= 0 && reloc_state[entry] == RELOC_COPYING &&
                           page_number >= reloc_ptr[entry] - 1 && page_number <= reloc_ptr[entry] + 1);
    if (request.opcode > 1) begin
      stat_expect[STAT_RESERVED]++;
      request_live[tag] = 1'b0;
      request_flash[tag] = 8'd100;
      return;
    end
    // A read is held only behind a held request, so only live writes and requests that may be held count for it.
    may_be_held = request.opcode == 1 ? request_hazard[tag] :
                  page_may_hold.exists(page) ||
                  (page_may_hold_release.exists(page) && page_may_hold_release[page] >= cycle - 2);
    if (may_be_held)
      possible_holds++;
    request_may_hold[tag] = request.opcode == 1 || may_be_held;
    if (request_may_hold[tag])
      page_may_hold[page] = page_may_hold.exists(page) ? page_may_hold[page] + 1 : 1;
    // a fill allocated by a recent read of the page may not have sent its FILL_READ yet
    if (request.opcode == 1 && (promote_value != 0 || promote_write_cycle >= cycle - 2000) &&
        !fill_active.exists(page) && page_read_cycle.exists(page) && page_read_cycle[page] >= cycle - 2000)
      fills_unseen++;
    if (request.opcode == 0)
      page_read_cycle[page] = cycle;
    request_live[tag] = 1'b1;
    if (page_busy.exists(page))
      page_busy[page]++;
    else
      page_busy[page] = 1;
    if (request.opcode == 0) begin
      request_value[tag] = expected_line(request.addr);
      request_unknown[tag] = line_unknown.exists(request.addr);
    end else begin
      write_serial++;
      request_value[tag] = write_value(write_serial, request.tag);
      line_value[request.addr] = request_value[tag];
      if (line_unknown.exists(request.addr))
        line_unknown.delete(request.addr);
      if (fill_active.exists(page))
        fill_write_tag[fill_active[page]] = tag;
      for (int id = 0; id < TRACKER_ENTRIES; id++)
        if (id_outstanding[id] && !id_stale[id] && request_addr[id_command[id][47:34]][30:8] == page) begin
          request_block_id[tag] = id;
          request_block_issue[tag] = id_issue_cycle[id];
        end
    end
  endfunction

  // FLASH COMMAND CHECKS
  function automatic void note_latency(int tag, longint visible);
    longint latency = visible - 1 - request_accept[tag];
    // a stall shortly before acceptance leaves a backlog in the pipeline, so such requests are not timed
    if (request_hazard[tag] || last_flash_stall >= request_accept[tag] - 16)
      return;
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > 6)
      fail($sformatf("request tag %0d (%s) took %0d cycles to its flash command without a hazard",
                     tag, address_text(request_addr[tag]), latency));
  endfunction

  // The FIFO write is not visible at the ports, so it is bounded from the DRAM port. The write pointer passes a
  // two-flop synchronizer, the register file reads on the next mem_clk edge, and the output register loads on the
  // edge after that. Once the port has been empty for six edges the read side's clock gate has closed, and its
  // enable, registered one cycle ahead, adds an edge. A command that appears at an empty port was therefore written
  // before the mem_clk edge three periods ahead of its load, or four after six empty edges. Commands that queued
  // behind another one are not timed, nor are those after three to five empty edges, when the gate may or may not
  // have closed.
  function automatic void note_dram_latency(int tag);
    real    bound;
    longint latency;
    if (request_hazard[tag] || request_may_drop[tag] || request_no_dram[tag] || dram_visible_idle == 0 ||
        (dram_visible_idle >= 3 && dram_visible_idle < 6) || last_flash_stall >= request_accept[tag] - 16)
      return;
    bound = dram_visible_time - (dram_visible_idle >= 6 ? 5.0 : 4.0) * MEM_PERIOD;
    latency = longint'($floor((bound - request_accept_time[tag]) / core_period));
    dram_latency_count++;
    if (latency > dram_latency_cycles)
      dram_latency_cycles = latency;
    if (latency > 6)
      fail($sformatf("request tag %0d (%s) took up to %0d cycles to its DRAM FIFO write without a hazard",
                     tag, address_text(request_addr[tag]), latency));
  endfunction

  function automatic void check_route(int tag, int opcode, int phys, int aux, longint visible);
    int sb = request_addr[tag][30:19];
    int page = request_addr[tag][18:8];
    int entry = reloc_entry_of(sb);
    string text = $sformatf("%s for tag %0d (%s) to superblock %0d/%0d", opcode == FLASH_READ ? "READ" :
                            opcode == FLASH_PROGRAM ? "PROGRAM" : "PROGRAM_BOTH", tag,
                            address_text(request_addr[tag]), phys, aux);
    bit ok;
    if (entry < 0) begin
      ok = opcode != FLASH_PROGRAM_BOTH && phys == map_phys[sb];
      if (!ok)
        fail($sformatf("%s, expected superblock %0d", text, map_phys[sb]));
      return;
    end
    case (reloc_state[entry])
      RELOC_COPYING: begin
        if (opcode == FLASH_READ)
          ok = phys == reloc_old[entry] || (phys == reloc_new[entry] && page < reloc_ptr[entry]);
        else if (opcode == FLASH_PROGRAM)
          ok = phys == reloc_old[entry] && page >= reloc_ptr[entry] &&
               !(reloc_inflight[entry] && reloc_copy_page[entry] == page);
        else
          ok = phys == reloc_new[entry] && aux == reloc_old[entry] && page < reloc_ptr[entry];
      end
      RELOC_COMMITTED: begin
        if (opcode == FLASH_READ)
          ok = phys == reloc_old[entry] || phys == reloc_new[entry];
        else
          ok = opcode == FLASH_PROGRAM_BOTH && phys == reloc_new[entry] && aux == reloc_old[entry];
      end
      RELOC_ACKING, RELOC_RETIRING: begin
        if (opcode == FLASH_READ)
          ok = phys == reloc_old[entry] || phys == reloc_new[entry];
        else if (opcode == FLASH_PROGRAM)
          ok = phys == reloc_new[entry];
        else
          ok = phys == reloc_new[entry] && aux == reloc_old[entry] &&
               (reloc_state[entry] == RELOC_ACKING || visible <= reloc_ack_cycle[entry] + 1 ||
                last_flash_stall >= reloc_ack_cycle[entry]);
      end
      default: begin
        ok = opcode != FLASH_PROGRAM_BOTH && phys == reloc_new[entry];
      end
    endcase
    if (!ok)
      fail($sformatf("%s breaks the relocation routing (entry %0d state %0d, old %0d, new %0d, pointer %0d%s)",
                     text, entry, reloc_state[entry], reloc_old[entry], reloc_new[entry], reloc_ptr[entry],
                     reloc_inflight[entry] ? " in flight" : ""));
  endfunction

  function automatic void issue_read(int tag, int phys, int page, int line, longint visible);
    int sb = request_addr[tag][30:19];
    if (!request_live[tag] || request_opcode[tag] != 0 || request_flash[tag] != 0 || request_dram[tag] != 0)
      fail($sformatf("READ with tag %0d, which has no read waiting for a command", tag));
    if (page != request_addr[tag][18:8] || line != request_addr[tag][7:0])
      fail($sformatf("READ for tag %0d has page %0d line %0d, request is %s", tag, page, line,
                     address_text(request_addr[tag])));
    check_route(tag, FLASH_READ, phys, 0, visible);
    request_flash[tag] = 1;
    request_command_cycle[tag] = visible;
    if (read_count[sb] < 65535)
      read_count[sb]++;
    stat_expect[STAT_FLASH_READS]++;
    note_latency(tag, visible);
  endfunction

  function automatic void issue_program(int tag, int opcode, int phys, int aux, int page, int line, longint visible);
    if (!request_live[tag] || request_opcode[tag] != 1 || request_flash[tag] != 0)
      fail($sformatf("PROGRAM with tag %0d, which has no write waiting for a command", tag));
    if (page != request_addr[tag][18:8] || line != request_addr[tag][7:0])
      fail($sformatf("PROGRAM for tag %0d has page %0d line %0d, request is %s", tag, page, line,
                     address_text(request_addr[tag])));
    check_route(tag, opcode, phys, aux, visible);
    for (int id = 0; id < TRACKER_ENTRIES; id++)
      if (id_outstanding[id] && !id_stale[id] && id_command[id][20:10] == page[10:0] &&
          (id_command[id][33:21] == phys[12:0] || (opcode == FLASH_PROGRAM_BOTH && id_command[id][33:21] == aux[12:0])))
        fail($sformatf("PROGRAM for tag %0d (%s) left while READ ID %0d of the same page is outstanding",
                       tag, address_text(request_addr[tag]), id));
    if (request_block_id[tag] >= 0 && id_issue_cycle[request_block_id[tag]] == request_block_issue[tag] &&
        !id_outstanding[request_block_id[tag]] &&
        id_completion_cycle[request_block_id[tag]] >= request_accept[tag] + 2)
      definite_holds++;
    request_flash[tag] = 1;
    request_command_cycle[tag] = visible;
    request_live[tag] = 1'b0;
    page_release(tag);
    stat_expect[STAT_FLASH_PROGRAMS]++;
    note_latency(tag, visible);
  endfunction

  function automatic void issue_copy(int entry, int destination, int source, int page);
    int sb;
    if (reloc_state[entry] == RELOC_FREE) begin
      if (!disturb_armed)
        fail($sformatf("COPY entry %0d starts a relocation with the disturb threshold 0 since the core reset", entry));
      sb = phys_owner[source];
      if (sb < 0 || map_phys[sb] != source)
        fail($sformatf("COPY entry %0d from superblock %0d, which no logical superblock maps to", entry, source));
      if (reloc_entry_of(sb) >= 0)
        fail($sformatf("second relocation entry %0d for logical superblock %0d", entry, sb));
      if (page != 0)
        fail($sformatf("first COPY of entry %0d is page %0d", entry, page));
      if (spare_queue.size() == 0 || spare_queue[0] != destination)
        fail($sformatf("COPY entry %0d to superblock %0d, which is not the oldest spare", entry, destination));
      void'(spare_queue.pop_front());
      reloc_state[entry] = RELOC_COPYING;
      reloc_sb[entry] = sb;
      reloc_old[entry] = source;
      reloc_new[entry] = destination;
      reloc_ptr[entry] = 0;
      relocations_started++;
      if (expected_queued_relocations > 0)
        expected_queued_relocations--;
      $display("note: relocation of superblock %0d from %0d to %0d in entry %0d at core cycle %0d",
               sb, source, destination, entry, cycle);
    end else begin
      if (reloc_state[entry] != RELOC_COPYING)
        fail($sformatf("COPY for entry %0d in state %0d", entry, reloc_state[entry]));
      if (source != reloc_old[entry] || destination != reloc_new[entry])
        fail($sformatf("COPY entry %0d from %0d to %0d, entry moves %0d to %0d", entry, source, destination,
                       reloc_old[entry], reloc_new[entry]));
      if (page != reloc_ptr[entry])
        fail($sformatf("COPY entry %0d of page %0d, pointer is %0d", entry, page, reloc_ptr[entry]));
      if (reloc_inflight[entry])
        fail($sformatf("second COPY in flight for entry %0d", entry));
    end
    reloc_inflight[entry] = 1'b1;
    reloc_copy_page[entry] = page;
  endfunction

  function automatic void issue_erase(int entry, int phys);
    if (reloc_state[entry] != RELOC_ACKING && reloc_state[entry] != RELOC_RETIRING)
      fail($sformatf("ERASE for entry %0d in state %0d", entry, reloc_state[entry]));
    if (phys != reloc_old[entry])
      fail($sformatf("ERASE entry %0d of superblock %0d, old is %0d", entry, phys, reloc_old[entry]));
    for (int id = 0; id < 256; id++)
      if (id_outstanding[id] && !id_stale[id] && (id[7:6] == CLASS_TRACKER || id[7:6] == CLASS_FILL) &&
          id_command[id][33:21] == phys[12:0])
        fail($sformatf("ERASE of superblock %0d while ID %0h still reads it", phys, id));
    reloc_state[entry] = RELOC_ERASING;
    erase_outstanding[phys] = 1'b1;
    if (phys_owner[phys] == reloc_sb[entry])
      phys_owner[phys] = -1;
  endfunction

  function automatic void issue_fill(int entry, int phys, int page, longint visible);
    int owner = phys_owner[phys];
    logic [22:0] logical_page;
    if (owner < 0)
      fail($sformatf("FILL_READ entry %0d of superblock %0d, which no logical superblock maps to", entry, phys));
    if (!promote_armed)
      fail($sformatf("FILL_READ entry %0d with the promotion threshold 0 since the core reset", entry));
    logical_page = {12'(owner), 11'(page)};
    // a write after the read completed may have cancelled the old fill, which then never installs
    if (fill_active.exists(logical_page) && fill_state[fill_active[logical_page]] == 2 &&
        fill_write_tag[fill_active[logical_page]] != -1) begin
      fill_state[fill_active[logical_page]] = 0;
      fill_active.delete(logical_page);
    end
    if (fill_active.exists(logical_page))
      fail($sformatf("second fill of sb %0d page %0d (entries %0d and %0d)", owner, page,
                     fill_active[logical_page], entry));
    if (in_blackout_for_sure(visible - 1) && visible - 1 >= mem_assert_cycle + 6)
      fail($sformatf("FILL_READ entry %0d left during the mem blackout", entry));
    if (fill_active.exists(fill_page[entry]) && fill_active[fill_page[entry]] == entry)
      fill_active.delete(fill_page[entry]);
    fill_previous_valid[entry] = fill_state[entry] == 2 && fill_write_tag[entry] == -1 && !fill_mem_cancel[entry];
    fill_previous_page[entry] = fill_page[entry];
    fill_state[entry] = 1;
    fill_page[entry] = logical_page;
    fill_mem_cancel[entry] = 1'b0;
    fill_write_tag[entry] = -1;
    fill_active[logical_page] = entry;
    fill_reads_issued++;

    // a write decided between the allocation and this command may already have cancelled the fill
    for (int t = 0; t < 16384; t++)
      if (request_opcode[t] == 1 && request_addr[t][30:8] == logical_page &&
          (request_live[t] || request_accept[t] >= visible - 40))
        fill_write_tag[entry] = -2;

    // A held write is decided at its re-entry. This allocation came before it and may have taken the way that an
    // earlier fill of the write's page installed, and the write then misses.
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_opcode[t] == 1 && request_flash[t] == 0 && request_addr[t][15:8] == page[7:0] &&
          (request_block_id[t] >= 0 || request_hazard[t]))
        request_way_taken[t] = 1'b1;
  endfunction

  function automatic void flash_issue(logic [63:0] command, longint visible);
    int opcode = int'(command[63:61]);
    int aux = int'(command[60:48]);
    int tag = int'(command[47:34]);
    int phys = int'(command[33:21]);
    int page = int'(command[20:10]);
    int line = int'(command[9:2]);
    int id = int'(command[55:48]);
    int index = int'(command[53:48]);
    bit expect_completion = opcode == FLASH_READ || opcode == FLASH_COPY || opcode == FLASH_ERASE ||
                            opcode == FLASH_FILL_READ;
    string text = $sformatf("flash command %016h", command);
    flash_entry_t entry;
    if (trace)
      $display("trace %0d flash op %0d aux %0d tag %0d sb %0d page %0d line %0d visible %0d", cycle, opcode, aux,
               tag, phys, page, line, visible);
    if (^command !== 1'b0)
      fail({text, " has bad parity"});
    if (opcode > 5)
      fail({text, " has a reserved opcode"});
    if (command[1] != expect_completion)
      fail({text, " has a wrong completion bit"});
    if (erase_outstanding[phys] || (opcode == FLASH_PROGRAM_BOTH && erase_outstanding[aux]) ||
        (opcode == FLASH_COPY && erase_outstanding[tag & 8191]))
      fail({text, " touches a superblock whose ERASE is outstanding"});
    if (expect_completion) begin
      if (command[60:56] != 0)
        fail({text, " has aux bits 12:8 set"});
      if (id_outstanding[id])
        fail($sformatf("%s reuses ID %02h while it is outstanding", text, id));
    end
    entry.command = command;
    entry.value = '0;
    entry.stale = 1'b0;
    entry.due = 64'(cycle + random_range(flash_latency_min[opcode], flash_latency_max[opcode]));
    case (opcode)
      FLASH_READ: begin
        if (command[55:54] != CLASS_TRACKER || index >= TRACKER_ENTRIES)
          fail({text, " READ with an ID outside the tracker"});
        if (slow_latency.exists(page_key(phys, page)))
          entry.due = 64'(cycle + slow_latency[page_key(phys, page)]);
        issue_read(tag, phys, page, line, visible);
      end
      FLASH_PROGRAM, FLASH_PROGRAM_BOTH: begin
        if (opcode == FLASH_PROGRAM && aux != 0)
          fail({text, " PROGRAM with a non-zero aux field"});
        issue_program(tag, opcode, phys, aux, page, line, visible);
        entry.value = request_value[tag];
      end
      FLASH_COPY: begin
        if (command[55:54] != CLASS_RELOC || index >= RELOC_ENTRIES || command[47] || line != 0)
          fail({text, " COPY with a bad ID, tag or line field"});
        if (slow_copy_latency > 0)
          entry.due = 64'(cycle + slow_copy_latency);
        issue_copy(index, tag & 8191, phys, page);
      end
      FLASH_ERASE: begin
        if (command[55:54] != CLASS_RELOC || index >= RELOC_ENTRIES || tag != 0 || page != 0 || line != 0)
          fail({text, " ERASE with a bad ID or non-zero fields"});
        issue_erase(index, phys);
      end
      FLASH_FILL_READ: begin
        if (command[55:54] != CLASS_FILL || index >= FILL_ENTRIES || tag != 0 || line != 0)
          fail({text, " FILL_READ with a bad ID or non-zero fields"});
        if (slow_fill_latency.exists(page_key(phys, page)))
          entry.due = 64'(cycle + slow_fill_latency[page_key(phys, page)]);
        issue_fill(index, phys, page, visible);
      end
      default: ;
    endcase
    if (expect_completion) begin
      id_outstanding[id] = 1'b1;
      id_stale[id] = 1'b0;
      id_command[id] = command;
      id_issue_cycle[id] = cycle;
    end
    flash_queue.push_back(entry);
  endfunction

  // FLASH EXECUTION
  // Order rules of the flash controller: a read of a page never passes an earlier write of that page, writes of one
  // page stay in order, and an ERASE waits for every earlier command to its superblock. Programs may pass reads.
  function automatic void touches(logic [63:0] command, output longint read_key, output longint write_key,
                                  output longint second_key, output int erase_sb);
    int opcode = int'(command[63:61]);
    read_key = -1;
    write_key = -1;
    second_key = -1;
    erase_sb = -1;
    case (opcode)
      FLASH_READ, FLASH_FILL_READ: read_key = longint'(page_key(command[33:21], command[20:10]));
      FLASH_PROGRAM: write_key = longint'(page_key(command[33:21], command[20:10]));
      FLASH_PROGRAM_BOTH: begin
        write_key = longint'(page_key(command[33:21], command[20:10]));
        second_key = longint'(page_key(command[60:48], command[20:10]));
      end
      FLASH_COPY: begin
        read_key = longint'(page_key(command[33:21], command[20:10]));
        write_key = longint'(page_key(command[46:34], command[20:10]));
      end
      FLASH_ERASE: erase_sb = int'(command[33:21]);
      default: ;
    endcase
  endfunction

  function automatic bit key_in_sb(longint key, int sb);
    return key >= 0 && (key >> 11) == sb;
  endfunction

  function automatic bit flash_may_run(int position);
    longint read_key, write_key, second_key, other_read, other_write, other_second;
    int erase_sb, other_erase;
    if (flash_queue[position].due > 64'(cycle))
      return 1'b0;
    touches(flash_queue[position].command, read_key, write_key, second_key, erase_sb);
    for (int j = 0; j < position; j++) begin
      touches(flash_queue[j].command, other_read, other_write, other_second, other_erase);
      if (read_key >= 0 && (read_key == other_write || read_key == other_second))
        return 1'b0;
      if (write_key >= 0 && (write_key == other_write || write_key == other_second))
        return 1'b0;
      if (second_key >= 0 && (second_key == other_write || second_key == other_second))
        return 1'b0;
      if (erase_sb >= 0 && (other_erase == erase_sb || key_in_sb(other_read, erase_sb) ||
                            key_in_sb(other_write, erase_sb) || key_in_sb(other_second, erase_sb)))
        return 1'b0;
      if (other_erase >= 0 && (key_in_sb(read_key, other_erase) || key_in_sb(write_key, other_erase) ||
                               key_in_sb(second_key, other_erase)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void check_read_value(int tag, logic [63:0] value, string where);
    if (request_unknown[tag])
      return;
    if (value !== request_value[tag])
      fail($sformatf("read tag %0d of %s got %016h from %s, expected %016h", tag, address_text(request_addr[tag]),
                     value, where, request_value[tag]));
  endfunction

  function automatic void flash_run(flash_entry_t entry);
    logic [63:0] command = entry.command;
    int opcode = int'(command[63:61]);
    int tag = int'(command[47:34]);
    int phys = int'(command[33:21]);
    int page = int'(command[20:10]);
    int line = int'(command[9:2]);
    int id = int'(command[55:48]);
    int status = 0;
    if (command[1]) begin
      if (force_error[opcode] || random_range(0, 999) < error_permille[opcode])
        status = random_range(1, 511);
      force_error[opcode] = 1'b0;
    end
    case (opcode)
      FLASH_READ: begin
        if (!entry.stale && request_live[tag] && request_opcode[tag] == 0) begin
          if (status == 0)
            check_read_value(tag, flash_read_line(phys, page, line), "flash");
          request_live[tag] = 1'b0;
        end
      end
      FLASH_PROGRAM: flash_write_line(phys, page, line, entry.value);
      FLASH_PROGRAM_BOTH: begin
        flash_write_line(phys, page, line, entry.value);
        flash_write_line(int'(command[60:48]), page, line, entry.value);
      end
      FLASH_COPY: flash_copy_page(phys, tag & 8191, page, status != 0);
      FLASH_ERASE: flash_epoch[phys]++;
      FLASH_FILL_READ:
        if (!entry.stale)
          for (int l = 0; l < 256; l++)
            fill_buffer[id & 7][l] = status == 0 ? flash_read_line(phys, page, l) : GARBAGE;
      default: ;
    endcase
    if (command[1])
      completion_queue.push_back('{completion(id, status, command[47:34]),
                                   64'(cycle + random_range(completion_min, completion_max))});
  endfunction

  function automatic void flash_execute();
    int position = 0;
    while (position < flash_queue.size()) begin
      if (flash_may_run(position)) begin
        flash_run(flash_queue[position]);
        flash_queue.delete(position);
      end else begin
        position++;
      end
    end
  endfunction

  // COMPLETIONS
  function automatic void completion_accept(logic [31:0] data, bit bad);
    int id = int'(data[31:24]);
    int status = int'(data[23:15]);
    logic [63:0] command;
    int index = id & 63;
    if (trace)
      $display("trace %0d completion id %02h status %0d echo %0d%s", cycle, id, status, data[14:1], bad ? " bad" : "");
    // while the run bit is first being written, only completions of commands issued since then are decided
    if (!run_seen && run_state == 1 &&
        !(!bad && id_outstanding[id] && !id_stale[id] && id_issue_cycle[id] >= run_write_cycle))
      fail("bench sent a completion while the run bit was being written");
    if (!run_seen && run_state == 0) begin
      stat_expect[STAT_CPL_BEFORE_RUN]++;
      if (!bad)
        id_outstanding[id] = 1'b0;
      return;
    end
    if (bad) begin
      stat_expect[STAT_UNKNOWN_CPL]++;
      cpl_dropped_expect = 1'b1;
      cpl_dropped_free = 1'b0;
      last_drop_cycle = cycle;
      return;
    end
    if (!id_outstanding[id])
      fail($sformatf("bench completed ID %02h with nothing outstanding", id));
    if (id_stale[id])
      fail($sformatf("completion of ID %02h from before the core reset arrived after the run bit", id));
    id_outstanding[id] = 1'b0;
    id_completion_cycle[id] = cycle;
    command = id_command[id];
    if (status != 0)
      stat_expect[STAT_ERROR_CPL]++;
    case (int'(command[63:61]))
      FLASH_READ: begin
        if (request_live[command[47:34]] && status != 0)
          request_live[command[47:34]] = 1'b0;
        page_release(int'(command[47:34]));
      end
      FLASH_COPY: begin
        reloc_inflight[index] = 1'b0;
        if (status == 0) begin
          reloc_ptr[index]++;
          if (reloc_ptr[index] == PAGES) begin
            reloc_state[index] = RELOC_COMMITTED;
            commit_queue.push_back(index);
            commit_cycle[index] = cycle;
            map_phys[reloc_sb[index]] = reloc_new[index];
            phys_owner[reloc_new[index]] = reloc_sb[index];
            read_count[reloc_sb[index]] = 0;
            stat_expect[STAT_RELOCATIONS]++;
            $display("note: relocation of superblock %0d committed at core cycle %0d", reloc_sb[index], cycle);
          end
        end
      end
      FLASH_ERASE: begin
        last_erase_completion_cycle = cycle;
        erase_outstanding[reloc_old[index]] = 1'b0;
        retired_expect.push_back((status != 0 ? 32'h4000_0000 : 0) | reloc_old[index]);
        reloc_state[index] = RELOC_FREE;
        relocations_retired++;
      end
      FLASH_FILL_READ: begin
        index = id & 7;
        last_fill_completion_cycle = cycle;
        last_fill_completion_page = fill_page[index];
        if (status != 0 || fill_write_tag[index] >= 0) begin
          if (fill_active.exists(fill_page[index]) && fill_active[fill_page[index]] == index)
            fill_active.delete(fill_page[index]);
          fill_state[index] = status != 0 ? 0 : 2;
        end else begin
          fill_state[index] = 2;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic bit flash_queue_has_fill(int entry);
    foreach (flash_queue[i])
      if (flash_queue[i].command[63:61] == FLASH_FILL_READ && flash_queue[i].command[55:48] == 8'(8'h80 | entry))
        return 1'b1;
    return 1'b0;
  endfunction

  // DRAM MODEL
  function automatic void dram_execute(logic [45:0] command);
    int opcode = int'(command[45:44]);
    int tag = int'(command[43:30]);
    int slot = int'(command[29:19]);
    int line = int'(command[18:11]);
    int sequence_number = int'(command[10:1]);
    logic [18:0] key;
    string text = $sformatf("DRAM command %012h", command);
    if (trace)
      $display("trace %0d dram op %0d tag %0d slot %0d line %0d sequence %0d", cycle, opcode, tag, slot, line,
               sequence_number);
    if (^command !== 1'b0)
      fail({text, " has bad parity"});
    if (opcode == 3)
      fail({text, " has opcode 3"});
    if (sequence_number != dram_sequence)
      fail($sformatf("%s has sequence number %0d, expected %0d", text, sequence_number, dram_sequence));
    dram_sequence = (dram_sequence + 1) % 1024;
    if (opcode == DRAM_FILL) begin
      int entry = tag & 7;
      logic [22:0] page = fill_page[entry];
      if (tag > 7 || line != 0)
        fail({text, " FILL with non-zero tag or line bits"});
      // FILLs leave in FIFO order, so a FILL into the set of an earlier use of the entry belongs to that use. The
      // DRAM controller takes whatever the buffer entry holds at the transfer, which is the later page once the
      // later FILL_READ has run.
      if (fill_previous_valid[entry]) begin
        fill_previous_valid[entry] = 1'b0;
        if (slot[10:3] == fill_previous_page[entry][7:0]) begin
          page = fill_previous_page[entry];
          if (!(fill_state[entry] == 1 && flash_queue_has_fill(entry)))
            $display("note: FILL of entry %0d for sb %0d page %0d left after a later FILL_READ of the entry had run",
                     entry, page[22:11], page[10:0]);
          for (int l = 0; l < 256; l++)
            dram_data[{11'(slot), 8'(l)}] = fill_buffer[entry][l];
          slot_page[slot] = page;
          stat_expect[STAT_FILLS_INSTALLED]++;
          return;
        end
      end
      if (fill_state[entry] != 2)
        fail($sformatf("%s FILL of entry %0d without a completed FILL_READ", text, entry));
      if (fill_mem_cancel[entry])
        fail($sformatf("%s FILL of entry %0d, which a mem reset cancelled", text, entry));
      if (slot[10:3] != page[7:0])
        fail($sformatf("%s FILL of sb %0d page %0d into a slot of set %0d", text, page[22:11], page[10:0], slot >> 3));
      for (int l = 0; l < 256; l++)
        dram_data[{11'(slot), 8'(l)}] = fill_buffer[entry][l];
      slot_page[slot] = page;
      fill_state[entry] = 0;
      if (fill_write_tag[entry] >= 0)
        request_expect_dram_write[fill_write_tag[entry]] = 1'b1;
      if (fill_active.exists(page) && fill_active[page] == entry)
        fill_active.delete(page);
      stat_expect[STAT_FILLS_INSTALLED]++;
      return;
    end
    key = {11'(slot), 8'(line)};
    if (request_opcode[tag] != opcode[2:0] || request_dram[tag] != 0 ||
        (opcode == DRAM_READ && (!request_live[tag] || request_flash[tag] != 0)))
      fail($sformatf("%s for tag %0d, which has no %s waiting for it", text, tag, opcode == 0 ? "read" : "write"));
    if (line != request_addr[tag][7:0] || slot[10:3] != request_addr[tag][15:8])
      fail($sformatf("%s line or set differs from the request (%s)", text, address_text(request_addr[tag])));
    if (!slot_page.exists(slot) || slot_page[slot] != request_addr[tag][30:8])
      fail($sformatf("%s hits slot %0d, which holds no fill of %s", text, slot, address_text(request_addr[tag])));
    if (request_no_dram[tag])
      fail($sformatf("%s for a request accepted in the mem blackout", text));
    request_dram[tag] = 1;
    stat_expect[STAT_DRAM_HITS]++;
    if (opcode == DRAM_READ) begin
      check_read_value(tag, dram_data.exists(key) ? dram_data[key] : UNDEFINED, "DRAM");
      request_live[tag] = 1'b0;
      page_release(tag);
      dram_reads_seen++;
    end else begin
      dram_data[key] = request_value[tag];
    end
    note_dram_latency(tag);
  endfunction

  // CORE DOMAIN MONITOR AND DRIVERS
  always @(posedge core_clk) begin
    cycle++;
    accept_ring[cycle % 16] = -1;
    if (!test_session)
      core_edge();
  end

  task automatic core_edge();
    flash_data_sample(1'b1, 1'b0);
    if (!core_rst_n) begin
      if (host_req_ready !== 1'b0 || flash_cmd_valid !== 1'b0 || flash_cpl_ready !== 1'b0)
        fail("a core handshake output is not low during core reset");
    end
    if (core_release_pending && core_rst_n) begin
      core_release_pending = 1'b0;
      if (host_req_ready !== 1'b0 || flash_cmd_valid !== 1'b0 || flash_cpl_ready !== 1'b0)
        fail("a core handshake output is high in the first cycle after core reset");
    end
    if (core_rst_n && run_state == 0 && host_req_ready === 1'b1)
      fail("host_req_ready is high while the run bit is clear");
    if (core_rst_n && run_state == 2 && host_req_ready !== 1'b1)
      ready_low_cycles++;
    if (scan_out !== 12'h000)
      fail("scan_out is not 0 in functional mode");
    if (core_rst_n && flash_waiting && previous_core_rst_n &&
        (flash_cmd_valid !== 1'b1 || flash_cmd_data !== flash_held))
      fail("flash command withdrawn or changed before its transfer");
    if (flash_cmd_valid === 1'b1 && !flash_waiting)
      flash_visible = cycle;
    if (flash_cmd_valid === 1'b1 && !flash_cmd_ready)
      last_flash_stall = cycle;
    if (flash_cmd_valid === 1'b1 && flash_cmd_ready)
      flash_issue(flash_cmd_data, flash_visible);
    flash_waiting = flash_cmd_valid === 1'b1 && !flash_cmd_ready;
    flash_held = flash_cmd_data;
    previous_core_rst_n = core_rst_n;
    if (flash_cpl_valid && flash_cpl_ready === 1'b1) begin
      completion_accept(completion_current, completion_bad);
      completion_have = 1'b0;
    end
    if (host_req_valid && host_req_ready === 1'b1) begin
      host_accept(host_current);
      accept_ring[cycle % 16] = host_current.tag;
      host_have = 1'b0;
    end
    flash_execute();

    #(DRIVE);
    if (!host_have) begin
      if (host_queue.size() > 0) begin
        host_current = host_queue.pop_front();
        host_current.tag = new_tag();
        host_have = 1'b1;
      end else if (generator != GEN_NONE && chance(host_rate)) begin
        host_current = generate_request();
        host_current.tag = new_tag();
        host_have = 1'b1;
      end
    end
    host_req_valid = host_have;
    host_req_addr = host_current.addr;
    host_req_tag = host_current.tag;
    host_req_opcode = host_current.opcode;
    flash_cmd_ready = flash_ready_force >= 0 ? flash_ready_force[0] : chance(flash_ready_pct);
    if (!completion_have) begin
      if (inject_queue.size() > 0) begin
        completion_current = inject_queue[0].data;
        completion_bad = inject_queue[0].bad;
        completion_have = 1'b1;
        void'(inject_queue.pop_front());
      end else if (completion_queue.size() > 0 && chance(completion_rate)) begin
        int due_count;
        int pick;
        due_count = 0;
        foreach (completion_queue[i])
          if (completion_queue[i].due <= 64'(cycle))
            due_count++;
        if (due_count > 0) begin
          pick = random_range(0, due_count - 1);
          foreach (completion_queue[i])
            if (completion_queue[i].due <= 64'(cycle)) begin
              if (pick == 0) begin
                completion_current = completion_queue[i].data;
                completion_bad = 1'b0;
                completion_have = 1'b1;
                completion_queue.delete(i);
                break;
              end
              pick--;
            end
        end
      end
    end
    flash_cpl_valid = completion_have;
    flash_cpl_data = completion_current;
  endtask

  // MEM DOMAIN MONITOR AND DRIVER
  always @(posedge mem_clk) begin
    mem_cycle++;
    if (!test_session)
      mem_edge();
  end

  task automatic mem_edge();
    bit mem_ok;
    dram_data_sample(1'b1, 1'b0);
    mem_ok = mem_rst_n && core_rst_n;
    if (!mem_ok && dram_cmd_valid !== 1'b0)
      fail("dram_cmd_valid is not low during a core or mem reset");
    if (mem_release_pending && mem_ok) begin
      mem_release_pending = 1'b0;
      if (dram_cmd_valid !== 1'b0)
        fail("dram_cmd_valid is high in the first mem cycle after reset");
    end
    if (dram_waiting && mem_ok && previous_mem_ok && (dram_cmd_valid !== 1'b1 || dram_cmd_data !== dram_held))
      fail("DRAM command withdrawn or changed before its transfer");
    if (dram_cmd_valid === 1'b1 && !dram_waiting) begin
      dram_visible_time = $realtime;
      dram_visible_idle = dram_idle_edges;
    end
    if (dram_cmd_valid === 1'b1 && dram_cmd_ready)
      dram_execute(dram_cmd_data);
    dram_waiting = dram_cmd_valid === 1'b1 && !dram_cmd_ready;
    dram_idle_edges = dram_cmd_valid === 1'b1 ? 0 : dram_idle_edges + 1;
    dram_held = dram_cmd_data;
    previous_mem_ok = mem_ok;
    #(DRIVE);
    dram_cmd_ready = dram_ready_force >= 0 ? dram_ready_force[0] : chance(dram_ready_pct);
  endtask

  // REGISTER DOMAIN MONITOR
  real reg_edge_time = 0.0;             // last rising edge of reg_clk

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    if (!test_session) begin
      if (!reg_rst_n && reg_ack !== 1'b0)
        fail("reg_ack is not low during register reset");
      if (reg_release_pending && reg_rst_n) begin
        reg_release_pending = 1'b0;
        if (reg_ack !== 1'b0)
          fail("reg_ack is high in the first cycle after register reset");
      end
    end
  end

  // A core reset never lowers reg_ack, so it falls with reg_req high only in a register reset.
  always @(negedge reg_ack)
    if (!test_session && reg_req === 1'b1 && reg_rst_n === 1'b1)
      fail($sformatf("reg_ack fell while reg_req is high%s", core_rst_n ? "" : " in a core reset"));

  // DATA OUTPUTS WHILE VALID IS LOW
  // Each edge and each reset assertion is a sample point. A change since the last sample is allowed when valid is now
  // high, after a DRAM transfer, and after the first edge of a reset. Sampling at the assertion keeps a command
  // loaded just before it from being taken for a change under the reset.
  logic [63:0] flash_cmd_seen = '0;
  logic [45:0] dram_cmd_seen = '0;
  bit          flash_cmd_armed = 1'b0;  // off until the first edge out of power-on reset or test mode
  bit          dram_cmd_armed = 1'b0;
  bit          flash_cmd_free = 1'b0;   // the edge before this sample may change the data with valid low
  bit          dram_cmd_free = 1'b0;
  bit          core_reset_fresh = 1'b0; // asserted since the last core_clk edge
  bit          mem_reset_fresh = 1'b0;  // core or mem reset asserted since the last mem_clk edge
  longint      flash_cmd_cycle = -1;
  longint      dram_cmd_cycle = -1;

  function automatic void flash_data_sample(bit at_edge, bit reset_starts);
    if (at_edge && flash_cmd_cycle != cycle - 1)
      flash_cmd_armed = 1'b0;
    if (flash_cmd_armed && !flash_cmd_free && flash_cmd_valid !== 1'b1 && flash_cmd_data !== flash_cmd_seen)
      fail($sformatf("flash_cmd_data changed from %016h to %016h while flash_cmd_valid is low%s", flash_cmd_seen,
                     flash_cmd_data, core_rst_n ? "" : " in a core reset"));
    flash_cmd_seen = flash_cmd_data;
    flash_cmd_free = 1'b0;
    if (reset_starts)
      core_reset_fresh = 1'b1;
    if (at_edge) begin
      flash_cmd_free = core_reset_fresh;
      core_reset_fresh = 1'b0;
      flash_cmd_cycle = cycle;
      if (core_rst_n)
        flash_cmd_armed = 1'b1;
    end
  endfunction

  function automatic void dram_data_sample(bit at_edge, bit reset_starts);
    if (at_edge && dram_cmd_cycle != mem_cycle - 1)
      dram_cmd_armed = 1'b0;
    if (dram_cmd_armed && !dram_cmd_free && dram_cmd_valid !== 1'b1 && dram_cmd_data !== dram_cmd_seen)
      fail($sformatf("dram_cmd_data changed from %012h to %012h while dram_cmd_valid is low%s", dram_cmd_seen,
                     dram_cmd_data, mem_rst_n && core_rst_n ? "" : " in a core or mem reset"));
    dram_cmd_seen = dram_cmd_data;
    dram_cmd_free = 1'b0;
    if (reset_starts)
      mem_reset_fresh = 1'b1;
    if (at_edge) begin
      dram_cmd_free = mem_reset_fresh || (dram_cmd_valid === 1'b1 && dram_cmd_ready);
      mem_reset_fresh = 1'b0;
      dram_cmd_cycle = mem_cycle;
      if (mem_rst_n && core_rst_n)
        dram_cmd_armed = 1'b1;
    end
  endfunction

  // RESETS
  task automatic check_forced_low();
    #0.01;
    if (!core_rst_n && (host_req_ready !== 1'b0 || flash_cmd_valid !== 1'b0 || flash_cpl_ready !== 1'b0))
      fail("core handshake outputs are not forced low at once by core_rst_n");
    if ((!core_rst_n || !mem_rst_n) && dram_cmd_valid !== 1'b0)
      fail("dram_cmd_valid is not forced low at once by a reset");
    if (!reg_rst_n && reg_ack !== 1'b0)
      fail("reg_ack is not forced low at once by reg_rst_n");
  endtask

  function automatic void core_reset_effects();
    for (int t = 0; t < 16384; t++) begin
      // a DRAM WRITE not yet seen may be lost with the request or in the DRAM FIFO
      if (request_expect_dram_write[t] && request_dram[t] == 0 &&
          (request_live[t] || request_command_cycle[t] >= cycle - 64))
        request_expect_dram_write[t] = 1'b0;
      if (request_live[t]) begin
        if (request_opcode[t] == 1 && request_flash[t] == 0)
          line_unknown[request_addr[t]] = 1'b1;
        request_live[t] = 1'b0;
      end
    end
    foreach (flash_queue[i])
      flash_queue[i].stale = 1'b1;
    for (int id = 0; id < 256; id++)
      if (id_outstanding[id])
        id_stale[id] = 1'b1;
    clear_core_tables();
    for (int i = 0; i < 8; i++) begin
      fill_state[i] = 0;
      fill_write_tag[i] = -1;
      fill_previous_valid[i] = 1'b0;
    end
    dram_sequence = 0;
    for (int i = 0; i < STAT_COUNT; i++)
      stat_expect[i] = 0;
    fill_reads_issued = 0;
    definite_holds = 0;
    possible_holds = 0;
    fills_unseen = 0;
    mem_reset_since_core = 1'b0;
    cpl_dropped_expect = 1'b0;
    cpl_dropped_free = 1'b0;
    run_state = 0;
    run_seen = 1'b0;
    flash_waiting = 1'b0;
    disturb_armed = 1'b0;
    promote_armed = 1'b0;
    promote_value = 0;
  endfunction

  function automatic void mem_reset_effects();
    dram_data.delete();
    slot_page.delete();
    dram_sequence = 0;
    dram_waiting = 1'b0;
    dram_idle_edges = 0;
    mem_assert_cycle = cycle;
    mem_drop_until = cycle + 8;
    mem_reset_since_core = 1'b1;
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_opcode[t] == 0 && request_flash[t] == 0 && request_dram[t] == 0)
        request_may_drop[t] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      if (fill_state[i] != 0)
        fill_mem_cancel[i] = 1'b1;
      fill_previous_valid[i] = 1'b0;
    end
    fill_active.delete();
  endfunction

  task automatic assert_core_reset();
    flash_data_sample(1'b0, core_rst_n);
    dram_data_sample(1'b0, core_rst_n && mem_rst_n);
    if (core_rst_n) begin
      core_assert_time = $realtime;
      core_assert_edge = reg_edge_time;
    end
    core_rst_n = 1'b0;
    core_reset_effects();
    check_forced_low();
  endtask

  task automatic assert_mem_reset();
    dram_data_sample(1'b0, core_rst_n && mem_rst_n);
    mem_rst_n = 1'b0;
    mem_reset_effects();
    check_forced_low();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_pending = 1'b1;
    core_release_edge = reg_edge_time;
  endtask

  // CORE RESET AT THE REGISTER PORT
  // The port decides on a core reset at the third reg_clk edge after the assertion, or at the fourth after an
  // assertion within a setup time of the first. Callers keep the assertion this far from every reg_clk edge, so the
  // edge is known.
  localparam real REG_EDGE_MARGIN = 0.1;

  function automatic bit ack_before_core_reset(real ack_time);
    real since_edge = core_assert_time - core_assert_edge;
    real decision = core_assert_edge + 3.0 * REG_PERIOD;
    if (since_edge < REG_EDGE_MARGIN || REG_PERIOD - since_edge < REG_EDGE_MARGIN)
      fail($sformatf("stimulus: core reset asserted at %0.3f ns, within %0.2f ns of a reg_clk edge", core_assert_time,
                     REG_EDGE_MARGIN));
    return ack_time >= 0.0 && ack_time < decision - REG_PERIOD / 2.0;
  endfunction

  task automatic release_mem_reset();
    mem_rst_n = 1'b1;
    mem_release_pending = 1'b1;
    mem_release_cycle = cycle;
  endtask

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(0.3);
    assert_core_reset();
    repeat (cycles) @(posedge core_clk);
    #(DRIVE);
    release_core_reset();
  endtask

  task automatic mem_reset(int cycles);
    @(posedge mem_clk);
    #(0.2);
    assert_mem_reset();
    repeat (cycles) @(posedge mem_clk);
    #(DRIVE);
    release_mem_reset();
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #(3.0);
    reg_rst_n = 1'b0;
    check_forced_low();
    repeat (cycles) @(posedge reg_clk);
    #(REG_DRIVE);
    reg_rst_n = 1'b1;
    reg_release_pending = 1'b1;
  endtask

  // REGISTER PORT
  // One process drives the port, so the handshake code is not repeated at every call.
  bit          port_request = 1'b0;
  bit          port_write = 1'b0;
  logic [15:0] port_address = '0;
  logic [31:0] port_data = '0;
  logic [31:0] port_read_data = '0;
  bit          port_done = 1'b0;
  int          port_hold_cycles = 1;    // reg_clk cycles that reg_req stays high after reg_ack

  initial begin
    int waited;
    forever begin
      wait (port_request);
      @(posedge reg_clk);
      #(REG_DRIVE);
      reg_addr = port_address;
      reg_write = port_write;
      reg_wdata = port_data;
      reg_req = 1'b1;
      if (port_write && port_address == REG_CONTROL && port_data[0]) begin
        run_state = 1;
        run_write_cycle = cycle;
      end
      if (port_write && port_address == REG_STATUS && port_data[4])
        cpl_clear_cycle = cycle;
      if (port_write && port_address == REG_DISTURB && port_data[15:0] != 0)
        disturb_armed = 1'b1;
      if (port_write && port_address == REG_PROMOTE && port_data[15:0] != 0)
        promote_armed = 1'b1;
      if (port_write && port_address == REG_PROMOTE) begin
        promote_value = int'(port_data[15:0]);
        promote_write_cycle = cycle;
      end
      port_done = 1'b0;
      port_read_data = '0;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        if (!reg_rst_n)
          break;
        if (reg_ack === 1'b1) begin
          port_done = 1'b1;
          port_read_data = reg_rdata;
          break;
        end
        if (core_rst_n)
          waited++;
        if (waited > 350)
          fail($sformatf("no reg_ack for address %03h", port_address));
      end
      // The address, data and direction are free once reg_ack has risen, so they are scrambled in every cycle
      // before reg_req falls.
      #(REG_DRIVE);
      if (port_done) begin
        repeat (port_hold_cycles) begin
          reg_addr = 16'($urandom);
          reg_write = 1'($urandom);
          reg_wdata = $urandom;
          @(posedge reg_clk);
          #(REG_DRIVE);
        end
      end
      reg_req = 1'b0;
      if (port_done) begin
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (reg_ack !== 1'b1 || !reg_rst_n)
            break;
          if (!port_write && reg_rdata !== port_read_data)
            fail($sformatf("reg_rdata of address %03h changed from %08h to %08h while reg_ack was high",
                           port_address, port_read_data, reg_rdata));
          waited++;
          if (waited > 100)
            fail("reg_ack stays high after reg_req fell");
        end
      end
      if (port_write && port_address == REG_CONTROL)
        run_state = port_done && port_data[0] ? 2 : (port_data[0] ? 1 : 0);
      if (run_state == 2)
        run_seen = 1'b1;
      // A drop transferred from a few cycles before reg_req until now may land on either side of the clear.
      if (port_write && port_address == REG_STATUS && port_data[4]) begin
        if (!port_done || last_drop_cycle >= cpl_clear_cycle - 4) begin
          cpl_dropped_free = cpl_dropped_free || cpl_dropped_expect;
        end else begin
          cpl_dropped_expect = 1'b0;
          cpl_dropped_free = 1'b0;
        end
      end
      port_request = 1'b0;
    end
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    while (reg_busy)
      @(posedge reg_clk);
    reg_busy = 1'b1;
    port_write = write;
    port_address = address;
    port_data = data;
    port_request = 1'b1;
    wait (!port_request);
    read_data = port_read_data;
    done = port_done;
    reg_busy = 1'b0;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    if (no_fills && address == REG_PROMOTE)
      data = '0;
    reg_access(1'b1, address, data, unused, done);
    if (!done)
      fail($sformatf("register write of %03h was not acknowledged", address));
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
    if (!done)
      fail($sformatf("register read of %03h was not acknowledged", address));
  endtask

  // FIRMWARE
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_flash_drained(int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < 8) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail("flash controller did not drain");
      if (flash_queue.size() == 0 && completion_queue.size() == 0 && !completion_have && inject_queue.size() == 0)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  task automatic firmware_boot(int spares, int disturb, int promote);
    logic [31:0] value;
    int polls = 0;
    do begin
      reg_read_word(REG_STATUS, value);
      polls++;
      if (polls > 40)
        fail("STATUS.init_done not set after core reset");
    end while (!value[0]);
    foreach (firmware_map[sb]) begin
      reg_write_word(REG_REMAP_INDEX, 32'(sb));
      reg_write_word(REG_REMAP_DATA, 32'(firmware_map[sb]));
      map_phys[sb] = firmware_map[sb];
    end
    rebuild_owner();
    foreach (firmware_map[sb]) begin
      reg_write_word(REG_REMAP_INDEX, 32'(sb));
      reg_read_word(REG_REMAP_DATA, value);
      if (value[12:0] != 13'(firmware_map[sb]) || value[31:13] != 0)
        fail($sformatf("REMAP_DATA of superblock %0d reads %08h after reload", sb, value));
    end
    push_spares(spares);
    reg_write_word(REG_DISTURB, 32'(disturb));
    reg_write_word(REG_PROMOTE, no_fills ? 32'h0 : 32'(promote));
    wait_flash_drained(200000);
    reg_write_word(REG_CONTROL, 32'h1);
  endtask

  task automatic push_spares(int count);
    logic [31:0] value;
    reg_read_word(REG_SPARE_PUSH, value);
    if (value[4:0] != 5'(spare_queue.size()))
      fail($sformatf("SPARE_PUSH shows %0d entries, bench pushed %0d", value[4:0], spare_queue.size()));
    // the block may pop the spare before reg_ack returns, so it is queued here first
    for (int i = 0; i < count && spare_queue.size() < 16; i++) begin
      int spare = next_spare();
      spare_queue.push_back(spare);
      reg_write_word(REG_SPARE_PUSH, 32'(spare));
    end
  endtask

  // Spares are spread over 4096 to 8191, so each of their low twelve bits takes both values in a run.
  function automatic int next_spare();
    int spare;
    bit mapped;
    do begin
      spare = 4096 + (spare_serial * 1237 + 77) % 4096;
      spare_serial++;
      mapped = 1'b0;
      foreach (firmware_map[sb])
        if (firmware_map[sb] == spare)
          mapped = 1'b1;
    end while (mapped);
    return spare;
  endfunction

  task automatic firmware_acknowledge();
    logic [31:0] value;
    int entry;
    longint read_start = cycle;
    reg_read_word(REG_RELOC_COMMIT, value);
    // the commit takes its bubbles a few cycles after the last COPY completion, so only an old commit must show
    if (!value[31] && commit_queue.size() > 0 && commit_cycle[commit_queue[0]] + 24 < read_start)
      fail($sformatf("RELOC_COMMIT reads %08h while superblock %0d has been committed since core cycle %0d", value,
                     reloc_sb[commit_queue[0]], commit_cycle[commit_queue[0]]));
    if (!value[31] && value != 0)
      fail($sformatf("RELOC_COMMIT reads %08h with bit 31 clear, expected 0", value));
    if (!value[31])
      return;
    if (commit_queue.size() == 0)
      fail($sformatf("RELOC_COMMIT reads %08h with no committed relocation", value));
    entry = commit_queue[0];
    if (value[27:16] != 12'(reloc_sb[entry]) || value[12:0] != 13'(reloc_new[entry]))
      fail($sformatf("RELOC_COMMIT reads %08h, oldest commit is superblock %0d to %0d", value,
                     reloc_sb[entry], reloc_new[entry]));
    firmware_map[reloc_sb[entry]] = reloc_new[entry];
    reloc_state[entry] = RELOC_ACKING;
    reg_write_word(REG_RELOC_COMMIT, 32'h0);
    if (reloc_state[entry] == RELOC_ACKING)
      reloc_state[entry] = RELOC_RETIRING;
    reloc_ack_cycle[entry] = cycle;
    void'(commit_queue.pop_front());
  endtask

  task automatic firmware_pop_retired();
    logic [31:0] value;
    int expected;
    forever begin
      reg_read_word(REG_RETIRED_POP, value);
      if (!value[31] && value != 0)
        fail($sformatf("RETIRED_POP reads %08h when empty, expected 0", value));
      if (!value[31])
        return;
      if (retired_expect.size() == 0)
        fail($sformatf("RETIRED_POP reads %08h with nothing erased", value));
      expected = retired_expect.pop_front();
      if (value[30:0] != 31'(expected))
        fail($sformatf("RETIRED_POP reads %08h, expected %08h", value, 32'h8000_0000 | expected));
    end
  endtask

  task automatic firmware_service();
    forever begin
      #1500;
      if (service_enable && core_rst_n && run_state == 2) begin
        service_busy = 1'b1;
        firmware_acknowledge();
        firmware_pop_retired();
        if (spare_queue.size() < 2)
          push_spares(2);
        service_busy = 1'b0;
      end
    end
  endtask

  task automatic stop_service();
    service_enable = 1'b0;
    while (service_busy || reg_busy)
      @(posedge reg_clk);
  endtask

  // STATISTICS
  task automatic read_statistic(int index, output logic [31:0] value);
    reg_read_word(REG_STAT_BASE + 16'(4 * index), value);
  endtask

  function automatic string stat_name(int index);
    case (index)
      STAT_ACCEPTED: return "ACCEPTED";
      STAT_FLASH_READS: return "FLASH_READS";
      STAT_FLASH_PROGRAMS: return "FLASH_PROGRAMS";
      STAT_DRAM_HITS: return "DRAM_HITS";
      STAT_RESERVED: return "RESERVED_OPCODES";
      STAT_UNKNOWN_CPL: return "UNKNOWN_CPL";
      STAT_ERROR_CPL: return "ERROR_CPL";
      STAT_CPL_BEFORE_RUN: return "CPL_BEFORE_RUN";
      STAT_RELOCATIONS: return "RELOCATIONS";
      STAT_FILLS_INSTALLED: return "FILLS_INSTALLED";
      STAT_FILLS_CANCELLED: return "FILLS_CANCELLED";
      STAT_DRAM_DROPPED: return "DRAM_DROPPED";
      default: return "HOLDS";
    endcase
  endfunction

  task automatic check_statistics();
    logic [31:0] value [STAT_COUNT];
    logic [31:0] status;
    longint lost_reads = 0;
    for (int t = 0; t < 16384; t++)
      if (request_live[t] && request_may_drop[t] && request_opcode[t] == 0 && request_dram[t] == 0 &&
          request_flash[t] == 0)
        lost_reads++;
    for (int i = 0; i < STAT_COUNT; i++)
      read_statistic(i, value[i]);
    // a bound of -1 is open
    for (int i = 0; i < STAT_COUNT; i++) begin
      longint lowest = stat_expect[i];
      longint highest = stat_expect[i];
      if ((i == STAT_DRAM_HITS || i == STAT_FILLS_INSTALLED) && mem_reset_since_core)
        highest = -1;
      if (i == STAT_DRAM_DROPPED) begin
        lowest = lost_reads;
        highest = mem_reset_since_core ? -1 : lost_reads;
      end
      if (i == STAT_FILLS_CANCELLED) begin
        // an install whose FILL a mem reset dropped is counted by the block but never seen at the DRAM port
        lowest = fill_reads_issued - (mem_reset_since_core ? longint'(value[STAT_FILLS_INSTALLED]) :
                                      stat_expect[STAT_FILLS_INSTALLED]);
        highest = mem_reset_since_core ? -1 : lowest + fills_unseen;
      end
      if (i == STAT_HOLDS) begin
        lowest = definite_holds;
        highest = possible_holds;
      end
      if (longint'(value[i]) < lowest || (highest >= 0 && longint'(value[i]) > highest))
        fail($sformatf("statistic %s is %0d, bench counted %s", stat_name(i), value[i],
                       lowest == highest ? $sformatf("%0d", lowest) :
                       highest < 0 ? $sformatf("at least %0d", lowest) :
                       $sformatf("%0d to %0d", lowest, highest)));
    end
    if (longint'(value[STAT_FILLS_INSTALLED]) + longint'(value[STAT_FILLS_CANCELLED]) < fill_reads_issued)
      fail($sformatf("FILLS_INSTALLED + FILLS_CANCELLED = %0d, below the %0d FILL_READs issued",
                     value[STAT_FILLS_INSTALLED] + value[STAT_FILLS_CANCELLED], fill_reads_issued));
    reg_read_word(REG_STATUS, status);
    if (!status[0] || status[3])
      fail($sformatf("STATUS %08h: init_done clear or mem blackout set at the end", status));
    if (status[1] != (value[STAT_DRAM_DROPPED] != 0) && !mem_reset_since_core)
      fail($sformatf("STATUS.dram_lost is %0d with DRAM_DROPPED %0d", status[1], value[STAT_DRAM_DROPPED]));
    if (status[4] != cpl_dropped_expect && !cpl_dropped_free)
      fail($sformatf("STATUS %08h: cpl_dropped is %0d, bench expects %0d", status, status[4], cpl_dropped_expect));
    if (status[19:16] != 0 || status[27:24] != 0)
      fail($sformatf("STATUS %08h: fill or hold-queue entries in use when idle", status));
    if (status[12:8] != 5'(count_relocation_entries()))
      fail($sformatf("STATUS %08h: %0d relocation entries in use, bench expects %0d", status, status[12:8],
                     count_relocation_entries()));
    $display("note: statistics %0d accepted, %0d flash reads, %0d programs, %0d DRAM hits, %0d reserved, %0d unknown, %0d errors, %0d before run, %0d relocations, %0d fills, %0d cancelled, %0d dropped, %0d holds",
             value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
             value[10], value[11], value[12]);
    $display("note: HOLDS %0d against %0d to %0d, FILLS_CANCELLED %0d against %0d to %0d", value[STAT_HOLDS],
             definite_holds, possible_holds, value[STAT_FILLS_CANCELLED],
             fill_reads_issued - stat_expect[STAT_FILLS_INSTALLED],
             fill_reads_issued - stat_expect[STAT_FILLS_INSTALLED] + fills_unseen);
  endtask

  function automatic int count_relocation_entries();
    int count = expected_queued_relocations;
    for (int e = 0; e < 16; e++)
      if (reloc_state[e] != RELOC_FREE)
        count++;
    return count;
  endfunction

  // QUIET AND FINAL CHECKS
  task automatic stop_traffic();
    generator = GEN_NONE;
    while (host_have || host_queue.size() > 0)
      @(posedge core_clk);
  endtask

  task automatic wait_quiet(int limit);
    int quiet = 0;
    int waited = 0;
    while (quiet < 40) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        foreach (completion_queue[i])
          $display("note: pending completion %08h due at cycle %0d", completion_queue[i].data, completion_queue[i].due);
        fail($sformatf("block did not go quiet: host %0d/%0d, flash queue %0d, completions %0d/%0d, flash valid %0d, dram valid %0d",
                       host_have, host_queue.size(), flash_queue.size(), completion_queue.size(), completion_have,
                       flash_cmd_valid, dram_cmd_valid));
      end
      if (host_have || host_queue.size() > 0 || flash_queue.size() > 0 || completion_queue.size() > 0 ||
          completion_have || inject_queue.size() > 0 || flash_cmd_valid === 1'b1 || dram_cmd_valid === 1'b1)
        quiet = 0;
      else
        quiet++;
    end
  endtask

  task automatic check_requests_done();
    for (int t = 0; t < 16384; t++) begin
      if (request_live[t] && !(request_may_drop[t] && request_opcode[t] == 0))
        fail($sformatf("request tag %0d (%s %s) produced no command", t, request_opcode[t] == 0 ? "read" : "write",
                       address_text(request_addr[t])));
      if (request_expect_dram_write[t] && request_dram[t] == 0 && !request_way_taken[t])
        fail($sformatf("fill installed after write tag %0d to its page, which got no DRAM WRITE", t));
    end
  endtask

  task automatic final_checks();
    stop_traffic();
    wait_quiet(400000);
    check_requests_done();
    check_statistics();
  endtask

  task automatic finish_run();
    if (latency_count > 0)
      $display("note: %0d flash commands timed, largest acceptance-to-command latency %0d cycles", latency_count,
               latency_max);
    if (dram_latency_count > 0)
      $display("note: %0d DRAM commands timed, largest acceptance-to-FIFO-write latency %0d cycles",
               dram_latency_count, dram_latency_cycles);
    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // TRAFFIC
  int hot_sb = 100;
  int hot_pages = 32;
  int second_hot_sb = 300;
  int second_hot_base = 64;
  int second_hot_pages = 16;
  int disturb_sb = 200;
  int workload_phase = 0;
  int write_pct = 30;
  int reserved_pct = 0;
  int pool_sb [8] = '{16, 17, 18, 19, 20, 21, 22, 23};
  int focus_sb = 40;

  function automatic logic [30:0] cold_address();
    int sb;
    do
      sb = random_range(0, 4095);
    while (sb == hot_sb || sb == second_hot_sb || sb == disturb_sb || (sb >= 16 && sb <= 40));
    return line_address(sb, random_range(0, 2047), random_range(0, 255));
  endfunction

  function automatic logic [30:0] hot_address(bit second);
    if (second)
      return line_address(second_hot_sb, second_hot_base + random_range(0, second_hot_pages - 1),
                          random_range(0, 255));
    return line_address(hot_sb, random_range(0, hot_pages - 1), random_range(0, 255));
  endfunction

  function automatic logic [30:0] focus_address(int sb);
    int entry = reloc_entry_of(sb);
    int page = random_range(0, 2047);
    if (entry >= 0 && reloc_state[entry] == RELOC_COPYING && chance(70))
      page = (reloc_ptr[entry] + random_range(-2, 3)) & 2047;
    return line_address(sb, page, random_range(0, 3));
  endfunction

  function automatic host_request_t generate_request();
    host_request_t request;
    int where = random_range(0, 99);
    request.tag = '0;
    if (generator == GEN_WRITES) begin
      request.opcode = 3'd1;
      request.addr = cold_address();
      return request;
    end
    if (generator == GEN_HOT) begin
      request.opcode = 3'd0;
      request.addr = hot_address(1'b0);
      return request;
    end
    if (generator == GEN_WORKLOAD) begin
      request.opcode = chance(70) ? 3'd0 : 3'd1;
      if (request.opcode == 0) begin
        case (workload_phase)
          0: request.addr = where < 60 ? hot_address(1'b0) : cold_address();
          1: request.addr = where < 50 ? hot_address(1'b0) :
                            where < 75 ? line_address(disturb_sb, random_range(0, 2047), random_range(0, 255)) :
                            cold_address();
          default: request.addr = where < 40 ? hot_address(1'b0) : where < 60 ? hot_address(1'b1) :
                                  where < 62 ? focus_address(disturb_sb) : cold_address();
        endcase
      end else begin
        request.addr = where < 10 ? hot_address(1'b0) : (workload_phase >= 2 && where < 15) ? hot_address(1'b1) :
                       (workload_phase >= 2 && where < 20) ? focus_address(disturb_sb) : cold_address();
      end
      return request;
    end
    if (chance(reserved_pct)) begin
      request.opcode = 3'(random_range(2, 7));
      request.addr = cold_address();
      return request;
    end
    request.opcode = chance(write_pct) ? 3'd1 : 3'd0;
    if (where < 30)
      request.addr = hot_address(where < 10);
    else if (where < 55)
      request.addr = line_address(pool_sb[random_range(0, 7)], random_range(0, 3), random_range(0, 3));
    else if (where < 70)
      request.addr = focus_address(focus_sb);
    else
      request.addr = cold_address();
    return request;
  endfunction

  task automatic send(logic [30:0] addr, int opcode);
    host_request_t request;
    request.addr = addr;
    request.opcode = 3'(opcode);
    request.tag = '0;
    host_queue.push_back(request);
  endtask

  task automatic wait_sent();
    int waited = 0;
    while (host_have || host_queue.size() > 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > 100000)
        fail("host requests not accepted");
    end
  endtask

  // directed access: send one request and return its tag once accepted
  task automatic access(logic [30:0] addr, int opcode, output int tag);
    send(addr, opcode);
    wait_sent();
    tag = last_accept_tag;
  endtask

  // returns in the cycle after the edge that accepted a request with this address and opcode
  task automatic wait_accepted(logic [30:0] addr, int opcode);
    int waited = 0;
    forever begin
      @(posedge core_clk);
      #(DRIVE);
      if (last_accept_cycle == cycle && request_addr[last_accept_tag] == addr &&
          request_opcode[last_accept_tag] == 3'(opcode))
        break;
      waited++;
      if (waited > 100000)
        fail($sformatf("%s not accepted", address_text(addr)));
    end
  endtask

  task automatic wait_read_done(int tag, int limit);
    int waited = 0;
    while (request_live[tag]) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("read tag %0d not answered", tag));
    end
  endtask

  // INCLUDED TESTS
  `include "aveiro_tsu_blackout.svh"
  `include "aveiro_tsu_port_retry.svh"
  `include "aveiro_tsu_tests.svh"

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    no_fills = $test$plusargs("no_fills");
    void'($urandom(seed));
    clear_bench_state();
    firmware_map[1234] = 4500;
    firmware_map[3000] = 5000;
    phys_initial[4500] = 1234;
    phys_initial[5000] = 3000;
    phys_initial[1234] = -1;
    phys_initial[3000] = -1;
    check_forced_low();
    fork
      firmware_service();
    join_none
    run_test();
  end

endmodule
