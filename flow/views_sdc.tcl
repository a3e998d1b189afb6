source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VENC_VIEW_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VENC_VIEWS)/$::env(DESIGN_NAME)_$corner.spef
}
set view $::env(VENC_VIEW_MODE)

# The mode's constraints as the timer holds them after the clock tree, with
# each port budget tied to the register nearest the mean clock arrival at both
# corners, so that the written file reads in any timer on its own.
unset -nocomplain ::env(VENC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VENC_VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VENC_VIEWS)/$::env(DESIGN_NAME)_$view.sdc
