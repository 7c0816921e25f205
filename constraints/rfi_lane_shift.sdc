# ----------------------------------------------------------------------------
# rfi_lane_shift.sdc    Lane sign-off constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the capture edges between shifts share the 40 ns test
# clock. scan_en is not held by case analysis: it is timed as a port, within
# its budget of half the shift period, to every scan flip-flop's scan
# enable, every clock gate's test enable and the memory enables, for setup
# and hold at the shift-to-capture edges.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Every port at half the shift period
# ----------------------------------------------------------------------------

set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set_input_delay  {*}$outside -max 20.0 $inputs
set_input_delay  {*}$outside -min 0.0  $inputs
set_output_delay {*}$outside -max 20.0 $outputs
set_output_delay {*}$outside -min 0.0  $outputs

# Budget set v2: hold does not depend on the period, and the data ports and
# the reset are driven and loaded in shift as in the functional mode, by the
# same registers over the same routes, so they keep its minimum of 0.2 ns.
# The scan ports keep 0.
set data_inputs  [get_ports {in_valid in_first in_seed in_warm in_sample[*] in_group[*] cfg_sample_k[*] rst_n}]
set data_outputs [get_ports {out_median_valid out_median[*] out_stored_median[*] out_flag_valid out_flag out_sample[*]}]
set_input_delay  {*}$outside -min 0.20 $data_inputs
set_output_delay {*}$outside -min 0.20 $data_outputs
