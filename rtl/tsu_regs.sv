// Register port, control and status registers and statistics counters.
module tsu_regs #(
  parameter int STAT_COUNT = 13
) (
  input  logic                  reg_clk,
  input  logic                  reg_raw_rst_n,
  input  logic                  reg_rst_n,
  input  logic                  core_reset_seen_n,      // core reset, asserted asynchronously into reg_clk
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  scan_en,
  output logic                  run,
  output logic [15:0]           disturb_threshold,
  output logic [15:0]           promote_threshold,
  input  logic                  init_done,
  input  logic                  mem_blackout,
  input  logic [4:0]            reloc_used,
  input  logic [3:0]            fill_used,
  input  logic [3:0]            hold_used,
  input  logic                  dram_lost_set,
  input  logic                  flash_error_set,
  input  logic [STAT_COUNT-1:0] stat_increment,
  input  logic [5:0]            dram_dropped_add,
  output logic                  unit_request,
  output logic                  unit_write,
  output logic [15:0]           unit_address,
  output logic [31:0]           unit_write_data,
  input  logic                  unit_done,
  input  logic [31:0]           unit_read_data
);

  localparam logic [15:0] ADDR_CONTROL = 16'h000;
  localparam logic [15:0] ADDR_STATUS  = 16'h004;
  localparam logic [15:0] ADDR_DISTURB = 16'h008;
  localparam logic [15:0] ADDR_PROMOTE = 16'h00C;
  localparam logic [15:0] ADDR_STATS   = 16'h040;
  localparam int          DROPPED_STAT = 11;      // DRAM_DROPPED adds dram_dropped_add
  localparam int          UNKNOWN_STAT = 5;       // UNKNOWN_CPL, also sets STATUS.cpl_dropped

  // PORT HANDSHAKE (reg_clk)
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK,
    PORT_RELEASE,
    PORT_RETRY
  } port_state_t;

  port_state_t port_state;
  logic        request_level;       // held until reg_req falls after the acknowledge
  logic        ack_q;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_write_data;
  logic        core_busy;
  logic        core_done;
  logic        busy_seen;
  logic        done_seen;
  logic [31:0] core_read_data;

  tsu_sync #(.WIDTH(2)) u_status_sync (
    .clk (reg_clk),
    .d   ({core_busy, core_done}),
    .q   ({busy_seen, done_seen})
  );

  // CORE RESET IN REG_CLK
  // core_reset_seen_n asserts asynchronously, so every decision takes it from core_running, two edges later.
  logic core_running;

  tsu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (reg_clk),
    .d   (core_reset_seen_n),
    .q   (core_running)
  );

  // STALE REQUEST
  // A request held high from the start of a register reset is served only after reg_req drops and rises again.
  // The first reset cycle is found on a synchronized copy of the reset, and reg_req is delayed to match, so the
  // request counts as held only if it was high at every edge since the reset reached the port.
  logic       reg_reset_seen_n;
  logic       reset_last;
  logic [1:0] request_history;
  logic       stale_request;

  tsu_sync #(.WIDTH(1)) u_reg_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_reset_seen_n)
  );

  always_ff @(posedge reg_clk) begin
    reset_last <= ~reg_reset_seen_n;
    request_history <= {request_history[0], reg_req};
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_req) begin
      stale_request <= 1'b0;
    end else if (!reg_reset_seen_n && !reset_last && (&request_history)) begin
      stale_request <= 1'b1;
    end
  end

  // A reset leaves the port waiting until the core side is idle, so a late answer to an old request
  // is never taken for a new one. A core reset that the port sees before the acknowledge withdraws the request
  // and raises it again once the core side is out of reset and idle, because a done still on its way through
  // the synchronizer belongs to an access that the reset has undone. An acknowledge raised before the port sees
  // the reset stands until reg_req falls: its access was performed before the reset.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      port_state <= PORT_RELEASE;
      request_level <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (reg_req && core_running && !busy_seen && !done_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!core_running) begin
            request_level <= 1'b0;
            port_state <= PORT_RETRY;
          end else if (done_seen) begin
            ack_q <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        PORT_RETRY: begin
          if (core_running && !busy_seen && !done_seen) begin
            request_level <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_ACK: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            request_level <= 1'b0;
            port_state <= PORT_RELEASE;
          end
        end
        default: begin
          if (!busy_seen && !done_seen && !stale_request) begin
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_IDLE && reg_req) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_write_data <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (port_state == PORT_WAIT && done_seen) begin
      reg_rdata <= core_read_data;
    end
  end

  assign reg_ack = ack_q && reg_raw_rst_n;

  // ACCESS (core_clk)
  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_UNIT,
    CORE_DONE
  } core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic        unit_range;
  logic        dram_lost;
  logic        flash_error;
  logic        cpl_dropped;
  logic [31:0] local_read_data;
  logic [31:0] status_word;

  tsu_sync #(.WIDTH(1)) u_request_sync (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // The port may raise a request in the two edges before it sees a core reset and withdraw it afterwards, so the
  // core side takes no request after a core reset until the port has seen that reset and its release.
  logic port_running;
  logic port_saw_reset;

  tsu_sync #(.WIDTH(1)) u_port_reset_sync (
    .clk (core_clk),
    .d   (core_running),
    .q   (port_running)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_saw_reset <= 1'b0;
    end else if (!port_running) begin
      port_saw_reset <= 1'b1;
    end
  end

  always_comb begin
    case (access_address)
      16'h010, 16'h014, 16'h018, 16'h020, 16'h024, 16'h028: unit_range = 1'b1;
      default: unit_range = 1'b0;
    endcase
  end

  // A core reset drops the access in progress. The core side then waits in CORE_DONE for the request to
  // fall, so that an access acknowledged before the reset is not performed again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DONE;
      unit_request <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (unit_range) begin
            unit_request <= 1'b1;
            core_state <= CORE_UNIT;
          end else begin
            core_state <= CORE_DONE;
          end
        end
        CORE_UNIT: begin
          if (unit_done) begin
            unit_request <= 1'b0;
            core_state <= CORE_DONE;
          end
        end
        default: begin
          if (!request_seen && port_saw_reset && port_running) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // The request fields are stable while request_level is high.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_seen) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

  assign unit_write = access_write;
  assign unit_address = access_address;
  assign unit_write_data = access_write_data;

  // No reset: a read acknowledged in the edges before the port sees a core reset still takes this word.
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_DECODE && !unit_range) begin
      core_read_data <= local_read_data;
    end else if (core_state == CORE_UNIT && unit_done) begin
      core_read_data <= unit_read_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_done <= 1'b0;
    end else begin
      core_busy <= request_seen || (core_state != CORE_IDLE);
      core_done <= (core_state == CORE_DONE) && request_seen;
    end
  end

  // CONTROL AND STATUS
  logic local_write;

  assign local_write = (core_state == CORE_DECODE) && access_write;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run <= 1'b0;
      disturb_threshold <= '0;
      promote_threshold <= '0;
    end else if (local_write) begin
      if (access_address == ADDR_CONTROL) begin
        run <= access_write_data[0];
      end
      if (access_address == ADDR_DISTURB) begin
        disturb_threshold <= access_write_data[15:0];
      end
      if (access_address == ADDR_PROMOTE) begin
        promote_threshold <= access_write_data[15:0];
      end
    end
  end

  // Sticky bits, a new event wins over a clear in the same cycle
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      dram_lost <= 1'b0;
      flash_error <= 1'b0;
      cpl_dropped <= 1'b0;
    end else begin
      dram_lost <= dram_lost_set || (dram_lost && !(local_write && access_address == ADDR_STATUS && access_write_data[1]));
      flash_error <= flash_error_set || (flash_error && !(local_write && access_address == ADDR_STATUS && access_write_data[2]));
      cpl_dropped <= stat_increment[UNKNOWN_STAT] || (cpl_dropped && !(local_write && access_address == ADDR_STATUS && access_write_data[4]));
    end
  end

  assign status_word = {4'b0, hold_used, 4'b0, fill_used, 3'b0, reloc_used, 3'b0, cpl_dropped, mem_blackout, flash_error, dram_lost, init_done};

  // STATISTICS
  logic [STAT_COUNT-1:0]   increment_q;
  logic [5:0]              dropped_add_q;
  logic                    stat_gate_open;
  logic                    stat_clk;
  logic [STAT_COUNT-1:0][31:0] stat;

  // Increments are registered so that the gate enable is a flop one cycle ahead of the counting edge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      increment_q <= '0;
      dropped_add_q <= '0;
    end else begin
      increment_q <= stat_increment;
      dropped_add_q <= dram_dropped_add;
    end
  end

  always_ff @(posedge core_clk) begin
    stat_gate_open <= !core_rst_n || (|stat_increment) || (|dram_dropped_add);
  end

  tsu_clock_gate u_stat_gate (
    .clk         (core_clk),
    .enable      (stat_gate_open),
    .test_enable (scan_en),
    .gated_clk   (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    if (!core_rst_n) begin
      stat <= '0;
    end else begin
      for (int i = 0; i < STAT_COUNT; i++) begin
        if (i == DROPPED_STAT) begin
          stat[i] <= stat[i] + {31'd0, increment_q[i]} + {26'd0, dropped_add_q};
        end else begin
          stat[i] <= stat[i] + {31'd0, increment_q[i]};
        end
      end
    end
  end

  // READ MUX
  always_comb begin
    local_read_data = '0;
    case (access_address)
      ADDR_CONTROL: local_read_data = {31'd0, run};
      ADDR_STATUS:  local_read_data = status_word;
      ADDR_DISTURB: local_read_data = {16'd0, disturb_threshold};
      ADDR_PROMOTE: local_read_data = {16'd0, promote_threshold};
      default: begin
        for (int i = 0; i < STAT_COUNT; i++) begin
          if (access_address == ADDR_STATS + 16'(4 * i)) begin
            local_read_data = stat[i];
          end
        end
      end
    endcase
  end

endmodule
