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
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
ECO_VARIANT ?= eco

# ECO_REPAIR=0 writes the routed base with its nets renamed and nothing
# repaired, for a sign-off run of the base as it was routed.
ECO_REPAIR ?= 1
ECO_RESULTS := $(FLOW_WORK)/results/asap7/houndfish/$(ECO_VARIANT)

# The base keeps SLVT at or below 28% of its cells, a revision at or below 32%
# with at most 4% of its instances changed.
ECO_SLVT_SHARE ?= 0.28
ECO_CHANGE_SHARE ?= 1.0
# ECO_SIZING=0 keeps to threshold voltage swaps, which need no new wires.
# The base's ECO stage sizes and buffers (ECO_SIZING=1) what the swaps leave:
# on the 1.1 tree a scan input's hold miss needs a delay cell, and hold is
# repaired to a margin of 5 ps. The revision keeps to swaps.
ECO_SIZING ?= 1
# ECO_CLOCK_SWAPS=0: the clock-tree stage balances the tree, and the ECO
# stage only reports on clock buffers (1.0 swapped 25 of them).
ECO_CLOCK_SWAPS ?= 0
# Setup is repaired to 14 ps at SS in the base and 12 ps in the revision
# (flow/eco.tcl says why).
ECO_SETUP_MARGIN ?= 14
ECO_SETTINGS = ECO_REPAIR=$(ECO_REPAIR) ECO_SIZING=$(ECO_SIZING) ECO_SLVT_SHARE=$(ECO_SLVT_SHARE) \
	ECO_CHANGE_SHARE=$(ECO_CHANGE_SHARE) ECO_CLOCK_SWAPS=$(ECO_CLOCK_SWAPS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)

# content stamps
# The checkout is laid out afresh while build/ is kept, so file dates say
# nothing. Each stage depends on a stamp that holds the hash of its inputs'
# content and is rewritten only when that hash changes. A stage reads the
# settings in config.mk up to the end of its own section.
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
settings_before = awk '/^\# $(1)$$/ {exit} {print}' flow/config.mk
stamp = $(shell mkdir -p $(FLOW_STAMPS); \
	hash=$$({ $(2); } | sha256sum | cut -c1-64); \
	[ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$hash" ] || echo $$hash > $(FLOW_STAMPS)/$(1); \
	echo $(FLOW_STAMPS)/$(1))

SYNTH_STAMP := $(call stamp,synth,cat $(FLOW_RTL); $(call settings_before,floorplan))
FLOORPLAN_STAMP := $(call stamp,floorplan,cat constraints/houndfish.sdc flow/scan_replace.tcl flow/pins.tcl \
	flow/macros.tcl flow/pdn.tcl; $(call settings_before,placement))
PLACE_STAMP := $(call stamp,place,cat flow/scan_stitch.tcl flow/place_repair.tcl; $(call settings_before,clock tree))
CTS_STAMP := $(call stamp,cts,cat flow/cts_prepare.tcl flow/cts_tree.tcl flow/cts_finish.tcl flow/scan_reorder.tcl \
	scripts/clock_tree_summary.tcl; $(call settings_before,routing))
ROUTE_STAMP := $(call stamp,route,cat flow/route_prepare.tcl flow/route_hold.tcl flow/hold_cells.tcl flow/route_report.tcl \
	scripts/clock_tree_summary.tcl; $(call settings_before,finishing))
FINAL_STAMP := $(call stamp,final,cat flow/final_layers.tcl flow/report_final.tcl flow/config.mk)
ECO_STAMP = $(call stamp,$(ECO_VARIANT),cat flow/eco.tcl flow/eco_extract.tcl flow/hold_cells.tcl; echo $(ECO_SETTINGS))

.PHONY: synth floorplan place cts grt route final eco handoff images layout-image check-flow check-floorplan check-floorplan-bad

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(PLACED_ODB) $(FLOW_REPORTS)/3_place_summary.txt
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FINAL_GDS)
eco: $(ECO_RESULTS)/6_final.gds

# synthesis
$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_STAMP)
	$(ORFS) clean_synth
	$(ORFS) synth
	COUNT_DB=$@ COUNT_REPORT=$(FLOW_REPORTS)/1_synth_cells.txt $(COUNT_CELLS)

# floorplan
# The SDC is copied in again so that a change to it restarts here.
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOORPLAN_STAMP)
	cp constraints/houndfish.sdc $(FLOW_RESULTS)/1_synth.sdc
	$(ORFS) do-floorplan
	COUNT_DB=$(FLOW_RESULTS)/2_1_floorplan.odb COUNT_REPORT=$(FLOW_REPORTS)/2_scan_cells.txt $(COUNT_CELLS)

# global placement, scan chains and repair
$(PLACED_ODB): $(FLOW_RESULTS)/2_floorplan.odb $(PLACE_STAMP)
	$(ORFS) do-place

# clock trees and timing repair
$(FLOW_RESULTS)/4_cts.odb: $(PLACED_ODB) $(CTS_STAMP)
	$(ORFS) do-cts

# global route and repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(ROUTE_STAMP)
	$(ORFS) do-5_1_grt
	$(ORFS_CHECK) run RUN_SCRIPT=$(CURDIR)/flow/route_hold.tcl RUN_LOG_NAME_STEM=5_1_grt_hold

# detailed route and fill cells
# Detailed routing takes half of the flow's time, so it gets more threads.
# Its result depends on the thread count, which is pinned here.
ROUTE_THREADS ?= 12

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# extraction, final report and GDS
$(FINAL_GDS): $(FLOW_RESULTS)/5_route.odb $(FINAL_STAMP)
	$(ORFS) do-finish
	$(ORFS) do-gds

# ECO on the routed database
# flow/eco.tcl repairs the routed base and writes the fill stage of its own
# variant, which the stock final report and GDS steps then finish.
$(ECO_RESULTS)/6_final.gds: $(FINAL_GDS) $(ECO_STAMP)
	$(ORFS_CHECK) run FLOW_VARIANT=$(ECO_VARIANT) ECO_BASE=$(FLOW_VARIANT) $(ECO_SETTINGS) NUM_CORES=$(ROUTE_THREADS) \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# 1.12 GHz revision
# The revision is an ECO on the signed-off base. Its only change to the
# project's files is the clock period, a patch that is applied to a copy of
# the SDC and of design.json in build/revision.
REVISION := revision
REVISION_DIR := $(CURDIR)/build/revision
REVISION_RESULTS := $(FLOW_WORK)/results/asap7/houndfish/$(REVISION)
REVISION_SETTINGS = ECO_REPAIR=1 ECO_SIZING=0 ECO_CLOCK_SWAPS=0 ECO_SLVT_SHARE=0.32 ECO_CHANGE_SHARE=0.04 ECO_SETUP_MARGIN=12 ECO_SDC=revision.sdc
REVISION_STAMP = $(call stamp,$(REVISION),cat flow/eco.tcl flow/eco_extract.tcl flow/hold_cells.tcl eco/revision.patch constraints/houndfish.sdc design.json; echo $(REVISION_SETTINGS))

.PHONY: revision
revision: $(REVISION_RESULTS)/6_final.gds

$(REVISION_DIR)/constraints/houndfish.sdc: eco/revision.patch constraints/houndfish.sdc design.json
	rm -rf $(REVISION_DIR)
	mkdir -p $(REVISION_DIR)/constraints
	cp constraints/houndfish.sdc $(REVISION_DIR)/constraints/
	cp design.json $(REVISION_DIR)/
	patch -d $(REVISION_DIR) -p1 --no-backup-if-mismatch < eco/revision.patch

$(REVISION_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.gds $(REVISION_DIR)/constraints/houndfish.sdc $(REVISION_STAMP)
	mkdir -p $(REVISION_RESULTS)
	cp $(REVISION_DIR)/constraints/houndfish.sdc $(REVISION_RESULTS)/revision.sdc
	$(ORFS_CHECK) run FLOW_VARIANT=$(REVISION) ECO_BASE=$(ECO_VARIANT) $(REVISION_SETTINGS) NUM_CORES=$(ROUTE_THREADS) \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(REVISION_RESULTS)/6_1_fill.sdc $(REVISION_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(REVISION) do-6_report do-gds

# hand-off views of both steppings
# Each stepping's views go to a folder of their own. Every timing view and
# every mode's SDC is written in a session of its own, and each SDC is then
# read back in a fresh one. The SPEF of each corner is copied from the
# stepping's sign-off run, which extracts one per corner.
HANDOFF_DIR := $(CURDIR)/build/handoff
HANDOFF_PARASITICS ?= $(CURDIR)/build/signoff/full/parasitics
HANDOFF_REVISION_PARASITICS ?= $(CURDIR)/build/signoff/revision_full/parasitics
HANDOFF_RUN = $(ORFS_CHECK) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl FREE_TEST_PINS=0

HANDOFF_BASE = $(HANDOFF_RUN) FLOW_VARIANT=$(ECO_VARIANT) HANDOFF_VIEWS=$(HANDOFF_DIR)/base \
	HANDOFF_SDC=$(CURDIR)/constraints/houndfish.sdc HANDOFF_SPEF=$(HANDOFF_PARASITICS)
HANDOFF_REVISION = $(HANDOFF_RUN) FLOW_VARIANT=$(REVISION) HANDOFF_VIEWS=$(HANDOFF_DIR)/revision \
	HANDOFF_SDC=$(REVISION_DIR)/constraints/houndfish.sdc HANDOFF_SPEF=$(HANDOFF_REVISION_PARASITICS)

# $(call handoff_views,folder,session)
define handoff_views
	rm -rf $(1)
	mkdir -p $(1)
	$(2) CORNERS=slow RUN_LOG_NAME_STEM=handoff_slow
	$(2) CORNERS=fast RUN_LOG_NAME_STEM=handoff_fast
	$(2) CORNERS="slow fast" HANDOFF_MODE=func RUN_LOG_NAME_STEM=handoff_func
	$(2) CORNERS="slow fast" HANDOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_shift
	$(2) CORNERS=slow HANDOFF_CHECK=func RUN_LOG_NAME_STEM=handoff_check_func
	$(2) CORNERS=slow HANDOFF_CHECK=shift RUN_LOG_NAME_STEM=handoff_check_shift
endef

handoff: $(ECO_RESULTS)/6_final.gds $(REVISION_RESULTS)/6_final.gds
	$(call handoff_views,$(HANDOFF_DIR)/base,$(HANDOFF_BASE))
	$(call handoff_views,$(HANDOFF_DIR)/revision,$(HANDOFF_REVISION))

# sign-off reads the routed databases and GDS, so it builds them first
signoff: final eco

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

# picture of the layout
# M4 to M7 and the M9 straps of the signed-off GDS, drawn by KLayout.
layout-image: $(ECO_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/layout_image.py $< $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		$(FLOW_WORK)/reports/asap7/houndfish/$(ECO_VARIANT)/6_final_layout.png

# checks
# They read the placed database as it stands and fail when there is none.
CHECK_FLOW = $(ORFS_CHECK) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl \
	CHECK_DB=$(PLACED_ODB) CHECK_SDC=$(CURDIR)/constraints/houndfish.sdc FREE_TEST_PINS=0

check-flow:
	$(PLACED_EXISTS)
	status=0; \
	$(CHECK_FLOW) RUN_LOG_NAME_STEM=check_flow_func SIGNOFF_MODE=func & func=$$!; \
	$(CHECK_FLOW) RUN_LOG_NAME_STEM=check_flow_shift SIGNOFF_MODE=shift || status=1; \
	wait $$func || status=1; \
	exit $$status

CHECK_FLOORPLAN = CHECK_DB=$(PLACED_ODB) CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_1_floorplan.odb \
	CHECK_SETTINGS=$(CURDIR)/flow/config.mk $(OPENROAD_BATCH) $(CURDIR)/flow/check_floorplan.tcl

check-floorplan:
	$(PLACED_EXISTS)
	$(CHECK_FLOORPLAN)

# A pin moved to the wrong edge, and a die off the planned outline, must fail
# the check.
check-floorplan-bad:
	$(PLACED_EXISTS)
	mkdir -p $(FLOW_LOGS)
	if CHECK_CASE=$(CURDIR)/tests/cases/wrong_pin_side.tcl $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check-floorplan passed a pin on the wrong edge"; exit 1; fi
	grep "FAIL pins: e_data_in\[5\] is on the north edge" $(FLOW_LOGS)/check_floorplan_bad.log
	if CHECK_CASE=$(CURDIR)/tests/cases/wrong_outline.tcl $(CHECK_FLOORPLAN) > $(FLOW_LOGS)/check_outline_bad.log 2>&1; then \
		echo "check-floorplan passed a die off the planned outline"; exit 1; fi
	grep "FAIL outline: die" $(FLOW_LOGS)/check_outline_bad.log
