// Fill engine that brings hot flash pages into DRAM ways.
module tsu_fill (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             blackout,

  // allocation and cancel at P3
  input  logic             allocate,
  input  logic [22:0]      allocate_page,
  input  logic [12:0]      allocate_phys,
  input  logic [7:0]       cancel,
  output logic             free_any,
  output logic [2:0]       free_index,
  output logic [3:0]       used_count,

  // table state
  output logic [8*23-1:0]  entry_page,
  output logic [7:0]       busy,
  output logic [7:0]       installed,
  output logic [7:0]       cancellable,
  output logic [7:0]       cancelled,
  output logic [8*3-1:0]   entry_way,

  // directory slots
  output logic             dir_op_request,
  output logic             dir_op_install,
  output logic [2:0]       dir_op_index,
  output logic [7:0]       dir_op_set,
  output logic [2:0]       dir_op_way,
  input  logic             dir_op_taken,
  input  logic [3:0]       p1_op_index,
  input  logic [3:0]       p2_op_index,
  input  logic [7:0]       p2_way_valid,
  output logic [2:0]       p2_victim_way,
  output logic [14:0]      p2_install_tag,
  input  logic [3:0]       p3_kind,
  input  logic [3:0]       p3_op_index,
  input  logic             install_commit,
  input  logic             install_abort,
  input  logic             dir_write_done,

  // completions
  input  logic             event_valid,
  input  logic [2:0]       event_index,
  input  logic             event_error,
  output logic [7:0]       expect_valid,

  // engine command
  output logic             command_valid,
  output logic             command_waiting,
  output logic             command_loading,
  output logic [63:0]      command,
  input  logic             command_granted,
  input  logic             sent_valid,
  input  logic [2:0]       sent_index,

  // DRAM FIFO pointers, the read pointer counting transfers on the DRAM port
  input  logic [5:0]       fifo_write_ptr,
  input  logic [5:0]       fifo_read_ptr,

  // erase check
  input  logic [12:0]      erase_phys,
  output logic             erase_busy,

  // statistics
  output logic             stat_installed,
  output logic             stat_cancelled
);

  localparam logic [3:0] KIND_DIR_ALLOC = 4'd7;

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_ALLOC = 3'd1;
  localparam logic [2:0] STATE_READY = 3'd2;
  localparam logic [2:0] STATE_READING = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;
  localparam logic [2:0] STATE_INSTALLED = 3'd5;
  localparam logic [2:0] STATE_DRAIN = 3'd6;
  localparam logic [2:0] STATE_SENDING = 3'd7;

  logic [2:0]  state [8];
  logic [22:0] page [8];
  logic [12:0] phys [8];
  logic [2:0]  way [8];
  logic [7:0]  cancel_flag;
  logic [7:0]  op_in_flight;
  logic [7:0]  write_pending;
  logic [1:0]  drain_count [8];
  logic [5:0]  fill_end [8];     // FIFO write pointer just after the FILL
  logic [7:0]  fill_waiting;     // FILL written and not yet transferred
  logic [7:0]  read_sent;
  logic [2:0]  round_robin;
  logic        command_valid_q;
  logic [2:0]  command_index;

  // ENTRY SELECTION

  logic [7:0] op_ready;
  logic [7:0] read_ready;
  logic [7:0] retire_ready;
  logic [2:0] op_index;
  logic [2:0] read_index;
  logic [2:0] retire_index;
  logic [7:0] reads_old;
  logic [7:0] fill_left;
  logic [7:0] fill_pending;
  logic [5:0] fill_behind [8];

  always_comb begin
    used_count = '0;
    for (int e = 0; e < 8; e++) begin
      busy[e] = (state[e] != STATE_FREE) & (state[e] != STATE_SENDING);
      installed[e] = (state[e] == STATE_INSTALLED) | (state[e] == STATE_DRAIN);
      cancellable[e] = (state[e] == STATE_ALLOC) | (state[e] == STATE_READY) | (state[e] == STATE_READING) | (state[e] == STATE_DONE);
      cancelled[e] = cancel_flag[e];
      expect_valid[e] = (state[e] == STATE_READING) & read_sent[e];
      entry_page[e*23 +: 23] = page[e];
      entry_way[e*3 +: 3] = way[e];
      op_ready[e] = ((state[e] == STATE_ALLOC) | (state[e] == STATE_DONE)) & ~cancel_flag[e] & ~op_in_flight[e];
      read_ready[e] = (state[e] == STATE_READY) & ~cancel_flag[e];
      retire_ready[e] = cancel_flag[e] & ~op_in_flight[e] & ((state[e] == STATE_ALLOC) | (state[e] == STATE_READY) | (state[e] == STATE_DONE)) & ~(command_valid_q & (command_index == 3'(e)));
      reads_old[e] = ((state[e] == STATE_ALLOC) | (state[e] == STATE_READY) | (state[e] == STATE_READING)) & (phys[e] == erase_phys);
      fill_behind[e] = fifo_read_ptr - fill_end[e];
      fill_left[e] = ~fill_behind[e][5];
      fill_pending[e] = fill_waiting[e] & ~fill_left[e];
      used_count = used_count + 4'(state[e] != STATE_FREE);
    end
  end

  always_comb begin
    free_index = '0;
    op_index = '0;
    read_index = '0;
    retire_index = '0;
    for (int e = 7; e >= 0; e--) begin
      if (state[e] == STATE_FREE) begin
        free_index = 3'(e);
      end
      if (op_ready[e]) begin
        op_index = 3'(e);
      end
      if (read_ready[e]) begin
        read_index = 3'(e);
      end
      if (retire_ready[e]) begin
        retire_index = 3'(e);
      end
    end
  end

  assign free_any = (used_count != 4'd8);
  assign erase_busy = |reads_old;
  assign stat_cancelled = |retire_ready;

  // DIRECTORY SLOTS

  // One directory read-modify-write is in flight at a time, so the victim
  // choice sees every way reserved by earlier fills.
  logic       dir_op_outstanding;
  logic [7:0] reserved;
  logic [7:0] victim_free;
  logic [2:0] victim_invalid;
  logic [2:0] victim_rotate;
  logic [2:0] p3_victim;

  assign dir_op_outstanding = |op_in_flight;
  assign dir_op_request = (|op_ready) & ~dir_op_outstanding & ~blackout;
  assign dir_op_install = (state[op_index] == STATE_DONE);
  assign dir_op_index = op_index;
  assign dir_op_set = page[op_index][7:0];
  assign dir_op_way = way[op_index];
  assign p2_install_tag = page[p2_op_index[2:0]][22:8];

  // Ways reserved in the set are found in P1, since only this operation can change them.
  logic [7:0] p1_reserved;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      p1_reserved[e] = 1'b0;
    end
    for (int e = 0; e < 8; e++) begin
      if (state[e] >= STATE_READY && state[e] != STATE_SENDING && page[e][7:0] == page[p1_op_index[2:0]][7:0]) begin
        p1_reserved[way[e]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    reserved <= p1_reserved;
  end

  assign victim_free = ~p2_way_valid & ~reserved;

  always_comb begin
    victim_invalid = '0;
    for (int w = 7; w >= 0; w--) begin
      if (victim_free[w]) begin
        victim_invalid = 3'(w);
      end
    end
    victim_rotate = round_robin;
    for (int step = 7; step >= 0; step--) begin
      if (!reserved[3'(round_robin + 3'(step))]) begin
        victim_rotate = 3'(round_robin + 3'(step));
      end
    end
  end

  assign p2_victim_way = (|victim_free) ? victim_invalid : victim_rotate;

  always_ff @(posedge clk) begin
    p3_victim <= p2_victim_way;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (p3_kind == KIND_DIR_ALLOC) begin
      round_robin <= p3_victim + 3'd1;
    end
  end

  // ENGINE COMMAND

  logic [63:0] read_command;

  assign read_command[63:1] = {3'd5, 5'd0, 5'b10000, read_index, 14'd0, phys[read_index], page[read_index][10:0], 8'd0, 1'b1};
  assign read_command[0] = ^read_command[63:1];
  assign command_valid = command_valid_q & ~cancel_flag[command_index] & ~blackout;
  assign command_waiting = command_valid_q;
  assign command_loading = ~command_valid_q & (|read_ready) & ~blackout;

  always_ff @(posedge clk) begin
    if (!rst_n || command_granted || blackout || cancel_flag[command_index]) begin
      command_valid_q <= 1'b0;
    end else if (!command_valid_q && (|read_ready)) begin
      command_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!command_valid_q) begin
      command <= read_command;
      command_index <= read_index;
    end
  end

  // ENTRIES

  logic event_read;

  assign event_read = event_valid & (state[event_index] == STATE_READING);
  assign stat_installed = install_commit;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (!rst_n) begin
        state[e] <= STATE_FREE;
        cancel_flag[e] <= 1'b0;
        op_in_flight[e] <= 1'b0;
        write_pending[e] <= 1'b0;
      end else if (allocate && free_index == 3'(e)) begin
        state[e] <= STATE_ALLOC;
        page[e] <= allocate_page;
        phys[e] <= allocate_phys;
        cancel_flag[e] <= 1'b0;
        op_in_flight[e] <= 1'b0;
        write_pending[e] <= 1'b0;
        read_sent[e] <= 1'b0;
        fill_waiting[e] <= 1'b0;
      end else if (blackout) begin
        op_in_flight[e] <= 1'b0;
        write_pending[e] <= 1'b0;
        if (cancellable[e]) begin
          cancel_flag[e] <= 1'b1;
        end
        if (installed[e] || state[e] == STATE_SENDING) begin
          state[e] <= STATE_FREE;
        end
        if (sent_valid && sent_index == 3'(e)) begin
          read_sent[e] <= 1'b1;
        end
        if (event_read && event_index == 3'(e)) begin
          state[e] <= STATE_DONE;
        end
        if (retire_ready[e] && retire_index == 3'(e)) begin
          state[e] <= STATE_FREE;
        end
      end else begin
        if (cancel[e]) begin
          cancel_flag[e] <= 1'b1;
        end
        if (dir_op_taken && op_index == 3'(e)) begin
          op_in_flight[e] <= 1'b1;
        end
        if (p3_kind == KIND_DIR_ALLOC && p3_op_index[2:0] == 3'(e)) begin
          op_in_flight[e] <= 1'b0;
          if (state[e] == STATE_ALLOC) begin
            state[e] <= STATE_READY;
            way[e] <= p3_victim;
          end
        end
        if (command_granted && command_index == 3'(e) && state[e] == STATE_READY) begin
          state[e] <= STATE_READING;
        end
        if (sent_valid && sent_index == 3'(e)) begin
          read_sent[e] <= 1'b1;
        end
        if (event_read && event_index == 3'(e)) begin
          state[e] <= STATE_DONE;
          if (event_error) begin
            cancel_flag[e] <= 1'b1;
          end
        end
        if (fill_left[e]) begin
          fill_waiting[e] <= 1'b0;
        end
        if ((install_commit || install_abort) && p3_op_index[2:0] == 3'(e)) begin
          op_in_flight[e] <= 1'b0;
          if (install_commit) begin
            state[e] <= STATE_INSTALLED;
            write_pending[e] <= 1'b1;
            fill_end[e] <= fifo_write_ptr + 6'd1;
            fill_waiting[e] <= 1'b1;
          end
        end
        if (dir_write_done && write_pending[e]) begin
          write_pending[e] <= 1'b0;
          state[e] <= STATE_DRAIN;
          drain_count[e] <= 2'd2;
        end
        if (state[e] == STATE_DRAIN) begin
          drain_count[e] <= drain_count[e] - 2'd1;
          if (drain_count[e] == 2'd0) begin
            state[e] <= fill_pending[e] ? STATE_SENDING : STATE_FREE;
          end
        end
        if (state[e] == STATE_SENDING && !fill_pending[e]) begin
          state[e] <= STATE_FREE;
        end
        if (retire_ready[e] && retire_index == 3'(e)) begin
          state[e] <= STATE_FREE;
        end
      end
    end
  end

endmodule
