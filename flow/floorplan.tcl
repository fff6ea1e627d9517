source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/floorplan.tcl
set_thread_count $thread_count

# READ
set netlist [expr {[info exists ::env(RMDEC_NETLIST)] ? $::env(RMDEC_NETLIST) : "$build_dir/synth/$top.v"}]
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "$build_dir/synth/$top.sdc"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $top
read_sdc $sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# MEASURED AREA
# Flops are counted at their scan twin's size, and the spares are added, so
# the outline holds the netlist as it stands before the clock tree.
set cell_area 0.0
set sram_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  if {[info exists scan_twin([$master getName])]} {
    set twin [$db findMaster $scan_twin([$master getName])]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}
set spare_area [expr {$spare_share * $cell_area}]
set core_area [expr {($cell_area + $spare_area + $sram_area) / $core_utilization}]
set derived_width [expr {$site_width * round(sqrt($core_area * $core_aspect) / $site_width)}]
set derived_height [expr {$row_height * round($core_area / $derived_width / $row_height)}]
set core_width [expr {$site_width * $frozen_core_sites}]
set core_height [expr {$row_height * $frozen_core_rows}]
puts [format "floorplan: cells %.0f um2 (%d flops as scan), spares %.0f, SRAM %.0f, derived core %.1f x %.1f um" \
  $cell_area $flop_count $spare_area $sram_area $derived_width $derived_height]
puts [format "floorplan: frozen core %.1f x %.1f um, starting utilization %.1f%%" \
  $core_width $core_height [expr {100.0 * ($cell_area + $spare_area + $sram_area) / ($core_width * $core_height)}]]

# OUTLINE AND ROWS
set core_llx $die_margin_x
set core_lly $die_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_urx + $die_margin_x}] [expr {$core_ury + $die_margin_y}]] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# TRACKS
# Metal1 to Metal5 share the cells' grid of 0.48 um by 0.42 um; the kit's own
# pitches leave pins off track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# SRAM ROLES
proc order_by_index {names} {
  # Sort names on the first number in which they differ.
  set numbers [dict create]
  foreach name $names { dict set numbers $name [regexp -all -inline {\d+} $name] }
  set first [lindex $names 0]
  set position -1
  for {set i 0} {$i < [llength [dict get $numbers $first]]} {incr i} {
    foreach name $names {
      if {[lindex [dict get $numbers $name] $i] ne [lindex [dict get $numbers $first] $i]} {
        set position $i
        break
      }
    }
    if {$position >= 0} { break }
  }
  if {$position < 0} { return $names }
  set keyed {}
  foreach name $names { lappend keyed [list [lindex [dict get $numbers $name] $position] $name] }
  set ordered {}
  foreach pair [lsort -integer -index 0 $keyed] { lappend ordered [lindex $pair 1] }
  return $ordered
}

set banks {}
set frame_buffers {}
set reencoder_rams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[regexp $bank_pattern $master]} {
    lappend banks $name
  } elseif {[regexp $buffer_pattern $master] && [regexp $frame_buffer_names $name]} {
    lappend frame_buffers $name
  } elseif {[regexp $buffer_pattern $master] && [regexp $reencoder_names $name]} {
    lappend reencoder_rams $name
  }
}
if {[llength $banks] != 8 || [llength $frame_buffers] != 2 || [llength $reencoder_rams] != 2} {
  error "floorplan: expected 8 banks, 2 frame buffers and 2 re-encoder SRAMs, found\
    [llength $banks], [llength $frame_buffers] and [llength $reencoder_rams]"
}
set banks [order_by_index $banks]
set frame_buffers [order_by_index $frame_buffers]
set reencoder_rams [order_by_index $reencoder_rams]

# MACRO PLACEMENT
proc master_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
proc put_macro {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

lassign [master_size [lindex $banks 0]] bank_width bank_height
lassign [master_size [lindex $frame_buffers 0]] buffer_width buffer_height
set row_gap [expr {($core_width - 3 * $bank_width) / 2.0}]
if {$row_gap < $channel_min} {
  error "floorplan: the core is [format %.1f $core_width] um wide, so the SRAM rows leave [format %.1f $row_gap] um channels"
}

# North row pins down, south row pins up, each flush with the core's edges.
set north_y [expr {$core_ury - $bank_height}]
set south_y $core_lly
for {set i 0} {$i < 3} {incr i} {
  set x [expr {$core_llx + $i * ($bank_width + $row_gap)}]
  if {$i == 2} { set x [expr {$core_urx - $bank_width}] }
  put_macro [lindex $banks $i] $x $north_y R0
  put_macro [lindex $banks [expr {$i + 3}]] $x $south_y MX
}

# End columns: S6 turned R90 so its pins face east, S7 turned R270 so they
# face west; the frame buffers and re-encoder SRAMs pair up with their pin
# edges facing each other, and the streaming ports come in between them.
set west_bank_y [expr {$core_lly + $bank_height + $column_channel}]
put_macro [lindex $banks 6] $core_llx $west_bank_y R90
set fb0_y [expr {$west_bank_y + $bank_width + $column_channel}]
set fb1_y [expr {$north_y - $column_channel - $buffer_height}]
put_macro [lindex $frame_buffers 0] $core_llx $fb0_y MX
put_macro [lindex $frame_buffers 1] $core_llx $fb1_y R0

set east_bank_y [expr {$north_y - $column_channel - $bank_width}]
put_macro [lindex $banks 7] [expr {$core_urx - $bank_height}] $east_bank_y R270
set re0_y [expr {$core_lly + $bank_height + $column_channel}]
set re1_y [expr {$east_bank_y - $column_channel - $buffer_height}]
put_macro [lindex $reencoder_rams 0] [expr {$core_urx - $buffer_width}] $re0_y MX
put_macro [lindex $reencoder_rams 1] [expr {$core_urx - $buffer_width}] $re1_y R0

set port_band [expr {$fb1_y - $fb0_y - $buffer_height - 2 * $macro_halo}]
if {$port_band < 60.0} {
  error "floorplan: only [format %.1f $port_band] um remain between the frame buffers for the LLR port"
}

# HALOS AND CHANNELS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [expr {round($macro_halo * $dbu)}]
    $inst setHalo $halo $halo $halo $halo 0
  }
}

# Rows stop at the halos, so no rail runs over an SRAM.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The gaps between neighbours in the rows, and the end-column gaps between
# two edges without pins, are routing channels: a hard placement blockage
# fills each one. Where a column gap faces an SRAM's pin edge it keeps rows
# between the two halos for that SRAM's read data flops.
proc channel {a b} {
  set block [ord::get_db_block]
  set box_a [[$block findInst $a] getBBox]
  set box_b [[$block findInst $b] getBBox]
  if {[$box_a xMax] <= [$box_b xMin]} {
    set box [list [$box_a xMax] [expr {max([$box_a yMin], [$box_b yMin])}] [$box_b xMin] [expr {min([$box_a yMax], [$box_b yMax])}]]
  } else {
    set box [list [expr {max([$box_a xMin], [$box_b xMin])}] [$box_a yMax] [expr {min([$box_a xMax], [$box_b xMax])}] [$box_b yMin]]
  }
  odb::dbBlockage_create $block {*}$box
}
lassign $banks s0 s1 s2 s3 s4 s5 s6 s7
lassign $frame_buffers fb0 fb1
lassign $reencoder_rams re0 re1
set channel_count 0
foreach pair [list [list $s0 $s1] [list $s1 $s2] [list $s3 $s4] [list $s4 $s5] \
    [list $s6 $fb0] [list $re1 $s7]] {
  channel {*}$pair
  incr channel_count
}
puts "floorplan: $channel_count channel blockages"

# PINS
proc bus {names} {
  set pins {}
  foreach name $names {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^${name}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} { lappend pins [$bterm getName] }
    }
  }
  return $pins
}
proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

set llr_low [expr {$fb0_y + $buffer_height + $macro_halo}]
set llr_high [expr {$fb1_y - $macro_halo}]
set_io_pin_constraint -pin_names [bus {llr_valid llr_data llr_ready}] -region [span left $llr_low $llr_high]

set message_low [expr {$re0_y + $buffer_height + $macro_halo}]
set message_high [expr {$re1_y - $macro_halo}]
set_io_pin_constraint -pin_names [bus {msg_valid msg_data msg_last msg_ready}] -region [span right $message_low $message_high]

# AHB pins come down the channel between S0 and S1, over the register block.
set ahb_low [expr {$core_llx + $bank_width}]
set ahb_high [expr {$ahb_low + $row_gap}]
set_io_pin_constraint -pin_names [bus {hclk hresetn hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hresp hrdata irq}] \
  -region [span top $ahb_low $ahb_high]

set test_low [expr {$core_llx + $bank_width}]
set test_high [expr {$test_low + $row_gap}]
set_io_pin_constraint -pin_names [bus {clk rst_n test_mode scan_en scan_in}] -region [span bottom $test_low $test_high]
set scan_out_low [expr {$core_urx - $bank_width - $row_gap}]
set scan_out_high [expr {$core_urx - $bank_width}]
set_io_pin_constraint -pin_names [bus {scan_out}] -region [span bottom $scan_out_low $scan_out_high]

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 1.0

# RECORD
set out_dir $build_dir/floorplan
file mkdir $out_dir
foreach name [concat $banks $frame_buffers $reencoder_rams] {
  set inst [$block findInst $name]
  puts "floorplan: [format %-48s $name] [[$inst getMaster] getName] [$inst getOrient] [format {%.2f %.2f} {*}[$inst getLocation]]"
}
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
