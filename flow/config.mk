export VENC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN
export DESIGN_NAME = venc
export DESIGN_NICKNAME = venc
export PLATFORM = ihp-sg13g2
# The functional constraints at the speed grade that the flow closes, which
# the Makefile joins from constraints/ and passes as VENC_FLOW_SDC
export SDC_FILE = $(VENC_FLOW_SDC)
export VENC_SDC = $(SDC_FILE)
export VENC_SCAN_FREE = 1

# SRAM VIEWS
# Timing views and abstracts of both SRAMs come from the PDK, because the
# platform's copy of the 512x64 Liberty gives its outputs a capacitance limit
# a thousand times too small. The 512x64 layout is the platform's, which
# sign-off also reads.
VENC_SRAM_1P = RM_IHPSG13_1P_512x64_c2_bm_bist
VENC_SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
VENC_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(foreach m,$(VENC_SRAM_1P) $(VENC_SRAM_2P),$(VENC_SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(VENC_SRAM_1P) $(VENC_SRAM_2P),$(VENC_SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(VENC_SRAM_1P) $(VENC_SRAM_2P),$(VENC_SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(VENC_SRAM_1P) $(VENC_SRAM_2P),$(VENC_SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(VENC_SRAM_1P).gds $(VENC_SRAM_DIR)/gds/$(VENC_SRAM_2P).gds

# CORNERS
# Repair works on setup at the slow corner and on hold at the fast one, as
# sign-off times both.
export CORNERS = slow fast

# FLOORPLAN
# The outline is frozen at the size that 54% starting utilization gave at the
# RTL freeze, 1.3 times as wide as tall, with the core 10 um inside the die
# rounded out to whole sites and rows. Cells added since raise the utilization.
export VENC_DIE_AREA = 0 0 2241.12 1723.68
export VENC_CORE_AREA = 10.08 11.34 2231.04 1712.34
# Cell rows stop a halo short of every SRAM, and the SRAM rows stand a row
# gap apart, so that no cell or macro edge breaks the Metal2 and well spacing.
export VENC_MACRO_HALO = 10.0
export VENC_ROW_GAP = 3.78
# Each flop's scan twin, swapped in after the floorplan
export VENC_SCAN_MAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                       sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export PRE_FLOORPLAN_TCL = $(VENC_ROOT)/flow/floorplan_outline.tcl
export POST_FLOORPLAN_TCL = $(VENC_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(VENC_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = $(VENC_MACRO_HALO) $(VENC_MACRO_HALO)
export TAPCELL_TCL = $(VENC_ROOT)/flow/rows.tcl
export POST_TAPCELL_TCL = $(VENC_ROOT)/flow/capture_place.tcl
# Root clock gates, each with a strong driver beside it, six pairs to a row
export VENC_GATE_BANK_COLUMNS = 6
export VENC_GATE_BANK_GAP = 4.8
export VENC_GATE_BANK_DRIVER = sg13g2_buf_16
export VENC_GATE_BANK_RADIUS = 100
# Spare cells for metal-only changes: groups about 225 um apart in two
# staggered lines 80 um inside the long edges of each band, so that every
# register lies within about 200 um of a group. Each group holds one of each
# kind and two spare diodes, and the two groups nearest the APB pins also hold
# the clock gates, clock inverters and enable logic that gating the APB
# configuration registers needs.
export VENC_SPARE_PITCH = 225
export VENC_SPARE_INSET = 80
export VENC_SPARE_ROW_WIDTH = 32
export VENC_SPARE_KINDS = sg13g2_sdfrbpq_1 1 sg13g2_slgcp_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_buf_1 1 sg13g2_inv_4 1 sg13g2_inv_1 1 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_antennanp 2
export VENC_SPARE_APB_GROUPS = 2
export VENC_SPARE_APB_KINDS = sg13g2_slgcp_1 2 sg13g2_inv_4 2 sg13g2_inv_2 10 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
export VENC_SPARE_TIE = sg13g2_tielo
export VENC_SPARE_TIE_FANOUT = 8
# Registers farther than VENC_SPARE_NEAR um from every group are counted, and
# one beyond VENC_SPARE_REACH um fails the floorplan check.
export VENC_SPARE_NEAR = 200
export VENC_SPARE_REACH = 220
export VENC_PIN_PLAN = $(VENC_ROOT)/flow/pin_plan.csv
# The platform's tracks miss the cells' pin grid, so the tracks are made on
# the cells' pitches. The routing layers and their capacity adjustments are
# set for global routing and read again by the placer.
export MAKE_TRACKS = $(VENC_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(VENC_ROOT)/flow/routing_layers.tcl
# Synthesis buffers for its own load model. They are removed, and repair
# buffers again from the placed wires.
export REMOVE_ABC_BUFFERS = 1

# POWER GRID
# The stock grid does not reach the SRAMs' supply pins, so the grid is the
# design's own.
export PDN_TCL = $(VENC_ROOT)/flow/pdn.tcl

# PLACEMENT
# Every signal pin stands at the position of the pin plan, on Metal3 on the
# west and east edges and on Metal4 on the north and south edges, four tracks
# apart, and 16 tracks between groups. The pin placer that follows finds
# every pin fixed.
export PRE_IO_PLACEMENT_TCL = $(VENC_ROOT)/flow/pins.tcl
export VENC_PIN_LAYER_H = Metal3
export VENC_PIN_LAYER_V = Metal4
export VENC_PIN_PITCH = 4
export VENC_PIN_GROUP_GAP = 16
export VENC_PIN_LENGTH = 0.72
export IO_PLACER_H = $(VENC_PIN_LAYER_H)
export IO_PLACER_V = $(VENC_PIN_LAYER_V)
# A target density a little above the utilization of the fixed outline
# spreads cells enough for global routing to finish without overflow.
export PLACE_DENSITY = 0.62
# Repair works on estimated parasitics, which read low against the sign-off
# extraction on long nets, so it keeps 40% from the slew and load limits.
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
# Timing-driven global placement is off. Its net weights would come from a
# netlist before scan stitching and port buffering, and the placement by wire
# length alone met setup with 0.97 ns to spare at sign-off (r14).
export GPL_TIMING_DRIVEN = 0
# Scan chains are stitched by location after global placement, the leaf
# clock gates of each enable are regrouped by location, and port buffers are
# moved beside their pins before repair.
export POST_GLOBAL_PLACE_TCL = $(VENC_ROOT)/flow/post_global_place.tcl
export PRE_RESIZE_TCL = $(VENC_ROOT)/flow/port_buffers.tcl
export VENC_CORE_CHAINS = 7
# Leaf clock gates: one for each group of at most this many clock pins of an
# enable within this half perimeter (um)
export VENC_LEAF_GATE = sg13g2_slgcp_1
export VENC_GATE_CLUSTER_SIZE = 64
export VENC_GATE_CLUSTER_SPAN = 400
export VENC_APB_CHAINS = 1

# CLOCK TREE
# Leaves drive at most 8 sinks, IHP's fanout limit. The tree builder would
# otherwise spend skew on data paths; the bound on skew keeps the insertion
# delay under 2.7 ns at the slow corner. A tree wire may be up to 1,200 um
# long. With 410 um every long branch below the root gates took extra levels
# (the line store's eight cells from its root gate to a leaf gate), and the
# builder delayed every other branch to match, so clk reached its latest
# register at 2.57 ns. With 1,200 um it reached it at 2.04 ns with less clock
# capacitance, in the trunk as well (release 2.0 plan). With the builder's own
# bound of 151 um in release 1.2, the line-store branch became chains of small
# inverters 25 levels deep (3.34 ns, r24).
# The builder picks each tree's root cell by its load. Until release 2.0 a
# 16-drive root was asked for, which the builder put at the root of every
# tree, below each of the 660 leaf gates too: 357 such cells that drove two to
# four inverters each, 1.7 mW at sign-off (release 2.1 plan, Power). The trunk
# from the clk pin now starts at the pin's own buffer.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 1200
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew 0.5
# The buffer beside the clk pin, put in after the tree (flow/clock_pin_buffer.tcl)
export VENC_CLOCK_PIN_BUFFER = sg13g2_buf_16
# The tree step's own repair would time ports against an ideal clock. Repair
# runs after the tree in its hook instead, with the port budgets' reference
# pins.
export SKIP_CTS_REPAIR_TIMING = 1
# The scan enables of the clk trunk's sinks, which take their clock about a
# nanosecond ahead of the rest, get a branch of their own from the scan_en
# port's buffer (flow/scan_enable_branch.tcl): one chain for each group of
# such pins within the span (um), with a buffer at least every step (um) of
# the straight way. Without it the way to the root gates ran through the
# placement's chain of about 30 slew buffers, and repair left -0.97 ns there
# in one trial (run r47).
export VENC_SCAN_BRANCH_CELL = sg13g2_buf_8
export VENC_SCAN_BRANCH_SPAN = 400
export VENC_SCAN_BRANCH_STEP = 500
export POST_CTS_TCL = $(VENC_ROOT)/flow/post_cts.tcl
# Trunk sizing (flow/trunk_sizing.tcl) works on the trunk of each clock named
# here, from its port to the first gates and the free-clock flops, since the
# trunk switches in every cycle even when all gates are shut.
# - On clk it first takes out the buffers that have free-clock flops alone
#   below them, where those flops then take their clock no earlier than the
#   earliest register behind the root gates, nor more than the tree's skew
#   bound earlier than in the tree as built. The tree builder delays them to
#   the latest register, through chains of single sg13g2_buf_1 (48 of release
#   2.2's 73 trunk buffers).
# - It then makes each trunk buffer smaller where every trunk sink keeps its
#   slew under 0.1 ns and arrives no more than 80 ps later and 30 ps earlier
#   than in the tree as built (the free-clock flops as early as above). With
#   30 ps late, as until release 1.5.1 when the insertion margin was 0.09 ns,
#   the longer wires of the 1,200 um tree left the clk trunk at 0.439 mW of
#   idle power; 80 ps took it to 0.399 mW for 9 ps of insertion. Until release
#   2.2 the apb_pclk trunk kept the builder's 16- and 8-drive buffers, 0.090 mW
#   at idle (run r46).
export VENC_TRUNK_CLOCKS = clk apb_pclk
export VENC_TRUNK_FREE_EARLY = 0.5
export VENC_TRUNK_SLEW = 0.1
export VENC_TRUNK_LATE = 0.08
export VENC_TRUNK_EARLY = 0.03
# Hold into the SRAMs needed 0.1 ns of margin to hold at sign-off, and leaves
# 0.04 to 0.08 ns after routing. Grounded fill under a grounded TopMetal2
# sheet takes about 0.03 ns more, and the bound must keep 0.05 ns.
export HOLD_SLACK_MARGIN = 0.15
# Repair aims at 0.5 ns of setup slack, because the reset tree from the core
# synchronizer to every flop otherwise stays a chain of slew buffers across the
# die, with only 0.07 ns of slack at sign-off.
export SETUP_SLACK_MARGIN = 0.5

# ROUTING
# TopMetal2 is left to the chip.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
# Antenna repair takes up to five rounds after each routing step
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export POST_GLOBAL_ROUTE_TCL = $(VENC_ROOT)/flow/post_global_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(VENC_ROOT)/flow/post_detail_route.tcl
# Decap cells fill the rows before detailed routing, and fill cells take only
# the gaps of one to three sites that no decap fits. The placer fills each gap
# with the widest cells first, so the wider fill cells are left out here.
export VENC_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(VENC_ROOT)/flow/pre_detail_route.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# FINISHING
export SKIP_REPORT_METRICS = 0

# ECO
# Port buffers farther from their pins than the distance (um) are moved beside
# them. At that distance the wire's delay at the slow corner is 4.5 ps, a
# tenth of what the block's timing views may differ from sign-off by, and
# the views lump that wire on the pin.
export VENC_ECO_PORT_DISTANCE = 150
# Drivers over (100 - margin)% of a capacitance or slew limit at sign-off's
# extraction are buffered or resized, and new buffers are sized within it.
export VENC_ECO_LIMIT_MARGIN = 20
# Wire capacitance in pF/um, the flow's signal wire scaled to the slow corner
export VENC_ECO_WIRE_CAP = 1.94e-4
export VENC_ECO_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
# Hold at the fast corner is raised to 0.12 ns where setup keeps 1 ns, so
# that the bound with grounded fill under a grounded TopMetal2 sheet keeps
# 0.05 ns. The delay cell adds about 0.1 ns at the fast corner.
export VENC_ECO_HOLD_AIM = 0.12
export VENC_ECO_HOLD_SETUP = 1.0
export VENC_ECO_HOLD_CELL = sg13g2_dlygate4sd1_1
# Slack that the resets keep from rst_n and apb_presetn in test mode, at the
# slow corner against one core period
export VENC_ECO_RESET_AIM = 0.3
# Layers of the nets that the ECO routes anew
export VENC_ECO_LAYERS = Metal2-Metal4

# METAL ECO
# The configuration copies' gates take their clock ahead of the subtree that
# served them, whose upper levels are retired (specification, Metal-only
# change).
export VENC_METAL_ECO_TAP = clknet_0__1793_
export VENC_METAL_ECO_SUBTREES = clkbuf_4_0_0__1793_
export VENC_METAL_ECO_FANOUT = 8
# A register farther than this (um) from its leaf stops the change. The
# subtree had them within 32 um, the change within 90, and 100 um of leaf
# wire adds about 20 fF, which an sg13g2_buf_4 leaf drives at 0.1 ns slew.
export VENC_METAL_ECO_LEAF_REACH = 100
export VENC_METAL_ECO_DISTRIBUTION_KIND = sg13g2_buf_4
export VENC_METAL_ECO_FIRST_KINDS = sg13g2_inv_1 sg13g2_inv_2
export VENC_METAL_ECO_SECOND_KINDS = sg13g2_inv_4

# METAL FILL
# Figures and keep-outs as the specification derives them (Metal fill)
export VENC_FILL_LAYERS = Metal2 Metal3 Metal4 Metal5 TopMetal1
export VENC_FILL_CLOCK_PORTS = clk apb_pclk
export VENC_FILL_CLOCK_SPACE = 2.1
export VENC_FILL_CLOCK_COVER = 1.0
export VENC_FILL_PIN_CLEARANCE = 0.21
export VENC_FILL_MACRO_LAYERS = Metal1 Metal2 Metal3 Metal4
export VENC_FILL_MACRO_HALO = 1.0
