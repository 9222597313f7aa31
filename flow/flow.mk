FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_VARIANT ?= base
FLOW_RTL ?= $(sort $(wildcard $(CURDIR)/rtl/*.sv))
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/houndfish/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/houndfish/$(FLOW_VARIANT)
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/houndfish/$(FLOW_VARIANT)
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) \
	VERILOG_FILES="$(FLOW_RTL)" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The ORFS run target pipes its log through tee, so pipefail keeps the exit
# status of a check.
ORFS_CHECK = $(ORFS) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c"

OPENROAD_BATCH = OMP_NUM_THREADS=$(FLOW_THREADS) openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
COUNT_CELLS = $(OPENROAD_BATCH) $(CURDIR)/flow/count_cells.tcl
PLACED_EXISTS = test -f $(PLACED_ODB) || { echo "$(PLACED_ODB) is missing, run make place"; exit 1; }

.PHONY: synth floorplan place images check-flow check-floorplan check-floorplan-bad

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB) $(FLOW_REPORTS)/3_place_summary.txt

# synthesis
# It restarts on a change of the RTL. After a change to its settings in
# config.mk, run make -B synth.
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL)
	$(ORFS) clean_synth
	$(ORFS) synth
	COUNT_DB=$@ COUNT_REPORT=$(FLOW_REPORTS)/1_synth_cells.txt $(COUNT_CELLS)

# floorplan
# The SDC is copied in again so that a change to it restarts here.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb constraints/houndfish.sdc flow/config.mk \
		flow/scan_replace.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl
	cp constraints/houndfish.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	COUNT_DB=$(FLOW_RESULTS)/2_1_floorplan.odb COUNT_REPORT=$(FLOW_REPORTS)/2_scan_cells.txt $(COUNT_CELLS)

# global placement and repair
$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb flow/scan_tie.tcl flow/place_repair.tcl
	$(ORFS) do-place

# timing at both corners, threshold voltage mix and cell counts
$(FLOW_REPORTS)/3_place_summary.txt: $(PLACED_ODB) flow/report_place.tcl flow/count_cells.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=3_report
	COUNT_DB=$(PLACED_ODB) COUNT_REPORT=$(FLOW_REPORTS)/3_place_cells.txt $(COUNT_CELLS)

# pictures of the placement
# Units are drawn in colour, and placement density and RUDY as grey maps
# that a five-colour scale from dark blue to red turns into PNG.
MAP_COLOURS = \( xc:'\#000040' xc:'\#0060ff' xc:'\#00d060' xc:'\#ffe000' xc:'\#ff2000' +append -filter triangle -resize '256x1!' \)

images:
	$(PLACED_EXISTS)
	MAP_DB=$(PLACED_ODB) MAP_UNITS=$(FLOW_REPORTS)/3_place_units.ppm MAP_LEGEND=$(FLOW_REPORTS)/3_place_units.txt \
		MAP_DENSITY=$(FLOW_REPORTS)/3_place_density.pgm MAP_RUDY=$(FLOW_REPORTS)/3_place_rudy.pgm \
		$(OPENROAD_BATCH) $(CURDIR)/flow/maps.tcl
	convert $(FLOW_REPORTS)/3_place_units.ppm -filter point -resize 200% $(FLOW_REPORTS)/3_place_units.png
	convert $(FLOW_REPORTS)/3_place_density.pgm -filter point -resize 800% $(MAP_COLOURS) -clut $(FLOW_REPORTS)/3_place_density.png
	convert $(FLOW_REPORTS)/3_place_rudy.pgm -filter point -resize 800% $(MAP_COLOURS) -clut $(FLOW_REPORTS)/3_place_rudy.png

# checks
# They read the placed database as it stands and fail when there is none.
check-flow:
	$(PLACED_EXISTS)
	$(ORFS_CHECK) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func \
		CHECK_DB=$(PLACED_ODB) CHECK_SDC=$(CURDIR)/constraints/houndfish.sdc SIGNOFF_MODE=func FREE_TEST_PINS=0
	$(ORFS_CHECK) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift \
		CHECK_DB=$(PLACED_ODB) CHECK_SDC=$(CURDIR)/constraints/houndfish.sdc SIGNOFF_MODE=shift FREE_TEST_PINS=0

CHECK_FLOORPLAN = CHECK_DB=$(PLACED_ODB) CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	CHECK_SETTINGS=$(CURDIR)/flow/config.mk $(OPENROAD_BATCH) $(CURDIR)/flow/check_floorplan.tcl

check-floorplan:
	$(PLACED_EXISTS)
	$(CHECK_FLOORPLAN)

# A pin moved to the wrong edge must fail the check.
check-floorplan-bad:
	$(PLACED_EXISTS)
	mkdir -p $(FLOW_LOGS)
	if CHECK_CASE=$(CURDIR)/tests/cases/wrong_pin_side.tcl $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan passed a pin on the wrong edge"; exit 1; fi
	grep "FAIL pins: e_data_in\[5\] is on the north edge" $(FLOW_LOGS)/check_floorplan_bad.log
