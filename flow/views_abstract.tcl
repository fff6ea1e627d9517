source [file dirname [info script]]/views_settings.tcl
source [file dirname [info script]]/settings/route.tcl
set_thread_count $thread_count

# READ
read_db [expr {[info exists ::env(RMDEC_FINAL_DB)] ? $::env(RMDEC_FINAL_DB) : "$build_dir/final/final.odb"}]

# LEF ABSTRACT
# Every layer that the block uses is blocked over its whole outline, so the chip routes nothing
# across the block and reaches it only at its pins.
file mkdir $views_dir/lef
write_abstract_lef -bloat_occupied_layers $views_dir/lef/$top.lef

# NETLISTS
# The fill has no logic view, so both netlists leave it out, as the final stage's does.
file mkdir $views_dir/verilog
write_verilog -remove_cells $fill_cells $views_dir/verilog/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $views_dir/verilog/${top}_pg.v
