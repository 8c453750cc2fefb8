# ============================================================================
# pdn.tcl  Power grid of the encoder slice
# ============================================================================

source flow/scripts/settings.tcl
set_thread_count $thread_count

read_db $floorplan_db

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set rail_pitch       0.54
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   5.4
set m6_strap_width   0.288
set m6_strap_spacing 0.096
set m6_strap_pitch   5.4

# Supply pins stand on M6, where the top's grid joins them.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------
# The SRAM supply pins run east-west on M4, so M5 straps across each SRAM
# pick them up and join the M6 straps above.
set sram_strap_pitch 2.88
set sram_halo        1.08
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $sram_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Grid checks
# ----------------------------------------------------------------------------
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $pdn_db
