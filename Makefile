SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

# VARIANT
# The build folder, RTL folder and design files of the build. The power and
# area recovery (eco/recovery) gives its own, and the rules stay the same.
ABE_BUILD ?= build
ABE_RTL ?= rtl
SECTOR_DESIGN ?= designs/abe_sector.json
TOP_DESIGN ?= designs/abe.json

# CLOCK
# The layouts are built at the 150 MHz grade's period of clk_core, and each
# sign-off configuration gives its own (6.666 ns or the specification's
# 7.142 ns). The constraints read it from CORE_PERIOD_NS and stop without it.
CORE_PERIOD_NS ?= 6.666
export CORE_PERIOD_NS

include tools/tools.mk
include flow/sector.mk
include flow/top.mk
include tools/xprop.mk
include tools/reset_assert.mk
include tools/scan.mk
include tools/capture.mk
include tools/equiv.mk
include flow/handoff.mk
include eco/ties/ties.mk
include eco/capture/rtl.mk
include eco/capture/capture.mk
include eco/scanpins/scanpins.mk
include eco/recovery/recovery.mk
include flow/measure.mk
include flow/r2.mk
include tools/top_budget.mk
include tests/sector_bound/bound.mk
include flow/released.mk

SIGNOFF ?= signoff
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python

.PHONY: help lint model-test sector-budget top-check release-handoff ci signoff signoff-record signoff-released signoff-sector signoff-top pin-grid pin-grid-selftest channels channels-selftest cell-breakdown unit-tests clean

help:
	@echo "make lint          Verilator lint of both levels"
	@echo "make model-test    unit checks of the reference model"
	@echo "make ci            what CI runs on every landing"
	@echo "make sector        the sector partition to GDS and views"
	@echo "make top           the top level to GDS"
	@echo "make signoff       both levels from a clean checkout, then the sign-off"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff"

# RTL FILE LISTS
SECTOR_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SECTOR_DESIGN)"))["files"]))')
TOP_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["bench"]["files"]))')
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# LINT
# The SRAMs are linted as the ports of the kit's models, written out as empty
# modules, and the test-enable clock gate as the project's own model.
LINT_WORK = $(ABE_BUILD)/lint
LINT_MODELS = tests/lint/waivers.vlt $(LINT_WORK)/sram_ports.v tests/scan/sg13g2_slgcp_1.sv

$(LINT_WORK)/sram_ports.v: $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v
	mkdir -p $(LINT_WORK)
	yosys -q -p "read_verilog -lib -specify -DFUNCTIONAL $^; write_verilog -blackboxes -noattr $@"

lint: $(LINT_WORK)/sram_ports.v
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module abe_sector $(LINT_MODELS) $(SECTOR_FILES)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module abe $(LINT_MODELS) $(TOP_FILES)

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

clean:
	rm -rf build/*

# CONTINUOUS INTEGRATION
# Each step runs even when one before it failed. A step that fails while
# signoff/pending lists it under its own name (a key without a colon) counts
# as open, so a known miss stays visible without stopping a landing. The
# testbench's mutants take most of the time, so ci-function runs beside the
# other steps, which go one after another, and its log is printed at the end.
CI_OUT = build/ci
CI_BESIDE = ci-function
CI_STEPS = ci-model ci-lint ci-unit-tests ci-released-sums ci-designs ci-sector-function ci-top-early ci-sector-place ci-top-pins ci-sector-checks ci-sector-early ci-equiv ci-xprop ci-reset-assert ci-rules
CI_FUNCTION_JOBS ?= 10
SECTOR_PLACED_DEF = $(SECTOR_WORK)/pictures/3_place.def

ci:
	@mkdir -p $(CI_OUT); passed=0; failed=0; open=0; failures=""; \
	step_result() { \
	  if [ $$2 -eq 0 ]; then passed=$$((passed + 1)); \
	  elif grep -q "^$$1[[:space:]]" signoff/pending 2>/dev/null; then open=$$((open + 1)); echo "=== $$1 is open in signoff/pending"; \
	  else failed=$$((failed + 1)); failures="$$failures $$1"; fi; \
	}; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory r2-rtl > $(CI_OUT)/r2-rtl.log 2>&1 || { cat $(CI_OUT)/r2-rtl.log; echo "ci: the derivative's RTL copy failed"; exit 1; }; \
	rm -f $(CI_OUT)/$(CI_BESIDE).status; \
	( status=0; $(MAKE) --no-print-directory $(CI_BESIDE) > $(CI_OUT)/$(CI_BESIDE).log 2>&1 || status=$$?; echo $$status > $(CI_OUT)/$(CI_BESIDE).status ) & beside=$$!; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; status=0; $(MAKE) --no-print-directory $$step || status=$$?; step_result $$step $$status; \
	done; \
	wait $$beside || true; \
	echo "=== $(CI_BESIDE) (ran beside the steps above)"; cat $(CI_OUT)/$(CI_BESIDE).log; \
	step_result $(CI_BESIDE) $$(cat $(CI_OUT)/$(CI_BESIDE).status 2>/dev/null || echo 1); \
	test -z "$$failures" || echo "failed steps:$$failures"; \
	echo "open: $$open"; \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	test $$failed -eq 0

# The requirements' checks run on the product under work, the two-rasterizer
# derivative (build/r2, signoff/*_r2.toml). Release 2.1 is guarded by its
# netlists' sums, and its one-rasterizer lint and unit tests run beside the
# derivative's.
CI_SECTOR_CONFIG = signoff/abe_sector_r2.toml
CI_TOP_CONFIG = signoff/abe_r2.toml

ci-model: model-test

ci-lint: r2-rtl
	$(MAKE) --no-print-directory lint
	$(R2_MAKE) lint

ci-unit-tests: r2-rtl
	$(MAKE) --no-print-directory unit-tests
	$(R2_MAKE) unit-tests

ci-released-sums: released-sums released-sums-selftest

ci-designs: r2-designs-check capture-designs-check

ci-function: r2-rtl
	$(SIGNOFF) run $(CI_TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) --out $(CI_OUT)/function

ci-sector-function: r2-rtl
	$(SIGNOFF) run $(CI_SECTOR_CONFIG) --only lock,design,bench -j 8 --out $(CI_OUT)/sector-function

# The top is synthesized with the sector as a black box, since CI builds no
# sector views, and its constraints are judged on that netlist.
CI_TOP_SYNTH = $(CI_OUT)/top-synth
ci-top-early: r2-rtl
	$(R2_MAKE) ci-level-top-early

ci-level-top-early: | $(PLATFORM_COPY)/config.mk
	mkdir -p $(CI_TOP_SYNTH)
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=8 SYNTH_BLACKBOXES=abe_sector \
	  $(call run_synth,abe,$(CI_TOP_SYNTH),$(TOP_SDC_FILE),$(TOP_FILES))
	$(SIGNOFF) run $(CI_TOP_CONFIG) --early $(CI_TOP_SYNTH)/abe.v --out $(CI_OUT)/top-early

# TOP PINS
# The top's floorplan and pin scripts run on the early check's black-box
# netlist and an abstract of the placed sector, and the floorplan check holds
# the top's pin sides on the result.
CI_TOP_PLAN = $(CI_OUT)/top-plan
CI_TOP_PLAN_LEFS = sg13g2_tech.lef sg13g2_stdcell.lef RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_256x32_c2_bm_bist.lef
ci-top-pins: r2-rtl
	$(R2_MAKE) ci-level-top-pins

ci-level-top-pins: $(SECTOR_RESULTS)/3_place.odb
	@test -s $(CI_TOP_SYNTH)/abe.v || { echo "top pins: FAIL, no netlist $(CI_TOP_SYNTH)/abe.v (ci-top-early)"; exit 1; }
	rm -rf $(CI_TOP_PLAN) && mkdir -p $(CI_TOP_PLAN)
	VIEW_DB=$< VIEW_LEF=$(CI_TOP_PLAN)/abe_sector.lef $(PNR_EXE) -exit flow/sector/views.tcl > $(CI_TOP_PLAN)/abstract.log 2>&1 \
	  || { tail -5 $(CI_TOP_PLAN)/abstract.log; exit 1; }
	$(MAKE) --no-print-directory -f $(TOP_CONFIG) -f flow/top/plan.mk PNR_EXE=$(PNR_EXE) PLAN_NETLIST=$(abspath $(CI_TOP_SYNTH))/abe.v \
	  PLAN_LEFS="$(addprefix $(PLATFORM_COPY)/lef/,$(CI_TOP_PLAN_LEFS)) $(abspath $(CI_TOP_PLAN))/abe_sector.lef" \
	  PLAN_OUTPUT=$(abspath $(CI_TOP_PLAN))/plan.odb plan > $(CI_TOP_PLAN)/plan.log 2>&1 || { tail -5 $(CI_TOP_PLAN)/plan.log; exit 1; }
	$(MAKE) --no-print-directory TOP_CHECK_DB=$(CI_TOP_PLAN)/plan.odb top-check

ci-sector-place: r2-sector-place

ci-sector-checks: r2-rtl
	$(R2_MAKE) ci-level-sector-checks

ci-level-sector-checks: $(SECTOR_RESULTS)/3_place.odb
	CHECK_DB=$< $(PNR_EXE) -exit scripts/check_placed.tcl
	$(MAKE) --no-print-directory sector-check

ci-sector-early: r2-rtl
	$(R2_MAKE) ci-level-sector-early

ci-level-sector-early: $(SECTOR_PLACED_DEF)
	$(SIGNOFF) run $(CI_SECTOR_CONFIG) --early $< --out $(CI_OUT)/sector-early

ci-equiv: r2-equiv-sector

ci-xprop: r2-xprop

ci-reset-assert: r2-reset-assert

ci-rules:
	$(PYTHON) -m unittest tests/rules/test_rule_report.py tests/rules/test_abstract.py

# OWN CHECKS OF THE ROUTED LEVELS
# The kit's SRAMs carry Metal1 pin shapes off the 5 nm grid, which the kit's
# deck reports when it reads the merged top flat. Sign-off's DRC takes the
# SRAMs and the signed-off sector as black boxes. This check holds every
# other Metal1 pin shape to the grid.
pin-grid: $(TOP_FINAL)/6_final.gds
	$(PYTHON_EXE) scripts/check_pin_grid.py $<

pin-grid-selftest:
	$(PYTHON_EXE) -m unittest tests/pin_grid/test_pin_grid.py

# TOP FLOORPLAN CHECK
# The top's outline and pin sides on its routed database.
TOP_OUTLINE ?= 2890 1927.8
TOP_CHECK_DB ?= $(TOP_FINAL)/6_final.odb

top-check: $(TOP_CHECK_DB)
	CHECK_DB=$< CHECK_LEVEL=abe CHECK_OUTLINE="$(TOP_OUTLINE)" $(PNR_EXE) -exit scripts/check_floorplan.tcl

# CHANNELS
# The channel limit of the specification holds at the top, between the
# sectors and the die's edge. The sector's gaps between SRAMs are reported.
CHANNEL_LIMIT = 30
CHANNEL_MIN_FILL = 0.25

channels: $(TOP_FINAL)/6_final.def $(SECTOR_FINAL)/6_final.def
	CHANNEL_DB=$(SECTOR_FINAL)/6_final.odb CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHANNEL_MIN_FILL=$(CHANNEL_MIN_FILL) \
	  CHANNEL_JUDGE=no $(PNR_EXE) -exit scripts/channel_widths.tcl
	CHANNEL_DB=$(TOP_FINAL)/6_final.odb CHANNEL_LIMIT=$(CHANNEL_LIMIT) CHANNEL_MIN_FILL=$(CHANNEL_MIN_FILL) \
	  CHANNEL_JUDGE=yes $(PNR_EXE) -exit scripts/channel_widths.tcl

# With a limit of 25 um the channel between the sector columns must fail.
channels-selftest: $(TOP_FINAL)/6_final.def
	@if CHANNEL_DB=$(TOP_FINAL)/6_final.odb CHANNEL_LIMIT=25 CHANNEL_MIN_FILL=$(CHANNEL_MIN_FILL) CHANNEL_JUDGE=yes \
	  $(PNR_EXE) -exit scripts/channel_widths.tcl > $(TOP_WORK)/channels_selftest.log 2>&1; then \
	  echo "channels self-check: FAIL, a 30 um channel passed a 25 um limit"; exit 1; fi
	@grep -q "u_sector0 .* east .* 30.00 um wide.*FAIL" $(TOP_WORK)/channels_selftest.log || { \
	  echo "channels self-check: FAIL, the run failed for another reason"; tail -5 $(TOP_WORK)/channels_selftest.log; exit 1; }
	@echo "channels self-check: PASS, the 30 um channel fails a 25 um limit"

# CELL BREAKDOWN
# The final layouts' cells by the cause that placed them, into build/reports.
cell-breakdown: $(TOP_FINAL)/6_final.def $(SECTOR_FINAL)/6_final.def
	mkdir -p $(ABE_BUILD)/reports
	BREAKDOWN_DB=$(SECTOR_FINAL)/6_final.odb BREAKDOWN_REPORT=$(abspath $(ABE_BUILD)/reports)/cells_abe_sector.txt \
	  $(PNR_EXE) -exit scripts/cell_breakdown.tcl > /dev/null
	BREAKDOWN_DB=$(TOP_FINAL)/6_final.odb BREAKDOWN_REPORT=$(abspath $(ABE_BUILD)/reports)/cells_abe.txt \
	  $(PNR_EXE) -exit scripts/cell_breakdown.tcl > /dev/null
	cat $(ABE_BUILD)/reports/cells_abe_sector.txt $(ABE_BUILD)/reports/cells_abe.txt

# UNIT TESTS
# The claim-bank pair, the sector and the top with stand-in sectors, each
# in its own small testbench.
UNIT_TESTS = bank sector top_smoke

unit-tests:
	@mkdir -p $(ABE_BUILD)/unit; status=0; for test in $(UNIT_TESTS); do \
	  if WORK=$(abspath $(ABE_BUILD)/unit)/$$test RTL_DIR=$(abspath $(ABE_RTL)) sh tests/$$test/run.sh > $(ABE_BUILD)/unit/$$test.log 2>&1; \
	  then echo "unit test $$test: PASS"; \
	  else echo "unit test $$test: FAIL, see $(ABE_BUILD)/unit/$$test.log"; status=1; fi; \
	done; exit $$status

# BUDGET
# The busiest sector's cycles and the sixteen-centred case on the sector
# unit test, at the RASTERIZERS of ABE_RTL (make r2-sector-budget at two).
sector-budget:
	WORK=$(abspath $(ABE_BUILD))/unit/measure RTL_DIR=$(abspath $(ABE_RTL)) sh tests/sector/measure.sh

# SIGN-OFF
# Both levels from their sources to GDS, ECOs included, the sign-off command on each, then
# the project's own checks and the hand-off set. -k keeps going past a
# failure, so that one run shows every miss. The release bars leave nothing
# open and compare the figures with runs/signoff.csv, which only a run
# without them may write: after a change that moves the figures, run
# make signoff-record and commit the file.
SIGNOFF_RECORD ?=
SIGNOFF_RELEASE ?= --release
OWN_CHECKS = lint unit-tests top-timing sector-rules top-rules channels cell-breakdown scan-sector scan-top xprop xprop-netlist reset-assert reset-assert-netlist pin-grid handoff

# The delivered design (release 2.2) is release 2.0's (the released flow with
# the tie sharing ECO, eco/ties), the capture ECO (eco/capture) on both levels
# and the scan pin ECO (eco/scanpins) on the top. The databases are built
# first, then the four sign-off runs go SIGNOFF_PARALLEL at a time (each top
# after its sector), then the own checks on the ECOs' layouts, the top's
# floorplan check and its self-check, the proof against release 1.1's RTL
# (eco/recovery), the whole design's placed cells and the scan capture test
# with its self-check. Every step runs even when one before it failed, and
# the target fails if any did.
SIGNOFF_PARALLEL ?= 2
SIGNOFF_RUNS = capture-signoff-sector capture-signoff-sector-150 scanpins-signoff-top scanpins-signoff-top-150
SIGNOFF_CHECKS = scanpins-checks scanpins-check-selftest equiv-released equiv-released-selftest design-cells \
  capture-scan-sector capture-scan-selftest capture-designs-check

signoff:
	@status=0; \
	$(MAKE) --no-print-directory ties capture scanpins capture-synth || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_PARALLEL) --output-sync=target $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff: every step passed"; else echo "make signoff: FAIL, a step failed (above)"; fi; \
	exit $$status

# HAND-OFF SET OF THE RELEASE
# The capture ECO's sector and the scan pin ECO's top, as make signoff writes
# them. A plain make handoff takes the released flow's own databases.
release-handoff: capture scanpins
	$(MAKE) --no-print-directory TIES_CHECKS=1 CAPTURE_CHECKS=1 SCANPINS_CHECKS=1 \
	  SECTOR_FINAL=$(CAPTURE_SECTOR) SECTOR_VIEWS=$(CAPTURE_VIEWS) TOP_FINAL=$(SCANPINS_TOP) \
	  TOP_SECTOR_VIEWS=$(CAPTURE_VIEWS) TOP_SECTOR_DEPS= TOP_SECTOR_GDS_DEP= handoff

# A recording run writes runs/signoff.csv, one sign-off run at a time unless
# SIGNOFF_RECORD_PARALLEL says otherwise. With two at a time, count the rows
# of each configuration in the file afterwards.
SIGNOFF_RECORD_PARALLEL ?= 1
signoff-record:
	$(MAKE) signoff SIGNOFF_RELEASE= SIGNOFF_RECORD=--record SIGNOFF_PARALLEL=$(SIGNOFF_RECORD_PARALLEL)

signoff-released:
	$(MAKE) -k signoff-sector signoff-top $(OWN_CHECKS)

signoff-sector: sector
	$(SIGNOFF) run signoff/abe_sector.toml -j 8 $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

signoff-top: top signoff-sector
	$(SIGNOFF) run signoff/abe.toml -j 8 $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

