# ----------------------------------------------------------------------------
# rfi_flagger.sdc    Top constraints for the implementation flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 8.47 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Output ports carry no slew limit of their own, so repair left the 5 mm
# route from u_lane3 to the west scan pins unbuffered (5.6 ns at the port).
set_max_transition 1.0 [all_outputs]

source /opt/signoff/sdc.tcl
set main_clock     [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Beamformer input and packetizer output
# ----------------------------------------------------------------------------

set beamformer [get_ports {bf_valid bf_sof bf_data[*]}]
set packetizer [get_ports {pk_valid pk_sof pk_data[*] pk_flag[*]}]

set_input_delay  {*}$main_clock -max 3.8 $beamformer
set_input_delay  {*}$main_clock -min 0.0 $beamformer
set_output_delay {*}$main_clock -max 3.4 $packetizer
set_output_delay {*}$main_clock -min 0.0 $packetizer

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set register_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]

set_input_delay  {*}$register_clock -max 20.0 $register_inputs
set_input_delay  {*}$register_clock -min 0.0  $register_inputs
set_output_delay {*}$register_clock -max 20.0 $register_outputs
set_output_delay {*}$register_clock -min 0.0  $register_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# scan_en is left free here, so that shift paths are timed at the functional
# period and receive hold repair. scan_en is held at 0 in functional
# operation and switches only between shift and capture, on the 40 ns test
# clock, where the shift mode of sign-off times every one of its paths at
# that period with 20 ns outside. Its route across the strip and the lanes'
# trees do not fit one functional period, so its paths get three periods
# here and 5.41 ns outside: 3 x 8.47 - 5.41 = 20.0 ns, the same as in shift.
set_input_delay  {*}$main_clock -max 5.41  [get_ports scan_en]
set_input_delay  {*}$main_clock -max 4.235 [get_ports {scan_in[*]}]
set_input_delay  {*}$main_clock -min 0.0   [get_ports {scan_en scan_in[*]}]
# Flat timing counts the scan outputs' budget from the mean of all registers,
# the lanes' included, which stood 0.20 ns before the strip's own mean in
# make-signoff-5, and the lane views read 0.18 ns less than flat timing from
# u_lane3's chain ends to its scan_out pins. There the flat slack was
# -0.072 ns where the strip's sign-off read +0.308 ns, so the flow keeps
# 0.4 ns more than the mode constraints give.
set_output_delay {*}$main_clock -max 4.635 [get_ports {scan_out[*]}]
set_output_delay {*}$main_clock -min 0.0   [get_ports {scan_out[*]}]
set_multicycle_path -setup 3 -from [get_ports scan_en]
# Hold stays on the launching edge, as in shift.
set_multicycle_path -hold  2 -from [get_ports scan_en]

# scan_en is launched against clk, and into the reg_clk domain the crossing
# bound would take over, so setup from scan_en there is left to the shift
# mode, where both clocks run at 40 ns and scan_en is timed into both.
set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and reg_rst_n are asserted at any time and reach only the reset
# synchronizers. The bound keeps their routes within one period of clk.
set_max_delay 8.47 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No hold relation exists to an edge of either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and reg_clk
# ----------------------------------------------------------------------------

# The domains meet only in the configuration handshake: the request and
# acknowledge pass two-stage synchronizers, and the transfer data and the
# counter snapshot are held stable until a synchronized edge captures them.
# One clk period bounds every crossing route, which keeps the skew between
# held bits well inside the two synchronizer periods.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The same bound from the register file into the clk domain.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]

# Values that cross are stable for at least two periods of the capturing
# clock, so no hold check applies from clk to reg_clk.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Nor from reg_clk to clk, for the same reason.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
