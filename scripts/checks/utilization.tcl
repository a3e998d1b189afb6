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
set summary [format "%.2f%% at %s (%d cells of %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
  $::env(VENC_STAGE) $cells [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
  [expr {$core_area / $dbu / $dbu}]]

# VERDICT
# The outline is frozen, so the die and core are held to it at every stage and
# the utilization is reported.
set mismatches {}
foreach {name rect frozen} [list die [$block getDieArea] $::env(VENC_DIE_AREA) core $core $::env(VENC_CORE_AREA)] {
  set actual [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  foreach a $actual value $frozen {
    if {abs($a - round($value * $dbu)) > 1} {
      lappend mismatches [format "%s %s, frozen %s" $name [lmap v $actual {format %.2f [expr {double($v) / $dbu}]}] $frozen]
      break
    }
  }
}
if {[llength $mismatches]} {
  puts "FAIL utilization: [join $mismatches {; }] ($summary)"
  exit 1
}
puts "PASS utilization: $summary, inside the frozen outline"
