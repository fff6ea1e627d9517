source [file dirname [info script]]/settings/common.tcl

# VIEW CORNERS
# The SRAMs' fast view is characterized at -55 C, beside the cells' -40 C. The cells' models are
# the flow platform's copies (revision 0.1.3), which the sign-off times with. The kit's own
# revision 0.1.4 is slower on many cells and takes up to 0.34 ns of setup slack off logic paths of
# this layout (run 13): RMDEC_CELL_LIBRARY=kit selects it for a second set of reports.
set cell_library [expr {[info exists ::env(RMDEC_CELL_LIBRARY)] ? $::env(RMDEC_CELL_LIBRARY) : "signoff"}]
switch -- $cell_library {
  signoff { set cell_lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib }
  kit { set cell_lib_dir $kit_root/sg13g2_stdcell/lib }
  default { error "views: RMDEC_CELL_LIBRARY must be signoff or kit, not $cell_library" }
}
set view_corners {}
foreach {corner cells memories} {
  slow_1p08V_125C slow_1p08V_125C slow_1p08V_125C
  typ_1p20V_25C   typ_1p20V_25C   typ_1p20V_25C
  fast_1p32V_m40C fast_1p32V_m40C fast_1p32V_m55C
} {
  set libs [list $cell_lib_dir/sg13g2_stdcell_$cells.lib]
  foreach master $sram_masters { lappend libs $kit_root/sg13g2_sram/lib/${master}_$memories.lib }
  dict set view_corners $corner $libs
}

proc corner_libs {corner} {
  if {![dict exists $::view_corners $corner]} {
    error "views: unknown corner '$corner', expected one of [dict keys $::view_corners]"
  }
  foreach lib [dict get $::view_corners $corner] {
    if {![file exists $lib]} { error "views: no Liberty $lib" }
  }
  return [dict get $::view_corners $corner]
}

# FOLDERS
# The views of a revision go beside its stages. The parasitics are those of the extraction
# script, in the views folder of the same revision, unless RMDEC_SPEF_DIR names another folder.
set views_dir [expr {[info exists ::env(RMDEC_VIEWS)] ? $::env(RMDEC_VIEWS) : "$build_dir/views"}]
set spef_dir [expr {[info exists ::env(RMDEC_SPEF_DIR)] ? $::env(RMDEC_SPEF_DIR) : "$build_dir/views/spef"}]

proc corner_spef {corner} {
  set spef $::spef_dir/$corner.spef
  if {![file exists $spef]} {
    error "views: no parasitics for $corner at $spef"
  }
  return $spef
}

# GRADE
# The 150 MHz grade's files carry a suffix; the 125 MHz grade's keep the plain names.
set grade_tag [expr {[info exists ::env(RMDEC_GRADE_TAG)] ? $::env(RMDEC_GRADE_TAG) : ""}]

proc required_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
  return $::env($name)
}

# MODES
proc mode_sdc {mode} {
  switch -- $mode {
    func { return [required_env RMDEC_SDC] }
    shift { return [required_env RMDEC_SHIFT_SDC] }
  }
  error "views: unknown mode '$mode', expected func or shift"
}

# PORT SLACK
# One line a port: worst setup and hold slack of the paths that start or end at it, in ns, and
# whether the worst setup path is held by a clock or by a set_max_delay bound. Clock and supply
# ports are left out. An unconstrained side reads "-".
proc write_port_slack {channel} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_ports || $direction ni {input output}} continue
    set figures {}
    foreach side {slack_max slack_min} {
      set slack [get_property $port $side]
      if {abs($slack) > 1e6} { lappend figures - } else { lappend figures [format %.4f $slack] }
    }
    set held -
    if {[lindex $figures 0] ne "-"} {
      set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay max -group_path_count 1 -sort_by_slack]
      set held [expr {[[lindex $ends 0] is_path_delay] ? "max_delay" : "clock"}]
    }
    puts $channel [format "port %-14s %-6s setup %9s hold %9s by %s" $name $direction {*}$figures $held]
  }
}
