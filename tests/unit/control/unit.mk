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

.PHONY: unit-control unit-control-sim unit-control-verilator

unit-control: unit-control-sim unit-control-verilator

unit-control-sim:
	$(SIM) +define+FUNCTIONAL --top tb_control $(CONTROL_SOURCES)

# Flops start from random values, so every reset is tested from a random state
unit-control-verilator:
	mkdir -p $(CONTROL_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
		--x-initial unique --threads 2 --top-module tb_control \
		-Mdir $(CONTROL_BUILD)/verilator $(CONTROL_SOURCES) > $(CONTROL_BUILD)/verilator.log
	$(CONTROL_BUILD)/verilator/Vtb_control +verilator+rand+reset+2 +verilator+seed+7
