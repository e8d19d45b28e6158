// Ordering checks, routing and the hold queue of the request pipeline.
module tsu_hazard #(
  parameter int DEPTH = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // P0 slot
  input  logic [3:0]            p0_kind,
  input  logic [30:0]           p0_addr,
  input  logic [13:0]           p0_tag,
  input  logic                  p0_write,
  input  logic                  p0_replay,
  input  logic [2:0]            p0_hold_index,
  input  logic [3:0]            p0_op_index,
  input  logic [12:0]           p0_op_value,

  // relocation table
  input  logic [16*12-1:0]      reloc_sb,
  input  logic [15:0]           reloc_compare_valid,
  input  logic [15:0]           reloc_copying,
  input  logic [15:0]           reloc_committed,
  input  logic [15:0]           reloc_copy_in_flight,
  input  logic [15:0]           reloc_advanced,
  input  logic [16*13-1:0]      reloc_old,
  input  logic [16*13-1:0]      reloc_new,
  input  logic [16*12-1:0]      reloc_pointer,
  input  logic                  reloc_free_any,
  input  logic [3:0]            reloc_free_index,
  input  logic                  copy_event_valid,
  input  logic [3:0]            copy_event_index,

  // read tracker
  input  logic [DEPTH*23-1:0]   tracker_page,
  input  logic [DEPTH-1:0]      tracker_valid,
  input  logic [DEPTH-1:0]      tracker_release,
  input  logic                  tracker_free_any,
  input  logic [DEPTH-1:0]      tracker_free_onehot,
  input  logic [5:0]            tracker_free_index,
  input  logic                  release_event_valid,
  input  logic [5:0]            release_event_index,

  // fill table
  input  logic [8*23-1:0]       fill_page,
  input  logic [7:0]            fill_busy,
  input  logic [7:0]            fill_installed,
  input  logic [7:0]            fill_cancellable,
  input  logic [7:0]            fill_cancelled,
  input  logic [8*3-1:0]        fill_way,
  input  logic                  fill_free_any,
  input  logic [2:0]            fill_free_index,

  // lookups at P2 and P3
  input  logic [12:0]           p2_remap_phys,
  input  logic                  p2_dir_hit,
  input  logic [2:0]            p2_dir_way,
  input  logic [15:0]           p3_new_count,

  // control
  input  logic                  blackout,
  input  logic                  fifo_ready,
  input  logic                  sequence_clear,
  input  logic [15:0]           disturb_threshold,
  input  logic [15:0]           promote_threshold,
  input  logic                  replay_taken,

  // stage state for other units
  output logic [3:0]            p1_kind,
  output logic [30:0]           p1_addr,
  output logic [3:0]            p1_op_index_out,
  output logic [3:0]            p2_kind,
  output logic [30:0]           p2_addr,
  output logic [3:0]            p2_op_index,
  output logic [12:0]           p2_op_value,
  output logic                  p1_word_match,
  output logic                  p2_word_match,
  output logic [3:0]            p3_kind,
  output logic [30:0]           p3_addr,
  output logic [3:0]            p3_op_index,
  output logic                  p1_read,
  output logic                  p2_read,
  output logic                  p3_read,
  output logic                  p0_may_hold,
  output logic                  p1_may_hold,
  output logic                  p2_may_hold,
  output logic                  p3_may_hold,

  // P3 decisions
  output logic                  count_update,
  output logic                  flash_valid,
  output logic [63:0]           flash_command,
  output logic                  dram_valid,
  output logic [45:0]           dram_command,
  output logic                  tracker_allocate,
  output logic [22:0]           tracker_allocate_page,
  output logic [12:0]           tracker_allocate_phys,
  output logic [13:0]           tracker_allocate_tag,
  output logic                  reloc_allocate,
  output logic [11:0]           reloc_allocate_sb,
  output logic [12:0]           reloc_allocate_old,
  output logic                  fill_allocate,
  output logic [22:0]           fill_allocate_page,
  output logic [12:0]           fill_allocate_phys,
  output logic [7:0]            fill_cancel,
  output logic                  install_commit,
  output logic                  install_abort,

  // hold queue
  output logic                  replay_request,
  output logic [2:0]            replay_index,
  output logic [30:0]           replay_addr,
  output logic [13:0]           replay_tag,
  output logic                  replay_write,
  output logic [3:0]            hold_used,
  output logic                  hold_any,

  // statistics
  output logic                  stat_flash_read,
  output logic                  stat_flash_program,
  output logic                  stat_dram_hit,
  output logic                  stat_hold,
  output logic                  stat_dram_dropped
);

  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_COMMIT = 4'd2;
  localparam logic [3:0] KIND_DIR_INSTALL = 4'd8;

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_TRACKER = 2'd1;
  localparam logic [1:0] WAIT_COPY = 2'd2;

  // Lowest set bit of a vector, found per group of eight to keep the encoder shallow.
  function automatic logic [5:0] lowest_set(input logic [63:0] bits);
    logic [7:0] group_any;
    logic [2:0] group_low [8];
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[g*8 + b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = '0;
    for (int g = 7; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 3'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  // P1..P3 REQUEST STATE

  logic [30:0]      p1_addr_q;
  logic [3:0]       p1_kind_q;
  logic [13:0]      p1_tag;
  logic             p1_write;
  logic             p1_replay;
  logic [2:0]       p1_hold_index;
  logic [3:0]       p1_op_index;
  logic [12:0]      p1_op_value;
  logic [15:0]      p1_reloc_hit;
  logic [DEPTH-1:0] p1_tracker_hit;
  logic             p1_join;
  logic             p1_page_d1;
  logic             p1_page_d2;
  logic             p1_sb_d1;
  logic             p1_sb_d2;
  logic             p1_word_d1;
  logic             p1_word_d2;
  logic             p1_blackout;

  logic [30:0]      p2_addr_q;
  logic [3:0]       p2_kind_q;
  logic [13:0]      p2_tag;
  logic             p2_write;
  logic             p2_replay;
  logic [2:0]       p2_hold_index;
  logic [3:0]       p2_op_index_q;
  logic [12:0]      p2_op_value_q;
  logic [15:0]      p2_reloc_hit;
  logic [DEPTH-1:0] p2_tracker_hit;
  logic             p2_join;
  logic             p2_page_d1;
  logic             p2_sb_d1;
  logic             p2_word_d1;
  logic             p2_blackout;

  logic [30:0]      p3_addr_q;
  logic [3:0]       p3_kind_q;
  logic [13:0]      p3_tag;
  logic             p3_write;
  logic             p3_replay;
  logic [2:0]       p3_hold_index;
  logic [3:0]       p3_op_index_q;
  logic [15:0]      p3_reloc_hit;
  logic [DEPTH-1:0] p3_tracker_hit;
  logic             p3_join;
  logic             p3_hit;
  logic [10:0]      p3_slot;
  logic [7:0]       p3_fill_match;
  logic [12:0]      p3_remap_phys;
  logic [12:0]      p3_read_phys;
  logic [12:0]      p3_old;
  logic [12:0]      p3_new;
  logic             p3_below;
  logic             p3_at;
  logic             p3_at_next;
  logic             p3_parity_base;
  logic             p3_parity_read_phys;
  logic             p3_parity_remap;
  logic             p3_parity_both;
  logic             p3_dram_parity_base;

  assign p1_kind = p1_kind_q;
  assign p1_addr = p1_addr_q;
  assign p1_op_index_out = p1_op_index;
  assign p2_kind = p2_kind_q;
  assign p2_addr = p2_addr_q;
  assign p2_op_index = p2_op_index_q;
  assign p2_op_value = p2_op_value_q;
  assign p1_word_match = p1_word_d2;
  assign p2_word_match = p2_word_d1;
  assign p3_kind = p3_kind_q;
  assign p3_addr = p3_addr_q;
  assign p3_op_index = p3_op_index_q;

  // Request classes
  logic p0_request;
  logic p1_request;
  logic p2_request;
  logic p3_request;

  assign p0_request = (p0_kind == KIND_REQUEST);
  assign p1_request = (p1_kind_q == KIND_REQUEST);
  assign p2_request = (p2_kind_q == KIND_REQUEST);
  assign p3_request = (p3_kind_q == KIND_REQUEST);
  assign p1_read = p1_request & ~p1_write;
  assign p2_read = p2_request & ~p2_write;
  assign p3_read = p3_request & ~p3_write;
  logic p1_host;
  logic p2_host;

  assign p1_host = p1_request & ~p1_replay;
  assign p2_host = p2_request & ~p2_replay;

  // P3 actions seen by requests behind
  logic             p3_hold;
  logic [DEPTH-1:0] tracker_allocate_onehot;
  logic [15:0]      reloc_allocate_onehot;
  logic [7:0]       fill_allocate_onehot;

  // P0 COMPARES

  logic [15:0]      p0_reloc_match;
  logic [DEPTH-1:0] p0_tracker_match;
  logic [7:0]       p0_queue_match;
  logic             p0_page_d3;
  logic             p0_sb_d3;

  logic [7:0]       queue_valid;
  logic [30:0]      queue_addr [8];

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      p0_reloc_match[e] = reloc_compare_valid[e] & (reloc_sb[e*12 +: 12] == p0_addr[30:19]);
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      p0_tracker_match[e] = tracker_valid[e] & (tracker_page[e*23 +: 23] == p0_addr[30:8]);
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      p0_queue_match[e] = queue_valid[e] & (queue_addr[e][30:8] == p0_addr[30:8]);
    end
  end

  assign p0_page_d3 = (p0_addr[30:8] == p3_addr_q[30:8]);
  assign p0_sb_d3 = (p0_addr[30:19] == p3_addr_q[30:19]);

  // A host request can only take a hold entry if it is a write, joins a held
  // page, or shares its page with a request ahead that may hold.
  logic p0_page_d1;
  logic p0_page_d2;

  assign p0_page_d1 = (p0_addr[30:8] == p1_addr_q[30:8]);
  assign p0_page_d2 = (p0_addr[30:8] == p2_addr_q[30:8]);
  assign p0_may_hold = p0_request & ~p0_replay & (p0_write | (|p0_queue_match) | (p0_page_d1 & p1_may_hold) | (p0_page_d2 & p2_may_hold) | (p0_page_d3 & p3_may_hold));

  // P1 REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_kind_q <= KIND_NONE;
      p1_may_hold <= 1'b0;
    end else begin
      p1_kind_q <= p0_kind;
      p1_may_hold <= p0_may_hold;
    end
  end

  always_ff @(posedge clk) begin
    p1_addr_q <= p0_addr;
    p1_tag <= p0_tag;
    p1_write <= p0_write;
    p1_replay <= p0_replay;
    p1_hold_index <= p0_hold_index;
    p1_op_index <= p0_op_index;
    p1_op_value <= p0_op_value;
    p1_reloc_hit <= p0_reloc_match | (p0_sb_d3 ? reloc_allocate_onehot : 16'd0);
    p1_tracker_hit <= (p0_tracker_match & ~tracker_release) | (p0_page_d3 ? tracker_allocate_onehot : '0);
    p1_join <= p0_request & ~p0_replay & ((|p0_queue_match) | (p0_page_d3 & p3_hold));
    p1_page_d1 <= p0_page_d1;
    p1_page_d2 <= p0_page_d2;
    p1_sb_d1 <= (p0_addr[30:19] == p1_addr_q[30:19]);
    p1_sb_d2 <= (p0_addr[30:19] == p2_addr_q[30:19]);
    p1_word_d1 <= (p0_addr[30:23] == p1_addr_q[30:23]) & (p0_addr[20:19] == p1_addr_q[20:19]);
    p1_word_d2 <= (p0_addr[30:23] == p2_addr_q[30:23]) & (p0_addr[20:19] == p2_addr_q[20:19]);
    p1_blackout <= blackout;
  end

  // P2 REGISTER
  // A relocation entry that frees in flight leaves the hit vector at the next stage. A read ahead can
  // then allocate a new entry for the same superblock, and the hit must never hold both entries.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_kind_q <= KIND_NONE;
      p2_may_hold <= 1'b0;
    end else begin
      p2_kind_q <= p1_kind_q;
      p2_may_hold <= p1_may_hold;
    end
  end

  always_ff @(posedge clk) begin
    p2_addr_q <= p1_addr_q;
    p2_tag <= p1_tag;
    p2_write <= p1_write;
    p2_replay <= p1_replay;
    p2_hold_index <= p1_hold_index;
    p2_op_index_q <= p1_op_index;
    p2_op_value_q <= p1_op_value;
    p2_reloc_hit <= (p1_reloc_hit & reloc_compare_valid) | (p1_sb_d2 ? reloc_allocate_onehot : 16'd0);
    p2_tracker_hit <= (p1_tracker_hit & ~tracker_release) | (p1_page_d2 ? tracker_allocate_onehot : '0);
    p2_join <= p1_join | (p1_host & p1_page_d2 & p3_hold);
    p2_page_d1 <= p1_page_d1;
    p2_sb_d1 <= p1_sb_d1;
    p2_word_d1 <= p1_word_d1;
    p2_blackout <= p1_blackout | blackout;
  end

  // P2 RESOLVE

  // relocation entry of the request
  // A commit leaves the mapping of its entry unchanged, because the copy
  // pointer has already passed the last page, so requests in flight need no
  // commit compare. Writes are checked again against the live pointer in P3.
  logic        map_copying;
  logic        map_committed;
  logic [11:0] map_pointer;
  logic [12:0] map_old;
  logic [12:0] map_new;
  logic        map_below;
  logic        map_at;
  logic        map_at_next;
  logic [12:0] map_read_phys;

  always_comb begin
    map_copying = 1'b0;
    map_committed = 1'b0;
    map_pointer = '0;
    map_old = '0;
    map_new = '0;
    for (int e = 0; e < 16; e++) begin
      map_copying = map_copying | (p2_reloc_hit[e] & reloc_copying[e]);
      map_committed = map_committed | (p2_reloc_hit[e] & reloc_committed[e]);
      map_pointer = map_pointer | ({12{p2_reloc_hit[e]}} & reloc_pointer[e*12 +: 12]);
      map_old = map_old | ({13{p2_reloc_hit[e]}} & reloc_old[e*13 +: 13]);
      map_new = map_new | ({13{p2_reloc_hit[e]}} & reloc_new[e*13 +: 13]);
    end
  end

  assign map_below = ({1'b0, p2_addr_q[18:8]} < map_pointer);
  assign map_at = ({1'b0, p2_addr_q[18:8]} == map_pointer);
  assign map_at_next = ({1'b0, p2_addr_q[18:8]} == (map_pointer + 12'd1));
  assign map_read_phys = (map_committed | (map_copying & map_below)) ? map_new : p2_remap_phys;

  // fill entries of the page, with an install seen by the requests in flight
  logic [7:0] p2_fill_match;
  logic [7:0] install_now_onehot;
  logic [7:0] p2_fill_hit;
  logic [2:0] p2_fill_way;
  logic       p2_hit;
  logic [2:0] p2_way;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      p2_fill_match[e] = fill_busy[e] & (fill_page[e*23 +: 23] == p2_addr_q[30:8]);
    end
  end

  always_comb begin
    p2_fill_way = '0;
    for (int e = 0; e < 8; e++) begin
      install_now_onehot[e] = install_commit & (p3_op_index_q[2:0] == 3'(e));
      p2_fill_hit[e] = p2_fill_match[e] & (fill_installed[e] | install_now_onehot[e]);
      p2_fill_way = p2_fill_way | ({3{p2_fill_hit[e]}} & fill_way[e*3 +: 3]);
    end
  end

  assign p2_hit = (p2_dir_hit | (|p2_fill_hit)) & ~p2_blackout & ~blackout;
  always_comb begin
    if (p2_kind_q == KIND_DIR_INSTALL) begin
      p2_way = p2_op_value_q[2:0];
    end else if (p2_dir_hit) begin
      p2_way = p2_dir_way;
    end else begin
      p2_way = p2_fill_way;
    end
  end

  // P3 REGISTER

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_kind_q <= KIND_NONE;
      p3_may_hold <= 1'b0;
    end else begin
      p3_kind_q <= p2_kind_q;
      p3_may_hold <= p2_may_hold;
    end
  end

  always_ff @(posedge clk) begin
    p3_addr_q <= p2_addr_q;
    p3_tag <= p2_tag;
    p3_write <= p2_write;
    p3_replay <= p2_replay;
    p3_hold_index <= p2_hold_index;
    p3_op_index_q <= p2_op_index_q;
    p3_reloc_hit <= (p2_reloc_hit & reloc_compare_valid) | (p2_sb_d1 ? reloc_allocate_onehot : 16'd0);
    p3_tracker_hit <= (p2_tracker_hit & ~tracker_release) | (p2_page_d1 ? tracker_allocate_onehot : '0);
    p3_join <= p2_join | (p2_host & p2_page_d1 & p3_hold);
    p3_hit <= p2_hit;
    p3_slot <= {p2_addr_q[15:8], p2_way};
    p3_fill_match <= p2_fill_match | (p2_page_d1 ? fill_allocate_onehot : 8'd0);
    p3_remap_phys <= p2_remap_phys;
    p3_read_phys <= map_read_phys;
    p3_old <= map_old;
    p3_new <= map_new;
    p3_below <= map_below;
    p3_at <= map_at;
    p3_at_next <= map_at_next;
    p3_parity_base <= ^{p2_tag, p2_addr_q[18:0]};
    p3_parity_read_phys <= ^map_read_phys;
    p3_parity_remap <= ^p2_remap_phys;
    p3_parity_both <= ^{map_old, map_new};
    p3_dram_parity_base <= ^{p2_tag, p2_addr_q[7:0]};
  end

  // P3 DECIDE

  // live relocation state of the entry
  logic live_copying;
  logic live_committed;
  logic live_in_flight;
  logic live_advanced;
  logic live_below;
  logic live_at;
  logic reloc_hit_any;

  assign live_copying = |(p3_reloc_hit & reloc_copying);
  assign live_committed = |(p3_reloc_hit & reloc_committed);
  assign live_in_flight = |(p3_reloc_hit & reloc_copy_in_flight);
  assign live_advanced = |(p3_reloc_hit & reloc_advanced);
  assign live_below = p3_below | (live_advanced & p3_at);
  assign live_at = live_advanced ? p3_at_next : p3_at;
  assign reloc_hit_any = |(p3_reloc_hit & reloc_compare_valid);

  // hazards
  logic [DEPTH-1:0] tracker_pending;
  logic             tracker_hazard;
  logic             copy_hazard;
  logic             write_both;

  assign tracker_pending = p3_tracker_hit & tracker_valid & ~tracker_release;
  assign tracker_hazard = |tracker_pending;
  assign copy_hazard = live_copying & live_at & live_in_flight;
  assign write_both = live_committed | (live_copying & live_below);

  assign p3_hold = p3_request & (p3_join | (p3_write & (tracker_hazard | copy_hazard)));

  // routes
  logic read_issue;
  logic read_flash;
  logic read_dram;
  logic write_issue;
  logic dram_wanted;
  logic dram_drop;
  logic fill_page_busy;

  assign read_issue = p3_read & ~p3_join;
  assign read_flash = read_issue & ~p3_hit;
  assign read_dram = read_issue & p3_hit;
  assign write_issue = p3_request & p3_write & ~p3_hold;
  assign install_commit = (p3_kind_q == KIND_DIR_INSTALL) & ~fill_cancelled[p3_op_index_q[2:0]] & ~blackout;
  assign install_abort = (p3_kind_q == KIND_DIR_INSTALL) & ~install_commit;
  assign dram_wanted = read_dram | (write_issue & p3_hit) | install_commit;
  assign dram_drop = dram_wanted & (blackout | ~fifo_ready);
  assign fill_page_busy = |p3_fill_match;

  // count update and thresholds
  logic disturb_crossed;
  logic promote_crossed;

  assign count_update = read_flash | (p3_kind_q == KIND_COMMIT);
  assign disturb_crossed = (disturb_threshold != 16'd0) & (p3_new_count >= disturb_threshold);
  assign promote_crossed = (promote_threshold != 16'd0) & (p3_new_count >= promote_threshold);

  // allocations
  assign tracker_allocate = read_flash & tracker_free_any;
  assign tracker_allocate_page = p3_addr_q[30:8];
  assign tracker_allocate_phys = p3_read_phys;
  assign tracker_allocate_tag = p3_tag;

  assign reloc_allocate = read_flash & disturb_crossed & ~reloc_hit_any & reloc_free_any;
  assign reloc_allocate_sb = p3_addr_q[30:19];
  assign reloc_allocate_old = p3_read_phys;

  assign fill_allocate = read_flash & promote_crossed & ~reloc_hit_any & ~fill_page_busy & fill_free_any & ~blackout;
  assign fill_allocate_page = p3_addr_q[30:8];
  assign fill_allocate_phys = p3_read_phys;

  assign fill_cancel = {8{write_issue}} & p3_fill_match & fill_cancellable;

  assign tracker_allocate_onehot = {DEPTH{tracker_allocate}} & tracker_free_onehot;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      reloc_allocate_onehot[e] = reloc_allocate & (reloc_free_index == 4'(e));
    end
    for (int e = 0; e < 8; e++) begin
      fill_allocate_onehot[e] = fill_allocate & (fill_free_index == 3'(e));
    end
  end

  // flash command
  logic parity_read;
  logic parity_program;
  logic parity_both;

  assign parity_read = p3_parity_base ^ p3_parity_read_phys ^ (^tracker_free_index) ^ 1'b1;
  assign parity_program = p3_parity_base ^ p3_parity_remap ^ 1'b1;
  assign parity_both = p3_parity_base ^ p3_parity_both ^ 1'b1;

  assign flash_valid = read_flash | write_issue;

  always_comb begin
    if (!p3_write) begin
      flash_command = {3'd0, 7'd0, tracker_free_index, p3_tag, p3_read_phys, p3_addr_q[18:0], 1'b1, parity_read};
    end else if (write_both) begin
      flash_command = {3'd2, p3_old, p3_tag, p3_new, p3_addr_q[18:0], 1'b0, parity_both};
    end else begin
      flash_command = {3'd1, 13'd0, p3_tag, p3_remap_phys, p3_addr_q[18:0], 1'b0, parity_program};
    end
  end

  // DRAM command with its sequence number
  logic [9:0] sequence_number;
  logic [1:0] dram_opcode;
  logic [13:0] dram_tag;
  logic [7:0] dram_line;
  logic dram_parity;

  always_ff @(posedge clk) begin
    if (!rst_n || sequence_clear) begin
      sequence_number <= '0;
    end else if (dram_valid) begin
      sequence_number <= sequence_number + 10'd1;
    end
  end

  always_comb begin
    if (install_commit) begin
      dram_opcode = 2'd2;
      dram_tag = {11'd0, p3_op_index_q[2:0]};
      dram_line = 8'd0;
      dram_parity = ^{dram_opcode, dram_tag, p3_slot, sequence_number};
    end else begin
      dram_opcode = {1'b0, p3_write};
      dram_tag = p3_tag;
      dram_line = p3_addr_q[7:0];
      dram_parity = p3_dram_parity_base ^ p3_write ^ (^p3_slot) ^ (^sequence_number);
    end
  end

  assign dram_valid = dram_wanted & ~dram_drop;
  assign dram_command = {dram_opcode, dram_tag, p3_slot, dram_line, sequence_number, dram_parity};

  // statistics
  assign stat_flash_read = read_flash;
  assign stat_flash_program = write_issue;
  assign stat_dram_hit = (read_issue | write_issue) & p3_hit;
  assign stat_hold = p3_hold & ~p3_replay;
  assign stat_dram_dropped = dram_drop;

  // HOLD QUEUE

  logic [13:0] queue_tag [8];
  logic [7:0]  queue_write;
  logic [1:0]  queue_wait [8];
  logic [5:0]  queue_wait_index [8];
  logic [7:0]  queue_ready;
  logic [7:0]  queue_in_flight;
  logic [7:0]  queue_blockers [8];
  logic [7:0]  queue_older [8];

  logic [7:0]  queue_free_now;
  logic [7:0]  queue_insert;
  logic [7:0]  queue_update;
  logic [2:0]  queue_free_index;
  logic [7:0]  queue_page_match;
  logic [7:0]  queue_eligible;
  logic [7:0]  queue_oldest;
  logic [1:0]  hold_wait;
  logic [5:0]  hold_wait_index;
  logic        hold_ready;
  logic [5:0]  tracker_wait_index;
  logic [3:0]  copy_wait_index;

  // first free queue entry
  always_comb begin
    queue_free_index = '0;
    for (int e = 7; e >= 0; e--) begin
      if (!queue_valid[e]) begin
        queue_free_index = 3'(e);
      end
    end
  end

  // entry awaited by a held request
  logic [63:0] tracker_pending_wide;

  always_comb begin
    tracker_pending_wide = '0;
    tracker_pending_wide[DEPTH-1:0] = tracker_pending;
  end

  assign tracker_wait_index = lowest_set(tracker_pending_wide);

  // one entry at most matches the superblock
  always_comb begin
    copy_wait_index = '0;
    for (int e = 0; e < 16; e++) begin
      copy_wait_index = copy_wait_index | ({4{p3_reloc_hit[e]}} & 4'(e));
    end
  end

  always_comb begin
    if (p3_write && tracker_hazard) begin
      hold_wait = WAIT_TRACKER;
      hold_wait_index = tracker_wait_index;
      hold_ready = 1'b0;
    end else if (p3_write && copy_hazard) begin
      hold_wait = WAIT_COPY;
      hold_wait_index = {2'd0, copy_wait_index};
      hold_ready = copy_event_valid & (copy_event_index == copy_wait_index);
    end else begin
      hold_wait = WAIT_NONE;
      hold_wait_index = '0;
      hold_ready = 1'b1;
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      queue_free_now[e] = p3_request & p3_replay & ~p3_hold & (p3_hold_index == 3'(e));
      queue_update[e] = p3_hold & p3_replay & (p3_hold_index == 3'(e));
      queue_insert[e] = p3_hold & ~p3_replay & (queue_free_index == 3'(e));
      queue_page_match[e] = queue_valid[e] & ~queue_free_now[e] & (queue_addr[e][30:8] == p3_addr_q[30:8]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        queue_valid[e] <= 1'b0;
        queue_in_flight[e] <= 1'b0;
        queue_ready[e] <= 1'b0;
      end else if (queue_insert[e]) begin
        queue_valid[e] <= 1'b1;
        queue_in_flight[e] <= 1'b0;
        queue_ready[e] <= hold_ready;
      end else if (queue_update[e]) begin
        queue_in_flight[e] <= 1'b0;
        queue_ready[e] <= hold_ready;
      end else if (queue_free_now[e]) begin
        queue_valid[e] <= 1'b0;
        queue_in_flight[e] <= 1'b0;
      end else begin
        if (replay_taken && replay_index == 3'(e)) begin
          queue_in_flight[e] <= 1'b1;
        end
        if (release_event_valid && queue_wait[e] == WAIT_TRACKER && queue_wait_index[e] == release_event_index) begin
          queue_ready[e] <= 1'b1;
        end
        if (copy_event_valid && queue_wait[e] == WAIT_COPY && queue_wait_index[e][3:0] == copy_event_index) begin
          queue_ready[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (queue_insert[e]) begin
        queue_addr[e] <= p3_addr_q;
        queue_tag[e] <= p3_tag;
        queue_write[e] <= p3_write;
        queue_blockers[e] <= queue_page_match;
        queue_older[e] <= queue_valid & ~queue_free_now;
      end else begin
        queue_blockers[e] <= queue_blockers[e] & ~queue_free_now;
        queue_older[e] <= queue_older[e] & ~queue_free_now;
      end
      if (queue_insert[e] || queue_update[e]) begin
        queue_wait[e] <= hold_wait;
        queue_wait_index[e] <= hold_wait_index;
      end
    end
  end

  // oldest released entry goes back to P0
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      queue_eligible[e] = queue_valid[e] & queue_ready[e] & ~queue_in_flight[e] & (queue_blockers[e] == 8'd0);
    end
    for (int e = 0; e < 8; e++) begin
      queue_oldest[e] = queue_eligible[e] & ((queue_older[e] & queue_eligible) == 8'd0);
    end
  end

  // the age order leaves exactly one oldest eligible entry
  always_comb begin
    replay_index = '0;
    for (int e = 0; e < 8; e++) begin
      replay_index = replay_index | ({3{queue_oldest[e]}} & 3'(e));
    end
  end

  assign replay_request = |queue_eligible;
  assign replay_addr = queue_addr[replay_index];
  assign replay_tag = queue_tag[replay_index];
  assign replay_write = queue_write[replay_index];
  assign hold_any = |queue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_used <= '0;
    end else begin
      hold_used <= hold_used + 4'(|queue_insert) - 4'(|queue_free_now);
    end
  end

endmodule
