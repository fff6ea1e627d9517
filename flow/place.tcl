source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/place.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "$build_dir/synth/$top.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/scan_stitch/scan_stitch.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Repairs buffer only for the Liberty and SDC limits, not against crosstalk.
run_hook place_repair

# OCV
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]

# LEGALIZE AND REPAIR
# scan_en reaches every flop and is under case analysis in the modes, so it
# is buffered with the case ports.
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
improve_placement
check_placement

# REPORT
set out_dir $build_dir/place
file mkdir $out_dir
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out_dir/hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WRITE
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
