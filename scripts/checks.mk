CHECKS_DIR := $(CURDIR)/build/checks
CHECKS_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
CELL_MODELS = $(CHECKS_DIR)/cells/asap7_R.v $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v
RUN_ICARUS = $(CURDIR)/scripts/run_icarus.sh

.PHONY: checks checks-bad check-reset-x check-reset-x-bad check-scan check-scan-bad measure measure-bad

checks: check-reset-x check-scan measure
checks-bad: check-reset-x-bad check-scan-bad measure-bad

# kit cell models for Icarus
$(CHECKS_DIR)/cells/asap7_R.v: scripts/asap7_models.sh
	FLOW_HOME=$(FLOW_HOME) scripts/asap7_models.sh $(CHECKS_DIR)/cells

$(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v: $(CHECKS_DIR)/cells/asap7_R.v

# four-state reset
# The RTL always runs. The synthesized netlist runs once synthesis has
# written it.
RESET_X_RTL = $(sort $(wildcard $(CURDIR)/rtl/*.sv)) $(CURDIR)/models/ICGx1_ASAP7_75t_R.v $(CURDIR)/models/fakeregfile_128x64.v
RESET_X_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
RESET_X_RUN = $(RUN_ICARUS) check-reset-x

check-reset-x: $(CELL_MODELS)
	$(RESET_X_RUN) rtl $(CHECKS_DIR)/reset_x reset_x_tb -- scripts/reset_x_tb.sv $(RESET_X_RTL)
	if [ -f $(RESET_X_NETLIST) ]; then \
		$(RESET_X_RUN) netlist $(CHECKS_DIR)/reset_x reset_x_tb -- scripts/reset_x_tb.sv $(RESET_X_NETLIST) \
			$(CELL_MODELS) models/fakeregfile_128x64.v; \
	else \
		echo "NOTE check-reset-x netlist: $(RESET_X_NETLIST) is not built, so only the RTL was simulated"; \
	fi

# A register block without the reset of write_pending must fail.
check-reset-x-bad:
	mkdir -p $(CHECKS_DIR)/reset_x_bad
	sed -f tests/cases/check_reset_x_write_pending.sed rtl/hf_regs.sv > $(CHECKS_DIR)/reset_x_bad/hf_regs.sv
	if cmp -s rtl/hf_regs.sv $(CHECKS_DIR)/reset_x_bad/hf_regs.sv; then \
		echo "FAIL check-reset-x-bad: the case left hf_regs.sv unchanged"; exit 1; fi
	if $(RESET_X_RUN) rtl_bad $(CHECKS_DIR)/reset_x_bad reset_x_tb -- scripts/reset_x_tb.sv \
			$(filter-out %/hf_regs.sv,$(RESET_X_RTL)) $(CHECKS_DIR)/reset_x_bad/hf_regs.sv; then \
		echo "FAIL check-reset-x-bad: a register without reset passed"; exit 1; fi
	grep -q "^unknown: axil_bvalid" $(CHECKS_DIR)/reset_x_bad/rtl_bad.log || \
		{ echo "FAIL check-reset-x-bad: axil_bvalid was not reported unknown"; exit 1; }
	echo "PASS check-reset-x-bad: the register without reset was found"

# scan shift
# SCAN_DB names a database. Without it the ECO stage's final database is
# taken once it is built, or else the latest stage with stitched chains.
SIGNED_ODB = $(ECO_RESULTS)/6_final.odb
SCAN_DB ?= $(wildcard $(SIGNED_ODB))
SCAN_TRACE = SCAN_RESULTS=$(FLOW_RESULTS) SCAN_DB=$(SCAN_DB) $(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_chains.tcl

check-scan: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan
	SCAN_OUT=$(CHECKS_DIR)/scan $(SCAN_TRACE) > $(CHECKS_DIR)/scan/trace.log 2>&1 || \
		{ grep -v '^\[' $(CHECKS_DIR)/scan/trace.log; exit 1; }
	grep -v '^\[' $(CHECKS_DIR)/scan/trace.log
	$(RUN_ICARUS) check-scan netlist $(CHECKS_DIR)/scan scan_tb +chains=$(CHECKS_DIR)/scan/chains.txt -- \
		scripts/scan_tb.sv $(CHECKS_DIR)/scan/houndfish_scan.v $(CELL_MODELS) models/fakeregfile_128x64.v

# A netlist with the scan input of write_pending tied low must fail.
check-scan-bad: $(CELL_MODELS)
	mkdir -p $(CHECKS_DIR)/scan_bad
	SCAN_OUT=$(CHECKS_DIR)/scan_bad $(SCAN_TRACE) > $(CHECKS_DIR)/scan_bad/trace.log 2>&1 || \
		{ grep -v '^\[' $(CHECKS_DIR)/scan_bad/trace.log; exit 1; }
	sed -f tests/cases/check_scan_broken_si.sed $(CHECKS_DIR)/scan_bad/houndfish_scan.v > $(CHECKS_DIR)/scan_bad/broken.v
	if cmp -s $(CHECKS_DIR)/scan_bad/houndfish_scan.v $(CHECKS_DIR)/scan_bad/broken.v; then \
		echo "FAIL check-scan-bad: the case left the netlist unchanged"; exit 1; fi
	if $(RUN_ICARUS) check-scan broken $(CHECKS_DIR)/scan_bad scan_tb +chains=$(CHECKS_DIR)/scan_bad/chains.txt -- \
			scripts/scan_tb.sv $(CHECKS_DIR)/scan_bad/broken.v $(CELL_MODELS) models/fakeregfile_128x64.v; then \
		echo "FAIL check-scan-bad: a broken chain passed"; exit 1; fi
	grep -q "^FAIL check-scan broken: 1 of 18 chains" $(CHECKS_DIR)/scan_bad/broken.log || \
		{ echo "FAIL check-scan-bad: not exactly one chain failed"; exit 1; }
	echo "PASS check-scan-bad: the broken chain was found"

# utilization, threshold voltage mix, clock trees and port pairs
# MEASURE_DB names a database. Without it the ECO stage's final database is
# taken once it is built, or else the latest routed or placed one.
MEASURE_DB ?= $(wildcard $(SIGNED_ODB))
MEASURE_RUN = $(ORFS_CHECK) run RUN_SCRIPT=$(CURDIR)/scripts/measure.tcl \
	MEASURE_RESULTS=$(FLOW_RESULTS) MEASURE_DB=$(MEASURE_DB) MEASURE_SDC=$(CURDIR)/constraints/houndfish.sdc

measure:
	$(MEASURE_RUN) RUN_LOG_NAME_STEM=measure MEASURE_REPORT=$(CHECKS_DIR)/measure.txt

# Limits that the design cannot meet must fail each of the three checks.
measure-bad:
	mkdir -p $(CHECKS_DIR)
	if $(MEASURE_RUN) RUN_LOG_NAME_STEM=measure_bad MEASURE_REPORT=$(CHECKS_DIR)/measure_bad.txt \
			MEASURE_LIMITS=$(CURDIR)/tests/cases/measure_tight_limits.tcl > $(CHECKS_DIR)/measure_bad.log 2>&1; then \
		echo "FAIL measure-bad: impossible limits passed"; exit 1; fi
	for check in "starting utilization" "SLVT share" "N->S"; do \
		grep "^FAIL measure: $$check" $(CHECKS_DIR)/measure_bad.txt || \
			{ echo "FAIL measure-bad: $$check did not fail"; exit 1; }; \
	done
	echo "PASS measure-bad: each limit failed"

# 1.12 GHz revision
# The revision's final database gets the same shift, four-state and
# measurement checks. Its port pairs must fit in its own rclk period, taken
# from its copy of design.json, and its SLVT target is the limit itself.
REVISION_ODB = $(REVISION_RESULTS)/6_final.odb
REVISION_CHECKS_DIR := $(CHECKS_DIR)/revision
REVISION_SCAN_DIR := $(REVISION_CHECKS_DIR)/scan
REVISION_LIMITS := $(REVISION_CHECKS_DIR)/measure_limits.tcl

.PHONY: checks-revision check-revision-reset-x check-revision-scan measure-revision

checks-revision: check-revision-reset-x check-revision-scan measure-revision

check-revision-reset-x: $(CELL_MODELS)
	$(RESET_X_RUN) revision $(REVISION_CHECKS_DIR)/reset_x reset_x_tb -- scripts/reset_x_tb.sv \
		$(REVISION_RESULTS)/6_final.v $(CELL_MODELS) models/fakeregfile_128x64.v

check-revision-scan: $(CELL_MODELS)
	mkdir -p $(REVISION_SCAN_DIR)
	SCAN_OUT=$(REVISION_SCAN_DIR) SCAN_RESULTS=$(REVISION_RESULTS) SCAN_DB=$(REVISION_ODB) \
		$(CHECKS_OPENROAD) $(CURDIR)/scripts/scan_chains.tcl > $(REVISION_SCAN_DIR)/trace.log 2>&1 || \
		{ grep -v '^\[' $(REVISION_SCAN_DIR)/trace.log; exit 1; }
	grep -v '^\[' $(REVISION_SCAN_DIR)/trace.log
	$(RUN_ICARUS) check-scan revision $(REVISION_SCAN_DIR) scan_tb +chains=$(REVISION_SCAN_DIR)/chains.txt -- \
		scripts/scan_tb.sv $(REVISION_SCAN_DIR)/houndfish_scan.v $(CELL_MODELS) models/fakeregfile_128x64.v

REVISION_RCLK_PS = python3 -c 'import json, sys; \
	print(next(1000 * clock["period_ns"] for clock in json.load(sys.stdin)["clocks"] if clock["port"] == "rclk"))'

$(REVISION_LIMITS): $(REVISION_DIR)/constraints/houndfish.sdc
	mkdir -p $(@D)
	echo "set limit(rclk_period) $$($(REVISION_RCLK_PS) < $(REVISION_DIR)/design.json)" > $@
	echo "set limit(slvt_target) 32.0" >> $@

measure-revision: $(REVISION_LIMITS)
	$(ORFS_CHECK) run FLOW_VARIANT=$(REVISION) RUN_SCRIPT=$(CURDIR)/scripts/measure.tcl RUN_LOG_NAME_STEM=measure \
		MEASURE_RESULTS=$(FLOW_RESULTS) MEASURE_DB=$(REVISION_ODB) MEASURE_SDC=$(REVISION_DIR)/constraints/houndfish.sdc \
		MEASURE_LIMITS=$(REVISION_LIMITS) MEASURE_REPORT=$(REVISION_CHECKS_DIR)/measure.txt
