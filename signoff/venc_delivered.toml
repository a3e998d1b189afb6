# THE DELIVERED LAYOUT
# What each speed grade's release configuration judges. The grade's own
# limits, modes and design description come from the configuration.

# The delivered layout, which serves both speed grades: the flow's routed
# layout after its ECO, with unconnected metal fill
[files]
synth = "build/venc/synth/venc.v"
def = "build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.def"
gds = "build/venc/flow/results/ihp-sg13g2/venc/fill/6_final.gds"

# The kit's main and extra rules with the fill in the GDS, and the project's
# own rules for the fill against drawn metal and for the fill width and
# spacing rules that the main deck leaves out. The kit's density rules run in
# venc_release_density.toml (make signoff-density), since their TopMetal2
# minimum judges a layer that the block leaves to the chip.
[decks]
own = ["rules/fill.drc"]

# The fill stage adds shapes and nothing else, so every cell, pin and net of
# the layout after the ECO stays, with its wires and vias on every layer.
[frozen]
start = "build/venc/flow/results/ihp-sg13g2/venc/eco/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["fill"]
reason = "the fill stage adds unconnected metal fill on Metal2 to Metal5 and TopMetal1, and nothing else"
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]

# Standard-cell power of the workload at most release 1.1's goal
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 19.584
