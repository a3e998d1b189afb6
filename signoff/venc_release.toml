include = ["signoff/venc.limits.toml", "signoff/venc_design.toml", "signoff/venc_grade_117_5.toml", "signoff/venc_power_sources.toml",
           "signoff/venc_delivered.toml"]
name = "venc-release"
design = "design.json"

# The 117.5 MHz grade on the delivered layout (signoff/venc_delivered.toml)
