# DECAPS
# Decap cells go into every gap that one fits, after the last placement
# change and before detailed routing, so that the router sees their Metal1.
# Fill cells take the gaps that no decap fits.
filler_placement -prefix DECAP_ $::env(VENC_DECAP_CELLS)
global_connect
