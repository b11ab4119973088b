# the bench with the monitor at the event-buffer banks, as sign-off's second
# bench, on rtl/ or a patched copy, in the runs of that bench at both core
# periods
BANK_MONITOR := build/checks/bank_monitor
BANK_MONITOR_RTL ?= rtl
BANK_MONITOR_WORK ?= $(BANK_MONITOR)/current
BANK_MONITOR_TESTS := workload full resets
BANK_MONITOR_PERIODS := 9.98 9.072
BANK_MONITOR_JOBS := 4
BANK_MONITOR_TIMEOUT := 300

# design files of the map with their folder moved to BANK_MONITOR_RTL
BANK_MONITOR_DESIGN = python3 -c "import json; print(*('$(abspath $(BANK_MONITOR_RTL))/' + name[4:] if name.startswith('rtl/') else name \
	for name in json.load(open('design.json'))['files']))"

# A run passes when it exits 0 within the time limit with BENCH PASS, no
# BENCH FAIL, error or failed assertion, and the monitor's summary with no
# violation.
BANK_MONITOR_JUDGE = if [ "$$(cat $${log%.log}.status)" = 0 ] && grep -qx "BENCH PASS" $$log && \
		grep -q "^bank monitor: .*, 0 violations$$" $$log && \
		! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log; then \
		echo "PASS $$name: $$(grep '^bank monitor:' $$log)"; passed=$$((passed + 1)); \
	else \
		echo "FAIL $$name (status $$(cat $${log%.log}.status)): $$(grep -m 1 -e 'bank monitor at' -e 'BENCH FAIL' -e '%Error' $$log)"; \
		failed=$$((failed + 1)); \
	fi

.PHONY: check-bank-monitor check-bank-monitor-case check-bank-monitor-netlist check-bank-monitor-netlist-case

# Built with release 2.1's guard flags, which are sign-off's, but without
# optimization, which takes a third of the build time and makes the six runs
# a few times as long.
check-bank-monitor:
	rm -rf $(BANK_MONITOR_WORK) && mkdir -p $(BANK_MONITOR_WORK)/runs
	$(BENCH_21_VERILATE) --Mdir $(BANK_MONITOR_WORK)/obj --top-module espanola_dcc_bank_tb \
		-I$(CURDIR)/tb -I$(abspath $(BANK_MONITOR_RTL)) $(CHECK_MODELS) $$($(BANK_MONITOR_DESIGN)) \
		tb/espanola_dcc_tb.sv tb/bank_monitor.sv > $(BANK_MONITOR_WORK)/verilate.log 2>&1 \
		|| { tail -n 20 $(BANK_MONITOR_WORK)/verilate.log; exit 1; }
	$(MAKE) -s -C $(BANK_MONITOR_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(BANK_MONITOR_WORK)/compile.log 2>&1 || { tail -n 20 $(BANK_MONITOR_WORK)/compile.log; exit 1; }
	for period in $(BANK_MONITOR_PERIODS); do for test in $(BANK_MONITOR_TESTS); do echo $$test $$period; done; done \
		> $(BANK_MONITOR_WORK)/runs.txt
	xargs -L 1 -P $(BANK_MONITOR_JOBS) sh -c \
		'timeout $(BANK_MONITOR_TIMEOUT) $(BANK_MONITOR_WORK)/obj/bench +verilator+seed+1 +test=$$0 +period_ns=$$1 \
		> $(BANK_MONITOR_WORK)/runs/$$0_$$1.log 2>&1; echo $$? > $(BANK_MONITOR_WORK)/runs/$$0_$$1.status' \
		< $(BANK_MONITOR_WORK)/runs.txt
	@passed=0; failed=0; \
	while read test period; do \
		name=$${test}_$$period; log=$(BANK_MONITOR_WORK)/runs/$$name.log; \
		$(BANK_MONITOR_JUDGE); \
	done < $(BANK_MONITOR_WORK)/runs.txt; \
	echo "bank monitor on $(BANK_MONITOR_RTL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$(wc -l < $(BANK_MONITOR_WORK)/runs.txt)

# Every framer read enables all four banks, which changes no port. Each run
# must fail on the monitor, not on the build.
check-bank-monitor-case:
	rm -rf $(BANK_MONITOR)/case && mkdir -p $(BANK_MONITOR)/case
	cp -r rtl $(BANK_MONITOR)/case/rtl
	patch -s -F 0 -p1 -d $(BANK_MONITOR)/case < tests/cases/evbuf_read_all_banks.patch
	$(MAKE) --no-print-directory check-bank-monitor BANK_MONITOR_RTL=$(BANK_MONITOR)/case/rtl \
		BANK_MONITOR_WORK=$(BANK_MONITOR)/case/runs > $(BANK_MONITOR)/case/runs.log 2>&1; test $$? -ne 0
	grep "^bank monitor on" $(BANK_MONITOR)/case/runs.log
	test $$(grep -c "^FAIL .*: .*bank monitor at .* us: banks [0-3] and [0-3] read in one cycle" $(BANK_MONITOR)/case/runs.log) \
		-eq $$(wc -l < $(BANK_MONITOR)/case/runs/runs.txt)

# The same runs on a flat gate netlist in the four-state simulator, from an
# unknown start, with the kit's cell models. The monitor finds the banks by
# their macro there too.
BANK_MONITOR_NETLIST ?= $(FINAL_NETLIST)
BANK_MONITOR_SIMULATE = $(subst {files},$(BANK_MONITOR)/netlist/files.f,$(subst {top},espanola_dcc_bank_tb,$(simulate_gates)))

check-bank-monitor-netlist:
	@test -f $(BANK_MONITOR_NETLIST) || { echo "no netlist $(BANK_MONITOR_NETLIST)"; exit 1; }
	rm -rf $(BANK_MONITOR)/netlist && mkdir -p $(BANK_MONITOR)/netlist/runs
	printf '%s\n' +incdir+$(CURDIR)/tb $(CHECK_MODELS) $(abspath $(BANK_MONITOR_NETLIST)) \
		$(CURDIR)/tb/espanola_dcc_tb.sv $(CURDIR)/tb/bank_monitor.sv > $(BANK_MONITOR)/netlist/files.f
	for period in $(BANK_MONITOR_PERIODS); do for test in $(BANK_MONITOR_TESTS); do echo $$test $$period; done; done \
		> $(BANK_MONITOR)/netlist/runs.txt
	while read test period; do \
		timeout $(BANK_MONITOR_TIMEOUT) $(BANK_MONITOR_SIMULATE) +test=$$test +period_ns=$$period \
			> $(BANK_MONITOR)/netlist/runs/$${test}_$$period.log 2>&1; \
		echo $$? > $(BANK_MONITOR)/netlist/runs/$${test}_$$period.status; \
	done < $(BANK_MONITOR)/netlist/runs.txt
	@passed=0; failed=0; \
	while read test period; do \
		name=$${test}_$$period; log=$(BANK_MONITOR)/netlist/runs/$$name.log; \
		$(BANK_MONITOR_JUDGE); \
	done < $(BANK_MONITOR)/netlist/runs.txt; \
	echo "bank monitor on $(BANK_MONITOR_NETLIST): $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$(wc -l < $(BANK_MONITOR)/netlist/runs.txt)

# A copy of the netlist whose bank 1 takes bank 0's read enable. The edit
# must change one line, and every run must fail on the monitor.
check-bank-monitor-netlist-case:
	@test -f $(BANK_MONITOR_NETLIST) || { echo "no netlist $(BANK_MONITOR_NETLIST)"; exit 1; }
	rm -rf $(BANK_MONITOR)/netlist_case && mkdir -p $(BANK_MONITOR)/netlist_case
	awk -f tests/cases/bank_read_swapped.awk $(BANK_MONITOR_NETLIST) > $(BANK_MONITOR)/netlist_case/netlist.v
	test $$(diff $(BANK_MONITOR_NETLIST) $(BANK_MONITOR)/netlist_case/netlist.v | grep -c '^>') -eq 1
	$(MAKE) --no-print-directory check-bank-monitor-netlist BANK_MONITOR=$(BANK_MONITOR)/netlist_case \
		BANK_MONITOR_NETLIST=$(BANK_MONITOR)/netlist_case/netlist.v > $(BANK_MONITOR)/netlist_case/runs.log 2>&1; \
		test $$? -ne 0
	grep "^bank monitor on" $(BANK_MONITOR)/netlist_case/runs.log
	test $$(grep -c "^FAIL .*: .*bank monitor at .* us: bank 1 enabled for neither a write nor a read" \
		$(BANK_MONITOR)/netlist_case/runs.log) -eq $$(wc -l < $(BANK_MONITOR)/netlist_case/netlist/runs.txt)
