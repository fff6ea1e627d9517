source [file dirname [info script]]/settings/common.tcl

# READ
set stage [expr {[info exists ::env(RMDEC_STAGE)] ? $::env(RMDEC_STAGE) : "place"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $build_dir/$stage/$stage.def

# DRAW
# Cells and SRAMs only, since the grid and the nets would hide the placement.
# The routed stage also shows its signal wires on Metal4 and Metal5.
set controls {Nets/Power Nets/Ground Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/TopMetal1 Layers/TopMetal2
  Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Layers/TopVia2 Misc/Instances/Names}
if {$stage ne "final"} { lappend controls Nets/Signal Layers/Metal4 Layers/Metal5 }
set hidden {}
foreach control $controls {
  lappend hidden -display_option [list $control false]
}
save_image -width 900 {*}$hidden [file normalize $build_dir/$stage/$stage.png]
