# MACRO ROWS
# Rows run north to south. Each holds a west macro flush with the west core
# edge and an east macro flush with the east core edge. Orientation R0 puts
# the pins on the south edge and MX on the north edge, so every row faces the
# logic band next to it. Rows B and C stand back to back between the bands,
# VENC_ROW_GAP apart, since abutted macros break the Metal2 and well spacing
# rules across their shared edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set macro_rows {
  A R0 u_ls0 u_ls1
  B MX u_ls2 u_ls3
  C R0 u_rec u_ls4
  D MX u_ctx u_rbuf
}

proc macro_size {wrapper} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[$block findInst $wrapper.u_macro] getMaster]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

set row_heights {}
foreach {row orientation west east} $macro_rows {
  set height [expr {max([lindex [macro_size $west] 1], [lindex [macro_size $east] 1])}]
  dict set row_heights $row $height
}
set row_gap $::env(VENC_ROW_GAP)
set band_height [expr {($core_top - $core_bottom - $row_gap - [tcl::mathop::+ {*}[dict values $row_heights]]) / 2.0}]

set row_bottom [dict create]
dict set row_bottom A [expr {$core_top - [dict get $row_heights A]}]
dict set row_bottom B [expr {[dict get $row_bottom A] - $band_height - [dict get $row_heights B]}]
dict set row_bottom D $core_bottom
dict set row_bottom C [expr {[dict get $row_bottom B] - $row_gap - [dict get $row_heights C]}]

foreach {row orientation west east} $macro_rows {
  set y [dict get $row_bottom $row]
  place_macro -macro_name $west.u_macro -location [list $core_left $y] -orientation $orientation -exact
  set east_width [lindex [macro_size $east] 0]
  place_macro -macro_name $east.u_macro -location [list [expr {$core_right - $east_width}] $y] -orientation $orientation -exact
}
puts [format "Macros: bands of %.1f um between rows A and B and between rows C and D" $band_height]
