source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/place.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "$build_dir/synth/$top.sdc"}]
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/pdn/pdn.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# TIE CELLS
# Synthesis drives every tied pin from one tie cell: RESET_B of the flops
# without a reset, and the SRAMs' mask and test inputs. Timing-driven
# placement would buffer that net into a tree whose slew fails at the slow
# corner, so each pin gets a tie cell of its own first.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

# PLACE
if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# TIE SHARING
# The tied pins are gathered into groups of at most tie_fanout, each within
# tie_reach of the tie cell that it keeps, and the other ties are removed.
# Three kinds of pin keep a tie of their own. The placement repair would
# part every shared tie net into an SRAM pin again, so the SRAM pins keep
# theirs. The flops that the placement stage moves to the SRAM read data pins
# get a new tie beside them there. The buffers on tied output ports keep
# theirs, because scan stitching removes those of scan_out with their tie.
# A shared tie is held under dont_touch, so that the placement stage leaves
# its net whole.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr {round($tie_reach * $dbu)}]

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc within {i tie} {
  lassign [lindex $::loads $i] x y
  lassign [pin_location [output_pin $tie]] tx ty
  return [expr {abs($x - $tx) + abs($y - $ty) <= $::reach}]
}

# Flops fed from a macro output through buffers and inverters only
set moved [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} { continue }
    set nets [list [$pin getNet]]
    while {[llength $nets] > 0} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} { continue }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
          set output [output_pin $cell]
          if {$output ne "" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        } elseif {[[$load getMTerm] getName] eq "D" && [$cell findITerm CLK] ne "NULL"} {
          dict set moved $cell 1
        }
      }
    }
  }
}

set tie_cells 0
set shareable 0
set ties_after 0
set shared_pins 0
set alone 0
set farthest 0
foreach master {sg13g2_tiehi sg13g2_tielo} {
  # Ties with a single tied pin, each pin with its tie
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master || [$inst isDoNotTouch]} { continue }
    incr tie_cells
    set net [[output_pin $inst] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} { continue }
    set pins {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend pins $iterm } }
    if {[llength $pins] != 1} { continue }
    set load [[lindex $pins 0] getInst]
    if {[[$load getMaster] isBlock] || [dict exists $moved $load]} { continue }
    set output [output_pin $load]
    if {$output ne "" && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} { continue }
    lappend ties $inst
    lappend loads [list {*}[pin_location [lindex $pins 0]] [lindex $pins 0] $inst]
  }
  incr shareable [llength $ties]
  set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
  set count [llength $loads]

  # Bins of one reach square
  set bins [dict create]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $loads $i] x y
    dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" $i
  }

  # Groups
  # Each group starts at the lowest free pin and takes its nearest free
  # neighbours within reach. It keeps the tie of the member nearest its
  # centre, and members out of that tie's reach stay free for later groups.
  set free [lrepeat $count 1]
  set pending [lsearch -all $free 1]
  while {[llength $pending] > 0} {
    set retry {}
    foreach seed $pending {
      if {![lindex $free $seed]} { continue }
      lassign [lindex $loads $seed] sx sy
      set near {}
      foreach dy {-1 0 1} {
        foreach dx {-1 0 1} {
          set key "[expr {$sx / $reach + $dx}] [expr {$sy / $reach + $dy}]"
          if {![dict exists $bins $key]} { continue }
          foreach i [dict get $bins $key] {
            if {$i == $seed || ![lindex $free $i]} { continue }
            lassign [lindex $loads $i] x y
            set d [expr {abs($x - $sx) + abs($y - $sy)}]
            if {$d <= $reach} { lappend near [list $d $i] }
          }
        }
      }
      set members [list $seed]
      foreach pair [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
        lappend members [lindex $pair 1]
      }
      set cx 0.0
      set cy 0.0
      foreach i $members {
        lassign [lindex $loads $i] x y
        set cx [expr {$cx + $x / double([llength $members])}]
        set cy [expr {$cy + $y / double([llength $members])}]
      }
      set choice ""
      set best 1e18
      foreach i $members {
        set tie [lindex $loads $i 3]
        if {![within $i $tie] || ![within $seed $tie]} { continue }
        lassign [pin_location [output_pin $tie]] tx ty
        set d [expr {abs($tx - $cx) + abs($ty - $cy)}]
        if {$d < $best} { set best $d; set choice $tie }
      }
      if {$choice eq ""} {
        lset free $seed 0
        incr alone
        continue
      }
      set net [[output_pin $choice] getNet]
      foreach i $members {
        if {![within $i $choice]} {
          lappend retry $i
          continue
        }
        lset free $i 0
        lassign [lindex $loads $i] x y iterm
        lassign [pin_location [output_pin $choice]] tx ty
        set farthest [expr {max($farthest, abs($x - $tx) + abs($y - $ty))}]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    set pending $retry
  }

  # Ties left without a load
  foreach tie $ties {
    set net [[output_pin $tie] getNet]
    set pins 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr pins } }
    if {$pins == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
      continue
    }
    incr ties_after
    if {$pins > 1} {
      $tie setDoNotTouch 1
      incr shared_pins $pins
    }
  }
}
puts [format "global_place: %d tie cells, %d with a single shareable pin, now %d; %d pins on shared ties, %d left alone, farthest %.1f um" \
  $tie_cells $shareable $ties_after $shared_pins $alone [expr {$farthest / double($dbu)}]]

# WRITE
set out_dir $build_dir/global_place
file mkdir $out_dir
write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
