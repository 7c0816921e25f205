# ----------------------------------------------------------------------------
# zero_test_bit_one.patch    Deliberate test bug in the MAD floor
# ----------------------------------------------------------------------------

# The zero test reads bit 1 of the MAD alone, which turns a MAD of 4 into 5.
# Applied to the patched copy by make eco1-fault FAULT=zero_test_bit_one.

--- a/rtl/rfi_threshold.sv
+++ b/rtl/rfi_threshold.sv
@@ -36,7 +36,7 @@
   end
 
   // A MAD of 0 counts as one LSB
-  assign mad_floor = (mad == '0) ? VALUE_WIDTH'(1) : mad;
+  assign mad_floor = {mad[VALUE_WIDTH-1:1], mad[0] | !mad[1]};
 
   // Threshold product (cycle 7)
   always_ff @(posedge clk) begin
