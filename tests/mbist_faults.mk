# the memory self-test on memory models with injected faults, both macro
# shapes, every fault class
MBIST_FAULTS := build/faults
MBIST_FAULTS_THREADS ?= 4
CHECK_MBIST_FAULTS = python3 tests/mbist_faults.py --threads $(MBIST_FAULTS_THREADS) \
	--models $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: check-mbist-faults check-mbist-faults-case

check-mbist-faults:
	rm -rf $(MBIST_FAULTS)/rtl
	$(CHECK_MBIST_FAULTS) --rtl rtl --out $(MBIST_FAULTS)/rtl

# element 5 left without operations, its cycles kept: the run length still
# reads 70 N + 9 and every fault-free macro passes, so only a missed fault can
# fail the check
check-mbist-faults-case:
	rm -rf $(MBIST_FAULTS)/case && mkdir -p $(MBIST_FAULTS)/case
	cp -r rtl $(MBIST_FAULTS)/case/rtl
	patch -s -d $(MBIST_FAULTS)/case -p1 < tests/cases/mbist_element_removed.patch
	$(CHECK_MBIST_FAULTS) --rtl $(MBIST_FAULTS)/case/rtl --out $(MBIST_FAULTS)/case/run \
		> $(MBIST_FAULTS)/case/check.log; test $$? -eq 1
	grep "^MISSED .* idempotent coupling <down;1> below: aggressor [0-9]*\.0 victim [0-9]*\.0 not detected" \
		$(MBIST_FAULTS)/case/check.log
	! grep -v "^MISSED" $(MBIST_FAULTS)/case/check.log | grep -e "^CYCLES" -e "^FALSE" -e "^LATE" -e "^batch" -e "no flag"
