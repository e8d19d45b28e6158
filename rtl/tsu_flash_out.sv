// Flash command slot arbitration and the output queue behind the port register.
module tsu_flash_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_valid,
  input  logic [63:0] request_command,
  input  logic        reloc_valid,
  input  logic [63:0] reloc_command,
  input  logic        fill_valid,
  input  logic [63:0] fill_command,
  input  logic        engine_space,
  output logic        reloc_granted,
  output logic        fill_granted,
  output logic        engine_granted,

  output logic        flash_cmd_valid,
  input  logic        flash_cmd_ready,
  output logic [63:0] flash_cmd_data,
  output logic [2:0]  used,

  // transfer of a command that expects a completion
  output logic        sent_valid,
  output logic [7:0]  sent_id
);

  // ENGINE SLOT

  logic prefer_fill;
  logic engine_slot;

  assign engine_slot = ~request_valid & engine_space;
  assign fill_granted = engine_slot & fill_valid & (prefer_fill | ~reloc_valid);
  assign reloc_granted = engine_slot & reloc_valid & ~fill_granted;
  assign engine_granted = fill_granted | reloc_granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_fill <= 1'b0;
    end else if (engine_granted) begin
      prefer_fill <= reloc_granted;
    end
  end

  // OUTPUT QUEUE

  logic        in_valid;
  logic [63:0] in_data;
  logic        out_valid;
  logic [63:0] out_data;
  logic [63:0] queue [6];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        out_free;
  logic        queue_pop;
  logic        queue_push;
  logic        load_direct;

  assign in_valid = request_valid | engine_granted;
  assign in_data = request_valid ? request_command : (fill_granted ? fill_command : reloc_command);
  assign out_free = ~out_valid | flash_cmd_ready;
  assign queue_pop = out_free & (queue_count != 3'd0);
  assign load_direct = out_free & (queue_count == 3'd0) & in_valid;
  assign queue_push = in_valid & ~load_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (out_free) begin
        out_valid <= queue_pop | load_direct;
      end
      if (queue_pop) begin
        queue_head <= (queue_head == 3'd5) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'd5) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      out_data <= queue[queue_head];
    end else if (load_direct) begin
      out_data <= in_data;
    end
    if (queue_push) begin
      queue[queue_tail] <= in_data;
    end
  end

  // TRANSFER NOTICE

  // The ID of a transferred command is registered before the tables see it, so flash_cmd_ready reaches no
  // flop beyond this register. A completion one cycle after the transfer still finds the entry outstanding
  // when it is decoded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= out_valid & flash_cmd_ready & out_data[1];
    end
  end

  always_ff @(posedge clk) begin
    sent_id <= out_data[55:48];
  end

  assign flash_cmd_valid = out_valid;
  assign flash_cmd_data = out_data;
  assign used = 3'(out_valid) + queue_count;

endmodule
