source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
source [file dirname [info script]]/settings/modes.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
set_mode func
source $sdc
set_propagated_clock [all_clocks]
add_shift_mode
source $rc_script
set_dont_use $dont_use_cells

set out_dir $build_dir/route
file mkdir $out_dir

# PIN ACCESS ON THE TURNED BANKS
# Counts the signal pins of each turned bank whose net has no route guide
# (global) or no wire (detailed).
proc report_turned_pins {stage} {
  set block [ord::get_db_block]
  foreach name $::turned_banks {
    set inst [$block findInst $name]
    set pins 0
    set missing {}
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      incr pins
      if {$stage eq "global" && [llength [$net getGuides]] == 0} { lappend missing [[$pin getMTerm] getName] }
      if {$stage eq "detailed" && [$net getWire] eq "NULL"} { lappend missing [[$pin getMTerm] getName] }
    }
    puts "route: $stage route reaches [expr {$pins - [llength $missing]}] of $pins signal pins of $name ([$inst getOrient])"
    if {[llength $missing]} { puts "route: not reached on $name: [lrange $missing 0 19]" }
  }
}

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Detailed routing never starts on a design with overflow: global_route
# stops with an error, and the congested state is kept for a look.
if {[catch {global_route -congestion_iterations $congestion_iterations -congestion_report_file $out_dir/congestion.rpt} message]} {
  write_db $out_dir/global_route_overflow.odb
  error "route: global routing left overflow ($message)"
}
report_turned_pins global

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup_slow_global.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out_dir/hold_fast_global.rpt
puts "route: timing at global route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
set_max_transition $max_slew [current_design]
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# SRAM INPUT DRIVERS
estimate_parasitics -global_routing
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew <= $sram_input_slew} { continue }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} { error "route: [get_full_name $pin] has [llength $driver] drivers" }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    # A hold delay cell or a gate gets a buffer beside the SRAM instead.
    if {![dict exists $larger_driver $master]} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -buffer_name sram_input -net_name sram_input
      puts "route: [get_full_name $pin] at [format %.3f $slew] ns, buffer after [get_full_name $cell] $master"
      continue
    }
    replace_cell [get_full_name $cell] [dict get $larger_driver $master]
    puts "route: [get_full_name $pin] at [format %.3f $slew] ns, [get_full_name $cell] $master to [dict get $larger_driver $master]"
  }
}
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt} message]} {
  write_db $out_dir/global_route_overflow.odb
  error "route: global routing after repair left overflow ($message)"
}
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup_slow_repaired.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out_dir/hold_fast_repaired.rpt
puts "route: timing after repair at global route"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
write_db $out_dir/global_route.odb

# ANTENNAS
# The port nets are held against timing repair since placement; a diode on one
# does not undo that, so the hold is lifted while the antennas are repaired.
proc repair_antennas_on_all_nets {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held $net
    }
  }
  set repaired [repair_antennas $::diode_cell -ratio_margin $::antenna_margin]
  foreach net $held { $net setDoNotTouch 1 }
  return $repaired
}
repair_antennas_on_all_nets
check_antennas

# FILL
# Plain fill only: decap cells break the kit's Metal1 spacing rule (M1.b).
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration
report_turned_pins detailed

# ANTENNAS ON THE DETAILED ROUTE
# The finished wires break rules that the global route did not show, so the
# repair runs again and the router mends the wires that it touched.
if {[llength [repair_antennas_on_all_nets]] > 0} {
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration
}
check_antennas

# LEFTOVER VIOLATIONS
# A violation that the router's last iteration leaves is often cleared by
# another call on the routed database, so it is called up to twice more.
proc router_violations {file} {
  if {![file exists $file]} { return 0 }
  set count 0
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[string match "*violation type:*" $line]} { incr count }
  }
  close $handle
  return $count
}
for {set round 0} {$round < 2 && [router_violations $out_dir/drc.rpt] > 0} {incr round} {
  puts "route: [router_violations $out_dir/drc.rpt] violations left, routing again"
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration
}

# WRITE
write_db $out_dir/route.odb
write_def $out_dir/route.def
