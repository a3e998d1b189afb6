set check_name utilization
source [file join [file dirname [info script]] design.tcl]

read_design $::env(VENC_DESIGN) {} $::env(VENC_LEFS)
set block [ord::get_db_block]

# CELL AND MACRO AREA
# Fill cells take room that is free, so they do not count.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
  puts "FAIL utilization: $::env(VENC_DESIGN) has no core area"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [expr {100.0 * $::env(VENC_UTILIZATION)}]
set summary [format "%.2f%% at %s (%d cells of %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
  $::env(VENC_STAGE) $cells [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}]]

# VERDICT
# The target is the starting value, so the floorplan is held to it and later
# stages only report how far placement, the clock tree and repair moved it.
if {$::env(VENC_STAGE) ne "floorplan"} {
  puts [format "  utilization: %s, %+.2f points from the %.0f%% start" $summary [expr {$utilization - $target}] $target]
} elseif {abs($utilization - $target) <= $::env(VENC_UTILIZATION_TOLERANCE)} {
  puts [format "PASS utilization: %s, target %.0f%%" $summary $target]
} else {
  puts [format "FAIL utilization: %s, target %.0f%% within %.1f points" $summary $target $::env(VENC_UTILIZATION_TOLERANCE)]
  exit 1
}
