# ANTENNA REPAIR
# Diodes need free sites, so the decaps are taken out for each round of
# repair and put back before the router runs again. Gaps that no diode
# touched get the same decaps as before.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  remove_fillers
  repair_antennas
  filler_placement -prefix DECAP_ $::env(VENC_DECAP_CELLS)
  global_connect
  detailed_route {*}$::all_args
  incr rounds
}
