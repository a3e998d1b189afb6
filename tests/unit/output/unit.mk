# OUTPUT PATH UNIT TEST
OUTPUT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
OUTPUT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
OUTPUT_BUILD := build/unit-output

OUTPUT_FILES := rtl/venc_pkg.sv rtl/venc_clock_gate.sv rtl/venc_sram_1p.sv \
                rtl/venc_huffman_table.sv rtl/venc_huffman.sv rtl/venc_packer.sv \
                rtl/venc_ratebuf.sv \
                model/venc_model_pkg.sv tests/unit/output/tb_output.sv \
                $(OUTPUT_CELLS)/sg13g2_stdcell.v $(OUTPUT_CELLS)/sg13g2_udp.v \
                $(OUTPUT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(OUTPUT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: unit-output unit-output-verilator unit-output-proof

unit-output:
	$(SIM) --top tb_output -Imodel -nospecify --seed 1 $(OUTPUT_FILES)

unit-output-verilator:
	mkdir -p $(OUTPUT_BUILD)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --timescale 1ns/1ps --top-module tb_output -Imodel -j 2 \
	  -Mdir $(OUTPUT_BUILD)/verilator $(OUTPUT_FILES) > $(OUTPUT_BUILD)/verilator.log 2>&1 \
	  || { tail -30 $(OUTPUT_BUILD)/verilator.log; exit 1; }
	$(OUTPUT_BUILD)/verilator/Vtb_output

# The packer's own concurrent assertions are cut from the proof's copy, since
# the formal reader does not take them.
OUTPUT_PROOF := $(OUTPUT_BUILD)/proof

unit-output-proof:
	rm -rf $(OUTPUT_PROOF)
	mkdir -p $(OUTPUT_PROOF)
	sed '/^  \/\/ CHECKS/,/^endmodule/{/^endmodule/!d}' rtl/venc_packer.sv > $(OUTPUT_PROOF)/venc_packer.sv
	cp rtl/venc_pkg.sv rtl/venc_clock_gate.sv tests/unit/output/packer_header_proof.sv tests/unit/output/packer_header.sby $(OUTPUT_PROOF)/
	cd $(OUTPUT_PROOF) && sby -f packer_header.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	tail -1 $(OUTPUT_PROOF)/sby.log
