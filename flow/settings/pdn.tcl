# RAILS AND STRIPES
set rail_width 0.44
set top1_width 3.0
set top1_pitch 75.6
set top1_offset 13.6
# TopMetal2 stays under 5 um wide, below the width at which the wide-line
# spacing applies.
set top2_width 4.0
set top2_pitch 75.6
set top2_offset 13.6

# SRAM STRAPS
set sram_strap_width 2.0
set sram_strap_pitch 15.0
set sram_strap_offset 5.0
