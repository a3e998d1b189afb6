# RATE CONTROLLER UNIT TEST
RATECTL_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RATECTL_BUILD = $(BUILD)/unit-ratectl
RATECTL_FILES := model/venc_model_pkg.sv rtl/venc_clock_gate.sv rtl/venc_ratectl.sv tests/unit/ratectl/tb_ratectl.sv \
                 $(RATECTL_CELLS)/sg13g2_stdcell.v $(RATECTL_CELLS)/sg13g2_udp.v

.PHONY: unit-ratectl unit-ratectl-sim unit-ratectl-verilator unit-ratectl-bad

unit-ratectl: unit-ratectl-sim unit-ratectl-verilator unit-ratectl-bad

unit-ratectl-sim:
	mkdir -p $(RATECTL_BUILD)
	$(SIM) --top tb_ratectl -Imodel -nospecify +define+FUNCTIONAL --seed 1 $(RATECTL_FILES) > $(RATECTL_BUILD)/sim.log 2>&1 \
	  || { tail -20 $(RATECTL_BUILD)/sim.log; exit 1; }
	tail -n 2 $(RATECTL_BUILD)/sim.log
	tail -n 1 $(RATECTL_BUILD)/sim.log | grep -q '^[1-9][0-9]* passed, 0 failed$$'

unit-ratectl-verilator:
	mkdir -p $(RATECTL_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN +define+FUNCTIONAL \
	  --timescale 1ns/1ps --top-module tb_ratectl -Imodel -j 2 \
	  -Mdir $(RATECTL_BUILD)/verilator $(RATECTL_FILES) > $(RATECTL_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(RATECTL_BUILD)/verilator.log; exit 1; }
	$(RATECTL_BUILD)/verilator/Vtb_ratectl > $(RATECTL_BUILD)/verilator-run.log 2>&1 || { tail -20 $(RATECTL_BUILD)/verilator-run.log; exit 1; }
	grep ' passed, ' $(RATECTL_BUILD)/verilator-run.log
	grep -q '^[1-9][0-9]* passed, 0 failed$$' $(RATECTL_BUILD)/verilator-run.log

# The same test against a model with two cost entries changed must report failures.
unit-ratectl-bad:
	mkdir -p $(RATECTL_BUILD)
	$(SIM) --top tb_ratectl -Imodel -nospecify +define+FUNCTIONAL --seed 1 $(RATECTL_FILES) +break > $(RATECTL_BUILD)/bad.log 2>&1 \
	  || { tail -20 $(RATECTL_BUILD)/bad.log; exit 1; }
	tail -n 1 $(RATECTL_BUILD)/bad.log
	tail -n 1 $(RATECTL_BUILD)/bad.log | grep -q ' passed, [1-9][0-9]* failed$$'
