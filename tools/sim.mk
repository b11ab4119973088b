# simulator for the project's own benches outside sign-off: $(1) file list, $(2) top, $(3) plusargs
simulate = poppy sim -DFUNCTIONAL +incdir+$(CURDIR)/tb -f $(1) --top $(2) $(3)

# the same on one thread, for runs that go side by side
simulate_alone = $(call simulate,$(1),$(2),$(3)) --threads 1 --build-threads 1
