include = ["signoff/venc.limits.toml", "signoff/venc_design.toml", "signoff/venc_grade_117_5.toml", "signoff/venc_power_sources.toml",
           "signoff/venc_eco_frozen.toml"]
name = "venc-eco"
design = "design.json"

# The delivered layout, after the ECO on the routed layout
[files]
synth = "build/venc/synth/venc.v"
def = "build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def"
gds = "build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.gds"

# Standard-cell power of the workload: at most 85% of release 1.0.1's, whose
# delivered layout gave power_mw 23.523 and macro_power_mw 0.482 (run r19)
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.584
