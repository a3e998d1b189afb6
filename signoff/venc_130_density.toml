include = ["signoff/venc_130.toml"]

# The 130 MHz grade's release configuration with the kit's density rules added
# to drc, as signoff/venc_release_density.toml is for the 117.5 MHz grade. Run
# with --only drc and a folder of its own (make signoff-density). TM2.c stays
# open over the block alone, as its pending row says.
[decks]
density = true
