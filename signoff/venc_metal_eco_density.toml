include = ["signoff/venc_metal_eco.toml"]

# Release 1.4's delivered layout as it stands, with the kit's density rules
# added to drc. Run with --only drc: it gives the density figures before any
# fill.
[decks]
density = true
