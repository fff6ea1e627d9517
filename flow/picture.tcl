source [file dirname [info script]]/settings/common.tcl

# READ
set stage [expr {[info exists ::env(RMDEC_STAGE)] ? $::env(RMDEC_STAGE) : "place"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $build_dir/$stage/$stage.def

# DRAW
# Cells and SRAMs only: the grid and the nets would hide the placement.
set hidden {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Clock Layers/Metal1 Layers/Metal2 Layers/Metal3 Layers/Metal4
    Layers/Metal5 Layers/TopMetal1 Layers/TopMetal2 Layers/Via1 Layers/Via2 Layers/Via3 Layers/Via4 Layers/TopVia1 Layers/TopVia2
    Misc/Instances/Names} {
  lappend hidden -display_option [list $control false]
}
save_image -width 900 {*}$hidden [file normalize $build_dir/$stage/$stage.png]
