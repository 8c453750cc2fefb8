# ============================================================================
# top_synth.tcl  Yosys synthesis of the top level
# ============================================================================

yosys -import
source flow/scripts/top_settings.tcl

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Cell and slice views
# ----------------------------------------------------------------------------

# The slice enters as a black box with the ports of its timing view.
foreach lib [concat $slow_libs [list [slice_lib SS]]] {
  read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$::env(TOP_RTL)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The netlist keeps its hierarchy, so every cell carries its unit's
# instance name in front and the floorplan finds a unit's cells by name.
# A register of the top that feeds a slice input stays one per slice, so
# that each copy can sit beside its slice. Its bits are split and kept
# before optimization, which would otherwise merge the equal copies.
yosys proc
setattr -set keep 1 $design/t:$slice_master %ci1 %ci1 $design/t:\$dff %i
simplemap $design/a:keep

synth -top $design -noabc
opt -purge

# Flops take the name of the register bit they drive.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Flops and scan
# ----------------------------------------------------------------------------
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set flop_dont_use {}
foreach cell [concat $dont_use_cells {DFFASRHQN* DFFLQN* DHL* DLL* SDF*}] {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# Reset synchronizer stages stay plain flops, off the scan chains.
techmap -map flow/scripts/scan_map.v t:DFFHQN* reset_synchronizer*/* %d
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# ABC aims at 650 ps and leaves the rest of the period to wires and repair.
set abc_delay_ps   650
set abc_vt_flavors {RVT LVT}
set abc_libs {}
foreach lib $slow_libs {
  foreach vt $abc_vt_flavors {
    if {[string match *_${vt}_SS_* [file tail $lib]] && ![string match *SEQ* $lib]} {
      lappend abc_libs -liberty $lib
    }
  }
}
set abc_dont_use {}
foreach cell $dont_use_cells {
  lappend abc_dont_use -dont_use $cell
}
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
abc -D $abc_delay_ps {*}$abc_libs {*}$abc_dont_use -constr $build_dir/abc.constr

# ----------------------------------------------------------------------------
# Netlist cleanup
# ----------------------------------------------------------------------------
splitnets
opt_clean -purge
# A tie for each constant bit, so that every tie can sit beside its load
hilomap -locell $tie_low_cell L -hicell $tie_high_cell H
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set stat_libs {}
foreach lib [concat $slow_libs [list [slice_lib SS]]] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
