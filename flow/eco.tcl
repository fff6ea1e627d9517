source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/route/route.odb
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layers

set out_dir $build_dir/eco
file mkdir $out_dir
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# NETS BESIDE THE SRAMS
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
set names [exec $python [file dirname [info script]]/eco_nets.py $build_dir/route/route.def $sram_metal1_band]
set nets {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
  if {$net eq "NULL"} { error "eco: net $name of the routed DEF is not in the database" }
  lappend nets $net
}
puts "eco: [llength $nets] nets with Metal1 within $sram_metal1_band um of an SRAM"

# NETS THAT THE SIGN-OFF'S EXTRACTION SPLITS
# The sign-off's extractor, reading the DEF, leaves these nets in two pieces where collinear
# Metal2 segments meet over a via, although the wires are whole and the router's own
# extraction reads them whole. Each is routed again so that its wires take another shape.
set split_nets {spare_199_lo}
foreach name $split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco: net $name is not in the database" }
  if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}
puts "eco: [llength $split_nets] nets that the sign-off's extraction splits"

if {[llength $nets] > 0} {
  # KEEP-OUT BANDS
  set metal1 [[ord::get_db_tech] findLayer Metal1]
  set band [expr {round($sram_metal1_band * $dbu)}]
  set bands {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $band}]
    set y0 [expr {[$box yMin] - $band}]
    set x1 [expr {[$box xMax] + $band}]
    set y1 [expr {[$box yMax] + $band}]
    lappend bands [odb::dbObstruction_create $block $metal1 $x0 $y0 $x1 [$box yMin]]
    lappend bands [odb::dbObstruction_create $block $metal1 $x0 [$box yMax] $x1 $y1]
    lappend bands [odb::dbObstruction_create $block $metal1 $x0 [$box yMin] [$box xMin] [$box yMax]]
    lappend bands [odb::dbObstruction_create $block $metal1 [$box xMax] [$box yMin] $x1 [$box yMax]]
  }

  # REROUTE
  global_route -start_incremental
  foreach net $nets {
    puts "eco: rerouting [$net getName]"
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration
  if {[llength [repair_antennas $diode_cell -ratio_margin $antenna_margin]] > 0} {
    detailed_route -output_drc $out_dir/drc.rpt -droute_end_iter $route_end_iteration
  }
  check_antennas
  foreach obstruction $bands { odb::dbObstruction_destroy $obstruction }
}

# WRITE
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
