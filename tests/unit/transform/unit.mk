# TRANSFORM AND QUANTIZER UNIT TEST
TRANSFORM_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
TRANSFORM_BUILD := build/unit-transform
TRANSFORM_SOURCES := \
	$(TRANSFORM_CELLS)/sg13g2_udp.v \
	$(TRANSFORM_CELLS)/sg13g2_stdcell.v \
	rtl/venc_pkg.sv \
	rtl/venc_clock_gate.sv \
	rtl/venc_dct_lane.sv \
	rtl/venc_dct.sv \
	rtl/venc_quant.sv \
	tests/unit/transform/transform_test_pkg.sv \
	tests/unit/transform/tb_transform.sv

.PHONY: unit-transform unit-transform-7 unit-transform-8 unit-transform-12 \
        unit-transform-verilator-7 unit-transform-verilator-8 unit-transform-verilator-12

unit-transform: unit-transform-7 unit-transform-8 unit-transform-12 \
                unit-transform-verilator-7 unit-transform-verilator-8 unit-transform-verilator-12

unit-transform-7 unit-transform-8 unit-transform-12: unit-transform-%:
	$(SIM) -nospecify -I model --top tb_transform -GLANES=$* -GSEED=$* $(TRANSFORM_SOURCES)

unit-transform-verilator-7 unit-transform-verilator-8 unit-transform-verilator-12: unit-transform-verilator-%:
	mkdir -p $(TRANSFORM_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Imodel --top-module tb_transform -GLANES=$* -GSEED=$*1 \
		-Mdir $(TRANSFORM_BUILD)/verilator-$* $(TRANSFORM_SOURCES) > $(TRANSFORM_BUILD)/verilator-$*.log
	$(TRANSFORM_BUILD)/verilator-$*/Vtb_transform
