# ============================================================================
# synth.tcl  Yosys synthesis of the encoder slice
# ============================================================================

yosys -import
source flow/scripts/settings.tcl

file mkdir $report_dir

# ----------------------------------------------------------------------------
# Cell and macro views
# ----------------------------------------------------------------------------
foreach lib [concat $slow_libs $sram_libs] {
  read_liberty -lib -overwrite $lib
}

# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$::env(SLICE_RTL)
hierarchy -check -top $design

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
synth -flatten -top $design -booth -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# Flops take the name of the register bit they drive, so equivalence checks
# and timing reports can match them to the RTL.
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
techmap -map flow/scripts/scan_map.v
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------
# ABC maps for a 650 ps stage, which leaves room for wires, derates,
# uncertainty and the scan mux in the 943 ps period.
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
# Every constant pin gets a tie cell of its own, placed beside it, because
# the resizer does not buffer a tie net that spans the slice.
hilomap -locell $tie_low_cell L -hicell $tie_high_cell H
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
set stat_libs {}
foreach lib [concat $slow_libs $sram_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $report_dir/1_synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $synth_netlist
