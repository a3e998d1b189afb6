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

# OUTLINE
# The die is VENC_ASPECT times as wide as it is tall, and the core inside the
# margin holds cells and macros at VENC_UTILIZATION. The margins are rounded
# up to whole sites and rows, and the core to whole sites and rows.
foreach lib [$db getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set margin_x [expr {ceil($::env(VENC_CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(VENC_CORE_MARGIN) / $row_height) * $row_height}]

set utilization $::env(VENC_UTILIZATION)
set aspect $::env(VENC_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]

set b [expr {-2.0 * ($margin_x + $aspect * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set core_width [expr {round(($aspect * $die_height - 2.0 * $margin_x) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
