source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/floorplan.tcl
source [file dirname [info script]]/settings/place.tcl
set_thread_count $thread_count

# READ
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/global_place/global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# BUDGET
proc master_area {master} {
  set dbu [[ord::get_db_block] getDefUnits]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { set cell_area [expr {$cell_area + [master_area [$inst getMaster]]}] }
}
set set_area [expr {[master_area [$db findMaster sg13g2_tielo]] + [master_area [$db findMaster sg13g2_tiehi]]}]
foreach cell $spare_cells { set set_area [expr {$set_area + [master_area [$db findMaster $cell]]}] }
set target_sets [expr {int(ceil($spare_share * $cell_area / $set_area))}]

# FREE ROW AREA
# Points on a 15 um raster that lie in a row and outside every halo and
# blockage; coverage is judged on them.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc kept_out {x y} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set step [expr {round(15.0 * $dbu)}]
set samples {}
set seen [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key "[expr {[$box yMin] / $step}] [$box xMin]"
  if {[dict exists $seen $key]} { continue }
  dict set seen $key 1
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![kept_out $x $y]} { lappend samples [list $x $y] }
  }
}

# DENSE REGIONS
# Sets are packed twice as densely over the bounding box (5th to 95th
# percentile) of each named unit.
set dense_boxes {}
foreach pattern $spare_dense_regions {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp "^($pattern)" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 20} {
    puts "spares: no unit matches $pattern"
    continue
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - $low}]
  lappend dense_boxes [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]]
}
# Sets inside the box of a unit named in spare_extra_cells also get the
# cells listed there.
set extra_boxes {}
foreach {pattern cells} $spare_extra_cells {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[regexp "^($pattern)" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 20} { error "spares: no unit matches $pattern" }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 20}]
  set high [expr {[llength $xs] - 1 - $low}]
  lappend extra_boxes [list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]] $cells
}
proc set_cells {x y} {
  set cells $::spare_cells
  foreach {box extra} $::extra_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend cells {*}$extra }
  }
  return $cells
}

proc weight {x y} {
  foreach box $::dense_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1.4142 }
  }
  return 1.0
}

# SITES
# Farthest-point selection: each new set goes where the weighted distance to
# the nearest set is largest, until every sample is within reach less the
# legalisation margin and the area budget is spent.
set limit [expr {($spare_reach - $spare_margin) * $dbu}]
set count [llength $samples]
set distance [lrepeat $count 1e18]
set weights {}
foreach sample $samples { lappend weights [weight {*}$sample] }
set sites {}
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
set next 0
set best 1e18
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $samples $i] x y
  set d [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
  if {$d < $best} { set best $d; set next $i }
}
while {1} {
  lassign [lindex $samples $next] sx sy
  lappend sites [list $sx $sy]
  set far 0.0
  set far_weighted 0.0
  set candidate -1
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $samples $i] x y
    set d [expr {min([lindex $distance $i], hypot($x - $sx, $y - $sy))}]
    lset distance $i $d
    if {$d > $far} { set far $d }
    set weighted [expr {$d * [lindex $weights $i]}]
    if {$weighted > $far_weighted} { set far_weighted $weighted; set candidate $i }
  }
  if {$far <= $limit && [llength $sites] >= $target_sets} { break }
  set next $candidate
}

# CLOCKS
# Each spare flop takes the ungated clock of the nearest flop, so a core
# spare sits on clk and one in the register block on hclk.
set ungated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [array get scan_twin]} { continue }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock ne "NULL" && [llength [$clock getBTerms]] > 0} {
    lassign [$inst getLocation] x y
    lappend ungated [list $x $y $clock]
  }
}
if {[llength $ungated] == 0} { error "spares: no flop on an ungated clock" }
proc nearest_clock {x y} {
  set best 1e18
  foreach flop $::ungated {
    lassign $flop fx fy net
    set d [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$d < $best} { set best $d; set clock $net }
  }
  return $clock
}

# SET PLACEMENT
# A set is packed on legal sites of three rows around its site, four cells a
# row side by side, and held there (FIRM): left to the legalizer, a set in a
# crowded region moved 14 um and left a row point 103 um from any set (run 15).
# A set that would leave its rows or touch a halo or blockage is moved to
# the nearest site where it fits, or else left to the legalizer, and counted.
set row_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_by_y [$box yMin] $row
}
proc row_at {x y} {
  if {![dict exists $::row_by_y $y]} { return "NULL" }
  foreach row [dict get $::row_by_y $y] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax]} { return $row }
  }
  return "NULL"
}
proc fit_set {members x y} {
  set base [expr {$y - $::row_height_dbu / 2}]
  set places {}
  for {set first 0} {$first < [llength $members]} {incr first 4} {
    set group [lrange $members $first [expr {$first + 3}]]
    set row_y [expr {$base + ($first / 4 - 1) * $::row_height_dbu}]
    set width 0
    foreach inst $group { incr width [[$inst getMaster] getWidth] }
    set row [row_at $x $row_y]
    if {$row eq "NULL"} { break }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set left [expr {[$box xMin] + round(($x - $width / 2.0 - [$box xMin]) / double($site)) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} { break }
    set blocked 0
    foreach inst $group {
      set right [expr {$left + [[$inst getMaster] getWidth]}]
      foreach keepout $::keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$left < $x1 && $right > $x0 && $row_y < $y1 && $row_y + $::row_height_dbu > $y0} { set blocked 1 }
      }
      lappend places [list $inst $left $row_y [$row getOrient]]
      set left $right
    }
    if {$blocked} { return {} }
  }
  if {[llength $places] == [llength $members]} { return $places }
  return {}
}
proc place_set {members x y} {
  foreach shift $::set_shifts {
    lassign $shift dx dy
    set places [fit_set $members [expr {$x + $dx}] [expr {$y + $dy}]]
    if {[llength $places]} {
      foreach place $places {
        lassign $place inst px py orient
        $inst setOrient $orient
        $inst setLocation $px $py
        $inst setPlacementStatus FIRM
      }
      return 1
    }
  }
  set k 0
  foreach inst $members {
    $inst setLocation [expr {$x + ($k % 4) * $::pitch}] [expr {$y + ($k / 4 - 1) * $::row_height_dbu}]
    $inst setPlacementStatus PLACED
    incr k
  }
  return 0
}

# A set that does not fit at its site is tried at nearby sites, nearest
# first: up to 15 um along the rows and two rows up or down.
set set_shifts {}
foreach dx {0 -3 3 -6 6 -9 9 -12 12 -15 15} {
  foreach rows {0 -1 1 -2 2} {
    lappend set_shifts [list [expr {round($dx * $dbu)}] [expr {$rows * round($row_height * $dbu)}] [expr {hypot($dx, $rows * $row_height)}]]
  }
}
set set_shifts [lsort -real -index 2 $set_shifts]

# SETS
set scan_enable [[$block findBTerm scan_en] getNet]
set fixed_sets 0
set loose_sets 0
set pitch [expr {round(6.0 * $dbu)}]
set row_height_dbu [expr {round($row_height * $dbu)}]
file mkdir $build_dir/spares
set record [open $build_dir/spares/spares.txt w]
set index 0
foreach site $sites {
  lassign $site x y
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${prefix}_tielo]
  [$tie findITerm L_LO] connect $low
  set tie_high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${prefix}_tiehi]
  [$tie_high findITerm L_HI] connect $high
  set members [list $tie $tie_high]
  set k 0
  foreach cell [set_cells $x $y] {
    set inst [odb::dbInst_create $block [$db findMaster $cell] ${prefix}_$k]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
      switch [$mterm getName] {
        CLK     { $iterm connect [nearest_clock $x $y] }
        RESET_B { $iterm connect $high }
        SCE     { $iterm connect $scan_enable }
        SCD     {}
        default { $iterm connect $low }
      }
    }
    lappend members $inst
    incr k
  }
  if {[place_set $members $x $y]} { incr fixed_sets } else { incr loose_sets }
  foreach inst $members {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} { set_dont_touch [$inst getName] }
  }
  puts $record [format "%d %.2f %.2f" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr index
}
close $record
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}] }
}
puts "spares: $fixed_sets sets packed on legal sites and held, $loose_sets left to the legalizer"
puts [format "spares: %d sets, %.0f um2, %.2f%% of %.0f um2 of cells, reach %.1f um" \
  $index $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area [expr {$far / $dbu}]]
global_connect

# WRITE
write_db $build_dir/spares/spares.odb
write_def $build_dir/spares/spares.def
