# ----------------------------------------------------------------------------
# tb.patch    Flag reference and madfloor run of the bench
# ----------------------------------------------------------------------------

--- a/tb/rfi_flagger_tb.sv
+++ b/tb/rfi_flagger_tb.sv
@@ -1153,7 +1153,8 @@
 
   // Every channel holds a constant power, with now and then one impulse in a
   // window. The time median is then the channel's own power and the MAD is
-  // 0, so the expected flags and substitutes follow from the powers alone.
+  // 0, which the sample rule counts as 1, so the expected flags and
+  // substitutes follow from the powers and the two thresholds alone.
   localparam int CHANNELS = 2048;
   localparam int GROUPS   = 512;
 
@@ -1164,6 +1165,7 @@
   int          frame_group          = 0;
   int          frame_number         = 0;
   logic [7:0]  k_channel            = 8'h08;
+  logic [7:0]  k_sample             = 8'h50;
   bit          bypass               = 1'b0;
 
   function automatic int mirrored(input int channel);
@@ -1179,6 +1181,17 @@
     return values[2];
   endfunction
 
+  // Half of the impulses land within 24 LSB of the power, around the sample
+  // threshold of every K_SAMPLE.
+  function automatic int impulse(input int power);
+    int offset;
+    if ($urandom_range(1) == 0) return (power + 1 + $urandom_range(4094)) % 4096;
+    offset = 1 + $urandom_range(23);
+    if (power + offset > 4095 || (power >= offset && $urandom_range(1) == 0))
+      return power - offset;
+    return power + offset;
+  endfunction
+
   // one beat of the current group
   task automatic flag_beat(input int beat, input bit warm_up);
     logic [47:0] data;
@@ -1189,6 +1202,7 @@
     int          median;
     int          deviation;
     int          sample;
+    int          offset;
     bit          sample_flag;
     bit          channel_flag;
 
@@ -1197,13 +1211,15 @@
       channel = 4 * frame_group + lane;
       sample  = channel_power[channel];
       if (!warm_up && time_index - last_impulse[channel] >= 16 && $urandom_range(31) == 0) begin
-        sample = (sample + 1 + $urandom_range(4094)) % 4096;
+        sample = impulse(sample);
         last_impulse[channel] = time_index;
       end
       median       = frequency_median(channel);
       deviation    = channel_power[channel] > median ? channel_power[channel] - median
                                                      : median - channel_power[channel];
-      sample_flag  = !warm_up && sample != channel_power[channel];
+      offset       = sample > channel_power[channel] ? sample - channel_power[channel]
+                                                     : channel_power[channel] - sample;
+      sample_flag  = !warm_up && 16 * offset > int'(k_sample);
       channel_flag = !warm_up && 16 * deviation > k_channel * median;
       flag[lane]              = sample_flag || channel_flag;
       data[12 * lane +: 12]   = 12'(sample);
@@ -1305,10 +1321,13 @@
     reg_expect(ADDR_FRAME_ERRORS, '0);
   endtask
 
-  task automatic set_channel_rule(input logic [7:0] k, input bit pass);
-    k_channel = k;
+  task automatic set_rules(input logic [7:0] sample_k, input logic [7:0] channel_k,
+                          input bit pass);
+    k_sample  = sample_k;
+    k_channel = channel_k;
     bypass    = pass;
-    reg_write_word(ADDR_K_CHANNEL, {24'h0, k});
+    reg_write_word(ADDR_K_SAMPLE, {24'h0, sample_k});
+    reg_write_word(ADDR_K_CHANNEL, {24'h0, channel_k});
     reg_write_word(ADDR_CONTROL, ENABLE | (pass ? 32'h2 : 32'h0));
   endtask
 
@@ -1331,13 +1350,13 @@
     reg_expect(ADDR_STATUS, SYNCED | WARM, STATUS_BITS);
     check_counters();
 
-    // the channel rule at several thresholds, every k_channel bit used
+    // both rules at several thresholds, every k_channel bit used
     flag_groups(GROUPS / 2, 1'b0);
     check_counters();
-    set_channel_rule(8'h21, 1'b0);
+    set_rules(8'h00, 8'h21, 1'b0);
     flag_groups(GROUPS / 2, 1'b0);
     check_counters();
-    set_channel_rule(8'h5E, 1'b1);
+    set_rules(8'hFF, 8'h5E, 1'b1);
     flag_groups(GROUPS / 2, 1'b0);
     check_counters();
 
@@ -1346,7 +1365,7 @@
     flagged_samples  = '{default: 0};
     flagged_channels = 0;
     check_counters();
-    set_channel_rule(8'h93, 1'b0);
+    set_rules(8'h2D, 8'h93, 1'b0);
     flag_groups(GROUPS / 2, 1'b0);
     check_counters();
     reg_expect(ADDR_STATUS, SYNCED | WARM, STATUS_BITS);
@@ -1413,7 +1432,7 @@
     @(negedge clk);
 
     case (test_name)
-      "workload", "idle", "mad", "config", "soferr", "reset": begin
+      "workload", "idle", "mad", "config", "soferr", "reset", "madfloor": begin
         idle(START_CYCLES);
         run_case(test_name);
       end
