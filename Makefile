include tools/tools.mk

.PHONY: all synth floorplan place cts route final base eco fill check-fill-masks fill-bound eco-frozen pin-plan port-paths check-eco-frozen check-clock-wires check-spares check-spares-base check-masks scan-ends metal-eco metal-eco-windows metal-eco-compare eco-rtl eco-synth spare-map decap-capacitance insertion-parts signoff-base signoff-release signoff-density views check-views check-views-bad ci-flow flow-check check-cases equivalence image clean FORCE \
        unit bench ci signoff lanes link-frame link-grain equivalence-netlists rate-tables rate-error rate-probe check-rate check-rate-bad \
        final-stages constraints grade-designs check-grade-designs signoff-grade signoff-density-grade signoff-release-grade
all: final

# SETTINGS
TOP := venc
THREADS := 8
VIEW_THREADS := 4
BUILD := build/$(TOP)
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/eco
METAL_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/metal_eco
FILL_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/fill
# The layout that the release delivers: metal fill on the routed layout after its ECO
DELIVERED := $(FILL_RESULTS)
NETLIST := $(SYNTH_DIR)/$(TOP).v

# SPEED GRADES
# One delivered layout serves two grades of the core clock. The flow closes it
# at the faster grade, and sign-off and the checks judge it at each. A grade's
# constraints file sets the core period, and each mode's constraints read it
# (constraints/venc_grade_*.sdc). Tools that take one constraints file get the
# two joined, in the build folder. GRADE picks the grade that a check or
# sign-off target judges.
GRADES := 117_5 130
FLOW_GRADE := 130
GRADE ?= $(FLOW_GRADE)
grade_period = $(shell sed -n 's/^set clk_period //p' constraints/venc_grade_$(1).sdc)
GRADE_PERIOD = $(call grade_period,$(GRADE))
SDC_DIR := $(BUILD)/constraints
# The flow's constraints, at the faster grade
FLOW_SDC := $(SDC_DIR)/$(TOP)_func_$(FLOW_GRADE).sdc
# The judged grade's constraints, by mode
SDC_FUNC = $(SDC_DIR)/$(TOP)_func_$(GRADE).sdc
SDC_SHIFT = $(SDC_DIR)/$(TOP)_shift_$(GRADE).sdc
SDC_MODE = $(SDC_DIR)/$(TOP)_$(1)_$(GRADE).sdc
# Each grade's release configuration, its density companion and its sign-off
# folder
GRADE_CONFIG_117_5 := signoff/venc_release.toml
GRADE_CONFIG_130 := signoff/venc_130.toml
GRADE_DENSITY_117_5 := signoff/venc_release_density.toml
GRADE_DENSITY_130 := signoff/venc_130_density.toml
GRADE_NAME_117_5 := $(TOP)-release
GRADE_NAME_130 := $(TOP)_130-release
SIGNOFF_CONFIG ?= $(GRADE_CONFIG_$(GRADE))
DENSITY_CONFIG = $(GRADE_DENSITY_$(GRADE))
GRADE_SIGNOFF = build/signoff/$(GRADE_NAME_$(GRADE))
# The delivered layout's files and frozen layers, shared by both grades
DELIVERED_CONFIG := signoff/venc_delivered.toml
METAL_ECO_CONFIG := signoff/venc_metal_eco.toml
ECO_CONFIG := signoff/venc_eco.toml
BASE_CONFIG := signoff/venc.toml
RTL_FILES ?= rtl/venc_pkg.sv $(filter-out rtl/venc_pkg.sv,$(wildcard rtl/*.sv))

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_1P := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_2P := RM_IHPSG13_2P_256x32_c2_bm_bist
UNITS := venc_intake venc_linestore venc_predict venc_golomb venc_dct venc_quant venc_huffman \
         venc_packer venc_ratebuf venc_ratectl venc_apb venc_sramtest

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS)

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp lists the checksums of its files and the words given, and is rewritten
# only when that list differs.
# The list is first written to a file of this make process's own, so that
# targets started side by side never share one.
STAMP_ID := $(shell echo $$PPID)
define content_stamp
	$(file >$@.$(STAMP_ID).new,$(strip $(2)))
	@sha256sum $(1) >> $@.$(STAMP_ID).new
	@if cmp -s $@.$(STAMP_ID).new $@; then rm $@.$(STAMP_ID).new; else mv $@.$(STAMP_ID).new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# The settings of one section of flow/config.mk, by its heading and without
# its comments, and one setting by its name.
config_section = $(shell sed -n '/^\# $(1)$$/,/^$$/{/^[^\#]/p}' flow/config.mk)
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

COMMA := ,

FORCE:

$(STAMPS):
	mkdir -p $@

# A mode's constraints at a grade: the grade's file, then the mode's. The file
# is written only when its content changes.
$(SDC_DIR)/$(TOP)_%.sdc: FORCE
	@mkdir -p $(SDC_DIR)
	@mode=$$(echo $* | cut -d_ -f1); grade=$$(echo $* | cut -d_ -f2-); \
	  test -s constraints/venc_grade_$$grade.sdc -a -s constraints/venc_$$mode.sdc || \
	    { echo "constraints: no grade $$grade or mode $$mode"; exit 1; }; \
	  { echo "# Generated by make from constraints/venc_grade_$$grade.sdc and constraints/venc_$$mode.sdc"; \
	    cat constraints/venc_grade_$$grade.sdc constraints/venc_$$mode.sdc; } > $@.$(STAMP_ID).new; \
	  if cmp -s $@.$(STAMP_ID).new $@; then rm $@.$(STAMP_ID).new; else mv $@.$(STAMP_ID).new $@; fi

constraints: $(foreach grade,$(GRADES),$(foreach mode,func shift,$(SDC_DIR)/$(TOP)_$(mode)_$(grade).sdc))

# Each grade's design description is design.json with the grade's period
# (scripts/grade_design.py writes it, and the check holds it to design.json).
GRADE_DESIGNS := designs/venc_130.json

grade-designs:
	python3 scripts/grade_design.py --grade 130 --output designs/venc_130.json

check-grade-designs:
	@python3 scripts/grade_design.py --grade 130 --output designs/venc_130.json --check

# SYNTHESIS
export VENC_TOP := $(TOP)
export VENC_SYNTH_DIR := $(SYNTH_DIR)
export VENC_RTL := $(RTL_FILES)
export VENC_SDC := $(FLOW_SDC)
export VENC_FLOW_SDC := $(abspath $(FLOW_SDC))
export VENC_UNITS := $(UNITS)
export VENC_THREADS := $(THREADS)
export VENC_CELL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export VENC_MACRO_LIBS := $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export VENC_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export VENC_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export VENC_MACRO_LEFS := $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef
export VENC_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2


$(STAMPS)/synth.sum: FORCE $(FLOW_SDC) | $(STAMPS)
	$(call content_stamp,$(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(UNITS) $(VENC_DONT_USE))

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	VENC_SCAN_FREE=1 $(SYNTH_RUN) > $(SYNTH_DIR).log 2>&1 || { tail -20 $(SYNTH_DIR).log; exit 1; }
	python3 scripts/unit_report.py --netlist $@ --lib $(VENC_CELL_LIBS) --top $(TOP) > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/floorplan_outline.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/rows.tcl \
                     flow/capture_place.tcl flow/gate_bank.tcl flow/spare_plan.tcl flow/spares.tcl flow/pin_plan.csv \
                     flow/tracks.tcl flow/routing_layers.tcl flow/pdn.tcl

$(STAMPS)/floorplan.sum: FORCE $(NETLIST) | $(STAMPS)
	$(call content_stamp,$(NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS),$(foreach s,DESIGN SRAM VIEWS CORNERS FLOORPLAN POWER GRID,$(call config_section,$(s))))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,$@)

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/place.sum: FORCE $(RESULTS)/2_floorplan.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/2_floorplan.odb flow/pins.tcl flow/pin_plan.tcl flow/post_global_place.tcl flow/scan_stitch.tcl flow/gate_cluster.tcl flow/port_buffers.tcl,$(call config_section,PLACEMENT))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call write_def,$@)

place: $(RESULTS)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts.sum: FORCE $(RESULTS)/3_place.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/3_place.odb $(FLOW_SDC) flow/post_cts.tcl flow/clock_pin_buffer.tcl flow/trunk_sizing.tcl flow/scan_enable_branch.tcl,$(call config_section,CLOCK TREE))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(call write_def,$@)

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/route.sum: FORCE $(RESULTS)/4_cts.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/4_cts.odb flow/routing_layers.tcl flow/post_global_route.tcl flow/pre_detail_route.tcl flow/post_detail_route.tcl,$(call config_section,ROUTING))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-route
	$(call write_def,$@)

route: $(RESULTS)/5_route.odb

# FINISHING
$(STAMPS)/final.sum: FORCE $(RESULTS)/5_route.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/5_route.odb,$(call config_section,FINISHING))

$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

base: $(RESULTS)/6_final.gds

# ECO
# A scripted change on the routed layout, which leaves every other cell and
# wire as it is. It is judged by the parasitics that the sign-off command
# extracts from the routed layout, and the flow's final steps then write the
# delivered database, netlist, parasitics and GDS.
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/eco
ECO_START := $(BUILD)/eco-start
ECO_SPEF_SLOW := $(ECO_START)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(ECO_START)/parasitics/fast_1p32V_m40C.spef

$(STAMPS)/eco.sum: FORCE $(RESULTS)/6_final.gds | $(STAMPS)
	$(call content_stamp,$(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.def flow/eco.tcl tools/eco_route.tcl $(BASE_CONFIG),$(call config_section,ECO))

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sum
	signoff run $(BASE_CONFIG) --only parasitics -j $(THREADS) --out $(ECO_START) > $(ECO_START).log 2>&1 || \
	  { tail -5 $(ECO_START).log; exit 1; }
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  VENC_ECO_START=$(RESULTS)/6_1_fill.odb VENC_ECO_SDC=$(RESULTS)/6_1_fill.sdc \
	  VENC_ECO_SPEF_SLOW=$(abspath $(ECO_SPEF_SLOW)) VENC_ECO_SPEF_FAST=$(abspath $(ECO_SPEF_FAST)) \
	  VENC_ECO_ROUTE=$(CURDIR)/tools/eco_route.tcl VENC_ECO_REPORT=$(ECO_REPORTS)/6_eco.txt > $(BUILD)/eco.log 2>&1 || { grep -E 'ECO|Error' $(BUILD)/eco.log | tail -20; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	cat $(ECO_REPORTS)/6_eco.txt

# The ECO keeps the clock tree's wires: every clock net of the delivered DEF
# is routed as in the flow's.
CLOCK_WIRES_BEFORE = $(RESULTS)/6_final.def
CLOCK_WIRES_AFTER = $(ECO_RESULTS)/6_final.def

check-clock-wires:
	@python3 scripts/clock_wires.py $(CLOCK_WIRES_BEFORE) $(CLOCK_WIRES_AFTER)

# The sign-off configuration's exceptions to the frozen layout come from the
# ECO's report. The committed list must equal the one written from this run,
# so that a stale list stops the build; eco-frozen renews it.
ECO_FROZEN := signoff/venc_eco_frozen.toml
ECO_FROZEN_BUILT := $(BUILD)/eco_frozen.toml

$(ECO_FROZEN_BUILT): FORCE
	python3 scripts/eco_frozen.py --report $(ECO_REPORTS)/6_eco.txt --start $(RESULTS:$(CURDIR)/%=%)/6_final.def --output $@

check-eco-frozen: $(ECO_FROZEN_BUILT)
	@cmp -s $< $(ECO_FROZEN) || { diff $(ECO_FROZEN) $< | head -20; \
	  echo "FAIL eco-frozen: $(ECO_FROZEN) is not the list of this ECO's report, make eco-frozen renews it"; exit 1; }
	@echo "PASS eco-frozen: $(ECO_FROZEN) lists the cells of this ECO's report"

eco-frozen: $(ECO_FROZEN_BUILT)
	cp $< $(ECO_FROZEN)

# The checks of the ECO run on every call, also when the layout is up to date.
eco: $(ECO_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory check-clock-wires check-eco-frozen check-spares-base

# Release 1.3's layout keeps the spare cell plan and every register's reach,
# with every spare tied.
check-spares-base:
	$(CHECK_SETTINGS) VENC_STAGE=routed VENC_ODB=$(ECO_RESULTS)/6_final.odb $(PNR) scripts/check_floorplan.tcl

# PATCHED RTL
# A metal-only change is a patch on a copy of rtl/, so that the files of rtl/
# and the flow of the base layers stay those of the delivered layout. Give the
# patch as ECO_PATCH. The copy is made anew when the patch or an RTL file
# changes, and a patch that does not apply exactly stops the build. The
# design description of the copy is design.json with its RTL paths moved into
# the copy. Release 2.0 has no such change.
ECO_PATCH ?=
ECO_RTL_DIR := $(BUILD)/eco-rtl
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RTL_FILES))
ECO_DESIGN := $(ECO_RTL_DIR)/design.json
ECO_SYNTH_DIR := $(BUILD)/eco-synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(STAMPS)/eco_rtl.sum: FORCE | $(STAMPS)
	$(call content_stamp,$(RTL_FILES) $(ECO_PATCH) design.json,)

$(ECO_DESIGN): $(STAMPS)/eco_rtl.sum
	@test -s "$(ECO_PATCH)" || { echo "FAIL eco-rtl: ECO_PATCH names no patch"; exit 1; }
	rm -rf $(ECO_RTL_DIR) && mkdir -p $(ECO_RTL_DIR)
	cp -r rtl $(ECO_RTL_DIR)/rtl
	@patch -d $(ECO_RTL_DIR) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(ECO_PATCH) > $(ECO_RTL_DIR)/patch.log 2>&1 || \
	  { cat $(ECO_RTL_DIR)/patch.log; rm -rf $(ECO_RTL_DIR); echo "FAIL eco-rtl: $(ECO_PATCH) does not apply to rtl/"; exit 1; }
	@! grep -q -i -E 'fuzz|offset|reject' $(ECO_RTL_DIR)/patch.log || \
	  { cat $(ECO_RTL_DIR)/patch.log; rm -rf $(ECO_RTL_DIR); echo "FAIL eco-rtl: $(ECO_PATCH) applies only with offsets"; exit 1; }
	sed 's|"rtl/|"$(ECO_RTL_DIR)/rtl/|' design.json > $@.new
	@test $$(grep -c '"$(ECO_RTL_DIR)/rtl/' $@.new) -eq $$(grep -c '"rtl/' design.json) || \
	  { rm -f $@.new; echo "FAIL eco-rtl: the design description's RTL paths were not all moved"; exit 1; }
	mv $@.new $@
	@echo "eco-rtl: $(ECO_PATCH) applied to a copy of rtl/ in $(ECO_RTL_DIR)"

eco-rtl: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the settings of the base layers' synthesis
$(STAMPS)/eco_synth.sum: FORCE $(ECO_DESIGN) $(FLOW_SDC) | $(STAMPS)
	$(call content_stamp,$(ECO_RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(UNITS) $(VENC_DONT_USE))

$(ECO_NETLIST): SYNTH_DIR = $(ECO_SYNTH_DIR)
$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	mkdir -p $(ECO_SYNTH_DIR)
	VENC_SCAN_FREE=1 VENC_SYNTH_DIR=$(ECO_SYNTH_DIR) VENC_RTL="$(ECO_RTL_FILES)" $(SYNTH_RUN) > $(ECO_SYNTH_DIR).log 2>&1 || \
	  { tail -20 $(ECO_SYNTH_DIR).log; exit 1; }
	python3 scripts/unit_report.py --netlist $@ --lib $(VENC_CELL_LIBS) --top $(TOP) > $(ECO_SYNTH_DIR)/units.txt
	cat $(ECO_SYNTH_DIR)/units.txt

eco-synth: $(ECO_NETLIST)

# METAL-ONLY CHANGE
# The routed layout after its ECO takes the patched RTL's change in its metal
# and via layers alone, with the spare cells (specification, Metal-only
# change). Every cell stays where it is. The stage is not part of make final:
# flow/metal_eco_edits.tcl holds release 1.4's edits, and a later change
# brings its own. The flow's final steps then write
# the delivered database, netlist, parasitics and GDS, and the floorplan
# check holds the spares to the change's own list.
METAL_ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/metal_eco
METAL_ECO_SPARES := $(METAL_ECO_RESULTS)/spares_used.tsv
METAL_ECO_NETS := $(METAL_ECO_RESULTS)/changed_nets.txt

$(STAMPS)/metal_eco.sum: FORCE $(ECO_RESULTS)/6_final.gds | $(STAMPS)
	$(call content_stamp,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc flow/metal_eco.tcl flow/metal_eco_edits.tcl \
	  tools/metal_eco_route.tcl flow/routing_layers.tcl,$(call config_section,METAL ECO))

$(METAL_ECO_RESULTS)/6_final.gds: $(STAMPS)/metal_eco.sum
	rm -rf $(METAL_ECO_RESULTS) && mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS)
	$(ORFS) FLOW_VARIANT=metal_eco run RUN_SCRIPT=$(CURDIR)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=6_metal_eco \
	  VENC_METAL_ECO_START=$(ECO_RESULTS)/6_final.odb VENC_METAL_ECO_SDC=$(ECO_RESULTS)/6_final.sdc \
	  VENC_METAL_ECO_ROUTE=$(CURDIR)/tools/metal_eco_route.tcl VENC_METAL_ECO_SPARES=$(abspath $(METAL_ECO_SPARES)) \
	  VENC_METAL_ECO_NETS=$(abspath $(METAL_ECO_NETS)) VENC_METAL_ECO_REPORT=$(METAL_ECO_REPORTS)/6_metal_eco.txt \
	  > $(BUILD)/metal_eco.log 2>&1 || \
	  { grep -E 'metal ECO|Error' $(BUILD)/metal_eco.log | tail -20; exit 1; }
	$(ORFS) FLOW_VARIANT=metal_eco do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_1_fill.sdc $(METAL_ECO_RESULTS)/6_final.sdc
	grep -v -E '^wire above Metal3:' $(METAL_ECO_REPORTS)/6_metal_eco.txt

# Arrival windows of the configuration copies: the hold slack of every path
# into and out of them on release 1.3's layout, with sign-off's extraction,
# each corner and mode in a session of its own.
METAL_ECO_START := $(BUILD)/metal-eco-start
METAL_ECO_WINDOWS := doc/metal_eco_windows.rst
WINDOW_CORNERS := slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C

metal-eco-windows: $(ECO_RESULTS)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT)
	signoff run $(ECO_CONFIG) --only parasitics -j $(THREADS) --out $(METAL_ECO_START) > $(METAL_ECO_START).log 2>&1 || \
	  { tail -5 $(METAL_ECO_START).log; exit 1; }
	@mkdir -p $(METAL_ECO_START)/windows
	@for item in $(WINDOW_CORNERS); do for mode in func shift; do \
	  corner=$${item%%:*}; rest=$${item#*:}; cells=$${rest%%:*}; macros=$${rest#*:}; \
	  VENC_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib \
	  VENC_MACRO_LIBS="$(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/lib/$(macro)_$$macros.lib)" \
	  VENC_ODB=$(ECO_RESULTS)/6_final.odb VENC_SDC=$(SDC_DIR)/$(TOP)_$${mode}_$(GRADE).sdc VENC_SPEF=$(METAL_ECO_START)/parasitics/$$cells.spef \
	  VENC_OUTPUT=$(METAL_ECO_START)/windows/$$corner-$$mode.tsv $(PNR) scripts/metal_eco_windows.tcl \
	    > $(METAL_ECO_START)/windows/$$corner-$$mode.log 2>&1 & done; done; wait
	python3 scripts/metal_eco_windows.py --netlist $(ECO_RESULTS)/6_final.v --output $(METAL_ECO_WINDOWS) \
	  --paths $(foreach item,$(WINDOW_CORNERS),$(foreach mode,func shift,$(word 1,$(subst :, ,$(item))):$(mode)=$(METAL_ECO_START)/windows/$(word 1,$(subst :, ,$(item)))-$(mode).tsv))

# The change's clock arrivals against those windows, and the hold and setup
# of everything else on the APB root gate's tree, both layouts with
# sign-off's extraction, each corner, mode and layout in a session of its own
METAL_ECO_AFTER := $(BUILD)/metal-eco-after
METAL_ECO_TREE := _1793_

metal-eco-compare: $(METAL_ECO_RESULTS)/6_final.gds $(SDC_FUNC) $(SDC_SHIFT)
	@test -s $(METAL_ECO_START)/parasitics/slow_1p08V_125C.spef || \
	  { echo "FAIL metal-eco-compare: release 1.3's extraction is missing, make metal-eco-windows writes it"; exit 1; }
	signoff run $(METAL_ECO_CONFIG) --only parasitics -j $(THREADS) --out $(METAL_ECO_AFTER) > $(METAL_ECO_AFTER).log 2>&1 || \
	  { tail -5 $(METAL_ECO_AFTER).log; exit 1; }
	@mkdir -p $(METAL_ECO_AFTER)/compare
	@for item in $(WINDOW_CORNERS); do for mode in func shift; do for layout in before after; do \
	  corner=$${item%%:*}; rest=$${item#*:}; cells=$${rest%%:*}; macros=$${rest#*:}; \
	  if [ $$layout = before ]; then odb=$(ECO_RESULTS)/6_final.odb; spef=$(METAL_ECO_START)/parasitics/$$cells.spef; \
	  else odb=$(METAL_ECO_RESULTS)/6_final.odb; spef=$(METAL_ECO_AFTER)/parasitics/$$cells.spef; fi; \
	  VENC_CELL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib \
	  VENC_MACRO_LIBS="$(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/lib/$(macro)_$$macros.lib)" \
	  VENC_ODB=$$odb VENC_SDC=$(SDC_DIR)/$(TOP)_$${mode}_$(GRADE).sdc VENC_SPEF=$$spef VENC_TREE_NET=$(METAL_ECO_TREE) \
	  VENC_OUTPUT=$(METAL_ECO_AFTER)/compare/$$layout-$$corner-$$mode.tsv $(PNR) scripts/metal_eco_compare.tcl \
	    > $(METAL_ECO_AFTER)/compare/$$layout-$$corner-$$mode.log 2>&1 & done; done; done; wait
	python3 scripts/metal_eco_compare.py --folder $(METAL_ECO_AFTER)/compare --windows $(METAL_ECO_WINDOWS)

# The checks of the change run on every call, also when the layout is up to
# date. The patched RTL's synthesis is what its sign-off holds the layout to.
metal-eco: $(METAL_ECO_RESULTS)/6_final.gds $(ECO_NETLIST)
	@$(MAKE) --no-print-directory check-spares check-masks

# The masks that the change touched, by a comparison of the two DEFs, and
# none of the layers that its sign-off configuration holds frozen
MASKS_BEFORE = $(ECO_RESULTS)/6_final.def
MASKS_AFTER = $(METAL_ECO_RESULTS)/6_final.def

check-masks:
	@python3 scripts/metal_eco_masks.py --before $(MASKS_BEFORE) --after $(MASKS_AFTER) --config $(METAL_ECO_CONFIG) --nets $(METAL_ECO_NETS) \
	  --lef $(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)

# The metal-only change keeps the spare cell plan and every register's reach,
# and its used spares are connected as the change's list says. The fill keeps
# every cell and connection of that layout.
check-spares:
	$(CHECK_SETTINGS) VENC_STAGE=routed VENC_ODB=$(METAL_ECO_RESULTS)/6_final.odb VENC_SPARES_USED=$(METAL_ECO_SPARES) \
	  $(PNR) scripts/check_floorplan.tcl

# METAL FILL
# Unconnected fill on the routed layout after its ECO, with the kit's figures
# in flow/fill_rules.json (specification, Metal fill)
FILL_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/fill
FILL_RULES := flow/fill_rules.json
FILL_SIGNAL_SPACE = $(shell python3 -c 'import json; print(json.load(open("$(FILL_RULES)"))["layers"]["Metal2"]["non-opc"]["space_to_non_fill"])')

$(STAMPS)/fill.sum: FORCE $(ECO_RESULTS)/6_final.gds | $(STAMPS)
	$(call content_stamp,$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.sdc flow/fill.tcl $(FILL_RULES),$(call config_section,METAL FILL))

$(FILL_RESULTS)/6_final.gds: $(STAMPS)/fill.sum
	rm -rf $(FILL_RESULTS) && mkdir -p $(FILL_RESULTS) $(FILL_REPORTS)
	$(ORFS) FLOW_VARIANT=fill run RUN_SCRIPT=$(CURDIR)/flow/fill.tcl RUN_LOG_NAME_STEM=6_fill \
	  VENC_FILL_START=$(ECO_RESULTS)/6_final.odb VENC_FILL_SDC=$(ECO_RESULTS)/6_final.sdc \
	  VENC_FILL_RULES=$(CURDIR)/$(FILL_RULES) VENC_FILL_SIGNAL_SPACE=$(FILL_SIGNAL_SPACE) \
	  VENC_FILL_REPORT=$(FILL_REPORTS)/6_fill.txt > $(BUILD)/fill.log 2>&1 || \
	  { grep -E '^fill:|Error' $(BUILD)/fill.log | tail -20; exit 1; }
	$(ORFS) FLOW_VARIANT=fill do-6_report do-gds
	cp $(FILL_RESULTS)/6_1_fill.sdc $(FILL_RESULTS)/6_final.sdc
	cat $(FILL_REPORTS)/6_fill.txt

fill: $(FILL_RESULTS)/6_final.gds
	@$(MAKE) --no-print-directory check-fill-masks

# The filled DEF is the DEF after the ECO with a FILLS section added, and
# every net keeps its shapes on every layer.
FILL_MASKS_BEFORE = $(ECO_RESULTS)/6_final.def
FILL_MASKS_AFTER = $(FILL_RESULTS)/6_final.def

check-fill-masks:
	@python3 scripts/metal_eco_masks.py --before $(FILL_MASKS_BEFORE) --after $(FILL_MASKS_AFTER) \
	  --config $(DELIVERED_CONFIG) --only-fill --lef $(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)

# FILL TIMING BOUND
# Sign-off's extraction leaves fill out, so the filled layout is extracted here
# with sign-off's rules four ways: the layout without fill, the fill floating
# as the flow's extraction takes it, the fill tied to VSS, and that with a
# grounded TopMetal2 sheet over the die for the chip's layer above.
FILL_BOUND = $(BUILD)/fill-bound-$(GRADE)
FILL_BOUND_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FILL_BOUND_VARIANTS := nofill:$(ECO_RESULTS)/6_final.odb:0:0 fill:$(FILL_RESULTS)/6_final.odb:0:0 \
  ground:$(FILL_RESULTS)/6_final.odb:1:0 sheet:$(FILL_RESULTS)/6_final.odb:1:1
FILL_BOUND_SIGNOFF = $(GRADE_SIGNOFF)
FILL_BOUND_LIBS_slow = $(CHECK_VIEWS_LIBS_slow)
FILL_BOUND_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
FILL_BOUND_LIBS_fast = $(CHECK_VIEWS_LIBS_fast)
FILL_BOUND_CORNERS := slow typ fast
# Release 2.0's aims in the worst bound: insertion at most 2.5 ns, 0.2 ns
# under the specification's limit, and hold at least 0.05 ns
FILL_BOUND_INSERTION_MAX := 2.5
FILL_BOUND_HOLD_MIN := 0.05

fill-bound: final $(SDC_FUNC) $(SDC_SHIFT)
	@test -s $(FILL_BOUND_SIGNOFF)/parasitics/slow_1p08V_125C.spef || \
	  { echo "FAIL fill-bound: sign-off's slow extraction is missing, make signoff writes it"; exit 1; }
	@rm -rf $(FILL_BOUND) && mkdir -p $(FILL_BOUND)
	@for item in $(FILL_BOUND_VARIANTS); do set -- $$(echo $$item | tr : ' '); \
	  VENC_ODB=$$2 VENC_GROUND_FILL=$$3 VENC_TOP_SHEET=$$4 VENC_RULES=$(FILL_BOUND_RULES) VENC_SPEF=$(FILL_BOUND)/$$1.spef \
	  $(PNR) -threads 1 scripts/fill_extraction.tcl > $(FILL_BOUND)/$$1.extraction.log 2>&1 & done; wait
	@for item in $(FILL_BOUND_VARIANTS); do set -- $$(echo $$item | tr : ' '); \
	  grep -h '^fill extraction' $(FILL_BOUND)/$$1.extraction.log; test -s $(FILL_BOUND)/$$1.spef || \
	  { echo "FAIL fill-bound: no extraction for $$1"; exit 1; }; done
	@for item in $(FILL_BOUND_VARIANTS); do set -- $$(echo $$item | tr : ' '); for corner in $(FILL_BOUND_CORNERS); do for mode in func shift; do \
	  libs='$(FILL_BOUND_LIBS_slow)'; [ $$corner = fast ] && libs='$(FILL_BOUND_LIBS_fast)'; [ $$corner = typ ] && libs='$(FILL_BOUND_LIBS_typ)'; \
	  VENC_LIBS="$$libs" VENC_ODB=$$2 VENC_SDC=$(SDC_DIR)/$(TOP)_$${mode}_$(GRADE).sdc VENC_SPEF=$(FILL_BOUND)/$$1.spef \
	  VENC_OUTPUT=$(FILL_BOUND)/$$1-$$corner-$$mode.tsv VENC_LABEL=$$1-$$corner-$$mode \
	  $(PNR) -threads 1 scripts/fill_timing.tcl > $(FILL_BOUND)/$$1-$$corner-$$mode.log 2>&1 & done; done; done; \
	  VENC_LIBS='$(FILL_BOUND_LIBS_slow)' VENC_ODB=$(word 2,$(subst :, ,$(word 1,$(FILL_BOUND_VARIANTS)))) VENC_SDC=$(SDC_FUNC) \
	  VENC_SPEF=$(FILL_BOUND_SIGNOFF)/parasitics/slow_1p08V_125C.spef VENC_OUTPUT=$(FILL_BOUND)/signoff-slow-func.tsv \
	  VENC_LABEL=signoff-slow-func $(PNR) -threads 1 scripts/fill_timing.tcl > $(FILL_BOUND)/signoff-slow-func.log 2>&1 & wait
	python3 scripts/fill_bound.py --folder $(FILL_BOUND) --variants $(foreach item,$(FILL_BOUND_VARIANTS),$(word 1,$(subst :, ,$(item)))) \
	  --corners $(FILL_BOUND_CORNERS) --modes func shift --insertion-corner slow --insertion-limit $(FILL_BOUND_INSERTION_MAX) \
	  --hold-min $(FILL_BOUND_HOLD_MIN) --signoff $(FILL_BOUND_SIGNOFF)/report.json \
	  --signoff-arrivals $(FILL_BOUND)/signoff-slow-func.tsv --output $(FILL_BOUND)/bound.tsv

# The stages run under a lock of the build folder, so that targets which lead
# here may start side by side: the first builds, the others wait and then find
# every stage up to date.
final:
	@mkdir -p $(BUILD)
	@flock $(BUILD)/final.lock $(MAKE) --no-print-directory final-stages

final-stages: eco fill image

# DEF AFTER EACH STAGE
define write_def
	VENC_ODB=$(1) VENC_DEF=$(basename $(1)).def $(PNR) flow/write_def.tcl > $(basename $(1)).def.log 2>&1
endef

# LAYOUT PICTURE
image: $(BUILD)/venc_layout.png

$(BUILD)/venc_layout.png: $(DELIVERED)/6_final.gds
	VENC_LEFS="$(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)" VENC_DEF=$(DELIVERED)/6_final.def VENC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(BUILD)/venc_layout.log 2>&1

# HAND-OFF VIEWS
# The views are written from the routed results that make final left, and
# never start the flow. Each timing view and each mode's constraints come from
# a session of their own, so that no corner's delays leak into another's.
# The parasitics are extracted by OpenROAD from the routed DEF, because the
# router's own extraction leaves out the via resistance.
VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_DB := $(DELIVERED)/6_final.odb
VIEW_DEF := $(DELIVERED)/6_final.def
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .cdl $(foreach grade,$(GRADES),$(foreach mode,$(VIEW_MODES),_$(mode)_$(grade).sdc)) \
                $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef))
OPENROAD := openroad

# Wire capacitance against the nominal extraction, as in the sign-off parasitics
VIEW_CAP_SCALE_slow := 1.12
VIEW_CAP_SCALE_fast := 0.88

VIEW_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=views_$(2) NUM_CORES=$(VIEW_THREADS) \
  VENC_VIEWS=$(abspath $(VIEWS)) VENC_VIEW_DB=$(abspath $(VIEW_DB)) $(3) > $(VIEW_WORK)/$(2).log 2>&1 || \
  { grep -E 'Error|ERROR' $(VIEW_WORK)/$(2).log | tail -5; echo "views: see $(VIEW_WORK)/$(2).log"; exit 1; }

views: $(VIEW_FILES)

$(VIEW_DB) $(VIEW_DEF) $(DELIVERED)/6_final.v:
	@echo "views: $@ is missing, make final builds the delivered layout"; exit 1

$(VIEW_WORK):
	mkdir -p $@

$(VIEWS)/$(TOP).gds: $(VIEW_DB) | $(VIEW_WORK)
	cp $(DELIVERED)/6_final.gds $@

$(VIEWS)/$(TOP).v: $(DELIVERED)/6_final.v | $(VIEW_WORK)
	cp $< $@

# The obstructions are opened beside each signal pin by the minimum spacing of
# Metal3 and Metal4, the pin layers.
VIEW_PIN_CLEARANCE := 0.21

$(VIEWS)/$(TOP).lef: $(VIEW_DB) flow/views_abstract.tcl scripts/lef_pin_access.py | $(VIEW_WORK)
	VENC_VIEW_DB=$(VIEW_DB) VENC_VIEWS=$(VIEW_WORK) DESIGN_NAME=$(TOP) $(PNR) -threads $(VIEW_THREADS) \
	  flow/views_abstract.tcl > $(VIEW_WORK)/abstract.log 2>&1 || { tail -5 $(VIEW_WORK)/abstract.log; exit 1; }
	python3 scripts/lef_pin_access.py --clearance $(VIEW_PIN_CLEARANCE) $(VIEW_WORK)/$(TOP).lef $@

# The LVS netlist holds every cell of the routed DEF that has devices in the
# kit's cell netlists, decaps, diodes and spares included, and leaves out the
# fill cells. It is CDL, which chip LVS reads beside the kit's own netlists.
VIEW_CELL_NETLISTS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
  $(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/cdl/$(macro).cdl)

$(VIEWS)/$(TOP).cdl: $(VIEW_DEF) flow/views_lvs.tcl | $(VIEW_WORK)
	VENC_LEFS="$(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)" VENC_VIEW_DEF=$(VIEW_DEF) \
	  VENC_CELL_NETLISTS="$(VIEW_CELL_NETLISTS)" VENC_VIEW_CDL=$@ $(PNR) -threads $(VIEW_THREADS) \
	  flow/views_lvs.tcl > $(VIEW_WORK)/lvs.log 2>&1 || { tail -5 $(VIEW_WORK)/lvs.log; exit 1; }

$(VIEWS)/$(TOP)_%.spef: $(VIEW_DEF) flow/views_parasitics.tcl | $(VIEW_WORK)
	$(call VIEW_RUN,views_parasitics,parasitics_$*,CORNERS=$* OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	  VENC_VIEW_DEF=$(abspath $(VIEW_DEF)) VENC_VIEW_CAP_SCALE=$(VIEW_CAP_SCALE_$*))

# Functional constraints without driver lines, for the timing views, because
# the model would count the clock port's driver into every arc.
$(VIEW_WORK)/func_no_drivers.sdc: $(FLOW_SDC) | $(VIEW_WORK)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	@! grep -n set_driving_cell $@ || { echo "views: a driver line of $< is left in $@"; exit 1; }

$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(VIEW_DB) $(VIEW_WORK)/func_no_drivers.sdc flow/views_timing.tcl
	$(call VIEW_RUN,views_timing,timing_$*,CORNERS=$* VENC_VIEW_SDC=$(abspath $(VIEW_WORK)/func_no_drivers.sdc))

# One set of constraints for each grade and mode
$(VIEWS)/$(TOP)_%.sdc: $(VIEW_DB) $(SDC_DIR)/$(TOP)_%.sdc flow/views_sdc.tcl \
                     $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
	$(call VIEW_RUN,views_sdc,sdc_$*,VENC_VIEW_MODE=$* VENC_VIEW_SDC=$(abspath $(SDC_DIR)/$(TOP)_$*.sdc))

# VIEW CHECK
# The abstract is held to the routed DEF and the outline, the LVS netlist to
# the DEF's cells and connections, and each timing view is timed in a wrapper
# against the port slacks of the sign-off run on the same layout. The block's
# own timing runs in OpenROAD, which reads the port budgets' reference pins as
# sign-off does.
CHECK_VIEWS_INPUTS = $(VIEW_FILES)
CHECK_VIEWS_LEF = $(VIEWS)/$(TOP).lef
CHECK_VIEWS_GDS = $(VIEWS)/$(TOP).gds
CHECK_VIEWS_GDS_LAYERS = Metal1=8 Metal2=10 Metal3=30 Metal4=50 Metal5=67 TopMetal1=126
CHECK_VIEWS_FILL_DATATYPE = 22
CHECK_VIEWS_CDL = $(VIEWS)/$(TOP).cdl
CHECK_VIEWS_PIN_PLAN = $(PIN_PLAN)
CHECK_VIEWS_LIB_slow = $(VIEWS)/$(TOP)_slow.lib
CHECK_VIEWS_LIB_fast = $(VIEWS)/$(TOP)_fast.lib
CHECK_VIEWS_SIGNOFF = $(GRADE_SIGNOFF)
CHECK_VIEWS_WORK = $(BUILD)/views-check-$(GRADE)
CHECK_VIEWS_OUTLINE = 2241.1 1723.7
CHECK_VIEWS_TOLERANCE = 0.050
# The clk pin's load on the chip's clock driver, with the pin buffer beside it
CHECK_VIEWS_MAX_CAPACITANCE = clk=0.03

CHECK_VIEWS_CORNER_slow = slow_1p08V_125C
CHECK_VIEWS_CORNER_fast = fast_1p32V_m40C
CHECK_VIEWS_VOLTAGE_slow = 1.08
CHECK_VIEWS_VOLTAGE_fast = 1.32
CHECK_VIEWS_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_VIEWS_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

check-views: $(CHECK_VIEWS_INPUTS) $(SDC_FUNC)
	@python3 scripts/check_views.py --lef $(CHECK_VIEWS_LEF) --def $(DELIVERED)/6_final.def \
	  --outline $(CHECK_VIEWS_OUTLINE) --pin-plan $(CHECK_VIEWS_PIN_PLAN) --pin-clearance $(VIEW_PIN_CLEARANCE) \
	  --supply-layer TopMetal1 $(addprefix --max-capacitance ,$(CHECK_VIEWS_MAX_CAPACITANCE)) \
	  --obstruction-layers Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 \
	  --gds $(CHECK_VIEWS_GDS) --gds-layers $(CHECK_VIEWS_GDS_LAYERS) --fill-datatype $(CHECK_VIEWS_FILL_DATATYPE) \
	  $(foreach corner,$(VIEW_CORNERS),--liberty $(corner)=$(CHECK_VIEWS_LIB_$(corner)) \
	    --voltage $(corner)=$(CHECK_VIEWS_VOLTAGE_$(corner)) --signoff-corner $(corner)=$(CHECK_VIEWS_CORNER_$(corner)) \
	    --libs $(corner)='$(CHECK_VIEWS_LIBS_$(corner))') \
	  --lefs $(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS) --signoff $(CHECK_VIEWS_SIGNOFF) \
	  --lvs-netlist $(CHECK_VIEWS_CDL) --cell-netlists $(VIEW_CELL_NETLISTS) \
	  --sdc $(SDC_FUNC) --cell $(TOP) --block-sta '$(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit' \
	  --view-sta '$(PNR) -threads $(VIEW_THREADS)' --work $(CHECK_VIEWS_WORK) --tolerance $(CHECK_VIEWS_TOLERANCE)

# FAILING VIEWS
# Each bad view is made in a scratch folder from a good one, and its case
# passes only when the check names the fault that was put in.
VIEWS_BAD = $(BUILD)/views-bad
CHECK_VIEWS_BAD = $(MAKE) --no-print-directory CHECK_VIEWS_INPUTS= CHECK_VIEWS_WORK=$(VIEWS_BAD)/check

define views_fail
	@echo "check-views with $(1):"
	@if $(CHECK_VIEWS_BAD) $(2) check-views > $(VIEWS_BAD)/$(3).log 2>&1; then \
	  cat $(VIEWS_BAD)/$(3).log; echo "check-views passed $(1)"; exit 1; fi
	@grep -E '^  (lef|lvs|liberty)|^FAIL' $(VIEWS_BAD)/$(3).log
	@grep -q '$(4)' $(VIEWS_BAD)/$(3).log || { echo "check-views stopped without naming $(1)"; exit 1; }
	@echo "check-views failed as it must"
endef

check-views-bad: $(VIEW_FILES)
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@python3 scripts/views_bad.py move-pin --pin out_valid --by 10 $(VIEWS)/$(TOP).lef $(VIEWS_BAD)/moved_pin.lef
	@python3 scripts/views_bad.py move-plan-pin --pin out_valid --by 0.42 $(PIN_PLAN) $(VIEWS_BAD)/moved_plan.csv
	@python3 scripts/views_bad.py drop-port --pin msk_ready $(VIEWS)/$(TOP)_slow.lib $(VIEWS_BAD)/dropped_port.lib
	@python3 scripts/views_bad.py shift-arc --pin pix_ready --by 0.1 $(VIEWS)/$(TOP)_fast.lib $(VIEWS_BAD)/shifted_arc.lib
	@python3 scripts/views_bad.py set-capacitance --pin clk --by 0.126 $(VIEWS)/$(TOP)_slow.lib $(VIEWS_BAD)/clk_load.lib
	@python3 scripts/views_bad.py drop-instance --cell sg13g2_decap_8 $(VIEWS)/$(TOP).cdl $(VIEWS_BAD)/dropped_decap.cdl
	@python3 scripts/views_bad.py move-net --cell sg13g2_nand2_1 --net VSS VDD $(VIEWS)/$(TOP).cdl $(VIEWS_BAD)/shorted_supply.cdl
	@python3 scripts/views_bad.py add-fill --pin out_valid --by 0.1 --lef $(VIEWS)/$(TOP).lef \
	  --gds-layers $(CHECK_VIEWS_GDS_LAYERS) --fill-datatype $(CHECK_VIEWS_FILL_DATATYPE) \
	  $(VIEWS)/$(TOP).gds $(VIEWS_BAD)/fill_in_opening.gds
	$(call views_fail,a LEF pin moved by 10 um,CHECK_VIEWS_LEF=$(VIEWS_BAD)/moved_pin.lef,moved_pin,lef: pin out_valid: shapes differ)
	$(call views_fail,a pin one track off the pin plan,CHECK_VIEWS_PIN_PLAN=$(VIEWS_BAD)/moved_plan.csv,moved_plan,lef: pin out_valid on Metal3 at 2240.760 462.420$(COMMA) the pin plan has Metal3 at 2240.760 462.840)
	$(call views_fail,an obstruction over the pins,CHECK_VIEWS_LEF=$(VIEW_WORK)/$(TOP).lef,covered_pins,lef: pin apb_paddr\[0\] on Metal4 lies under an obstruction)
	$(call views_fail,a Liberty port removed,CHECK_VIEWS_LIB_slow=$(VIEWS_BAD)/dropped_port.lib,dropped_port,liberty slow: port msk_ready is missing)
	$(call views_fail,a Liberty arc 100 ps late,CHECK_VIEWS_LIB_fast=$(VIEWS_BAD)/shifted_arc.lib,shifted_arc,liberty fast: port pix_ready setup)
	$(call views_fail,a clk pin of 0.126 pF,CHECK_VIEWS_LIB_slow=$(VIEWS_BAD)/clk_load.lib,clk_load,liberty slow: port clk presents 0.1260 pF$(COMMA) more than 0.03 pF)
	$(call views_fail,a decap left out of the LVS netlist,CHECK_VIEWS_CDL=$(VIEWS_BAD)/dropped_decap.cdl,dropped_decap,lvs: instance [^ ]* (sg13g2_decap_8) of the DEF is missing)
	$(call views_fail,a VSS pin on VDD in the LVS netlist,CHECK_VIEWS_CDL=$(VIEWS_BAD)/shorted_supply.cdl,shorted_supply,lvs: instance [^ ]* pin VSS is on VDD$(COMMA) the DEF has VSS)
	$(call views_fail,a fill shape in a pin opening,CHECK_VIEWS_GDS=$(VIEWS_BAD)/fill_in_opening.gds,fill_in_opening,lef: fill on Metal3 at 2240.520 463.120 lies in the opening of pin out_valid)

# CI FLOW
# Through placement, then the flow's own gates, the equivalence check of the
# placed netlist and the early sign-off run at each grade.
ci-flow: $(RESULTS)/3_place.odb
	VENC_ODB=$(RESULTS)/3_place.odb VENC_SDC=$(FLOW_SDC) $(PNR) scripts/flow_gate.tcl
	$(MAKE) flow-check
	$(MAKE) equivalence
	signoff run $(BASE_CONFIG) --early $(RESULTS)/3_place.def
	signoff run $(GRADE_CONFIG_130) --early $(RESULTS)/3_place.def --out $(BUILD)/signoff-early-130

CHECK_SETTINGS = VENC_SDC=$(FLOW_SDC) VENC_ROUTING_TCL=flow/routing_layers.tcl VENC_PIN_PLAN=$(PIN_PLAN) \
  $(foreach v,VENC_DIE_AREA VENC_CORE_AREA VENC_MACRO_HALO VENC_GATE_BANK_RADIUS VENC_ROW_GAP MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
    VENC_PIN_LAYER_H VENC_PIN_LAYER_V VENC_PIN_PITCH VENC_PIN_GROUP_GAP VENC_PIN_LENGTH VENC_SPARE_PITCH VENC_SPARE_INSET \
    VENC_SPARE_ROW_WIDTH VENC_SPARE_KINDS VENC_SPARE_APB_GROUPS VENC_SPARE_APB_KINDS VENC_SPARE_TIE VENC_SPARE_TIE_FANOUT \
    VENC_SPARE_NEAR VENC_SPARE_REACH,$(v)="$(call config_value,$(v))")

# PIN PLAN
# The table is frozen: it is renewed only for an announced pin change, from
# the floorplan of the design, and the floorplan check holds every layout to it.
PIN_PLAN := flow/pin_plan.csv
PIN_PLAN_SETTINGS = $(foreach v,VENC_MACRO_HALO VENC_PIN_LAYER_H VENC_PIN_LAYER_V VENC_PIN_PITCH VENC_PIN_GROUP_GAP VENC_PIN_LENGTH,$(v)="$(call config_value,$(v))")

pin-plan: $(RESULTS)/2_floorplan.odb
	$(PIN_PLAN_SETTINGS) VENC_ODB=$(RESULTS)/2_floorplan.odb VENC_PIN_PLAN_OUT=$(PIN_PLAN) $(PNR) scripts/pin_plan_table.tcl

# PORT PATHS
# Worst setup and hold through each pin plan group, and its farthest port
# register, on the delivered layout with sign-off's slow extraction. The
# block's timing runs in OpenROAD, which reads the port budgets' reference
# pins as sign-off does.
port-paths: $(DELIVERED)/6_final.def $(SDC_FUNC)
	@test -s $(CHECK_VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef || \
	  { echo "port-paths: sign-off's slow extraction is missing, make signoff writes it"; exit 1; }
	VENC_LIBS="$(VENC_CELL_LIBS) $(VENC_MACRO_LIBS)" VENC_LEFS="$(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)" \
	  VENC_DEF=$(DELIVERED)/6_final.def VENC_SDC=$(SDC_FUNC) VENC_SPEF=$(CHECK_VIEWS_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  VENC_PIN_PLAN=$(PIN_PLAN) $(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit scripts/port_paths.tcl \
	  > $(BUILD)/port_paths_$(GRADE).log 2>&1 || { tail -5 $(BUILD)/port_paths_$(GRADE).log; exit 1; }
	@sed -n '/^group /,$$p' $(BUILD)/port_paths_$(GRADE).log | grep -v '^\[WARNING'

# CLOCK INSERTION PARTS
# Every clk register clock pin's latest arrival at the slow corner on the
# delivered layout, split at its root and leaf gates, with the flow's
# extraction as the insertion check reads it
INSERTION_PARTS = $(BUILD)/insertion-parts-$(GRADE)

insertion-parts: $(DELIVERED)/6_final.def $(SDC_FUNC)
	@mkdir -p $(INSERTION_PARTS)
	VENC_LIBS="$(VENC_CELL_LIBS) $(VENC_MACRO_LIBS)" VENC_ODB=$(DELIVERED)/6_final.odb VENC_SDC=$(SDC_FUNC) \
	  VENC_SPEF=$(DELIVERED)/6_final.spef VENC_OUTPUT=$(INSERTION_PARTS)/parts.tsv \
	  $(PNR) scripts/insertion_parts.tcl > $(INSERTION_PARTS)/parts.log 2>&1 || { tail -5 $(INSERTION_PARTS)/parts.log; exit 1; }
	@grep '^insertion parts' $(INSERTION_PARTS)/parts.log

# SCAN PORT WIRES
# Each scan port's distance from its pin to its chain's end flop, and the
# buffers between, on the delivered layout
scan-ends: $(DELIVERED)/6_final.def
	python3 scripts/scan_ends.py --def $(DELIVERED)/6_final.def

# SPARE CELL MAP
# The map in the integration notes, from the delivered layout
spare-map: $(DELIVERED)/6_final.def
	python3 scripts/spare_map.py --def $(DELIVERED)/6_final.def --output doc/spare_map.rst

# DECAP CAPACITANCE
# Supply capacitance of each decap cell from an AC analysis of the kit's cell
# netlist at the three corners, and the total over the delivered layout.
decap-capacitance: $(DELIVERED)/6_final.def
	python3 scripts/decap_capacitance.py --out $(BUILD)/decap --def $(DELIVERED)/6_final.def

flow-check:
	$(CHECK_SETTINGS) VENC_STAGE=floorplan VENC_ODB=$(RESULTS)/2_floorplan.odb $(PNR) scripts/check_floorplan.tcl
	$(CHECK_SETTINGS) VENC_STAGE=placed VENC_ODB=$(RESULTS)/3_place.odb $(PNR) scripts/check_floorplan.tcl

# The check must fail on a layout that breaks the targets.
check-cases:
	! $(CHECK_SETTINGS) VENC_STAGE=all VENC_ODB=tests/cases/check_floorplan_bad.def \
	  $(PNR) scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)
	@if $(CHECK_SETTINGS) VENC_STAGE=pins VENC_ODB=tests/cases/pin_moved_one_track/venc.def \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/pin_moved_one_track.log 2>&1; then \
	  cat $(BUILD)/pin_moved_one_track.log; echo "check-cases: the floorplan check passed a pin moved by one track"; exit 1; fi
	@grep -E '^(PASS|FAIL) +pin' $(BUILD)/pin_moved_one_track.log
	@grep -q '^FAIL pins at the plan .*out_data\[7\] at 2240.760 419.160' $(BUILD)/pin_moved_one_track.log || \
	  { echo "check-cases: the floorplan check failed without naming out_data[7] off the plan"; exit 1; }
	@if $(CHECK_SETTINGS) VENC_STAGE=pins VENC_ODB=tests/cases/pin_moved_one_track/scan_out_7.def \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/scan_out_7_one_track.log 2>&1; then \
	  cat $(BUILD)/scan_out_7_one_track.log; echo "check-cases: the floorplan check passed a moved scan pin one track off"; exit 1; fi
	@grep -q '^FAIL pins at the plan .*scan_out\[7\] at 1246.080 1723.320' $(BUILD)/scan_out_7_one_track.log || \
	  { grep -E '^(PASS|FAIL) +pin' $(BUILD)/scan_out_7_one_track.log; echo "check-cases: the floorplan check failed without naming scan_out[7] off the plan"; exit 1; }
	@echo "check-cases: the floorplan check fails on a pin moved by one track, in the frozen plan and in pin plan 2.0's north scan group, as it must"
	@if $(CHECK_SETTINGS) VENC_STAGE=spares VENC_ODB=tests/cases/spare_floating_input/venc.def \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/spare_floating_input.log 2>&1; then \
	  cat $(BUILD)/spare_floating_input.log; echo "check-cases: the floorplan check passed a spare with a floating input"; exit 1; fi
	@grep -q '^FAIL spare ties .*spare_1200_1612_mux2_1_0/S is not tied by its group' $(BUILD)/spare_floating_input.log || \
	  { echo "check-cases: the floorplan check failed without naming the floating spare input"; exit 1; }
	@python3 tests/cases/spare_floating_input/cut.py tests/cases/spare_floating_input/venc.def $(BUILD)/spare_group_missing.def \
	  --drop-group spare_1010_0293
	@if $(CHECK_SETTINGS) VENC_STAGE=spares VENC_ODB=$(BUILD)/spare_group_missing.def \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/spare_group_missing.log 2>&1; then \
	  cat $(BUILD)/spare_group_missing.log; echo "check-cases: the floorplan check passed a missing spare group"; exit 1; fi
	@grep -q '^FAIL spare groups .*spare_1010_0293 missing' $(BUILD)/spare_group_missing.log || \
	  { echo "check-cases: the floorplan check failed without naming the missing spare group"; exit 1; }
	@echo "check-cases: the floorplan check fails on a floating spare input and on a missing spare group, as it must"
	@if $(MAKE) --no-print-directory eco-rtl ECO_PATCH=tests/cases/eco_patch_stale.patch ECO_RTL_DIR=$(BUILD)/eco-rtl-stale \
	  STAMPS=$(BUILD)/stamps-stale > $(BUILD)/eco_patch_stale.log 2>&1; then \
	  cat $(BUILD)/eco_patch_stale.log; echo "check-cases: eco-rtl applied a patch whose context rtl/ does not hold"; exit 1; fi
	@grep -q '^FAIL eco-rtl: tests/cases/eco_patch_stale.patch does not apply to rtl/' $(BUILD)/eco_patch_stale.log || \
	  { cat $(BUILD)/eco_patch_stale.log; echo "check-cases: eco-rtl stopped without naming the patch"; exit 1; }
	@echo "check-cases: eco-rtl fails on a patch that does not apply to rtl/, as it must"
	@python3 tests/cases/spare_use/rewire.py tests/cases/spare_floating_input/venc.def $(BUILD)/spare_use.def \
	  --list tests/cases/spare_use/used.tsv --connect spare_1200_1612_mux2_1_0 S spare_1200_1612_tie_1 \
	  --connect spare_1200_1612_nor2_1_2 A spare_1200_1612_tie_6 --connect spare_1200_1612_nor2_1_2 B spare_1200_1612_tie_6
	@$(CHECK_SETTINGS) VENC_STAGE=spares VENC_ODB=$(BUILD)/spare_use.def VENC_SPARES_USED=tests/cases/spare_use/used.tsv \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/spare_use.log 2>&1 || \
	  { cat $(BUILD)/spare_use.log; echo "check-cases: the floorplan check failed spares used as their list gives"; exit 1; }
	@grep -E '^(PASS|FAIL) +spare (ties|list|use)' $(BUILD)/spare_use.log
	@python3 tests/cases/spare_use/rewire.py $(BUILD)/spare_use.def $(BUILD)/spare_unused_untied.def \
	  --connect spare_1200_1612_nand2_1_2 A u_apb.u_core.capture_n
	@if $(CHECK_SETTINGS) VENC_STAGE=spares VENC_ODB=$(BUILD)/spare_unused_untied.def VENC_SPARES_USED=tests/cases/spare_use/used.tsv \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/spare_unused_untied.log 2>&1; then \
	  cat $(BUILD)/spare_unused_untied.log; echo "check-cases: the floorplan check passed an unlisted spare on a net"; exit 1; fi
	@grep -q '^FAIL spare ties .*spare_1200_1612_nand2_1_2/A is not tied by its group' $(BUILD)/spare_unused_untied.log || \
	  { echo "check-cases: the floorplan check failed without naming the unlisted spare input"; exit 1; }
	@python3 tests/cases/spare_use/rewire.py $(BUILD)/spare_use.def $(BUILD)/spare_used_on_tie.def \
	  --connect spare_1200_1612_slgcp_1_1 GATE spare_1200_1612_tie_1
	@if $(CHECK_SETTINGS) VENC_STAGE=spares VENC_ODB=$(BUILD)/spare_used_on_tie.def VENC_SPARES_USED=tests/cases/spare_use/used.tsv \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/spare_used_on_tie.log 2>&1; then \
	  cat $(BUILD)/spare_used_on_tie.log; echo "check-cases: the floorplan check passed a used spare left on its tie net"; exit 1; fi
	@grep -q '^FAIL spare use .*spare_1200_1612_slgcp_1_1/GATE is on the tie net spare_1200_1612_tie_1, the list gives u_apb.u_core.staged_enable' \
	  $(BUILD)/spare_used_on_tie.log || \
	  { echo "check-cases: the floorplan check failed without naming the used spare input on its tie net"; exit 1; }
	@rm -f $(BUILD)/spare_use_missing.tsv
	@if $(CHECK_SETTINGS) VENC_STAGE=spares VENC_ODB=$(BUILD)/spare_use.def VENC_SPARES_USED=$(BUILD)/spare_use_missing.tsv \
	  $(PNR) scripts/check_floorplan.tcl > $(BUILD)/spare_use_missing.log 2>&1; then \
	  cat $(BUILD)/spare_use_missing.log; echo "check-cases: the floorplan check passed without its list of used spares"; exit 1; fi
	@grep -q '^FAIL spare list .*spare_use_missing.tsv is missing or empty' $(BUILD)/spare_use_missing.log || \
	  { echo "check-cases: the floorplan check failed without naming the missing list"; exit 1; }
	@echo "check-cases: the floorplan check passes spares used as their list gives, and fails an unlisted spare on a net, a used spare on its tie net and a missing list, as it must"
	@sed 's/"period_ns": 7.69/"period_ns": 8.51/' designs/venc_130.json > $(BUILD)/venc_130_stale.json
	@if python3 scripts/grade_design.py --grade 130 --output $(BUILD)/venc_130_stale.json --check > $(BUILD)/grade_design_stale.log 2>&1; then \
	  cat $(BUILD)/grade_design_stale.log; echo "check-cases: the grade design check passed a description at the other grade's period"; exit 1; fi
	@grep -q '^FAIL grade-design: .*venc_130_stale.json is not design.json at the grade.s period 7.69 ns' $(BUILD)/grade_design_stale.log || \
	  { cat $(BUILD)/grade_design_stale.log; echo "check-cases: the grade design check failed without naming the stale description"; exit 1; }
	@echo "check-cases: the grade design check fails on a description at the other grade's period, as it must"

# EQUIVALENCE
equivalence: $(RESULTS)/3_place.odb
	VENC_EQUIV_DIR=$(BUILD)/equivalence VENC_PLACED=$(RESULTS)/3_place.odb $(EQUIV_RUN)

# EQUIVALENCE OF TWO NETLISTS
# The synthesized netlist against GOLDEN_NETLIST, another synthesis of the
# design (for example from an earlier commit), register by register.
equivalence-netlists: $(NETLIST)
	@test -s "$(GOLDEN_NETLIST)" || { echo "FAIL equivalence-netlists: GOLDEN_NETLIST is not a netlist"; exit 1; }
	VENC_EQUIV_DIR=$(BUILD)/equivalence-netlists VENC_GOLDEN=$(GOLDEN_NETLIST) VENC_CANDIDATE=$(NETLIST) $(EQUIV_NETLISTS_RUN)

# UNIT TESTS
include $(wildcard tests/unit/*/unit.mk)

unit: unit-predict unit-predict-verilator unit-transform unit-output unit-output-proof unit-linestore unit-control unit-control-bad unit-ratectl unit-gates

# RATE ESTIMATE
# Cost tables from the model's bits on the test pictures, and the estimate's
# error against the real bits, as given in the specification.
RATE_FILES := model/venc_model_pkg.sv tests/cases/venc_cases_pkg.sv tests/rate/rate_tables.sv

rate-tables:
	$(SIM) -I model --top rate_tables $(RATE_FILES) +calibrate

rate-error:
	$(SIM) -I model --top rate_tables $(RATE_FILES)

# Estimate and coded bits of flat lines at random levels, whose detail the
# activity, counted along the line, does not see
rate-probe:
	$(SIM) -I model --top rate_probe_lines model/venc_model_pkg.sv tests/cases/venc_cases_pkg.sv tests/rate/rate_probe_lines.sv

# The model's tables (which the rate controller's unit test holds the RTL to)
# must be those that the calibration gives, and the running excess on the test
# pictures must stay within the part of RATE_TARGET left for it.
RATE_CHECK_MODEL ?= model

check-rate:
	@mkdir -p $(BUILD)/rate
	@$(SIM) -I $(RATE_CHECK_MODEL) --top rate_tables $(RATE_CHECK_MODEL)/venc_model_pkg.sv $(filter-out model/%,$(RATE_FILES)) +calibrate \
	  > $(BUILD)/rate/tables.log 2>&1 || { tail -5 $(BUILD)/rate/tables.log; echo "FAIL rate-tables: the calibration run failed"; exit 1; }
	@python3 scripts/rate_tables_check.py --model $(RATE_CHECK_MODEL)/venc_model_rate.svh --log $(BUILD)/rate/tables.log
	@$(SIM) -I $(RATE_CHECK_MODEL) --top rate_tables $(RATE_CHECK_MODEL)/venc_model_pkg.sv $(filter-out model/%,$(RATE_FILES)) \
	  > $(BUILD)/rate/error.log 2>&1 || { tail -3 $(BUILD)/rate/error.log; echo "FAIL rate-error: see $(BUILD)/rate/error.log"; exit 1; }
	@echo "PASS rate-error: $$(grep -h '^excess of the real level over the rule.s bound, all stripes' $(BUILD)/rate/error.log)"

# The same with release 2.1's tables, which must fail
check-rate-bad:
	@rm -rf $(BUILD)/rate-bad && mkdir -p $(BUILD)/rate-bad/model
	@cp model/*.sv model/*.svh $(BUILD)/rate-bad/model/
	@cp tests/cases/rate_model_release_2_1.svh $(BUILD)/rate-bad/model/venc_model_rate.svh
	@! $(MAKE) --no-print-directory check-rate RATE_CHECK_MODEL=$(BUILD)/rate-bad/model BUILD=$(BUILD)/rate-bad || \
	  { echo "FAIL check-rate-bad: release 2.1's tables passed"; exit 1; }
	@echo "PASS check-rate-bad: release 2.1's tables fail"

# PROJECT CHECKS
-include checks.mk

# LANE COUNTS
# The top-level testbench at 7, 8 and 12 transform lanes: the workload, the
# tail-heavy blocks, a frame with every MB on the transform path and the
# output stalls that raise the common hold.
LANES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LANES_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  $(LANES_CELLS)/sg13g2_udp.v $(LANES_CELLS)/sg13g2_stdcell.v \
  $(foreach m,1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x64_c2_bm_bist 2P_256x32_c2_bm_bist,$(LANES_SRAMS)/RM_IHPSG13_$(m).v) \
  tests/lanes/lanes_override.sv

lanes:
	@mkdir -p $(BUILD)/lanes
	@failed=0; for lanes in 7 8 12; do for run in workload tail transform stalls; do \
	  log=$(BUILD)/lanes/$$lanes-$$run.log; \
	  $(SIM) $(call SIM_OPTIONS,venc_tb lanes_override,model tb,1ns/1ps,FUNCTIONAL LANES=$$lanes) \
	    $(LANES_FILES) +test=$$run +period_ns=$(GRADE_PERIOD) +lanes=$$lanes > $$log 2>&1; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS'; then \
	    echo "PASS $$lanes lanes, $$run at $(GRADE_PERIOD) ns: $$(grep -h -E 'FIGURE samples_per_cycle|^samples per cycle|^stripes 2 to 8|^input holds' $$log | tr '\n' ' ')"; \
	  else echo "FAIL $$lanes lanes, $$run: see $$log"; failed=1; fi; done; done; exit $$failed

# WHOLE FRAME ON A SLOW LINK
# The bench's slow-link case over all 90 stripes of a 720p frame, with the
# output 1% slower than 250 Mb/s at 720p50 input timing. It runs outside the
# sign-off bench, whose runs have a time limit.
LINK_FRAME_STRIPES := 90
LINK_FRAME_FILES = $(filter-out tests/lanes/%,$(LANES_FILES))

link-frame:
	@mkdir -p $(BUILD)/link-frame
	@start=$$(date +%s); log=$(BUILD)/link-frame/slow.log; \
	  $(SIM) $(call SIM_OPTIONS,venc_tb,model tb,1ns/1ps,FUNCTIONAL) $(LINK_FRAME_FILES) \
	    +test=link +case=slow +slow_stripes=$(LINK_FRAME_STRIPES) +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); grep -h -E '^link case|^BENCH' $$log; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS' && grep -q '^link case slow: PASS' $$log; then \
	    echo "PASS link-frame: $(LINK_FRAME_STRIPES) stripes at $(GRADE_PERIOD) ns in $$seconds s"; \
	  else echo "FAIL link-frame: see $$log ($$seconds s)"; exit 1; fi

# WHOLE FRAME OF GRAIN
# The bench's grain case over all 90 stripes, each with its own phase and a
# grain amplitude drawn from 16 to 49, at 720p50 input timing and 250 Mb/s.
# Within the operating limit, no pixel may be refused.
LINK_GRAIN_STRIPES := 90
LINK_GRAIN_LOWEST := 16

link-grain:
	@mkdir -p $(BUILD)/link-grain
	@start=$$(date +%s); log=$(BUILD)/link-grain/grain.log; \
	  $(SIM) $(call SIM_OPTIONS,venc_tb,model tb,1ns/1ps,FUNCTIONAL) $(LINK_FRAME_FILES) \
	    +test=link +case=grain +grain_stripes=$(LINK_GRAIN_STRIPES) +grain_lowest=$(LINK_GRAIN_LOWEST) \
	    +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); grep -h -E '^link case|^BENCH' $$log; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS' && grep -q '^link case grain: PASS' $$log; then \
	    echo "PASS link-grain: $(LINK_GRAIN_STRIPES) stripes at $(GRADE_PERIOD) ns in $$seconds s"; \
	  else echo "FAIL link-grain: see $$log ($$seconds s)"; exit 1; fi

# GRAIN ON LINE 7
# The bench's line7 case: 24 stripes, every MB masked, with strong grain on
# line 7 of each stripe only, at 720p50 input timing and 250 Mb/s. The
# activity measure does not see that cost, and no pixel may be refused.
LINK_LINE7_STRIPES := 24

.PHONY: link-line7
link-line7:
	@mkdir -p $(BUILD)/link-line7
	@start=$$(date +%s); log=$(BUILD)/link-line7/line7.log; \
	  $(SIM) $(call SIM_OPTIONS,venc_tb,model tb,1ns/1ps,FUNCTIONAL) $(LINK_FRAME_FILES) \
	    +test=link +case=line7 +line7_stripes=$(LINK_LINE7_STRIPES) +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); grep -h -E '^link case|^BENCH' $$log; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS' && grep -q '^link case line7: PASS' $$log; then \
	    echo "PASS link-line7: $(LINK_LINE7_STRIPES) stripes at $(GRADE_PERIOD) ns in $$seconds s"; \
	  else echo "FAIL link-line7: see $$log ($$seconds s)"; exit 1; fi

# GRAIN ON LINE 7 AFTER FLAT STRIPES
# The bench's onset case: 24 stripes, every MB masked, flat stripes that keep
# q at 16 and the line-7 grain from stripe 16 on, at 720p50 input timing and
# 250 Mb/s. No pixel may be refused. The probe counts the decisions whose RBUF
# level moved in the decision cycle.
LINK_ONSET_STRIPES := 24

.PHONY: link-onset
link-onset:
	@mkdir -p $(BUILD)/link-onset
	@start=$$(date +%s); log=$(BUILD)/link-onset/onset.log; \
	  $(SIM) $(call SIM_OPTIONS,venc_tb decision_probe,model tb,1ns/1ps,FUNCTIONAL) $(LINK_FRAME_FILES) tests/checks/decision_probe.sv \
	    +test=link +case=onset +onset_stripes=$(LINK_ONSET_STRIPES) +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); grep -h -E '^link case|^BENCH' $$log; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS' && grep -q '^link case onset: PASS' $$log; then \
	    echo "PASS link-onset: $(LINK_ONSET_STRIPES) stripes at $(GRADE_PERIOD) ns in $$seconds s"; \
	  else echo "FAIL link-onset: see $$log ($$seconds s)"; exit 1; fi

# DECISION CYCLES
# The bench's stripe_ends run with the probe that sees inside the design, so
# that its frame of line-7 grain must show decisions whose RBUF level moved
# in the decision cycle. The sign-off bench runs it without the probe.
.PHONY: bench-decisions
bench-decisions:
	@mkdir -p $(BUILD)/bench-decisions
	@log=$(BUILD)/bench-decisions/stripe_ends.log; \
	  $(SIM) $(call SIM_OPTIONS,venc_tb decision_probe,model tb,1ns/1ps,FUNCTIONAL) $(LINK_FRAME_FILES) tests/checks/decision_probe.sv \
	    +test=stripe_ends +seed=4 +period_ns=$(GRADE_PERIOD) > $$log 2>&1; \
	  grep -h -E '^stripe_ends decision cycles|^BENCH' $$log; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS' && grep -q '^stripe_ends decision cycles: [0-9]* decisions with an RBUF write' $$log; then \
	    echo "PASS bench-decisions at $(GRADE_PERIOD) ns"; \
	  else echo "FAIL bench-decisions: see $$log"; exit 1; fi

# TESTBENCH AND SIGN-OFF
# Each partial run gets a folder of its own, since a run empties its folder.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff-bench-$(GRADE)

# The bench, coverage and mutants at the faster grade, and the bench at the
# other grade too
ci:
	signoff run $(GRADE_CONFIG_130) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-ci
	signoff run $(GRADE_CONFIG_117_5) --only lock,design,bench -j 8 --out $(BUILD)/signoff-ci-117_5
	$(MAKE) check-grade-designs
	$(MAKE) check-rate check-rate-bad
	$(MAKE) ci-flow
	$(MAKE) check-cases

# The sign-off command and the project checks judge the same layout, at each
# grade of SIGNOFF_GRADES side by side, and the target fails when any fails.
# Each grade's output goes to build/venc/signoff-GRADE.log and is shown at the
# end. SIGNOFF_FLAGS passes options to the command, such as --record for a run
# whose figures are to be kept.
SIGNOFF_FLAGS ?=
SIGNOFF_GRADES ?= $(GRADES)

define grades_side_by_side
	@mkdir -p $(BUILD); pids=; for grade in $(SIGNOFF_GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade $(1) > $(BUILD)/$(1)-$$grade.log 2>&1 & pids="$$pids $$!"; done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for grade in $(SIGNOFF_GRADES); do echo "== $(1), grade $$grade"; tail -n 60 $(BUILD)/$(1)-$$grade.log; done; \
	  if [ $$status -eq 0 ]; then echo "$(1): every grade passes ($(SIGNOFF_GRADES))"; \
	  else echo "$(1): FAIL at a grade, see above"; fi; exit $$status
endef

signoff: final
	$(call grades_side_by_side,signoff-grade)

signoff-grade:
	@status=0; signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	  $(MAKE) --no-print-directory check-own || status=1; \
	  if [ $$status -eq 0 ]; then echo "signoff: the sign-off command and every project check pass at grade $(GRADE)"; \
	  else echo "signoff: FAIL at grade $(GRADE), see the sign-off report and the project checks above"; fi; exit $$status

# The kit's density rules on the delivered layout, drc alone, in a folder of
# its own for each grade. It ends with drc open on the TopMetal2 minimum alone,
# which the chip meets (signoff/pending).
signoff-density: final
	$(call grades_side_by_side,signoff-density-grade)

signoff-density-grade:
	@status=0; signoff run $(DENSITY_CONFIG) --only drc -j $(THREADS) --out $(BUILD)/signoff-density-$(GRADE) || status=1; \
	  python3 scripts/density_figures.py $(DELIVERED)/6_final.gds --top $(TOP) --die $(wordlist 3,4,$(call config_value,VENC_DIE_AREA)) \
	    --output $(BUILD)/signoff-density-$(GRADE)/density_figures.tsv || status=1; exit $$status

# The release bars on the delivered layout, after a --record run, in a folder
# of its own for each grade so that the recorded run's report and extraction
# stay
signoff-release: final
	$(call grades_side_by_side,signoff-release-grade)

signoff-release-grade:
	signoff run $(SIGNOFF_CONFIG) --release -j $(THREADS) --out $(BUILD)/signoff-release-$(GRADE)

# The flow's routed layout as it was before the ECO
signoff-base: base
	signoff run $(BASE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

clean:
	rm -rf $(BUILD)
