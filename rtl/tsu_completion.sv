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
  input  logic [DEPTH-1:0]     tracker_valid,       // READ transferred and not completed
  input  logic [DEPTH*14-1:0]  tracker_tag,
  input  logic [15:0]          reloc_expect_valid,
  input  logic [16*14-1:0]     reloc_expect_tag,
  input  logic [7:0]           fill_expect_valid,

  // events
  output logic                 capture_valid,
  output logic                 decode_valid,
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
  // The expected tag is selected and registered a cycle ahead of the compare, so the index decode, the tag mux
  // and the parity tree do not share one cycle with the compare and the event logic.

  logic [1:0]       id_class;
  logic [5:0]       id_index;
  logic [DEPTH-1:0] id_onehot;
  logic [DEPTH-1:0] tag_column [14];
  logic [13:0]      tracker_select;
  logic             tracker_select_valid;

  assign id_class = capture_data[31:30];
  assign id_index = capture_data[29:24];

  // The tracker entry is picked by an AND-OR select over the decoded index, which synthesizes to a balanced
  // tree where a priority loop gives a chain of OR gates.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      id_onehot[e] = (id_index == 6'(e));
    end
  end

  always_comb begin
    for (int b = 0; b < 14; b++) begin
      for (int e = 0; e < DEPTH; e++) begin
        tag_column[b][e] = id_onehot[e] & tracker_tag[e*14 + b];
      end
      tracker_select[b] = |tag_column[b];
    end
  end

  assign tracker_select_valid = |(id_onehot & tracker_valid);

  logic [1:0]  decode_class;
  logic [5:0]  decode_index;
  logic        decode_error;
  logic [13:0] decode_tag;
  logic        decode_parity_ok;
  logic [13:0] tracker_expect;
  logic        tracker_entry_valid;
  logic [13:0] reloc_expect;
  logic        reloc_entry_valid;
  logic        fill_entry_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    decode_class <= id_class;
    decode_index <= id_index;
    decode_error <= (capture_data[23:15] != 9'd0);
    decode_tag <= capture_data[14:1];
    decode_parity_ok <= ~(^capture_data);
    tracker_expect <= tracker_select;
    tracker_entry_valid <= tracker_select_valid;
    reloc_expect <= reloc_expect_tag[id_index[3:0]*14 +: 14];
    reloc_entry_valid <= reloc_expect_valid[id_index[3:0]];
    fill_entry_valid <= fill_expect_valid[id_index[2:0]];
  end

  // COMPARE
  // An entry sampled in the decode stage may still be valid although an event for it is being applied, so a
  // repeated ID is also checked against the events of the last two cycles.

  logic release_valid_last;
  logic [5:0] release_index_last;
  logic reloc_event_valid_last;
  logic [3:0] reloc_event_index_last;
  logic fill_event_valid_last;
  logic [2:0] fill_event_index_last;
  logic tracker_repeat;
  logic reloc_repeat;
  logic fill_repeat;
  logic tracker_known;
  logic reloc_known;
  logic fill_known;
  logic known;

  assign tracker_repeat = (release_valid & (release_index == decode_index)) | (release_valid_last & (release_index_last == decode_index));
  assign reloc_repeat = (reloc_event_valid & (reloc_event_index == decode_index[3:0])) | (reloc_event_valid_last & (reloc_event_index_last == decode_index[3:0]));
  assign fill_repeat = (fill_event_valid & (fill_event_index == decode_index[2:0])) | (fill_event_valid_last & (fill_event_index_last == decode_index[2:0]));

  assign tracker_known = (decode_class == 2'd0) & tracker_entry_valid & (tracker_expect == decode_tag) & ~tracker_repeat;
  assign reloc_known = (decode_class == 2'd1) & (decode_index[5:4] == 2'd0) & reloc_entry_valid & (reloc_expect == decode_tag) & ~reloc_repeat;
  assign fill_known = (decode_class == 2'd2) & (decode_index[5:3] == 3'd0) & fill_entry_valid & (decode_tag == 14'd0) & ~fill_repeat;
  assign known = decode_parity_ok & (tracker_known | reloc_known | fill_known);

  // EVENTS

  // Completions are dropped only until the run bit is first set after the core reset. Clearing run later
  // stops acceptance of requests, not of completions.
  logic run_seen;
  logic started;
  logic accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else if (run) begin
      run_seen <= 1'b1;
    end
  end

  assign started = run | run_seen;
  assign accepted = decode_valid & started & known;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      reloc_event_valid <= 1'b0;
      fill_event_valid <= 1'b0;
      release_valid_last <= 1'b0;
      reloc_event_valid_last <= 1'b0;
      fill_event_valid_last <= 1'b0;
      stat_unknown <= 1'b0;
      stat_error <= 1'b0;
      stat_before_run <= 1'b0;
    end else begin
      release_valid <= accepted & tracker_known;
      reloc_event_valid <= accepted & reloc_known;
      fill_event_valid <= accepted & fill_known;
      release_valid_last <= release_valid;
      reloc_event_valid_last <= reloc_event_valid;
      fill_event_valid_last <= fill_event_valid;
      stat_unknown <= decode_valid & started & ~known;
      stat_error <= accepted & decode_error;
      stat_before_run <= decode_valid & ~started;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= decode_index;
    reloc_event_index <= decode_index[3:0];
    reloc_event_error <= decode_error;
    fill_event_index <= decode_index[2:0];
    fill_event_error <= decode_error;
    release_index_last <= release_index;
    reloc_event_index_last <= reloc_event_index;
    fill_event_index_last <= fill_event_index;
  end

  // The release is decoded ahead of its register, because it feeds the hazard check at P3.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (!rst_n) begin
        tracker_release[e] <= 1'b0;
      end else begin
        tracker_release[e] <= accepted & tracker_known & (decode_index == 6'(e));
      end
    end
  end

  assign flash_error_set = stat_error;

endmodule
