PREDICT_UNIT_FILES := \
	rtl/venc_pkg.sv \
	model/venc_model_pkg.sv \
	tests/unit/predict/sg13g2_slgcp_1.sv \
	rtl/venc_clock_gate.sv \
	rtl/venc_predict_code.sv \
	rtl/venc_predict.sv \
	rtl/venc_golomb.sv \
	tests/unit/predict/tb_rec_memory.sv \
	tests/unit/predict/tb_ctx_memory.sv \
	tests/unit/predict/tb_venc_predict.sv

.PHONY: unit-predict
unit-predict:
	$(SIM) --threads $(SIM_THREADS) -I model --top tb_venc_predict $(PREDICT_UNIT_FILES)

# Flops start from random values and the reset is low from time zero, with no
# edge, so only the clock edges that the unit gates let through in reset can
# set the registers behind them.
PREDICT_BUILD := build/unit-predict

.PHONY: unit-predict-verilator
unit-predict-verilator:
	mkdir -p $(PREDICT_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Imodel --x-initial unique \
		--top-module tb_venc_predict -j 2 -Mdir $(PREDICT_BUILD)/verilator $(PREDICT_UNIT_FILES) \
		> $(PREDICT_BUILD)/verilator.log 2>&1 || { tail -30 $(PREDICT_BUILD)/verilator.log; exit 1; }
	$(PREDICT_BUILD)/verilator/Vtb_venc_predict +verilator+rand+reset+2 +verilator+seed+7
