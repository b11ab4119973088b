MURPHI_DIR ?= model/murphi
MURPHI_BUILD ?= build/murphi
MURPHI_THREADS ?= 4
MURPHI_LIMIT ?= 300
MURPHI_MODELS := slot_protocol

# broken variants of slot_protocol and the assertion each one must trip
MURPHI_FAULTS := 1 2 3 4 5 6 7
fault_message_1 := slot holds the packet of another event
fault_message_2 := phantom event started
fault_message_3 := trigger accepted while the core side is held
fault_message_4 := event out of trigger order
fault_message_5 := link opened a slot it does not own
fault_message_6 := trigger accepted while the core side is held
fault_message_7 := no return to idle

.PHONY: model model-faults murphi-tool

murphi-tool:
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

# verifier of model M with the constant FAULT set to N: $(MURPHI_BUILD)/M_N
$(MURPHI_BUILD)/%: $(MURPHI_DIR)/slot_protocol.m | murphi-tool
	mkdir -p $(MURPHI_BUILD)
	sed 's/^  FAULT : 0;/  FAULT : $(lastword $(subst _, ,$*));/' \
	  $(MURPHI_DIR)/$(subst _$(lastword $(subst _, ,$*)),,$*).m > $@.m
	grep -q '^  FAULT : $(lastword $(subst _, ,$*));' $@.m
	rumur --deadlock-detection stuck --threads $(MURPHI_THREADS) --output $@.c $@.m
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model-run-%: $(MURPHI_BUILD)/%_0
	timeout $(MURPHI_LIMIT) $< > $<.log 2>&1 \
	  || { tail -40 $<.log; echo "$*: failed or did not finish"; exit 1; }
	grep -q 'No error found' $<.log
	@grep 'states, ' $<.log

model: $(addprefix model-run-,$(MURPHI_MODELS))

# every variant must fail, within the time limit and with its own assertion
model-fault-%: $(MURPHI_BUILD)/slot_protocol_%
	timeout $(MURPHI_LIMIT) $< > $<.log 2>&1; test $$? -eq 1 \
	  || { echo "fault $*: did not fail"; exit 1; }
	grep -q '$(fault_message_$*)' $<.log \
	  || { echo "fault $*: failed for another reason"; exit 1; }
	@echo "fault $*: $(fault_message_$*)"

model-faults: $(addprefix model-fault-,$(MURPHI_FAULTS))
