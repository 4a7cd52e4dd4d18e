include flow/platform.mk

PROJECT_ROOT ?= $(abspath .)
SECTOR_WORK ?= $(PROJECT_ROOT)/$(ABE_BUILD)/abe_sector
SECTOR_CONFIG ?= flow/sector/config.mk
SECTOR_CORES ?= 8
SECTOR_SYNTH = $(SECTOR_WORK)/synth
SECTOR_NETLIST ?= $(SECTOR_SYNTH)/abe_sector.v
SECTOR_SDC_FILE = flow/sector/abe_sector.sdc
SECTOR_RESULTS = $(SECTOR_WORK)/results/ihp-sg13g2/abe_sector/base
SECTOR_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SECTOR_DESIGN)"))["files"]))' 2>/dev/null)

SECTOR_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/$(SECTOR_CONFIG) \
  WORK_HOME=$(SECTOR_WORK) PROJECT_ROOT=$(PROJECT_ROOT) \
  PLATFORM_COPY=$(PLATFORM_COPY) SECTOR_NETLIST=$(SECTOR_NETLIST) \
  NUM_CORES=$(SECTOR_CORES) $(PNR_FLOW_VARS)

SECTOR_SETTINGS = $(SECTOR_CONFIG) $(SECTOR_CONFIG_MORE) tools/tools.mk $(SECTOR_SDC_FILE) $(wildcard flow/rules/*.tcl flow/common/*.tcl)

.PHONY: sector sector-synth sector-floorplan sector-place sector-cts sector-grt sector-route \
        sector-eco sector-final sector-gds sector-views sector-check sector-rules

sector: sector-views sector-check

# SYNTHESIS
sector-synth: $(SECTOR_NETLIST)

$(SECTOR_SYNTH)/abe_sector.v: $(call stamp,sector-synth,$(SECTOR_RTL) $(SECTOR_SDC_FILE) tools/synth.tcl tools/tools.mk) \
    | $(PLATFORM_COPY)/config.mk
	@test -n "$(SECTOR_RTL)" || { echo "sector: no RTL files ($(SECTOR_DESIGN))"; exit 1; }
	mkdir -p $(SECTOR_SYNTH)
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=$(SECTOR_CORES) \
	  $(call run_synth,abe_sector,$(SECTOR_SYNTH),$(SECTOR_SDC_FILE),$(SECTOR_RTL))

# LAYOUT STAGES
# Each stage starts from the database that the one before saved.
$(SECTOR_RESULTS)/2_floorplan.odb: $(SECTOR_NETLIST) $(PLATFORM_COPY)/config.mk \
    $(call stamp,sector-floorplan,$(SECTOR_SETTINGS) flow/sector/floorplan.tcl flow/sector/pins.tcl \
      flow/sector/pdn.tcl flow/sector/fastroute.tcl flow/sector/hooks/post_floorplan.tcl)
	mkdir -p $(SECTOR_RESULTS)
	rm -f $(SECTOR_RESULTS)/[2-6]_*
	cp $(SECTOR_NETLIST) $(SECTOR_RESULTS)/1_2_yosys.v
	cp $(SECTOR_SDC_FILE) $(SECTOR_RESULTS)/1_2_yosys.sdc
	$(SECTOR_FLOW) do-1_synth do-floorplan

$(SECTOR_RESULTS)/3_place.odb: $(SECTOR_RESULTS)/2_floorplan.odb \
    $(call stamp,sector-place,flow/sector/hooks/post_global_place.tcl)
	$(SECTOR_FLOW) do-place

$(SECTOR_RESULTS)/4_cts.odb: $(SECTOR_RESULTS)/3_place.odb \
    $(call stamp,sector-cts,flow/sector/hooks/pre_cts.tcl flow/sector/hooks/post_cts.tcl)
	$(SECTOR_FLOW) do-cts

$(SECTOR_RESULTS)/5_1_grt.odb: $(SECTOR_RESULTS)/4_cts.odb \
    $(call stamp,sector-grt,flow/sector/hooks/pre_global_route.tcl flow/sector/hooks/post_global_route.tcl)
	$(SECTOR_FLOW) do-5_1_grt

$(SECTOR_RESULTS)/5_route.odb: $(SECTOR_RESULTS)/5_1_grt.odb \
    $(call stamp,sector-route,flow/sector/hooks/pre_detail_route.tcl $(PNR_HOOKS))
	$(SECTOR_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO
# The routed sector is timed as its views and sign-off time it, and what still
# misses is repaired on the routed database (flow/common/eco.tcl). The result
# is a flow variant of its own, from which the final stages run.
SECTOR_FINAL = $(SECTOR_WORK)/results/ihp-sg13g2/abe_sector/eco
SECTOR_ECO_WORK = $(SECTOR_WORK)/eco

# The sector's min period at its clock pin, as the top reads it from the
# view, lies about 0.09 ns under its own setup slack (release 1.2: +0.244
# against +0.331 ns), so setup is repaired to 0.1 ns.
SECTOR_ECO_SETUP_MARGIN = 0.1
SECTOR_ECO_HOLD_MARGIN = 0.05
SECTOR_ECO_ROUNDS = 3
# Pins over the capacitance or slew limits also start a round.
ECO_ELECTRICAL ?= 1

$(SECTOR_FINAL)/5_route.odb: $(SECTOR_RESULTS)/5_route.odb \
    $(call stamp,sector-eco,flow/common/eco.tcl flow/common/layer_rc.tcl flow/rules/padding.tcl flow/rules/clock_cells.tcl flow/rules/clock_layers.tcl flow/rules/clock_jogs.tcl flow/sector.mk)
	rm -rf $(SECTOR_FINAL) $(SECTOR_ECO_WORK)
	mkdir -p $(SECTOR_FINAL) $(SECTOR_ECO_WORK)
	ECO_INPUT=$< ECO_OUTPUT=$@.new ECO_SDC=$(PROJECT_ROOT)/$(SECTOR_SDC_FILE) \
	  ECO_SLOW_LIBS="$(SECTOR_LIBS_slow)" ECO_FAST_LIBS="$(SECTOR_LIBS_fast)" \
	  ECO_SETUP_MARGIN=$(SECTOR_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(SECTOR_ECO_HOLD_MARGIN) \
	  ECO_ROUNDS=$(SECTOR_ECO_ROUNDS) ECO_ELECTRICAL=$(ECO_ELECTRICAL) ECO_WORK=$(SECTOR_ECO_WORK) ECO_REPORT=$(SECTOR_ECO_WORK)/eco.txt \
	  ECO_MAX_TRANSITION=1.0 PLATFORM_DIR=$(PLATFORM_COPY) COMMON_DIR=$(PROJECT_ROOT)/flow/common RULES_DIR=$(PROJECT_ROOT)/flow/rules \
	  RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(PNR_EXE) -threads $(SECTOR_CORES) -exit flow/common/eco.tcl > $(SECTOR_ECO_WORK)/eco.log 2>&1 \
	  || { tail -20 $(SECTOR_ECO_WORK)/eco.log; exit 1; }
	cat $(SECTOR_ECO_WORK)/eco.txt
	cp $(SECTOR_RESULTS)/5_route.sdc $(SECTOR_FINAL)/5_route.sdc
	mv $@.new $@

$(SECTOR_FINAL)/6_final.def: $(SECTOR_FINAL)/5_route.odb
	$(SECTOR_FLOW) FLOW_VARIANT=eco do-finish

$(SECTOR_FINAL)/6_final.gds: $(SECTOR_FINAL)/6_final.def
	$(SECTOR_FLOW) FLOW_VARIANT=eco do-gds

sector-floorplan: $(SECTOR_RESULTS)/2_floorplan.odb
sector-place: $(SECTOR_RESULTS)/3_place.odb
sector-cts: $(SECTOR_RESULTS)/4_cts.odb
sector-grt: $(SECTOR_RESULTS)/5_1_grt.odb
sector-route: $(SECTOR_RESULTS)/5_route.odb
sector-eco: $(SECTOR_FINAL)/5_route.odb
sector-final: $(SECTOR_FINAL)/6_final.def
sector-gds: $(SECTOR_FINAL)/6_final.gds

# PICTURES
.SECONDARY:
# The router's databases open only in the router, so a stage goes out as DEF
# and the picture is drawn from that.
SECTOR_LEFS = $(PLATFORM_COPY)/lef/sg13g2_tech.lef $(PLATFORM_COPY)/lef/sg13g2_stdcell.lef \
  $(PLATFORM_COPY)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef $(PLATFORM_COPY)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

$(SECTOR_WORK)/pictures/%.def: $(SECTOR_RESULTS)/%.odb
	mkdir -p $(dir $@)
	STAGE_DB=$< STAGE_DEF=$@ $(PNR_EXE) -exit flow/common/write_def.tcl

$(SECTOR_WORK)/pictures/%.png: $(SECTOR_WORK)/pictures/%.def
	PICTURE_LEFS="$(SECTOR_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/common/picture.tcl

# FLOORPLAN CHECK
# The outline is the specification's for each product.
SECTOR_OUTLINE ?= 1410 812.7
sector-check: $(SECTOR_RESULTS)/3_place.odb
	CHECK_DB=$< CHECK_LEVEL=abe_sector CHECK_OUTLINE="$(SECTOR_OUTLINE)" $(PNR_EXE) -exit scripts/check_floorplan.tcl

# VIEWS
# GDS, LEF abstract and one Liberty view per corner, each written in a
# session of its own. The abstract is kept only once its reserved tracks check.
SECTOR_VIEWS = $(SECTOR_WORK)/views
SECTOR_VIEW_CORNERS = slow typ fast
sector_view_libs = $(PLATFORM_COPY)/lib/sg13g2_stdcell_$(1).lib \
  $(PLATFORM_COPY)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$(2).lib \
  $(PLATFORM_COPY)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib
SECTOR_LIBS_slow = $(call sector_view_libs,slow_1p08V_125C,slow_1p08V_125C)
SECTOR_LIBS_typ = $(call sector_view_libs,typ_1p20V_25C,typ_1p20V_25C)
SECTOR_LIBS_fast = $(call sector_view_libs,fast_1p32V_m40C,fast_1p32V_m55C)
SECTOR_CAP_slow = 1.12
SECTOR_CAP_typ = 1.0
SECTOR_CAP_fast = 0.88

$(SECTOR_VIEWS)/abe_sector_%.lib: $(SECTOR_FINAL)/6_final.def $(call stamp,sector-views,flow/sector/views.tcl scripts/check_abstract.py)
	mkdir -p $(SECTOR_VIEWS)
	VIEW_LIBS="$(SECTOR_LIBS_$*)" VIEW_DB=$(SECTOR_FINAL)/6_final.odb VIEW_SPEF=$(SECTOR_FINAL)/6_final.spef \
	  VIEW_CAP_SCALE=$(SECTOR_CAP_$*) VIEW_LIB=$@ SECTOR_SDC=$(PROJECT_ROOT)/$(SECTOR_SDC_FILE) \
	  $(PNR_EXE) -exit flow/sector/views.tcl

$(SECTOR_VIEWS)/abe_sector.lef: $(SECTOR_FINAL)/6_final.def $(STAMP_DIR)/sector-views.sha256
	mkdir -p $(SECTOR_VIEWS)
	VIEW_DB=$(SECTOR_FINAL)/6_final.odb VIEW_LEF=$@.new $(PNR_EXE) -exit flow/sector/views.tcl
	python3 scripts/check_abstract.py $@.new
	mv $@.new $@

$(SECTOR_VIEWS)/abe_sector.gds: $(SECTOR_FINAL)/6_final.gds
	mkdir -p $(SECTOR_VIEWS)
	cp $< $@

$(SECTOR_VIEWS)/abe_sector.def: $(SECTOR_FINAL)/6_final.def
	mkdir -p $(SECTOR_VIEWS)
	cp $< $@

sector-views: $(foreach corner,$(SECTOR_VIEW_CORNERS),$(SECTOR_VIEWS)/abe_sector_$(corner).lib) \
  $(SECTOR_VIEWS)/abe_sector.lef $(SECTOR_VIEWS)/abe_sector.gds $(SECTOR_VIEWS)/abe_sector.def

# RULE REPORT
# Clock trunk layers, padding and reserved tracks of the routed sector.
sector-rules: $(SECTOR_FINAL)/6_final.def $(SECTOR_VIEWS)/abe_sector.lef
	mkdir -p $(SECTOR_WORK)/reports
	RULE_DESIGN=$< RULE_LEFS="$(SECTOR_LEFS)" RULE_ABSTRACTS=$(SECTOR_VIEWS)/abe_sector.lef \
	  RULE_LIBS="$(SECTOR_LIBS_slow)" RULE_REPORT=$(SECTOR_WORK)/reports/rule_report.txt \
	  openroad -no_splash -exit scripts/rule_report.tcl
