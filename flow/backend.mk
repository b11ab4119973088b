E := $(or $(BACKEND_BUILD),$(B))
BACKEND_PLACED ?= $(B)/7_detail_place.odb
BACKEND_COMMON := flow/settings.tcl flow/liberty.tcl flow/backend.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)
BACKEND_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc

define backend_stage
	@mkdir -p $(E)/logs $(E)/reports
	cd $(E) && FLOW_RESULTS=$(abspath $(E)) FLOW_IN=$(abspath $(2)) FLOW_HOOKS=$(CURDIR)/tools/hooks $(3) \
		$(call run_stage,$(CURDIR)/flow/$(1).tcl) > logs/$(1).log 2>&1 \
		|| { tail -40 logs/$(1).log; exit 1; }
	@tail -4 $(E)/logs/$(1).log
endef

.PHONY: flow-cts flow-route flow-final flow-views

$(E)/keys/clock_tree: $(BACKEND_PLACED) flow/clock_tree.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/8_clock_tree.odb: $(E)/keys/clock_tree
	$(call backend_stage,clock_tree,$(BACKEND_PLACED))

flow-cts: $(E)/8_clock_tree.odb

$(E)/keys/global_route: $(E)/8_clock_tree.odb flow/global_route.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/9_global_route.odb: $(E)/keys/global_route
	$(call backend_stage,global_route,$(E)/8_clock_tree.odb)

$(E)/keys/detail_route: $(E)/9_global_route.odb flow/detail_route.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/10_detail_route.odb: $(E)/keys/detail_route
	$(call backend_stage,detail_route,$(E)/9_global_route.odb)

$(E)/10_detail_route.def: $(E)/10_detail_route.odb

# the routed wires as the open extractor of sign-off reads them; the
# date comes out of the file, so that its content key stays the same
$(E)/reports/routed.spef: $(E)/10_detail_route.def flow/extract.tcl
	cd $(E) && EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
		openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/extract.tcl > logs/extract.log 2>&1 \
		|| { tail -20 logs/extract.log; exit 1; }
	sed -i '/^\*DATE/d' $@

$(E)/keys/route_repair: $(E)/10_detail_route.odb $(E)/reports/routed.spef flow/route_repair.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/11_route_repair.odb: $(E)/keys/route_repair
	$(call backend_stage,route_repair,$(E)/10_detail_route.odb,FLOW_SPEF=$(abspath $(E))/reports/routed.spef)

flow-route: $(E)/11_route_repair.odb

$(E)/11_route_repair.def: $(E)/11_route_repair.odb

# ECO on the routed database: what the repaired route leaves in any mode,
# timed on its own extraction
$(E)/reports/route_repaired.spef: $(E)/11_route_repair.def flow/extract.tcl
	cd $(E) && EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
		openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/extract.tcl > logs/extract_repaired.log 2>&1 \
		|| { tail -20 logs/extract_repaired.log; exit 1; }
	sed -i '/^\*DATE/d' $@

$(E)/keys/eco: $(E)/11_route_repair.odb $(E)/reports/route_repaired.spef flow/eco.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/11_eco.odb: $(E)/keys/eco
	$(call backend_stage,eco,$(E)/11_route_repair.odb,FLOW_SPEF=$(abspath $(E))/reports/route_repaired.spef)
	@grep 'eco:' $(E)/logs/eco.log

.PHONY: flow-eco
flow-eco: $(E)/11_eco.odb

$(E)/keys/finish: $(E)/11_eco.odb flow/finish.tcl flow/metal_fill.json $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/12_finish.odb: $(E)/keys/finish
	$(call backend_stage,finish,$(E)/11_eco.odb)

# the finishing stage writes the DEF and netlist beside its database
$(E)/final/espanola_dcc.def $(E)/final/espanola_dcc.v: $(E)/12_finish.odb
	@test -f $@ && touch $@

# timing of the final layout in the open timer, one corner a session
$(E)/reports/final_arrivals_%.tsv: $(E)/final/espanola_dcc.def flow/final_timing.tcl flow/liberty.tcl constraints/func.sdc
	cd $(E) && FLOW_RESULTS=$(abspath $(E)) FINAL_DEF=$(abspath $<) FLOW_SDC=$(CURDIR)/constraints/func.sdc TIMING_CORNER=$* \
		openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/final_timing.tcl > logs/final_timing_$*.log 2>&1 \
		|| { tail -20 logs/final_timing_$*.log; exit 1; }
	@grep -A12 '^routed:\|^clock pin slew' $(E)/logs/final_timing_$*.log

$(E)/reports/final_arrivals.tsv: $(E)/reports/final_arrivals_slow.tsv $(E)/reports/final_arrivals_fast.tsv
	{ cat $(E)/reports/final_arrivals_slow.tsv; tail -n +2 $(E)/reports/final_arrivals_fast.tsv; } > $@

# seal ring from the kit's generator, for the die of the final layout
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(E)/final/sealring.gds: $(E)/final/espanola_dcc.def
	side=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $<) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(E)/logs/sealring.log 2>&1 \
		|| { tail -20 $(E)/logs/sealring.log; exit 1; }

# cells, macros, pads, bond pads and seal ring merged into one GDS
FILL := $(E)/fill
$(FILL)/merged.gds: $(E)/final/espanola_dcc.def $(E)/final/sealring.gds scripts/merge_gds.py
	@mkdir -p $(FILL)
	python3 scripts/merge_gds.py --def $< --seal $(E)/final/sealring.gds --out $@ > $(E)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(E)/logs/merge_gds.log; exit 1; }
	@tail -4 $(E)/logs/merge_gds.log

# The kit's fill generator runs twice. The metal run reads the whole GDS,
# with the router's fill of the core, and fills what is left: around and over
# the macros, the pad ring, the bond pads and TopMetal1 and 2. The Activ and
# GatPoly run reads only the cell outlines as nofill, with the device shapes
# along their edges and the seal ring, so that no front-end fill lands in a
# cell and the run takes a minute.
KIT_FILLER = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/filler.py

$(FILL)/front_input.gds: $(FILL)/merged.gds scripts/fill_gds.py
	python3 scripts/fill_gds.py front-input --gds $< --out $@ > $(E)/logs/fill_front_input.log 2>&1 \
		|| { tail -20 $(E)/logs/fill_front_input.log; exit 1; }

$(FILL)/front.gds: $(FILL)/front_input.gds
	$(KIT_FILLER) -rd output_file=$(abspath $@) -rd no_metal -rd no_topmetal $(abspath $<) > $(E)/logs/fill_front.log 2>&1 \
		|| { tail -20 $(E)/logs/fill_front.log; exit 1; }

$(FILL)/metal.gds: $(FILL)/merged.gds
	$(KIT_FILLER) -rd output_file=$(abspath $@) -rd no_activ $(abspath $<) > $(E)/logs/fill_metal.log 2>&1 \
		|| { tail -20 $(E)/logs/fill_metal.log; exit 1; }

# the fill of both runs added flat in the top cell
$(E)/final/espanola_dcc.gds: $(FILL)/merged.gds $(FILL)/front.gds $(FILL)/metal.gds scripts/fill_gds.py
	python3 scripts/fill_gds.py merge --gds $< --fill $(FILL)/front.gds $(FILL)/metal.gds --out $@ > $(E)/logs/fill.log 2>&1 \
		|| { tail -20 $(E)/logs/fill.log; exit 1; }
	@tail -12 $(E)/logs/fill.log

flow-final: $(E)/final/espanola_dcc.def $(E)/final/espanola_dcc.gds $(E)/reports/final_arrivals.tsv

# own checks of the routed design: skew, hold buffers, utilization
# The routed core may reach the plan's 56% with 20% more cell area from
# the tree and repair, which is 59.3%.
ROUTED_UTILIZATION_MAX := 60

.PHONY: flow-final-check flow-final-check-case

# The lockup latches are left out of the skew: they open on the falling
# edge and carry scan data alone.
flow-final-check: $(E)/final/espanola_dcc.def $(E)/reports/final_arrivals.tsv $(E)/reports/final_arrivals_typ.tsv
	python3 scripts/clock_skew.py --arrivals $(E)/reports/final_arrivals.tsv --clock clk_core --limit 0.6 --skip-cells dllrq
	python3 scripts/hold_share.py --def $< --limit 8
	python3 scripts/utilization.py --def $< --max $(ROUTED_UTILIZATION_MAX)

# each check must reject its bad case
flow-final-check-case:
	! python3 scripts/clock_skew.py --arrivals tests/cases/clock_arrivals_skewed.tsv --clock clk_core --limit 0.6
	! python3 scripts/hold_share.py --def tests/cases/hold_heavy.def --limit 8
	! python3 scripts/utilization.py --def tests/cases/crowded_core.def --max $(ROUTED_UTILIZATION_MAX)

# hand-off views, from the final layout into a folder of their own
# The timing models are written one grade and corner a session, from the
# grade's functional constraints without the board's driver and load, which
# the model's own tables stand in for.
V := $(E)/views
VIEW_LAYOUT := $(E)/final
VIEW_WORK := $(V)/work
VIEW_CORNERS := slow typ fast
PAD_COUNT := 77

# speed grades, each with the core period of its sign-off configuration
VIEW_GRADES := 100 110
VIEW_CONFIG_100 := $(SIGNOFF_CONFIG)
VIEW_CONFIG_110 := $(SIGNOFF_CONFIG_110)
VIEW_FREQUENCY_100 := 100.2 MHz
VIEW_FREQUENCY_110 := 110.22 MHz
view_period = $(shell sed -n 's/^core_period = "\([0-9.]*\)"$$/\1/p' $(VIEW_CONFIG_$(1)))

VIEW_MODELS := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),espanola_dcc_$(grade)_$(corner).lib))

.SECONDARY: $(addprefix $(VIEW_WORK)/,$(VIEW_MODELS)) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/espanola_dcc_$(corner).spef) \
	$(foreach grade,$(VIEW_GRADES),$(VIEW_WORK)/espanola_dcc_$(grade)_func.sdc $(VIEW_WORK)/espanola_dcc_$(grade)_models.sdc) \
	$(foreach mode,shift capture,$(VIEW_WORK)/espanola_dcc_$(mode).sdc)

$(V)/origin.txt: $(VIEW_LAYOUT)/espanola_dcc.def scripts/view_origin.py FORCE
	@mkdir -p $(V)
	python3 scripts/view_origin.py origin --layout $(VIEW_LAYOUT) --out $@

# each view with the origin line on top, where its format allows; a
# generated SDC keeps the line that says how it was made above it
$(V)/%: $(VIEW_WORK)/% $(V)/origin.txt
	python3 scripts/view_origin.py stamp --origin $(V)/origin.txt --source $< --out $@

$(V)/espanola_dcc_%_func.sdc: $(VIEW_WORK)/espanola_dcc_%_func.sdc $(V)/origin.txt
	python3 scripts/view_origin.py stamp --origin $(V)/origin.txt --source $< --out $@ --keep-first-line

# The functional SDC reads its core period from the environment, which an
# integrator's timer does not have, so each grade gets a copy with the
# period written in. A source in which the period line is not found exactly
# once, or that reads any other variable, stops the build.
$(VIEW_WORK)/espanola_dcc_%_func.sdc: constraints/func.sdc $(SIGNOFF_CONFIG) $(SIGNOFF_CONFIG_110)
	@mkdir -p $(VIEW_WORK)
	awk -v period='$(call view_period,$*)' -v frequency='$(VIEW_FREQUENCY_$*)' ' \
		NR == 1 { print "# generated by make from constraints/func.sdc for the " frequency " grade, core period " period " ns" } \
		/^set core_period \$$::env\(CORE_PERIOD\)$$/ { print "set core_period " period; found++; next } \
		/::env\(/ { other++ } \
		{ print } \
		END { \
			if (period !~ /^[0-9]+\.[0-9]+$$/ || frequency == "") { print "grade $*: no core period or frequency" > "/dev/stderr"; exit 1 } \
			if (found != 1) { print FILENAME ": the CORE_PERIOD line is found " found + 0 " times" > "/dev/stderr"; exit 1 } \
			if (other) { print FILENAME ": " other " other lines read the environment" > "/dev/stderr"; exit 1 } \
		}' $< > $@.new
	mv $@.new $@

$(VIEW_WORK)/espanola_dcc_%_models.sdc: $(VIEW_WORK)/espanola_dcc_%_func.sdc
	@mkdir -p $(VIEW_WORK)/logs
	grep -v '^set_driving_cell\|^set_load' $< > $@

# wires extracted once by the open extractor that sign-off runs; the
# rules hold one model, and sign-off scales its capacitance by corner
VIEW_CAPACITANCE_slow := 1.12
VIEW_CAPACITANCE_typ := 1.0
VIEW_CAPACITANCE_fast := 0.88

$(VIEW_WORK)/extracted.spef: $(VIEW_LAYOUT)/espanola_dcc.def flow/extract.tcl
	@mkdir -p $(VIEW_WORK)/logs
	cd $(VIEW_WORK) && EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
		openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/extract.tcl > logs/extract.log 2>&1 \
		|| { tail -20 logs/extract.log; exit 1; }

$(VIEW_WORK)/espanola_dcc_%.spef: $(VIEW_WORK)/extracted.spef
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(VIEW_CAPACITANCE_$*) PF$$' $@

# The abstract is the same for every grade and corner, so only the first
# grade's slow session writes it.
VIEW_LEF_SESSION := $(firstword $(VIEW_GRADES))_slow

define grade_models
$(VIEW_WORK)/espanola_dcc_$(1)_%.lib: $(VIEW_LAYOUT)/espanola_dcc.def $(VIEW_WORK)/espanola_dcc_%.spef \
		$(VIEW_WORK)/espanola_dcc_$(1)_models.sdc flow/views.tcl flow/liberty.tcl
	cd $(VIEW_WORK) && VIEW_DEF=$$(abspath $$<) VIEW_DIR=$(abspath $(VIEW_WORK)) VIEW_GRADE=$(1) VIEW_CORNER=$$* \
		VIEW_SPEF=$(abspath $(VIEW_WORK))/espanola_dcc_$$*.spef VIEW_SDC=$(abspath $(VIEW_WORK))/espanola_dcc_$(1)_models.sdc \
		$$(if $$(filter $(VIEW_LEF_SESSION),$(1)_$$*),VIEW_LEF=$(abspath $(VIEW_WORK))/espanola_dcc.lef) \
		$$(call run_stage,$(CURDIR)/flow/views.tcl) > logs/views_$(1)_$$*.log 2>&1 \
		|| { tail -40 logs/views_$(1)_$$*.log; exit 1; }
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call grade_models,$(grade))))

$(VIEW_WORK)/espanola_dcc.lef: $(VIEW_WORK)/espanola_dcc_$(VIEW_LEF_SESSION).lib
	@test -f $@

$(VIEW_WORK)/espanola_dcc.v: $(VIEW_LAYOUT)/espanola_dcc.v
	@mkdir -p $(VIEW_WORK)
	cp $< $@

$(foreach mode,shift capture,$(VIEW_WORK)/espanola_dcc_$(mode).sdc): $(VIEW_WORK)/espanola_dcc_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	cp $< $@

$(VIEW_WORK)/scan_description.tsv: $(VIEW_LAYOUT)/espanola_dcc.v scripts/scan_description.py constraints/shift.sdc
	@mkdir -p $(VIEW_WORK)
	$(DESCRIBE_SCAN) --netlist $< --out $@

# every spare cell with its cluster and place, for metal-only changes,
# and after such a change the function of each spare that it uses
SPARE_FUNCTIONS ?=

$(VIEW_WORK)/espanola_dcc_spares.tsv: $(VIEW_LAYOUT)/espanola_dcc.def scripts/spare_cells.py $(SPARE_FUNCTIONS)
	@mkdir -p $(VIEW_WORK)
	python3 scripts/spare_cells.py list --def $< --out $@ $(if $(SPARE_FUNCTIONS),--used $(SPARE_FUNCTIONS))

# The pinout fails on a layout whose pads have no bond pads.
$(VIEW_WORK)/pinout.tsv: $(VIEW_LAYOUT)/espanola_dcc.def scripts/pinout.py
	@mkdir -p $(VIEW_WORK)
	python3 scripts/pinout.py --def $< --pads $(PAD_COUNT) --out $@

# the GDS and its picture have no room for the origin, which the README
# gives for them
$(V)/espanola_dcc.gds: $(VIEW_LAYOUT)/espanola_dcc.gds
	@mkdir -p $(V)
	cp $< $@

$(V)/espanola_dcc.png: $(V)/espanola_dcc.gds scripts/gds_picture.py
	python3 scripts/gds_picture.py --gds $< --out $@ --size 600

$(V)/README: $(V)/origin.txt scripts/view_origin.py
	python3 scripts/view_origin.py readme --origin $< --out $@

VIEWS := $(addprefix $(V)/,$(VIEW_MODELS)) $(foreach corner,$(VIEW_CORNERS),$(V)/espanola_dcc_$(corner).spef) \
	$(V)/espanola_dcc.lef $(V)/espanola_dcc.v \
	$(foreach grade,$(VIEW_GRADES),$(V)/espanola_dcc_$(grade)_func.sdc) $(V)/espanola_dcc_shift.sdc $(V)/espanola_dcc_capture.sdc \
	$(V)/espanola_dcc.gds $(V)/espanola_dcc.png $(V)/scan_description.tsv $(V)/README $(V)/pinout.tsv \
	$(V)/espanola_dcc_spares.tsv

# The models and functional SDC named without a grade are removed from a
# folder built before the grades, so that none of them is handed off.
flow-views: $(VIEWS)
	rm -f $(V)/espanola_dcc_func.sdc $(foreach corner,$(VIEW_CORNERS),$(V)/espanola_dcc_$(corner).lib)

# port registers against their clock's mean arrival, in each mode
OFFSET_MODES := func shift capture

$(E)/reports/port_offsets_%.tsv: $(E)/final/espanola_dcc.def $(E)/reports/final_arrivals.tsv flow/port_offsets.tcl flow/liberty.tcl
	cd $(E) && for corner in slow fast; do \
		FLOW_RESULTS=$(abspath $(E)) FINAL_DEF=$(abspath $<) OFFSET_MODE=$* OFFSET_SDC=$(CURDIR)/constraints/$*.sdc \
		TIMING_CORNER=$$corner openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/port_offsets.tcl \
		> logs/port_offsets_$*_$$corner.log 2>&1 || { tail -20 logs/port_offsets_$*_$$corner.log; exit 1; }; \
		grep 'port offsets:' logs/port_offsets_$*_$$corner.log; done
	cat $(E)/reports/port_offsets_$*_slow.tsv > $@
	tail -n +2 $(E)/reports/port_offsets_$*_fast.tsv >> $@

.PHONY: flow-offsets
flow-offsets: $(foreach mode,$(OFFSET_MODES),$(E)/reports/port_offsets_$(mode).tsv)

# The final layout timed by the kit's revision 0.1.4 of the cells, beside
# sign-off's pads and SRAMs, at the 110.22 MHz grade's core period. That
# revision gives input pins a capacitance range whose upper end the timer
# takes for setup. One mode and corner a session, as sign-off runs them.
# KIT_TIMING_LAYOUT may name the final folder of another build, whose files
# are then only read.
KIT_TIMING_LAYOUT ?= $(E)/final
KIT_TIMING_DIR ?= $(E)/kit_timing
KIT_TIMING_PERIOD ?= $(call view_period,110)
KIT_TIMING_REVISION ?= 0.1.4
KIT_TIMING_THREADS := 4
KIT := $(KIT_TIMING_DIR)

# setup is judged at the slow corner, hold at all three
KIT_TIMING_SESSIONS := func_slow shift_slow capture_slow func_typ shift_typ capture_typ func_fast shift_fast capture_fast
KIT_TIMING_CHECKS := $(words $(KIT_TIMING_SESSIONS) $(filter %_slow,$(KIT_TIMING_SESSIONS)))

.PHONY: flow-kit-timing flow-kit-timing-case

# what the sessions ran on, rewritten only when it changes
$(KIT)/settings.txt: FORCE
	@mkdir -p $(KIT)/logs
	@printf 'layout %s\ncore period %s ns\ncells revision %s\n' '$(abspath $(KIT_TIMING_LAYOUT))' '$(KIT_TIMING_PERIOD)' \
		'$(KIT_TIMING_REVISION)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi

$(KIT)/extracted.spef: $(KIT_TIMING_LAYOUT)/espanola_dcc.def flow/extract.tcl $(KIT)/settings.txt
	cd $(KIT) && EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
		openroad -no_init -threads $(KIT_TIMING_THREADS) -exit $(CURDIR)/flow/extract.tcl > logs/extract.log 2>&1 \
		|| { tail -20 logs/extract.log; exit 1; }

$(KIT)/parasitics_%.spef: $(KIT)/extracted.spef
	test -n '$(VIEW_CAPACITANCE_$*)'
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(VIEW_CAPACITANCE_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(VIEW_CAPACITANCE_$*) PF$$' $@

define kit_session
$(KIT)/$(1)_$(2).tsv: $(KIT_TIMING_LAYOUT)/espanola_dcc.def $(KIT)/parasitics_$(2).spef constraints/$(1).sdc \
		flow/kit_timing.tcl flow/liberty.tcl $(KIT)/settings.txt
	rm -f $$@
	cd $(KIT) && KIT_TIMING_DIR=$(abspath $(KIT)) KIT_TIMING_DEF=$$(abspath $$<) \
		KIT_TIMING_SPEF=$(abspath $(KIT))/parasitics_$(2).spef KIT_TIMING_SDC=$(CURDIR)/constraints/$(1).sdc \
		KIT_TIMING_MODE=$(1) TIMING_CORNER=$(2) KIT_TIMING_REVISION=$(KIT_TIMING_REVISION) CORE_PERIOD=$(KIT_TIMING_PERIOD) \
		openroad -no_init -threads $(KIT_TIMING_THREADS) -exit $(CURDIR)/flow/kit_timing.tcl > logs/$(1)_$(2).log 2>&1 \
		|| { tail -20 logs/$(1)_$(2).log; exit 1; }
endef
$(foreach session,$(KIT_TIMING_SESSIONS),$(eval $(call kit_session,$(firstword $(subst _, ,$(session))),$(lastword $(subst _, ,$(session))))))

# two sessions at a time, eight threads in all, whatever -j make is given
$(KIT)/summary.tsv: $(KIT)/func_slow.tsv $(KIT)/shift_slow.tsv .WAIT $(KIT)/capture_slow.tsv $(KIT)/func_typ.tsv .WAIT \
		$(KIT)/shift_typ.tsv $(KIT)/capture_typ.tsv .WAIT $(KIT)/func_fast.tsv $(KIT)/shift_fast.tsv .WAIT $(KIT)/capture_fast.tsv
	{ printf 'mode\tcorner\tcheck\tslack_ns\tfailing\tendpoint\n'; cat $^; } > $@

# Every check must be there and hold on every endpoint.
flow-kit-timing: $(KIT)/summary.tsv
	@column -t -s "$$(printf '\t')" $<
	@awk -F '\t' -v expected=$(KIT_TIMING_CHECKS) ' \
		NR == 1 { next } \
		{ rows++ } \
		NF != 6 || $$4 !~ /^-?[0-9]+\.[0-9]+$$/ || $$5 !~ /^[0-9]+$$/ { print "kit timing: unread row: " $$0; bad = 1; next } \
		$$4 < 0 || $$5 > 0 { print "kit timing: negative slack, " $$1 " " $$2 " " $$3 " " $$4 " ns at " $$6 ", " $$5 " endpoints"; bad = 1 } \
		END { if (rows != expected) { print "kit timing: " rows + 0 " checks, " expected " expected"; bad = 1 } exit bad }' $<

# The stage must fail on a core period of 7.5 ns, which the layout
# cannot meet, and on cells of another revision.
KIT_TIMING_CASES := $(KIT)/cases

flow-kit-timing-case:
	@mkdir -p $(KIT_TIMING_CASES)
	$(MAKE) --no-print-directory flow-kit-timing KIT_TIMING_DIR=$(KIT_TIMING_CASES)/short_period KIT_TIMING_PERIOD=7.5 \
		> $(KIT_TIMING_CASES)/short_period.log 2>&1; test $$? -eq 2
	grep '^kit timing: negative slack, func slow setup -' $(KIT_TIMING_CASES)/short_period.log
	$(MAKE) --no-print-directory flow-kit-timing KIT_TIMING_DIR=$(KIT_TIMING_CASES)/revision KIT_TIMING_REVISION=0.1.3 \
		> $(KIT_TIMING_CASES)/revision.log 2>&1; test $$? -eq 2
	grep 'sg13g2_stdcell_slow_1p08V_125C.lib is revision 0.1.4, not 0.1.3' $(KIT_TIMING_CASES)/revision.log
