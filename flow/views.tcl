# One corner per session, so that each timing view holds only its own
# corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set corner $::env(CORNERS)
set views $::env(VENC_VIEWS)

# CONSTRAINTS
# The views are of functional mode with ideal input drivers, read from the
# constraints themselves, because the flow's written copy names the slow
# library in its driver lines.
unset -nocomplain ::env(VENC_SCAN_FREE)
set ::env(VENC_TIMING_MODEL) 1
set ::clock_tree_built 1
read_sdc $::env(VENC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef

# TIMING VIEW
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
