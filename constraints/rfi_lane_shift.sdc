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

# Scan shift: every scan flip-flop takes its chain input, every clock gate is
# open and the memories are disabled.
set_case_analysis 1 [get_ports scan_en]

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
