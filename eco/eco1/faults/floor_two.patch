# ----------------------------------------------------------------------------
# floor_two.patch    Deliberate test bug in the MAD floor
# ----------------------------------------------------------------------------

# MADs of 0 and 1 are read as 2.
# Applied to the patched copy by make eco1-fault FAULT=floor_two.

--- a/rtl/rfi_threshold.sv
+++ b/rtl/rfi_threshold.sv
@@ -36,7 +36,7 @@
   end
 
   // A MAD of 0 counts as one LSB
-  assign mad_floor = (mad == '0) ? VALUE_WIDTH'(1) : mad;
+  assign mad_floor = (mad[VALUE_WIDTH-1:1] == '0) ? VALUE_WIDTH'(2) : mad;
 
   // Threshold product (cycle 7)
   always_ff @(posedge clk) begin
