E := $(or $(BACKEND_BUILD),$(B))
BACKEND_PLACED ?= $(B)/7_detail_place.odb
BACKEND_COMMON := flow/settings.tcl flow/backend.tcl tools/tools.mk $(wildcard tools/hooks/*.tcl)

define backend_stage
	@mkdir -p $(E)/logs $(E)/reports
	cd $(E) && FLOW_RESULTS=$(abspath $(E)) FLOW_IN=$(abspath $(2)) FLOW_HOOKS=$(CURDIR)/tools/hooks \
		$(call run_stage,$(CURDIR)/flow/$(1).tcl) > logs/$(1).log 2>&1 \
		|| { tail -40 logs/$(1).log; exit 1; }
	@tail -4 $(E)/logs/$(1).log
endef

.PHONY: flow-cts flow-route flow-final flow-views

$(E)/keys/clock_tree: $(BACKEND_PLACED) flow/clock_tree.tcl constraints/func.sdc $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/8_clock_tree.odb: $(E)/keys/clock_tree
	$(call backend_stage,clock_tree,$(BACKEND_PLACED))

flow-cts: $(E)/8_clock_tree.odb

$(E)/keys/global_route: $(E)/8_clock_tree.odb flow/global_route.tcl constraints/func.sdc $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/9_global_route.odb: $(E)/keys/global_route
	$(call backend_stage,global_route,$(E)/8_clock_tree.odb)

$(E)/keys/detail_route: $(E)/9_global_route.odb flow/detail_route.tcl $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/10_detail_route.odb: $(E)/keys/detail_route
	$(call backend_stage,detail_route,$(E)/9_global_route.odb)

flow-route: $(E)/10_detail_route.odb

$(E)/keys/finish: $(E)/10_detail_route.odb flow/finish.tcl constraints/func.sdc $(BACKEND_COMMON) FORCE
	$(content_key)

$(E)/11_finish.odb: $(E)/keys/finish
	$(call backend_stage,finish,$(E)/10_detail_route.odb)

$(E)/final/espanola_dcc.def: $(E)/11_finish.odb

# seal ring from the kit's generator, for the die of the final layout
KLAYOUT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
$(E)/final/sealring.gds: $(E)/final/espanola_dcc.def
	side=$$(awk '/^DIEAREA/ { print $$7 / 1000 }' $<) && \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
		-rd width=$$side -rd height=$$side -rd output=$(abspath $@) > $(E)/logs/sealring.log 2>&1 \
		|| { tail -20 $(E)/logs/sealring.log; exit 1; }

# cells, seal ring and fill merged into the final GDS
$(E)/final/espanola_dcc.gds: $(E)/final/espanola_dcc.def $(E)/final/sealring.gds scripts/merge_gds.py scripts/fill_tiles.py
	python3 scripts/merge_gds.py --def $< --seal $(E)/final/sealring.gds --out $@ > $(E)/logs/merge_gds.log 2>&1 \
		|| { tail -20 $(E)/logs/merge_gds.log; exit 1; }
	@tail -12 $(E)/logs/merge_gds.log

flow-final: $(E)/final/espanola_dcc.def $(E)/final/espanola_dcc.gds

# own checks of the routed design: skew, hold buffers, utilization
# The routed core may reach the plan's 56% with 20% more cell area from
# the tree and repair, which is 59.3%.
ROUTED_UTILIZATION_MAX := 60

.PHONY: flow-final-check flow-final-check-case

flow-final-check: $(E)/final/espanola_dcc.def
	python3 scripts/clock_skew.py --arrivals $(E)/reports/final_arrivals.tsv --clock clk_core --limit 0.6
	python3 scripts/hold_share.py --def $< --limit 8
	python3 scripts/utilization.py --def $< --max $(ROUTED_UTILIZATION_MAX)

# each check must reject its bad case
flow-final-check-case:
	! python3 scripts/clock_skew.py --arrivals tests/cases/clock_arrivals_skewed.tsv --clock clk_core --limit 0.6
	! python3 scripts/hold_share.py --def tests/cases/hold_heavy.def --limit 8
	! python3 scripts/utilization.py --def tests/cases/crowded_core.def --max $(ROUTED_UTILIZATION_MAX)
