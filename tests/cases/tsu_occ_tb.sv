// Stimulus for the clock-controller simulation, which prints every output edge for scripts/occ_sim to judge.
`timescale 1ps/1ps
module tsu_occ_tb;

  localparam int CORE_HALF = 625;
  localparam int MEM_HALF  = 500;
  localparam int SCAN_HALF = 5000;
  localparam int SHIFT_PULSES = 8;
  localparam int CAPTURES = 12;

  logic core_clk = 1'b0;
  logic mem_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic scan_capture_mem = 1'b0;
  logic core_out;
  logic mem_out;

  always #CORE_HALF core_clk = ~core_clk;
  always #MEM_HALF mem_clk = ~mem_clk;

  tsu_occ #(.CAPTURE_SELECT(1'b0)) u_core_occ (
    .func_clk         (core_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_capture_mem (scan_capture_mem),
    .clk_out          (core_out)
  );

  tsu_occ #(.CAPTURE_SELECT(1'b1)) u_mem_occ (
    .func_clk         (mem_clk),
    .scan_clk         (scan_clk),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_capture_mem (scan_capture_mem),
    .clk_out          (mem_out)
  );

  // EDGE LOG
  always @(core_out) begin
    $display("EDGE core %0t %b", $time, core_out);
  end

  always @(mem_out) begin
    $display("EDGE mem %0t %b", $time, mem_out);
  end

  task automatic shift(input int pulses);
    $display("MARK shift_start %0t %0d", $time, pulses);
    repeat (pulses) begin
      #SCAN_HALF scan_clk = 1'b1;
      #SCAN_HALF scan_clk = 1'b0;
    end
    #SCAN_HALF;
    $display("MARK shift_end %0t", $time);
  endtask

  // SEQUENCE
  // The scan_en fall moves by 97 ps per capture, so it meets both functional clocks at many phases.
  initial begin
    #1000;
    $display("MARK func_start %0t", $time);
    #40000;
    $display("MARK func_end %0t", $time);

    scan_en = 1'b1;
    #20000;
    scan_mode = 1'b1;
    #20000;
    shift(SHIFT_PULSES);

    for (int capture = 0; capture < CAPTURES; capture++) begin
      scan_capture_mem = capture[0];
      shift(SHIFT_PULSES);
      #(1000 + 97 * capture);
      scan_en = 1'b0;
      $display("MARK capture_start %0t %0d", $time, capture[0]);
      #60000;
      scan_en = 1'b1;
      $display("MARK capture_end %0t", $time);
      #5000;
    end

    shift(SHIFT_PULSES);
    $display("MARK done %0t", $time);
    $finish;
  end

endmodule
