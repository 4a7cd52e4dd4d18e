SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := help

PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk
include flow/sector.mk
-include flow/top.mk

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: help lint model-test sim ci ci-function ci-sector ci-top signoff signoff-sector signoff-top handoff clean

help:
	@echo "make lint          Verilator lint of both levels"
	@echo "make model-test    unit checks of the reference model"
	@echo "make sim           every bench run on the RTL (TEST=name for one)"
	@echo "make ci            what CI runs on every landing"
	@echo "make sector        the sector partition to GDS and views"
	@echo "make top           the top level to GDS"
	@echo "make signoff       both levels from a clean checkout, then the sign-off"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC into build/handoff"

# RTL FILE LISTS
SECTOR_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/abe_sector.json"))["files"]))')
TOP_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/abe.json"))["files"]))')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/abe.json"))["bench"]["files"]))')
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# LINT
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module abe_sector $(SECTOR_FILES) -y $(SRAM_MODELS)
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module abe $(TOP_FILES) -y $(SRAM_MODELS)

# MODEL
model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py' -v

clean:
	rm -rf build/*
