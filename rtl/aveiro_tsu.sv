// Read-disturb-aware tier steering unit, one slice of the host address space.
module aveiro_tsu #(
  parameter int OUTSTANDING_DEPTH = 39
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        mem_clk,
  input  logic        mem_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_clk,

  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [30:0] host_req_addr,
  input  logic [13:0] host_req_tag,
  input  logic [2:0]  host_req_opcode,

  output logic        flash_cmd_valid,
  input  logic        flash_cmd_ready,
  output logic [63:0] flash_cmd_data,

  input  logic        flash_cpl_valid,
  output logic        flash_cpl_ready,
  input  logic [31:0] flash_cpl_data,

  output logic        dram_cmd_valid,
  input  logic        dram_cmd_ready,
  output logic [45:0] dram_cmd_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_capture_mem,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  localparam int DEPTH = OUTSTANDING_DEPTH;

  // CLOCKS

  logic core_clock;
  logic mem_clock;
  logic reg_clock;
  logic pipe_clock;
  logic tracker_clock;
  logic engine_clock;

  tsu_occ #(
    .CAPTURE_SELECT (1'b0)
  ) u_core_occ (
    .func_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_capture_mem (scan_capture_mem),
    .clk_out          (core_clock)
  );

  tsu_occ #(
    .CAPTURE_SELECT (1'b1)
  ) u_mem_occ (
    .func_clk         (mem_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_capture_mem (scan_capture_mem),
    .clk_out          (mem_clock)
  );

  tsu_clock_mux u_reg_clock_mux (
    .clk0   (reg_clk),
    .clk1   (scan_clk),
    .select (scan_mode),
    .clk    (reg_clock)
  );

  // RESETS

  logic core_rst_sync_n;
  logic mem_rst_sync_n;
  logic reg_rst_sync_n;
  logic mem_reset_seen_n;
  logic core_reset_seen_n;
  logic fifo_write_rst_n;
  logic mem_raw_rst_n;

  assign mem_raw_rst_n = mem_rst_n & core_rst_n;

  tsu_reset_sync u_core_reset (
    .clk       (core_clock),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  tsu_reset_sync u_mem_reset (
    .clk       (mem_clock),
    .raw_rst_n (mem_raw_rst_n),
    .rst_n     (mem_rst_sync_n)
  );

  tsu_reset_sync u_mem_reset_seen (
    .clk       (core_clock),
    .raw_rst_n (mem_rst_n),
    .rst_n     (mem_reset_seen_n)
  );

  tsu_reset_sync u_reg_reset (
    .clk       (reg_clock),
    .raw_rst_n (reg_rst_n),
    .rst_n     (reg_rst_sync_n)
  );

  tsu_reset_sync u_core_reset_seen (
    .clk       (reg_clock),
    .raw_rst_n (core_rst_n),
    .rst_n     (core_reset_seen_n)
  );

  assign fifo_write_rst_n = core_rst_sync_n & mem_reset_seen_n;

  // INTERCONNECT

  logic                 run;
  logic [15:0]          disturb_threshold;
  logic [15:0]          promote_threshold;

  logic [3:0]           p0_kind;
  logic [30:0]          p0_addr;
  logic [13:0]          p0_tag;
  logic                 p0_write;
  logic                 p0_replay;
  logic [2:0]           p0_hold_index;
  logic [3:0]           p0_op_index;
  logic [12:0]          p0_op_value;
  logic                 p0_count_read;
  logic                 ready_q;
  logic                 front_busy;

  logic [3:0]           p1_kind;
  logic [30:0]          p1_addr;
  logic [3:0]           p1_op_index;
  logic [3:0]           p2_kind;
  logic [30:0]          p2_addr;
  logic [3:0]           p2_op_index;
  logic [12:0]          p2_op_value;
  logic                 p1_word_match;
  logic                 p2_word_match;
  logic [3:0]           p3_kind;
  logic [30:0]          p3_addr;
  logic [3:0]           p3_op_index;
  logic                 p1_read;
  logic                 p2_read;
  logic                 p3_read;
  logic                 p0_may_hold;
  logic                 p1_may_hold;
  logic                 p2_may_hold;
  logic                 p3_may_hold;

  logic [12:0]          p2_remap_phys;
  logic                 remap_write_request;
  logic                 remap_done_commit;
  logic [3:0]           remap_done_index;
  logic                 remap_done_register;

  logic                 p2_dir_hit;
  logic [2:0]           p2_dir_way;
  logic [7:0]           p2_way_valid;
  logic                 dir_write_request;
  logic                 dir_write_done;

  logic [15:0]          p3_new_count;
  logic [3:0]           count_free;
  logic                 count_update;

  logic                 request_flash_valid;
  logic [63:0]          request_flash_command;
  logic                 request_dram_valid;
  logic [45:0]          request_dram_command;
  logic                 tracker_allocate;
  logic [22:0]          tracker_allocate_page;
  logic [12:0]          tracker_allocate_phys;
  logic [13:0]          tracker_allocate_tag;
  logic                 reloc_allocate;
  logic [11:0]          reloc_allocate_sb;
  logic [12:0]          reloc_allocate_old;
  logic                 fill_allocate;
  logic [22:0]          fill_allocate_page;
  logic [12:0]          fill_allocate_phys;
  logic [7:0]           fill_cancel;
  logic                 install_commit;
  logic                 install_abort;
  logic                 replay_request;
  logic [2:0]           replay_index;
  logic [30:0]          replay_addr;
  logic [13:0]          replay_tag;
  logic                 replay_write;
  logic                 replay_taken;
  logic [3:0]           hold_used;
  logic                 hold_any;

  logic [DEPTH-1:0]     tracker_valid;
  logic [DEPTH*23-1:0]  tracker_page;
  logic [DEPTH*14-1:0]  tracker_tag;
  logic [DEPTH-1:0]     tracker_outstanding;
  logic                 tracker_free_any;
  logic [DEPTH-1:0]     tracker_free_onehot;
  logic [5:0]           tracker_free_index;
  logic [6:0]           tracker_free_count;
  logic                 tracker_erase_busy;

  logic [16*12-1:0]     reloc_sb;
  logic [15:0]          reloc_compare_valid;
  logic [15:0]          reloc_copying;
  logic [15:0]          reloc_committed;
  logic [15:0]          reloc_copy_in_flight;
  logic [15:0]          reloc_advanced;
  logic [16*13-1:0]     reloc_old;
  logic [16*13-1:0]     reloc_new;
  logic [16*12-1:0]     reloc_pointer;
  logic                 reloc_free_any;
  logic [3:0]           reloc_free_index;
  logic [4:0]           reloc_used;
  logic [15:0]          reloc_expect_valid;
  logic [16*14-1:0]     reloc_expect_tag;
  logic                 copy_event_valid;
  logic [3:0]           copy_event_index;
  logic                 reloc_command_valid;
  logic [63:0]          reloc_command;
  logic                 reloc_granted;
  logic                 commit_request;
  logic [3:0]           commit_index;
  logic [11:0]          commit_sb;
  logic [12:0]          commit_new;
  logic                 commit_taken;
  logic [12:0]          erase_phys;

  logic [8*23-1:0]      fill_page;
  logic [7:0]           fill_busy;
  logic [7:0]           fill_installed;
  logic [7:0]           fill_cancellable;
  logic [7:0]           fill_cancelled;
  logic [8*3-1:0]       fill_way;
  logic                 fill_free_any;
  logic [2:0]           fill_free_index;
  logic [3:0]           fill_used;
  logic                 dir_op_request;
  logic                 dir_op_install;
  logic [2:0]           dir_op_index;
  logic [7:0]           dir_op_set;
  logic [2:0]           dir_op_way;
  logic                 dir_op_taken;
  logic [2:0]           p2_victim_way;
  logic [14:0]          p2_install_tag;
  logic [7:0]           fill_expect_valid;
  logic                 fill_command_valid;
  logic                 fill_command_waiting;
  logic                 fill_command_loading;
  logic                 reloc_command_loading;
  logic                 engine_waiting;
  logic [63:0]          fill_command;
  logic                 fill_granted;
  logic                 fill_erase_busy;

  logic                 capture_valid;
  logic                 decode_valid;
  logic [DEPTH-1:0]     tracker_release;
  logic                 release_valid;
  logic [5:0]           release_index;
  logic                 reloc_event_valid;
  logic [3:0]           reloc_event_index;
  logic                 reloc_event_error;
  logic                 fill_event_valid;
  logic [2:0]           fill_event_index;
  logic                 fill_event_error;
  logic                 completion_ready;

  logic                 engine_space;
  logic                 engine_granted;
  logic [2:0]           flash_used;
  logic                 flash_out_valid;
  logic                 flash_sent_valid;
  logic [7:0]           flash_sent_id;
  logic                 tracker_sent;
  logic                 reloc_sent;
  logic                 fill_sent;

  logic [5:0]           fifo_free;
  logic                 fifo_side_ready;
  logic [5:0]           fifo_dropped;
  logic                 fifo_dropped_valid;
  logic [5:0]           fifo_write_ptr;
  logic [5:0]           fifo_read_ptr;

  logic                 init_active;
  logic [7:0]           init_word;
  logic                 init_done;
  logic                 sweep_active;
  logic [7:0]           sweep_word;
  logic                 blackout;
  logic                 sequence_clear;

  logic                 unit_request;
  logic                 unit_write;
  logic [15:0]          unit_address;
  logic [31:0]          unit_write_data;
  logic                 unit_done;
  logic [31:0]          unit_read_data;
  logic                 unit_busy;
  logic                 spare_push;
  logic [12:0]          spare_push_phys;
  logic                 retired_pop;
  logic                 commit_ack;
  logic [4:0]           spare_count;
  logic                 spare_full;
  logic                 retired_valid;
  logic                 retired_error;
  logic [12:0]          retired_phys;
  logic                 commit_valid;
  logic [11:0]          commit_head_sb;
  logic [12:0]          commit_head_new;

  logic                 stat_accepted;
  logic                 stat_reserved;
  logic                 stat_flash_read;
  logic                 stat_flash_program;
  logic                 stat_dram_hit;
  logic                 stat_hold;
  logic                 stat_dram_dropped;
  logic                 stat_unknown;
  logic                 stat_error;
  logic                 stat_before_run;
  logic                 stat_relocation;
  logic                 stat_installed;
  logic                 stat_cancelled;
  logic                 flash_error_set;

  // ROOT CLOCK GATES

  // Enables are registered one cycle ahead of the edge they open, so each term
  // names activity that can reach the gated flops at the following edge.
  logic pipe_enable;
  logic tracker_enable;
  logic engine_enable;
  logic pipe_enable_next;
  logic tracker_enable_next;
  logic engine_enable_next;
  logic stage_busy;
  logic event_busy;
  logic engine_busy;
  logic engine_command_busy;

  assign stage_busy = (p1_kind != 4'd0) | (p2_kind != 4'd0) | (p3_kind != 4'd0);
  assign event_busy = capture_valid | decode_valid | release_valid | reloc_event_valid | fill_event_valid;
  assign engine_busy = (reloc_used != 5'd0) | (fill_used != 4'd0);
  assign engine_command_busy = reloc_command_valid | reloc_command_loading | fill_command_waiting | fill_command_loading;

  assign pipe_enable_next = front_busy | stage_busy | event_busy | engine_command_busy | commit_request | dir_op_request | hold_any | remap_write_request | dir_write_request | (flash_used != 3'd0) | (count_free != 4'd12) | (fifo_free != 6'd32);
  // A command in the flash output register can be transferred at the next edge, and its entry is marked sent
  // one edge later.
  assign tracker_enable_next = (p2_kind != 4'd0) | (p3_kind != 4'd0) | event_busy | flash_out_valid;
  assign engine_enable_next = engine_busy | (p2_kind != 4'd0) | (p3_kind != 4'd0) | event_busy | unit_busy | flash_out_valid;

  always_ff @(posedge core_clock) begin
    if (!core_rst_sync_n) begin
      pipe_enable <= 1'b1;
      tracker_enable <= 1'b1;
      engine_enable <= 1'b1;
    end else begin
      pipe_enable <= pipe_enable_next;
      tracker_enable <= tracker_enable_next;
      engine_enable <= engine_enable_next;
    end
  end

  tsu_clock_gate u_pipe_gate (
    .clk         (core_clock),
    .enable      (pipe_enable | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clock)
  );

  tsu_clock_gate u_tracker_gate (
    .clk         (core_clock),
    .enable      (tracker_enable | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (tracker_clock)
  );

  tsu_clock_gate u_engine_gate (
    .clk         (core_clock),
    .enable      (engine_enable | ~core_rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clock)
  );

  // FRONT END

  tsu_host_if u_host_if (
    .clk                       (core_clock),
    .rst_n                     (core_rst_sync_n),
    .host_req_valid            (host_req_valid),
    .host_req_ready            (ready_q),
    .host_req_addr             (host_req_addr),
    .host_req_tag              (host_req_tag),
    .host_req_opcode           (host_req_opcode),
    .p0_kind                   (p0_kind),
    .p0_addr                   (p0_addr),
    .p0_tag                    (p0_tag),
    .p0_write                  (p0_write),
    .p0_replay                 (p0_replay),
    .p0_hold_index             (p0_hold_index),
    .p0_op_index               (p0_op_index),
    .p0_op_value               (p0_op_value),
    .p0_count_read             (p0_count_read),
    .front_busy                (front_busy),
    .p1_kind                   (p1_kind),
    .p2_kind                   (p2_kind),
    .p3_kind                   (p3_kind),
    .p1_read                   (p1_read),
    .p2_read                   (p2_read),
    .p3_read                   (p3_read),
    .p0_may_hold               (p0_may_hold),
    .p1_may_hold               (p1_may_hold),
    .p2_may_hold               (p2_may_hold),
    .p3_may_hold               (p3_may_hold),
    .tracker_free              (tracker_free_count),
    .hold_used                 (hold_used),
    .flash_used                (flash_used),
    .fifo_free                 (fifo_free),
    .count_free                (count_free),
    .engine_pending            (engine_waiting),
    .engine_granted            (engine_granted),
    .engine_space              (engine_space),
    .remap_write_request       (remap_write_request),
    .dir_write_request         (dir_write_request),
    .commit_request            (commit_request),
    .commit_index              (commit_index),
    .commit_sb                 (commit_sb),
    .commit_new                (commit_new),
    .commit_taken              (commit_taken),
    .dir_op_request            (dir_op_request),
    .dir_op_install            (dir_op_install),
    .dir_op_index              (dir_op_index),
    .dir_op_set                (dir_op_set),
    .dir_op_way                (dir_op_way),
    .dir_op_taken              (dir_op_taken),
    .install_abort             (install_abort),
    .replay_request            (replay_request),
    .replay_index              (replay_index),
    .replay_addr               (replay_addr),
    .replay_tag                (replay_tag),
    .replay_write              (replay_write),
    .replay_taken              (replay_taken),
    .run                       (run),
    .mem_reset_seen_n          (mem_reset_seen_n),
    .fifo_side_ready           (fifo_side_ready),
    .init_active               (init_active),
    .init_word                 (init_word),
    .init_done                 (init_done),
    .sweep_active              (sweep_active),
    .sweep_word                (sweep_word),
    .blackout                  (blackout),
    .sequence_clear            (sequence_clear),
    .unit_request              (unit_request),
    .unit_write                (unit_write),
    .unit_address              (unit_address),
    .unit_write_data           (unit_write_data),
    .unit_done                 (unit_done),
    .unit_read_data            (unit_read_data),
    .unit_busy                 (unit_busy),
    .spare_push                (spare_push),
    .spare_push_phys           (spare_push_phys),
    .retired_pop               (retired_pop),
    .commit_ack                (commit_ack),
    .spare_count               (spare_count),
    .spare_full                (spare_full),
    .retired_valid             (retired_valid),
    .retired_error             (retired_error),
    .retired_phys              (retired_phys),
    .commit_valid              (commit_valid),
    .commit_head_sb            (commit_head_sb),
    .commit_head_new           (commit_head_new),
    .p2_remap_phys             (p2_remap_phys),
    .remap_write_done_register (remap_done_register),
    .p3_count                  (p3_new_count),
    .stat_accepted             (stat_accepted),
    .stat_reserved             (stat_reserved)
  );

  // LOOKUPS

  tsu_remap u_remap (
    .clk                 (pipe_clock),
    .rst_n               (core_rst_sync_n),
    .init_active         (init_active),
    .init_word           (init_word),
    .p0_kind             (p0_kind),
    .p0_addr             (p0_addr),
    .p1_addr             (p1_addr),
    .p1_kind             (p1_kind),
    .p2_kind             (p2_kind),
    .p2_addr             (p2_addr),
    .p2_op_index         (p2_op_index),
    .p2_op_value         (p2_op_value),
    .p2_phys             (p2_remap_phys),
    .write_request       (remap_write_request),
    .write_done_commit   (remap_done_commit),
    .write_done_index    (remap_done_index),
    .write_done_register (remap_done_register)
  );

  tsu_directory u_directory (
    .clk            (pipe_clock),
    .rst_n          (core_rst_sync_n),
    .init_active    (init_active),
    .init_word      (init_word),
    .sweep_active   (sweep_active),
    .sweep_word     (sweep_word),
    .blackout       (blackout),
    .p0_kind        (p0_kind),
    .p0_addr        (p0_addr),
    .p1_kind        (p1_kind),
    .p2_kind        (p2_kind),
    .p2_addr        (p2_addr),
    .p2_op_value    (p2_op_value),
    .p2_victim_way  (p2_victim_way),
    .p2_install_tag (p2_install_tag),
    .install_commit (install_commit),
    .p2_hit         (p2_dir_hit),
    .p2_way         (p2_dir_way),
    .p2_way_valid   (p2_way_valid),
    .write_request  (dir_write_request),
    .write_done     (dir_write_done)
  );

  tsu_read_count u_read_count (
    .clk           (pipe_clock),
    .rst_n         (core_rst_sync_n),
    .init_active   (init_active),
    .init_word     (init_word),
    .p0_count_read (p0_count_read),
    .p0_addr       (p0_addr),
    .p1_kind       (p1_kind),
    .p1_read       (p1_read),
    .p1_addr       (p1_addr),
    .p1_word_match (p1_word_match),
    .p2_kind       (p2_kind),
    .p2_addr       (p2_addr),
    .p2_word_match (p2_word_match),
    .p3_addr       (p3_addr),
    .count_update  (count_update),
    .p3_new_count  (p3_new_count),
    .free_count    (count_free)
  );

  // ORDERING AND ROUTING

  tsu_hazard #(
    .DEPTH (DEPTH)
  ) u_hazard (
    .clk                   (pipe_clock),
    .rst_n                 (core_rst_sync_n),
    .p0_kind               (p0_kind),
    .p0_addr               (p0_addr),
    .p0_tag                (p0_tag),
    .p0_write              (p0_write),
    .p0_replay             (p0_replay),
    .p0_hold_index         (p0_hold_index),
    .p0_op_index           (p0_op_index),
    .p0_op_value           (p0_op_value),
    .reloc_sb              (reloc_sb),
    .reloc_compare_valid   (reloc_compare_valid),
    .reloc_copying         (reloc_copying),
    .reloc_committed       (reloc_committed),
    .reloc_copy_in_flight  (reloc_copy_in_flight),
    .reloc_advanced        (reloc_advanced),
    .reloc_old             (reloc_old),
    .reloc_new             (reloc_new),
    .reloc_pointer         (reloc_pointer),
    .reloc_free_any        (reloc_free_any),
    .reloc_free_index      (reloc_free_index),
    .copy_event_valid      (copy_event_valid),
    .copy_event_index      (copy_event_index),
    .tracker_page          (tracker_page),
    .tracker_valid         (tracker_valid),
    .tracker_release       (tracker_release),
    .tracker_free_any      (tracker_free_any),
    .tracker_free_onehot   (tracker_free_onehot),
    .tracker_free_index    (tracker_free_index),
    .release_event_valid   (release_valid),
    .release_event_index   (release_index),
    .fill_page             (fill_page),
    .fill_busy             (fill_busy),
    .fill_installed        (fill_installed),
    .fill_cancellable      (fill_cancellable),
    .fill_cancelled        (fill_cancelled),
    .fill_way              (fill_way),
    .fill_free_any         (fill_free_any),
    .fill_free_index       (fill_free_index),
    .p2_remap_phys         (p2_remap_phys),
    .p2_dir_hit            (p2_dir_hit),
    .p2_dir_way            (p2_dir_way),
    .p3_new_count          (p3_new_count),
    .blackout              (blackout),
    .fifo_ready            (fifo_side_ready),
    .sequence_clear        (sequence_clear),
    .disturb_threshold     (disturb_threshold),
    .promote_threshold     (promote_threshold),
    .replay_taken          (replay_taken),
    .p1_kind               (p1_kind),
    .p1_addr               (p1_addr),
    .p1_op_index_out       (p1_op_index),
    .p2_kind               (p2_kind),
    .p2_addr               (p2_addr),
    .p2_op_index           (p2_op_index),
    .p2_op_value           (p2_op_value),
    .p1_word_match         (p1_word_match),
    .p2_word_match         (p2_word_match),
    .p3_kind               (p3_kind),
    .p3_addr               (p3_addr),
    .p3_op_index           (p3_op_index),
    .p1_read               (p1_read),
    .p2_read               (p2_read),
    .p3_read               (p3_read),
    .p0_may_hold           (p0_may_hold),
    .p1_may_hold           (p1_may_hold),
    .p2_may_hold           (p2_may_hold),
    .p3_may_hold           (p3_may_hold),
    .count_update          (count_update),
    .flash_valid           (request_flash_valid),
    .flash_command         (request_flash_command),
    .dram_valid            (request_dram_valid),
    .dram_command          (request_dram_command),
    .tracker_allocate      (tracker_allocate),
    .tracker_allocate_page (tracker_allocate_page),
    .tracker_allocate_phys (tracker_allocate_phys),
    .tracker_allocate_tag  (tracker_allocate_tag),
    .reloc_allocate        (reloc_allocate),
    .reloc_allocate_sb     (reloc_allocate_sb),
    .reloc_allocate_old    (reloc_allocate_old),
    .fill_allocate         (fill_allocate),
    .fill_allocate_page    (fill_allocate_page),
    .fill_allocate_phys    (fill_allocate_phys),
    .fill_cancel           (fill_cancel),
    .install_commit        (install_commit),
    .install_abort         (install_abort),
    .replay_request        (replay_request),
    .replay_index          (replay_index),
    .replay_addr           (replay_addr),
    .replay_tag            (replay_tag),
    .replay_write          (replay_write),
    .hold_used             (hold_used),
    .hold_any              (hold_any),
    .stat_flash_read       (stat_flash_read),
    .stat_flash_program    (stat_flash_program),
    .stat_dram_hit         (stat_dram_hit),
    .stat_hold             (stat_hold),
    .stat_dram_dropped     (stat_dram_dropped)
  );

  // TABLES AND ENGINES

  tsu_read_tracker #(
    .DEPTH (DEPTH)
  ) u_read_tracker (
    .clk           (tracker_clock),
    .rst_n         (core_rst_sync_n),
    .allocate      (tracker_allocate),
    .allocate_page (tracker_allocate_page),
    .allocate_phys (tracker_allocate_phys),
    .allocate_tag  (tracker_allocate_tag),
    .release_entry (tracker_release),
    .sent_valid    (tracker_sent),
    .sent_index    (flash_sent_id[5:0]),
    .entry_valid   (tracker_valid),
    .entry_page    (tracker_page),
    .entry_tag     (tracker_tag),
    .outstanding   (tracker_outstanding),
    .free_any      (tracker_free_any),
    .free_onehot   (tracker_free_onehot),
    .free_index    (tracker_free_index),
    .free_count    (tracker_free_count),
    .erase_phys    (erase_phys),
    .erase_busy    (tracker_erase_busy)
  );

  tsu_reloc u_reloc (
    .clk                  (engine_clock),
    .rst_n                (core_rst_sync_n),
    .allocate             (reloc_allocate),
    .allocate_sb          (reloc_allocate_sb),
    .allocate_old         (reloc_allocate_old),
    .free_any             (reloc_free_any),
    .free_index           (reloc_free_index),
    .used_count           (reloc_used),
    .entry_sb             (reloc_sb),
    .compare_valid        (reloc_compare_valid),
    .copying              (reloc_copying),
    .committed            (reloc_committed),
    .copy_in_flight       (reloc_copy_in_flight),
    .advanced             (reloc_advanced),
    .entry_old            (reloc_old),
    .entry_new            (reloc_new),
    .entry_pointer        (reloc_pointer),
    .event_valid          (reloc_event_valid),
    .event_index          (reloc_event_index),
    .event_error          (reloc_event_error),
    .expect_valid         (reloc_expect_valid),
    .expect_tag           (reloc_expect_tag),
    .copy_event_valid     (copy_event_valid),
    .copy_event_index     (copy_event_index),
    .command_valid        (reloc_command_valid),
    .command_loading      (reloc_command_loading),
    .command              (reloc_command),
    .command_granted      (reloc_granted),
    .sent_valid           (reloc_sent),
    .sent_index           (flash_sent_id[3:0]),
    .commit_request       (commit_request),
    .commit_index         (commit_index),
    .commit_sb            (commit_sb),
    .commit_new           (commit_new),
    .commit_taken         (commit_taken),
    .commit_written       (remap_done_commit),
    .commit_written_index (remap_done_index),
    .stat_relocation      (stat_relocation),
    .erase_phys           (erase_phys),
    .tracker_erase_busy   (tracker_erase_busy),
    .fill_erase_busy      (fill_erase_busy),
    .spare_push           (spare_push),
    .spare_push_phys      (spare_push_phys),
    .retired_pop          (retired_pop),
    .commit_ack           (commit_ack),
    .spare_count          (spare_count),
    .spare_full           (spare_full),
    .retired_valid        (retired_valid),
    .retired_error        (retired_error),
    .retired_phys         (retired_phys),
    .commit_valid         (commit_valid),
    .commit_head_sb       (commit_head_sb),
    .commit_head_new      (commit_head_new)
  );

  tsu_fill u_fill (
    .clk             (engine_clock),
    .rst_n           (core_rst_sync_n),
    .blackout        (blackout),
    .allocate        (fill_allocate),
    .allocate_page   (fill_allocate_page),
    .allocate_phys   (fill_allocate_phys),
    .cancel          (fill_cancel),
    .free_any        (fill_free_any),
    .free_index      (fill_free_index),
    .used_count      (fill_used),
    .entry_page      (fill_page),
    .busy            (fill_busy),
    .installed       (fill_installed),
    .cancellable     (fill_cancellable),
    .cancelled       (fill_cancelled),
    .entry_way       (fill_way),
    .dir_op_request  (dir_op_request),
    .dir_op_install  (dir_op_install),
    .dir_op_index    (dir_op_index),
    .dir_op_set      (dir_op_set),
    .dir_op_way      (dir_op_way),
    .dir_op_taken    (dir_op_taken),
    .p1_op_index     (p1_op_index),
    .p2_op_index     (p2_op_index),
    .p2_way_valid    (p2_way_valid),
    .p2_victim_way   (p2_victim_way),
    .p2_install_tag  (p2_install_tag),
    .p3_kind         (p3_kind),
    .p3_op_index     (p3_op_index),
    .install_commit  (install_commit),
    .install_abort   (install_abort),
    .dir_write_done  (dir_write_done),
    .event_valid     (fill_event_valid),
    .event_index     (fill_event_index),
    .event_error     (fill_event_error),
    .expect_valid    (fill_expect_valid),
    .command_valid   (fill_command_valid),
    .command_waiting (fill_command_waiting),
    .command_loading (fill_command_loading),
    .command         (fill_command),
    .command_granted (fill_granted),
    .sent_valid      (fill_sent),
    .sent_index      (flash_sent_id[2:0]),
    .fifo_write_ptr  (fifo_write_ptr),
    .fifo_read_ptr   (fifo_read_ptr),
    .erase_phys      (erase_phys),
    .erase_busy      (fill_erase_busy),
    .stat_installed  (stat_installed),
    .stat_cancelled  (stat_cancelled)
  );

  tsu_completion #(
    .DEPTH (DEPTH)
  ) u_completion (
    .clk                (core_clock),
    .rst_n              (core_rst_sync_n),
    .init_active        (init_active),
    .run                (run),
    .flash_cpl_valid    (flash_cpl_valid),
    .flash_cpl_ready    (completion_ready),
    .flash_cpl_data     (flash_cpl_data),
    .tracker_valid      (tracker_outstanding),
    .tracker_tag        (tracker_tag),
    .reloc_expect_valid (reloc_expect_valid),
    .reloc_expect_tag   (reloc_expect_tag),
    .fill_expect_valid  (fill_expect_valid),
    .capture_valid      (capture_valid),
    .decode_valid       (decode_valid),
    .tracker_release    (tracker_release),
    .release_valid      (release_valid),
    .release_index      (release_index),
    .reloc_event_valid  (reloc_event_valid),
    .reloc_event_index  (reloc_event_index),
    .reloc_event_error  (reloc_event_error),
    .fill_event_valid   (fill_event_valid),
    .fill_event_index   (fill_event_index),
    .fill_event_error   (fill_event_error),
    .stat_unknown       (stat_unknown),
    .stat_error         (stat_error),
    .stat_before_run    (stat_before_run),
    .flash_error_set    (flash_error_set)
  );

  // OUTPUT PORTS

  // Ready and the forced slot count a waiting fill read before its cancel check.
  assign engine_waiting = reloc_command_valid | fill_command_waiting;

  tsu_flash_out u_flash_out (
    .clk             (pipe_clock),
    .rst_n           (core_rst_sync_n),
    .request_valid   (request_flash_valid),
    .request_command (request_flash_command),
    .reloc_valid     (reloc_command_valid),
    .reloc_command   (reloc_command),
    .fill_valid      (fill_command_valid),
    .fill_command    (fill_command),
    .engine_space    (engine_space),
    .reloc_granted   (reloc_granted),
    .fill_granted    (fill_granted),
    .engine_granted  (engine_granted),
    .flash_cmd_valid (flash_out_valid),
    .flash_cmd_ready (flash_cmd_ready),
    .flash_cmd_data  (flash_cmd_data),
    .used            (flash_used),
    .sent_valid      (flash_sent_valid),
    .sent_id         (flash_sent_id)
  );

  // Transfers are told to the table that owns the command ID.
  assign tracker_sent = flash_sent_valid & (flash_sent_id[7:6] == 2'd0);
  assign reloc_sent = flash_sent_valid & (flash_sent_id[7:6] == 2'd1);
  assign fill_sent = flash_sent_valid & (flash_sent_id[7:6] == 2'd2);

  tsu_dram_fifo u_dram_fifo (
    .wr_clk           (pipe_clock),
    .wr_rst_n         (fifo_write_rst_n),
    .wr_valid         (request_dram_valid),
    .wr_data          (request_dram_command),
    .wr_free          (fifo_free),
    .wr_side_ready    (fifo_side_ready),
    .wr_dropped       (fifo_dropped),
    .wr_dropped_valid (fifo_dropped_valid),
    .wr_write_ptr     (fifo_write_ptr),
    .wr_read_ptr      (fifo_read_ptr),
    .rd_clk           (mem_clock),
    .rd_rst_n         (mem_rst_sync_n),
    .scan_en          (scan_en),
    .dram_cmd_valid   (dram_cmd_valid),
    .dram_cmd_ready   (dram_cmd_ready),
    .dram_cmd_data    (dram_cmd_data),
    .raw_rst_n        (mem_raw_rst_n)
  );

  // Handshake outputs drop as soon as the raw reset asserts.
  assign host_req_ready = ready_q & core_rst_n;
  assign flash_cmd_valid = flash_out_valid & core_rst_n;
  assign flash_cpl_ready = completion_ready & core_rst_n;

  // REGISTERS AND STATISTICS

  logic [12:0] stat_increment;
  logic [5:0]  dram_dropped_add;

  assign stat_increment = {stat_hold, 1'b0, stat_cancelled, stat_installed, stat_relocation, stat_before_run, stat_error, stat_unknown, stat_reserved, stat_dram_hit, stat_flash_program, stat_flash_read, stat_accepted};
  assign dram_dropped_add = (fifo_dropped_valid ? fifo_dropped : 6'd0) + 6'(stat_dram_dropped);

  tsu_regs #(
    .STAT_COUNT (13)
  ) u_regs (
    .reg_clk           (reg_clock),
    .reg_raw_rst_n     (reg_rst_n),
    .reg_rst_n         (reg_rst_sync_n),
    .core_reset_seen_n (core_reset_seen_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .core_clk          (core_clock),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .run               (run),
    .disturb_threshold (disturb_threshold),
    .promote_threshold (promote_threshold),
    .init_done         (init_done),
    .mem_blackout      (blackout),
    .reloc_used        (reloc_used),
    .fill_used         (fill_used),
    .hold_used         (hold_used),
    .dram_lost_set     (dram_dropped_add != 6'd0),
    .flash_error_set   (flash_error_set),
    .stat_increment    (stat_increment),
    .dram_dropped_add  (dram_dropped_add),
    .unit_request      (unit_request),
    .unit_write        (unit_write),
    .unit_address      (unit_address),
    .unit_write_data   (unit_write_data),
    .unit_done         (unit_done),
    .unit_read_data    (unit_read_data)
  );

  // SCAN

  // The chains are stitched between scan_in and this gate after synthesis.
  assign scan_out = {12{scan_mode}} & scan_in;

endmodule
