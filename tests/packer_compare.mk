# the new packer beside release 2.0's in every bench run at both core
# periods, outputs compared in every core cycle
include tools/sim.mk

PACKER_RELEASE := e483e2c
PACKER_COMPARE := $(CHECKS)/packer_compare
PACKER_COMPARE_SEEDS ?= 1 2 3
PACKER_COMPARE_JOBS ?= 8
COMPARE_PACKER = python3 tests/packer_compare.py --models $(CHECK_MODELS) \
	--simulate '$(call simulate_alone,{files},{top},{plusargs})' \
	--release $(PACKER_COMPARE)/release/packer_2_0.sv --jobs $(PACKER_COMPARE_JOBS)

.PHONY: packer-release check-packer-compare check-packer-compare-case

packer-release:
	@git cat-file -e $(PACKER_RELEASE)^{commit} 2>/dev/null || { echo "release 2.0 ($(PACKER_RELEASE)) is missing from the history"; exit 1; }
	rm -rf $(PACKER_COMPARE)/release && mkdir -p $(PACKER_COMPARE)/release
	git archive $(PACKER_RELEASE) rtl/packer.sv | tar -x -C $(PACKER_COMPARE)/release
	sed 's/^module packer$$/module packer_2_0/' $(PACKER_COMPARE)/release/rtl/packer.sv > $(PACKER_COMPARE)/release/packer_2_0.sv
	grep -qx 'module packer_2_0' $(PACKER_COMPARE)/release/packer_2_0.sv

check-packer-compare: packer-release
	rm -rf $(PACKER_COMPARE)/runs
	$(COMPARE_PACKER) --seeds $(PACKER_COMPARE_SEEDS) --out $(PACKER_COMPARE)/runs

# the CRC state of the other parity read and written for SP1: SP0 then
# carries a wrong CRC
check-packer-compare-case: packer-release
	rm -rf $(PACKER_COMPARE)/case && mkdir -p $(PACKER_COMPARE)/case
	cp -r rtl $(PACKER_COMPARE)/case/rtl
	patch -s -d $(PACKER_COMPARE)/case -p1 < tests/cases/packer_sp1_parity.patch
	$(COMPARE_PACKER) --seeds 1 --rtl $(PACKER_COMPARE)/case/rtl --out $(PACKER_COMPARE)/case/runs \
		> $(PACKER_COMPARE)/case/compare.log; test $$? -eq 1
	grep "PACKER MISMATCH at .* wr_data is" $(PACKER_COMPARE)/case/compare.log
