// Read counts of the 4,096 superblocks in four banked 256x64 macros with a shared write buffer.
module tsu_read_count (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [7:0]  init_word,

  input  logic        p0_count_read,
  input  logic [30:0] p0_addr,
  input  logic [3:0]  p1_kind,
  input  logic        p1_read,
  input  logic [30:0] p1_addr,
  input  logic        p1_word_match,
  input  logic [3:0]  p2_kind,
  input  logic [30:0] p2_addr,
  input  logic        p2_word_match,
  input  logic [30:0] p3_addr,
  input  logic        count_update,

  output logic [15:0] p3_new_count,
  output logic [3:0]  free_count
);

  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_COMMIT = 4'd2;
  localparam logic [3:0] KIND_COUNT_READ = 4'd6;

  localparam int BUFFER = 12;

  localparam logic [1:0] ENTRY_FREE = 2'd0;
  localparam logic [1:0] ENTRY_DIRTY = 2'd1;
  localparam logic [1:0] ENTRY_WRITTEN = 2'd2;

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

  // Address fields: bank sb[1:0], word sb[11:4], lane sb[3:2]
  logic [1:0] p0_bank;
  logic       p1_count_read;

  assign p0_bank = p0_addr[20:19];
  assign p1_count_read = p1_read | (p1_kind == KIND_COMMIT) | (p1_kind == KIND_COUNT_READ);

  // WRITE BUFFER

  logic [1:0]  entry_state [BUFFER];
  logic [1:0]  entry_bank [BUFFER];
  logic [7:0]  entry_word [BUFFER];
  logic [63:0] entry_data [BUFFER];

  logic [63:0] p3_new_word;
  logic [BUFFER-1:0] p3_match;
  logic              p3_match_any;
  logic [3:0]        p3_match_index;
  logic [3:0]        free_index;
  logic [BUFFER-1:0] drain_entry;

  always_comb begin
    for (int e = 0; e < BUFFER; e++) begin
      p3_match[e] = (entry_state[e] != ENTRY_FREE) & (entry_bank[e] == p3_addr[20:19]) & (entry_word[e] == p3_addr[30:23]);
    end
  end

  // a word sits in one entry at most
  logic [BUFFER-1:0] free_entries;
  logic [5:0]        free_lowest;

  always_comb begin
    p3_match_index = '0;
    for (int e = 0; e < BUFFER; e++) begin
      p3_match_index = p3_match_index | ({4{p3_match[e]}} & 4'(e));
      free_entries[e] = (entry_state[e] == ENTRY_FREE);
    end
  end

  assign free_lowest = lowest_set({{(64-BUFFER){1'b0}}, free_entries});
  assign free_index = free_lowest[3:0];

  assign p3_match_any = |p3_match;


  logic [BUFFER-1:0] update_entry;

  always_comb begin
    for (int e = 0; e < BUFFER; e++) begin
      update_entry[e] = count_update & (p3_match_any ? p3_match[e] : (free_index == 4'(e)));
    end
  end

  // The free count is taken from the next state, so ready sees it without a lag.
  logic [3:0]        free_count_next;
  logic [BUFFER-1:0] free_next;

  always_comb begin
    free_count_next = '0;
    for (int e = 0; e < BUFFER; e++) begin
      free_next[e] = ~update_entry[e] & ((entry_state[e] == ENTRY_FREE) | (entry_state[e] == ENTRY_WRITTEN));
      free_count_next = free_count_next + {3'd0, free_next[e]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 4'(BUFFER);
    end else begin
      free_count <= free_count_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER; e++) begin
      if (!rst_n) begin
        entry_state[e] <= ENTRY_FREE;
      end else if (update_entry[e]) begin
        entry_state[e] <= ENTRY_DIRTY;
      end else if (drain_entry[e]) begin
        entry_state[e] <= ENTRY_WRITTEN;
      end else if (entry_state[e] == ENTRY_WRITTEN) begin
        entry_state[e] <= ENTRY_FREE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER; e++) begin
      if (update_entry[e]) begin
        entry_bank[e] <= p3_addr[20:19];
        entry_word[e] <= p3_addr[30:23];
        entry_data[e] <= p3_new_word;
      end
    end
  end

  // BANK PORTS

  logic [63:0] read_data [4];
  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_data [4];
  logic [3:0]  drain_index [4];
  logic [3:0]  drain_valid;

  // A bank drains its oldest-numbered dirty entry in any cycle that P0 does not read it.
  logic [BUFFER-1:0] bank_dirty [4];
  logic [5:0]        bank_lowest [4];

  always_comb begin
    drain_entry = '0;
    for (int b = 0; b < 4; b++) begin
      for (int e = 0; e < BUFFER; e++) begin
        bank_dirty[b][e] = (entry_state[e] == ENTRY_DIRTY) & (entry_bank[e] == 2'(b));
      end
      bank_lowest[b] = lowest_set({{(64-BUFFER){1'b0}}, bank_dirty[b]});
      drain_valid[b] = |bank_dirty[b];
      drain_index[b] = bank_lowest[b][3:0];
      if (init_active || (p0_count_read && p0_bank == 2'(b))) begin
        drain_valid[b] = 1'b0;
      end
      for (int e = 0; e < BUFFER; e++) begin
        if (drain_valid[b] && drain_index[b] == 4'(e)) begin
          drain_entry[e] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (init_active) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        bank_address[b] = init_word;
        bank_data[b] = '0;
      end else if (p0_count_read && p0_bank == 2'(b)) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b0;
        bank_address[b] = p0_addr[30:23];
        bank_data[b] = entry_data[drain_index[b]];
      end else begin
        bank_enable[b] = drain_valid[b];
        bank_write[b] = 1'b1;
        bank_address[b] = entry_word[drain_index[b]];
        bank_data[b] = entry_data[drain_index[b]];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    tsu_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_data[b]),
      .read_data  (read_data[b])
    );
  end

  // P1 CAPTURE

  logic [63:0] p2_word;

  always_ff @(posedge clk) begin
    if (p1_count_read) begin
      p2_word <= read_data[p1_addr[20:19]];
    end
  end

  // P2 BYPASS

  // The newest copy of the word wins: the update leaving P3 this cycle, then
  // the write buffer (including an entry written to the macro at the last
  // edge), then the macro word. The buffer copy and its increment are taken
  // in P1, together with the update that P3 writes at the end of P1.
  logic [BUFFER-1:0] p1_match;
  logic              p1_forward;
  logic              p1_buffer_hit;
  logic [63:0]       p1_buffer_word;
  logic [15:0]       p1_buffer_count;
  logic              buffer_hit;
  logic [63:0]       buffer_word;
  logic              p3_forward;
  logic [1:0]        lane;
  logic [15:0]       count_macro;
  logic [15:0]       count_buffer;
  logic [15:0]       count_forward;
  logic [15:0]       next_macro;
  logic [15:0]       next_buffer;
  logic [15:0]       next_forward;
  logic [63:0]       base_word;
  logic [15:0]       base_count;
  logic [15:0]       next_count;
  logic [15:0]       new_count;
  logic [63:0]       new_word;

  assign p1_forward = p1_word_match & count_update;

  always_comb begin
    p1_buffer_word = '0;
    for (int e = 0; e < BUFFER; e++) begin
      p1_match[e] = (entry_state[e] != ENTRY_FREE) & (entry_bank[e] == p1_addr[20:19]) & (entry_word[e] == p1_addr[30:23]);
      p1_buffer_word = p1_buffer_word | ({64{p1_match[e]}} & entry_data[e]);
    end
    if (p1_forward) begin
      p1_buffer_word = p3_new_word;
    end
  end

  assign p1_buffer_hit = (|p1_match) | p1_forward;
  assign p1_buffer_count = p1_buffer_word[p1_addr[22:21]*16 +: 16];

  always_ff @(posedge clk) begin
    buffer_hit <= p1_buffer_hit;
    buffer_word <= p1_buffer_word;
    count_buffer <= p1_buffer_count;
    next_buffer <= (p1_buffer_count == 16'hFFFF) ? p1_buffer_count : p1_buffer_count + 16'd1;
  end

  assign p3_forward = count_update & p2_word_match;
  assign lane = p2_addr[22:21];
  assign count_macro = p2_word[lane*16 +: 16];
  assign count_forward = p3_new_word[lane*16 +: 16];
  assign next_macro = (count_macro == 16'hFFFF) ? count_macro : count_macro + 16'd1;
  assign next_forward = (count_forward == 16'hFFFF) ? count_forward : count_forward + 16'd1;

  always_comb begin
    if (p3_forward) begin
      base_word = p3_new_word;
      base_count = count_forward;
      next_count = next_forward;
    end else if (buffer_hit) begin
      base_word = buffer_word;
      base_count = count_buffer;
      next_count = next_buffer;
    end else begin
      base_word = p2_word;
      base_count = count_macro;
      next_count = next_macro;
    end
  end

  always_comb begin
    if (p2_kind == KIND_REQUEST) begin
      new_count = next_count;
    end else if (p2_kind == KIND_COMMIT) begin
      new_count = 16'd0;
    end else begin
      new_count = base_count;
    end
    new_word = base_word;
    for (int slot = 0; slot < 4; slot++) begin
      if (lane == 2'(slot)) begin
        new_word[slot*16 +: 16] = new_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    p3_new_word <= new_word;
    p3_new_count <= new_count;
  end

endmodule
