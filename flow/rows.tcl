# MACRO HALOS
# Rows are cut around every macro with the halo on all four sides, so no cell
# is placed closer than the halo.
cut_rows -halo_width_x $::env(VENC_MACRO_HALO) -halo_width_y $::env(VENC_MACRO_HALO)
