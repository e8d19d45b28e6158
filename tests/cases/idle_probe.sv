// Root clock gate enables and DRAM FIFO register file writes inside aveiro_tsu, judged by scripts/idle_probe.
`timescale 1ns/1ps
module idle_probe #(
  parameter bit HANDSHAKE = 1'b1        // entries from the write-side handshake, else from the write pointer
) (
  input logic       core_clk,
  input logic       mem_clk,
  input logic       core_rst_n,
  input logic       mem_rst_n,
  input logic       host_req_valid,
  input logic       host_req_ready,
  input logic       flash_cmd_valid,
  input logic       flash_cmd_ready,
  input logic       flash_cpl_valid,
  input logic       flash_cpl_ready,
  input logic       dram_cmd_valid,
  input logic       dram_cmd_ready,
  input logic       reg_req,
  input logic       reg_ack,
  input logic [4:0] gate_clock,         // pipeline, tracker, engines, statistics, FIFO read side
  input logic [4:0] gate_enable,
  input logic       write_clock,        // register file wclk
  input logic       write_enable,       // register file wen_in
  input logic       fifo_valid,
  input logic       fifo_ready,
  input logic [5:0] fifo_free,
  input logic [5:0] write_gray
);

  localparam int GATES = 5;
  localparam int TRACKER = 1;
  localparam int RELEASE_EDGES = 16;
  localparam int SHOWN = 5;
  localparam int RESET_WINDOW = 32;     // core cycles after the last reset release

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--)
      value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // RESETS
  // Nothing is judged before the first core reset release, because the design starts from an unknown state.
  bit     started = 1'b0;
  longint release_count = 0;
  longint release_ps = 0;
  longint release_base = 0;
  longint tracker_edges = 0;
  int     resets_after_start = 0;

  always @(posedge core_rst_n) begin
    started = 1'b1;
    release_count++;
    release_ps = now_ps();
    release_base = tracker_edges;
  end

  always @(negedge core_rst_n or negedge mem_rst_n)
    if (started)
      resets_after_start++;

  // The write side clears its pointer during a reset, and a clear from 63 reads as an advance there. No register
  // file write comes with a clear, so a step from 63 to 0 with a write is still an advance.
  int quiet_cycles = 0;

  always @(posedge core_clk)
    if (!core_rst_n || !mem_rst_n)
      quiet_cycles = 0;
    else if (quiet_cycles < RESET_WINDOW)
      quiet_cycles++;

  // PORT TRANSFERS
  longint core_transfer_ps = 0;
  longint mem_transfer_ps = 0;
  longint reg_transfer_ps = 0;
  longint request_ps = -1;              // last host request or completion taken
  longint deliveries = 0;

  always @(posedge core_clk) begin
    if ((host_req_valid && host_req_ready) || (flash_cpl_valid && flash_cpl_ready)) begin
      core_transfer_ps = now_ps();
      request_ps = now_ps();
    end
    if (flash_cmd_valid && flash_cmd_ready)
      core_transfer_ps = now_ps();
  end

  always @(posedge mem_clk)
    if (dram_cmd_valid && dram_cmd_ready) begin
      mem_transfer_ps = now_ps();
      if (started)
        deliveries++;
    end

  always @(reg_req or reg_ack)
    reg_transfer_ps = now_ps();

  function automatic longint last_transfer_ps();
    longint last = core_transfer_ps;
    if (mem_transfer_ps > last)
      last = mem_transfer_ps;
    if (reg_transfer_ps > last)
      last = reg_transfer_ps;
    return last;
  endfunction

  // GATE ENABLES
  // The enable is sampled at each fall of the gate's clock, so a sample decides whether the next rise passes.
  for (genvar g = 0; g < GATES; g++) begin : gate
    logic   seen = 1'b0;
    bit     logged = 1'b0;
    longint samples = 0;
    longint previous_ps = 0;
    longint period_ps = 0;

    always @(negedge gate_clock[g]) begin
      period_ps = now_ps() - previous_ps;
      previous_ps = now_ps();
      if (started) begin
        samples++;
        if (!logged || gate_enable[g] !== seen)
          $display("PROBE ENABLE %0d %0d %0d %0d", g, now_ps(), gate_enable[g], last_transfer_ps());
        seen = gate_enable[g];
        logged = 1'b1;
      end
    end

    final
      $display("PROBE CLOCK %0d %0d %0d", g, period_ps, samples);
  end

  // TRACKER GATE AFTER A CORE RESET
  longint release_judged = 0;

  always @(posedge gate_clock[TRACKER])
    tracker_edges++;

  always @(negedge gate_clock[TRACKER]) begin
    longint edge_number;
    edge_number = tracker_edges - release_base + 1;
    if (release_judged != release_count) begin
      if (!core_rst_n) begin
        release_judged = release_count;
      end else if (!gate_enable[TRACKER] || edge_number > RELEASE_EDGES) begin
        $display("PROBE RELEASE %0d %0d %0d", release_ps, edge_number, request_ps >= release_ps);
        release_judged = release_count;
      end
    end
  end

  // FIFO WRITES
  // wen_in and the handshake are taken at the rise of wclk, as the macro takes them. The pointer is taken at
  // the following fall, when the rise has moved it.
  logic       write_now = 1'b0;
  logic       entry_now = 1'b0;
  bit         write_edge = 1'b0;
  logic [5:0] pointer_before = '0;
  longint     writes = 0;
  longint     entries = 0;
  longint     advances = 0;
  longint     writes_alone = 0;
  longint     entries_alone = 0;
  longint     pointer_mismatches = 0;

  always @(posedge write_clock) begin
    write_now = write_enable;
    entry_now = fifo_valid && fifo_ready && (fifo_free != 6'd0);
    write_edge = 1'b1;
  end

  always @(negedge write_clock) begin
    logic       advanced;
    logic       entry;
    logic [5:0] pointer_after;
    pointer_after = from_gray(write_gray);
    advanced = pointer_after == from_gray(pointer_before) + 6'd1;
    if (pointer_after == 6'd0 && quiet_cycles < RESET_WINDOW && !write_now)
      advanced = 1'b0;
    entry = HANDSHAKE ? entry_now : advanced;
    if (started && write_edge) begin
      writes += longint'(write_now);
      entries += longint'(entry);
      advances += longint'(advanced);
      if (write_now && !entry) begin
        writes_alone++;
        if (writes_alone <= SHOWN)
          $display("PROBE WRITE_ALONE %0d", now_ps());
      end
      if (entry && !write_now) begin
        entries_alone++;
        if (entries_alone <= SHOWN)
          $display("PROBE ENTRY_ALONE %0d", now_ps());
      end
      if (HANDSHAKE && advanced !== entry_now) begin
        pointer_mismatches++;
        if (pointer_mismatches <= SHOWN)
          $display("PROBE POINTER_MISMATCH %0d %0d %0d", now_ps(), from_gray(pointer_before), pointer_after);
      end
    end
    pointer_before = write_gray;
    write_edge = 1'b0;
  end

  // SUMMARY
  final begin
    $display("PROBE FIFO %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", HANDSHAKE, started, writes, entries, advances,
             deliveries, writes_alone, entries_alone, pointer_mismatches, resets_after_start);
    $display("PROBE END %0d", now_ps());
  end

endmodule
