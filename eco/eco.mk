# Release 1.4: the data-loss flags of STATUS, as a metal-only change on the
# routed database of release 1.3. The RTL and bench changes are patches
# applied to a copy of the project, which synthesizes the new RTL; the
# layout change joins spare cells of 1.3 by metal and vias alone.

ECO := build/eco
ECO_COPY := $(ECO)/project
ECO_LAYOUT := $(ECO)/layout
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG := signoff/espanola_dcc_eco.toml
ECO_DESIGN := $(ECO)/design.json
ECO_NEW_NETLIST := $(ECO_COPY)/build/flow/synth/netlist.v
ECO_START := $(B)/12_finish.odb
ECO_EDITS := $(ECO_LAYOUT)/reports/spare_edits.tsv
ECO_USED := $(ECO_LAYOUT)/reports/spare_used.tsv
ECO_CHECKS := $(ECO)/checks
# the flow's finishing, timing and view rules, run on the change's layout,
# which they must not rebuild from the flow's own stages
ECO_BACKEND = $(MAKE) BACKEND_BUILD=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/12_finish.odb CHECKS=$(ECO_CHECKS) \
	SPARE_FUNCTIONS=$(ECO_USED)

.PHONY: eco-copy eco-synth eco-layout eco-final eco-bench eco-own-checks eco-xprop-case eco-mutants eco-paths eco-views eco-masks eco-masks-case signoff-eco

# the project's files as the checkout has them, build/ aside
ECO_SOURCES := $(shell git ls-files -co --exclude-standard 2>/dev/null | grep -v '^build/')

$(ECO)/keys/copy: $(ECO_SOURCES) FORCE
	$(content_key)

# the patched copy keeps its own build folder from one run to the next
$(ECO_COPY)/.patched: $(ECO)/keys/copy
	rm -rf $(ECO)/incoming && mkdir -p $(ECO)/incoming
	printf '%s\n' $(ECO_SOURCES) | rsync -a --files-from=- ./ $(ECO)/incoming/
	cd $(ECO)/incoming && for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch < $(CURDIR)/$$patch || exit 1; done
	if [ -d $(ECO_COPY)/build ]; then mv $(ECO_COPY)/build $(ECO)/incoming/build; fi
	rm -rf $(ECO_COPY) && mv $(ECO)/incoming $(ECO_COPY)
	touch $@

$(ECO_DESIGN): $(ECO_COPY)/.patched eco/design_copy.py
	python3 eco/design_copy.py --design $(ECO_COPY)/design.json --prefix $(ECO_COPY) --out $@

eco-copy: $(ECO_DESIGN)

# the new RTL, synthesized in the copy as the flow synthesizes 1.3
$(ECO_NEW_NETLIST): $(ECO_COPY)/.patched FORCE
	$(MAKE) -C $(ECO_COPY) flow-synth FLOW_THREADS=$(FLOW_THREADS)

eco-synth: $(ECO_NEW_NETLIST)

# the spare cells and nets of the change, found in 1.3's final netlist
ECO_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
	$(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

$(ECO_EDITS): $(B)/final/espanola_dcc.v $(B)/final/espanola_dcc.def eco/spare_plan.py tests/netlist.py
	@mkdir -p $(dir $@)
	python3 eco/spare_plan.py --netlist $(B)/final/espanola_dcc.v --def $(B)/final/espanola_dcc.def \
		--liberty $(ECO_LIBERTY) --edits $@ --used $(ECO_USED) | tee $(ECO_LAYOUT)/reports/spare_plan.txt

$(ECO_USED): $(ECO_EDITS)

# the metal-only stage on 1.3's final database
$(ECO_LAYOUT)/keys/metal_eco: $(ECO_START) $(ECO_EDITS) eco/metal_eco.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(ECO_LAYOUT)/12_metal_eco.odb: $(ECO_LAYOUT)/keys/metal_eco
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	cd $(ECO_LAYOUT) && FLOW_RESULTS=$(abspath $(ECO_LAYOUT)) FLOW_IN=$(abspath $(ECO_START)) \
		FLOW_HOOKS=$(CURDIR)/tools/hooks ECO_EDITS=$(abspath $(ECO_EDITS)) \
		$(call run_stage,$(CURDIR)/eco/metal_eco.tcl) > logs/metal_eco.log 2>&1 \
		|| { tail -40 logs/metal_eco.log; exit 1; }
	@grep 'eco:' $(ECO_LAYOUT)/logs/metal_eco.log

# the finishing rules name these files too when they run on the change's layout
ifneq ($(abspath $(E)),$(abspath $(ECO_LAYOUT)))
$(ECO_LAYOUT)/final/espanola_dcc.def $(ECO_LAYOUT)/final/espanola_dcc.v: $(ECO_LAYOUT)/12_metal_eco.odb
	@test -f $@ && touch $@
endif

eco-layout: $(ECO_LAYOUT)/final/espanola_dcc.def

# seal ring, bond pads, fill and GDS as the flow finishes 1.3, and the
# timing of the open timer
eco-final: $(ECO_LAYOUT)/final/espanola_dcc.def
	$(ECO_BACKEND) flow-final

# the configuration's function checks on the patched copy
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function

# The layers whose shapes differ between the 1.3 and 1.4 GDS. Only the
# layers of the change's wires and vias may differ, and nothing below Metal1.
MASK_LIST = $(PYTHON_EXE) scripts/mask_list.py
ECO_NEW_LAYERS = $$(cat $(ECO_LAYOUT)/reports/metal_eco_layers.txt)

eco-masks: eco-final
	$(MASK_LIST) --before $(B)/final/espanola_dcc.gds --after $(ECO_LAYOUT)/final/espanola_dcc.gds \
		--new-layers $(ECO_NEW_LAYERS) --out $(ECO_LAYOUT)/reports/mask_list.tsv

# a 1.4 GDS with one base-layer shape moved must fail
eco-masks-case: eco-final
	@mkdir -p $(ECO_CHECKS)/cases
	$(PYTHON_EXE) tests/cases/gds_moved_shape.py --gds $(ECO_LAYOUT)/final/espanola_dcc.gds --out $(ECO_CHECKS)/cases/moved_shape.gds
	$(MASK_LIST) --before $(B)/final/espanola_dcc.gds --after $(ECO_CHECKS)/cases/moved_shape.gds \
		--new-layers $(ECO_NEW_LAYERS) --out $(ECO_CHECKS)/cases/moved_shape.tsv > $(ECO_CHECKS)/cases/moved_shape.log; \
		test $$? -eq 1
	grep "FAIL base layer Activ (1) differs" $(ECO_CHECKS)/cases/moved_shape.log

# the project's own checks on the change's layout and the patched RTL,
# the four-state ones with both flags watched
ECO_FLAG = $$(awk -F'\t' '$$2 == "$(1) register" {print $$1}' $(ECO_USED))
ECO_NETLIST_WATCH = trunc_seen=$(call ECO_FLAG,TRUNC_SEEN).Q drop_seen=$(call ECO_FLAG,DROP_SEEN).Q
ECO_RTL_WATCH = trunc_seen=u_core.u_regs.trunc_seen drop_seen=u_core.u_regs.drop_seen

eco-own-checks: eco-final
	$(ECO_BACKEND) check-chains check-scan check-xprop-netlist SCAN_NETLIST=$(ECO_LAYOUT)/final/espanola_dcc.v \
		XPROP_WATCH="$(ECO_NETLIST_WATCH)"
	$(MAKE) -C $(ECO_COPY) check-xprop XPROP_WATCH="$(ECO_RTL_WATCH)"
	$(MAKE) eco-xprop-case
	$(ECO_BACKEND) flow-final-check flow-final-check-case
	$(MAKE) eco-masks eco-masks-case eco-paths

# every path through a used spare, timed on the final layout one corner a
# session, with its delay through the spares and the wire of the change
ECO_PATHS := $(ECO_LAYOUT)/reports/new_paths

$(ECO_PATHS)/paths_%.tsv: $(ECO_LAYOUT)/reports/final_arrivals.tsv eco/new_paths.tcl $(ECO_USED)
	@mkdir -p $(ECO_PATHS)
	cd $(ECO_PATHS) && FINAL_DEF=$(abspath $(ECO_LAYOUT))/final/espanola_dcc.def \
		FINAL_SPEF=$(abspath $(ECO_LAYOUT))/reports/final_$*.spef FLOW_SDC=$(CURDIR)/constraints/func.sdc \
		TIMING_CORNER=$* PATHS_OUT=$(abspath $@) ECO_USED=$(abspath $(ECO_USED)) \
		openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/eco/new_paths.tcl > paths_$*.log 2>&1 \
		|| { tail -20 paths_$*.log; exit 1; }

eco-paths: eco-final $(ECO_PATHS)/paths_slow.tsv $(ECO_PATHS)/paths_fast.tsv eco/new_paths.py
	python3 eco/new_paths.py --paths $(ECO_PATHS)/paths_slow.tsv $(ECO_PATHS)/paths_fast.tsv --edits $(ECO_EDITS) \
		--def $(ECO_LAYOUT)/final/espanola_dcc.def --before $(B)/final/espanola_dcc.def --out $(ECO_PATHS)/new_paths.tsv

# the flop of TRUNC_SEEN with its reset tied off must be found unknown
eco-xprop-case: eco-final
	@mkdir -p $(ECO_CHECKS)
	$(XPROP_NETLIST) --netlist $(ECO_LAYOUT)/final/espanola_dcc.v --out $(ECO_CHECKS)/xprop_flag_case \
		--drop-reset $(call ECO_FLAG,TRUNC_SEEN) --watch $(ECO_NETLIST_WATCH) > $(ECO_CHECKS)/xprop_flag_case.log; \
		test $$? -eq 1
	grep "trunc_seen unknown" $(ECO_CHECKS)/xprop_flag_case.log

# Each mutant of the flags' logic, planted in a copy of the patched RTL,
# must fail the bench there: a run that crashes or passes is no catch.
ECO_MUTANTS := $(ECO)/mutants

eco-mutants: $(ECO_COPY)/.patched
	rm -rf $(ECO_MUTANTS) && mkdir -p $(ECO_MUTANTS)
	for mutant in $$(python3 tests/cases/flag_mutants.py --list); do \
		rsync -a --exclude build --exclude .patched $(ECO_COPY)/ $(ECO_MUTANTS)/$$mutant/ && \
		python3 tests/cases/flag_mutants.py --copy $(ECO_MUTANTS)/$$mutant --mutant $$mutant || exit 1; done
	python3 tests/cases/flag_mutants.py --list | tr ' ' '\n' | xargs -P 4 -I {} sh -c \
		'cd $(ECO_MUTANTS)/{} && signoff run signoff/espanola_dcc.toml --only bench --out build/signoff/bench > ../{}.log 2>&1; echo $$? > ../{}.status'
	for mutant in $$(python3 tests/cases/flag_mutants.py --list); do \
		if [ "$$(cat $(ECO_MUTANTS)/$$mutant.status)" = 1 ] && grep -q '^FAIL  bench' $(ECO_MUTANTS)/$$mutant.log; then \
			echo "$$mutant caught: $$(grep -m1 'fail ' $(ECO_MUTANTS)/$$mutant.log | cut -c1-160)"; \
		else echo "$$mutant NOT caught (exit $$(cat $(ECO_MUTANTS)/$$mutant.status))"; status=1; fi; done; exit $${status:-0}

# the 1.4 hand-off views and their checks
eco-views: eco-final
	$(ECO_BACKEND) views

# 1.3's final DEF and GDS as this run rebuilt them, to compare with the
# release's
$(ECO)/start_sha256.txt: $(B)/final/espanola_dcc.def $(B)/final/espanola_dcc.gds
	@mkdir -p $(dir $@)
	sha256sum $^ | tee $@

# The whole sign-off of the change's layout, the static drop of the shift
# workload at its own power, then the project's own checks.
signoff-eco: flow-final eco-final $(ECO_DESIGN) $(ECO_NEW_NETLIST) $(ECO)/start_sha256.txt
	signoff run $(ECO_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_BARS); status=$$?; \
	signoff run $(ECO_CONFIG) $(SHIFT_POWER) --only grid,power,ir --out build/signoff/eco_shift_power || status=1; \
	$(MAKE) eco-own-checks || status=1; exit $$status
