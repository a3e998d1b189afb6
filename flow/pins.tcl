# PINS
# Every signal pin is placed at the position of the pin plan and fixed, so the
# pin placer that follows has nothing left to move.
source [file join [file dirname [info script]] pin_plan.tcl]

set pin_length $::env(VENC_PIN_LENGTH)
foreach entry [pin_plan] {
  lassign $entry port group edge layer x y
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set width [expr {double($width) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set size [expr {$edge in {north south} ? [list $width $pin_length] : [list $pin_length $width]}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
}
puts "Pins: [llength [pin_plan]] signal pins placed by the pin plan"
