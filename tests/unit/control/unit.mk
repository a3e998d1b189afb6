# REGISTERS, RESETS AND SRAM TEST UNIT TEST
CONTROL_BUILD := build/unit-control
CONTROL_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CONTROL_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CONTROL_SOURCES := \
	tests/unit/control/tb_control.sv \
	$(CONTROL_CELLS)/sg13g2_udp.v \
	$(CONTROL_CELLS)/sg13g2_stdcell.v \
	$(CONTROL_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CONTROL_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CONTROL_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(CONTROL_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	rtl/venc_sync.sv \
	rtl/venc_reset_sync.sv \
	rtl/venc_clock_gate.sv \
	rtl/venc_sram_1p.sv \
	rtl/venc_sram_2p.sv \
	rtl/venc_apb_core.sv \
	rtl/venc_apb.sv \
	rtl/venc_sramtest.sv

CONTROL_PERIODS := 8.51 7.69
CONTROL_SIM_RUNS := $(addprefix unit-control-sim-,$(CONTROL_PERIODS))
CONTROL_VERILATOR_RUNS := $(addprefix unit-control-verilator-,$(CONTROL_PERIODS))
CONTROL_MODEL := $(CONTROL_BUILD)/verilator/Vtb_control

.PHONY: unit-control unit-control-sim unit-control-verilator unit-control-bad $(CONTROL_SIM_RUNS) $(CONTROL_VERILATOR_RUNS)

unit-control: unit-control-sim unit-control-verilator

# Both speed grades of clk
unit-control-sim: $(CONTROL_SIM_RUNS)

unit-control-verilator: $(CONTROL_VERILATOR_RUNS)

$(CONTROL_SIM_RUNS): unit-control-sim-%:
	$(SIM) +define+FUNCTIONAL --top tb_control $(CONTROL_SOURCES) +clk_period_ns=$*

# Flops start from random values, so every reset is tested from a random state
$(CONTROL_MODEL): $(CONTROL_SOURCES) tests/unit/control/unit.mk
	mkdir -p $(CONTROL_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
		--x-initial unique --threads 2 --top-module tb_control \
		-Mdir $(CONTROL_BUILD)/verilator $(CONTROL_SOURCES) > $(CONTROL_BUILD)/verilator.log

$(CONTROL_VERILATOR_RUNS): unit-control-verilator-%: $(CONTROL_MODEL)
	$(CONTROL_MODEL) +verilator+rand+reset+2 +verilator+seed+7 +clk_period_ns=$*

# With the restart cut to 12 clk cycles at 7.69 ns the bench must report a
# stale status request served, besides the restart length it checks anyway.
CONTROL_BAD_BUILD := build/unit-control-bad

unit-control-bad:
	mkdir -p $(CONTROL_BAD_BUILD)
	! $(SIM) +define+FUNCTIONAL --top tb_control $(CONTROL_SOURCES) +clk_period_ns=7.69 +restart_cycles=12 \
		> $(CONTROL_BAD_BUILD)/sim.log 2>&1
	grep 'stale status request' $(CONTROL_BAD_BUILD)/sim.log
	grep -q '^[1-9][0-9]* passed, [1-9][0-9]* failed$$' $(CONTROL_BAD_BUILD)/sim.log
	! grep -q 'FAIL: watchdog' $(CONTROL_BAD_BUILD)/sim.log
