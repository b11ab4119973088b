# release 2.1's testbench on the current RTL at both core periods, built and
# judged as sign-off builds and judges the bench
BENCH_21_RELEASE := c1f1577
BENCH_21 := build/guard
BENCH_21_PERIODS := 9.98 9.072
BENCH_21_JOBS := 4
BENCH_21_TIMEOUT := 300
BENCH_21_RTL ?= rtl
BENCH_21_WORK ?= $(BENCH_21)/current
BENCH_21_TREE := $(abspath $(BENCH_21))/release

# The kit's pad models declare pad as inout, which the top's input ports
# drive. The simulator takes that as an error unless ASSIGNIN is waived.
BENCH_21_VERILATE = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
	-DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench -o bench \
	--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# design files of the current map with their folder moved to BENCH_21_RTL,
# bench files and run list of the release
BENCH_21_DESIGN = python3 -c "import json; print(*('$(abspath $(BENCH_21_RTL))/' + name[4:] if name.startswith('rtl/') else name \
	for name in json.load(open('design.json'))['files']))"
BENCH_21_BENCH = python3 -c "import json; bench = json.load(open('$(BENCH_21_TREE)/design.json'))['bench']; \
	print('--top-module', bench['top'], *('-I$(BENCH_21_TREE)/' + name for name in bench['inc']), \
	*('$(BENCH_21_TREE)/' + name for name in bench['files']))"

# one line a run: its name, then its plusargs with +period_ns last
BENCH_21_LIST = python3 -c "import json, sys; \
	entries = json.load(open('$(BENCH_21_TREE)/design.json'))['bench']['plusargs']; \
	[print(','.join(entry.replace('+', '').split()) + ',period_ns=' + period, entry, '+period_ns=' + period) \
	for period in sys.argv[1:] for entry in entries]" $(BENCH_21_PERIODS)

# A run passes only when it exits 0 within the time limit, prints no BENCH FAIL,
# error or failed assertion, and its last line before the simulator's own
# report is BENCH PASS.
BENCH_21_JUDGE = last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -n 1); \
	if [ "$$(cat $${log%.log}.status)" = 0 ] && [ "$$last" = "BENCH PASS" ] && \
		! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $$log; then \
		echo "PASS $$name $$(sed -n 's/.* walltime \([0-9.]*\) s.*/\1 s/p' $$log)"; passed=$$((passed + 1)); \
	else \
		echo "FAIL $$name (status $$(cat $${log%.log}.status)): $$(grep -m 1 -e 'ERROR' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $$log)"; \
		failed=$$((failed + 1)); \
	fi

.PHONY: bench-2.1-release bench-2.1-guard check-bench-2.1 check-bench-2.1-case

bench-2.1-release:
	@git cat-file -e $(BENCH_21_RELEASE)^{commit} 2>/dev/null || { echo "release 2.1 ($(BENCH_21_RELEASE)) is missing from the history"; exit 1; }
	rm -rf $(BENCH_21_TREE) && mkdir -p $(BENCH_21_TREE)
	git archive $(BENCH_21_RELEASE) design.json tb tests/cases/mixed | tar -x -C $(BENCH_21_TREE)
	patch -s -F 0 -p1 -d $(BENCH_21_TREE) < tests/bench_2.1.patch

# build with at most four compile jobs, then four runs at a time, each on one
# thread; runs start in the release tree, whose tests/cases/mixed they read
bench-2.1-guard:
	@test -f $(BENCH_21_TREE)/design.json || { echo "no release tree in $(BENCH_21_TREE)"; exit 1; }
	rm -rf $(BENCH_21_WORK) && mkdir -p $(BENCH_21_WORK)/runs
	@date +%s > $(BENCH_21_WORK)/build.start
	$(BENCH_21_VERILATE) --Mdir $(BENCH_21_WORK)/obj -I$(abspath $(BENCH_21_RTL)) \
		$(CHECK_MODELS) $$($(BENCH_21_DESIGN)) $$($(BENCH_21_BENCH)) > $(BENCH_21_WORK)/verilate.log 2>&1 \
		|| { tail -n 20 $(BENCH_21_WORK)/verilate.log; exit 1; }
	$(MAKE) -s -C $(BENCH_21_WORK)/obj -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
		> $(BENCH_21_WORK)/compile.log 2>&1 || { tail -n 20 $(BENCH_21_WORK)/compile.log; exit 1; }
	@date +%s > $(BENCH_21_WORK)/runs.start
	$(BENCH_21_LIST) > $(BENCH_21_WORK)/runs.txt
	cd $(BENCH_21_TREE) && xargs -L 1 -P $(BENCH_21_JOBS) sh -c \
		'timeout $(BENCH_21_TIMEOUT) $(abspath $(BENCH_21_WORK))/obj/bench +verilator+seed+1 "$$@" \
		> $(abspath $(BENCH_21_WORK))/runs/$$0.log 2>&1; echo $$? > $(abspath $(BENCH_21_WORK))/runs/$$0.status' \
		< $(abspath $(BENCH_21_WORK))/runs.txt
	@end=$$(date +%s); passed=0; failed=0; \
	while read name arguments; do \
		log=$(BENCH_21_WORK)/runs/$$name.log; \
		if [ ! -f $$log ]; then echo "FAIL $$name: no log"; failed=$$((failed + 1)); continue; fi; \
		$(BENCH_21_JUDGE); \
	done < $(BENCH_21_WORK)/runs.txt; \
	start=$$(cat $(BENCH_21_WORK)/build.start); runs=$$(cat $(BENCH_21_WORK)/runs.start); \
	simulated=$$(cat $(BENCH_21_WORK)/runs/*.log | sed -n 's/.* walltime \([0-9.]*\) s.*/\1/p' | awk '{sum += $$1} END {printf "%.0f", sum}'); \
	echo "release 2.1 bench on $(BENCH_21_RTL): build $$((runs - start)) s, runs $$((end - runs)) s with $(BENCH_21_JOBS) side by side, $$simulated s in all"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $$(wc -l < $(BENCH_21_WORK)/runs.txt) -a $$passed -gt 0

check-bench-2.1: bench-2.1-release
	$(MAKE) --no-print-directory bench-2.1-guard

# The mutant writes every odd row of the event buffer into the even row below
# it, so events read back with words of others. The guard must fail on it
# through failed runs, not through the build.
check-bench-2.1-case: bench-2.1-release
	rm -rf $(BENCH_21)/case && mkdir -p $(BENCH_21)/case
	cp -r rtl $(BENCH_21)/case/rtl
	patch -s -F 0 -p1 -d $(BENCH_21)/case < tests/cases/evbuf_write_row_stuck.patch
	$(MAKE) --no-print-directory bench-2.1-guard BENCH_21_RTL=$(BENCH_21)/case/rtl BENCH_21_WORK=$(BENCH_21)/case/guard \
		> $(BENCH_21)/case/guard.log 2>&1; test $$? -ne 0
	grep "^release 2.1 bench on" $(BENCH_21)/case/guard.log
	grep -E "^[0-9]+ passed, [1-9][0-9]* failed$$" $(BENCH_21)/case/guard.log
	grep -E "^FAIL test=.* word [0-9]+: [0-9a-f]+, expected [0-9a-f]+$$" $(BENCH_21)/case/guard.log
