--- a/rtl/tsu_regs.sv
+++ b/rtl/tsu_regs.sv
@@ -41,6 +41,7 @@
   localparam logic [15:0] ADDR_PROMOTE = 16'h00C;
   localparam logic [15:0] ADDR_STATS   = 16'h040;
   localparam int          DROPPED_STAT = 11;      // DRAM_DROPPED adds dram_dropped_add
+  localparam int          UNKNOWN_STAT = 5;       // UNKNOWN_CPL, also sets STATUS.cpl_dropped
 
   // PORT HANDSHAKE (reg_clk)
   typedef enum logic [2:0] {
@@ -167,6 +168,7 @@
   logic        unit_range;
   logic        dram_lost;
   logic        flash_error;
+  logic        cpl_dropped;
   logic [31:0] local_read_data;
   logic [31:0] status_word;
 
@@ -280,13 +282,15 @@
     if (!core_rst_n) begin
       dram_lost <= 1'b0;
       flash_error <= 1'b0;
+      cpl_dropped <= 1'b0;
     end else begin
       dram_lost <= dram_lost_set || (dram_lost && !(local_write && access_address == ADDR_STATUS && access_write_data[1]));
       flash_error <= flash_error_set || (flash_error && !(local_write && access_address == ADDR_STATUS && access_write_data[2]));
+      cpl_dropped <= stat_increment[UNKNOWN_STAT] || (cpl_dropped && !(local_write && access_address == ADDR_STATUS && access_write_data[4]));
     end
   end
 
-  assign status_word = {4'b0, hold_used, 4'b0, fill_used, 3'b0, reloc_used, 4'b0, mem_blackout, flash_error, dram_lost, init_done};
+  assign status_word = {4'b0, hold_used, 4'b0, fill_used, 3'b0, reloc_used, 3'b0, cpl_dropped, mem_blackout, flash_error, dram_lost, init_done};
 
   // STATISTICS
   logic [STAT_COUNT-1:0]   increment_q;
