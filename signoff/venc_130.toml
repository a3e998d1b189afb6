include = ["signoff/venc_130.limits.toml", "signoff/venc_design.toml", "signoff/venc_grade_130.toml", "signoff/venc_power_sources.toml",
           "signoff/venc_delivered.toml"]
name = "venc_130-release"
design = "designs/venc_130.json"

# The 130 MHz grade on the delivered layout (signoff/venc_delivered.toml). Its
# design description runs the bench with clk at 7.69 ns.
