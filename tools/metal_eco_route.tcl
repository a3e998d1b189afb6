# Detailed route of the metal-only change. Antenna violations are mended by
# metal bridges alone, since the change may add no diode, and the route is
# not timing-driven, so that nets outside the change keep their layers.
detailed_route -output_drc $::env(REPORTS_DIR)/6_metal_eco_drc.rpt -verbose 1 -bridge_antennas -no_timing
