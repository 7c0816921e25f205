# ----------------------------------------------------------------------------
# rfi_lane.sdc    Lane constraints for the implementation flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name clk -period 8.47 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Data interface from and to the top
# ----------------------------------------------------------------------------

set data_inputs  [get_ports {in_valid in_first in_seed in_warm in_sample[*] in_group[*] cfg_sample_k[*]}]
set data_outputs [get_ports {out_median_valid out_median[*] out_stored_median[*] out_flag_valid out_flag out_sample[*]}]

set_input_delay  {*}$outside -max 6.50 $data_inputs
set_input_delay  {*}$outside -min 0.20 $data_inputs
set_output_delay {*}$outside -max 6.50 $data_outputs
set_output_delay {*}$outside -min 0.20 $data_outputs

# The shift mode gives every input a minimum of 0, which the sample inputs
# cannot take without losing setup in the function mode. The configuration
# inputs are registered at the pins, so their hold is repaired at 0 here.
set_input_delay  {*}$outside -min 0.0  [get_ports {cfg_sample_k[*]}]

# ----------------------------------------------------------------------------
# Reset, released by the synchronizer at the top
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max 4.00 [get_ports rst_n]
set_input_delay {*}$outside -min 0.20 [get_ports rst_n]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_en is left free here, so that shift paths are timed at the functional
# period and receive hold repair. It is timed within one functional period
# with no exception, and 1.0 ns outside, which is stricter than its budget in
# shift (20 ns of the 40 ns shift period, where sign-off times it) and leaves
# room for its tree to the clock gates, whose clock arrives early.
set_input_delay  {*}$outside -max 1.0   [get_ports scan_en]
set_input_delay  {*}$outside -max 4.235 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0   [get_ports {scan_en scan_in[*]}]
# Budget set v2: the far lanes' scan outputs cross the strip to the west
# scan pins through eleven repeaters (1.93 ns at slow in flat-1), so the
# lane keeps 2.47 ns for them in place of half the period (v1, 4.235 ns).
# v2 counts from the mean of the lane's registers, and the chain-end
# registers are clocked up to 0.43 ns after it (flat-5), so the flow keeps
# 0.4 ns more than v2 gives.
set_output_delay {*}$outside -max 6.4   [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0   [get_ports {scan_out[*]}]
