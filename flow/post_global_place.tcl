# AFTER GLOBAL PLACEMENT
# Scan chains are stitched by location, and the leaf clock gates are grouped
# by location.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] gate_cluster.tcl]
