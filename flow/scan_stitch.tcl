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

set scan_masters {}
foreach {plain twin} [array get scan_twin] { lappend scan_masters $twin }
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk hclk}} { error "scan_stitch: [$inst getName] is clocked from '$root'" }
  lassign [$inst getLocation] x y
  lappend flops($root) [list $x $y $inst]
}

# ORDER
# A serpentine over horizontal bands, bottom to top, turning at each band.
proc serpentine {items band} {
  set rows [dict create]
  foreach item $items {
    dict lappend rows [expr {[lindex $item 1] / $band}] $item
  }
  set ordered {}
  set forward 1
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    foreach item $row { lappend ordered [lindex $item 2] }
    set forward [expr {!$forward}]
  }
  return $ordered
}
set band [expr {round($scan_band * $dbu)}]
set core_order [serpentine $flops(clk) $band]
set fabric_order [serpentine $flops(hclk) $band]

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
