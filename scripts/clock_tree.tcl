source [file dirname [info script]]/../flow/views_settings.tcl
set_thread_count $thread_count

# READ
# One corner and one mode a session, so that no arrival mixes corners or modes.
set corner [required_env RMDEC_CORNER]
set mode [required_env RMDEC_MODE]
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db [expr {[info exists ::env(RMDEC_FINAL_DB)] ? $::env(RMDEC_FINAL_DB) : "$build_dir/final/final.odb"}]
read_spef [corner_spef $corner]

# CONSTRAINTS
# The mode as sign-off reads it. Its driving cells stay, so the clock port's driver is part of
# every insertion delay.
set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]

# SINKS
# A sink's arrival is the midpoint of its early and late arrival, which takes the derates out.
# Clock gates are no sinks. The SRAMs' clock pins are counted apart from the flops'.
proc summary {label values} {
  if {![llength $values]} { return [format "%-6s %5d %8s %8s %8s %8s" $label 0 - - - -] }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%-6s %5d %8.4f %8.4f %8.4f %8.4f" $label [llength $values] $low $mean $high [expr {$high - $low}]
}

file mkdir $views_dir/clock_tree
set report [open $views_dir/clock_tree/${corner}_$mode.txt w]
puts $report "# clock tree of $top, mode $mode, $corner, [file tail [corner_spef $corner]]; times in ns from the clock edge at the port"
puts $report [format "%-5s %-6s %5s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
  set name [get_name $clock]
  set flops {}
  set srams {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {abs($early) > 1e6 || abs($late) > 1e6} { error "clock_tree: [get_full_name $pin] has no arrival from $name" }
    set arrival [expr {($early + $late) / 2}]
    if {[get_property [$pin instance] ref_name] in $sram_masters} { lappend srams $arrival } else { lappend flops $arrival }
  }
  foreach label {flops srams all} values [list $flops $srams [concat $flops $srams]] {
    puts $report "[format %-5s $name] [summary $label $values]"
  }
}
close $report
