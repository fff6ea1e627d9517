source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/route.tcl

# READ
# The open extractor reads the layout as DEF on the kit's LEF, whose cut layers carry the via
# resistances.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def [expr {[info exists ::env(RMDEC_FINAL_DEF)] ? $::env(RMDEC_FINAL_DEF) : "$build_dir/final/final.def"}]

# EXTRACTION
# The router's own extractor gave a median 6% more capacitance per signal net than this one on the
# same rules and left most of the via resistance out, which cost logic paths 50 to 80 ps of setup
# slack against the sign-off's timing (run 13). The kit's pattern rules hold a single model, the
# typical wires.
extract_parasitics -ext_model_file $rcx_rules
set out_dir [expr {[info exists ::env(RMDEC_SPEF_DIR)] ? $::env(RMDEC_SPEF_DIR) : "$build_dir/views/spef"}]
file mkdir $out_dir
set typical $out_dir/typ_1p20V_25C.spef
write_spef $typical

# SLOW AND FAST WIRES
# With no corner models in the pattern rules, the slow and fast files are the typical file with
# scaled units. The factors are the sign-off's, capacitance only, so that the views and reports
# time the block as the sign-off does. Our earlier factors (1.11 and 0.89 on capacitance, 1.17
# and 0.83 on resistance, from the kit's maximum and minimum rule sets) left our timer up to
# 30 ps optimistic on the message slot's setup paths (run 16).
foreach {corner cap_scale res_scale} {
  slow_1p08V_125C 1.12 1.00
  fast_1p32V_m40C 0.88 1.00
} {
  set source [open $typical r]
  set target [open $out_dir/$corner.spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.]+) (\S+)$} $line -> value unit]} {
      set line "*C_UNIT [format %.4g [expr {$value * $cap_scale}]] $unit"
      incr scaled
    } elseif {[regexp {^\*R_UNIT ([0-9.]+) (\S+)$} $line -> value unit]} {
      set line "*R_UNIT [format %.4g [expr {$value * $res_scale}]] $unit"
      incr scaled
    }
    puts $target $line
    if {$line eq "*NAME_MAP"} { break }
  }
  fcopy $source $target
  close $source
  close $target
  if {$scaled != 2} {
    file delete $out_dir/$corner.spef
    error "extract: $typical has no *C_UNIT and *R_UNIT lines before its name map"
  }
}
