# ROOT CLOCK GATE BANK
# The root gates stand in a bank at the centre of the spine, between rows B and
# C, so that the trunk from clk is short and every unit's subtree starts from
# the middle of the die. They are placed on sites here and kept FIRM.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_root_\w+\.u_cell$} [$inst getName]]} {
    lappend gates $inst
  }
}
if {![llength $gates]} {
  error "gate bank: no root clock gate (u_root_*.u_cell) in the netlist"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set west [[$block findInst u_ls2.u_macro] getBBox]
set east [[$block findInst u_ls3.u_macro] getBBox]
set lower [[$block findInst u_rec.u_macro] getBBox]
set centre_x [expr {([$west xMax] + [$east xMin]) / 2}]
set centre_y [expr {([$west yMin] + [$lower yMax]) / 2}]

# Rows of the bank, nearest to the centre first, alternating above and below.
set bank_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
    lappend bank_rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}] $row]
  }
}
set bank_rows [lmap entry [lsort -integer -index 0 $bank_rows] {lindex $entry 1}]

# DRIVERS
# A root gate has the drive of the smallest cell, and the first cell of its
# subtree may stand hundreds of microns away. Each gate therefore drives a
# strong buffer beside it, which the clock tree builder keeps.
set driver_master [[ord::get_db] findMaster $::env(VENC_GATE_BANK_DRIVER)]
set pairs {}
foreach inst $gates {
  set name [string map {.u_cell ""} [$inst getName]]
  set gclk [$inst findITerm GCLK]
  set subtree [$gclk getNet]
  set drive [odb::dbNet_create $block ${name}_drive]
  $drive setSigType CLOCK
  set driver [odb::dbInst_create $block $driver_master ${name}_driver]
  $gclk disconnect
  $gclk connect $drive
  [$driver findITerm A] connect $drive
  [$driver findITerm X] connect $subtree
  lappend pairs $inst $driver
}

# PLACEMENT
set columns $::env(VENC_GATE_BANK_COLUMNS)
set gap [expr {round($::env(VENC_GATE_BANK_GAP) * $dbu)}]
set index 0
foreach {inst driver} $pairs {
  set row [lindex $bank_rows [expr {$index / $columns}]]
  if {$row eq ""} {
    error "gate bank: not enough rows at the centre of the spine"
  }
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set pitch [expr {[[$inst getMaster] getWidth] + [$driver_master getWidth] + $gap}]
  set column [expr {$index % $columns}]
  set x [expr {$centre_x - $columns * $pitch / 2 + $column * $pitch}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
  foreach cell [list $inst $driver] {
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus FIRM
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr index
}
puts [format "Gate bank: %d root gates with their drivers around (%.1f, %.1f) um" [llength $gates] \
  [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
