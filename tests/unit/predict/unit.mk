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
