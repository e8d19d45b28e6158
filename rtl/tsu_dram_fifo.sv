// Two-clock DRAM command FIFO on the register-file macro.
module tsu_dram_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [45:0] wr_data,
  output logic [5:0]  wr_free,
  output logic        wr_side_ready,
  output logic [5:0]  wr_dropped,
  output logic        wr_dropped_valid,
  output logic [5:0]  wr_write_ptr,
  output logic [5:0]  wr_read_ptr,       // commands transferred on the DRAM port, as seen in wr_clk
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  output logic        dram_cmd_valid,
  input  logic        dram_cmd_ready,
  output logic [45:0] dram_cmd_data,
  input  logic        raw_rst_n
);

  localparam logic [6:0] DEPTH = 7'd32;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] free_slots(input logic [5:0] used);
    return ({1'b0, used} > DEPTH) ? 6'd0 : 6'(DEPTH - {1'b0, used});
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] gray);
    logic [5:0] value;
    value[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // WRITE SIDE
  logic       rd_in_reset;       // read-side flag, rd_clk
  logic       rd_reset_seen;
  logic       wr_hold;
  logic       wr_hold_d1;
  logic       wr_hold_d2;
  logic       wr_hold_d3;        // write pointer held at zero, flag to the read side
  logic [5:0] wr_ptr;
  logic [5:0] wr_gray;
  logic [5:0] rd_gray;           // delivered pointer, rd_clk
  logic [5:0] rd_gray_sync;
  logic [5:0] rd_ptr_seen;
  logic       wr_fire;
  logic [5:0] wr_ptr_next;
  logic [5:0] wr_used;           // before this cycle's write

  tsu_sync #(.WIDTH(1)) u_rd_reset_sync (
    .clk (wr_clk),
    .d   (rd_in_reset),
    .q   (rd_reset_seen)
  );

  tsu_sync #(.WIDTH(6)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  assign wr_hold = !wr_rst_n || rd_reset_seen;
  assign rd_ptr_seen = from_gray(rd_gray_sync);
  assign wr_fire = wr_valid && wr_side_ready && (wr_free != 6'd0);
  assign wr_ptr_next = wr_ptr + {5'd0, wr_fire};
  assign wr_used = wr_ptr - rd_ptr_seen;
  assign wr_write_ptr = wr_ptr;
  assign wr_read_ptr = rd_ptr_seen;

  // The pointer is cleared three cycles into the hold, after the dropped count has been taken.
  always_ff @(posedge wr_clk) begin
    wr_hold_d1 <= wr_hold;
    wr_hold_d2 <= wr_hold_d1;
    wr_hold_d3 <= wr_hold_d2;
  end

  always_ff @(posedge wr_clk) begin
    if (wr_hold_d3) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
    end
  end

  // A used count above the depth only appears while the read pointer returns to zero after a reset.
  // The free count is worked out for both outcomes of the write and picked by wr_fire, which comes late
  // from the P3 decision.
  always_ff @(posedge wr_clk) begin
    if (wr_hold || wr_hold_d3) begin
      wr_free <= '0;
    end else if (wr_fire) begin
      wr_free <= free_slots(wr_used + 6'd1);
    end else begin
      wr_free <= free_slots(wr_used);
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_side_ready <= !wr_hold && !wr_hold_d3;
  end

  // DROPPED ENTRIES
  // Delivery stops at the raw reset, before either synchronized reset reaches this side, and the sample
  // is taken two cycles later, so the delivered pointer has settled. The pulse also comes with a core reset.
  always_ff @(posedge wr_clk) begin
    wr_dropped_valid <= wr_hold_d2 && !wr_hold_d3;
    wr_dropped <= wr_ptr - rd_ptr_seen;
  end

  // READ SIDE, UNGATED
  logic       wr_reset_seen;
  logic [5:0] wr_gray_sync;
  logic [5:0] wr_ptr_seen;
  logic       rd_reset;
  logic       rd_idle;
  logic       rd_gate_open;
  logic       rd_gated_clk;

  tsu_sync #(.WIDTH(1)) u_wr_reset_sync (
    .clk (rd_clk),
    .d   (wr_hold_d3),
    .q   (wr_reset_seen)
  );

  tsu_sync #(.WIDTH(6)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  assign wr_ptr_seen = from_gray(wr_gray_sync);
  assign rd_reset = !rd_rst_n || wr_reset_seen;

  always_ff @(posedge rd_clk) begin
    rd_in_reset <= !rd_rst_n;
  end

  // Open during reset so that the gated flops see it.
  always_ff @(posedge rd_clk) begin
    rd_gate_open <= rd_reset || !rd_idle;
  end

  tsu_clock_gate u_read_gate (
    .clk         (rd_clk),
    .enable      (rd_gate_open),
    .test_enable (scan_en),
    .gated_clk   (rd_gated_clk)
  );

  // READ SIDE, GATED
  logic [5:0]       fetch_ptr;
  logic [5:0]       deliver_ptr;
  logic             read_pending;      // macro output holds the word read on the last edge
  logic             await_write_reset; // words older than a read-side reset stay unread
  logic [1:0]       queue_count;
  logic [2:0][45:0] queue;
  logic [2:0][45:0] queue_kept;       // next queue without a delivery
  logic [2:0][45:0] queue_shifted;    // next queue with one
  logic [2:0][45:0] queue_next;
  logic [1:0]       count_kept;
  logic [1:0]       count_shifted;
  logic [1:0]       queue_count_next;
  logic [45:0]      read_data;
  logic             rd_empty;
  logic             rd_fire;
  logic             dram_valid_q;
  logic             deliver;
  logic [5:0]       deliver_ptr_next;

  assign rd_empty = (fetch_ptr == wr_ptr_seen);
  assign rd_idle = rd_empty && (queue_count == 2'd0) && !read_pending;

  // A read is issued only when the queue can take its word on the next edge without knowing dram_cmd_ready.
  assign rd_fire = !rd_reset && !await_write_reset && !rd_empty && (({1'b0, queue_count} + {2'b0, read_pending}) <= 3'd2);

  assign dram_cmd_valid = dram_valid_q && raw_rst_n;
  assign dram_cmd_data = queue[0];
  assign deliver = dram_cmd_valid && dram_cmd_ready;
  assign deliver_ptr_next = deliver_ptr + {5'd0, deliver};

  // Both outcomes of a delivery are prepared, and dram_cmd_ready, which arrives late from the port, only
  // picks one.
  assign count_kept = queue_count + {1'b0, read_pending};
  assign count_shifted = queue_count - 2'd1 + {1'b0, read_pending};
  assign queue_count_next = deliver ? count_shifted : count_kept;

  always_comb begin
    queue_kept = queue;
    queue_shifted = queue;
    queue_shifted[0] = queue[1];
    queue_shifted[1] = queue[2];
    if (read_pending) begin
      queue_kept[queue_count] = read_data;
      queue_shifted[queue_count - 2'd1] = read_data;
    end
  end

  assign queue_next = deliver ? queue_shifted : queue_kept;

  always_ff @(posedge rd_gated_clk) begin
    queue <= queue_next;
  end

  // The delivered pointer is frozen by a read-side reset alone and returns to zero only with the write side.
  // Reading stays blocked until then, so no command from before the reset reaches the DRAM controller
  // even when the write side sees the reset late.
  always_ff @(posedge rd_gated_clk) begin
    if (wr_reset_seen) begin
      fetch_ptr <= '0;
      deliver_ptr <= '0;
      rd_gray <= '0;
      read_pending <= 1'b0;
      await_write_reset <= 1'b0;
      queue_count <= '0;
      dram_valid_q <= 1'b0;
    end else if (!rd_rst_n) begin
      fetch_ptr <= deliver_ptr;
      read_pending <= 1'b0;
      await_write_reset <= 1'b1;
      queue_count <= '0;
      dram_valid_q <= 1'b0;
    end else begin
      fetch_ptr <= fetch_ptr + {5'd0, rd_fire};
      deliver_ptr <= deliver_ptr_next;
      rd_gray <= to_gray(deliver_ptr_next);
      read_pending <= rd_fire;
      queue_count <= queue_count_next;
      dram_valid_q <= (queue_count_next != 2'd0);
    end
  end

  // STORAGE
  tsu_regfile_32x46 u_storage (
    .write_clk     (wr_clk),
    .write_enable  (wr_fire),
    .write_address (wr_ptr[4:0]),
    .write_data    (wr_data),
    .read_clk      (rd_gated_clk),
    .read_enable   (rd_fire),
    .read_address  (fetch_ptr[4:0]),
    .read_data     (read_data)
  );

endmodule
