source [file dirname [info script]]/views_settings.tcl
set_thread_count $thread_count

# READ
# The port delays count from a reference register that the SDC picks on the arrivals of the
# session, so the mode is read on the routed layout with the slow corner's parasitics.
set mode [required_env RMDEC_MODE]
set corner slow_1p08V_125C
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db [expr {[info exists ::env(RMDEC_FINAL_DB)] ? $::env(RMDEC_FINAL_DB) : "$build_dir/final/final.odb"}]
read_spef [corner_spef $corner]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

# WRITE
file mkdir $views_dir/sdc
write_sdc -digits 4 $views_dir/sdc/${top}_$mode$grade_tag.sdc
