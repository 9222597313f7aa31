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
include scripts/pin_order.mk

early: place
	$(SIGNOFF) --early $(PLACED_ODB) --out build/signoff/early

# sign-off
# The base and the 1.12 GHz revision are built to GDS and signed off one after
# the other, then the project's own checks run on both final databases,
# whatever the verdicts. The base's four-state run takes its final netlist
# here, in place of the synthesized one that CI simulates.
# SIGNOFF_ARGS=--record renews the main figures of both in runs/signoff.csv,
# where each row carries its configuration's name, so the two runs must not
# overlap.
SIGNOFF_ARGS ?=
REVISION_SIGNOFF := signoff run signoff/houndfish_revision.toml -j $(JOBS)
VERDICT = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("SIGNOFF", report["verdict"], report["name"])'

signoff: final eco revision
	status=0; \
	$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	$(REVISION_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/revision_full || status=1; \
	$(MAKE) checks checks-bad checks-revision check-pin-order check-pin-order-bad RESET_X_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	for run in full revision_full; do \
		$(VERDICT) build/signoff/$$run/report.json 2>/dev/null || echo "build/signoff/$$run: no report"; \
	done; \
	exit $$status

clean:
	rm -rf build/*
