// Outstanding flash reads, one entry per READ command in flight.
module tsu_read_tracker #(
  parameter int DEPTH = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 allocate,
  input  logic [22:0]          allocate_page,
  input  logic [12:0]          allocate_phys,
  input  logic [13:0]          allocate_tag,
  input  logic [DEPTH-1:0]     release_entry,
  input  logic                 sent_valid,
  input  logic [5:0]           sent_index,

  output logic [DEPTH-1:0]     entry_valid,
  output logic [DEPTH*23-1:0]  entry_page,
  output logic [DEPTH*14-1:0]  entry_tag,
  output logic [DEPTH-1:0]     outstanding,
  output logic                 free_any,
  output logic [DEPTH-1:0]     free_onehot,
  output logic [5:0]           free_index,
  output logic [6:0]           free_count,

  input  logic [12:0]          erase_phys,
  output logic                 erase_busy
);

  logic [12:0]      entry_phys [DEPTH];
  logic [DEPTH-1:0] entry_sent;  // READ transferred on the flash port

  // FREE ENTRY
  // The lowest free entry is found as a one-hot vector from group and in-group prefixes, so that the
  // write enables do not wait for an encoded index.

  logic [63:0]      free_vector;
  logic [7:0]       group_any;
  logic [7:0]       group_below;
  logic [63:0]      first_free;
  logic [DEPTH-1:0] index_column [6];

  always_comb begin
    free_vector = '0;
    free_vector[DEPTH-1:0] = ~entry_valid;
  end

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |free_vector[g*8 +: 8];
    end
    for (int g = 0; g < 8; g++) begin
      group_below[g] = |(group_any & ((8'd1 << g) - 8'd1));
    end
    for (int g = 0; g < 8; g++) begin
      for (int b = 0; b < 8; b++) begin
        first_free[g*8 + b] = free_vector[g*8 + b] & ~group_below[g] & ~(|(free_vector[g*8 +: 8] & ((8'd1 << b) - 8'd1)));
      end
    end
  end

  assign free_onehot = first_free[DEPTH-1:0];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      for (int e = 0; e < DEPTH; e++) begin
        index_column[k][e] = free_onehot[e] & e[k];
      end
      free_index[k] = |index_column[k];
    end
  end

  // At most one entry is allocated and one released per cycle. The two events only pick the next count,
  // so no adder follows them.
  logic released;

  assign released = |(release_entry & entry_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(DEPTH);
    end else if (allocate && !released) begin
      free_count <= free_count - 7'd1;
    end else if (!allocate && released) begin
      free_count <= free_count + 7'd1;
    end
  end

  assign free_any = ~(&entry_valid);

  // ENTRIES

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate && free_onehot[e]) begin
        entry_valid[e] <= 1'b1;
      end else if (release_entry[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate && free_onehot[e]) begin
        entry_page[e*23 +: 23] <= allocate_page;
        entry_phys[e] <= allocate_phys;
        entry_tag[e*14 +: 14] <= allocate_tag;
      end
    end
  end

  // A READ takes completions only once it has left the flash port, while the hazard check sees the entry
  // from its allocation.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate && free_onehot[e]) begin
        entry_sent[e] <= 1'b0;
      end else if (sent_valid && sent_index == 6'(e)) begin
        entry_sent[e] <= 1'b1;
      end
    end
  end

  assign outstanding = entry_valid & entry_sent;

  // ERASE CHECK

  logic [DEPTH-1:0] phys_match;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      phys_match[e] = entry_valid[e] & (entry_phys[e] == erase_phys);
    end
  end

  assign erase_busy = |phys_match;

endmodule
