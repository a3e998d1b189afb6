# Route of the metal-only change. The nets given are held to Metal2 and
# Metal3. Antenna violations are mended by metal bridges alone, since the
# change may add no diode, and the route is not timing-driven, so that nets
# outside the change keep their wires.
proc metal_eco_route {low_nets} {
  if {[llength $low_nets]} {
    set_net_routing -layers Metal2-Metal3 $low_nets
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -verbose 1 -bridge_antennas -no_timing
}
