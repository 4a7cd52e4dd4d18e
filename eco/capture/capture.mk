# CAPTURE ECO, LAYOUT
# Runs on release 2.0's routed databases (tie sharing included), sector
# first. The pins that carry test_mode into test-enable logic alone move to a
# scan_en net, and only the nets that change are routed again, in a scratch
# design in which every other net is special wiring. Their new wiring is
# spliced into release 2.0's DEF, checked there, and written into release
# 2.0's database, from which the final stages run as a flow variant of their
# own (capture).
CAPTURE_SECTOR = $(SECTOR_WORK)/results/ihp-sg13g2/abe_sector/capture
CAPTURE_SECTOR_WORK = $(SECTOR_WORK)/capture
CAPTURE_VIEWS = $(SECTOR_WORK)/capture_views
CAPTURE_TOP = $(TOP_WORK)/results/ihp-sg13g2/abe/capture
CAPTURE_TOP_WORK = $(TOP_WORK)/capture
CAPTURE_SETTINGS = eco/capture/find_moves.tcl eco/capture/def_eco.py eco/capture/route_scratch.tcl \
  eco/capture/apply_wiring.tcl eco/capture/capture.mk

# The router's layer range takes in the wiring that a changed net already has
# on Metal4 and Metal5: with a narrower one the router routes the whole net
# again. The splice fails if any wire or via above Metal3 is added or removed.
CAPTURE_ROUTE_LAYERS = Metal2-Metal5

.PHONY: capture capture-sector capture-views capture-top

capture: capture-sector capture-views capture-top

# $(call capture_eco,START,WORK,LEFS,OUTPUT,CORES)
define capture_eco
	rm -rf $(2) $(dir $(4))
	mkdir -p $(2) $(dir $(4))
	MOVES_DB=$(1)/6_final.odb MOVES_FILE=$(2)/moves.txt $(PNR_EXE) -exit eco/capture/find_moves.tcl \
	  > $(2)/moves.log 2>&1 || { tail -5 $(2)/moves.log; exit 1; }
	grep -E '^(move|candidate) ' $(2)/moves.log
	$(PYTHON) eco/capture/def_eco.py scratch --def $(1)/6_final.def --moves $(2)/moves.txt --out $(2)/scratch.def
	SCRATCH_LEFS="$(3)" SCRATCH_DEF=$(2)/scratch.def SCRATCH_OUT=$(2)/routed.def SCRATCH_WORK=$(2) \
	  SCRATCH_LAYERS=$(CAPTURE_ROUTE_LAYERS) $(PNR_EXE) -threads $(5) -exit eco/capture/route_scratch.tcl \
	  > $(2)/route.log 2>&1 || { tail -5 $(2)/route.log; exit 1; }
	$(PYTHON) eco/capture/def_eco.py splice --def $(1)/6_final.def --moves $(2)/moves.txt \
	  --routed $(2)/routed.def --out $(2)/patched.def --report $(2)/eco.txt --wiring $(2)/wiring.txt
	APPLY_DB=$(1)/6_final.odb APPLY_MOVES=$(2)/moves.txt APPLY_WIRING=$(2)/wiring.txt APPLY_OUTPUT=$(4).new \
	  $(PNR_EXE) -exit eco/capture/apply_wiring.tcl > $(2)/apply.log 2>&1 || { tail -5 $(2)/apply.log; exit 1; }
	grep -E '^(moved|wiring) ' $(2)/apply.log
	cp $(1)/6_final.sdc $(dir $(4))5_route.sdc
	mv $(4).new $(4)
endef

# The own checks run again on the ECO's databases in a make of their own,
# which needs none of the rules below.
ifeq ($(CAPTURE_CHECKS),)

# SECTOR
$(CAPTURE_SECTOR)/5_route.odb: $(TIES_SECTOR)/6_final.def $(call stamp,capture-sector,$(CAPTURE_SETTINGS))
	$(call capture_eco,$(TIES_SECTOR),$(CAPTURE_SECTOR_WORK),$(SECTOR_LEFS),$@,$(SECTOR_CORES))

$(CAPTURE_SECTOR)/6_final.def: $(CAPTURE_SECTOR)/5_route.odb
	$(SECTOR_FLOW) FLOW_VARIANT=capture do-finish

$(CAPTURE_SECTOR)/6_final.gds: $(CAPTURE_SECTOR)/6_final.def
	$(SECTOR_FLOW) FLOW_VARIANT=capture do-gds

capture-sector: $(CAPTURE_SECTOR)/6_final.gds

# The sector's own view rules, pointed at the ECO's database.
$(CAPTURE_VIEWS)/views.done: $(CAPTURE_SECTOR)/6_final.gds
	$(MAKE) --no-print-directory SECTOR_FINAL=$(CAPTURE_SECTOR) SECTOR_VIEWS=$(CAPTURE_VIEWS) sector-views
	touch $@

capture-views: $(CAPTURE_VIEWS)/views.done

# TOP
# The top's own test-enable pin moves on release 2.0's top, read with the
# ECO's sector abstract.
CAPTURE_TOP_LEFS = $(PLATFORM_COPY)/lef/sg13g2_tech.lef $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_COPY)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PLATFORM_COPY)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(CAPTURE_VIEWS)/abe_sector.lef

$(CAPTURE_TOP)/5_route.odb: $(TIES_TOP)/6_final.def $(CAPTURE_VIEWS)/views.done $(STAMP_DIR)/capture-sector.sha256
	$(call capture_eco,$(TIES_TOP),$(CAPTURE_TOP_WORK),$(CAPTURE_TOP_LEFS),$@,$(TOP_CORES))

$(CAPTURE_TOP)/6_final.def: $(CAPTURE_TOP)/5_route.odb $(CAPTURE_VIEWS)/views.done
	$(TOP_FLOW) SECTOR_VIEWS=$(CAPTURE_VIEWS) FLOW_VARIANT=capture do-finish

$(CAPTURE_TOP)/6_final.gds: $(CAPTURE_TOP)/6_final.def $(CAPTURE_VIEWS)/views.done
	$(TOP_FLOW) SECTOR_VIEWS=$(CAPTURE_VIEWS) FLOW_VARIANT=capture do-gds

capture-top: $(CAPTURE_TOP)/6_final.gds

endif

# SIGN-OFF
# [frozen] compares each level with release 2.0's final database. One layout
# of each level is signed off at 140 MHz and at the 150 MHz grade, and each
# top run reads the sector run of its own frequency. The design, bench and
# equivalence checks read the patched RTL and its netlist, so those come
# first.
CAPTURE_SECTOR_SIGNOFF ?= signoff/abe_sector_capture.toml
CAPTURE_SECTOR_150_SIGNOFF ?= signoff/abe_sector_150_capture.toml
CAPTURE_TOP_SIGNOFF ?= signoff/abe_capture.toml
CAPTURE_TOP_150_SIGNOFF ?= signoff/abe_150_capture.toml

.PHONY: capture-signoff-sector capture-signoff-sector-150 capture-signoff-top capture-signoff-top-150 capture-checks

capture-signoff-sector: capture-sector capture-synth
	$(SIGNOFF) run $(CAPTURE_SECTOR_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

capture-signoff-sector-150: capture-sector capture-synth
	$(SIGNOFF) run $(CAPTURE_SECTOR_150_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

capture-signoff-top: capture-top capture-synth capture-signoff-sector
	$(SIGNOFF) run $(CAPTURE_TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

capture-signoff-top-150: capture-top capture-synth capture-signoff-sector-150
	$(SIGNOFF) run $(CAPTURE_TOP_150_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

# OWN CHECKS
# The own checks of release 2.0 on the ECO's databases and views, with the
# patched RTL. The released flow's stages must not take the patched file
# lists or the new views as a reason to run again, so the released lists are
# passed on and the views go without their dependencies. Flat timing reads
# the extraction of the 150 MHz sign-off runs.
capture-checks: capture capture-rtl
	$(MAKE) --no-print-directory -k TIES_CHECKS=1 CAPTURE_CHECKS=1 \
	  SECTOR_RTL="$(SECTOR_RTL)" TOP_RTL="$(TOP_RTL)" ABE_RTL=$(CAPTURE_RTL) \
	  SECTOR_DESIGN=designs/abe_sector_capture.json TOP_DESIGN=designs/abe_capture.json \
	  SECTOR_FINAL=$(CAPTURE_SECTOR) SECTOR_VIEWS=$(CAPTURE_VIEWS) TOP_FINAL=$(CAPTURE_TOP) \
	  TOP_SECTOR_VIEWS=$(CAPTURE_VIEWS) TOP_SECTOR_DEPS= TOP_SECTOR_GDS_DEP= \
	  FLAT_SOURCE=signoff FLAT_SIGNOFF_SECTOR=$(ABE_BUILD)/signoff/abe_sector_150-capture \
	  FLAT_SIGNOFF_TOP=$(ABE_BUILD)/signoff/abe_150-capture $(OWN_CHECKS)
