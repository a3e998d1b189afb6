read_db $::env(VENC_VIEW_DB)

# Every used layer is blocked over the whole die, so the chip may route over
# the block on TopMetal2 and above only. The obstructions are opened around
# the signal pins afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VENC_VIEWS)/$::env(DESIGN_NAME).lef
