# ============================================================================
# bcenc_slice.shift.sdc  Scan-shift constraints of the encoder slice
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------
set period 10000
create_clock -name scan_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their
# instances take 10% instead of 5%.
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells $sram/$sram]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells $sram/$sram]
}

# ----------------------------------------------------------------------------
# Shift mode
# ----------------------------------------------------------------------------
# scan_enable stays high through shift, so every scan flop takes SI and every
# clock gate passes the clock. OpenSTA passes no edge through a gate whose SE
# is held high, so the flow leaves the registers behind the gates untimed in
# this mode, while sign-off times them.
set_case_analysis 1 [get_ports scan_enable]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
set outside_delay 3000
set outside [at_mean_arrival scan_clk]

# Scan ports
set_input_delay  {*}$outside -max $outside_delay [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $outside_delay [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# Functional ports stand still during shift. They get the scan budget, so no
# endpoint is left unconstrained.
set functional_inputs  [get_ports {core_rst_n tile_valid tile_data[*] tile_last tile_tag[*] tile_format block_credit}]
set functional_outputs [get_ports {tile_credit block_valid block_data[*] block_first block_level[*] block_index[*] block_tag[*]}]
set_input_delay  {*}$outside -max $outside_delay $functional_inputs
set_input_delay  {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max $outside_delay $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
