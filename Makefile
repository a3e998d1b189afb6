include tools/tools.mk

.PHONY: all synth floorplan place cts route final views ci-flow flow-check check-cases equivalence image clean FORCE \
        unit bench ci signoff lanes rate-tables rate-error
all: final

# SETTINGS
TOP := venc
THREADS := 8
BUILD := build/$(TOP)
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
FLOW_WORK := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
NETLIST := $(SYNTH_DIR)/$(TOP).v
SDC_FUNC := constraints/venc_func.sdc
SDC_SHIFT := constraints/venc_shift.sdc
SIGNOFF_CONFIG ?= signoff/venc.toml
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
define content_stamp
	$(file >$@.new,$(strip $(2)))
	@sha256sum $(1) >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(notdir $(basename $@)) changed"; fi
endef

# The settings of one section of flow/config.mk, by its heading, and one
# setting by its name.
config_section = $(shell sed -n '/^\# $(1)$$/,/^$$/p' flow/config.mk)
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

FORCE:

$(STAMPS):
	mkdir -p $@

# SYNTHESIS
export VENC_TOP := $(TOP)
export VENC_SYNTH_DIR := $(SYNTH_DIR)
export VENC_RTL := $(RTL_FILES)
export VENC_SDC := $(SDC_FUNC)
export VENC_UNITS := $(UNITS)
export VENC_THREADS := $(THREADS)
export VENC_CELL_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export VENC_MACRO_LIBS := $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export VENC_TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
export VENC_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
export VENC_MACRO_LEFS := $(SRAM_DIR)/lef/$(SRAM_1P).lef $(SRAM_DIR)/lef/$(SRAM_2P).lef
export VENC_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2


$(STAMPS)/synth.sum: FORCE | $(STAMPS)
	$(call content_stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk,$(UNITS) $(VENC_DONT_USE))

$(NETLIST): $(STAMPS)/synth.sum
	mkdir -p $(SYNTH_DIR)
	VENC_SCAN_FREE=1 $(SYNTH_RUN) > $(SYNTH_DIR).log 2>&1 || { tail -20 $(SYNTH_DIR).log; exit 1; }
	python3 scripts/unit_report.py --netlist $@ --lib $(VENC_CELL_LIBS) --top $(TOP) > $(SYNTH_DIR)/units.txt
	cat $(SYNTH_DIR)/units.txt

synth: $(NETLIST)

# FLOORPLAN
FLOORPLAN_SCRIPTS := flow/floorplan_outline.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/rows.tcl \
                     flow/tracks.tcl flow/routing_layers.tcl flow/pdn.tcl

$(STAMPS)/floorplan.sum: FORCE $(NETLIST) | $(STAMPS)
	$(call content_stamp,$(NETLIST) $(SDC_FUNC) $(FLOORPLAN_SCRIPTS),$(foreach s,DESIGN SRAM VIEWS CORNERS FLOORPLAN POWER GRID,$(call config_section,$(s))))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call write_def,$@)

floorplan: $(RESULTS)/2_floorplan.odb

# PLACEMENT
$(STAMPS)/place.sum: FORCE $(RESULTS)/2_floorplan.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/2_floorplan.odb flow/pins.tcl flow/scan_stitch.tcl,$(call config_section,PLACEMENT))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call write_def,$@)

place: $(RESULTS)/3_place.odb

# CLOCK TREE
$(STAMPS)/cts.sum: FORCE $(RESULTS)/3_place.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/3_place.odb $(SDC_FUNC) flow/post_cts.tcl,$(call config_section,CLOCK TREE))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	$(call write_def,$@)

cts: $(RESULTS)/4_cts.odb

# ROUTING
$(STAMPS)/route.sum: FORCE $(RESULTS)/4_cts.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/4_cts.odb flow/routing_layers.tcl flow/post_global_route.tcl,$(call config_section,ROUTING))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sum
	$(ORFS) do-route
	$(call write_def,$@)

route: $(RESULTS)/5_route.odb

# FINISHING
$(STAMPS)/final.sum: FORCE $(RESULTS)/5_route.odb | $(STAMPS)
	$(call content_stamp,$(RESULTS)/5_route.odb,$(call config_section,FINISHING))

$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds

final: $(RESULTS)/6_final.gds image

# DEF AFTER EACH STAGE
define write_def
	VENC_ODB=$(1) VENC_DEF=$(basename $(1)).def $(PNR) flow/write_def.tcl > $(basename $(1)).def.log 2>&1
endef

# LAYOUT PICTURE
image: $(BUILD)/venc_layout.png

$(BUILD)/venc_layout.png: $(RESULTS)/6_final.gds
	VENC_LEFS="$(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)" VENC_DEF=$(RESULTS)/6_final.def VENC_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(BUILD)/venc_layout.log 2>&1

# HAND-OFF VIEWS
VIEWS := $(BUILD)/views

views: $(RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEWS)/
	for corner in slow fast; do \
	  $(ORFS) run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    VENC_VIEWS=$(abspath $(VIEWS)) VENC_SDC=$(abspath $(SDC_FUNC)) || exit 1; \
	done

# CI FLOW
# Through placement, then the flow's own gates, the equivalence check of the
# placed netlist and the early sign-off run.
ci-flow: $(RESULTS)/3_place.odb
	VENC_ODB=$(RESULTS)/3_place.odb VENC_SDC=$(SDC_FUNC) $(PNR) scripts/flow_gate.tcl
	$(MAKE) flow-check
	$(MAKE) equivalence
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

CHECK_SETTINGS = VENC_SDC=$(SDC_FUNC) VENC_ROUTING_TCL=flow/routing_layers.tcl \
  $(foreach v,VENC_ASPECT VENC_UTILIZATION VENC_MACRO_HALO VENC_ROW_GAP MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(v)=$(call config_value,$(v)))

flow-check:
	$(CHECK_SETTINGS) VENC_STAGE=floorplan VENC_ODB=$(RESULTS)/2_floorplan.odb $(PNR) scripts/check_floorplan.tcl
	$(CHECK_SETTINGS) VENC_STAGE=placed VENC_ODB=$(RESULTS)/3_place.odb $(PNR) scripts/check_floorplan.tcl

# The check must fail on a layout that breaks the targets.
check-cases:
	! $(CHECK_SETTINGS) VENC_STAGE=all VENC_ODB=tests/cases/check_floorplan_bad.def \
	  $(PNR) scripts/check_floorplan.tcl

# EQUIVALENCE
equivalence: $(RESULTS)/3_place.odb
	VENC_EQUIV_DIR=$(BUILD)/equivalence VENC_PLACED=$(RESULTS)/3_place.odb $(EQUIV_RUN)

# UNIT TESTS
include $(wildcard tests/unit/*/unit.mk)

unit: unit-predict unit-transform unit-output unit-linestore unit-control unit-ratectl

# RATE ESTIMATE
# Cost tables from the model's bits on the test pictures, and the estimate's
# error against the real bits, as given in the specification.
RATE_FILES := model/venc_model_pkg.sv tests/cases/venc_cases_pkg.sv tests/rate/rate_tables.sv

rate-tables:
	$(SIM) -I model --top rate_tables $(RATE_FILES) +calibrate

rate-error:
	$(SIM) -I model --top rate_tables $(RATE_FILES)

# PROJECT CHECKS
-include checks.mk

# LANE COUNTS
# The top-level testbench at 7, 8 and 12 transform lanes, workload and tail
# runs. The 7-lane build is refused by the transform and stays a listed miss.
LANES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
LANES_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))") \
  $(LANES_CELLS)/sg13g2_udp.v $(LANES_CELLS)/sg13g2_stdcell.v \
  $(foreach m,1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal 1P_512x64_c2_bm_bist 2P_256x32_c2_bm_bist,$(LANES_SRAMS)/RM_IHPSG13_$(m).v) \
  tests/lanes/lanes_override.sv

lanes:
	@mkdir -p $(BUILD)/lanes
	@failed=0; for lanes in 7 8 12; do for run in workload tail; do \
	  log=$(BUILD)/lanes/$$lanes-$$run.log; \
	  $(SIM) -nospecify +define+FUNCTIONAL +define+LANES=$$lanes -I model --timescale 1ns/1ps \
	    --top venc_tb --top lanes_override $(LANES_FILES) +test=$$run +period_ns=8.51 > $$log 2>&1; \
	  if tail -n 20 $$log | grep -q '^BENCH PASS'; then echo "PASS $$lanes lanes, $$run: $$(grep 'FIGURE samples_per_cycle' $$log)"; \
	  else echo "FAIL $$lanes lanes, $$run: see $$log"; failed=1; fi; done; done; exit $$failed

# TESTBENCH AND SIGN-OFF
# Each partial run gets a folder of its own, since a run empties its folder.
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 4 --out $(BUILD)/signoff-bench

ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) check-cases

signoff: final
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

clean:
	rm -rf $(BUILD)
