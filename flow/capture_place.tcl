# READ CAPTURE REGISTERS
# The 64-bit capture register of each 512x64 macro is placed by hand in the
# two rows just outside the halo, each bit in line with its own DOUT pin,
# because the read leaves only about 1.2 ns after the macro's clock-to-output
# time. Even bits take the nearer row and odd bits the farther one.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(VENC_MACRO_HALO) * $dbu)}]

set capture_flops [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_\w+)\.dout\\?\[(\d+)\\?\]} [$inst getName] -> wrapper bit]} {
    dict set capture_flops $wrapper $bit $inst
  }
}

# The two nearest rows outside the halo on the pin side, with their pieces.
proc capture_rows {macro halo} {
  set box [$macro getBBox]
  set pins_north [expr {[$macro getOrient] eq "MX"}]
  set pieces [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {$pins_north && [$row_box yMin] >= [$box yMax] + $halo} {
      set distance [expr {[$row_box yMin] - [$box yMax]}]
    } elseif {!$pins_north && [$row_box yMax] <= [$box yMin] - $halo} {
      set distance [expr {[$box yMin] - [$row_box yMax]}]
    } else {
      continue
    }
    dict lappend pieces $distance [list [$row_box xMin] [$row_box xMax] [$row_box yMin] [$row getOrient] [[$row getSite] getWidth]]
  }
  set nearest [lrange [lsort -integer [dict keys $pieces]] 0 1]
  return [lmap distance $nearest {dict get $pieces $distance}]
}

set placed 0
dict for {wrapper flops} $capture_flops {
  set macro [$block findInst $wrapper.u_macro]
  set tiers [capture_rows $macro $halo]
  dict for {bit flop} $flops {
    set pin_box [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set width [[$flop getMaster] getWidth]
    foreach piece [lindex $tiers [expr {$bit % 2}]] {
      lassign $piece left right y orientation site_width
      set x [expr {$left + round(($pin_x - $width / 2.0 - $left) / double($site_width)) * $site_width}]
      if {$x >= $left && $x + $width <= $right} {
        $flop setOrient $orientation
        $flop setLocation $x $y
        $flop setPlacementStatus FIRM
        incr placed
        break
      }
    }
  }
}
puts "Capture: $placed capture flops placed in line with their DOUT pins"

source [file join [file dirname [info script]] gate_bank.tcl]
source [file join [file dirname [info script]] spares.tcl]
