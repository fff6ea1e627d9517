# METAL FILL
# Squares and bars of 1 to 5 um at the kit's fill spacing of 0.42 um, the
# smallest sizes being needed to bring Metal2 over its 35% between the
# crowded pin stubs.
set fill_rules [file dirname [info script]]/fill.json
set fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# KEEP-OUTS
# The SRAMs' layouts hold no transistor marker, so the fill keeps only its
# spacing from their outlines.
set sram_fill_halo 0.0
set sram_fill_halo_top 0.0
# The chip's router needs room to reach each signal pin from inside the die.
set pin_fill_halo 5.0
set pin_fill_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Long wires of the SRAM input nets: fill keeps this far beside them on their
# own layer. Nets whose slew at the slow corner is already over 60% of the
# SRAMs' 0.595 ns before fill also keep it off their footprint, grown by the
# cover, on the layers above and below. Short pin stubs are left out, since
# they add little capacitance and Metal2 needs the room.
set quiet_fill_slew 0.357
set quiet_fill_length 20.0
set quiet_fill_side 1.0
set quiet_fill_cover 0.6
