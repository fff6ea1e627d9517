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

# The table is written beside its place and moved there once every check has passed.
file mkdir $views_dir/clock_tree
set table $views_dir/clock_tree/${corner}_$mode$grade_tag.txt
set report [open $table.part w]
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

# CLOCK NETWORK
# Every pin that a clock reaches on its way to the sinks, the clock ports included.
set network {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { dict set network [get_full_name $pin] $pin }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set network [get_full_name $source] $source }
}

# PARASITICS
# A clock net missing from the SPEF is timed without its wire, so its slews read low. Any clock
# driver in the timer's list of unannotated drivers stops the run. The list escapes brackets,
# which the names in the network do not.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set sections 0
set expected 0
set listed 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
    incr sections
    incr expected $count
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    incr listed
    regsub -all {\\(.)} $driver {\1} driver
    if {[dict exists $network $driver]} {
      error "clock_tree: clock driver $driver has no parasitics in [file tail [corner_spef $corner]]"
    }
  } elseif {[string trim $line] ne ""} {
    error "clock_tree: unparsed line in the parasitic annotation report: $line"
  }
}
if {$sections != 2 || $listed != $expected} {
  error "clock_tree: parasitic annotation report has $sections of 2 sections and lists $listed of $expected drivers"
}

# CLOCK PINS
# The clock input of every flop, integrated clock gate and SRAM in the design, grouped under
# each clock that reaches it. The SRAMs' BIST clock is tied off, so A_CLK is their only clock.
set sram_clock_pin A_CLK
proc clock_inputs {master} {
  if {$master in $::sram_masters} { return [list srams $::sram_clock_pin] }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$cell eq ""} { return {} }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    error "clock_tree: macro $master is not one of the SRAMs ($::sram_masters)"
  }
  if {![get_property $cell is_sequential]} { return {} }
  set ports {}
  foreach port [get_lib_pins */$master/*] {
    if {[get_property $port direction] eq "input" && [get_property $port is_clock]} { lappend ports [get_property $port name] }
  }
  if {![llength $ports]} { error "clock_tree: sequential cell $master has no clock input" }
  list [expr {[get_property $cell is_clock_gate] ? "gates" : "flops"}] {*}$ports
}

proc pin_slews {pin} {
  set slews {}
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    if {![string is double -strict $slew] || $slew <= 0 || $slew > 1e6} {
      error "clock_tree: [get_full_name $pin] has no $edge slew (reads '$slew')"
    }
    lappend slews [expr {$slew * 1000}]
  }
  return $slews
}

set masters {}
set groups {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell ref_name]
  if {![dict exists $masters $master]} { dict set masters $master [clock_inputs $master] }
  set ports [lassign [dict get $masters $master] group]
  if {$group eq ""} continue
  set found 0
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni $ports} continue
    incr found
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} { error "clock_tree: [get_full_name $pin] ($group) is reached by no clock in mode $mode" }
    set entry [list {*}[pin_slews $pin] $pin]
    foreach clock $clocks { dict lappend groups "[get_name $clock] $group" $entry }
  }
  if {$found != [llength $ports]} { error "clock_tree: [get_full_name $cell] ($master) lacks a clock pin of $ports" }
}

dict for {name pin} $network {
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} { error "clock_tree: clock network pin $name is reached by no clock in mode $mode" }
  set entry [list {*}[pin_slews $pin] $pin]
  foreach clock $clocks { dict lappend groups "[get_name $clock] network" $entry }
  dict lappend groups "all network" $entry
}

# SLEW TABLE
# Each clock must reach the groups named here; an empty one stops the run. A clock that is not
# named must reach flops, and a virtual clock has no tree.
set expected_groups {clk {flops gates srams network} hclk {flops network}}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc place {pin} {
  set name [get_full_name $pin]
  set net [get_property $pin net]
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                      [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $drivers] != 1} { error "clock_tree: net [get_full_name $net] at $name has [llength $drivers] drivers" }
  set driver [lindex $drivers 0]
  if {[llength [get_ports -quiet $name]]} {
    set box [[$::block findBTerm $name] getBBox]
    set origin [list [$box xMin] [$box yMin]]
  } else {
    set instance [$::block findInst [get_full_name [get_property $pin instance]]]
    if {$instance eq "NULL"} { error "clock_tree: no instance of $name in the database" }
    set origin [$instance getLocation]
  }
  set instance [expr {[llength [get_ports -quiet [get_full_name $driver]]] ? "" : [get_property $driver instance]}]
  set cell [expr {$instance eq "" ? "port" : [get_property $instance ref_name]}]
  format "%s %s %s %s %.2f %.2f" $name [get_full_name $net] [get_full_name $driver] $cell \
    {*}[lmap value $origin { expr {double($value) / $::microns} }]
}

proc slew_row {name group entries} {
  set counted [llength $entries]
  if {!$counted} {
    if {$group in [dict get $::expected_groups $name]} { error "clock_tree: $name reaches no $group in mode $::mode" }
    return [format "%-5s %-7s %6d %8s %9s %8s %9s" $name $group 0 - - - -]
  }
  set rises [lmap entry $entries { lindex $entry 0 }]
  set falls [lmap entry $entries { lindex $entry 1 }]
  set high -1
  foreach entry $entries {
    lassign $entry rise fall pin
    if {max($rise, $fall) > $high} {
      set high [expr {max($rise, $fall)}]
      set edge [expr {$rise >= $fall ? "rise" : "fall"}]
      set worst $pin
    }
  }
  format "%-5s %-7s %6d %8.1f %9.1f %8.1f %9.1f  %-4s %s" $name $group $counted \
    [tcl::mathfunc::max {*}$rises] [expr {[tcl::mathop::+ {*}$rises] / $counted}] \
    [tcl::mathfunc::max {*}$falls] [expr {[tcl::mathop::+ {*}$falls] / $counted}] $edge [place $worst]
}

puts $report ""
puts $report "# clock slew of $top, mode $mode, $corner; late transition of each edge in ps. The worst pin is the one whose"
puts $report "# larger edge is highest, with its net, the net's driver and the origin of the pin's instance in um"
puts $report [format "%-5s %-7s %6s %8s %9s %8s %9s  %-4s %s" clock pins count rise_max rise_mean fall_max fall_mean edge "pin net driver cell x y"]
foreach clock [lsort -command {apply {{a b} {string compare [get_name $a] [get_name $b]}}} [all_clocks]] {
  if {[$clock is_virtual]} continue
  set name [get_name $clock]
  if {![dict exists $expected_groups $name]} { dict set expected_groups $name {flops network} }
  foreach group {flops gates srams network} {
    set entries [expr {[dict exists $groups "$name $group"] ? [dict get $groups "$name $group"] : {}}]
    puts $report [slew_row $name $group $entries]
  }
}
dict set expected_groups all network
puts $report [slew_row all network [dict get $groups "all network"]]
close $report
file rename -force $table.part $table
