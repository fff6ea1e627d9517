# Both revisions fill their own metal with this procedure after their last routing.
proc keep_out {swire layer x0 y0 x1 y1} {
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
}

proc insert_metal_fill {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]

  # KEEP-OUTS
  # The fill command ignores obstructions, so each keep-out is drawn as a wire
  # of a temporary special net, which the fill keeps its spacing from and
  # which is deleted afterwards.
  set keepout_net [odb::dbNet_create $block fill_keepout]
  $keepout_net setSpecial
  set keepouts [odb::dbSWire_create $keepout_net ROUTED]
  set sram_halo [expr {round($::sram_fill_halo * $dbu)}]
  set sram_halo_top [expr {round($::sram_fill_halo_top * $dbu)}]
  set sram_count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    incr sram_count
    set box [$inst getBBox]
    foreach name $::fill_layers {
      set halo [expr {[string match TopMetal* $name] ? $sram_halo_top : $sram_halo}]
      keep_out $keepouts [$tech findLayer $name] \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
  }
  set pin_halo [expr {round($::pin_fill_halo * $dbu)}]
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { continue }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        foreach name $::pin_fill_layers {
          keep_out $keepouts [$tech findLayer $name] \
            [expr {[$box xMin] - $pin_halo}] [expr {[$box yMin] - $pin_halo}] \
            [expr {[$box xMax] + $pin_halo}] [expr {[$box yMax] + $pin_halo}]
        }
      }
    }
    incr pin_count
  }

  # Nets into the SRAMs meet a slew limit of 0.595 ns at the slow corner, and
  # fill beside a long one added a third to its capacitance (a hold delay cell
  # into S0's A_DIN[2] went from 0.53 to 0.64 ns). Their wires keep the fill
  # away on their own layer and the layers above and below.
  set quiet_nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} { continue }
      if {[$net getWire] eq "NULL"} { continue }
      set slew [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
      set tight [expr {$slew > $::quiet_fill_slew}]
      if {![dict exists $quiet_nets $net] || $tight} { dict set quiet_nets $net $tight }
    }
  }
  set side [expr {round($::quiet_fill_side * $dbu)}]
  set cover [expr {round($::quiet_fill_cover * $dbu)}]
  set quiet_length [expr {round($::quiet_fill_length * $dbu)}]
  set shape [odb::dbShape]
  set quiet_segments 0
  set tight_count 0
  dict for {net tight} $quiet_nets {
    incr tight_count $tight
    set wire_shapes [odb::dbWireShapeItr]
    $wire_shapes begin [$net getWire]
    while {[$wire_shapes next $shape]} {
      if {[$shape isVia]} { continue }
      if {max([$shape getDX], [$shape getDY]) < $quiet_length} { continue }
      set layer [$shape getTechLayer]
      set below [$layer getLowerLayer]
      set above [$layer getUpperLayer]
      set targets [list $layer $side]
      if {$tight} {
        lappend targets [expr {$below eq "NULL" ? "NULL" : [$below getLowerLayer]}] $cover
        lappend targets [expr {$above eq "NULL" ? "NULL" : [$above getUpperLayer]}] $cover
      }
      foreach {target margin} $targets {
        if {$target eq "NULL" || [$target getName] ni $::fill_layers} { continue }
        keep_out $keepouts $target \
          [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
          [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]
      }
      incr quiet_segments
    }
  }
  puts "fill: keep-outs over $sram_count SRAMs, $pin_count signal pins and $quiet_segments segments of [dict size $quiet_nets] SRAM input nets, $tight_count of them covered"

  # FILL OVER THE DIE
  set die [$block getDieArea]
  density_fill -rules $::fill_rules -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

  odb::dbNet_destroy $keepout_net

  # COUNT
  array set shapes {}
  foreach fill [$block getFills] {
    incr shapes([[$fill getTechLayer] getName])
  }
  foreach name $::fill_layers {
    puts "fill: $name [expr {[info exists shapes($name)] ? $shapes($name) : 0}] shapes"
  }
}
