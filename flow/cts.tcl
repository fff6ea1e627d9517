source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/cts.tcl
source [file dirname [info script]]/settings/modes.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/place/place.odb
set_mode func
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# SRAM CLOCK PINS
# The SRAMs' read data arrives 6.9 ns after their clock at the slow corner, so
# an SRAM must never be clocked after its read data flops. The tree is built
# on the registers alone, and each SRAM clock pin is then hung on the tree
# some stages above the leaf buffers of its read data flops.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm A_CLK]
    lappend sram_clock_pins $pin
    $pin disconnect
  }
}

# CLOCK TREES
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew

# SRAM CLOCKS ON THE TREE
# Each read data flop's clock is followed up the tree to the root. Read data flops
# behind a clock gate are followed up through the gate, and the SRAM is hung no
# lower than the gate's clock input, because a gated SRAM clock would drop its writes.
set read_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} { continue }
  if {[regexp {^(.*)\.dout\\?\[[0-9]+\\?\]} [$inst getName] -> wrapper]} { dict lappend read_flops $wrapper.u_macro $inst }
}
set sram_chains [dict create]
foreach pin $sram_clock_pins {
  set macro [[$pin getInst] getName]
  set chains {}
  foreach flop [dict get $read_flops $macro] {
    set net [[$flop findITerm CLK] getNet]
    set chain [list $net]
    set above_gate 0
    while {$net ne "NULL"} {
      set up "NULL"
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} { continue }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" && [[$driver getInst] findITerm GATE] ne "NULL"} {
          set input [[$driver getInst] findITerm CLK]
          set above_gate [llength $chain]
        }
        if {$input ne "NULL"} { set up [$input getNet] }
      }
      set net $up
      if {$net ne "NULL"} { lappend chain $net }
    }
    lappend chains [list $chain [expr {max($sram_clock_lead, $above_gate)}]]
  }
  dict set sram_chains $macro $chains
}

# The SRAM goes on the net that the most of its read data flops share at the
# level asked for. Where every net at that level is full, it goes further up.
proc hang_sram {pin level} {
  global sram_chains cts_cluster_size sram_clock_lead
  set macro [[$pin getInst] getName]
  if {[$pin getNet] ne "NULL"} { $pin disconnect }
  for {set extra 0} {$extra < 4} {incr extra} {
    set uses [dict create]
    foreach entry [dict get $sram_chains $macro] {
      lassign $entry chain lowest
      set step [expr {max($lowest, $level) + $extra}]
      if {$step < [llength $chain]} { dict incr uses [lindex $chain $step] }
    }
    set choice "NULL"
    set best 0
    dict for {net count} $uses {
      if {[llength [$net getITerms]] <= $cts_cluster_size && $count > $best} {
        set choice $net
        set best $count
      }
    }
    if {$choice ne "NULL"} {
      $pin connect $choice
      return [list [$choice getName] [expr {max($level, $sram_clock_lead) + $extra}] $best]
    }
  }
  return {}
}

set sram_levels [dict create]
foreach pin $sram_clock_pins {
  set macro [[$pin getInst] getName]
  set hung [hang_sram $pin $sram_clock_lead]
  if {$hung eq ""} { error "cts: no clock net with room ahead of the read data flops of $macro" }
  dict set sram_levels $macro [lindex $hung 1]
}

# CONSTRAINTS ON THE TREE
# Port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
add_shift_mode
estimate_parasitics -placement

# SRAM CLOCK LEAD
# The lead is the SRAM clock's late arrival at the slow corner ahead of the
# earliest late arrival among its read data flops, on the placement estimate.
# An SRAM short of its group's planned lead is hung one level higher, until it
# has the lead or the next level would be the root's net.
proc sram_lead {pin} {
  global read_flops
  set macro [[$pin getInst] getName]
  set sram [get_property [get_pins $macro/A_CLK] arrival_max_rise]
  set earliest 1e9
  foreach flop [dict get $read_flops $macro] {
    set earliest [expr {min($earliest, [get_property [get_pins [$flop getName]/CLK] arrival_max_rise])}]
  }
  return [list $sram $earliest [expr {$earliest - $sram}]]
}

for {set round 0} {$round < 6} {incr round} {
  set short {}
  foreach pin $sram_clock_pins {
    set macro [[$pin getInst] getName]
    set planned [dict get $sram_clock_leads [[[$pin getInst] getMaster] getName]]
    if {[lindex [sram_lead $pin] 2] < $planned} { lappend short $pin }
  }
  if {$short eq ""} { break }
  set moved 0
  foreach pin $short {
    set macro [[$pin getInst] getName]
    set level [dict get $sram_levels $macro]
    set previous [[$pin getNet] getName]
    # A level that gives the same net, as below a clock gate, is passed over.
    for {set up 1} {$up <= 8} {incr up} {
      set hung [hang_sram $pin [expr {$level + $up}]]
      if {$hung eq "" || [lindex $hung 0] ne $previous} { break }
    }
    if {$hung eq "" || [lindex $hung 0] eq $previous || [llength [[$block findNet [lindex $hung 0]] getBTerms]] > 0} {
      hang_sram $pin $level
      continue
    }
    dict set sram_levels $macro [lindex $hung 1]
    puts "cts: $macro short of its lead, moved from $previous to [lindex $hung 0]"
    incr moved
  }
  if {!$moved} { break }
  estimate_parasitics -placement
}
foreach pin $sram_clock_pins {
  set macro [[$pin getInst] getName]
  puts [format "cts: %s clocked from %s, level %d, lead %.3f ns" $macro [[$pin getNet] getName] \
          [dict get $sram_levels $macro] [lindex [sram_lead $pin] 2]]
}

set out_dir $build_dir/cts
file mkdir $out_dir
puts "cts: timing on the tree before repair"
report_worst_slack -max
report_worst_slack -min

# REPAIR
set_max_transition $max_slew [current_design]
repair_design

# TEST NETS
# The tree builder moves each clock gate to its registers, and the placer,
# which does not see clock nets, may have left a gate far from them (an SRAM
# wrapper's read data gate sat next to its enable flop, 1.2 mm off). The gate's
# scan_en input then ends a long wire, which the case analysis hides from the
# repair above, so the test nets are repaired with the case analysis lifted,
# as at placement.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORT
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out_dir/hold_fast.rpt
report_clock_skew > $out_dir/skew.rpt

# SRAM clock against the earliest of its read data flops, late arrivals.
set report [open $out_dir/sram_clocks.rpt w]
foreach pin $sram_clock_pins {
  set macro [[$pin getInst] getName]
  lassign [sram_lead $pin] sram earliest lead
  set planned [dict get $sram_clock_leads [[[$pin getInst] getMaster] getName]]
  set line [format "%-28s SRAM %.3f ns, earliest read data flop %.3f ns, lead %.3f ns, planned %.2f ns" $macro $sram $earliest $lead $planned]
  puts $report $line
  puts "cts: $line"
}
close $report
puts "cts: timing after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WRITE
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
