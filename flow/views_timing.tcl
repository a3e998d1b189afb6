source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VENC_VIEW_DB)
set corner $::env(CORNERS)
set stem $::env(VENC_VIEWS)/$::env(DESIGN_NAME)_$corner

# CONSTRAINTS
# Functional mode, from the build's copy of the constraints without driver
# lines, with scan_en held at 0 (the flow's settings leave it free). The SPEF
# is read again after them, because a load set after the parasitics is not
# timed until they are read once more.
read_spef $stem.spef
unset -nocomplain ::env(VENC_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VENC_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $stem.spef

# TIMING VIEW
write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner $stem.lib
report_checks -path_delay min_max -group_path_count 1 > $::env(VENC_VIEWS)/work/checks_$corner.rpt
