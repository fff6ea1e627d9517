source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
set_thread_count $thread_count

# READ
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/fill/fill.odb

# CHECKS
check_placement
check_antennas

# WRITE
# The netlist leaves out the filler cells, which have no logic view.
set out_dir $build_dir/final
file mkdir $out_dir
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells $fill_cells $out_dir/final.v

# GDS
# The DEF is streamed with the kit's layer map, and the kit's drawn cells and
# SRAMs take the place of their abstracts. Pins and labels are kept so that
# LVS finds every port.
set kit_gds [list $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters { lappend kit_gds $kit_root/sg13g2_sram/gds/$master.gds }
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set ::env(MERGE_DEF) $out_dir/final.def
set ::env(MERGE_GDS) $out_dir/final.gds
set ::env(MERGE_MAP) $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set ::env(MERGE_LEFS) [concat [list $tech_lef $cell_lef] $sram_lefs]
set ::env(MERGE_CELL_GDS) $kit_gds
puts [exec $python [file dirname [info script]]/merge_gds.py 2>@1]

# FRONT-END FILL
# Activ fill has no view in the database, so it goes into the GDS alone.
puts [exec $python [file dirname [info script]]/fill_front.py --gds $out_dir/final.gds --top $top 2>@1]

# TIMING ON EXTRACTED WIRES
# Extraction comes after the writes, since it drops the router's patches.
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out_dir/hold_fast.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# SUMMARY FOR CI
# One line a figure, read by scripts/check_final.py.
# Inputs that drive nothing (unused AHB fields) and flops whose D is a tie
# (the reset synchronizers) are listed by the timer but end no path.
set unconstrained 0
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set setup_report [sta::redirect_string_end]
foreach line [split $setup_report "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  set port [get_ports -quiet $name]
  if {$port ne "" && [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]] == 0} { continue }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [string match sg13g2_tie* [get_property [get_cells -of_objects $driver] ref_name]]} { continue }
  }
  puts "final: unconstrained $name"
  incr unconstrained
}
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
}
set grid_errors 0
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply} message]} { incr grid_errors }
}
puts "final: unconstrained_endpoints $unconstrained"
puts "final: unrouted_nets $unrouted"
puts "final: unplaced_instances $unplaced"
puts "final: grid_errors $grid_errors"
