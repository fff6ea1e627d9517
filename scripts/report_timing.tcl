source [file dirname [info script]]/../flow/views_settings.tcl
set_thread_count $thread_count

# MODE AND CORNER
# One session times one mode at one corner, since a timer with several corners loaded mixes
# their delays on shared nets.
set mode $::env(RMDEC_MODE)
set corner $::env(RMDEC_CORNER)
set spef $::env(RMDEC_SPEF)
set out_dir $::env(RMDEC_REPORTS)
set libs [corner_libs $corner]
switch -- $mode {
  func { set sdc $::env(RMDEC_SDC) }
  shift { set sdc $::env(RMDEC_SHIFT_SDC) }
  default { error "report_timing: no SDC for mode $mode" }
}

# READ
foreach lib $libs { read_liberty $lib }
read_db [expr {[info exists ::env(RMDEC_FINAL_DB)] ? $::env(RMDEC_FINAL_DB) : "$build_dir/final/final.odb"}]

# A placed database, before the tree, is timed with ideal clocks on the placement estimate.
if {$spef eq "placement"} {
  source $sdc
  source $rc_script
  estimate_parasitics -placement
} else {
  if {![file exists $spef]} { error "report_timing: no SPEF $spef" }
  read_spef $spef

  # A SPEF of another layout leaves drivers without parasitics, which would time as ideal wires.
  # Drivers of nets without loads (spare outputs, unused AHB inputs) have no wire to annotate.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {([0-9]+) partially} $annotation -> partial] || $partial != 0} {
    error "report_timing: $spef leaves drivers partly annotated\n$annotation"
  }
  set unannotated {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} { continue }
    set object [get_pins -quiet $driver]
    if {$object eq ""} { set object [get_ports -quiet $driver] }
    if {$object eq ""} {
      lappend unannotated $driver
      continue
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net in {"" NULL}} { continue }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $driver
    }
  }
  if {$unannotated ne ""} {
    error "report_timing: $spef has no parasitics for [llength $unannotated] loaded drivers, such as [lrange $unannotated 0 4]"
  }

  # The port budgets count from the mean clock arrival at the registers, which the SDC finds
  # when it is read. It is read after the parasitics, as the sign-off reads it, or it picks
  # its reference register by unloaded wires.
  set ::clock_tree_built 1
  source $sdc
  set_propagated_clock [all_clocks]
}

# OBJECTS
proc registers_named {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} { continue }
    if {[regexp $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  if {$found eq ""} { error "report_timing: no register matches $pattern" }
  return $found
}

proc ports_named {names direction} {
  set found {}
  foreach port [get_ports -quiet $names] {
    if {[get_property $port direction] eq $direction && [get_full_name $port] ni {clk hclk}} { lappend found $port }
  }
  if {$found eq ""} { error "report_timing: no $direction port matches $names" }
  return $found
}

# The functional data input of a scan flop, so that its scan input from the chain is left out.
proc data_pins {cells} {
  set found {}
  foreach cell $cells {
    lappend found {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
  if {$found eq ""} { error "report_timing: no D pins on the registers given" }
  return $found
}

set srams [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
set stage_banks {}
foreach sram $srams {
  if {[string match u_stage_mem.* [get_full_name $sram]]} { lappend stage_banks $sram }
}
if {[llength $srams] != 12 || [llength $stage_banks] != 8} {
  error "report_timing: found [llength $srams] SRAMs and [llength $stage_banks] stage banks, not 12 and 8"
}
set sram_enables {}
foreach sram $srams {
  foreach pin {A_MEN A_WEN A_REN} { lappend sram_enables [get_pins [get_full_name $sram]/$pin] }
}

# CLASSES
# Each class is a key, a title, the checks that apply and the path filter. The survivor
# registers are those that the third pruner cycle writes. Crossings and the core reset have
# no hold check in either mode.
set classes [list [list overall "Overall" {max min} {}]]
if {$mode eq "func"} {
  lappend classes \
    [list sram_read "SRAM read" {max min} [list -from $srams]] \
    [list survivor_loop "Pruner survivor loop" {max min} \
       [list -from [registers_named {^u_pruner\.}] \
       -to [data_pins [registers_named {^u_pruner\.(metric|slot_valid|surv_[a-z]+)\[}]]]] \
    [list prune_copy "Pruner to message store" {max min} \
       [list -from [registers_named {^u_pruner\.}] -to [data_pins [registers_named {^u_message\.}]]]] \
    [list reencoder_in "Pruner to re-encoder" {max min} \
       [list -from [registers_named {^u_pruner\.}] -to [data_pins [registers_named {^u_reencoder\.}]]]] \
    [list sram_inputs "SRAM inputs" {max min} [list -to $srams]] \
    [list sram_enables "SRAM enables" {max min} [list -to $sram_enables]] \
    [list lanes_to_banks "Lanes to stage banks" {max min} [list -from [registers_named {^u_lanes\.}] -to $stage_banks]] \
    [list llr_capture "LLR capture" {max min} [list -from [ports_named {llr_valid llr_data[*]} input]]] \
    [list llr_ready "LLR ready" {max min} [list -to [ports_named llr_ready output]]] \
    [list message_in "Message ready in" {max min} [list -from [ports_named msg_ready input]]] \
    [list message_out "Message out" {max min} [list -to [ports_named {msg_valid msg_data[*] msg_last} output]]] \
    [list ahb_in "AHB in" {max min} [list -from [ports_named h* input]]] \
    [list ahb_out "AHB and irq out" {max min} [list -to [ports_named {h* irq} output]]]
} else {
  lappend classes \
    [list scan_in "Scan in" {max min} [list -from [ports_named scan_in* input]]] \
    [list scan_out "Scan out" {max min} [list -to [ports_named scan_out* output]]]
}
lappend classes \
  [list core_to_fabric "Crossing clk to hclk" max \
     [list -from [all_registers -cells -clock clk] -to [all_registers -cells -clock hclk]]] \
  [list fabric_to_core "Crossing hclk to clk" max \
     [list -from [all_registers -cells -clock hclk] -to [all_registers -cells -clock clk]]] \
  [list core_reset "Core reset rst_n" max [list -from [get_ports rst_n]]]

# PATH DESCRIPTION
# The first point of a register's path is its output, so the launch delay is taken from the
# arrival at its clock pin.
proc clock_arrival {cell check} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} { return [get_property $pin arrival_${check}_rise] }
  }
  return ""
}

proc describe_path {path_end check} {
  set points [get_property $path_end points]
  set stages {}
  set previous ""
  set launch ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set is_port [get_property $pin is_port]
    if {$previous eq ""} {
      if {!$is_port} {
        set cell [get_cells -of_objects $pin]
        set launch [clock_arrival $cell $check]
        if {$launch ne ""} {
          lappend stages [list [expr {$arrival - $launch}] "cell [get_full_name $cell] ([get_property $cell ref_name])"]
        }
      }
    } elseif {!$is_port && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      lappend stages [list [expr {$arrival - $previous}] "cell [get_full_name $cell] ([get_property $cell ref_name])"]
    } else {
      lappend stages [list [expr {$arrival - $previous}] "wire to [get_full_name $pin]"]
    }
    set previous $arrival
  }
  set capture ""
  set capture_pin [get_property $path_end endpoint_clock_pin]
  if {$capture_pin ne "" && $capture_pin ne "NULL"} {
    set capture [get_property $capture_pin arrival_[expr {$check eq "max" ? "min" : "max"}]_rise]
  }
  return [dict create slack [get_property $path_end slack] \
            start [get_full_name [get_property $path_end startpoint]] \
            end [get_full_name [get_property $path_end endpoint]] \
            launch $launch capture $capture \
            stages [lrange [lsort -real -decreasing -index 0 $stages] 0 3]]
}

proc nanoseconds {value} {
  if {$value eq ""} { return "-" }
  return [format %.3f $value]
}

proc clock_note {arrival} {
  if {$arrival eq ""} { return "(port)" }
  return "(clock at [nanoseconds $arrival] ns)"
}

# SUMMARY
file mkdir $out_dir
set name ${mode}_$corner
set report_file $out_dir/$name.rpt
set summary_file $out_dir/$name.summary
set report [open $report_file w]
set summary [open $summary_file w]
puts $report "Timing of $top by class, mode $mode, corner $corner"
puts $report "Liberty: [join $libs {, }]"
puts $report "SDC: $sdc"
puts $report "SPEF: $spef"
puts $report ""
puts $report [format "%-6s %9s %9s %9s" check WNS TNS violating]
foreach check {max min} title {setup hold} {
  set wns [expr {[sta::worst_slack_cmd $check] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $check] * 1e9}]
  set violating [sta::endpoint_violation_count $check]
  puts $report [format "%-6s %9.3f %9.3f %9d" $title $wns $tns $violating]
  puts $summary [format "%s %s %s wns %.3f tns %.3f violating %d" $mode $corner $title $wns $tns $violating]
}

# WORST PATH OF EACH CLASS
set missing {}
set details {}
foreach check {max min} title {setup hold} {
  puts $report ""
  puts $report "[string toupper $title] BY CLASS"
  foreach class $classes {
    lassign $class key label checks filter
    if {$check ni $checks} { continue }
    set path_ends [find_timing_paths -path_delay $check {*}$filter -group_path_count 1 -sort_by_slack]
    if {$path_ends eq ""} {
      puts $report ""
      puts $report "$label: no timed path"
      lappend missing "$title $key"
      continue
    }
    set path [describe_path [lindex $path_ends 0] $check]
    # Failing endpoints of the class, one path each.
    set failing [find_timing_paths -path_delay $check {*}$filter -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0.0]
    set class_tns 0.0
    foreach path_end $failing { set class_tns [expr {$class_tns + [get_property $path_end slack]}] }
    puts $report ""
    puts $report "$label ($key): slack [nanoseconds [dict get $path slack]] ns, [llength $failing] failing endpoints, TNS [nanoseconds $class_tns] ns"
    puts $report "  start  [dict get $path start] [clock_note [dict get $path launch]]"
    puts $report "  end    [dict get $path end] [clock_note [dict get $path capture]]"
    set first 1
    foreach stage [dict get $path stages] {
      puts $report [format "  %-6s %s ns %s" [expr {$first ? "stages" : ""}] [nanoseconds [lindex $stage 0]] [lindex $stage 1]]
      set first 0
    }
    puts $summary [format "%s %s %s %s %.3f failing %d tns %.3f" $mode $corner $title $key [dict get $path slack] [llength $failing] $class_tns]
    lappend details $check $label $filter
  }
}
close $summary
close $report

# FULL PATHS
foreach {check label filter} $details {
  set heading [open $report_file a]
  puts $heading "\n[string toupper $label], [expr {$check eq "max" ? "SETUP" : "HOLD"}]\n"
  close $heading
  report_checks -path_delay $check {*}$filter -sort_by_slack -format full -fields {slew cap fanout} -digits 3 >> $report_file
}

if {$missing ne ""} {
  error "report_timing: no timed path for [join $missing {, }]"
}
