source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/place.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "$build_dir/synth/$top.sdc"}]
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/pdn/pdn.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# TIE CELLS
# Synthesis drives every tied pin from one tie cell: RESET_B of the flops
# without a reset, and the SRAMs' mask and test inputs. Timing-driven
# placement would buffer that net into a tree whose slew fails at the slow
# corner, so each pin gets a tie cell of its own first.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

# PLACE
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# WRITE
set out_dir $build_dir/global_place
file mkdir $out_dir
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
