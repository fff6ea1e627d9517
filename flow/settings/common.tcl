# KIT
set kit_root $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_root/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_root/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set sram_lefs {}
foreach master $sram_masters { lappend sram_lefs $kit_root/sg13g2_sram/lef/$master.lef }

# CORNERS
set slow_libs [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit_root/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $sram_masters {
  lappend slow_libs $kit_root/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $kit_root/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# PATHS
set top rmdec
set build_dir [expr {[info exists ::env(RMDEC_BUILD)] ? $::env(RMDEC_BUILD) : "build/rmdec"}]
set thread_count [expr {[info exists ::env(RMDEC_THREADS)] ? min($::env(RMDEC_THREADS), 8) : 8}]

# ROUTING
set signal_layers Metal1-Metal5
set pin_hor_layers {Metal3}
set pin_ver_layers {Metal2 Metal4}

# SCAN TWINS
array set scan_twin {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# TIMING
set rc_script $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1}
set ocv_derate 0.05
# Repairs hold every net to 0.8 ns of slew, well under Liberty's limits. At 150 MHz the last
# path to fail drove long wires from x1 cells at up to 1.5 ns of slew, and the sign-off read it
# 0.07 ns short where the router's own extraction read it met (run 18).
set max_slew 0.8

# TOOL HOOKS
# Settings that only one place-and-route tool understands live with the tool's files and are
# sourced here by name, so the stage scripts keep to the common command set.
proc run_hook {name} {
    if {![info exists ::env(RMDEC_HOOKS)]} {
        return
    }
    set hook [file join $::env(RMDEC_HOOKS) $name.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
