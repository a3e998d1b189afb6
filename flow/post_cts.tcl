# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source [file join [file dirname [info script]] clock_pin_buffer.tcl]
read_sdc $::env(VENC_SDC)
# In test mode rst_n and apb_presetn reach the flop resets through the
# synchronizers' bypass, which the shift mode bounds to one core period. The
# functional constraints hold test_mode at 0 and cut that path, so from the
# tree on the flow leaves test_mode free and repair sizes the reset trees for
# both ways. The constraints written from here on keep it free.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
source [file join [file dirname [info script]] trunk_sizing.tcl]
source [file join [file dirname [info script]] scan_enable_branch.tcl]
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
