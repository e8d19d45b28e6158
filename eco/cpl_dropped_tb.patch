--- a/tb/aveiro_tsu_tb.sv
+++ b/tb/aveiro_tsu_tb.sv
@@ -309,6 +309,10 @@
   longint fill_reads_issued = 0;
   longint definite_holds = 0;
   bit     mem_reset_since_core = 1'b0;
+  bit     cpl_dropped_expect = 1'b0;     // STATUS.cpl_dropped
+  bit     cpl_dropped_free = 1'b0;       // a drop met a W1C of the bit, so either value is right
+  longint last_drop_cycle = -1000000;
+  longint cpl_clear_cycle = 0;
   longint latency_max = 0;
   longint latency_count = 0;
   longint dram_latency_cycles = 0;
@@ -1057,6 +1061,9 @@
     end
     if (bad) begin
       stat_expect[STAT_UNKNOWN_CPL]++;
+      cpl_dropped_expect = 1'b1;
+      cpl_dropped_free = 1'b0;
+      last_drop_cycle = cycle;
       return;
     end
     if (!id_outstanding[id])
@@ -1429,6 +1436,8 @@
     possible_holds = 0;
     fills_unseen = 0;
     mem_reset_since_core = 1'b0;
+    cpl_dropped_expect = 1'b0;
+    cpl_dropped_free = 1'b0;
     run_state = 0;
     flash_waiting = 1'b0;
     disturb_armed = 1'b0;
@@ -1535,6 +1544,8 @@
         run_state = 1;
         run_write_cycle = cycle;
       end
+      if (port_write && port_address == REG_STATUS && port_data[4])
+        cpl_clear_cycle = cycle;
       if (port_write && port_address == REG_DISTURB && port_data[15:0] != 0)
         disturb_armed = 1'b1;
       if (port_write && port_address == REG_PROMOTE && port_data[15:0] != 0)
@@ -1589,6 +1600,15 @@
       end
       if (port_write && port_address == REG_CONTROL)
         run_state = port_done && port_data[0] ? 2 : (port_data[0] ? 1 : 0);
+      // A drop transferred from a few cycles before reg_req until now may land on either side of the clear.
+      if (port_write && port_address == REG_STATUS && port_data[4]) begin
+        if (!port_done || last_drop_cycle >= cpl_clear_cycle - 4) begin
+          cpl_dropped_free = cpl_dropped_free || cpl_dropped_expect;
+        end else begin
+          cpl_dropped_expect = 1'b0;
+          cpl_dropped_free = 1'b0;
+        end
+      end
       port_request = 1'b0;
     end
   end
@@ -1829,6 +1849,8 @@
       fail($sformatf("STATUS %08h: init_done clear or mem blackout set at the end", status));
     if (status[1] != (value[STAT_DRAM_DROPPED] != 0) && !mem_reset_since_core)
       fail($sformatf("STATUS.dram_lost is %0d with DRAM_DROPPED %0d", status[1], value[STAT_DRAM_DROPPED]));
+    if (status[4] != cpl_dropped_expect && !cpl_dropped_free)
+      fail($sformatf("STATUS %08h: cpl_dropped is %0d, bench expects %0d", status, status[4], cpl_dropped_expect));
     if (status[19:16] != 0 || status[27:24] != 0)
       fail($sformatf("STATUS %08h: fill or hold-queue entries in use when idle", status));
     if (status[12:8] != 5'(count_relocation_entries()))
--- a/tb/aveiro_tsu_tests.svh
+++ b/tb/aveiro_tsu_tests.svh
@@ -1547,8 +1547,120 @@
   endtask
 
   // COMPLETIONS
+  task automatic expect_dropped(string cause);
+    expect_status_field($sformatf("cpl_dropped after %s", cause), 4, 1, 1);
+    reg_write_word(REG_STATUS, 32'h10);
+    expect_status_field($sformatf("cpl_dropped after its W1C, set by %s", cause), 4, 1, 0);
+  endtask
+
+  function automatic void withdraw_read(int id);
+    for (int i = 0; i < flash_queue.size(); i++)
+      if (flash_queue[i].command[63:61] == FLASH_READ && flash_queue[i].command[55:48] == 8'(id)) begin
+        flash_queue.delete(i);
+        break;
+      end
+  endfunction
+
+  task automatic wait_injected();
+    while (inject_queue.size() > 0 || completion_have)
+      @(posedge core_clk);
+    wait_cycles(8);
+  endtask
+
+  // An error completion and a drop on consecutive edges set flash_error and, one cycle later, cpl_dropped, and one
+  // W1C of both bits clears them at a single edge. The pair moves one core cycle later at each step, so the step that
+  // clears flash_error and keeps cpl_dropped is the one where the drop's set meets the clear. At each step a STATUS
+  // read also meets the drop alone at the same offset. A read samples STATUS at the edge where a write clears it, so
+  // a drop that the W1C cleared must show in the read.
+  task automatic cpl_dropped_sweep(int first_step, int steps);
+    int sb = 1505;
+    int phys = map_phys[sb];
+    int ids [$];
+    int tags [$];
+    int meet_step = -1;
+    int step = first_step;
+    logic [1:0] cleared = 2'b00;         // flash_error and cpl_dropped after the W1C
+    logic [31:0] status, unused;
+    bit read_dropped;
+    bit done;
+
+    // one READ held in flash for each step
+    for (int k = 0; k < steps; k++) begin
+      slow_latency[page_key(phys, 100 + k)] = 100000;
+      send(line_address(sb, 100 + k, 0), 0);
+    end
+    wait_sent();
+    wait_cycles(20);
+    for (int k = 0; k < steps; k++)
+      for (int id = 0; id < TRACKER_ENTRIES; id++)
+        if (id_outstanding[id] && id_command[id][33:21] == 13'(phys) && id_command[id][20:10] == 11'(100 + k)) begin
+          ids.push_back(id);
+          tags.push_back(int'(id_command[id][47:34]));
+        end
+    if (ids.size() != steps)
+      fail($sformatf("cpl_dropped sweep: %0d of %0d READs outstanding", ids.size(), steps));
+    reg_write_word(REG_STATUS, 32'h14);
+
+    for (int k = 0; k < steps && cleared != 2'b11; k++) begin
+      step = first_step + k;
+
+      // W1C of both bits against the pair
+      fork
+        reg_access(1'b1, REG_STATUS, 32'h14, unused, done);
+        begin
+          wait (reg_req === 1'b1);
+          repeat (step + 1) @(posedge core_clk);
+          withdraw_read(ids[k]);
+          inject_queue.push_back('{completion(ids[k], 5, 14'(tags[k])), 1'b0});
+          inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
+        end
+      join
+      wait_injected();
+      reg_read_word(REG_STATUS, status);
+      cleared = {status[2], status[4]};
+      reg_write_word(REG_STATUS, 32'h14);
+
+      // read against the drop alone, transferred at the same edge
+      fork
+        reg_read_word(REG_STATUS, status);
+        begin
+          wait (reg_req === 1'b1);
+          repeat (step + 2) @(posedge core_clk);
+          inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
+        end
+      join
+      read_dropped = status[4];
+      wait_injected();
+      reg_write_word(REG_STATUS, 32'h10);
+
+      if (k == 0 && cleared != 2'b00)
+        fail($sformatf("cpl_dropped sweep: the first step leaves STATUS bits 2 and 4 at %b, so it starts too late",
+                       cleared));
+      if (cleared == 2'b10)
+        fail($sformatf("STATUS W1C at step %0d kept flash_error and cleared cpl_dropped, which was set a cycle later",
+                       step));
+      if (cleared[0] == 1'b0 && !read_dropped)
+        fail($sformatf("STATUS at step %0d: a drop was neither shown by a read nor left set by a W1C", step));
+      if (cleared == 2'b01) begin
+        if (meet_step >= 0)
+          fail($sformatf("STATUS W1C cleared flash_error and kept cpl_dropped at steps %0d and %0d", meet_step, step));
+        meet_step = step;
+      end
+    end
+    if (cleared != 2'b11)
+      fail($sformatf("cpl_dropped sweep: no W1C came before both sets within %0d steps", steps));
+    if (meet_step < 0)
+      fail("STATUS.cpl_dropped: no step kept the bit, so a drop set in the cycle of its W1C was lost");
+    $display("note: cpl_dropped set and cleared in one core_clk cycle, drop transferred %0d edges after reg_req",
+             meet_step + 3);
+    for (int k = 0; k < steps; k++)
+      release_slow(phys, 100 + k);
+    wait_quiet(20000);
+  endtask
+
   task automatic test_completions();
     int tag, read_tag, write_tag, id, phys, sb;
+    int unknown_ids [7] = '{8'h05, 8'h32, 8'h43, 8'h54, 8'h82, 8'h89, 8'hC0};
     logic [31:0] value, cancelled_before, installed_before;
     logic [63:0] command;
     watchdog_ns = 100000.0;
@@ -1574,16 +1686,14 @@
     inject_queue.push_back('{completion(8'hC0, 3, 14'h0), 1'b0});
     boot_after_reset(2, 0, 0);
     expect_statistic(STAT_CPL_BEFORE_RUN, 3);
+    expect_status_field("cpl_dropped after completions before run", 4, 1, 0);
 
-    // unknown IDs with nothing in flight
-    inject_queue.push_back('{completion(8'h05, 0, 14'h0), 1'b1});
-    inject_queue.push_back('{completion(8'h32, 0, 14'h0), 1'b1});
-    inject_queue.push_back('{completion(8'h43, 0, 14'h0), 1'b1});
-    inject_queue.push_back('{completion(8'h54, 0, 14'h0), 1'b1});
-    inject_queue.push_back('{completion(8'h82, 0, 14'h0), 1'b1});
-    inject_queue.push_back('{completion(8'h89, 0, 14'h0), 1'b1});
-    inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
-    wait_cycles(50);
+    // unknown IDs with nothing in flight, each setting STATUS.cpl_dropped
+    foreach (unknown_ids[i]) begin
+      inject_queue.push_back('{completion(unknown_ids[i], 0, 14'h0), 1'b1});
+      wait_cycles(8);
+      expect_dropped($sformatf("unknown ID %02h", unknown_ids[i]));
+    end
     expect_statistic(STAT_UNKNOWN_CPL, 7);
 
     // bad parity and bad tag echo against an outstanding READ with a held write
@@ -1601,15 +1711,21 @@
       fail("completions: READ not found");
     value = completion(id, 0, 14'(read_tag));
     inject_queue.push_back('{value ^ 32'h1, 1'b1});
+    wait_cycles(8);
+    expect_dropped("a parity error");
     inject_queue.push_back('{completion(id, 0, 14'(read_tag) ^ 14'h100), 1'b1});
+    wait_cycles(8);
+    expect_dropped("a tag echo mismatch");
     inject_queue.push_back('{completion(id, 5, 14'(read_tag) ^ 14'h1), 1'b1});
     wait_cycles(60);
     expect_statistic(STAT_UNKNOWN_CPL, 10);
     expect_status_field("hold-queue entries", 24, 4, 1);
     if (!request_live[write_tag])
       fail("completions: a dropped completion released the held write");
+    expect_dropped("a tag echo mismatch with an error status");
     release_slow(phys, 12);
     wait_quiet(20000);
+    expect_status_field("cpl_dropped after a good completion", 4, 1, 0);
 
     // error on a READ releases a held write
     slow_latency[page_key(map_phys[sb], 13)] = 300;
@@ -1621,8 +1737,17 @@
     access(line_address(sb, 13, 1), 0, tag);
     wait_quiet(20000);
     expect_status_field("flash_error", 2, 1, 1);
+    expect_status_field("cpl_dropped after error completions", 4, 1, 0);
+
+    // cpl_dropped through a W1C of flash_error and a register reset
+    inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
+    wait_cycles(8);
     reg_write_word(REG_STATUS, 32'h4);
     expect_status_field("flash_error", 2, 1, 0);
+    expect_status_field("cpl_dropped after a W1C of flash_error", 4, 1, 1);
+    reg_reset(4);
+    expect_status_field("cpl_dropped after a register reset", 4, 1, 1);
+    cpl_dropped_sweep(26, 8);
 
     // error on a FILL_READ cancels the fill, and the next read of the page fills it
     read_statistic(STAT_FILLS_CANCELLED, cancelled_before);
@@ -1664,6 +1789,14 @@
     firmware_pop_retired();
     focus_sb = 40;
     read_back_superblock(1520);
+
+    // core reset clears cpl_dropped
+    inject_queue.push_back('{completion(8'hC0, 0, 14'h0), 1'b1});
+    wait_cycles(8);
+    expect_status_field("cpl_dropped before a core reset", 4, 1, 1);
+    core_reset(16);
+    boot_after_reset(2, 0, 0);
+    expect_status_field("cpl_dropped after a core reset", 4, 1, 0);
     final_checks();
   endtask
 
