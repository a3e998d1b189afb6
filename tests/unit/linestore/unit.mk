LINESTORE_DIR := tests/unit/linestore
LINESTORE_BUILD := build/unit-linestore
LINESTORE_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LINESTORE_VERILATOR ?= verilator

LINESTORE_FILES := \
	rtl/venc_pkg.sv \
	rtl/venc_clock_gate.sv \
	rtl/venc_sram_1p.sv \
	rtl/venc_intake.sv \
	rtl/venc_linestore.sv \
	$(LINESTORE_DIR)/sg13g2_slgcp_1.sv \
	$(LINESTORE_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(LINESTORE_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(LINESTORE_DIR)/tb_linestore_env.sv \
	$(LINESTORE_DIR)/tb_linestore.sv

.PHONY: unit-linestore unit-linestore-verilator

unit-linestore:
	mkdir -p $(LINESTORE_BUILD)
	$(SIM) --top tb_linestore -DFUNCTIONAL --threads $(SIM_THREADS) $(LINESTORE_FILES) | tee $(LINESTORE_BUILD)/sim.log
	tail -n 1 $(LINESTORE_BUILD)/sim.log | grep -q ' passed, 0 failed$$'

unit-linestore-verilator:
	mkdir -p $(LINESTORE_BUILD)/verilator
	$(LINESTORE_VERILATOR) --binary --timing --assert -Wno-fatal -j 2 -DFUNCTIONAL --top-module tb_linestore \
		-Mdir $(LINESTORE_BUILD)/verilator $(LINESTORE_FILES)
	$(LINESTORE_BUILD)/verilator/Vtb_linestore | tee $(LINESTORE_BUILD)/verilator.log
	grep -q '^[0-9]* passed, 0 failed$$' $(LINESTORE_BUILD)/verilator.log
