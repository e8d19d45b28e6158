// Remap table of 4,096 superblock entries in two 256x128 macros.
module tsu_remap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [7:0]  init_word,

  input  logic [3:0]  p0_kind,
  input  logic [30:0] p0_addr,
  input  logic [30:0] p1_addr,
  input  logic [3:0]  p1_kind,
  input  logic [3:0]  p2_kind,
  input  logic [30:0] p2_addr,
  input  logic [3:0]  p2_op_index,
  input  logic [12:0] p2_op_value,

  output logic [12:0] p2_phys,
  output logic        write_request,
  output logic        write_done_commit,
  output logic [3:0]  write_done_index,
  output logic        write_done_register
);

  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_COMMIT = 4'd2;
  localparam logic [3:0] KIND_REMAP_WRITE = 4'd3;
  localparam logic [3:0] KIND_REMAP_READ = 4'd4;
  localparam logic [3:0] KIND_REMAP_MODIFY = 4'd5;

  logic p0_lookup;
  logic p1_lookup;
  logic p0_write_slot;

  assign p0_lookup = (p0_kind == KIND_REQUEST) | (p0_kind == KIND_COMMIT) | (p0_kind == KIND_REMAP_READ) | (p0_kind == KIND_REMAP_MODIFY);
  assign p1_lookup = (p1_kind == KIND_REQUEST) | (p1_kind == KIND_COMMIT) | (p1_kind == KIND_REMAP_READ) | (p1_kind == KIND_REMAP_MODIFY);
  assign p0_write_slot = (p0_kind == KIND_REMAP_WRITE);

  // PENDING WRITE

  logic         pending_valid;
  logic         pending_macro;
  logic [7:0]   pending_word;
  logic [127:0] pending_data;
  logic         pending_commit;
  logic [3:0]   pending_index;
  logic [127:0] p2_data;
  logic         p2_modify;
  logic [127:0] modified_data;

  assign p2_modify = (p2_kind == KIND_COMMIT) | (p2_kind == KIND_REMAP_MODIFY);

  always_comb begin
    modified_data = p2_data;
    for (int lane = 0; lane < 8; lane++) begin
      if (p2_addr[21:19] == 3'(lane)) begin
        modified_data[lane*16 +: 16] = {3'd0, p2_op_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (p2_modify) begin
      pending_valid <= 1'b1;
    end else if (p0_write_slot) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_modify) begin
      pending_macro <= p2_addr[30];
      pending_word <= p2_addr[29:22];
      pending_data <= modified_data;
      pending_commit <= (p2_kind == KIND_COMMIT);
      pending_index <= p2_op_index;
    end
  end

  assign write_request = pending_valid;
  assign write_done_commit = p0_write_slot & pending_commit;
  assign write_done_index = pending_index;
  assign write_done_register = p0_write_slot & ~pending_commit;

  // MACROS

  logic [127:0] identity_data [2];
  logic [127:0] read_data [2];
  logic [1:0]   macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_data [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      for (int lane = 0; lane < 8; lane++) begin
        identity_data[m][lane*16 +: 16] = {4'd0, m[0], init_word, lane[2:0]};
      end
    end
  end

  always_comb begin
    if (init_active) begin
      macro_enable = 2'b11;
      macro_write = 1'b1;
      macro_address = init_word;
      macro_data[0] = identity_data[0];
      macro_data[1] = identity_data[1];
    end else if (p0_write_slot) begin
      macro_enable = {pending_macro, ~pending_macro};
      macro_write = 1'b1;
      macro_address = pending_word;
      macro_data[0] = pending_data;
      macro_data[1] = pending_data;
    end else begin
      macro_enable = {p0_lookup & p0_addr[30], p0_lookup & ~p0_addr[30]};
      macro_write = 1'b0;
      macro_address = p0_addr[29:22];
      macro_data[0] = pending_data;
      macro_data[1] = pending_data;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tsu_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (macro_enable[m]),
      .write      (macro_write),
      .address    (macro_address),
      .write_data (macro_data[m]),
      .read_data  (read_data[m])
    );
  end

  // P1 CAPTURE

  always_ff @(posedge clk) begin
    if (p1_lookup) begin
      p2_data <= p1_addr[30] ? read_data[1] : read_data[0];
    end
  end

  assign p2_phys = p2_data[p2_addr[21:19]*16 +: 13];

endmodule
