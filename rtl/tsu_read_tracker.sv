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

  output logic [DEPTH-1:0]     entry_valid,
  output logic [DEPTH*23-1:0]  entry_page,
  output logic [DEPTH*14-1:0]  entry_tag,
  output logic                 free_any,
  output logic [5:0]           free_index,
  output logic [6:0]           free_count,

  input  logic [12:0]          erase_phys,
  output logic                 erase_busy
);

  logic [12:0] entry_phys [DEPTH];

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

  // FREE ENTRY

  logic [63:0] free_vector;

  always_comb begin
    free_vector = '0;
    free_vector[DEPTH-1:0] = ~entry_valid;
  end

  assign free_index = lowest_set(free_vector);

  // At most one entry is allocated and one released per cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 7'(DEPTH);
    end else begin
      free_count <= free_count - 7'(allocate) + 7'(|(release_entry & entry_valid));
    end
  end

  assign free_any = ~(&entry_valid);

  // ENTRIES

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (allocate && free_index == 6'(e)) begin
        entry_valid[e] <= 1'b1;
      end else if (release_entry[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (allocate && free_index == 6'(e)) begin
        entry_page[e*23 +: 23] <= allocate_page;
        entry_phys[e] <= allocate_phys;
        entry_tag[e*14 +: 14] <= allocate_tag;
      end
    end
  end

  // ERASE CHECK

  logic [DEPTH-1:0] phys_match;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      phys_match[e] = entry_valid[e] & (entry_phys[e] == erase_phys);
    end
  end

  assign erase_busy = |phys_match;

endmodule
