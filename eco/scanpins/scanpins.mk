# SCAN PIN ECO
# Runs on release 2.1's routed top (the capture ECO's) and leaves the sector
# as it is. The top's pins are placed again by flow/top/pins.tcl in its south
# placement, which moves only the 18 scan data pins to the south edge. Their
# nets are routed again in a scratch design in which every other net is
# special wiring, and the new wiring is written into the moved database, from
# which the final stages run as a flow variant of their own (scanpins).
SCANPINS_TOP = $(TOP_WORK)/results/ihp-sg13g2/abe/scanpins
SCANPINS_WORK = $(TOP_WORK)/scanpins
SCANPINS_SETTINGS = eco/scanpins/move_pins.tcl eco/scanpins/scanpins.py eco/scanpins/scanpins.mk \
  eco/capture/def_eco.py eco/capture/route_scratch.tcl eco/capture/apply_wiring.tcl flow/top/pins.tcl

# The nets climb the edge channels on Metal4 and reach the spine on Metal5,
# and the router extends that wiring down to the new pins. Sign-off's
# [frozen] holds Metal4 and above on every other net.
SCANPINS_ROUTE_LAYERS = Metal2-Metal5

.PHONY: scanpins scanpins-signoff-top scanpins-signoff-top-150 scanpins-checks scanpins-check-selftest

scanpins: $(SCANPINS_TOP)/6_final.gds

ifeq ($(SCANPINS_CHECKS),)

$(SCANPINS_TOP)/5_route.odb: $(CAPTURE_TOP)/6_final.def $(CAPTURE_VIEWS)/views.done $(call stamp,scanpins-top,$(SCANPINS_SETTINGS))
	rm -rf $(SCANPINS_WORK) $(SCANPINS_TOP)
	mkdir -p $(SCANPINS_WORK) $(SCANPINS_TOP)
	MOVE_DB=$(CAPTURE_TOP)/6_final.odb MOVE_PINS_SCRIPT=$(PROJECT_ROOT)/flow/top/pins.tcl \
	  MOVE_OUTPUT=$(SCANPINS_WORK)/moved.odb MOVE_DEF=$(SCANPINS_WORK)/moved.def \
	  $(PNR_EXE) -exit eco/scanpins/move_pins.tcl > $(SCANPINS_WORK)/move.log 2>&1 || { tail -5 $(SCANPINS_WORK)/move.log; exit 1; }
	$(PYTHON) eco/scanpins/scanpins.py scratch --start $(CAPTURE_TOP)/6_final.def --moved $(SCANPINS_WORK)/moved.def \
	  --out $(SCANPINS_WORK)/scratch.def
	SCRATCH_LEFS="$(CAPTURE_TOP_LEFS)" SCRATCH_DEF=$(SCANPINS_WORK)/scratch.def SCRATCH_OUT=$(SCANPINS_WORK)/routed.def \
	  SCRATCH_WORK=$(SCANPINS_WORK) SCRATCH_LAYERS=$(SCANPINS_ROUTE_LAYERS) \
	  $(PNR_EXE) -threads $(TOP_CORES) -exit eco/capture/route_scratch.tcl > $(SCANPINS_WORK)/route.log 2>&1 \
	  || { tail -5 $(SCANPINS_WORK)/route.log; exit 1; }
	$(PYTHON) eco/scanpins/scanpins.py splice --start $(CAPTURE_TOP)/6_final.def --moved $(SCANPINS_WORK)/moved.def \
	  --routed $(SCANPINS_WORK)/routed.def --report $(SCANPINS_WORK)/eco.txt --wiring $(SCANPINS_WORK)/wiring.txt
	touch $(SCANPINS_WORK)/no_moves.txt
	APPLY_DB=$(SCANPINS_WORK)/moved.odb APPLY_MOVES=$(SCANPINS_WORK)/no_moves.txt APPLY_WIRING=$(SCANPINS_WORK)/wiring.txt \
	  APPLY_OUTPUT=$@.new $(PNR_EXE) -exit eco/capture/apply_wiring.tcl > $(SCANPINS_WORK)/apply.log 2>&1 \
	  || { tail -5 $(SCANPINS_WORK)/apply.log; exit 1; }
	grep -c '^wiring of ' $(SCANPINS_WORK)/apply.log
	cp $(CAPTURE_TOP)/6_final.sdc $(SCANPINS_TOP)/5_route.sdc
	mv $@.new $@

$(SCANPINS_TOP)/6_final.def: $(SCANPINS_TOP)/5_route.odb $(CAPTURE_VIEWS)/views.done
	$(TOP_FLOW) SECTOR_VIEWS=$(CAPTURE_VIEWS) FLOW_VARIANT=scanpins do-finish

$(SCANPINS_TOP)/6_final.gds: $(SCANPINS_TOP)/6_final.def $(CAPTURE_VIEWS)/views.done
	$(TOP_FLOW) SECTOR_VIEWS=$(CAPTURE_VIEWS) FLOW_VARIANT=scanpins do-gds

endif

# SIGN-OFF
# [frozen] compares the top with release 2.1's final database. Each top run
# reads the capture ECO's sector run of its own frequency.
SCANPINS_TOP_SIGNOFF ?= signoff/abe_scanpins.toml
SCANPINS_TOP_150_SIGNOFF ?= signoff/abe_150_scanpins.toml

scanpins-signoff-top: scanpins capture-synth capture-signoff-sector
	$(SIGNOFF) run $(SCANPINS_TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

scanpins-signoff-top-150: scanpins capture-synth capture-signoff-sector-150
	$(SIGNOFF) run $(SCANPINS_TOP_150_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

# OWN CHECKS
# The capture ECO's own checks with the top taken from this ECO, its
# floorplan check and the scan capture test on its final netlist. Flat timing
# reads the extraction of the 150 MHz sign-off runs.
scanpins-checks: scanpins capture-rtl
	$(MAKE) --no-print-directory -k TIES_CHECKS=1 CAPTURE_CHECKS=1 SCANPINS_CHECKS=1 \
	  SECTOR_RTL="$(SECTOR_RTL)" TOP_RTL="$(TOP_RTL)" ABE_RTL=$(CAPTURE_RTL) \
	  SECTOR_DESIGN=designs/abe_sector_capture.json TOP_DESIGN=designs/abe_capture.json \
	  SECTOR_FINAL=$(CAPTURE_SECTOR) SECTOR_VIEWS=$(CAPTURE_VIEWS) TOP_FINAL=$(SCANPINS_TOP) \
	  TOP_SECTOR_VIEWS=$(CAPTURE_VIEWS) TOP_SECTOR_DEPS= TOP_SECTOR_GDS_DEP= \
	  FLAT_SOURCE=signoff FLAT_SIGNOFF_SECTOR=$(ABE_BUILD)/signoff/abe_sector_150-capture \
	  FLAT_SIGNOFF_TOP=$(ABE_BUILD)/signoff/abe_150-scanpins \
	  CAPTURE_SCAN_TOP_NETLIST=$(SCANPINS_TOP)/6_final.v $(OWN_CHECKS) top-check capture-scan-top

# Release 2.1's top keeps its scan data pins on the west and east edges, so
# the floorplan check must fail on it.
scanpins-check-selftest: capture-top
	@mkdir -p $(SCANPINS_WORK)
	@if $(MAKE) --no-print-directory TOP_CHECK_DB=$(CAPTURE_TOP)/6_final.odb top-check \
	  > $(TOP_WORK)/top_check_selftest.log 2>&1; then \
	  echo "top floorplan self-check: FAIL, release 2.1's top passed"; exit 1; fi
	@grep -q "^FAIL pin-sides: 18 problems: scan_" $(TOP_WORK)/top_check_selftest.log || { \
	  echo "top floorplan self-check: FAIL, the check failed for another reason"; tail -5 $(TOP_WORK)/top_check_selftest.log; exit 1; }
	@grep "^FAIL pin-sides" $(TOP_WORK)/top_check_selftest.log | cut -c1-160
	@echo "top floorplan self-check: PASS, release 2.1's top fails on its 18 scan data pins"
