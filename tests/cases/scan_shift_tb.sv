// Scan shift of every chain of the aveiro_tsu netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real CORE_HALF = 0.625;
  localparam real MEM_HALF = 0.5;
  localparam real REG_HALF = 10.0;

  // FUNCTIONAL PORTS
  logic        core_clk = 1'b0;
  logic        mem_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        mem_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        host_req_valid = 1'b0;
  logic        host_req_ready;
  logic [30:0] host_req_addr = '0;
  logic [13:0] host_req_tag = '0;
  logic [2:0]  host_req_opcode = '0;
  logic        flash_cmd_valid;
  logic        flash_cmd_ready = 1'b0;
  logic [63:0] flash_cmd_data;
  logic        flash_cpl_valid = 1'b0;
  logic        flash_cpl_ready;
  logic [31:0] flash_cpl_data = '0;
  logic        dram_cmd_valid;
  logic        dram_cmd_ready = 1'b0;
  logic [45:0] dram_cmd_data;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // TEST PORTS
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        scan_capture_mem = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  aveiro_tsu dut (.*);

  always #(CORE_HALF) core_clk = !core_clk;
  always #(MEM_HALF) mem_clk = !mem_clk;
  always #(REG_HALF) reg_clk = !reg_clk;

  `include "scan_flops.svh"

  // SHIFT
  // The input changes and the output is sampled while scan_clk is low, one line per rising edge.
  // Every flop is dumped after each of the last few edges.
  int unsigned cycles;
  int unsigned snapshots;
  int unsigned seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("snapshots=%d", snapshots)) begin
      $display("ERROR no +cycles or +snapshots");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    scan_mode = 1'b1;
    #50;
    scan_en = 1'b1;
    #100;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      scan_in = 12'($urandom);
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
      if (cycle + snapshots >= cycles) begin
        dump_flops(cycle + 1);
      end
    end

    #1;
    $display("DONE %0d", cycles);
    $finish;
  end

endmodule
