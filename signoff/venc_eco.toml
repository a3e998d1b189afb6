include = ["signoff/venc.limits.toml", "signoff/venc_design.toml", "signoff/venc_power_sources.toml"]
name = "venc-eco"
design = "design.json"

# The delivered layout, after the ECO on the routed layout
[files]
synth = "build/venc/synth/venc.v"
def = "build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def"
gds = "build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.gds"

[frozen]
start = "build/venc/flow/results/ihp-sg13g2/venc/base/6_final.def"
keep = ["logic", "ports", "pins", "outline", "clock_tree", "placement"]
except = [
  # port buffers moved beside their pins
  "scan_in_buffer_0", "scan_in_buffer_1", "hold15573", "scan_in_buffer_3", "hold14445",
  "scan_in_buffer_5", "scan_in_buffer_6", "scan_in_buffer_7",
  "scan_out_buffer_0", "scan_out_buffer_1", "scan_out_buffer_2", "scan_out_buffer_3",
  "scan_out_buffer_4", "scan_out_buffer_5", "scan_out_buffer_6", "scan_out_buffer_7",
  # resized near its capacitance limit, and legalized to fit
  "max_cap14720",
]
reason = "the ECO moves each port buffer that stood more than 150 um from its pin beside it, and resizes one buffer near its capacitance limit; the added buffers are eco_buffer_1 to eco_buffer_11, new cells that the placement check does not count, and the antenna diode on the net of scan_in[0], which moves with its buffer, is a physical cell that it does not count either"
