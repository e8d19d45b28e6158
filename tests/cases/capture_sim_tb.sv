// At-speed capture of the routed aveiro_tsu netlist beside the synthesized netlist loaded with the same state.
`timescale 1ns / 1ps

module capture_sim_tb;

  localparam real CORE_HALF = 0.625;
  localparam real MEM_HALF = 0.5;
  localparam real REG_HALF = 10.0;
  localparam int INPUT_BITS = 134;
  localparam int OUTPUT_BITS = 147;

  // SHARED INPUTS
  // The functional clocks start off the 1 ns grid of the test inputs, so no input change meets a clock edge.
  logic                   core_clk = 1'b0;
  logic                   mem_clk = 1'b0;
  logic                   reg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   mem_rst_n = 1'b0;
  logic                   reg_rst_n = 1'b0;
  logic                   scan_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic                   scan_capture_mem = 1'b0;
  logic [11:0]            scan_in = '0;
  logic [INPUT_BITS-1:0]  inputs = '0;

  // The reference has no chains, so its scan_clk only carries the register-domain capture pulse.
  logic                   scan_clk = 1'b0;
  logic                   reference_scan_clk = 1'b0;

  wire  [OUTPUT_BITS-1:0] routed_outputs;
  wire  [OUTPUT_BITS-1:0] reference_outputs;
  wire  [11:0]            scan_out;
  wire  [11:0]            reference_scan_out;

  initial begin
    #0.2;
    forever #(CORE_HALF) core_clk = !core_clk;
  end

  initial begin
    #0.35;
    forever #(MEM_HALF) mem_clk = !mem_clk;
  end

  initial begin
    #0.45;
    forever #(REG_HALF) reg_clk = !reg_clk;
  end

  // NETLISTS
  aveiro_tsu_routed routed (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .mem_clk           (mem_clk),
    .mem_rst_n         (mem_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_clk          (scan_clk),
    .host_req_valid    (inputs[133]),
    .host_req_addr     (inputs[132:102]),
    .host_req_tag      (inputs[101:88]),
    .host_req_opcode   (inputs[87:85]),
    .flash_cmd_ready   (inputs[84]),
    .flash_cpl_valid   (inputs[83]),
    .flash_cpl_data    (inputs[82:51]),
    .dram_cmd_ready    (inputs[50]),
    .reg_req           (inputs[49]),
    .reg_write         (inputs[48]),
    .reg_addr          (inputs[47:32]),
    .reg_wdata         (inputs[31:0]),
    .host_req_ready    (routed_outputs[146]),
    .flash_cmd_valid   (routed_outputs[145]),
    .flash_cmd_data    (routed_outputs[144:81]),
    .flash_cpl_ready   (routed_outputs[80]),
    .dram_cmd_valid    (routed_outputs[79]),
    .dram_cmd_data     (routed_outputs[78:33]),
    .reg_ack           (routed_outputs[32]),
    .reg_rdata         (routed_outputs[31:0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_capture_mem  (scan_capture_mem),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  aveiro_tsu_reference reference (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .mem_clk           (mem_clk),
    .mem_rst_n         (mem_rst_n),
    .reg_clk           (reg_clk),
    .reg_rst_n         (reg_rst_n),
    .scan_clk          (reference_scan_clk),
    .host_req_valid    (inputs[133]),
    .host_req_addr     (inputs[132:102]),
    .host_req_tag      (inputs[101:88]),
    .host_req_opcode   (inputs[87:85]),
    .flash_cmd_ready   (inputs[84]),
    .flash_cpl_valid   (inputs[83]),
    .flash_cpl_data    (inputs[82:51]),
    .dram_cmd_ready    (inputs[50]),
    .reg_req           (inputs[49]),
    .reg_write         (inputs[48]),
    .reg_addr          (inputs[47:32]),
    .reg_wdata         (inputs[31:0]),
    .host_req_ready    (reference_outputs[146]),
    .flash_cmd_valid   (reference_outputs[145]),
    .flash_cmd_data    (reference_outputs[144:81]),
    .flash_cpl_ready   (reference_outputs[80]),
    .dram_cmd_valid    (reference_outputs[79]),
    .dram_cmd_data     (reference_outputs[78:33]),
    .reg_ack           (reference_outputs[32]),
    .reg_rdata         (reference_outputs[31:0]),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_capture_mem  (scan_capture_mem),
    .scan_in           (scan_in),
    .scan_out          (reference_scan_out)
  );

  // copy_state, dump_state, dump_gates, fill_macros, compare_macros, the gate pulse counts and the clock probes
  `include "capture_state.svh"

  // PULSE LOG
  string window = "none";

  // Shift edges are not logged.
  task automatic log_pulse(input string netlist, input string clock);
    if (window != "none") begin
      $display("PULSE %s %s %s %0.0f", window, netlist, clock, $realtime * 1000.0);
    end
  endtask

  always @(posedge `ROUTED_CORE_CLOCK) log_pulse("routed", "core");
  always @(posedge `ROUTED_MEM_CLOCK) log_pulse("routed", "mem");
  always @(posedge `ROUTED_REG_CLOCK) log_pulse("routed", "reg");
  always @(posedge `REFERENCE_CORE_CLOCK) log_pulse("reference", "core");
  always @(posedge `REFERENCE_MEM_CLOCK) log_pulse("reference", "mem");
  always @(posedge `REFERENCE_REG_CLOCK) log_pulse("reference", "reg");

  // SHIFT
  // The input changes and the output is sampled while scan_clk is low, one line per rising edge.
  int unsigned length;
  int unsigned patterns;
  int unsigned seed;

  task automatic shift(input int unsigned session);
    for (int unsigned cycle = 0; cycle < length; cycle++) begin
      scan_in = 12'($urandom);
      #4;
      $display("SHIFT %0d %0d %b %b", session, cycle, scan_in, scan_out);
      #1;
      scan_clk = 1'b1;
      #5;
      scan_clk = 1'b0;
    end
  endtask

  task automatic dump_outputs(input string label, input int unsigned pattern);
    $display("OUTPUTS %s %0d routed %b", label, pattern, routed_outputs);
    $display("OUTPUTS %s %0d reference %b", label, pattern, reference_outputs);
  endtask

  // CAPTURE
  // The tester's order: scan_clk stays low around every scan_en change, the core window comes first, then the
  // mem window, and the register domain takes one scan_clk pulse at its end.
  task automatic capture(input int unsigned pattern);
    window = $sformatf("load %0d", pattern);
    for (int i = 0; i < INPUT_BITS; i += 32) begin
      inputs[i +: 32] = $urandom;
    end
    #5;
    copy_state(pattern);
    #1;
    dump_state("load", pattern);
    dump_gates("load", pattern);
    dump_outputs("load", pattern);

    window = $sformatf("core %0d", pattern);
    #5;
    scan_en = 1'b0;
    #60;
    scan_en = 1'b1;
    #20;
    dump_state("core", pattern);
    dump_gates("core", pattern);

    window = $sformatf("mem %0d", pattern);
    scan_capture_mem = 1'b1;
    #20;
    scan_en = 1'b0;
    #50;
    dump_state("mem", pattern);
    dump_gates("mem", pattern);

    window = $sformatf("reg %0d", pattern);
    #5;
    scan_clk = 1'b1;
    reference_scan_clk = 1'b1;
    #5;
    scan_clk = 1'b0;
    reference_scan_clk = 1'b0;
    #5;
    dump_state("reg", pattern);
    dump_gates("reg", pattern);
    dump_outputs("reg", pattern);
    compare_macros(pattern);

    window = "none";
    scan_en = 1'b1;
    #10;
    scan_capture_mem = 1'b0;
    #10;
  endtask

  // SEQUENCE
  // The resets are released before the first shift, whose first edges take the reset synchronizers out of reset.
  initial begin
    if (!$value$plusargs("length=%d", length) || !$value$plusargs("patterns=%d", patterns)) begin
      $display("ERROR no +length or +patterns");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    fill_macros();

    #20;
    core_rst_n = 1'b1;
    mem_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #20;

    // The first shift starts from unknown flops, so the macros' reads and writes in it can leave unknown words and
    // outputs, which a powered-up macro never holds. The macros are filled again once the first load is in.
    for (int unsigned session = 0; session <= patterns; session++) begin
      shift(session);
      if (session == 0) begin
        fill_macros();
      end
      if (session < patterns) begin
        capture(session);
      end
    end

    #1;
    $display("DONE %0d", patterns);
    $finish;
  end

endmodule
