# Release 1.1: the statistics clear, as a functional ECO on the routed
# database of release 1.0. The RTL and bench changes are patches applied
# to a copy of the project, which synthesizes the new RTL and holds the
# ECO's layout and sign-off; the project itself still builds 1.0.

ECO := build/eco
ECO_COPY := $(ECO)/project
ECO_LAYOUT := $(ECO_COPY)/build/layout
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CONFIG := signoff/espanola_dcc_eco.toml
ECO_NEW_NETLIST := $(ECO_COPY)/build/flow/synth/netlist.v
ECO_FROZEN := $(ECO_COPY)/build/frozen/espanola_dcc.def
ECO_START := $(B)/12_finish.odb
# the finishing rules of the flow, run on the ECO's layout, which they
# must not rebuild from the flow's own stages
ECO_BACKEND = $(MAKE) BACKEND_BUILD=$(ECO_LAYOUT) -o $(ECO_LAYOUT)/11_eco.odb CHECKS=$(ECO)/checks

.PHONY: eco-copy eco-synth eco-layout eco-final eco-bench eco-own-checks eco-views eco-except signoff-eco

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

eco-copy: $(ECO_COPY)/.patched

# the new RTL, synthesized in the copy as the flow synthesizes 1.0
$(ECO_NEW_NETLIST): $(ECO_COPY)/.patched FORCE
	$(MAKE) -C $(ECO_COPY) flow-synth FLOW_THREADS=$(FLOW_THREADS)

eco-synth: $(ECO_NEW_NETLIST)

# 1.0's final layout, the start of the frozen check
$(ECO_FROZEN): $(B)/final/espanola_dcc.def
	@mkdir -p $(dir $@)
	cp $< $@

# the changed cones, from 1.0's final netlist and the new one
ECO_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_OPAQUE := $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
	$(foreach macro,$(MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

$(ECO_LAYOUT)/reports/cone_patch.tcl: $(B)/final/espanola_dcc.v $(ECO_NEW_NETLIST) eco/cone_patch.py
	@mkdir -p $(dir $@)
	python3 eco/cone_patch.py --routed $(B)/final/espanola_dcc.v --new $(ECO_NEW_NETLIST) \
		--liberty $(ECO_LIBERTY) --opaque $(ECO_OPAQUE) --tcl $@ --summary $(ECO_LAYOUT)/reports/cone_patch.json

$(ECO_LAYOUT)/keys/functional: $(ECO_START) $(ECO_LAYOUT)/reports/cone_patch.tcl eco/functional_eco.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(ECO_LAYOUT)/11_functional.odb: $(ECO_LAYOUT)/keys/functional
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	cd $(ECO_LAYOUT) && FLOW_RESULTS=$(abspath $(ECO_LAYOUT)) FLOW_IN=$(abspath $(ECO_START)) FLOW_HOOKS=$(CURDIR)/tools/hooks \
		ECO_PATCH=$(abspath $(ECO_LAYOUT))/reports/cone_patch.tcl \
		$(call run_stage,$(CURDIR)/eco/functional_eco.tcl) > logs/functional_eco.log 2>&1 \
		|| { tail -40 logs/functional_eco.log; exit 1; }
	@grep 'eco:' $(ECO_LAYOUT)/logs/functional_eco.log

$(ECO_LAYOUT)/11_functional.def: $(ECO_LAYOUT)/11_functional.odb

# the patch's timing on its routed wires, mended on the patch's own cells
$(ECO_LAYOUT)/reports/functional.spef: $(ECO_LAYOUT)/11_functional.def flow/extract.tcl
	cd $(ECO_LAYOUT) && EXTRACT_DEF=$(abspath $<) EXTRACT_SPEF=$(abspath $@) \
		openroad -no_init -threads $(FLOW_THREADS) -exit $(CURDIR)/flow/extract.tcl > logs/extract_functional.log 2>&1 \
		|| { tail -20 logs/extract_functional.log; exit 1; }
	sed -i '/^\*DATE/d' $@

$(ECO_LAYOUT)/keys/eco: $(ECO_LAYOUT)/11_functional.odb $(ECO_LAYOUT)/reports/functional.spef eco/eco_repair.tcl $(BACKEND_SDC) $(BACKEND_COMMON) FORCE
	$(content_key)

$(ECO_LAYOUT)/11_eco.odb: $(ECO_LAYOUT)/keys/eco
	cd $(ECO_LAYOUT) && FLOW_RESULTS=$(abspath $(ECO_LAYOUT)) FLOW_IN=$(abspath $(ECO_LAYOUT))/11_functional.odb \
		FLOW_HOOKS=$(CURDIR)/tools/hooks FLOW_SPEF=$(abspath $(ECO_LAYOUT))/reports/functional.spef \
		ECO_CHANGES=$(abspath $(ECO_LAYOUT))/reports/eco_changes.tsv \
		$(call run_stage,$(CURDIR)/eco/eco_repair.tcl) > logs/eco_repair.log 2>&1 \
		|| { tail -40 logs/eco_repair.log; exit 1; }
	@grep 'eco repair:' $(ECO_LAYOUT)/logs/eco_repair.log

eco-layout: $(ECO_LAYOUT)/11_eco.odb

# fill, seal ring, bond pads and GDS as the flow finishes 1.0
eco-final: $(ECO_LAYOUT)/11_eco.odb $(ECO_FROZEN)
	$(ECO_BACKEND) flow-final

# the ECO configuration's function checks on the patched copy
eco-bench: eco-copy
	cd $(ECO_COPY) && signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco_function

# the project's own checks on the ECO's layout and the patched RTL
eco-own-checks: eco-final
	$(ECO_BACKEND) check-chains check-scan SCAN_NETLIST=$(ECO_LAYOUT)/final/espanola_dcc.v
	$(MAKE) -C $(ECO_COPY) check-xprop
	$(ECO_BACKEND) flow-final-check flow-final-check-case

# the 1.1 hand-off views and their checks
eco-views: eco-final
	$(ECO_BACKEND) views

# 1.0's final DEF and GDS as this run rebuilt them, for comparison with
# the release's
$(ECO)/start_sha256.txt: $(B)/final/espanola_dcc.def $(B)/final/espanola_dcc.gds
	sha256sum $^ | tee $@

# The whole sign-off of the ECO's layout, the static drop of the shift
# workload at its own power, then the project's own checks.
signoff-eco: eco-final $(ECO)/start_sha256.txt
	cd $(ECO_COPY) && signoff run $(ECO_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_BARS); status=$$?; \
	cd $(CURDIR)/$(ECO_COPY) && signoff run $(ECO_CONFIG) $(SHIFT_POWER) --only grid,power,ir --out build/signoff/shift_power || status=1; \
	cd $(CURDIR) && $(MAKE) eco-own-checks || status=1; exit $$status

# the frozen check's list of removed cells, from the cone patch; the
# committed list must be written again whenever the patch changes
eco-except: $(ECO_LAYOUT)/reports/cone_patch.tcl
	python3 eco/frozen_except.py --summary $(ECO_LAYOUT)/reports/cone_patch.json --out signoff/espanola_dcc_eco.removed.toml
