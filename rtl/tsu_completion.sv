// Flash completion capture, command ID decode and release events.
module tsu_completion #(
  parameter int DEPTH = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_active,
  input  logic                 run,

  input  logic                 flash_cpl_valid,
  output logic                 flash_cpl_ready,
  input  logic [31:0]          flash_cpl_data,

  // outstanding commands
  input  logic [DEPTH-1:0]     tracker_valid,
  input  logic [DEPTH*14-1:0]  tracker_tag,
  input  logic [15:0]          reloc_expect_valid,
  input  logic [16*14-1:0]     reloc_expect_tag,
  input  logic [7:0]           fill_expect_valid,

  // events
  output logic                 capture_valid,
  output logic [DEPTH-1:0]     tracker_release,
  output logic                 release_valid,
  output logic [5:0]           release_index,
  output logic                 reloc_event_valid,
  output logic [3:0]           reloc_event_index,
  output logic                 reloc_event_error,
  output logic                 fill_event_valid,
  output logic [2:0]           fill_event_index,
  output logic                 fill_event_error,

  // statistics
  output logic                 stat_unknown,
  output logic                 stat_error,
  output logic                 stat_before_run,
  output logic                 flash_error_set
);

  // CAPTURE

  logic        ready_q;
  logic [31:0] capture_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      ready_q <= ~init_active;
      capture_valid <= flash_cpl_valid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (flash_cpl_valid && ready_q) begin
      capture_data <= flash_cpl_data;
    end
  end

  assign flash_cpl_ready = ready_q;

  // DECODE

  logic [1:0]  id_class;
  logic [5:0]  id_index;
  logic        status_error;
  logic [13:0] tag_echo;
  logic        parity_ok;
  logic        tracker_known;
  logic        reloc_known;
  logic        fill_known;
  logic        known;
  logic [13:0] tracker_expect;
  logic [13:0] reloc_expect;

  assign id_class = capture_data[31:30];
  assign id_index = capture_data[29:24];
  assign status_error = (capture_data[23:15] != 9'd0);
  assign tag_echo = capture_data[14:1];
  assign parity_ok = ~(^capture_data);

  logic tracker_entry_valid;

  always_comb begin
    tracker_expect = '0;
    tracker_entry_valid = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (id_index == 6'(e)) begin
        tracker_expect = tracker_tag[e*14 +: 14];
        tracker_entry_valid = tracker_valid[e];
      end
    end
    reloc_expect = reloc_expect_tag[id_index[3:0]*14 +: 14];
  end

  // A repeated ID is unknown while the release of its first completion is still being applied.
  assign tracker_known = (id_class == 2'd0) & tracker_entry_valid & (tracker_expect == tag_echo) & ~(release_valid & (release_index == id_index));
  assign reloc_known = (id_class == 2'd1) & (id_index[5:4] == 2'd0) & reloc_expect_valid[id_index[3:0]] & (reloc_expect == tag_echo) & ~(reloc_event_valid & (reloc_event_index == id_index[3:0]));
  assign fill_known = (id_class == 2'd2) & (id_index[5:3] == 3'd0) & fill_expect_valid[id_index[2:0]] & (tag_echo == 14'd0) & ~(fill_event_valid & (fill_event_index == id_index[2:0]));
  assign known = parity_ok & (tracker_known | reloc_known | fill_known);

  // EVENTS

  logic accepted;

  assign accepted = capture_valid & run & known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      reloc_event_valid <= 1'b0;
      fill_event_valid <= 1'b0;
      stat_unknown <= 1'b0;
      stat_error <= 1'b0;
      stat_before_run <= 1'b0;
    end else begin
      release_valid <= accepted & tracker_known;
      reloc_event_valid <= accepted & reloc_known;
      fill_event_valid <= accepted & fill_known;
      stat_unknown <= capture_valid & run & ~known;
      stat_error <= accepted & status_error;
      stat_before_run <= capture_valid & ~run;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= id_index;
    reloc_event_index <= id_index[3:0];
    reloc_event_error <= status_error;
    fill_event_index <= id_index[2:0];
    fill_event_error <= status_error;
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      tracker_release[e] = release_valid & (release_index == 6'(e));
    end
  end

  assign flash_error_set = stat_error;

endmodule
