deliberate test bug: a clearing write of SUPERSTEPS drops the release of its own core cycle

--- a/build/eco1/src/rtl/cfg_regs.sv
+++ b/build/eco1/src/rtl/cfg_regs.sv
@@ -202,7 +202,7 @@
       end
       // A clearing write keeps the release of the same cycle counted.
       if (write_supersteps) begin
-        supersteps <= {31'd0, step_release};
+        supersteps <= 32'd0;
       end else if (step_release) begin
         supersteps <= supersteps + 32'd1;
       end
