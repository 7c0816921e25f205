# ----------------------------------------------------------------------------
# rfi_flagger_shift.sdc    Top sign-off constraints, scan shift mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 40.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift and the capture edges between shifts share the 40 ns test
# clock on clk and reg_clk. scan_en is not held by case analysis: it is timed
# as a port, within its budget of half the shift period, through the strip to
# every lane, the top's scan flip-flops and the reset gating of both
# synchronizers, for setup and hold at the shift-to-capture edges.

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Every port at half the shift period
# ----------------------------------------------------------------------------

set main_inputs [get_ports {bf_valid bf_sof bf_data[*] scan_en scan_in[*]}]
set main_outputs [get_ports {pk_valid pk_sof pk_data[*] pk_flag[*] scan_out[*]}]
set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$main_clock     -max 20.0 $main_inputs
set_input_delay  {*}$main_clock     -min 0.0  $main_inputs
set_output_delay {*}$main_clock     -max 20.0 $main_outputs
set_output_delay {*}$main_clock     -min 0.0  $main_outputs
set_input_delay  {*}$register_clock -max 20.0 $register_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asserted at any time and reach only the reset
# synchronizers. The bound keeps their routes within one period of clk.
set_max_delay 8.47 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold relation exists to an edge of either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Configuration crossings in capture
# ----------------------------------------------------------------------------

# The test procedure pulses clk and reg_clk in separate capture cycles, so no
# capture edge of clk follows a launch from the transfer registers in the
# same cycle, and these hold checks have no pair of edges. Pulsed together,
# they would need the 5 ns by which the reg_clk edge leads the clk edge at
# the strip's registers. In shift these flip-flops take their scan inputs,
# which stay timed, as does the lockup latch between the clocks' segments.
set_false_path -hold -from [get_pins {u_register_file.transfer_*/CLK}] \
  -to [get_pins {u_counters.*/D u_config_sync*/D}]
