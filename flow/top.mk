PROJECT_ROOT ?= $(abspath .)
TOP_WORK ?= $(PROJECT_ROOT)/$(ABE_BUILD)/abe
TOP_CONFIG ?= flow/top/config.mk
TOP_CORES ?= 4
TOP_SYNTH = $(TOP_WORK)/synth
TOP_NETLIST ?= $(TOP_SYNTH)/abe.v
TOP_SDC_FILE = flow/top/abe.sdc
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/abe/base
TOP_LOGS = $(TOP_WORK)/logs/ihp-sg13g2/abe/base

# SECTOR VIEWS
# The top is built on the sector's abstract, timing views and GDS. To try the
# top on other views, give TOP_SECTOR_VIEWS and an empty TOP_SECTOR_DEPS.
TOP_SECTOR_VIEWS ?= $(PROJECT_ROOT)/$(ABE_BUILD)/abe_sector/views
TOP_SECTOR_DEPS ?= $(addprefix $(TOP_SECTOR_VIEWS)/,abe_sector.lef abe_sector_slow.lib abe_sector_fast.lib abe_sector_typ.lib)
TOP_SECTOR_GDS_DEP ?= $(TOP_SECTOR_VIEWS)/abe_sector.gds

# RTL
# The top's own files: those of designs/abe.json that the sector does not use
# alone, less the sector's own top. The sector comes from its views.
TOP_RTL ?= $(shell python3 -c 'import json, os, re; \
  top = json.load(open("$(TOP_DESIGN)"))["files"]; \
  block = json.load(open("$(SECTOR_DESIGN)")); \
  sector = set(block["files"]); \
  own = " ".join(open(f).read() for f in top if f not in sector); \
  used = lambda f: re.search(r"\b%s\b" % os.path.basename(f)[:-3], own); \
  print(" ".join(f for f in top if f.endswith(".sv") and (f not in sector or used(f)) \
    and os.path.basename(f) != block["top"] + ".sv"))' 2>/dev/null)

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
  PLATFORM_COPY=$(PLATFORM_COPY) TOP_NETLIST=$(TOP_NETLIST) \
  SECTOR_VIEWS=$(TOP_SECTOR_VIEWS) NUM_CORES=$(TOP_CORES) $(PNR_FLOW_VARS)

TOP_SETTINGS = $(TOP_CONFIG) $(TOP_CONFIG_MORE) tools/tools.mk $(TOP_SDC_FILE) $(wildcard flow/rules/*.tcl flow/common/*.tcl) \
  $(wildcard tools/top_*.tcl)

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final top-gds \
        top-timing top-rules

top: top-gds top-timing top-rules

# SYNTHESIS
# The sector is a black box, known by its slow timing view.
top-synth: $(TOP_NETLIST)

$(TOP_SYNTH)/abe.v: $(call stamp,top-synth,$(TOP_RTL) $(TOP_SDC_FILE) tools/synth.tcl tools/tools.mk) \
    $(TOP_SECTOR_DEPS) | $(PLATFORM_COPY)/config.mk
	@test -n "$(TOP_RTL)" || { echo "top: no RTL files ($(TOP_DESIGN))"; exit 1; }
	mkdir -p $(TOP_SYNTH)
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=$(TOP_CORES) \
	  SYNTH_BLOCK_LIBS=$(TOP_SECTOR_VIEWS)/abe_sector_slow.lib \
	  $(call run_synth,abe,$(TOP_SYNTH),$(TOP_SDC_FILE),$(TOP_RTL))

# LAYOUT STAGES
# Each stage starts from the database that the one before saved.
$(TOP_RESULTS)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SECTOR_DEPS) $(PLATFORM_COPY)/config.mk \
    $(call stamp,top-floorplan,$(TOP_SETTINGS) flow/top/floorplan.tcl flow/top/pins.tcl flow/top/pdn.tcl \
      flow/top/fastroute.tcl flow/top/hooks/post_floorplan.tcl)
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/[2-6]_*
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC_FILE) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb \
    $(call stamp,top-place,flow/top/scan_chains.tcl flow/top/hooks/post_global_place.tcl)
	$(TOP_FLOW) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb \
    $(call stamp,top-cts,flow/top/hooks/pre_cts.tcl flow/top/hooks/post_cts.tcl)
	$(TOP_FLOW) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb \
    $(call stamp,top-grt,flow/top/hooks/pre_global_route.tcl \
      flow/top/hooks/post_global_route.tcl)
	$(TOP_FLOW) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb \
    $(call stamp,top-route,flow/top/hooks/pre_detail_route.tcl $(PNR_HOOKS))
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# As at the sector (flow/common/eco.tcl), with the sector's timing views.
TOP_FINAL = $(TOP_WORK)/results/ihp-sg13g2/abe/eco
TOP_ECO_WORK = $(TOP_WORK)/eco
TOP_ECO_SETUP_MARGIN = 0.05
# The ECO's extraction read the top's hold within 5 ps of sign-off's at
# release 1.1, so 0.03 ns is kept in hand.
TOP_ECO_HOLD_MARGIN = 0.03
TOP_ECO_ROUNDS = 3
TOP_LIBS_slow = $(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(TOP_SECTOR_VIEWS)/abe_sector_slow.lib
TOP_LIBS_fast = $(PLATFORM_COPY)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(TOP_SECTOR_VIEWS)/abe_sector_fast.lib

# SECTOR ANTENNAS
# The open tool's antenna check, which counts the metal that the sector's
# abstract states inside its pins, lists the pins that need a diode after
# the ECO, and flow/top/antenna_eco.tcl adds them. The router's own check
# leaves that metal out.
TOP_ANTENNA_ECO ?= 1
TOP_ANTENNA_CHECKER ?= openroad
TOP_ANTENNA_LEFS = $(PLATFORM_COPY)/lef/sg13g2_tech.lef $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef $(TOP_SECTOR_VIEWS)/abe_sector.lef

$(TOP_FINAL)/5_route.odb: $(TOP_RESULTS)/5_route.odb \
    $(call stamp,top-eco,flow/common/eco.tcl flow/common/layer_rc.tcl flow/rules/padding.tcl flow/rules/clock_cells.tcl flow/rules/clock_layers.tcl flow/rules/clock_jogs.tcl flow/top.mk $(TOP_SDC_FILE) flow/top/antenna_eco.tcl flow/common/antenna_list.tcl)
	rm -rf $(TOP_FINAL) $(TOP_ECO_WORK)
	mkdir -p $(TOP_FINAL) $(TOP_ECO_WORK)
	ECO_INPUT=$< ECO_OUTPUT=$@.eco ECO_SDC=$(PROJECT_ROOT)/$(TOP_SDC_FILE) \
	  ECO_SLOW_LIBS="$(TOP_LIBS_slow)" ECO_FAST_LIBS="$(TOP_LIBS_fast)" \
	  ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_ROUNDS=$(TOP_ECO_ROUNDS) ECO_ELECTRICAL=$(ECO_ELECTRICAL) ECO_WORK=$(TOP_ECO_WORK) ECO_REPORT=$(TOP_ECO_WORK)/eco.txt \
	  ECO_MAX_TRANSITION=1.0 PLATFORM_DIR=$(PLATFORM_COPY) COMMON_DIR=$(PROJECT_ROOT)/flow/common \
	  RULES_DIR=$(PROJECT_ROOT)/flow/rules RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules PARTITION_MASTERS=abe_sector \
	  FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(PNR_EXE) -threads $(TOP_CORES) -exit flow/common/eco.tcl > $(TOP_ECO_WORK)/eco.log 2>&1 \
	  || { tail -20 $(TOP_ECO_WORK)/eco.log; exit 1; }
	cat $(TOP_ECO_WORK)/eco.txt
	if [ "$(TOP_ANTENNA_ECO)" = 1 ]; then \
	  ANTENNA_INPUT=$@.eco ANTENNA_OUTPUT=$@.new ANTENNA_WORK=$(TOP_ECO_WORK) ANTENNA_CHECKER=$(TOP_ANTENNA_CHECKER) \
	  ANTENNA_LEFS="$(TOP_ANTENNA_LEFS)" COMMON_DIR=$(PROJECT_ROOT)/flow/common RULES_DIR=$(PROJECT_ROOT)/flow/rules \
	  PLATFORM_DIR=$(PLATFORM_COPY) FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(PNR_EXE) -threads $(TOP_CORES) -exit flow/top/antenna_eco.tcl > $(TOP_ECO_WORK)/antenna.log 2>&1 \
	  || { tail -20 $(TOP_ECO_WORK)/antenna.log; exit 1; }; \
	  grep '^antenna:' $(TOP_ECO_WORK)/antenna.log; rm $@.eco; \
	else mv $@.eco $@.new; fi
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_FINAL)/5_route.sdc
	mv $@.new $@

# The final step writes the DEF, the netlist and the SPEF beside the database.
$(TOP_FINAL)/6_final.def: $(TOP_FINAL)/5_route.odb
	$(TOP_FLOW) FLOW_VARIANT=eco do-finish

# The GDS takes in the sector's own.
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.def $(TOP_SECTOR_GDS_DEP)
	$(TOP_FLOW) FLOW_VARIANT=eco do-gds

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco: $(TOP_FINAL)/5_route.odb
top-final: $(TOP_FINAL)/6_final.def
top-gds: $(TOP_FINAL)/6_final.gds

# PICTURES
TOP_LEFS = $(PLATFORM_COPY)/lef/sg13g2_tech.lef $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef \
  $(TOP_SECTOR_VIEWS)/abe_sector.lef

$(TOP_WORK)/pictures/%.def: $(TOP_RESULTS)/%.odb
	mkdir -p $(dir $@)
	STAGE_DB=$< STAGE_DEF=$@ $(PNR_EXE) -exit flow/common/write_def.tcl

$(TOP_WORK)/pictures/%.png: $(TOP_WORK)/pictures/%.def
	PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl

# RULE REPORT
top-rules: $(TOP_FINAL)/6_final.def
	mkdir -p $(TOP_WORK)/reports
	RULE_DESIGN=$< RULE_LEFS="$(TOP_LEFS)" RULE_ABSTRACTS=$(TOP_SECTOR_VIEWS)/abe_sector.lef \
	  RULE_LIBS="$(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" RULE_REPORT=$(TOP_WORK)/reports/rule_report.txt \
	  openroad -no_splash -exit scripts/rule_report.tcl

# FLAT TIMING
# Both levels' final netlists and parasitics, timed as one design, a corner at
# a time and at each period that the layouts are signed off at: the 150 MHz
# grade's and the specification's 140 MHz. It always runs, so that a miss is
# never taken as done. With FLAT_SOURCE=signoff (the sign-off's own checks)
# the netlists and parasitics are those that sign-off extracted in its
# 150 MHz runs, with its slow and fast RC, in place of the flow's nominal
# extraction; extraction does not depend on the period.
TOP_FLAT_CORNERS = slow fast
TOP_FLAT_PERIODS = 6.666 7.142
FLAT_SOURCE ?= flow
FLAT_SIGNOFF_SECTOR ?= $(ABE_BUILD)/signoff/abe_sector_150-ties
FLAT_SIGNOFF_TOP ?= $(ABE_BUILD)/signoff/abe_150-ties
FLAT_SPEF_slow = slow_1p08V_125C.spef
FLAT_SPEF_fast = fast_1p32V_m40C.spef
ifeq ($(FLAT_SOURCE),signoff)
flat_inputs = FLAT_TOP_NETLIST=$(FLAT_SIGNOFF_TOP)/layout/final.v FLAT_TOP_SPEF=$(FLAT_SIGNOFF_TOP)/parasitics/$(FLAT_SPEF_$(1)) \
  FLAT_SECTOR_NETLIST=$(FLAT_SIGNOFF_SECTOR)/layout/final.v FLAT_SECTOR_SPEF=$(FLAT_SIGNOFF_SECTOR)/parasitics/$(FLAT_SPEF_$(1))
else
flat_inputs = FLAT_TOP_NETLIST=$(TOP_FINAL)/6_final.v FLAT_TOP_SPEF=$(TOP_FINAL)/6_final.spef \
  FLAT_SECTOR_NETLIST=$(SECTOR_FINAL)/6_final.v FLAT_SECTOR_SPEF=$(SECTOR_FINAL)/6_final.spef
endif

top-timing: $(TOP_FINAL)/6_final.def
	status=0; for period in $(TOP_FLAT_PERIODS); do \
	  mkdir -p $(TOP_WORK)/flat/$$period; \
	  for corner in $(TOP_FLAT_CORNERS); do \
	    echo "flat timing at $$period ns, $$corner corner, from the $(FLAT_SOURCE)'s extraction:"; \
	    if [ $$corner = slow ]; then inputs="$(call flat_inputs,slow)"; else inputs="$(call flat_inputs,fast)"; fi; \
	    env $$inputs CORE_PERIOD_NS=$$period FLAT_CORNER=$$corner FLAT_PLATFORM=$(PLATFORM_COPY) \
	      FLAT_SDC=$(PROJECT_ROOT)/$(TOP_SDC_FILE) FLAT_REPORTS=$(TOP_WORK)/flat/$$period \
	      sta -no_splash -exit scripts/flat_timing.tcl > $(TOP_WORK)/flat/$$period/$$corner.log 2>&1 || status=1; \
	    grep -v '^Warning' $(TOP_WORK)/flat/$$period/$$corner.log | tail -7; \
	  done; \
	done; exit $$status
