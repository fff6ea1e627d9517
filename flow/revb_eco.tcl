source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/fill.tcl
source [file dirname [info script]]/metal_fill.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
set base_dir $::env(RMDEC_BASE)
set out_dir $::env(RMDEC_REVB_OUT)
set mode [expr {[info exists ::env(RMDEC_REVB_MODE)] ? $::env(RMDEC_REVB_MODE) : "route"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $base_dir/final/final.odb
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers
file mkdir $out_dir
set block [ord::get_db_block]

# METAL FILL OFF
# Revision A's metal fill would stand in the way of the rerouted nets, so it is
# taken out here and revision B fills its own metal after routing.
set base_fill 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr base_fill
}
puts "revb_eco: $base_fill fill shapes of the base taken out"

# MAPPING
# The gate lists are mapped onto free spares of the base layout, found by the names of
# revision A's registers and ports.
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set gates {}
foreach file [split $::env(RMDEC_REVB_GATES)] { lappend gates --gates $file }
puts [exec $python [file dirname [info script]]/revb_map.py --def $base_dir/final/final.def {*}$gates \
  --out $out_dir/mapping.tsv --report $out_dir/mapping.txt --registers $out_dir/registers.tsv]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "revb_eco: no instance $name" }
  return $inst
}

# REWIRE
# Each pin leaves its old net, which is a spare's tie net or the net that the change
# replaces, and joins its new one. Both nets are rerouted.
global_route -start_incremental
set touched [dict create]
set used [dict create]
set handle [open $out_dir/mapping.tsv]
while {[gets $handle line] >= 0} {
  if {[string match #* $line] || $line eq ""} { continue }
  lassign [split $line \t] verb inst_name pin_name net_name
  if {$verb ne "connect"} { error "revb_eco: unknown line $line" }
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "revb_eco: no pin $inst_name/$pin_name" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} { continue }
  # Spares and port nets are held against repair; the hold is lifted for the edit only.
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held { $object setDoNotTouch 1 }
  dict set touched $net_name 1
  if {[string match spare_* $inst_name]} { dict set used $inst_name 1 }
}
close $handle
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "revb_eco: [dict size $used] spares used, [dict size $touched] nets rerouted"

# TIMING OF THE CHANGE
# Slack through every used spare's output, setup at the slow corner and hold at the fast one.
# The worst of each is returned for the summary.
proc report_change {label} {
  upvar used used out_dir out_dir
  set report [open $out_dir/timing_$label.txt w]
  puts $report "# slack through each revision B spare ($label)"
  puts $report "spare\tcell\tsetup_slow_ns\thold_fast_ns"
  set setups {}
  set holds {}
  foreach name [lsort [dict keys $used]] {
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    set pin [expr {[string match *sdfrbp* $master] ? "Q" : [expr {[string match *xor2* $master] || [string match *mux2* $master] ? "X" : "Y"}]}]
    set sta_pin [get_pins $name/$pin]
    set setup [format %.3f [get_property $sta_pin slack_max]]
    set hold [format %.3f [get_property $sta_pin slack_min]]
    if {[string match *sdfrbp* $master]} {
      set setup_d [format %.3f [get_property [get_pins $name/D] slack_max]]
      set hold_d [format %.3f [get_property [get_pins $name/D] slack_min]]
      puts $report "$name/D\t$master\t$setup_d\t$hold_d"
      lappend setups $setup_d
      lappend holds $hold_d
    }
    puts $report "$name/$pin\t$master\t$setup\t$hold"
    lappend setups $setup
    lappend holds $hold
  }
  close $report
  report_checks -through [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"] \
    -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out_dir/paths_setup_$label.txt
  report_checks -through [get_pins -of_objects [get_cells [dict keys $used]] -filter "direction == output"] \
    -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out_dir/paths_hold_$label.txt
  return [list [tcl::mathfunc::min {*}$setups] [tcl::mathfunc::min {*}$holds]]
}

estimate_parasitics -global_routing
report_change global_route
if {$mode eq "plan"} {
  write_db $out_dir/revb_plan.odb
  exit
}

# DETAILED ROUTE
# The antenna violations are counted beside the router's and printed in the summary, where
# either fails CI, because no diode can be added.
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration
set router_violations [detailed_route_num_drvs]
set antenna_violations [check_antennas]
estimate_parasitics -global_routing
report_change routed

# METAL FILL
extract_parasitics -for_timing -ext_model_file $rcx_rules
insert_metal_fill

# WRITE
write_db $out_dir/revb.odb
write_def $out_dir/revb.def
write_verilog -remove_cells $fill_cells $out_dir/revb.v

# GDS
# Streamed as revision A's: the kit's layer map, its drawn cells and SRAMs.
set kit_gds [list $kit_root/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters { lappend kit_gds $kit_root/sg13g2_sram/gds/$master.gds }
set ::env(MERGE_DEF) $out_dir/revb.def
set ::env(MERGE_GDS) $out_dir/revb.gds
set ::env(MERGE_MAP) $::env(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
set ::env(MERGE_LEFS) [concat [list $tech_lef $cell_lef] $sram_lefs]
set ::env(MERGE_CELL_GDS) $kit_gds
puts [exec $python [file dirname [info script]]/merge_gds.py 2>@1]

# FRONT-END FILL
# Revision A's front-end fill is part of the frozen base layers and is copied unchanged.
puts [exec $python [file dirname [info script]]/fill_front.py --gds $out_dir/revb.gds --top $top \
  --copy-from $base_dir/final/final.gds 2>@1]

# TIMING ON EXTRACTED WIRES
# Extracted again with revision B's own metal fill, as revision A's final stage times its layout.
extract_parasitics -for_timing -ext_model_file $rcx_rules
lassign [report_change extracted] spare_setup spare_hold

# SUMMARY FOR CI
# One line a figure, read by scripts/check_final.py.
puts "revb_eco: router_violations $router_violations"
puts "revb_eco: antenna_violations $antenna_violations"
foreach scene {slow fast} {
  puts "revb_eco: setup_slack_${scene}_ns [format %.3f [worst_slack -max -scene $scene]]"
  puts "revb_eco: hold_slack_${scene}_ns [format %.3f [worst_slack -min -scene $scene]]"
}
puts "revb_eco: spare_setup_slack_ns $spare_setup"
puts "revb_eco: spare_hold_slack_ns $spare_hold"
