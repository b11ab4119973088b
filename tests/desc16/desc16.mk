include tools/sim.mk

DESC16_DIR := build/desc16
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DESC16_MODELS := $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(addprefix $(KIT_REF)/sg13g2_sram/verilog/,$(SRAM_MODELS))

.PHONY: check-desc16

# sustained workload with 16 descriptors: no event may be dropped
check-desc16:
	mkdir -p $(DESC16_DIR)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(DESC16_DIR)/files.f
	printf '%s\n' $(DESC16_MODELS) tb/espanola_dcc_tb.sv tests/desc16/desc16_tb.sv >> $(DESC16_DIR)/files.f
	$(call simulate,$(DESC16_DIR)/files.f,desc16_tb,+test=workload +desc_entries=16 +period_ns=9.98) \
		> $(DESC16_DIR)/run.log 2>&1 || true
	tail -n 1 $(DESC16_DIR)/run.log
	tail -n 1 $(DESC16_DIR)/run.log | grep -qx 'BENCH PASS'
