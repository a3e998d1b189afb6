# ROOT CLOCK GATES AT IDLE
GATES_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
GATES_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATES_BUILD := build/unit-gates
GATES_FILES := \
	$(GATES_CELLS)/sg13g2_udp.v \
	$(GATES_CELLS)/sg13g2_stdcell.v \
	$(GATES_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GATES_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GATES_SRAMS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(GATES_SRAMS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	tests/unit/gates/tb_gates.sv

.PHONY: unit-gates

unit-gates:
	mkdir -p $(GATES_BUILD)
	$(SIM) --top tb_gates -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed 1 $(GATES_FILES) > $(GATES_BUILD)/sim.log 2>&1 \
	  || { tail -30 $(GATES_BUILD)/sim.log; exit 1; }
	tail -n 1 $(GATES_BUILD)/sim.log
	tail -n 1 $(GATES_BUILD)/sim.log | grep -q '^[1-9][0-9]* passed, 0 failed$$'
