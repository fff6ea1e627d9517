source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/place.tcl
set_thread_count $thread_count

# READ
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/spares/spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CLOCK OF EACH FLOP
# Walk back from the clock pin through buffers, inverters and clock gates to
# the clock port.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root {}
  if {[llength [$net getBTerms]] > 0} {
    set root [[lindex [$net getBTerms] 0] getName]
  } else {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      foreach input {A CLK} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
          set root [clock_root [$pin getNet]]
          break
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Synchronizer stages and flops fed straight from the other clock or from a
# constant may not end a chain.
proc no_chain_end {inst domain} {
  if {[regexp $::synchronizer_names [$inst getName]]} { return 1 }
  set data [[$inst findITerm D] getNet]
  if {$data eq "NULL"} { return 1 }
  foreach iterm [$data getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} { return 1 }
    set clock [$driver findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [clock_root [$clock getNet]] ne $domain} { return 1 }
  }
  return 0
}

# CLOCK GATE OF EACH FLOP
# The first clock gate on the way back from the clock pin, or none.
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[$inst findITerm GATE] ne "NULL"} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_gate [$input getNet]] }
  }
  return {}
}

set scan_masters {}
foreach {plain twin} [array get scan_twin] { lappend scan_masters $twin }
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set clock [[$inst findITerm CLK] getNet]
  set root [clock_root $clock]
  if {$root ni {clk hclk}} { error "scan_stitch: [$inst getName] is clocked from '$root'" }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $x $y $inst [clock_gate $clock]]
}

# ORDER
# The flops behind one clock gate are stitched in one run, and the ungated flops in
# another. The tree builder hangs the gates a few stages below the root, so a hop from
# one gate's flops to another's is timed on clock paths that part there, and the
# derates on their unshared 0.5 to 0.9 ns take up most of the hold margin (run 18).
# Each walk goes to the nearest flop left, and each run starts at the flop nearest to
# the end of the run before.
proc nearest_walk {items x y} {
  set walk {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend walk $item
    lassign $item x y
  }
  return $walk
}

proc gate_runs {items} {
  set groups [dict create]
  foreach item $items { dict lappend groups [lindex $item 3] $item }
  set centres {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
  }
  set ordered {}
  set x 0
  set y 0
  foreach centre [nearest_walk $centres 0 0] {
    foreach item [nearest_walk [dict get $groups [lindex $centre 2]] $x $y] {
      lappend ordered [lindex $item 2]
      lassign $item x y
    }
  }
  puts "scan_stitch: [llength $items] flops in [dict size $groups] clock gate runs"
  return $ordered
}
set core_order [gate_runs $flops(clk)]
set fabric_order [gate_runs $flops(hclk)]

set chains {}
set total [llength $core_order]
for {set i 0} {$i < $core_chains} {incr i} {
  set first [expr {$i * $total / $core_chains}]
  set last [expr {($i + 1) * $total / $core_chains - 1}]
  lappend chains [list clk [lrange $core_order $first $last]]
}
lappend chains [list hclk $fabric_order]

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $pin connect $net
  }
  return $net
}
# Removes what drove a port before stitching (its tie-off) once it drives
# nothing else.
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { return } }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { prune $input }
}

set out_dir $build_dir/scan_stitch
file mkdir $out_dir
set record [open $out_dir/chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain domain members
  if {[llength $members] == 0} { error "scan_stitch: chain $index is empty" }

  # Keep the end off a synchronizer.
  set end [expr {[llength $members] - 1}]
  set swap $end
  while {$swap >= 0 && [no_chain_end [lindex $members $swap] $domain]} { incr swap -1 }
  if {$swap < 0} { error "scan_stitch: chain $index has no flop that may end it" }
  if {$swap != $end} {
    set tail [lindex $members $swap]
    set members [lreplace $members $swap $swap]
    lappend members $tail
  }

  set previous [port_net scan_in\[$index\]]
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm scan_out\[$index\]]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} { prune $old }

  puts $record "chain $index $domain [llength $members] scan_in\[$index\] scan_out\[$index\]"
  set position 0
  foreach inst $members {
    puts $record "$index $position [string map {\\ {}} [$inst getName]]"
    incr position
  }
  puts "scan_stitch: chain $index on $domain, [llength $members] flops"
  incr index
}
close $record

# WRITE
write_db $out_dir/scan_stitch.odb
write_def $out_dir/scan_stitch.def
