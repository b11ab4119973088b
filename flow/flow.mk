include tools/tools.mk

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 8
SYNTH_EFFORT ?= medium

B := $(FLOW_BUILD)
RTL_FILES := rtl/dcc_pkg.sv $(filter-out rtl/dcc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
STAGE_COMMON := flow/settings.tcl flow/liberty.tcl flow/flow.mk tools/tools.mk

export FLOW_TOP := espanola_dcc
export FLOW_THREADS
export FLOW_DIR := $(CURDIR)/flow
export FLOW_RESULTS := $(abspath $(B))
export FLOW_MACROS := $(MACROS)
export FLOW_SDC := $(CURDIR)/constraints/func.sdc

# the layout is built for the 110.22 MHz grade and signed off at both
export CORE_PERIOD ?= 9.072
export FLOW_NETLIST := $(abspath $(B))/synth/netlist.v

# A stage runs again only when the content of one of its inputs changes.
# Each stage depends on a key file that holds the hash of its inputs and is
# rewritten only when that hash differs.
define content_key
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "core period $(CORE_PERIOD)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $(notdir $@)"; fi
endef

# run one layout stage with its log
define layout_stage
	@mkdir -p $(B)/logs $(B)/reports
	cd $(B) && FLOW_IN=$(abspath $(2)) $(call run_stage,$(CURDIR)/flow/$(1).tcl) > logs/$(1).log 2>&1 \
		|| { tail -40 logs/$(1).log; exit 1; }
	@tail -4 $(B)/logs/$(1).log
endef

.PHONY: FORCE flow-synth flow-floorplan flow-place flow-equivalence flow-early flow-check flow-check-case \
	flow-check-spares-case flow-ci

$(B)/keys/synth: $(RTL_FILES) tools/synth.tcl flow/liberty.tcl constraints/func.sdc flow/flow.mk tools/tools.mk FORCE
	$(content_key)

$(B)/synth/netlist.v: $(B)/keys/synth
	@mkdir -p $(B)/synth $(B)/logs
	cd $(B) && FLOW_TOP=$(FLOW_TOP) SYNTH_OUT=$(abspath $(B))/synth SYNTH_EFFORT=$(SYNTH_EFFORT) \
		RTL_FILES="$(abspath $(RTL_FILES))" SYNTH_SDC=$(CURDIR)/constraints/func.sdc SDC_HELPERS=/opt/signoff \
		$(synthesize) > logs/synth.log 2>&1 || { tail -40 logs/synth.log; exit 1; }
	@grep -i "cells\|slack" $(B)/synth/cells.rpt | tail -3 || true

$(B)/keys/floorplan: $(B)/synth/netlist.v flow/floorplan.tcl flow/pad_ring.tcl flow/macros.tcl constraints/func.sdc $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/2_floorplan.odb: $(B)/keys/floorplan
	$(call layout_stage,floorplan,$(B)/synth/netlist.v)

$(B)/keys/scan_swap: $(B)/2_floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/3_scan_swap.odb: $(B)/keys/scan_swap
	$(call layout_stage,scan_swap,$(B)/2_floorplan.odb)

$(B)/keys/power_grid: $(B)/3_scan_swap.odb flow/power_grid.tcl $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/4_power_grid.odb: $(B)/keys/power_grid
	$(call layout_stage,power_grid,$(B)/3_scan_swap.odb)

$(B)/keys/global_place: $(B)/4_power_grid.odb flow/global_place.tcl constraints/func.sdc $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/5_global_place.odb: $(B)/keys/global_place
	$(call layout_stage,global_place,$(B)/4_power_grid.odb)

$(B)/keys/spare_cells: $(B)/5_global_place.odb flow/spare_cells.tcl $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/5_spare_cells.odb: $(B)/keys/spare_cells
	$(call layout_stage,spare_cells,$(B)/5_global_place.odb)
	@grep '^spare cells: [0-9]' $(B)/logs/spare_cells.log

$(B)/keys/scan_chains: $(B)/5_spare_cells.odb flow/scan_chains.tcl $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/6_scan_chains.odb: $(B)/keys/scan_chains
	$(call layout_stage,scan_chains,$(B)/5_spare_cells.odb)

$(B)/keys/detail_place: $(B)/6_scan_chains.odb flow/detail_place.tcl constraints/func.sdc $(STAGE_COMMON) FORCE
	$(content_key)

$(B)/7_detail_place.odb: $(B)/keys/detail_place
	$(call layout_stage,detail_place,$(B)/6_scan_chains.odb)

flow-synth: $(B)/synth/netlist.v
flow-floorplan: $(B)/4_power_grid.odb
flow-place: $(B)/7_detail_place.odb

# equivalence of the netlist with its spare cells with the RTL, in the
# build's real folder with its inputs one folder below
EQUIVALENCE := $(realpath $(dir $(B)))/$(notdir $(B))/equivalence
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBS := '$(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', \
	'$(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib' \
	$(foreach macro,$(MACROS),, '$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib')

$(B)/equivalence/report.json: $(B)/5_spare_cells.odb
	rm -rf $(EQUIVALENCE) && mkdir -p $(EQUIVALENCE)/in
	cp $(B)/5_spare_cells.v $(EQUIVALENCE)/in/netlist.v
	cp $(B)/synth/reference.v $(B)/synth/reference.v.boxes $(EQUIVALENCE)/in/
	cp -r $(B)/synth/stages $(EQUIVALENCE)/in/stages
	$(call write_equivalence_job,$(EQUIVALENCE),$(EQUIVALENCE_LIBS))
	$(call prove_equivalent,$(EQUIVALENCE)) > $(abspath $(B))/logs/equivalence.log 2>&1 \
		|| { tail -30 $(abspath $(B))/logs/equivalence.log; exit 1; }
	@tail -3 $(B)/logs/equivalence.log

flow-equivalence: $(B)/equivalence/report.json

# constraints and taps of the placed design against the limits of both
# speed grades
flow-early: $(B)/7_detail_place.odb
	signoff run signoff/espanola_dcc.toml -j 4 --early $(B)/7_detail_place.def --out build/signoff/espanola_dcc.early
	signoff run signoff/espanola_dcc_110.toml -j 4 --early $(B)/7_detail_place.def --out build/signoff/espanola_dcc_110.early

# the placed design against the floorplan and scan targets, and its spare
# cells by kind
flow-check: $(B)/7_detail_place.odb
	python3 scripts/check_layout.py --def $(B)/7_detail_place.def --settings flow/settings.tcl \
		--chains $(B)/reports/scan_chains.tsv
	python3 scripts/spare_cells.py list --def $(B)/7_detail_place.def --out $(B)/reports/spare_cells.tsv

# the check must reject a layout that breaks its targets
flow-check-case:
	! python3 scripts/check_layout.py --def tests/cases/layout_bad.def --settings flow/settings.tcl \
		--chains tests/cases/layout_bad_chains.tsv

# the spare targets must reject a cluster moved into a bank channel, a
# cluster short of one gate, a cluster among link flops moved to the core
# root, and a spare flop left out of the chain table
SPARE_CASES := $(B)/cases/spares

define spare_case
	python3 tests/cases/spare_faults.py layout --def $(B)/7_detail_place.def --chains $(B)/reports/scan_chains.tsv \
		--fault $(1) --out $(SPARE_CASES)/$(1)
	python3 scripts/check_layout.py --def $(SPARE_CASES)/$(1).def --settings flow/settings.tcl \
		--chains $(SPARE_CASES)/$(1).tsv > $(SPARE_CASES)/$(1).log; test $$? -eq 1
	grep "$(2)" $(SPARE_CASES)/$(1).log

endef

flow-check-spares-case: $(B)/7_detail_place.odb
	@mkdir -p $(SPARE_CASES)
	$(call spare_case,channel,spare cluster g[0-9]* lies in .*a channel between macros)
	$(call spare_case,mix,spare cluster c[0-9]* differs from the mix: sg13g2_xor2_1 0 of 1)
	$(call spare_case,root,spare cluster g[0-9]* is on the core root among flops {.*'link')
	$(call spare_case,chain,1 spare flops in no chain)

flow-ci: flow-place flow-equivalence flow-early flow-check flow-check-case flow-check-spares-case
