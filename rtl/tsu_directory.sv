// Hot-page directory of 256 sets by eight ways in two 256x64 macros.
module tsu_directory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_active,
  input  logic [7:0]  init_word,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_word,
  input  logic        blackout,

  input  logic [3:0]  p0_kind,
  input  logic [30:0] p0_addr,
  input  logic [3:0]  p1_kind,
  input  logic [3:0]  p2_kind,
  input  logic [30:0] p2_addr,
  input  logic [12:0] p2_op_value,
  input  logic [2:0]  p2_victim_way,
  input  logic [14:0] p2_install_tag,
  input  logic        install_commit,

  output logic        p2_hit,
  output logic [2:0]  p2_way,
  output logic [7:0]  p2_way_valid,
  output logic        write_request,
  output logic        write_done
);

  localparam logic [3:0] KIND_REQUEST = 4'd1;
  localparam logic [3:0] KIND_DIR_ALLOC = 4'd7;
  localparam logic [3:0] KIND_DIR_INSTALL = 4'd8;
  localparam logic [3:0] KIND_DIR_WRITE = 4'd9;

  logic p0_lookup;
  logic p1_lookup;
  logic p0_write_slot;

  assign p0_lookup = (p0_kind == KIND_REQUEST) | (p0_kind == KIND_DIR_ALLOC) | (p0_kind == KIND_DIR_INSTALL);
  assign p1_lookup = (p1_kind == KIND_REQUEST) | (p1_kind == KIND_DIR_ALLOC) | (p1_kind == KIND_DIR_INSTALL);
  assign p0_write_slot = (p0_kind == KIND_DIR_WRITE);

  // P2 LOOKUP

  logic [127:0] p2_data;
  logic [7:0]   way_hit;

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      p2_way_valid[way] = p2_data[way*16 + 15];
      way_hit[way] = p2_data[way*16 + 15] & (p2_data[way*16 +: 15] == p2_addr[30:16]);
    end
  end

  always_comb begin
    p2_way = '0;
    for (int way = 7; way >= 0; way--) begin
      if (way_hit[way]) begin
        p2_way = 3'(way);
      end
    end
  end

  assign p2_hit = |way_hit;

  // PENDING WRITE

  logic         pending_valid;
  logic [7:0]   pending_set;
  logic [127:0] pending_data;
  logic [127:0] modified_data;
  logic         p2_allocate;
  logic         p2_install;
  logic         p3_allocate;

  assign p2_allocate = (p2_kind == KIND_DIR_ALLOC);
  assign p2_install = (p2_kind == KIND_DIR_INSTALL);

  always_comb begin
    modified_data = p2_data;
    for (int way = 0; way < 8; way++) begin
      if (p2_install && p2_op_value[2:0] == 3'(way)) begin
        modified_data[way*16 +: 16] = {1'b1, p2_install_tag};
      end
      if (!p2_install && p2_victim_way == 3'(way)) begin
        modified_data[way*16 +: 16] = 16'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_allocate <= 1'b0;
    end else begin
      p3_allocate <= p2_allocate;
    end
  end

  // The install is armed only after P3 has found the fill still wanted.
  always_ff @(posedge clk) begin
    if (!rst_n || blackout) begin
      pending_valid <= 1'b0;
    end else if (p3_allocate || install_commit) begin
      pending_valid <= 1'b1;
    end else if (p0_write_slot) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_allocate || p2_install) begin
      pending_set <= p2_addr[15:8];
      pending_data <= modified_data;
    end
  end

  assign write_request = pending_valid;
  assign write_done = p0_write_slot & pending_valid & ~blackout;

  // MACROS

  logic [63:0] read_data [2];
  logic [1:0]  macro_enable;
  logic        macro_write;
  logic [7:0]  macro_address;
  logic [63:0] macro_data [2];

  always_comb begin
    if (init_active || sweep_active) begin
      macro_enable = 2'b11;
      macro_write = 1'b1;
      macro_address = init_active ? init_word : sweep_word;
      macro_data[0] = '0;
      macro_data[1] = '0;
    end else if (p0_write_slot && pending_valid) begin
      macro_enable = 2'b11;
      macro_write = 1'b1;
      macro_address = pending_set;
      macro_data[0] = pending_data[63:0];
      macro_data[1] = pending_data[127:64];
    end else begin
      macro_enable = {2{p0_lookup}};
      macro_write = 1'b0;
      macro_address = p0_addr[15:8];
      macro_data[0] = pending_data[63:0];
      macro_data[1] = pending_data[127:64];
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    tsu_sram_256x64 u_sram (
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
      p2_data <= {read_data[1], read_data[0]};
    end
  end

endmodule
