source [file dirname [info script]]/settings/common.tcl
source [file dirname [info script]]/settings/pdn.tcl
set_thread_count $thread_count

# READ
foreach lib $slow_libs { read_liberty $lib }
read_db $build_dir/scan_swap/scan_swap.odb

# GLOBAL CONNECTIONS
# VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch -offset $top1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch -offset $top2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMS IN THE ROWS
# Their supply pins run upright on Metal4, so Metal5 straps cross them and
# take them up to TopMetal1. The pitch puts three straps of each net over the
# 39 um periphery strip.
set sram_cells [join $sram_masters |]
define_pdn_grid -name sram_rows -macro -cells $sram_cells -orient {R0 MX} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram_rows -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

# TURNED SRAMS
# S6 and S7 have their Metal4 pins running east-west, across the TopMetal1
# stripes, so via stacks join them directly.
define_pdn_grid -name sram_ends -macro -cells $sram_cells -orient {R90 R270 MXR90 MYR90} -grid_over_boundary
add_pdn_connect -grid sram_ends -layers {Metal4 TopMetal1}

pdngen

# CHECK
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# WRITE
set out_dir $build_dir/pdn
file mkdir $out_dir
write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
