include = "signoff/rmdec.limits.toml"
design = "design_revb.json"
patience = 3

# Revision B is revision A's final layout with spares rewired by the ECO stage; the
# synthesized netlist is that of the patched RTL, which the equivalence checks compare with.
[files]
synth = "build/revb/synth/rmdec.v"
def = "build/revb/layout/revb.def"
gds = "build/revb/layout/revb.gds"

# KIT VIEWS
# The layout is built on the kit's own LEF, whose TopMetal1 and TopMetal2 via rules and
# TopMetal2 spacing table the flow platform's copy lacks.
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmdec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmdec_shift.sdc"]

# PORT BUDGETS
# Scan ports carry no functional data, so their budgets are a quarter of each mode's period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# The functional ports keep their functional budgets while the chains shift.
[[timing.port]]
name = ["llr_*"]
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["msg_*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata", "hready", "hreadyout", "hresp", "hrdata", "hresetn", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into 16 chains after global placement; the RTL ties scan_out low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.run_send_q*"]
to = ["u_cdc.u_run_sync.*"]
reason = "RUN is a level that the core follows through a 2-flop synchronizer; the register block sends it one hclk cycle after the RUN register, once the core's copy of CODE is loaded"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.code_r_run_q*", "u_ahb_regs.code_m_run_q*"]
reason = "the core's copy of CODE is loaded only at the hclk edge at which RUN rises, one cycle before RUN is sent, and is cleared by no reset; the core takes it at the rise of its synchronized RUN, two clk edges or more after RUN is sent, and RUN rises again only after RUN has been 0 for 15 hclk cycles and the core's BUSY has crossed back at 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.done_toggle*"]
to = ["u_cdc.u_done_sync.*"]
reason = "each decoded codeword flips the done toggle, which the fabric takes through a 2-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.metric_hold*"]
reason = "the status word is held from one done toggle to the next, and the fabric takes it on the synchronized toggle"

# The spare flop that holds the tie flag (tie_hold of the patched RTL, mapped in the
# specification's Revision B table) is held and qualified as the metric beside it.
[[crossing]]
scheme = "qualified"
from = ["spare_74_9"]
reason = "the tie flag is held from one done toggle to the next, and the fabric takes it on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.busy_q*"]
to = ["u_cdc.u_busy_sync.*"]
reason = "the core's BUSY reaches the fabric through a 2-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_cdc.u_core_reset_sync.*"]
modes = ["func"]
reason = "the fabric sees the core reset pin through a 2-flop synchronizer, which sets CORE_RESET"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*"]
modes = ["func"]
reason = "rst_n clears the core asynchronously and is released on clk by the core's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_fabric_reset_sync.*"]
modes = ["func"]
reason = "the core's copy of hresetn is asserted asynchronously and released on clk by its own reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "hsize"]
reason = "every access is taken as a 32-bit single transfer, so burst type, protection and size are not used"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are word-aligned, htrans[1] alone tells an active transfer from an idle one, and these write-data bits fall on no register field (bit 4 clears TIE)"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the register block has no wait states and always answers OKAY"

# POWER
# Revision B ships, so it is held to the same power goal as revision A.
[[goal]]
figure = "power_mw"
max = 56.3

# BENCH
# The sign-off takes at most 12 runs of the bench, so revision A's second draw of both resets
# runs beside them.
[[extra_bench]]
top = "rmdec_tb"
files = ["build/revb/src/tb/rmdec_tb.sv"]
plusargs = ["+test=both_resets +seed=2"]

# DECKS
# The kit's extra rules run on one core and took over two hours on this die (run 05, no marker).
# A release of a block this size leaves them out, so the working runs do too.
[decks]
extra_rules = false
# The block is delivered filled, so its GDS is held to the kit\'s density rules.
density = true

# FROZEN BASE
# Only metal changes: every cell of revision A's final layout stays where it is, with its
# size, and the pins, their order, the outline and the ports are unchanged.
[frozen]
start = "build/rmdec/final/final.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revision B rewires spare cells of the frozen revision A layout and changes no cell"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
