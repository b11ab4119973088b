include tools/checks.mk

CHECKS := build/checks
SCAN_NETLIST ?= build/flow/7_detail_place.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.tsv

CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
CHECK_LIBERTY := $(CHECK_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(CHECK_KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
CHECK_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(CHECK_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v) \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

CHAIN_CHECK = python3 tests/chain_check.py --liberty $(CHECK_LIBERTY)
CHAIN_FAULT = python3 tests/cases/chain_faults.py --netlist $(SCAN_NETLIST) --liberty $(CHECK_LIBERTY)
DESCRIBE_SCAN = python3 scripts/scan_description.py --liberty $(CHECK_LIBERTY) --sdc constraints/shift.sdc
SCAN_SHIFT = python3 tests/scan_shift.py --liberty $(CHECK_LIBERTY) --models $(CHECK_MODELS) \
	--simulate '$(simulate_gates)'
SCAN_DESCRIPTION := $(CHECKS)/scan/scan_description.tsv
XPROP = python3 tests/xprop.py --models $(CHECK_MODELS) --simulate '$(simulate_four_state)'

.PHONY: check-chains check-chains-case check-scan check-scan-case check-scan-description-case check-scan-phase-case check-xprop check-xprop-case \
	check-xprop-netlist check-xprop-netlist-case \
	check-views check-views-case

# chains traced in the stitched netlist, against the chain table
check-chains:
	$(CHAIN_CHECK) --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS)

# a case passes only when the check fails on it, for the case's own reason
define chain_case
	$(CHAIN_FAULT) --fault $(1) --out $(CHECKS)/cases/$(1).v
	$(CHAIN_CHECK) --netlist $(CHECKS)/cases/$(1).v --chains $(SCAN_CHAINS) > $(CHECKS)/cases/$(1).log; test $$? -eq 1
	grep "$(2)" $(CHECKS)/cases/$(1).log

endef

check-chains-case:
	@mkdir -p $(CHECKS)/cases
	$(call chain_case,group,is in group)
	$(call chain_case,lockup,no lockup latch between)
	$(call chain_case,sync_tail,ends on the synchronizer first stage)

# the scan description of the stitched or final netlist, and the shift
# simulation of every chain as that description gives it
$(SCAN_DESCRIPTION): FORCE
	@mkdir -p $(dir $@)
	$(DESCRIBE_SCAN) --netlist $(SCAN_NETLIST) --out $@

check-scan: $(SCAN_DESCRIPTION)
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --description $< --out $(CHECKS)/scan

# two neighbours of chain 9 swapped in the netlist: the first must be
# reported at its position
check-scan-case: $(SCAN_DESCRIPTION)
	@mkdir -p $(CHECKS)/cases
	$(CHAIN_FAULT) --fault swap --chain 9 --out $(CHECKS)/cases/swap.v > $(CHECKS)/cases/swap.txt
	$(SCAN_SHIFT) --netlist $(CHECKS)/cases/swap.v --description $< --out $(CHECKS)/scan_case > $(CHECKS)/cases/swap.log; test $$? -eq 1
	grep -F "$$(awk '{print $$2}' $(CHECKS)/cases/swap.txt) (position" $(CHECKS)/cases/swap.log

# two flops of chain 9 swapped in the description alone: the one moved
# ahead must be reported at its new position
check-scan-description-case: $(SCAN_DESCRIPTION)
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/scan_description_swap.py --description $< --chain 9 \
		--out $(CHECKS)/cases/description_swap.tsv > $(CHECKS)/cases/description_swap.txt
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --description $(CHECKS)/cases/description_swap.tsv \
		--out $(CHECKS)/scan_description_case > $(CHECKS)/cases/description_swap.log; test $$? -eq 1
	grep -F "$$(awk '{print $$2}' $(CHECKS)/cases/description_swap.txt) (position" $(CHECKS)/cases/description_swap.log

# the phase codes of groups 2 and 3 exchanged in the description: both
# groups then shift in each other's cycle, which their scan-out shows
check-scan-phase-case: $(SCAN_DESCRIPTION)
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/scan_description_swap.py --description $< --groups 2 3 \
		--out $(CHECKS)/cases/phase_swap.tsv > $(CHECKS)/cases/phase_swap.txt
	$(SCAN_SHIFT) --netlist $(SCAN_NETLIST) --description $(CHECKS)/cases/phase_swap.tsv \
		--out $(CHECKS)/scan_phase_case > $(CHECKS)/cases/phase_swap.log; test $$? -eq 1
	grep -q "chain 8: .* scan-out samples wrong" $(CHECKS)/cases/phase_swap.log
	grep -q "chain 12: .* scan-out samples wrong" $(CHECKS)/cases/phase_swap.log

# four-state RTL from reset; XPROP_WATCH adds inner signals as NAME=PATH,
# by default the memory self-test's enables at every macro and the enables
# of the test's own clock gates
BIST_MACROS := u_stage0 u_stage1 u_stage2 u_stage3 u_coef u_bank0 u_bank1 u_bank2 u_bank3
BIST_GATES := u_mbist=u_mbist u_mbist_stage0=g_mbist_stage[0].u_mbist_stage u_mbist_stage1=g_mbist_stage[1].u_mbist_stage \
	u_mbist_stage2=g_mbist_stage[2].u_mbist_stage u_mbist_stage3=g_mbist_stage[3].u_mbist_stage u_mbist_coef=u_mbist_coef \
	u_mbist_bank0=g_mbist_bank[0].u_mbist_bank u_mbist_bank1=g_mbist_bank[1].u_mbist_bank
XPROP_WATCH ?= $(foreach macro,$(BIST_MACROS),$(macro)_bist_en=u_core.$(macro).bist_en $(macro)_bist_men=u_core.$(macro).bist_men) \
	$(foreach gate,$(BIST_GATES),$(word 1,$(subst =, ,$(gate)))_gate=u_core.$(word 2,$(subst =, ,$(gate))).run_load)

check-xprop:
	$(XPROP) --out $(CHECKS)/xprop $(if $(XPROP_WATCH),--watch $(XPROP_WATCH))

# the pad enable register without its reset, then a compare group's enable
# register without its reset
check-xprop-case:
	$(XPROP) --out $(CHECKS)/xprop_case --drop-reset spi_slave.miso_oe > $(CHECKS)/xprop_case.log; test $$? -eq 1
	grep "spi_miso_enable unknown" $(CHECKS)/xprop_case.log
	$(XPROP) --out $(CHECKS)/xprop_case_bist --drop-reset mbist_group.enable_pins --watch $(XPROP_WATCH) \
		> $(CHECKS)/xprop_case_bist.log; test $$? -eq 1
	grep "u_bank0_bist_en unknown" $(CHECKS)/xprop_case_bist.log

# the same on the gate netlist, spare cells included, and on a copy whose
# pad enable flop has its reset tied off
XPROP_NETLIST = python3 tests/xprop.py --models $(CHECK_MODELS) --simulate '$(simulate_gates)' --netlist $(SCAN_NETLIST)

# the netlist is flat, so the enables are watched at the macros' own pins
# and at the gate cells of the test, with staging port A's write enable
XPROP_NETLIST_WATCH ?= $(foreach macro,$(filter-out u_stage%,$(BIST_MACROS)),$(macro)_bist_en='\u_core.$(macro).u_macro .A_BIST_EN' \
	$(macro)_bist_men='\u_core.$(macro).u_macro .A_BIST_MEN') \
	$(foreach macro,$(filter u_stage%,$(BIST_MACROS)),$(foreach port,A B,$(macro)_$(port)_bist_en='\u_core.$(macro).u_macro .$(port)_BIST_EN' \
	$(macro)_$(port)_bist_men='\u_core.$(macro).u_macro .$(port)_BIST_MEN')) \
	$(foreach gate,$(BIST_GATES),$(word 1,$(subst =, ,$(gate)))_gate='\u_core.$(word 2,$(subst =, ,$(gate))).u_gate_mbist.u_cell .GATE') \
	$(foreach macro,$(filter u_stage%,$(BIST_MACROS)),$(macro)_bist_wen='\u_core.$(macro).u_macro .A_BIST_WEN')

check-xprop-netlist:
	$(XPROP_NETLIST) --out $(CHECKS)/xprop_netlist $(if $(XPROP_NETLIST_WATCH),--watch $(XPROP_NETLIST_WATCH))

check-xprop-netlist-case:
	$(XPROP_NETLIST) --out $(CHECKS)/xprop_netlist_case --drop-reset u_core.u_spi.miso_oe \
		> $(CHECKS)/xprop_netlist_case.log; test $$? -eq 1
	grep "spi_miso_enable unknown" $(CHECKS)/xprop_netlist_case.log

# the hand-off views against their own netlist: ports of the Liberty and
# LEF, the shift of every chain as the scan description gives it, the list
# of spare cells against the final layout, and each SDC read alone
VIEW_CHECKS := $(CHECKS)/views

# The SDC is read in the open timer with the views' netlist and slow wires.
# CORE_PERIOD is taken out of the environment, as an integrator's timer
# does not have it. $(1) is the SDC, $(2) the clock and period to hold it to.
check_sdc = env -u CORE_PERIOD CHECK_SDC=$(abspath $(1)) CHECK_NETLIST=$(abspath $(V))/espanola_dcc.v \
	CHECK_SPEF=$(abspath $(V))/espanola_dcc_slow.spef $(2) \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/check_sdc.tcl

define sdc_view_check
	$(call check_sdc,$(V)/$(1),$(2)) > $(VIEW_CHECKS)/logs/$(1).log 2>&1 \
		|| { tail -5 $(VIEW_CHECKS)/logs/$(1).log; exit 1; }
	grep '^sdc check\|^worst slack' $(VIEW_CHECKS)/logs/$(1).log

endef

check-views:
	@mkdir -p $(VIEW_CHECKS)/logs
	python3 scripts/view_ports.py --netlist $(V)/espanola_dcc.v --lef $(V)/espanola_dcc.lef \
		--liberty $(addprefix $(V)/,$(VIEW_MODELS))
	$(SCAN_SHIFT) --netlist $(V)/espanola_dcc.v --description $(V)/scan_description.tsv --out $(VIEW_CHECKS)/scan
	python3 scripts/spare_cells.py check --def $(VIEW_LAYOUT)/espanola_dcc.def --list $(V)/espanola_dcc_spares.tsv
	$(foreach grade,$(VIEW_GRADES),$(call sdc_view_check,espanola_dcc_$(grade)_func.sdc,CHECK_CLOCK=clk_core CHECK_PERIOD=$(call view_period,$(grade))))
	$(call sdc_view_check,espanola_dcc_shift.sdc)
	$(call sdc_view_check,espanola_dcc_capture.sdc)

# Liberty with an output turned to an input and LEF short of a bus bit;
# the pinout of the final pad ring with the kit's bond pads placed on it,
# of the same ring without them, and with two bond pads exchanged; the
# spare list with one cell moved and one left out; the functional SDC of
# the source tree, which reads its period from the environment, and the
# 110.22 MHz SDC held to the 100.2 MHz period
check-views-case:
	@mkdir -p $(VIEW_CHECKS)/logs
	$(call check_sdc,constraints/func.sdc,CHECK_CLOCK=clk_core CHECK_PERIOD=$(call view_period,100)) \
		> $(VIEW_CHECKS)/sdc_source.log 2>&1; test $$? -eq 1
	grep -F "func.sdc: read_sdc failed: Error: func.sdc, 5 can't read \"::env(CORE_PERIOD)\"" $(VIEW_CHECKS)/sdc_source.log
	$(call check_sdc,$(V)/espanola_dcc_110_func.sdc,CHECK_CLOCK=clk_core CHECK_PERIOD=$(call view_period,100)) \
		> $(VIEW_CHECKS)/sdc_period.log 2>&1; test $$? -eq 1
	grep -F "clk_core has a period of $(call view_period,110) ns, the grade's is $(call view_period,100) ns" $(VIEW_CHECKS)/sdc_period.log
	python3 tests/cases/spare_faults.py list --list $(V)/espanola_dcc_spares.tsv --out $(VIEW_CHECKS)/spares_bad.tsv \
		> $(VIEW_CHECKS)/spares_bad.txt
	python3 scripts/spare_cells.py check --def $(VIEW_LAYOUT)/espanola_dcc.def --list $(VIEW_CHECKS)/spares_bad.tsv \
		> $(VIEW_CHECKS)/spares_bad.log; test $$? -eq 1
	grep -qF "$$(awk 'NR == 1 {print $$1}' $(VIEW_CHECKS)/spares_bad.txt): x_um is $$(awk 'NR == 1 {print $$3}' $(VIEW_CHECKS)/spares_bad.txt) in the list" \
		$(VIEW_CHECKS)/spares_bad.log
	grep -qF "$$(awk 'NR == 2 {print $$1}' $(VIEW_CHECKS)/spares_bad.txt) of the layout is not listed" $(VIEW_CHECKS)/spares_bad.log
	python3 scripts/view_ports.py --netlist tests/cases/ports_mismatch.v --liberty tests/cases/ports_mismatch.lib \
		--lef tests/cases/ports_mismatch.lef > $(VIEW_CHECKS)/ports_mismatch.log; test $$? -eq 1
	grep -q "spi_miso is input, the netlist has it output" $(VIEW_CHECKS)/ports_mismatch.log
	grep -q "ports of the netlist missing: out_d\[1\]" $(VIEW_CHECKS)/ports_mismatch.log
	python3 tests/cases/pad_ring.py --def $(VIEW_LAYOUT)/espanola_dcc.def --out $(VIEW_CHECKS)/pad_ring.def
	cd $(VIEW_CHECKS) && RING_DEF=pad_ring.def BONDED_DEF=pad_ring_bonded.def \
		$(call run_stage,$(CURDIR)/tests/cases/bond_pads.tcl) > logs/bond_pads.log 2>&1 \
		|| { tail -20 logs/bond_pads.log; exit 1; }
	python3 scripts/pinout.py --def $(VIEW_CHECKS)/pad_ring_bonded.def --pads $(PAD_COUNT) --out $(VIEW_CHECKS)/pinout_bonded.tsv
	python3 scripts/pinout.py --def $(VIEW_CHECKS)/pad_ring.def --pads $(PAD_COUNT) \
		--out $(VIEW_CHECKS)/pinout_unbonded.tsv > $(VIEW_CHECKS)/pinout_unbonded.log; test $$? -eq 1
	grep -q "$(PAD_COUNT) of $(PAD_COUNT) pads have no bondpad_70x70" $(VIEW_CHECKS)/pinout_unbonded.log
	python3 tests/cases/bond_swap.py --def $(VIEW_CHECKS)/pad_ring_bonded.def \
		--bond-pads IO_BOND_u_pad_lnk_d_0 IO_BOND_u_pad_lnk_d_1 --out $(VIEW_CHECKS)/pad_ring_swapped.def
	python3 scripts/pinout.py --def $(VIEW_CHECKS)/pad_ring_swapped.def --pads $(PAD_COUNT) \
		--out $(VIEW_CHECKS)/pinout_swapped.tsv > $(VIEW_CHECKS)/pinout_swapped.log; test $$? -eq 1
	grep -qF "u_pad_lnk_d_0 is on lnk_d[0], its bond pad IO_BOND_u_pad_lnk_d_1 on lnk_d[1]" $(VIEW_CHECKS)/pinout_swapped.log

# The timing model of each grade and corner in a board wrapper, held to the
# flat design at the same ports, both read with the grade's functional SDC.
# MODEL_VIEWS may name the views of a release, whose folder is only read.
MODEL_VIEWS ?= $(V)
MODEL_CHECKS ?= $(CHECKS)/models
MODEL_GRADES ?= $(VIEW_GRADES)
MODEL_CORNERS ?= $(VIEW_CORNERS)
MODEL_GRADE ?= 110
MODEL_CORNER ?= slow
MODEL_LIMIT := 0.05
MODEL_TAG = $(MODEL_GRADE)_$(MODEL_CORNER)

# $(1) is the table to write, $(2) the design: PORT_MODEL and PORT_LEF for
# the model, PORT_NETLIST, PORT_SPEF and PORT_CAPACITANCE for the flat design
time_ports = env -u CORE_PERIOD PORT_CORNER=$(MODEL_CORNER) PORT_PERIOD=$(call view_period,$(MODEL_GRADE)) \
	PORT_TABLE=$(abspath $(1)) PORT_SDC=$(abspath $(MODEL_VIEWS))/espanola_dcc_$(MODEL_GRADE)_func.sdc $(2) \
	openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/port_timing.tcl > $(basename $(1)).log 2>&1
port_timing = $(time_ports) || { tail -5 $(basename $(1)).log; exit 1; }
model_design = PORT_MODEL=$(abspath $(1)) PORT_LEF=$(abspath $(MODEL_VIEWS))/espanola_dcc.lef
flat_design = PORT_NETLIST=$(abspath $(MODEL_VIEWS))/espanola_dcc.v \
	PORT_SPEF=$(abspath $(MODEL_VIEWS))/espanola_dcc_$(MODEL_CORNER).spef PORT_CAPACITANCE=$(VIEW_CAPACITANCE_$(MODEL_CORNER))
compare_models = python3 scripts/model_compare.py --model $(1) --flat $(2) --limit $(MODEL_LIMIT) --out $(3)

.PHONY: check-model check-models check-models-case check-model-views-case

# One grade and corner. The tables of an earlier run are removed first, so
# that none is read in place of a missing one.
check-model:
	@mkdir -p $(MODEL_CHECKS)
	rm -f $(foreach table,model flat compare,$(MODEL_CHECKS)/$(table)_$(MODEL_TAG).tsv)
	$(call port_timing,$(MODEL_CHECKS)/model_$(MODEL_TAG).tsv,$(call model_design,$(MODEL_VIEWS)/espanola_dcc_$(MODEL_TAG).lib))
	$(call port_timing,$(MODEL_CHECKS)/flat_$(MODEL_TAG).tsv,$(flat_design))
	$(call compare_models,$(MODEL_CHECKS)/model_$(MODEL_TAG).tsv,$(MODEL_CHECKS)/flat_$(MODEL_TAG).tsv,$(MODEL_CHECKS)/compare_$(MODEL_TAG).tsv) \
		> $(MODEL_CHECKS)/compare_$(MODEL_TAG).log; status=$$?; cat $(MODEL_CHECKS)/compare_$(MODEL_TAG).log; exit $$status

# Every grade and corner is checked, and any that fails or lacks a view
# fails the whole check after the others have run. results.tsv gives the
# outcome of each and compare_all.tsv their figures.
check-models:
	@test -n "$(strip $(MODEL_GRADES))" && test -n "$(strip $(MODEL_CORNERS))" || { echo "model check: no grade or corner to check"; exit 1; }
	@mkdir -p $(MODEL_CHECKS)
	rm -f $(MODEL_CHECKS)/results.tsv $(MODEL_CHECKS)/compare_all.tsv
	status=0; \
	for grade in $(MODEL_GRADES); do \
		for corner in $(MODEL_CORNERS); do \
			echo "model check: $$grade $$corner"; \
			if $(MAKE) --no-print-directory check-model MODEL_GRADE=$$grade MODEL_CORNER=$$corner; then \
				result=passed; else result=failed; status=1; fi; \
			printf '%s\t%s\t%s\n' $$grade $$corner $$result >> $(MODEL_CHECKS)/results.tsv; \
			table=$(MODEL_CHECKS)/compare_$${grade}_$$corner.tsv; \
			test ! -f $$table || awk -v grade=$$grade -v corner=$$corner -v header=$$(test -f $(MODEL_CHECKS)/compare_all.tsv || echo 1) \
				'NR == 1 && header {print "grade\tcorner\t" $$0} NR > 1 {print grade "\t" corner "\t" $$0}' $$table >> $(MODEL_CHECKS)/compare_all.tsv; \
		done; \
	done; \
	cat $(MODEL_CHECKS)/results.tsv; exit $$status

# The setup arc of the worst link input moved later and then earlier by
# 0.2 ns in a copy of the 110.22 MHz slow model, the hold arc of another
# link input left out of a copy, and a model file that is not there. The
# guards on the corner and grade: the slow model read with the fast cells,
# the fast wires timed as slow, and the 100.2 MHz SDC held to the
# 110.22 MHz period.
MODEL_CASES := $(MODEL_CHECKS)/cases
MODEL_ARCS = python3 tests/cases/model_arcs.py --liberty $(MODEL_VIEWS)/espanola_dcc_$(MODEL_TAG).lib

check-models-case:
	@mkdir -p $(MODEL_CASES)
	$(call port_timing,$(MODEL_CASES)/model.tsv,$(call model_design,$(MODEL_VIEWS)/espanola_dcc_$(MODEL_TAG).lib))
	$(call port_timing,$(MODEL_CASES)/flat.tsv,$(flat_design))
	$(MODEL_ARCS) --timing-type setup_rising --shift 0.2 --out $(MODEL_CASES)/shifted.lib \
		--pin "$$(awk -F'\t' '$$1 == "link" && $$2 == "setup" {print $$4 "\t" $$3}' $(MODEL_CASES)/model.tsv | sort -g | head -1 | cut -f2)"
	$(call port_timing,$(MODEL_CASES)/shifted.tsv,$(call model_design,$(MODEL_CASES)/shifted.lib))
	$(call compare_models,$(MODEL_CASES)/shifted.tsv,$(MODEL_CASES)/flat.tsv,$(MODEL_CASES)/compare_shifted.tsv) \
		> $(MODEL_CASES)/compare_shifted.log; test $$? -eq 1
	grep "model check: link setup: .* arcs -0.2[0-9]* ns apart, over the 0.050 ns limit" $(MODEL_CASES)/compare_shifted.log
	$(MODEL_ARCS) --timing-type setup_rising --shift -0.2 --out $(MODEL_CASES)/early.lib \
		--pin "$$(awk -F'\t' '$$1 == "link" && $$2 == "setup" {print $$4 "\t" $$3}' $(MODEL_CASES)/model.tsv | sort -g | head -1 | cut -f2)"
	$(call port_timing,$(MODEL_CASES)/early.tsv,$(call model_design,$(MODEL_CASES)/early.lib))
	$(call compare_models,$(MODEL_CASES)/early.tsv,$(MODEL_CASES)/flat.tsv,$(MODEL_CASES)/compare_early.tsv) \
		> $(MODEL_CASES)/compare_early.log; test $$? -eq 1
	grep "model check: link setup: .* the model +0\.[0-9]* ns optimistic, over the 0.050 ns limit" $(MODEL_CASES)/compare_early.log
	$(MODEL_ARCS) --pin 'lnk_d[5]' --timing-type hold_rising --drop --out $(MODEL_CASES)/dropped.lib
	$(call port_timing,$(MODEL_CASES)/dropped.tsv,$(call model_design,$(MODEL_CASES)/dropped.lib))
	$(call compare_models,$(MODEL_CASES)/dropped.tsv,$(MODEL_CASES)/flat.tsv,$(MODEL_CASES)/compare_dropped.tsv) \
		> $(MODEL_CASES)/compare_dropped.log; test $$? -eq 1
	grep -F "model check: link hold: lnk_d[5] is checked in the flat design and not in the model" $(MODEL_CASES)/compare_dropped.log
	$(call time_ports,$(MODEL_CASES)/absent.tsv,$(call model_design,$(MODEL_CASES)/absent.lib)); test $$? -eq 1
	grep -F "port timing: absent.tsv: missing $(abspath $(MODEL_CASES))/absent.lib" $(MODEL_CASES)/absent.log
	$(call time_ports,$(MODEL_CASES)/corner.tsv,$(call model_design,$(MODEL_VIEWS)/espanola_dcc_$(MODEL_GRADE)_slow.lib) PORT_CORNER=fast); \
		test $$? -eq 1
	grep -F "port timing: corner.tsv: espanola_dcc_$(MODEL_GRADE)_slow.lib is at 1.08 V and 125.0 C, the fast corner's cells at 1.32 V and -40 C" \
		$(MODEL_CASES)/corner.log
	$(call time_ports,$(MODEL_CASES)/wires.tsv,$(flat_design) PORT_SPEF=$(abspath $(MODEL_VIEWS))/espanola_dcc_fast.spef); test $$? -eq 1
	grep -F "port timing: wires.tsv: espanola_dcc_fast.spef scales capacitance by $(VIEW_CAPACITANCE_fast), the $(MODEL_CORNER) corner's wires by $(VIEW_CAPACITANCE_$(MODEL_CORNER))" \
		$(MODEL_CASES)/wires.log
	$(call time_ports,$(MODEL_CASES)/period.tsv,$(call model_design,$(MODEL_VIEWS)/espanola_dcc_$(MODEL_TAG).lib) \
		PORT_SDC=$(abspath $(MODEL_VIEWS))/espanola_dcc_100_func.sdc); test $$? -eq 1
	grep -F "port timing: period.tsv: clk_core has a period of $(call view_period,100) ns in espanola_dcc_100_func.sdc, the grade's is $(call view_period,$(MODEL_GRADE)) ns" \
		$(MODEL_CASES)/period.log
	$(MAKE) --no-print-directory check-model-views-case

# The whole check on views in which the 100.2 MHz fast model holds a link
# hold arc 0.2 ns early, and the typical SPEF and the 110.22 MHz typical
# model are missing: exactly those three combinations must fail, each for
# its own reason, and the other three pass.
MODEL_CASE_VIEWS := $(MODEL_CASES)/views

check-model-views-case:
	rm -rf $(MODEL_CASE_VIEWS) $(MODEL_CASES)/all
	mkdir -p $(MODEL_CASE_VIEWS)
	ln -s $(abspath $(MODEL_VIEWS))/* $(MODEL_CASE_VIEWS)/
	rm $(MODEL_CASE_VIEWS)/espanola_dcc_100_fast.lib $(MODEL_CASE_VIEWS)/espanola_dcc_typ.spef $(MODEL_CASE_VIEWS)/espanola_dcc_110_typ.lib
	python3 tests/cases/model_arcs.py --liberty $(MODEL_VIEWS)/espanola_dcc_100_fast.lib --pin lnk_frame --timing-type hold_rising \
		--shift -0.2 --out $(MODEL_CASE_VIEWS)/espanola_dcc_100_fast.lib
	$(MAKE) --no-print-directory check-models MODEL_VIEWS=$(MODEL_CASE_VIEWS) MODEL_CHECKS=$(MODEL_CASES)/all \
		> $(MODEL_CASES)/all.log 2>&1; test $$? -eq 2
	printf '100\tslow\tpassed\n100\ttyp\tfailed\n100\tfast\tfailed\n110\tslow\tpassed\n110\ttyp\tfailed\n110\tfast\tpassed\n' \
		| diff - $(MODEL_CASES)/all/results.tsv
	grep "model check: link hold: lnk_frame .* the model +0\.2[0-9]* ns optimistic, over the 0.050 ns limit" $(MODEL_CASES)/all/compare_100_fast.log
	grep -F "port timing: flat_100_typ.tsv: missing $(abspath $(MODEL_CASE_VIEWS))/espanola_dcc_typ.spef" $(MODEL_CASES)/all/flat_100_typ.log
	grep -F "port timing: model_110_typ.tsv: missing $(abspath $(MODEL_CASE_VIEWS))/espanola_dcc_110_typ.lib" $(MODEL_CASES)/all/model_110_typ.log

include tests/packer_compare.mk
