// On-chip clock controller for one fast clock domain.
module tsu_occ #(
  parameter bit CAPTURE_SELECT = 1'b0,
  parameter int LAUNCH_DELAY   = 16
) (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_capture_mem,
  output logic clk_out
);

  localparam int COUNT_WIDTH = $clog2(LAUNCH_DELAY + 1);
  localparam logic [COUNT_WIDTH-1:0] COUNT_END = COUNT_WIDTH'(LAUNCH_DELAY);
  localparam logic [COUNT_WIDTH-1:0] FIRST_PULSE = COUNT_WIDTH'(LAUNCH_DELAY - 2);

  logic                   scan_en_sync;
  logic                   capture_mem_sync;
  logic [COUNT_WIDTH-1:0] count;        // functional cycles since the synchronized fall of scan_en
  logic                   pulse_enable;
  logic                   capture_pulses;
  logic                   test_clk;

  // PULSE COUNTER
  // Shift clears the counter, so it needs no reset and stays off the scan chains.
  tsu_sync #(.WIDTH(2)) u_scan_sync (
    .clk (func_clk),
    .d   ({scan_capture_mem, scan_en}),
    .q   ({capture_mem_sync, scan_en_sync})
  );

  always_ff @(posedge func_clk) begin
    if (scan_en_sync) begin
      count <= '0;
    end else if (count != COUNT_END) begin
      count <= count + 1'b1;
    end
  end

  // Registered enable, so the gate passes the edges LAUNCH_DELAY and LAUNCH_DELAY + 1 cycles after the synchronized fall.
  always_ff @(posedge func_clk) begin
    pulse_enable <= !scan_en_sync && (capture_mem_sync == CAPTURE_SELECT) && (count >= FIRST_PULSE) && (count < COUNT_END);
  end

  // CLOCK PATH
  tsu_clock_gate u_capture_gate (
    .clk         (func_clk),
    .enable      (pulse_enable),
    .test_enable (1'b0),
    .gated_clk   (capture_pulses)
  );

  // The tester holds scan_clk low around every scan_en change and the capture gate is shut then,
  // so this select switches between two low clocks.
  tsu_clock_mux u_test_mux (
    .clk0   (capture_pulses),
    .clk1   (scan_clk),
    .select (scan_en),
    .clk    (test_clk)
  );

  tsu_clock_mux u_mode_mux (
    .clk0   (func_clk),
    .clk1   (test_clk),
    .select (scan_mode),
    .clk    (clk_out)
  );

endmodule
