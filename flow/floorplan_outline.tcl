# OUTLINE
set ::env(DIE_AREA) $::env(VENC_DIE_AREA)
set ::env(CORE_AREA) $::env(VENC_CORE_AREA)

# CELL AND MACRO AREA
# Flops count at the area of the scan flop that replaces them after the
# floorplan, so that the utilization holds for the netlist that is placed.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twins [dict create {*}$::env(VENC_SCAN_MAP)]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "Outline: die %s, core %s, cells %.0f um2, macros %.0f um2, utilization %.2f%%" \
  $::env(DIE_AREA) $::env(CORE_AREA) $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
