CONFIG  := signoff/houndfish.toml
JOBS    ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: ci ci-function ci-flow bench mutants coverage early model signoff clean

# The function checks and the flow run side by side. The four-state check
# follows the flow, so that it always finds the synthesized netlist.
ci:
	status=0; \
	$(MAKE) ci-flow & flow=$$!; \
	$(MAKE) ci-function || status=1; \
	wait $$flow || status=1; \
	exit $$status

ci-function: bench mutants coverage

ci-flow: place check-reset-x check-reset-x-bad check-flow early check-floorplan check-floorplan-bad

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

# The whole sign-off, then the project's own checks, whatever the verdict.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures.
SIGNOFF_ARGS ?=

signoff:
	status=0; $(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(MAKE) checks checks-bad || status=1; exit $$status

clean:
	rm -rf build/*
