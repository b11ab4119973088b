SIGNOFF_CONFIG := signoff/espanola_dcc.toml
SIGNOFF_CONFIG_110 := signoff/espanola_dcc_110.toml
FINAL_NETLIST := build/flow/final/espanola_dcc.v

include flow/flow.mk
include model/murphi/model.mk
include tests/checks.mk
include flow/backend.mk
include tests/desc16/desc16.mk
include tests/mbist_faults.mk
include tests/bench_2.1.mk
include tests/bank_monitor.mk

.PHONY: all ci test-model check-function check-placed own-checks signoff views scan-description clean

all: flow-final

# model unit tests
test-model:
	python3 -m pytest -q model

# lock, design.json, every bench run on the RTL, coverage and mutants, then
# the bench again at the 110.22 MHz core period
check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run $(SIGNOFF_CONFIG_110) --only lock,design,bench --out build/signoff/function_110

# the project's own checks on the placed design, each also seen to fail on its bad input
check-placed: flow-place
	$(MAKE) check-chains check-chains-case check-scan check-scan-case check-scan-description-case \
		check-scan-phase-case check-xprop check-xprop-case check-xprop-netlist check-xprop-netlist-case

# what every landing must pass
ci: test-model check-function check-desc16 flow-ci check-placed check-mbist-faults check-mbist-faults-case

# the project's own checks on the routed design, its timing by the kit's
# later revision of the cells, the proofs of the functional clock gates
# against release 1.1 and of the packer against release 2.0, the packer
# beside 2.0's in every bench run and release 2.1's testbench on the
# current RTL, which read those releases from the history and so run here
# rather than in CI, and the bank monitor on the RTL and the final netlist
# with their failing cases, whose bench CI runs only in the mutant step
own-checks: flow-final
	$(MAKE) check-chains check-scan check-xprop-netlist SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) check-xprop flow-final-check flow-final-check-case
	$(MAKE) check-gates check-gates-case
	$(MAKE) check-packer check-packer-case check-packer-compare check-packer-compare-case
	$(MAKE) flow-kit-timing flow-kit-timing-case
	$(MAKE) check-mbist-faults check-mbist-faults-case
	$(MAKE) check-bench-2.1 check-bench-2.1-case
	$(MAKE) check-bank-monitor check-bank-monitor-case check-bank-monitor-netlist check-bank-monitor-netlist-case

# scan description of the final netlist, with the views
scan-description: $(V)/scan_description.tsv

# hand-off views of the final layout, then their checks
views: flow-views
	$(MAKE) check-views check-views-case check-models check-models-case

# the whole sign-off of the routed chip at 100.2 MHz and then at
# 110.22 MHz, the static drop of the shift and self-test workloads at their
# own power, then the project's own checks
SHIFT_POWER := -D power_mode=shift -D power_run=test=shift -D power_from=shift_start_ns -D power_to=shift_end_ns

# the memory self-test's workload: the full pass of the spi run at 110.22 MHz,
# all nine macros at once, its power at the typical corner and its static drop
MBIST_POWER := -D power_run=test=spi -D power_from=mbist_start_ns -D power_to=mbist_end_ns

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv,
# after a change that moves them
SIGNOFF_RECORD ?=
# SIGNOFF_BARS=--release applies the release bars: nothing may be open
SIGNOFF_BARS ?=

signoff: flow-final
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_RECORD) $(SIGNOFF_BARS); status=$$?; \
	signoff run $(SIGNOFF_CONFIG_110) $(SIGNOFF_RECORD) $(SIGNOFF_BARS) --out build/signoff/espanola_dcc_110 || status=1; \
	signoff run $(SIGNOFF_CONFIG) $(SHIFT_POWER) --only grid,power,ir --out build/signoff/shift_power || status=1; \
	signoff run $(SIGNOFF_CONFIG_110) $(MBIST_POWER) --only grid,power,ir --out build/signoff/mbist_power || status=1; \
	$(MAKE) own-checks || status=1; exit $$status

clean:
	rm -rf build/flow build/signoff build/checks build/gates
