.PHONY: check-own check-scan check-xprop check-gating check-insertion check-utilization check-power \
        check-multipliers check-snapshot check-own-cases check-scan-bad check-xprop-bad check-gating-bad \
        check-insertion-bad check-utilization-bad check-power-bad check-multipliers-bad check-clock-classes \
        check-clock-classes-bad check-power-breakdown check-power-breakdown-bad power-figures check-power-figures \
        check-power-figures-bad check-clock-wires-bad check-eco-frozen-bad check-masks-bad check-fill-masks-bad check-power-targets \
        check-power-targets-bad check-chip-layers check-chip-layers-bad check-clock-nets check-clock-nets-bad \
        check-scan-ends check-scan-ends-bad

ifeq ($(BUILD),)
$(error checks.mk must be included after the settings of the Makefile)
endif

# INPUTS
# The checks read what the flow left in the build folder and never start the
# flow, so a missing result fails its check.
# Each speed grade's checks have a folder of their own.
CHECK_DIR = $(BUILD)/checks-$(GRADE)
CHECK_FINAL = $(CHECK_DIR)/final
CHECK_NETLIST = $(CHECK_FINAL)/6_final.v
CHECK_ODB = $(CHECK_FINAL)/6_final.odb
CHECK_SPEF = $(CHECK_FINAL)/6_final.spef
CHECK_FLOORPLAN = $(RESULTS)/2_floorplan.odb
CHECK_SDC = $(SDC_FUNC)
CHECK_SNAPSHOT = check-snapshot
CHECK_ACTIVITY = $(CHECK_DIR)/activity
CHECK_MASKED_ACTIVITY = $(CHECK_DIR)/masked/masked.act
CHECK_XPROP_RTL = $(RTL_FILES)
CHECK_RTL_FILES = $(RTL_FILES)
CHECK_LEFS = $(VENC_TECH_LEF) $(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)
CHECK_GDS = $(DELIVERED)/6_final.gds
CHECK_DEF = $(DELIVERED)/6_final.def

# LIMITS OF THE SPECIFICATION
CHECK_GATED_MIN = 90
CHECK_INSERTION_MAX = 2.7
CHECK_IDLE_MAX = 15
CHECK_PACED_MAX = 70

# LIBRARIES AND MODELS
CHECK_SLOW_LIBS = $(VENC_CELL_LIBS) $(VENC_MACRO_LIBS)
CHECK_TYPICAL_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CHECK_TYPICAL_MACRO_LIBS = $(foreach macro,$(SRAM_1P) $(SRAM_2P),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
CHECK_TYPICAL_LIBS = $(CHECK_TYPICAL_CELL_LIB) $(CHECK_TYPICAL_MACRO_LIBS)
CHECK_CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_MODELS = $(CHECK_CELL_MODELS)/sg13g2_stdcell.v $(CHECK_CELL_MODELS)/sg13g2_udp.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(SRAM_DIR)/verilog/$(SRAM_1P).v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(SRAM_DIR)/verilog/$(SRAM_2P).v
CHECK_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
CHECK_SIM = $(SIM) +define+FUNCTIONAL -nospecify

# Lane operand registers, by name below the top
CHECK_LANE_OPERANDS = ^u_dct\.g_lane\[[0-9]+\]\.u_lane\.operand_

# A step writes its log, shows the lines that carry a verdict or an error, and
# keeps its exit status.
define check_step
	$(1) > $(2) 2>&1; status=$$?; grep -E '^ |PASS|FAIL|[Ee]rror' $(2) | grep -v -i warning | tail -n 40; exit $$status
endef

# The activity option of the simulator must be set before a run can record.
define check_activity_option
	@test -n '$(strip $(call SIM_ACTIVITY,file,scope,0))' || \
	  { echo "FAIL $(1): SIM_ACTIVITY, the simulator's activity option, is not set in tools/tools.mk"; exit 1; }
endef

check-own: $(CHECK_SDC) check-scan check-xprop check-gating check-insertion check-utilization check-power check-power-figures \
           check-power-targets check-multipliers check-fill-masks \
           check-chip-layers check-clock-nets check-scan-ends

# SNAPSHOT OF THE ROUTED RESULTS
# The flow may be rewriting its results, so the checks work on copies of one
# finished run: the three files must come from one finishing step and must
# not change while they are copied.
CHECK_FINAL_FILES = 6_final.v 6_final.odb 6_final.spef

check-snapshot:
	@mkdir -p $(CHECK_FINAL)
	@for file in $(CHECK_FINAL_FILES); do test -s $(DELIVERED)/$$file || \
	  { echo "FAIL snapshot: $(DELIVERED)/$$file is missing, the flow has not reached the end"; exit 1; }; done
	@times=$$(stat -c %Y $(addprefix $(DELIVERED)/,$(CHECK_FINAL_FILES)) | sort -n); \
	  test $$(( $$(echo "$$times" | tail -n 1) - $$(echo "$$times" | head -n 1) )) -le 300 || \
	  { echo "FAIL snapshot: the routed database, netlist and parasitics come from different runs"; exit 1; }
	@cp -p $(addprefix $(DELIVERED)/,$(CHECK_FINAL_FILES)) $(CHECK_FINAL)/
	@for file in $(CHECK_FINAL_FILES); do cmp -s $(DELIVERED)/$$file $(CHECK_FINAL)/$$file || \
	  { echo "FAIL snapshot: $$file changed while it was copied"; exit 1; }; done
	@echo "snapshot of the routed results from $$(stat -c %y $(DELIVERED)/6_final.odb | cut -c1-19)"

# CHIP LAYERS
# The block leaves TopVia2 and TopMetal2 to the chip: no shape of the merged
# GDS, in any cell, lies on them. This stands in for the kit's TopMetal2
# density rule, which the density run can only judge over the block alone.
check-chip-layers:
	@test -s $(CHECK_GDS) || { echo "FAIL chip-layers: $(CHECK_GDS) is missing, the flow has not reached the end"; exit 1; }
	@mkdir -p $(CHECK_DIR)/chip-layers
	@$(call check_step,python3 scripts/checks/chip_layers.py --gds $(CHECK_GDS) --top $(TOP),$(CHECK_DIR)/chip-layers/chip_layers.log)

# CLOCK NET MARKING
# Every net from clk or apb_pclk down to a register or SRAM clock pin must be
# USE CLOCK in the delivered DEF, the nets that a metal-only change routed
# through spare cells included. The trace runs through any cell on the way.
CHECK_CLOCK_PORTS = clk apb_pclk

check-clock-nets:
	@test -s $(CHECK_DEF) || { echo "FAIL clock-nets: $(CHECK_DEF) is missing, the flow has not reached the end"; exit 1; }
	@mkdir -p $(CHECK_DIR)/clock-nets
	@$(call check_step,python3 scripts/checks/clock_nets.py --def $(CHECK_DEF) \
	  $(addprefix --lef ,$(VENC_CELL_LEFS) $(VENC_MACRO_LEFS)) $(addprefix --port ,$(CHECK_CLOCK_PORTS)),$(CHECK_DIR)/clock-nets/clock_nets.log)

# SCAN CHAIN ENDS
# Every chain's first and last flops within 400 um of their scan ports on the
# delivered layout (specification, Scan chain order).
CHECK_SCAN_END_MAX = 400

check-scan-ends:
	@test -s $(CHECK_DEF) || { echo "FAIL scan-ends: $(CHECK_DEF) is missing, the flow has not reached the end"; exit 1; }
	@mkdir -p $(CHECK_DIR)/scan-ends
	@$(call check_step,python3 scripts/scan_ends.py --def $(CHECK_DEF) --limit $(CHECK_SCAN_END_MAX),$(CHECK_DIR)/scan-ends/scan_ends.log)

# SCAN SHIFT
# The chains are traced in the netlist from each scan input, then shifted in
# a gate-level simulation with scan_en and test_mode at 1.
check-scan: $(CHECK_SNAPSHOT)
	@mkdir -p $(CHECK_DIR)/scan
	@$(call check_step,python3 scripts/checks/scan_chains.py --netlist $(CHECK_NETLIST) \
	  $(addprefix --lib ,$(CHECK_TYPICAL_LIBS)) --include $(CHECK_DIR)/scan/scan_chains.svh,$(CHECK_DIR)/scan/chains.log)
	@$(call check_step,$(CHECK_SIM) -I$(CHECK_DIR)/scan --top scan_tb tests/checks/scan_tb.sv \
	  $(CHECK_NETLIST) $(CHECK_MODELS),$(CHECK_DIR)/scan/scan.log)
	@grep -q '^PASS scan' $(CHECK_DIR)/scan/scan.log

# UNKNOWN CONTROL OUTPUTS
check-xprop:
	@mkdir -p $(CHECK_DIR)/xprop
	@$(call check_step,$(CHECK_SIM) -Itests/checks --top xprop_tb tests/checks/xprop_tb.sv \
	  $(CHECK_XPROP_RTL) $(CHECK_MODELS),$(CHECK_DIR)/xprop/xprop.log)
	@grep -q '^PASS xprop' $(CHECK_DIR)/xprop/xprop.log

# CLOCK GATING
check-gating: $(CHECK_SNAPSHOT)
	@python3 scripts/checks/gating.py --netlist $(CHECK_NETLIST) $(addprefix --lib ,$(CHECK_TYPICAL_LIBS)) \
	  --minimum $(CHECK_GATED_MIN)

# CLOCK INSERTION DELAY
check-insertion: $(CHECK_SNAPSHOT)
	@mkdir -p $(CHECK_DIR)/insertion
	@$(call check_step,VENC_DESIGN=$(CHECK_ODB) VENC_LIBS="$(CHECK_SLOW_LIBS)" VENC_SDC=$(CHECK_SDC) \
	  VENC_SPEF=$(CHECK_SPEF) VENC_REPORT_DIR=$(CHECK_DIR)/insertion VENC_INSERTION_LIMIT=$(CHECK_INSERTION_MAX) \
	  $(PNR) scripts/checks/insertion.tcl,$(CHECK_DIR)/insertion/insertion.log)

# UTILIZATION
# The floorplan and the routed layout are held to the frozen outline, and their
# utilization is reported.
CHECK_OUTLINE = VENC_DIE_AREA="$(call config_value,VENC_DIE_AREA)" VENC_CORE_AREA="$(call config_value,VENC_CORE_AREA)"

check-utilization: $(CHECK_SNAPSHOT)
	@mkdir -p $(CHECK_DIR)/utilization
	@$(call check_step,VENC_STAGE=floorplan VENC_DESIGN=$(CHECK_FLOORPLAN) VENC_LEFS="$(CHECK_LEFS)" \
	  $(CHECK_OUTLINE) $(PNR) scripts/checks/utilization.tcl,$(CHECK_DIR)/utilization/floorplan.log)
	@$(call check_step,VENC_STAGE=routed VENC_DESIGN=$(CHECK_ODB) VENC_LEFS="$(CHECK_LEFS)" \
	  $(CHECK_OUTLINE) $(PNR) scripts/checks/utilization.tcl,$(CHECK_DIR)/utilization/routed.log)

# ACTIVITY OF THE BENCH ON THE ROUTED NETLIST
# Each run goes twice: once plain, for its verdict and its window, and once
# recording the activity of that window only.
CHECK_WINDOW_workload = first_sample_ns last_sample_ns
CHECK_WINDOW_paced = first_sample_ns last_sample_ns
CHECK_WINDOW_idle = idle_start_ns idle_end_ns

$(CHECK_DIR)/activity/%.act: $(CHECK_SNAPSHOT) FORCE
	$(call check_activity_option,power)
	@mkdir -p $(dir $@)
	@python3 scripts/checks/bench_activity.py --run $* \
	  --from-figure $(word 1,$(CHECK_WINDOW_$*)) --to-figure $(word 2,$(CHECK_WINDOW_$*)) \
	  --bench '$(CHECK_SIM) -Imodel --top venc_tb $(CHECK_NETLIST) $(CHECK_MODELS) $(CHECK_BENCH) +test=$* +period_ns=$(GRADE_PERIOD)' \
	  --window '--top activity_window tests/checks/activity_window.sv $(call SIM_ACTIVITY,$@,venc_tb.dut,@FROM_PS@) +window_end_ns=@TO_NS@' \
	  --activity $@ --log $(basename $@)

# CLOCK NETWORK CLASSES
# Every cell is placed by connectivity from the clock ports: the trunk up to
# the first gates, the gates, the buffers below them, the flops on the free
# clock and behind gates, the macros, and data.
CHECK_CLASSES = $(CHECK_DIR)/power/classes.tsv

check-clock-classes: $(CHECK_SNAPSHOT)
	@mkdir -p $(CHECK_DIR)/power
	@python3 scripts/checks/clock_classes.py --netlist $(CHECK_NETLIST) --lib $(CHECK_TYPICAL_CELL_LIB) \
	  $(addprefix --macro-lib ,$(CHECK_TYPICAL_MACRO_LIBS)) --output $(CHECK_CLASSES)

# STANDARD-CELL POWER
# The breakdown by class and unit is printed ahead of the verdict, which
# stays that of the limits alone.
CHECK_POWER_REPORTS = $(CHECK_DIR)/power
CHECK_POWER_RUNS = workload paced idle
CHECK_BREAKDOWN = python3 scripts/checks/power_breakdown.py --classes $(CHECK_CLASSES) \
  --report-dir $(CHECK_POWER_REPORTS) --runs $(CHECK_POWER_RUNS) --output $(CHECK_DIR)/power/breakdown.tsv

check-power: $(CHECK_SNAPSHOT) check-clock-classes $(addprefix $(CHECK_ACTIVITY)/,workload.act paced.act idle.act)
	@mkdir -p $(CHECK_DIR)/power
	@for run in workload paced idle; do \
	  python3 scripts/checks/saif_pins.py --netlist $(CHECK_NETLIST) --activity $(CHECK_ACTIVITY)/$$run.act \
	    --scope venc_tb.dut --output $(CHECK_DIR)/power/$$run.saif > $(CHECK_DIR)/power/$$run.pins.log || \
	    { cat $(CHECK_DIR)/power/$$run.pins.log; exit 1; }; done
	@rm -f $(foreach run,$(CHECK_POWER_RUNS),$(addprefix $(CHECK_DIR)/power/$(run),.power .instances.json .clock_pins.json))
	@VENC_DESIGN=$(CHECK_ODB) VENC_LIBS="$(CHECK_TYPICAL_LIBS)" VENC_SDC=$(CHECK_SDC) \
	  VENC_SPEF=$(CHECK_SPEF) VENC_SCOPE=venc_tb/dut VENC_REPORT_DIR=$(CHECK_DIR)/power \
	  VENC_RUNS="$(foreach run,workload paced idle,$(run) $(CHECK_DIR)/power/$(run).saif)" \
	  VENC_IDLE_LIMIT=$(CHECK_IDLE_MAX) VENC_PACED_LIMIT=$(CHECK_PACED_MAX) \
	  $(PNR) scripts/checks/power.tcl > $(CHECK_DIR)/power/power.log 2>&1; status=$$?; \
	grep -E '^  ' $(CHECK_DIR)/power/power.log; \
	$(CHECK_BREAKDOWN); breakdown=$$?; \
	grep -E 'PASS|FAIL|[Ee]rror' $(CHECK_DIR)/power/power.log | grep -v -i warning | tail -n 5; \
	test $$status -eq 0 && test $$breakdown -eq 0

# Breakdown alone, of the reports that check-power left
check-power-breakdown:
	@mkdir -p $(CHECK_DIR)/power
	@$(CHECK_BREAKDOWN)

# POWER FIGURES FOR HAND-OFF
# Standard cells and SRAMs at idle, 720p30 and full load, from the power
# check's own reports. The figures are wanted whatever the verdict on the
# limits, so its status is not used, but it must have measured every run.
CHECK_POWER_FIGURES = $(CHECK_DIR)/power/figures.txt
CHECK_POWER_FIGURE_RUNS = idle paced workload

power-figures:
	@mkdir -p $(CHECK_DIR)/power
	@rm -f $(CHECK_DIR)/power/power.log
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power > $(CHECK_DIR)/power-figures.log 2>&1; \
	grep -q -E '^(PASS|FAIL) power: idle [0-9.]+% of full load' $(CHECK_DIR)/power/power.log 2> /dev/null || \
	  { tail -n 20 $(CHECK_DIR)/power-figures.log; \
	    echo "FAIL power-figures: the power check did not measure every run, see $(CHECK_DIR)/power-figures.log"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-power-figures

check-power-figures:
	@python3 scripts/checks/power_figures.py --classes $(CHECK_CLASSES) --report-dir $(CHECK_POWER_REPORTS) \
	  --activity-dir $(CHECK_ACTIVITY) --snapshot $(CHECK_ODB) --lib $(CHECK_TYPICAL_CELL_LIB) \
	  $(addprefix --macro-lib ,$(CHECK_TYPICAL_MACRO_LIBS)) --clock clk --runs $(CHECK_POWER_FIGURE_RUNS) \
	  --output $(CHECK_POWER_FIGURES)

# POWER TARGETS
# Standard-cell figures against the heat budget at each grade: full load at
# most 16.47 mW, and idle and 720p30 at most release 1.0.1's 0.822 and
# 11.640 mW (specification, Power). The shares of full load are held by
# check-power. The check reads the figures that power-figures, or check-power
# and check-power-figures in check-own, wrote.
CHECK_POWER_TARGETS = idle=0.822 720p30=11.640 full_load=16.47

check-power-targets:
	@python3 scripts/checks/power_targets.py --figures $(CHECK_POWER_FIGURES) \
	  $(foreach target,$(CHECK_POWER_TARGETS),--target $(target))

# LANE MULTIPLIERS AT REST
# The idle run of the bench on the routed netlist, and one all-masked stripe
# on the RTL. The harness's resets end before the window starts at 200 ns.
$(CHECK_DIR)/masked/masked.act: FORCE
	$(call check_activity_option,multipliers)
	@mkdir -p $(dir $@)
	@$(call check_step,$(CHECK_SIM) -Itests/checks --top masked_tb tests/checks/masked_tb.sv $(CHECK_RTL_FILES) \
	  $(CHECK_MODELS) $(call SIM_ACTIVITY,$@,masked_tb.dut.u_dct,200000),$(CHECK_DIR)/masked/masked.log)

check-multipliers: $(CHECK_SNAPSHOT) $(CHECK_ACTIVITY)/idle.act $(CHECK_MASKED_ACTIVITY)
	@python3 scripts/checks/toggles.py --name "multipliers, idle run" --activity $(CHECK_ACTIVITY)/idle.act \
	  --scope venc_tb.dut --netlist $(CHECK_NETLIST) --registers '$(CHECK_LANE_OPERANDS)'; idle=$$?; \
	python3 scripts/checks/toggles.py --name "multipliers, all-masked stripe" --activity $(CHECK_MASKED_ACTIVITY) \
	  --scope masked_tb.dut --registers '$(CHECK_LANE_OPERANDS)'; masked=$$?; \
	test $$idle -eq 0 && test $$masked -eq 0

# FAILING CASES
# Each check must fail on a bad input. A case runs the check's own target
# with its inputs replaced, and passes only when the check ends on its own
# FAIL verdict rather than on an error of the run.
CHECK_CASE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) CHECK_SNAPSHOT= CHECK_DIR=$(BUILD)/checks-cases

define check_fails
	@mkdir -p $(BUILD)/checks-cases
	@echo "$(1) on a bad input:"
	@if $(CHECK_CASE) $(1) $(2) > $(BUILD)/checks-cases/$(1).log 2>&1; then \
	  cat $(BUILD)/checks-cases/$(1).log; echo "$(1) passed a bad input"; exit 1; fi
	@grep -E '^ |FAIL' $(BUILD)/checks-cases/$(1).log
	@grep -q 'FAIL $(patsubst check-%,%,$(1))' $(BUILD)/checks-cases/$(1).log || \
	  { echo "$(1) stopped without its verdict"; exit 1; }
	@echo "$(1) failed as it must"
endef

check-own-cases: check-scan-bad check-xprop-bad check-gating-bad check-insertion-bad check-utilization-bad \
                 check-clock-classes-bad check-power-bad check-power-breakdown-bad check-power-figures-bad \
                 check-multipliers-bad check-clock-wires-bad check-eco-frozen-bad check-masks-bad check-fill-masks-bad check-power-targets-bad \
                 check-chip-layers-bad check-clock-nets-bad check-scan-ends-bad

check-scan-bad:
	$(call check_fails,check-scan,CHECK_NETLIST=tests/cases/scan_broken_chain.v)

check-xprop-bad:
	$(call check_fails,check-xprop,CHECK_XPROP_RTL=tests/cases/xprop_unreset_venc.sv)

check-gating-bad:
	$(call check_fails,check-gating,CHECK_NETLIST=tests/cases/gating_free_clock.v)
	$(call check_fails,check-gating,CHECK_NETLIST=tests/cases/gating_spare_untied.v)

check-insertion-bad:
	$(call check_fails,check-insertion,CHECK_ODB=tests/cases/insertion_long_clock.v \
	  CHECK_SPEF=tests/cases/insertion_long_clock.spef CHECK_SDC=tests/cases/insertion_long_clock.sdc)

check-utilization-bad:
	$(call check_fails,check-utilization,CHECK_FLOORPLAN=tests/cases/utilization_crowded.def \
	  CHECK_ODB=tests/cases/utilization_crowded.def)

check-clock-classes-bad:
	$(call check_fails,check-clock-classes,CHECK_NETLIST=tests/cases/clock_classes_unplaced.v)

check-power-bad:
	$(call check_fails,check-power,CHECK_NETLIST=tests/cases/power_busy_idle.v CHECK_ODB=tests/cases/power_busy_idle.v \
	  CHECK_SPEF=tests/cases/power_busy_idle.spef CHECK_SDC=tests/cases/power_busy_idle.sdc CHECK_ACTIVITY=tests/cases/power_busy_idle)

check-power-breakdown-bad:
	$(call check_fails,check-power-breakdown,CHECK_CLASSES=tests/cases/power_breakdown_lost_cell/classes.tsv \
	  CHECK_POWER_REPORTS=tests/cases/power_breakdown_lost_cell CHECK_POWER_RUNS=idle)

check-power-figures-bad:
	$(call check_fails,check-power-figures,CHECK_CLASSES=tests/cases/power_figures_silent_sram/classes.tsv \
	  CHECK_POWER_REPORTS=tests/cases/power_figures_silent_sram CHECK_ACTIVITY=tests/cases/power_figures_silent_sram \
	  CHECK_ODB=tests/cases/power_busy_idle.v CHECK_POWER_FIGURE_RUNS=idle)

check-clock-wires-bad:
	$(call check_fails,check-clock-wires,CLOCK_WIRES_BEFORE=tests/cases/clock_wires_moved/base.def \
	  CLOCK_WIRES_AFTER=tests/cases/clock_wires_moved/eco.def)

check-power-targets-bad:
	$(call check_fails,check-power-targets,CHECK_POWER_FIGURES=tests/cases/power_targets_busy/figures_idle_over.txt)

check-masks-bad:
	@mkdir -p $(BUILD)/checks-cases
	@python3 tests/cases/masks_moved_strap/move.py $(ECO_RESULTS)/6_final.def $(BUILD)/checks-cases/masks_moved_strap.def
	$(call check_fails,check-masks,MASKS_AFTER=$(BUILD)/checks-cases/masks_moved_strap.def MASKS_BEFORE=$(ECO_RESULTS)/6_final.def \
	  METAL_ECO_NETS=tests/cases/masks_moved_strap/nets.txt)

check-fill-masks-bad:
	@mkdir -p $(BUILD)/checks-cases
	@python3 tests/cases/masks_moved_strap/move.py $(FILL_RESULTS)/6_final.def $(BUILD)/checks-cases/fill_moved_strap.def
	$(call check_fails,check-fill-masks,FILL_MASKS_AFTER=$(BUILD)/checks-cases/fill_moved_strap.def)

check-chip-layers-bad:
	@mkdir -p $(BUILD)/checks-cases
	@python3 tests/cases/chip_layers_topmetal2/add.py $(CHECK_GDS) $(BUILD)/checks-cases/chip_layers_topmetal2.gds $(TOP)
	$(call check_fails,check-chip-layers,CHECK_GDS=$(BUILD)/checks-cases/chip_layers_topmetal2.gds)

check-scan-ends-bad:
	@mkdir -p $(BUILD)/checks-cases
	@python3 tests/cases/scan_end_far/move.py $(CHECK_DEF) $(BUILD)/checks-cases/scan_end_far.def
	$(call check_fails,check-scan-ends,CHECK_DEF=$(BUILD)/checks-cases/scan_end_far.def)

# The net between the DCT's root clock gate and its driver is named by the
# gate bank script, so it keeps its name from one layout run to the next.
CLOCK_NET_SIGNAL = u_root_dct_drive

check-clock-nets-bad:
	@mkdir -p $(BUILD)/checks-cases
	@python3 tests/cases/clock_net_signal/mark.py $(CHECK_DEF) $(BUILD)/checks-cases/clock_net_signal.def $(CLOCK_NET_SIGNAL)
	$(call check_fails,check-clock-nets,CHECK_DEF=$(BUILD)/checks-cases/clock_net_signal.def)
	@grep -q -x 'FAIL clock-nets: 1 of [0-9]* clock nets not USE CLOCK: $(CLOCK_NET_SIGNAL)' $(BUILD)/checks-cases/check-clock-nets.log || \
	  { echo "check-clock-nets-bad: the check did not name $(CLOCK_NET_SIGNAL) alone"; exit 1; }

check-eco-frozen-bad:
	$(call check_fails,check-eco-frozen,ECO_FROZEN=tests/cases/eco_frozen_stale.toml)

check-multipliers-bad:
	$(call check_fails,check-multipliers,CHECK_NETLIST=tests/cases/power_busy_idle.v CHECK_ACTIVITY=tests/cases/power_busy_idle \
	  CHECK_MASKED_ACTIVITY=tests/cases/multipliers_masked_busy.act)
