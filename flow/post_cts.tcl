# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_pin_buffer.tcl]
read_sdc $::env(VENC_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] trunk_sizing.tcl]

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
