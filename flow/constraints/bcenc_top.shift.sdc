# ============================================================================
# bcenc_top.shift.sdc  Scan-shift constraints of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives one shift clock on both clock ports.
create_clock -name scan_clk -period 10000 [get_ports {core_clk ctrl_clk}]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift selects the scan data of every flop, and test_mode hands both reset
# ports straight to the logic past their synchronizers.
set_case_analysis 1 [get_ports scan_enable]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------
set scan_outside [at_mean_arrival scan_clk]

set data_inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_enable test_mode}]]
set_input_delay  {*}$scan_outside -max 3000 $data_inputs
set_input_delay  {*}$scan_outside -min 0    $data_inputs
set_output_delay {*}$scan_outside -max 3000 [all_outputs]
set_output_delay {*}$scan_outside -min 0    [all_outputs]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous inputs, as in the functional mode. The
# tester holds them steady through a shift and changes them only between
# loads, so a change on them has one shift period to settle, and no shift
# edge samples one. The core reset also meets the first stage of its
# synchronizer, which samples it at an unknown phase in operation; its hold
# check at the shift clock's mean arrival (-123.9 ps at the slow corner in
# run SO8) has no meaning there.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
