--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -52,6 +52,7 @@
   logic write_ld_start;
   logic write_ld_count;
   logic write_dropped;
+  logic write_supersteps;
   logic idle;
   logic [19:0] reserved_bits_unused;
 
@@ -63,6 +64,7 @@
   assign write_ld_start = request && write && idle && (address == REG_LD_START);
   assign write_ld_count = request && write && idle && (address == REG_LD_COUNT) && (write_data[11:0] <= 12'd2048);
   assign write_dropped = request && write && (address == REG_DROPPED);
+  assign write_supersteps = request && write && (address == REG_SUPERSTEPS);
 
   // Settings
   logic [1:0] ctrl;
@@ -195,10 +197,15 @@
       step_release <= all_steps_ended && (holdoff == '0) && !step_release;
       if (step_release) begin
         holdoff <= HOLDOFF_BITS'(STEP_HOLDOFF);
-        supersteps <= supersteps + 32'd1;
       end else if (holdoff != '0) begin
         holdoff <= holdoff - 1'b1;
       end
+      // A clearing write keeps the release of the same cycle counted.
+      if (write_supersteps) begin
+        supersteps <= {31'd0, step_release};
+      end else if (step_release) begin
+        supersteps <= supersteps + 32'd1;
+      end
     end
   end
 
