# PIN REGIONS
# Pins sit at the logic that uses them. The bands and the spine are measured
# from the placed macros: band 1 lies between rows A and B, band 2 between rows
# C and D, and the spine between the west and east macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro_box {name} {
  return [[[ord::get_db_block] findInst $name.u_macro] getBBox]
}
proc microns {value} {
  return [format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

set band1_bottom [microns [[macro_box u_ls2] yMax]]
set band1_top [microns [[macro_box u_ls0] yMin]]
set band2_bottom [microns [expr {max([[macro_box u_ctx] yMax], [[macro_box u_rbuf] yMax])}]]
set band2_top [microns [[macro_box u_rec] yMin]]
set spine_left [microns [[macro_box u_ls0] xMax]]
set spine_right [microns [[macro_box u_ls1] xMin]]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

set_io_pin_constraint -pin_names [port_names {pix_*}] -region left:$band1_bottom-$band1_top
set_io_pin_constraint -pin_names [port_names {out_*}] -region right:$band2_bottom-$band2_top
set_io_pin_constraint -pin_names [port_names {apb_* msk_*}] -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names [port_names {tst_* scan_* test_mode clk rst_n}] -region bottom:$spine_left-$spine_right
