source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/floorplan.tcl
source [file dirname [info script]]/settings/place.tcl
set_thread_count $thread_count

# READ
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "$build_dir/synth/$top.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/scan_stitch/scan_stitch.odb
read_sdc $sdc
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Repairs buffer only for the Liberty and SDC limits, not against crosstalk.
run_hook place_repair

# OCV
set_timing_derate -late [expr {1.0 + $ocv_derate}]
set_timing_derate -early [expr {1.0 - $ocv_derate}]

# READ DATA CAPTURE
# The 512x64 read data arrives 6.9 ns after the clock at the slow corner, so
# each A_DOUT bit's flop is put just outside the halo, in line with its pin.
# Pins stand 12 um apart and a flop is 16.8 um wide, so along a row edge the
# flops alternate between the first two rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($macro_halo * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set capture_flops {}
set unbuffered 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} { continue }
    # Timing-driven placement may have put buffers or inverter pairs between
    # the pin and its flop; a lone chain is taken out again.
    set net [$pin getNet]
    set chain {}
    set inversions 0
    set flop {}
    while {1} {
      set loads {}
      foreach load [$net getITerms] { if {[$load isInputSignal]} { lappend loads $load } }
      if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { break }
      set load [lindex $loads 0]
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {[[$load getMTerm] getName] eq "D" && [string match sg13g2_sdf* $master]} {
        set flop $cell
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} { break }
      if {$kind eq "inv"} { incr inversions }
      set net [[$cell findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
      lappend chain $cell $net
    }
    if {$flop eq "" || $inversions % 2} { continue }
    if {[llength $chain] > 0} {
      set data [$flop findITerm D]
      $data disconnect
      $data connect [$pin getNet]
      foreach {cell output} $chain {
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      incr unbuffered
    }
    set pin_box [$pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width [[$flop getMaster] getWidth]
    regexp {\[([0-9]+)\]} [[$pin getMTerm] getName] -> bit
    set stack [expr {$bit % 2}]
    if {$y - [$box yMin] < $dbu} {
      set location [list [expr {$x - $width / 2}] [expr {[$box yMin] - $halo - ($stack + 1) * $row}]]
    } elseif {[$box yMax] - $y < $dbu} {
      set location [list [expr {$x - $width / 2}] [expr {[$box yMax] + $halo + $stack * $row}]]
    } elseif {$x - [$box xMin] < $dbu} {
      set location [list [expr {[$box xMin] - $halo - $width}] [expr {$y - $row / 2}]]
    } else {
      set location [list [expr {[$box xMax] + $halo}] [expr {$y - $row / 2}]]
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
    lappend capture_flops $flop
  }
}
puts "place: [llength $capture_flops] read data flops put at their SRAM pins, $unbuffered of them unbuffered"

# TIE CELLS
# The ties shared at global placement are held and left whole. The moved
# capture flops and the SRAMs' BIST inputs keep a tie of their own beside
# them, so that no tie net reaches across a macro edge.
repair_tie_fanout -separation 1 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1 sg13g2_tielo/L_LO

# PORT BUFFERS
buffer_ports -inputs -outputs

# LEGALIZE AND REPAIR
# scan_en reaches every flop and is under case analysis in the modes, so it
# is buffered with the case ports. The capture flops are held while the
# placement is improved, which would otherwise pull them towards their loads.
detailed_placement
estimate_parasitics -placement
set_max_transition $max_slew [current_design]
repair_design -case_ports
detailed_placement
foreach flop $capture_flops { $flop setPlacementStatus FIRM }
improve_placement
foreach flop $capture_flops { $flop setPlacementStatus PLACED }

# TEST NETS
# Both modes hold scan_en and test_mode by case analysis, so the repair above
# sees no slew on their trees. The sign-off judges them all the same, and a
# leaf of scan_en can span the moved capture flops, so they are repaired once
# with the case analysis lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
check_placement

# Timing repair after the tree took the buffer off rst_n, whose paths have
# slack to spare, so the nets between the ports and their buffers are held.
set held_ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk} || [llength [$net getITerms]] == 0} { continue }
  $net setDoNotTouch 1
  incr held_ports
}
puts "place: $held_ports port nets held"

# REPORT
set out_dir $build_dir/place
file mkdir $out_dir
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} > $out_dir/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out_dir/hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WRITE
write_db $out_dir/place.odb
write_def $out_dir/place.def
write_verilog $out_dir/place.v
