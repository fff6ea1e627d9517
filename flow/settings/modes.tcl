# MODES
# Repairs after the tree time the shift mode beside the functional one. With test_mode at 1
# the core reset reaches every flop through its tree, a path that only the shift mode times,
# and a layout repaired on the functional mode alone missed it by 0.35 ns (run 18). The first
# mode named replaces the default mode and drops its constraints, so set_mode func comes before
# any SDC.
proc add_shift_mode {} {
  set shift_sdc [expr {[info exists ::env(RMDEC_SHIFT_SDC)] ? $::env(RMDEC_SHIFT_SDC) : "constraints/rmdec_shift.sdc"}]
  set_mode shift
  define_scene shift_slow -mode shift -liberty $::slow_libs
  define_scene shift_fast -mode shift -liberty $::fast_libs
  uplevel #0 [list source $shift_sdc]
  set_propagated_clock [all_clocks]
  set_mode func
}
