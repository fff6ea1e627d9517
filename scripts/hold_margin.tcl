# Hold margin experiment: what the flow's hold margin costs in buffers.
#
# Reads the clock tree stage's database, takes out the hold buffers that the
# stage inserted (instances named hold*), and repairs hold again with the margin
# given in RMDEC_HOLD_MARGIN, at the same placement estimate and with the same
# constraints as the stage. Prints the number of hold buffers and the hold slack
# before and after. One margin a session, so that every figure starts from the
# same database; nothing is written back.
source [file dirname [info script]]/../flow/settings/common.tcl
source [file dirname [info script]]/../flow/settings/cts.tcl
set_thread_count $thread_count

if {![info exists ::env(RMDEC_HOLD_MARGIN)]} { error "hold_margin: RMDEC_HOLD_MARGIN is not set" }
set margin $::env(RMDEC_HOLD_MARGIN)
set sdc [expr {[info exists ::env(RMDEC_SDC)] ? $::env(RMDEC_SDC) : "constraints/rmdec_func.sdc"}]
define_corners slow fast
foreach lib $slow_libs { read_liberty -corner slow $lib }
foreach lib $fast_libs { read_liberty -corner fast $lib }
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells

# TAKE OUT THE STAGE'S HOLD BUFFERS
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} { lappend names [$inst getName] }
}
if {[llength $names] == 0} { error "hold_margin: no hold buffer in $build_dir/cts/cts.odb" }
set before [llength [$block getInsts]]
remove_buffers {*}$names
set removed [expr {$before - [llength [$block getInsts]]}]
if {$removed != [llength $names]} { error "hold_margin: [llength $names] hold buffers named, $removed removed" }
puts "hold_margin: removed $removed hold buffers of the clock tree stage"

# REPAIR WITH THE GIVEN MARGIN
estimate_parasitics -placement
set slack_before [expr {[sta::worst_slack_cmd min] * 1e9}]
set count_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $margin
set added [expr {[llength [$block getInsts]] - $count_before}]
estimate_parasitics -placement
set slack_after [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "hold_margin: margin %.3f ns: hold slack %.3f ns before, %.3f ns after, %d hold buffers" \
  $margin $slack_before $slack_after $added]
