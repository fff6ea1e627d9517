source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/fill.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/eco/eco.odb
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $rc_script
source [file dirname [info script]]/metal_fill.tcl

# SLEW BEFORE FILL
extract_parasitics -for_timing -ext_model_file $rcx_rules

# FILL
insert_metal_fill

# WRITE
set out_dir $build_dir/fill
file mkdir $out_dir
write_db $out_dir/fill.odb
write_def $out_dir/fill.def
