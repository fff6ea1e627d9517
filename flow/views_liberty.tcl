source [file dirname [info script]]/views_settings.tcl
set_thread_count $thread_count

# READ
# One corner a session: with two corners loaded, the fast model took the slow corner's minimum period.
set corner [required_env RMDEC_CORNER]
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db [expr {[info exists ::env(RMDEC_FINAL_DB)] ? $::env(RMDEC_FINAL_DB) : "$build_dir/final/final.odb"}]
read_spef [corner_spef $corner]

# CONSTRAINTS
# The functional mode without its driving cells. The model would otherwise count the driver
# of the clock port into every arc, and the chip's own drivers would be counted twice.
set sdc [required_env RMDEC_VIEWS_SDC]
set channel [open $sdc]
set text [read $channel]
close $channel
if {[regexp -line {^\s*set_driving_cell} $text]} { error "views: $sdc still sets a driving cell" }
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# MODEL
file mkdir $views_dir/lib
write_timing_model -library_name ${top}_$corner -cell_name $top $views_dir/lib/${top}_$corner.lib

# BOUNDARY
# The port delays count from a reference register of each clock. Its early and late arrival
# are written beside the model, since a chip needs them to budget against the model.
set report [open $views_dir/lib/${top}_$corner.ports w]
puts $report "# $top at $corner, flat timing on [file tail [corner_spef $corner]], [file tail $sdc]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] 3]
  if {$reference eq ""} { error "views: $name has no reference register" }
  puts $report [format "clock %-5s mean %.4f early %.4f late %.4f reference %s" $name [mean_clock_arrival $name] \
    [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise] [get_full_name $reference]]
}
write_port_slack $report
close $report
