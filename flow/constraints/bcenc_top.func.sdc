# ============================================================================
# bcenc_top.func.sdc  Functional-mode constraints of the top level
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]

# ctrl_clk is divided from the source of core_clk outside the block and
# rises with every second core_clk edge, so both are primary clocks with
# aligned waveforms and the paths between them are timed as synchronous.
create_clock -name ctrl_clk -period 1886 -waveform {0 943} [get_ports ctrl_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The SRAMs sit inside the slices, whose timing views are written at every
# corner, so no instance of the top has only a typical view and all take
# the same 5%.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in this mode.
set_case_analysis 0 [get_ports scan_enable]
set_case_analysis 0 [get_ports test_mode]

# The scan inputs reach only the scan data pins of flops that scan_enable
# deselects here, so they are held to remove those paths.
set_case_analysis 0 [get_ports scan_in*]

# Each slice gates its scan outputs with scan_enable, but its timing view
# carries no logic function, so the constant is stated at its pins.
set_case_analysis 0 [get_pins */scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Ingress and egress (core_clk)
# ----------------------------------------------------------------------------

# External share of the period. The late change raises these to 490 and
# 450 through the two variables.
set ingress_delay 330
set egress_delay  330
if {[info exists ::env(INGRESS_DELAY_PS)]} {
  set ingress_delay $::env(INGRESS_DELAY_PS)
}
if {[info exists ::env(EGRESS_DELAY_PS)]} {
  set egress_delay $::env(EGRESS_DELAY_PS)
}

set core_outside [at_mean_arrival core_clk]

set ingress_inputs [get_ports {ingress_valid ingress_data* ingress_last ingress_tag*}]
set_input_delay  {*}$core_outside -max $ingress_delay $ingress_inputs
set_input_delay  {*}$core_outside -min 0              $ingress_inputs
set_output_delay {*}$core_outside -max $ingress_delay [get_ports ingress_ready]
set_output_delay {*}$core_outside -min 0              [get_ports ingress_ready]

set egress_outputs [get_ports {egress_valid egress_data* egress_level* egress_block* egress_tag*}]
set_output_delay {*}$core_outside -max $egress_delay $egress_outputs
set_output_delay {*}$core_outside -min 0             $egress_outputs
set_input_delay  {*}$core_outside -max $egress_delay [get_ports egress_ready]
set_input_delay  {*}$core_outside -min 0             [get_ports egress_ready]

# The scan outputs stay constant here. They take the core budget all the
# same, so that no endpoint is left without a constraint.
set_output_delay {*}$core_outside -max $ingress_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0              [get_ports scan_out*]

# ----------------------------------------------------------------------------
# AXI4-Lite (ctrl_clk)
# ----------------------------------------------------------------------------
set ctrl_outside [at_mean_arrival ctrl_clk]

set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* \
  axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready \
  axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$ctrl_outside -max 900 $axi_inputs
set_input_delay  {*}$ctrl_outside -min 0   $axi_inputs
set_output_delay {*}$ctrl_outside -max 900 $axi_outputs
set_output_delay {*}$ctrl_outside -min 0   $axi_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous inputs that reach only the first stage of
# their synchronizers in this mode. The input delays give them a launch clock.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ctrl_clk [get_ports ctrl_rst_n]

# The bound keeps the wire from the core reset pin to its synchronizer
# within a core period. A hold check means nothing for an input that the
# synchronizer samples at an unknown phase.
set_max_delay -ignore_clock_latency 943 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# The control reset takes the same bound for the same reason.
set_max_delay -ignore_clock_latency 943 -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
