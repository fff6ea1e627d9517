source [file dirname [info script]]/settings/common.tcl
set_thread_count $thread_count

# READ


foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/floorplan/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SWAP
# The scan twins have two more pins, so each flop is rebuilt under its own
# name rather than swapped in place.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![info exists scan_twin($old_master)]} { continue }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend connections [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $scan_twin($old_master)] $name]
  foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan_swap: $swapped flops swapped"

set left 0
foreach inst [$block getInsts] {
  if {[info exists scan_twin([[$inst getMaster] getName])]} { incr left }
}
if {$left > 0} { error "scan_swap: $left flops have no scan twin" }

# WRITE
set out_dir $build_dir/scan_swap
file mkdir $out_dir
write_db $out_dir/scan_swap.odb
write_def $out_dir/scan_swap.def
