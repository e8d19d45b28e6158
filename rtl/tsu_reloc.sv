// Relocation engine with its 16-entry table and the spare, retired and commit FIFOs.
module tsu_reloc (
  input  logic              clk,
  input  logic              rst_n,

  // allocation at P3
  input  logic              allocate,
  input  logic [11:0]       allocate_sb,
  input  logic [12:0]       allocate_old,
  output logic              free_any,
  output logic [3:0]        free_index,
  output logic [4:0]        used_count,

  // table state
  output logic [16*12-1:0]  entry_sb,
  output logic [15:0]       compare_valid,
  output logic [15:0]       copying,
  output logic [15:0]       committed,
  output logic [15:0]       copy_in_flight,
  output logic [15:0]       advanced,
  output logic [16*13-1:0]  entry_old,
  output logic [16*13-1:0]  entry_new,
  output logic [16*12-1:0]  entry_pointer,

  // completions
  input  logic              event_valid,
  input  logic [3:0]        event_index,
  input  logic              event_error,
  output logic [15:0]       expect_valid,
  output logic [16*14-1:0]  expect_tag,
  output logic              copy_event_valid,
  output logic [3:0]        copy_event_index,

  // engine command
  output logic              command_valid,
  output logic              command_loading,
  output logic [63:0]       command,
  input  logic              command_granted,
  input  logic              sent_valid,
  input  logic [3:0]        sent_index,

  // commit slots
  output logic              commit_request,
  output logic [3:0]        commit_index,
  output logic [11:0]       commit_sb,
  output logic [12:0]       commit_new,
  input  logic              commit_taken,
  input  logic              commit_written,
  input  logic [3:0]        commit_written_index,
  output logic              stat_relocation,

  // erase check
  output logic [12:0]       erase_phys,
  input  logic              tracker_erase_busy,
  input  logic              fill_erase_busy,

  // register channel
  input  logic              spare_push,
  input  logic [12:0]       spare_push_phys,
  input  logic              retired_pop,
  input  logic              commit_ack,
  output logic [4:0]        spare_count,
  output logic              spare_full,
  output logic              retired_valid,
  output logic              retired_error,
  output logic [12:0]       retired_phys,
  output logic              commit_valid,
  output logic [11:0]       commit_head_sb,
  output logic [12:0]       commit_head_new
);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_QUEUED = 3'd1;
  localparam logic [2:0] STATE_COPYING = 3'd2;
  localparam logic [2:0] STATE_COMMITTED = 3'd3;
  localparam logic [2:0] STATE_RETIRING = 3'd4;
  localparam logic [2:0] STATE_DONE = 3'd5;

  logic [2:0]  state [16];
  logic [11:0] sb [16];
  logic [12:0] old_phys [16];
  logic [12:0] new_phys [16];
  logic [11:0] pointer [16];
  logic [15:0] in_flight;
  logic [15:0] sent;              // COPY or ERASE in flight has left the flash port
  logic [15:0] commit_scheduled;
  logic [1:0]  quarantine [16];

  // Lowest set bit of an entry vector as a one-hot vector, from prefixes over groups of four. The entry
  // fields are then picked by AND-OR selects, which stay shallow where an encoded index and a mux do not.
  function automatic logic [15:0] lowest_onehot(input logic [15:0] bits);
    logic [3:0]  group_any;
    logic [15:0] pick;
    for (int g = 0; g < 4; g++) begin
      group_any[g] = |bits[g*4 +: 4];
    end
    for (int g = 0; g < 4; g++) begin
      for (int b = 0; b < 4; b++) begin
        pick[g*4 + b] = bits[g*4 + b] & ~(|(bits[g*4 +: 4] & ((4'd1 << b) - 4'd1))) & ~(|(group_any & ((4'd1 << g) - 4'd1)));
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] onehot_index(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int e = 0; e < 16; e++) begin
      index = index | ({4{onehot[e]}} & 4'(e));
    end
    return index;
  endfunction

  // SPARE FIFO

  logic [12:0] spare_store [16];
  logic [3:0]  spare_head;
  logic [3:0]  spare_tail;
  logic        spare_pop;
  logic [12:0] spare_phys;

  assign spare_full = (spare_count == 5'd16);
  assign spare_phys = spare_store[spare_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_head <= '0;
      spare_tail <= '0;
      spare_count <= '0;
    end else begin
      if (spare_push && !spare_full) begin
        spare_tail <= spare_tail + 4'd1;
      end
      if (spare_pop) begin
        spare_head <= spare_head + 4'd1;
      end
      spare_count <= spare_count + 5'(spare_push && !spare_full) - 5'(spare_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_push && !spare_full) begin
      spare_store[spare_tail] <= spare_push_phys;
    end
  end

  // RETIRED FIFO

  logic [13:0] retired_store [16];
  logic [3:0]  retired_head;
  logic [3:0]  retired_tail;
  logic [4:0]  retired_count;
  logic        retired_push;
  logic [13:0] retired_data;

  assign retired_valid = (retired_count != 5'd0);
  assign {retired_error, retired_phys} = retired_store[retired_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_head <= '0;
      retired_tail <= '0;
      retired_count <= '0;
    end else begin
      if (retired_push) begin
        retired_tail <= retired_tail + 4'd1;
      end
      if (retired_pop) begin
        retired_head <= retired_head + 4'd1;
      end
      retired_count <= retired_count + 5'(retired_push) - 5'(retired_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (retired_push) begin
      retired_store[retired_tail] <= retired_data;
    end
  end

  // COMMIT ORDER FIFO

  logic [3:0] commit_store [16];
  logic [3:0] commit_head;
  logic [3:0] commit_tail;
  logic [4:0] commit_count;
  logic [3:0] commit_head_index;

  assign commit_valid = (commit_count != 5'd0);
  assign commit_head_index = commit_store[commit_head];
  assign commit_head_sb = sb[commit_head_index];
  assign commit_head_new = new_phys[commit_head_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_head <= '0;
      commit_tail <= '0;
      commit_count <= '0;
    end else begin
      if (commit_written) begin
        commit_tail <= commit_tail + 4'd1;
      end
      if (commit_ack) begin
        commit_head <= commit_head + 4'd1;
      end
      commit_count <= commit_count + 5'(commit_written) - 5'(commit_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (commit_written) begin
      commit_store[commit_tail] <= commit_written_index;
    end
  end

  assign stat_relocation = commit_written;

  // QUEUED ORDER

  // Every entry is allocated QUEUED and leaves that state only with a spare, so a queue of indices in
  // allocation order gives the spares out oldest first.
  logic [3:0]  queued_store [16];
  logic [3:0]  queued_head;
  logic [3:0]  queued_tail;
  logic [3:0]  queued_oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_head <= '0;
      queued_tail <= '0;
    end else begin
      if (allocate) begin
        queued_tail <= queued_tail + 4'd1;
      end
      if (spare_pop) begin
        queued_head <= queued_head + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      queued_store[queued_tail] <= free_index;
    end
  end

  assign queued_oldest = queued_store[queued_head];

  // ENTRY SELECTION

  logic [15:0] queued;
  logic [15:0] copy_ready;
  logic [15:0] commit_ready;
  logic [15:0] retiring_idle;
  logic [4:0]  erases_in_flight;
  logic [3:0]  copy_index;
  logic [3:0]  retiring_index;
  logic        queued_any;

  always_comb begin
    erases_in_flight = '0;
    used_count = '0;
    for (int e = 0; e < 16; e++) begin
      compare_valid[e] = (state[e] == STATE_QUEUED) | (state[e] == STATE_COPYING) | (state[e] == STATE_COMMITTED) | (state[e] == STATE_RETIRING);
      copying[e] = (state[e] == STATE_COPYING);
      committed[e] = (state[e] == STATE_COMMITTED);
      copy_in_flight[e] = copying[e] & in_flight[e];
      queued[e] = (state[e] == STATE_QUEUED);
      copy_ready[e] = copying[e] & ~in_flight[e] & ~pointer[e][11];
      commit_ready[e] = copying[e] & ~in_flight[e] & pointer[e][11] & ~commit_scheduled[e];
      retiring_idle[e] = (state[e] == STATE_RETIRING) & ~in_flight[e];
      expect_valid[e] = in_flight[e] & sent[e];
      expect_tag[e*14 +: 14] = copying[e] ? {1'b0, new_phys[e]} : 14'd0;
      entry_sb[e*12 +: 12] = sb[e];
      entry_old[e*13 +: 13] = old_phys[e];
      entry_new[e*13 +: 13] = new_phys[e];
      entry_pointer[e*12 +: 12] = pointer[e];
      erases_in_flight = erases_in_flight + 5'((state[e] == STATE_RETIRING) & in_flight[e]);
      used_count = used_count + 5'(state[e] != STATE_FREE);
    end
  end

  logic [15:0] free_entries;
  logic [15:0] free_pick;
  logic [15:0] queued_pick;
  logic [15:0] copy_pick;
  logic [15:0] commit_pick;
  logic [12:0] copy_new;
  logic [12:0] copy_old;
  logic [10:0] copy_page;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      free_entries[e] = (state[e] == STATE_FREE);
    end
  end

  assign free_pick = lowest_onehot(free_entries);

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      queued_pick[e] = (queued_oldest == 4'(e));
    end
  end

  assign copy_pick = lowest_onehot(copy_ready);
  assign commit_pick = lowest_onehot(commit_ready);
  assign free_index = onehot_index(free_pick);
  assign copy_index = onehot_index(copy_pick);
  assign commit_index = onehot_index(commit_pick);
  assign retiring_index = onehot_index(lowest_onehot(retiring_idle));

  assign free_any = (used_count != 5'd16);
  assign queued_any = |queued;
  assign spare_pop = queued_any & (spare_count != 5'd0);
  assign commit_request = |commit_ready;

  always_comb begin
    commit_sb = '0;
    commit_new = '0;
    copy_new = '0;
    copy_old = '0;
    copy_page = '0;
    for (int e = 0; e < 16; e++) begin
      commit_sb = commit_sb | ({12{commit_pick[e]}} & sb[e]);
      commit_new = commit_new | ({13{commit_pick[e]}} & new_phys[e]);
      copy_new = copy_new | ({13{copy_pick[e]}} & new_phys[e]);
      copy_old = copy_old | ({13{copy_pick[e]}} & old_phys[e]);
      copy_page = copy_page | ({11{copy_pick[e]}} & pointer[e][10:0]);
    end
  end

  // ERASE CHECK

  // The old superblock of one retiring entry is registered and checked
  // against the tracker and the fill table in the following cycle.
  logic       check_valid;
  logic [3:0] check_index;
  logic       erase_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= |retiring_idle;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= retiring_index;
    erase_phys <= old_phys[retiring_index];
  end

  assign erase_ready = check_valid & retiring_idle[check_index] & ~tracker_erase_busy & ~fill_erase_busy & ((retired_count + erases_in_flight) < 5'd16);

  // ENGINE COMMAND

  logic        command_erase;
  logic [3:0]  command_index;
  logic        prefer_erase;
  logic [63:0] copy_command;
  logic [63:0] erase_command;
  logic        load_copy;
  logic        load_erase;

  assign copy_command[63:1] = {3'd3, 5'd0, 4'b0100, copy_index, 1'b0, copy_new, copy_old, copy_page, 8'd0, 1'b1};
  assign copy_command[0] = ^copy_command[63:1];
  assign erase_command[63:1] = {3'd4, 5'd0, 4'b0100, check_index, 14'd0, erase_phys, 11'd0, 8'd0, 1'b1};
  assign erase_command[0] = ^erase_command[63:1];

  assign load_erase = ~command_valid & ~command_granted & erase_ready & (prefer_erase | ~(|copy_ready));
  assign load_copy = ~command_valid & ~command_granted & ~load_erase & (|copy_ready);
  assign command_loading = load_erase | load_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      prefer_erase <= 1'b0;
    end else if (command_granted) begin
      command_valid <= 1'b0;
      prefer_erase <= ~command_erase;
    end else if (load_erase || load_copy) begin
      command_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_erase) begin
      command <= erase_command;
      command_erase <= 1'b1;
      command_index <= check_index;
    end else if (load_copy) begin
      command <= copy_command;
      command_erase <= 1'b0;
      command_index <= copy_index;
    end
  end

  // ENTRIES

  logic event_copy;
  logic event_erase;

  assign event_copy = event_valid & copying[event_index] & in_flight[event_index];
  assign event_erase = event_valid & (state[event_index] == STATE_RETIRING) & in_flight[event_index];
  assign copy_event_valid = event_copy;
  assign copy_event_index = event_index;
  assign retired_push = event_erase;
  assign retired_data = {event_error, old_phys[event_index]};

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      advanced[e] <= 1'b0;
      if (!rst_n) begin
        state[e] <= STATE_FREE;
        in_flight[e] <= 1'b0;
        sent[e] <= 1'b0;
        commit_scheduled[e] <= 1'b0;
      end else if (allocate && free_pick[e]) begin
        state[e] <= STATE_QUEUED;
        sb[e] <= allocate_sb;
        old_phys[e] <= allocate_old;
        pointer[e] <= '0;
        in_flight[e] <= 1'b0;
        sent[e] <= 1'b0;
        commit_scheduled[e] <= 1'b0;
      end else begin
        if (spare_pop && queued_pick[e]) begin
          state[e] <= STATE_COPYING;
          new_phys[e] <= spare_phys;
        end
        if (command_granted && command_index == 4'(e)) begin
          in_flight[e] <= 1'b1;
        end
        if (sent_valid && sent_index == 4'(e)) begin
          sent[e] <= 1'b1;
        end
        if (event_copy && event_index == 4'(e)) begin
          in_flight[e] <= 1'b0;
          sent[e] <= 1'b0;
          if (!event_error) begin
            pointer[e] <= pointer[e] + 12'd1;
            advanced[e] <= 1'b1;
          end
        end
        if (commit_taken && commit_pick[e]) begin
          commit_scheduled[e] <= 1'b1;
        end
        if (commit_written && commit_written_index == 4'(e)) begin
          state[e] <= STATE_COMMITTED;
        end
        if (commit_ack && commit_head_index == 4'(e)) begin
          state[e] <= STATE_RETIRING;
        end
        if (event_erase && event_index == 4'(e)) begin
          in_flight[e] <= 1'b0;
          sent[e] <= 1'b0;
          state[e] <= STATE_DONE;
          quarantine[e] <= 2'd3;
        end
        if (state[e] == STATE_DONE) begin
          quarantine[e] <= quarantine[e] - 2'd1;
          if (quarantine[e] == 2'd0) begin
            state[e] <= STATE_FREE;
          end
        end
      end
    end
  end

endmodule
