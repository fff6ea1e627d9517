source [file dirname [info script]]/../flow/views_settings.tcl
set_thread_count $thread_count

# INPUTS
# One corner and one mode. The cell library (RMDEC_CELL_LIBRARY), the parasitics and the
# pessimism removal can each be swapped, so that every difference from the sign-off's timing is
# tried on its own.
set corner [required_env RMDEC_CORNER]
set mode [required_env RMDEC_MODE]
set spef [required_env RMDEC_SPEF]
set out [required_env RMDEC_CORRELATION_OUT]
set endpoints_file [required_env RMDEC_ENDPOINTS]
set crpr [expr {[info exists ::env(RMDEC_CRPR)] ? $::env(RMDEC_CRPR) : 1}]
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db [expr {[info exists ::env(RMDEC_FINAL_DB)] ? $::env(RMDEC_FINAL_DB) : "$build_dir/final/final.odb"}]
if {![file exists $spef]} { error "timing_correlation: no parasitics $spef" }
read_spef $spef

set ::clock_tree_built 1
read_sdc [mode_sdc $mode]
set_propagated_clock [all_clocks]
sta::set_crpr_enabled $crpr

# ENDPOINTS
# Each line of the list is a side (max or min) and an endpoint pin. An endpoint that the timer
# cannot find or that has no path is an error.
set channel [open $out w]
puts $channel "# $mode $corner cells=$cell_library crpr=$crpr spef=$spef"
set source [open $endpoints_file r]
set worst {}
while {[gets $source line] >= 0} {
  if {[string trim $line] eq "" || [string match #* $line]} { continue }
  lassign $line side name
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "timing_correlation: no pin or port $name" }
  set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { error "timing_correlation: no $side path to $name" }
  set slack [get_property [lindex $paths 0] slack]
  puts $channel [format "%s %.6f %s" $side $slack $name]
  if {$side eq "max" && ($worst eq "" || $slack < [lindex $worst 0])} { set worst [list $slack $name] }
}
close $source

# OWN WORST ENDPOINTS
# The timer's own worst endpoints of each side, over every path group, as a second list.
# Recovery and removal checks on the flops' reset pins are in neither list.
set worst_count [expr {[info exists ::env(RMDEC_WORST_COUNT)] ? $::env(RMDEC_WORST_COUNT) : 0}]
foreach side {max min} {
  if {$worst_count == 0} { break }
  set found {}
  foreach path [find_timing_paths -path_delay $side -group_path_count [expr {$worst_count * 4}] -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] == 0 && [get_property $endpoint lib_pin_name] in {RESET_B SET_B}} { continue }
    lappend found [list [get_property $path slack] [get_full_name $endpoint]]
  }
  foreach entry [lrange [lsort -real -index 0 $found] 0 [expr {$worst_count - 1}]] {
    puts $channel [format "own_%s %.6f %s" $side {*}$entry]
    if {$side eq "max" && [lindex $entry 0] < [lindex $worst 0]} { set worst [list [lindex $entry 0] [lindex $entry 1]] }
  }
}

# WORST SETUP PATH
# Stage by stage, with the clock paths expanded, for the side-by-side with the sign-off's report.
# RMDEC_PATH_TO names another endpoint, so that two runs can show the same path.
if {[info exists ::env(RMDEC_PATH_TO)] && $::env(RMDEC_PATH_TO) ne ""} { set worst [list 0 $::env(RMDEC_PATH_TO)] }
if {$worst ne ""} {
  puts $channel "# path to [lindex $worst 1]"
  close $channel
  set endpoint [get_pins -quiet [lindex $worst 1]]
  if {$endpoint eq ""} { set endpoint [get_ports [lindex $worst 1]] }
  report_checks -to $endpoint -path_delay max -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 4 >> $out
} else {
  close $channel
}
