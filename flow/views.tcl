# One corner per session, so that each timing view holds only its own
# corner's delays.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(CORNERS)
set views $::env(VENC_VIEWS)

# PARASITICS
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef

# TIMING VIEW
write_timing_model $views/$::env(DESIGN_NAME)_$corner.lib

# ABSTRACT
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
