CONFIG  := signoff/houndfish.toml
JOBS    ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: ci bench mutants coverage early model signoff clean

ci: bench mutants check-reset-x check-reset-x-bad place check-flow early check-floorplan check-floorplan-bad

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

model:
	$(MAKE) -C model

include flow/flow.mk
include scripts/checks.mk

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

signoff:
	$(SIGNOFF)

clean:
	rm -rf build/*
