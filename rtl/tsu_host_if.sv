// Host request port, P0 slot scheduling, table initialization and the register channel of the core units.
module tsu_host_if (
  input  logic        clk,
  input  logic        rst_n,

  // host request
  input  logic        host_req_valid,
  output logic        host_req_ready,
  input  logic [30:0] host_req_addr,
  input  logic [13:0] host_req_tag,
  input  logic [2:0]  host_req_opcode,

  // P0 slot
  output logic [3:0]  p0_kind,
  output logic [30:0] p0_addr,
  output logic [13:0] p0_tag,
  output logic        p0_write,
  output logic        p0_replay,
  output logic [2:0]  p0_hold_index,
  output logic [3:0]  p0_op_index,
  output logic [12:0] p0_op_value,
  output logic        p0_count_read,
  output logic        front_busy,

  // pipeline occupancy
  input  logic [3:0]  p1_kind,
  input  logic [3:0]  p2_kind,
  input  logic [3:0]  p3_kind,
  input  logic        p1_read,
  input  logic        p2_read,
  input  logic        p3_read,
  input  logic        p0_may_hold,
  input  logic        p1_may_hold,
  input  logic        p2_may_hold,
  input  logic        p3_may_hold,

  // resources
  input  logic [6:0]  tracker_free,
  input  logic [3:0]  hold_used,
  input  logic [2:0]  flash_used,
  input  logic [5:0]  fifo_free,
  input  logic [3:0]  count_free,
  input  logic        engine_pending,
  input  logic        engine_granted,
  output logic        engine_space,

  // slot requests
  input  logic        remap_write_request,
  input  logic        dir_write_request,
  input  logic        commit_request,
  input  logic [3:0]  commit_index,
  input  logic [11:0] commit_sb,
  input  logic [12:0] commit_new,
  output logic        commit_taken,
  input  logic        dir_op_request,
  input  logic        dir_op_install,
  input  logic [2:0]  dir_op_index,
  input  logic [7:0]  dir_op_set,
  input  logic [2:0]  dir_op_way,
  output logic        dir_op_taken,
  input  logic        install_abort,
  input  logic        replay_request,
  input  logic [2:0]  replay_index,
  input  logic [30:0] replay_addr,
  input  logic [13:0] replay_tag,
  input  logic        replay_write,
  output logic        replay_taken,

  // initialization and mem blackout
  input  logic        run,
  input  logic        mem_reset_seen_n,
  input  logic        fifo_side_ready,
  output logic        init_active,
  output logic [7:0]  init_word,
  output logic        init_done,
  output logic        sweep_active,
  output logic [7:0]  sweep_word,
  output logic        blackout,
  output logic        sequence_clear,

  // register channel
  input  logic        unit_request,
  input  logic        unit_write,
  input  logic [15:0] unit_address,
  input  logic [31:0] unit_write_data,
  output logic        unit_done,
  output logic [31:0] unit_read_data,
  output logic        unit_busy,
  output logic        spare_push,
  output logic [12:0] spare_push_phys,
  output logic        retired_pop,
  output logic        commit_ack,
  input  logic [4:0]  spare_count,
  input  logic        spare_full,
  input  logic        retired_valid,
  input  logic        retired_error,
  input  logic [12:0] retired_phys,
  input  logic        commit_valid,
  input  logic [11:0] commit_head_sb,
  input  logic [12:0] commit_head_new,
  input  logic [12:0] p2_remap_phys,
  input  logic        remap_write_done_register,
  input  logic [15:0] p3_count,

  // statistics
  output logic        stat_accepted,
  output logic        stat_reserved
);

  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_COMMIT = 4'd2;
  localparam logic [3:0] KIND_REMAP_WRITE = 4'd3;
  localparam logic [3:0] KIND_REMAP_READ = 4'd4;
  localparam logic [3:0] KIND_REMAP_MODIFY = 4'd5;
  localparam logic [3:0] KIND_COUNT_READ = 4'd6;
  localparam logic [3:0] KIND_DIR_ALLOC = 4'd7;
  localparam logic [3:0] KIND_DIR_INSTALL = 4'd8;
  localparam logic [3:0] KIND_DIR_WRITE = 4'd9;

  // INITIALIZATION

  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_done <= 1'b0;
      init_count <= '0;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'hFF) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign init_word = init_count;

  // MEM BLACKOUT

  localparam logic [1:0] BLACKOUT_NONE = 2'd0;
  localparam logic [1:0] BLACKOUT_RESET = 2'd1;
  localparam logic [1:0] BLACKOUT_SWEEP = 2'd2;

  logic [1:0] blackout_state;
  logic [7:0] sweep_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blackout_state <= BLACKOUT_NONE;
      sweep_count <= '0;
    end else if (!mem_reset_seen_n) begin
      blackout_state <= BLACKOUT_RESET;
      sweep_count <= '0;
    end else if (blackout_state == BLACKOUT_RESET) begin
      if (fifo_side_ready) begin
        blackout_state <= BLACKOUT_SWEEP;
      end
    end else if (blackout_state == BLACKOUT_SWEEP) begin
      sweep_count <= sweep_count + 8'd1;
      if (sweep_count == 8'hFF) begin
        blackout_state <= BLACKOUT_NONE;
      end
    end
  end

  assign blackout = (blackout_state != BLACKOUT_NONE);
  assign sweep_active = (blackout_state == BLACKOUT_SWEEP);
  assign sweep_word = sweep_count;
  assign sequence_clear = (blackout_state == BLACKOUT_RESET);

  // RESOURCE COVER

  // Every slot that enters P0 may take one tracker entry, hold entry, flash
  // queue entry, FIFO slot and count buffer entry, so ready is only raised
  // when the free ones cover everything already in flight plus one.
  logic       ready_q;
  logic       slot_valid;
  logic       p0_valid;
  logic       p0_read;
  logic       entering;
  logic [2:0] inflight_all;
  logic [2:0] inflight_read;
  logic [2:0] inflight_count;
  logic [3:0] need_count;
  logic [2:0] inflight_host;
  logic [3:0] need_all;
  logic [3:0] need_read;
  logic [3:0] need_host;
  logic       flash_ok;
  logic       fifo_ok;
  logic       tracker_ok;
  logic       count_ok;
  logic       hold_ok;
  logic       common_ok;

  assign p0_valid = (p0_kind != KIND_NONE);
  assign p0_read = (p0_kind == KIND_REQUEST) & ~p0_write;
  assign entering = ready_q | slot_valid;

  assign inflight_all = 3'(p0_valid) + 3'(p1_kind != KIND_NONE) + 3'(p2_kind != KIND_NONE) + 3'((p3_kind != KIND_NONE) | engine_pending);
  assign inflight_read = 3'(p0_read) + 3'(p1_read) + 3'(p2_read) + 3'(p3_read);
  assign inflight_count = inflight_read + 3'(p0_kind == KIND_COMMIT) + 3'(p1_kind == KIND_COMMIT) + 3'(p2_kind == KIND_COMMIT) + 3'(p3_kind == KIND_COMMIT);
  assign inflight_host = 3'(p0_may_hold) + 3'(p1_may_hold) + 3'(p2_may_hold) + 3'(p3_may_hold);
  assign need_all = {1'b0, inflight_all} + 4'(entering) + 4'd1;
  assign need_read = {1'b0, inflight_read} + 4'(entering) + 4'd1;
  assign need_count = {1'b0, inflight_count} + 4'(entering) + 4'd1;
  assign need_host = {1'b0, inflight_host} + 4'(entering) + 4'd1;

  assign flash_ok = ({1'b0, flash_used} + need_all) <= 4'd7;
  assign fifo_ok = blackout | (fifo_free >= ({2'd0, need_all} + 6'd1));
  assign tracker_ok = tracker_free >= {3'd0, need_read};
  assign count_ok = count_free >= need_count;
  assign hold_ok = (5'd8 - {1'b0, hold_used}) >= {1'b0, need_host};
  assign common_ok = flash_ok & fifo_ok & tracker_ok & count_ok;

  assign engine_space = ({1'b0, flash_used} + 4'(p0_valid) + 4'(p1_kind != KIND_NONE) + 4'(p2_kind != KIND_NONE) + 4'(entering) + 4'd1) <= 4'd7;

  // FORCED ENGINE SLOT

  logic [5:0] engine_wait;
  logic       force_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || engine_granted || !engine_pending) begin
      engine_wait <= '0;
    end else begin
      engine_wait <= engine_wait + 6'd1;
    end
  end

  assign force_slot = (engine_wait == 6'd63);

  // REGISTER CHANNEL

  localparam logic [2:0] CHANNEL_IDLE = 3'd0;
  localparam logic [2:0] CHANNEL_ACCESS = 3'd1;
  localparam logic [2:0] CHANNEL_SLOT = 3'd2;
  localparam logic [2:0] CHANNEL_RESULT = 3'd3;
  localparam logic [2:0] CHANNEL_DONE = 3'd4;
  localparam logic [2:0] CHANNEL_RELEASE = 3'd5;

  logic [2:0]  channel_state;
  logic        pick_channel;
  logic        channel_write;
  logic [15:0] channel_address;
  logic [31:0] channel_data;
  logic [31:0] channel_read_data;
  logic [11:0] remap_index;
  logic [3:0]  channel_kind;
  logic        channel_slot_request;
  logic        address_spare;
  logic        address_retired;
  logic        address_commit;
  logic        address_index;
  logic        address_remap;
  logic        address_count;

  assign address_spare = (channel_address == 16'h0010);
  assign address_retired = (channel_address == 16'h0014);
  assign address_commit = (channel_address == 16'h0018);
  assign address_index = (channel_address == 16'h0020);
  assign address_remap = (channel_address == 16'h0024);
  assign address_count = (channel_address == 16'h0028);

  always_comb begin
    if (address_count) begin
      channel_kind = KIND_COUNT_READ;
    end else if (channel_write) begin
      channel_kind = KIND_REMAP_MODIFY;
    end else begin
      channel_kind = KIND_REMAP_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_state <= CHANNEL_IDLE;
      remap_index <= '0;
      channel_read_data <= '0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          if (unit_request) begin
            channel_state <= CHANNEL_ACCESS;
          end
        end
        CHANNEL_ACCESS: begin
          channel_read_data <= '0;
          if (address_remap || (address_count && !channel_write)) begin
            channel_state <= CHANNEL_SLOT;
          end else begin
            channel_state <= CHANNEL_DONE;
          end
          if (address_spare && !channel_write) begin
            channel_read_data <= {spare_full, 26'd0, spare_count};
          end
          if (address_retired && !channel_write) begin
            channel_read_data <= {retired_valid, retired_error & retired_valid, 17'd0, retired_phys & {13{retired_valid}}};
          end
          if (address_commit && !channel_write) begin
            channel_read_data <= {commit_valid, 3'd0, commit_head_sb & {12{commit_valid}}, 3'd0, commit_head_new & {13{commit_valid}}};
          end
          if (address_index) begin
            channel_read_data <= {20'd0, channel_write ? channel_data[11:0] : remap_index};
            if (channel_write) begin
              remap_index <= channel_data[11:0];
            end
          end
        end
        CHANNEL_SLOT: begin
          if (pick_channel) begin
            channel_state <= CHANNEL_RESULT;
          end
        end
        CHANNEL_RESULT: begin
          if (channel_kind == KIND_REMAP_READ && p2_kind == KIND_REMAP_READ) begin
            channel_read_data <= {19'd0, p2_remap_phys};
            channel_state <= CHANNEL_DONE;
          end
          if (channel_kind == KIND_COUNT_READ && p3_kind == KIND_COUNT_READ) begin
            channel_read_data <= {16'd0, p3_count};
            channel_state <= CHANNEL_DONE;
          end
          if (channel_kind == KIND_REMAP_MODIFY && remap_write_done_register) begin
            channel_state <= CHANNEL_DONE;
          end
        end
        CHANNEL_DONE: begin
          channel_state <= CHANNEL_RELEASE;
        end
        default: begin
          if (!unit_request) begin
            channel_state <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (channel_state == CHANNEL_IDLE) begin
      channel_write <= unit_write;
      channel_address <= unit_address;
      channel_data <= unit_write_data;
    end
  end

  assign spare_push = (channel_state == CHANNEL_ACCESS) & address_spare & channel_write;
  assign spare_push_phys = channel_data[12:0];
  assign retired_pop = (channel_state == CHANNEL_ACCESS) & address_retired & ~channel_write & retired_valid;
  assign commit_ack = (channel_state == CHANNEL_ACCESS) & address_commit & channel_write & commit_valid;
  assign channel_slot_request = (channel_state == CHANNEL_SLOT);
  assign unit_done = (channel_state == CHANNEL_DONE);
  assign unit_read_data = channel_read_data;
  assign unit_busy = (channel_state != CHANNEL_IDLE) | unit_request;

  // SLOT SCHEDULER

  // A slot is chosen two edges before it enters P0, so ready is dropped for
  // exactly that edge and no accepted request is ever delayed by it.
  logic        remap_busy;
  logic        dir_busy;
  logic        remap_write_scheduled;
  logic        dir_write_scheduled;
  logic        pick_remap_write;
  logic        pick_dir_write;
  logic        pick_force;
  logic        pick_commit;
  logic        pick_dir_op;
  logic        pick_replay;
  logic        pick_any;
  logic [3:0]  slot_kind_next;
  logic [30:0] slot_addr_next;
  logic [13:0] slot_tag_next;
  logic        slot_write_next;
  logic [3:0]  slot_index_next;
  logic [12:0] slot_value_next;

  logic [3:0]  slot_kind;
  logic [30:0] slot_addr;
  logic [13:0] slot_tag;
  logic        slot_write;
  logic [3:0]  slot_index;
  logic [12:0] slot_value;

  assign pick_remap_write = init_done & remap_write_request & ~remap_write_scheduled;
  assign pick_dir_write = init_done & ~pick_remap_write & dir_write_request & ~dir_write_scheduled;
  assign pick_force = init_done & ~pick_remap_write & ~pick_dir_write & force_slot;
  assign pick_commit = init_done & ~pick_remap_write & ~pick_dir_write & ~pick_force & common_ok & commit_request & ~remap_busy;
  assign pick_dir_op = init_done & ~pick_remap_write & ~pick_dir_write & ~pick_force & ~pick_commit & common_ok & dir_op_request & ~dir_busy;
  assign pick_channel = init_done & ~pick_remap_write & ~pick_dir_write & ~pick_force & ~pick_commit & ~pick_dir_op & common_ok & channel_slot_request & ~((channel_kind == KIND_REMAP_MODIFY) & remap_busy);
  assign pick_replay = init_done & ~pick_remap_write & ~pick_dir_write & ~pick_force & ~pick_commit & ~pick_dir_op & ~pick_channel & common_ok & replay_request;
  assign pick_any = pick_remap_write | pick_dir_write | pick_force | pick_commit | pick_dir_op | pick_channel | pick_replay;

  assign commit_taken = pick_commit;
  assign dir_op_taken = pick_dir_op;
  assign replay_taken = pick_replay;

  always_comb begin
    slot_kind_next = KIND_NONE;
    slot_addr_next = '0;
    slot_tag_next = replay_tag;
    slot_write_next = replay_write;
    slot_index_next = '0;
    slot_value_next = '0;
    if (pick_remap_write) begin
      slot_kind_next = KIND_REMAP_WRITE;
    end else if (pick_dir_write) begin
      slot_kind_next = KIND_DIR_WRITE;
    end else if (pick_commit) begin
      slot_kind_next = KIND_COMMIT;
      slot_addr_next = {commit_sb, 19'd0};
      slot_index_next = commit_index;
      slot_value_next = commit_new;
    end else if (pick_dir_op) begin
      slot_kind_next = dir_op_install ? KIND_DIR_INSTALL : KIND_DIR_ALLOC;
      slot_addr_next = {15'd0, dir_op_set, 8'd0};
      slot_index_next = {1'b0, dir_op_index};
      slot_value_next = {10'd0, dir_op_way};
    end else if (pick_channel) begin
      slot_kind_next = channel_kind;
      slot_addr_next = {remap_index, 19'd0};
      slot_value_next = channel_data[12:0];
    end else if (pick_replay) begin
      slot_kind_next = KIND_REQUEST;
      slot_addr_next = replay_addr;
      slot_index_next = {1'b0, replay_index};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_kind <= KIND_NONE;
      slot_valid <= 1'b0;
      ready_q <= 1'b0;
      remap_busy <= 1'b0;
      dir_busy <= 1'b0;
      remap_write_scheduled <= 1'b0;
      dir_write_scheduled <= 1'b0;
    end else begin
      slot_kind <= slot_kind_next;
      slot_valid <= pick_any;
      ready_q <= run & init_done & common_ok & hold_ok & ~pick_any;
      if (pick_commit || (pick_channel && channel_kind == KIND_REMAP_MODIFY)) begin
        remap_busy <= 1'b1;
      end else if (pick_remap_write) begin
        remap_busy <= 1'b0;
      end
      if (pick_dir_op) begin
        dir_busy <= 1'b1;
      end else if (pick_dir_write || install_abort || blackout) begin
        dir_busy <= 1'b0;
      end
      if (pick_remap_write) begin
        remap_write_scheduled <= 1'b1;
      end else if (p0_kind == KIND_REMAP_WRITE) begin
        remap_write_scheduled <= 1'b0;
      end
      if (pick_dir_write) begin
        dir_write_scheduled <= 1'b1;
      end else if (p0_kind == KIND_DIR_WRITE) begin
        dir_write_scheduled <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_addr <= slot_addr_next;
    slot_tag <= slot_tag_next;
    slot_write <= slot_write_next;
    slot_index <= slot_index_next;
    slot_value <= slot_value_next;
  end

  // P0 REGISTER

  logic accept;
  logic host_reserved;

  assign accept = ready_q & host_req_valid;
  assign host_reserved = (host_req_opcode[2:1] != 2'b00);
  assign host_req_ready = ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p0_kind <= KIND_NONE;
    end else if (slot_valid) begin
      p0_kind <= slot_kind;
    end else if (accept && !host_reserved) begin
      p0_kind <= KIND_REQUEST;
    end else begin
      p0_kind <= KIND_NONE;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      p0_addr <= slot_addr;
      p0_tag <= slot_tag;
      p0_write <= slot_write;
      p0_replay <= (slot_kind == KIND_REQUEST);
      p0_hold_index <= slot_index[2:0];
      p0_op_index <= slot_index;
      p0_op_value <= slot_value;
    end else begin
      p0_addr <= host_req_addr;
      p0_tag <= host_req_tag;
      p0_write <= host_req_opcode[0];
      p0_replay <= 1'b0;
      p0_hold_index <= '0;
      p0_op_index <= '0;
      p0_op_value <= '0;
    end
  end

  assign front_busy = slot_valid | accept | p0_valid | init_active | blackout | unit_busy;

  assign p0_count_read = p0_read | (p0_kind == KIND_COMMIT) | (p0_kind == KIND_COUNT_READ);

  assign stat_accepted = accept;
  assign stat_reserved = accept & host_reserved;

endmodule
