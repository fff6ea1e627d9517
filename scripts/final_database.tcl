source [file dirname [info script]]/../flow/settings/common.tcl

# READ
# OpenROAD cannot read the router's database, so the final layout is read as DEF on the kit's LEF.
if {![info exists ::env(RMDEC_FINAL_DEF)] || ![info exists ::env(RMDEC_DATABASE)]} {
  error "final_database: RMDEC_FINAL_DEF and RMDEC_DATABASE must be set"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(RMDEC_FINAL_DEF)

# WRITE
file mkdir [file dirname $::env(RMDEC_DATABASE)]
write_db $::env(RMDEC_DATABASE)
