source [file dirname [info script]]/../../flow/views_settings.tcl
set_thread_count 1

# BLOCK VIEWS
set corner [required_env RMDEC_CORNER]
read_lef $tech_lef
read_lef $views_dir/lef/$top.lef
read_liberty $views_dir/lib/${top}_$corner.lib
read_verilog [file dirname [info script]]/rmdec_top.v
link_design rmdec_top

# LEF AGAINST LIBERTY
# The abstract and the model must have the same signal pins, bit by bit.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { error "readback: the LEF has no macro $top" }
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend lef_pins [$mterm getName] }
}
set lib_pins {}
foreach pin [get_lib_pins ${top}_$corner/$top/*] { lappend lib_pins [get_name $pin] }
set only_lef {}
foreach name $lef_pins { if {$name ni $lib_pins} { lappend only_lef $name } }
set only_lib {}
foreach name $lib_pins { if {$name ni $lef_pins} { lappend only_lib $name } }
if {[llength $only_lef] || [llength $only_lib]} {
  error "readback: LEF and Liberty pins differ (LEF only: $only_lef; Liberty only: $only_lib)"
}
puts "readback: $top is [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um with [llength $lef_pins] signal pins in both views"

# BLOCK CLOCK ARRIVAL
set flat_file $views_dir/lib/${top}_$corner.ports
set channel [open $flat_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^clock\s+(\S+)\s+mean\s+\S+\s+early\s+(\S+)\s+late\s+(\S+)} $line -> clock early late]} {
    set block_arrival($clock,early) $early
    set block_arrival($clock,late) $late
  }
}
close $channel
foreach clock {clk hclk} {
  if {![info exists block_arrival($clock,late)]} { error "readback: $flat_file gives no arrival for $clock" }
}

# CONSTRAINTS
read_sdc [file dirname [info script]]/rmdec_top.sdc

# PORT SLACK
file mkdir $views_dir/readback
set report [open $views_dir/readback/${top}_$corner.ports w]
puts $report "# rmdec_top at $corner on [file tail $views_dir/lib/${top}_$corner.lib] and [file tail $views_dir/lef/$top.lef]"
write_port_slack $report
close $report
