# functional clock gates of the RTL against the ungated RTL of 1.1 with the
# data-loss flags and ID of 1.4, the memory self-test of 3.0 and the repairs of
# 3.1 applied, unit by unit, each gate taken as the load enable of its registers

GATES_BASE := a4e03d7
GATES_BUILD := build/gates
GATES_THREADS ?= 4
GATES_UNITS = $(shell awk -F'\t' '!/^#/ && NF == 4 {print $$1}' tests/gates/units.tsv)

# GATES_RTL is the gated RTL, GATES_OUT the run's folder, GATES_CUTS the
# registers that are left out
GATES_RTL ?= rtl
GATES_OUT ?= $(GATES_BUILD)/proof
export GATES_CUTS ?= tests/gates/cuts.tsv

.PHONY: check-gates check-gates-case gates-proof

gates-proof:
	rm -rf $(GATES_OUT) && mkdir -p $(GATES_OUT)/ungated
	@git cat-file -e $(GATES_BASE)^{commit} || { echo "release 1.1 ($(GATES_BASE)) is missing from the history"; exit 1; }
	git archive $(GATES_BASE) rtl | tar -x -C $(GATES_OUT)/ungated
	patch -d $(GATES_OUT)/ungated -p1 --quiet --forward < tests/gates/flags_1.4.patch
	patch -d $(GATES_OUT)/ungated -p1 --quiet --forward < tests/gates/mbist_3.0.patch
	patch -d $(GATES_OUT)/ungated -p1 --quiet --forward < tests/gates/fixes_3.1.patch
	python3 tests/gates/changed_units.py --ungated $(GATES_OUT)/ungated/rtl --gated $(GATES_RTL) --units tests/gates/units.tsv
	@start=$$(date +%s); real=$$(realpath $(GATES_OUT)); \
	printf '%s\n' $(GATES_UNITS) | xargs -P $(GATES_THREADS) -I{} tools/gates_unit.sh {} $(GATES_OUT)/ungated/rtl $(GATES_RTL) $$real/units \
		> $(GATES_OUT)/units.log 2>&1; \
	cat $(GATES_OUT)/units/*/result.tsv > $(GATES_OUT)/summary.tsv; \
	echo "$$(( $$(date +%s) - start )) s for $(words $(GATES_UNITS)) units" | tee $(GATES_OUT)/time.txt
	@awk -F'\t' '{printf "%-24s %-12s exit %s %4s s  %s\n", $$1, $$2, $$3, $$4, $$5} $$3 != 0 {failed++} \
		END {if (failed || NR != 4 * $(words $(GATES_UNITS))) {print "gate proof FAILED"; exit 1} print "gate proof PASSED"}' \
		$(GATES_OUT)/summary.tsv

check-gates:
	$(MAKE) --no-print-directory gates-proof

# a gate that misses one load condition: the DROPPED counter's gate
# without ev_dropped, which the proof must find at dropped_count alone;
# then the unit list without regfile, which the change check must refuse;
# then the bank and staging output gates without bist_capture, which the
# proof must find at bank_q and the staging rd_data alone; then the
# self-test's controller gate without window and the group gates without
# op_enable, which it must find at the controller's count and at each
# group's enable_pins alone
GATES_CASE := $(GATES_BUILD)/case

check-gates-case:
	rm -rf $(GATES_CASE) && mkdir -p $(GATES_CASE)
	cp -r rtl $(GATES_CASE)/rtl
	patch -s -d $(GATES_CASE) -p1 < tests/cases/gate_enable_missed.patch
	! $(MAKE) --no-print-directory gates-proof GATES_RTL=$(GATES_CASE)/rtl GATES_OUT=$(GATES_CASE)/proof
	awk -F'\t' '$$1 == "regfile" && $$2 == "registers" && $$3 == 1' $(GATES_CASE)/proof/summary.tsv | grep -q "dropped_count"
	awk -F'\t' '$$3 != 0 && $$1 != "regfile"' $(GATES_CASE)/proof/summary.tsv | { ! grep .; }
	grep -v '^regfile' tests/gates/units.tsv > $(GATES_CASE)/units_short.tsv
	python3 tests/gates/changed_units.py --ungated $(GATES_CASE)/proof/ungated/rtl --gated rtl \
		--units $(GATES_CASE)/units_short.tsv > $(GATES_CASE)/units_short.log; test $$? -eq 1
	grep -q "regfile changed and is no unit of the proof" $(GATES_CASE)/units_short.log
	mkdir -p $(GATES_CASE)/capture
	cp -r rtl $(GATES_CASE)/capture/rtl
	patch -s -d $(GATES_CASE)/capture -p1 < tests/cases/bist_capture_missed.patch
	! $(MAKE) --no-print-directory gates-proof GATES_RTL=$(GATES_CASE)/capture/rtl GATES_OUT=$(GATES_CASE)/capture/proof
	awk -F'\t' '$$1 == "evbuf" && $$2 == "registers" && $$3 == 1' $(GATES_CASE)/capture/proof/summary.tsv | grep -q "bank_q"
	awk -F'\t' '$$1 == "stage_ctl" && $$2 == "registers" && $$3 == 1' $(GATES_CASE)/capture/proof/summary.tsv | grep -q "rd_data"
	awk -F'\t' '$$3 != 0 && $$1 != "evbuf" && $$1 != "stage_ctl"' $(GATES_CASE)/capture/proof/summary.tsv | { ! grep .; }
	mkdir -p $(GATES_CASE)/mbist
	cp -r rtl $(GATES_CASE)/mbist/rtl
	patch -s -d $(GATES_CASE)/mbist -p1 < tests/cases/mbist_gate_enable_missed.patch
	! $(MAKE) --no-print-directory gates-proof GATES_RTL=$(GATES_CASE)/mbist/rtl GATES_OUT=$(GATES_CASE)/mbist/proof
	awk -F'\t' '$$1 == "mbist_ctl" && $$2 == "registers" && $$3 == 1' $(GATES_CASE)/mbist/proof/summary.tsv | grep -q "cycles\[0\]"
	test $$(awk -F'\t' '$$1 ~ /^mbist_group:/ && $$2 == "registers" && $$3 == 1' $(GATES_CASE)/mbist/proof/summary.tsv | grep -c "(1): enable_pins") -eq 3
	awk -F'\t' '$$3 != 0 && $$1 !~ /^mbist_/' $(GATES_CASE)/mbist/proof/summary.tsv | { ! grep .; }

# the packer of release 2.0 against the current one, register by register
# and from reset: the CRC update was rebuilt in 2.1 with the same registers
PACKER_BASE := e483e2c
PACKER_RTL ?= rtl
PACKER_OUT ?= $(GATES_BUILD)/packer

.PHONY: packer-proof check-packer check-packer-case

packer-proof:
	rm -rf $(PACKER_OUT) && mkdir -p $(PACKER_OUT)/base
	@git cat-file -e $(PACKER_BASE)^{commit} || { echo "release 2.0 ($(PACKER_BASE)) is missing from the history"; exit 1; }
	git archive $(PACKER_BASE) rtl | tar -x -C $(PACKER_OUT)/base
	GATES_CUTS=/dev/null GATES_BEFORE=2.0 GATES_AFTER=2.1 \
		tools/gates_unit.sh packer $(PACKER_OUT)/base/rtl $(PACKER_RTL) $$(realpath $(PACKER_OUT))/units > $(PACKER_OUT)/unit.log 2>&1; \
	status=$$?; cut -c1-120 $(PACKER_OUT)/units/packer/result.tsv; \
	if [ $$status -ne 0 ] || [ $$(awk -F'\t' '$$3 == 0' $(PACKER_OUT)/units/packer/result.tsv | wc -l) -ne 4 ]; then \
		echo "packer proof FAILED"; exit 1; fi; echo "packer proof PASSED"

check-packer:
	$(MAKE) --no-print-directory packer-proof

# one mask bit of the update flipped: the proof must fail at crc_state alone
check-packer-case:
	rm -rf $(PACKER_OUT)_case && mkdir -p $(PACKER_OUT)_case
	cp -r rtl $(PACKER_OUT)_case/rtl
	patch -s -d $(PACKER_OUT)_case -p1 < tests/cases/crc_mask_flipped.patch
	! $(MAKE) --no-print-directory packer-proof PACKER_RTL=$(PACKER_OUT)_case/rtl PACKER_OUT=$(PACKER_OUT)_case/proof
	awk -F'\t' '$$2 == "registers" && $$3 == 1' $(PACKER_OUT)_case/proof/units/packer/result.tsv | grep -q "crc_state"
