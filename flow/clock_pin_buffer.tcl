# CLOCK PIN BUFFER
# clk enters on the south edge, about 870 um below the root of its tree at the
# root gate bank. A buffer beside the pin drives that wire, so that the pin
# presents one buffer input and a few microns of wire to the chip's clock
# driver, and the wire's delay no longer depends on that driver (integration
# notes, Clock pin). The buffer is put on the row next to the pin, on a site,
# and the detailed placement after repair legalizes it with the rest.
set block [ord::get_db_block]
set bterm [$block findBTerm clk]
if {$bterm eq "NULL"} {
  error "clock pin buffer: the block has no port clk"
}
set pin_net [$bterm getNet]
set master [[ord::get_db] findMaster $::env(VENC_CLOCK_PIN_BUFFER)]
if {$master eq "NULL"} {
  error "clock pin buffer: no cell $::env(VENC_CLOCK_PIN_BUFFER)"
}
set loads [$pin_net getITerms]
if {![llength $loads]} {
  error "clock pin buffer: clk drives nothing"
}
set buffer [odb::dbInst_create $block $master clk_pin_buffer]
set trunk [odb::dbNet_create $block clk_pin_buffered]
$trunk setSigType CLOCK
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $trunk
}
[$buffer findITerm A] connect $pin_net
[$buffer findITerm X] connect $trunk

# The row nearest the pin, and the site under the pin's centre
set pin_box [$bterm getBBox]
set best ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$pin_box xCenter] || [$box xMax] < [$pin_box xCenter]} {
    continue
  }
  set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - [$pin_box yCenter])}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $row]
  }
}
if {$best eq ""} {
  error "clock pin buffer: no row reaches x [$pin_box xCenter] of the clk pin"
}
set row [lindex $best 1]
set site_width [[$row getSite] getWidth]
lassign [$row getOrigin] row_x row_y
set sites [expr {int(round(([$pin_box xCenter] - [$master getWidth] / 2.0 - $row_x) / double($site_width)))}]
$buffer setOrient [$row getOrient]
$buffer setLocation [expr {$row_x + $sites * $site_width}] $row_y
$buffer setPlacementStatus PLACED
global_connect
set dbu [$block getDbUnitsPerMicron]
puts [format "Clock pin buffer: %s at %.2f %.2f um, %.1f um from the clk pin, drives %d loads" \
  $::env(VENC_CLOCK_PIN_BUFFER) [expr {double([lindex [$buffer getLocation] 0]) / $dbu}] \
  [expr {double([lindex [$buffer getLocation] 1]) / $dbu}] \
  [expr {hypot([$pin_box xCenter] - [lindex [$buffer getLocation] 0], [$pin_box yCenter] - [lindex [$buffer getLocation] 1]) / $dbu}] \
  [llength $loads]]
