PYTHON ?= python3
SIGNOFF_THREADS ?= 8
CONFIG = signoff/cbc_chip.toml

.PHONY: ci check-model cases bench mutants signoff clean

include flow/flow.mk
include tests/reset_xcheck/xcheck.mk

ci: check-model xcheck xcheck-fault bench mutants ci-flow

# reference model self-tests
check-model:
	$(PYTHON) -m model.cbc_loop
	$(PYTHON) -m model.cbc_spgd
	$(PYTHON) -m model.cbc_dac

# expected data for the bench, generated from the model
cases:
	$(PYTHON) -m model.generate_cases

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/mutants

signoff:
	signoff run $(CONFIG) -j $(SIGNOFF_THREADS)

clean:
	rm -rf build/flow build/signoff
