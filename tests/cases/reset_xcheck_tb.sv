// Four-state reset stimulus for aveiro_tsu, judged by scripts/reset_xcheck.
`timescale 1ps/1ps
module reset_xcheck_tb;

  localparam int CORE_HALF = 625;
  localparam int MEM_HALF  = 500;
  localparam int REG_HALF  = 10000;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int MEM_RESET_CYCLES  = 16;
  localparam int REG_RESET_CYCLES  = 4;
  localparam int RUN_AFTER_PS = 3000000;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic mem_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic        host_req_ready;
  logic        flash_cmd_valid;
  logic [63:0] flash_cmd_data;
  logic        flash_cpl_ready;
  logic        dram_cmd_valid;
  logic [45:0] dram_cmd_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [11:0] scan_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #MEM_HALF mem_clk = ~mem_clk;
  always #REG_HALF reg_clk = ~reg_clk;

  // Every input is held at a known idle value, the design itself starts from X.
  aveiro_tsu dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .mem_clk          (mem_clk),
    .mem_rst_n        (mem_rst_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_n),
    .scan_clk         (1'b0),
    .host_req_valid   (1'b0),
    .host_req_ready   (host_req_ready),
    .host_req_addr    (31'd0),
    .host_req_tag     (14'd0),
    .host_req_opcode  (3'd0),
    .flash_cmd_valid  (flash_cmd_valid),
    .flash_cmd_ready  (1'b1),
    .flash_cmd_data   (flash_cmd_data),
    .flash_cpl_valid  (1'b0),
    .flash_cpl_ready  (flash_cpl_ready),
    .flash_cpl_data   (32'd0),
    .dram_cmd_valid   (dram_cmd_valid),
    .dram_cmd_ready   (1'b1),
    .dram_cmd_data    (dram_cmd_data),
    .reg_req          (1'b0),
    .reg_write        (1'b0),
    .reg_addr         (16'd0),
    .reg_wdata        (32'd0),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_capture_mem (1'b0),
    .scan_in          (12'd0),
    .scan_out         (scan_out)
  );

  // CHECKED OUTPUTS
  // Bits: host_req_ready, flash_cmd_valid, flash_cpl_ready, dram_cmd_valid, reg_ack, scan_out.
  logic [5:0] armed = 6'b0;
  int         samples [6];
  string      names [6] = '{"host_req_ready", "flash_cmd_valid", "flash_cpl_ready", "dram_cmd_valid", "reg_ack", "scan_out"};

  function automatic logic [5:0] control_values();
    return {^scan_out, reg_ack, dram_cmd_valid, flash_cpl_ready, flash_cmd_valid, host_req_ready};
  endfunction

  function automatic logic [5:0] in_reset();
    return {1'b0, !reg_rst_n, !(core_rst_n && mem_rst_n), !core_rst_n, !core_rst_n, !core_rst_n};
  endfunction

  task automatic sample(input string edge_name);
    logic [5:0] values;
    logic [5:0] resets;
    values = control_values();
    resets = in_reset();
    for (int i = 0; i < 6; i++) begin
      if (armed[i] || resets[i]) begin
        samples[i]++;
        if (values[i] !== 1'b0 && values[i] !== 1'b1) begin
          $display("XVIOLATION %0t %s %b after %s", $time, names[i], values[i], edge_name);
        end else if (resets[i] && values[i] !== 1'b0) begin
          $display("XVIOLATION %0t %s %b high during its reset", $time, names[i], values[i]);
        end
      end
    end
  endtask

  // Sampled 1 ps after each falling edge, clear of the reset changes in the same time step
  always @(negedge core_clk) #1 sample("core_clk");
  always @(negedge mem_clk) #1 sample("mem_clk");
  always @(negedge reg_clk) #1 sample("reg_clk");

  // RESET PULSES
  task automatic pulse_core();
    core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #100 core_rst_n = 1'b1;
    $display("MARK core_release %0t", $time);
  endtask

  task automatic pulse_mem();
    mem_rst_n = 1'b0;
    repeat (MEM_RESET_CYCLES) @(posedge mem_clk);
    #100 mem_rst_n = 1'b1;
    $display("MARK mem_release %0t", $time);
  endtask

  task automatic pulse_reg();
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #100 reg_rst_n = 1'b1;
    $display("MARK reg_release %0t", $time);
  endtask

  // A domain's outputs are checked from the release of every reset they depend on.
  task automatic arm_core();
    armed[0] = 1'b1;
    armed[1] = 1'b1;
    armed[2] = 1'b1;
    armed[5] = 1'b1;
  endtask

  // SEQUENCE
  string order;

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    $display("MARK start %0t %s", $time, order);
    #3000;

    if (order == "together") begin
      fork
        pulse_core();
        pulse_mem();
        pulse_reg();
      join
      arm_core();
      armed[3] = 1'b1;
      armed[4] = 1'b1;
    end else if (order == "core_first") begin
      pulse_core();
      arm_core();
      #50000;
      pulse_mem();
      armed[3] = 1'b1;
      #50000;
      pulse_reg();
      armed[4] = 1'b1;
    end else if (order == "reg_first") begin
      pulse_reg();
      armed[4] = 1'b1;
      #50000;
      pulse_mem();
      #50000;
      pulse_core();
      arm_core();
      armed[3] = 1'b1;
    end else begin
      $display("MARK bad_order %0t %s", $time, order);
      $finish;
    end

    #RUN_AFTER_PS;

    // Each reset alone again, from a running state
    pulse_mem();
    #500000;
    pulse_reg();
    #500000;
    pulse_core();
    #1000000;

    for (int i = 0; i < 6; i++) begin
      $display("SAMPLES %s %0d", names[i], samples[i]);
    end
    $display("MARK done %0t", $time);
    $finish;
  end

endmodule
