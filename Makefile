CONFIG  := signoff/houndfish.toml
JOBS    ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(JOBS)

.PHONY: ci ci-function ci-flow bench mutants coverage early model signoff release clean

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
# the other, the base's sign-off running while the revision is built from
# it, then the project's own checks run on both final databases, whatever
# the verdicts. The base's four-state run takes its final netlist
# here, in place of the synthesized one that CI simulates.
# SIGNOFF_ARGS=--record renews the main figures of both in runs/signoff.csv,
# where each row carries its configuration's name, so the two runs must not
# overlap.
SIGNOFF_ARGS ?=
REVISION_SIGNOFF := signoff run signoff/houndfish_revision.toml -j $(JOBS)
VERDICT = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); print("SIGNOFF", report["verdict"], report["name"])'

signoff: final eco
	status=0; \
	$(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/full & base=$$!; \
	$(MAKE) revision || status=1; \
	wait $$base || status=1; \
	$(REVISION_SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff/revision_full || status=1; \
	$(MAKE) checks checks-bad checks-revision check-pin-order check-pin-order-bad RESET_X_NETLIST=$(ECO_RESULTS)/6_final.v || status=1; \
	for run in full revision_full; do \
		$(VERDICT) build/signoff/$$run/report.json 2>/dev/null || echo "build/signoff/$$run: no report"; \
	done; \
	exit $$status

# release bars
# signoff run --release judges both steppings against the release bars, and
# compares their figures with runs/signoff.csv, which `make signoff
# SIGNOFF_ARGS=--record` writes first. A release run writes no record, so the
# two run side by side, each on half of JOBS.
RELEASE_JOBS = $(shell echo $$(( ($(JOBS) + 1) / 2 )))

release: final eco revision
	status=0; \
	signoff run $(CONFIG) -j $(RELEASE_JOBS) --release --out build/signoff/release > build/release.log 2>&1 & base=$$!; \
	signoff run signoff/houndfish_revision.toml -j $(RELEASE_JOBS) --release --out build/signoff/release_revision \
		> build/release_revision.log 2>&1 & revision=$$!; \
	wait $$base || status=1; \
	wait $$revision || status=1; \
	tail -n 3 build/release.log build/release_revision.log; \
	exit $$status

clean:
	rm -rf build/*
