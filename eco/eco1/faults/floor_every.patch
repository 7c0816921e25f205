# ----------------------------------------------------------------------------
# floor_every.patch    Deliberate test bug in the MAD floor
# ----------------------------------------------------------------------------

# Bit 0 is set on every MAD, which turns a MAD of 2 into 3.
# Applied to the patched copy by make eco1-fault FAULT=floor_every.

--- a/rtl/rfi_threshold.sv
+++ b/rtl/rfi_threshold.sv
@@ -36,7 +36,7 @@
   end
 
   // A MAD of 0 counts as one LSB
-  assign mad_floor = (mad == '0) ? VALUE_WIDTH'(1) : mad;
+  assign mad_floor = mad | VALUE_WIDTH'(1);
 
   // Threshold product (cycle 7)
   always_ff @(posedge clk) begin
