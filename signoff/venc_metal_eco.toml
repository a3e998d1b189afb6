include = ["signoff/venc.limits.toml", "signoff/venc_design.toml", "signoff/venc_grade_117_5.toml", "signoff/venc_power_sources.toml"]
name = "venc-metal-eco"
design = "build/venc/eco-rtl/design.json"

# The delivered layout of release 1.4: the metal-only change on release 1.3's
# delivered layout, judged against the patched RTL and its synthesis
[files]
synth = "build/venc/eco-synth/venc.v"
def = "build/venc/flow/results/ihp-sg13g2/venc/metal_eco/6_final.def"
gds = "build/venc/flow/results/ihp-sg13g2/venc/metal_eco/6_final.gds"

# No cell changes, and the wires and vias of TopVia1 and TopMetal1, which
# carry the grid's straps and the supply pins, stay as they are. The
# distribution nets of the configuration copies' clock run on Metal4 and
# Metal5 and lose or gain leaves, so those layers change.
[frozen]
start = "build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["TopVia1", "TopMetal1"]

# Standard-cell power of the workload below release 1.3's 19.098 mW (run r33)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.097
