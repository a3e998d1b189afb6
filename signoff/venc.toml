include = ["signoff/venc.limits.toml", "signoff/venc_design.toml", "signoff/venc_grade_117_5.toml", "signoff/venc_power_sources.toml"]
design = "design.json"

# The routed layout of the flow, before the ECO
[files]
synth = "build/venc/synth/venc.v"
def = "build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def"
gds = "build/venc/flow/results/ihp-sg13g2/venc/base/6_final.gds"
