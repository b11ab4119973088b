SIGNOFF_CONFIG := signoff/espanola_dcc.toml

include flow/flow.mk
include model/murphi/model.mk
include tests/checks.mk
include flow/backend.mk

.PHONY: all ci test-model check-bench check-mutants signoff clean

all: flow-place

# model unit tests
test-model:
	python3 -m pytest -q model

# lock, design.json and every bench run on the RTL
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

check-mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants

# what every landing must pass
ci: test-model check-bench flow-ci

# the whole sign-off of the routed chip
signoff: flow-final
	signoff run $(SIGNOFF_CONFIG)

clean:
	rm -rf build/flow build/signoff
