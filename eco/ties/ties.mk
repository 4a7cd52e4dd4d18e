# TIE SHARING ECO
# Runs on the released sector's routed database and leaves the released
# databases as they are. The top's database does not change. Its final
# stages run again on the new sector's views, and its GDS takes in the new
# sector's GDS.
TIES_SECTOR = $(SECTOR_WORK)/results/ihp-sg13g2/abe_sector/ties
TIES_SECTOR_WORK = $(SECTOR_WORK)/ties
TIES_VIEWS = $(SECTOR_WORK)/ties_views
TIES_TOP = $(TOP_WORK)/results/ihp-sg13g2/abe/ties
TIES_GROUP_SIZE = 8
TIES_GROUP_SPAN = 40

.PHONY: ties ties-sector ties-views ties-top ties-signoff-sector ties-signoff-top ties-checks

ties: ties-sector ties-views ties-top

# The own checks run again on the ECO's databases in a make of their own,
# which needs none of the rules below.
ifeq ($(TIES_CHECKS),)

# SECTOR
$(TIES_SECTOR)/5_route.odb: $(SECTOR_FINAL)/5_route.odb \
    $(call stamp,ties-sector,eco/ties/share_ties.tcl eco/ties/ties.mk flow/common/layer_rc.tcl flow/rules/padding.tcl)
	rm -rf $(TIES_SECTOR) $(TIES_SECTOR_WORK)
	mkdir -p $(TIES_SECTOR) $(TIES_SECTOR_WORK)
	ECO_INPUT=$< ECO_OUTPUT=$@.new ECO_SDC=$(PROJECT_ROOT)/$(SECTOR_SDC_FILE) \
	  ECO_SLOW_LIBS="$(SECTOR_LIBS_slow)" ECO_FAST_LIBS="$(SECTOR_LIBS_fast)" \
	  TIE_GROUP_SIZE=$(TIES_GROUP_SIZE) TIE_GROUP_SPAN=$(TIES_GROUP_SPAN) \
	  ECO_WORK=$(TIES_SECTOR_WORK) ECO_REPORT=$(TIES_SECTOR_WORK)/eco.txt \
	  PLATFORM_DIR=$(PLATFORM_COPY) COMMON_DIR=$(PROJECT_ROOT)/flow/common RULES_DIR=$(PROJECT_ROOT)/flow/rules \
	  RCX_RULES=$(PLATFORM_COPY)/rcx_patterns.rules FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(PNR_EXE) -threads $(SECTOR_CORES) -exit eco/ties/share_ties.tcl > $(TIES_SECTOR_WORK)/eco.log 2>&1 \
	  || { tail -20 $(TIES_SECTOR_WORK)/eco.log; exit 1; }
	cat $(TIES_SECTOR_WORK)/eco.txt
	cp $(SECTOR_FINAL)/5_route.sdc $(TIES_SECTOR)/5_route.sdc
	mv $@.new $@

$(TIES_SECTOR)/6_final.def: $(TIES_SECTOR)/5_route.odb
	$(SECTOR_FLOW) FLOW_VARIANT=ties do-finish

$(TIES_SECTOR)/6_final.gds: $(TIES_SECTOR)/6_final.def
	$(SECTOR_FLOW) FLOW_VARIANT=ties do-gds

ties-sector: $(TIES_SECTOR)/6_final.gds

# The sector's own view rules, pointed at the ECO's database.
$(TIES_VIEWS)/views.done: $(TIES_SECTOR)/6_final.gds
	$(MAKE) --no-print-directory SECTOR_FINAL=$(TIES_SECTOR) SECTOR_VIEWS=$(TIES_VIEWS) sector-views
	touch $@

ties-views: $(TIES_VIEWS)/views.done

# TOP
$(TIES_TOP)/5_route.odb: $(TOP_FINAL)/5_route.odb
	rm -rf $(TIES_TOP)
	mkdir -p $(TIES_TOP)
	cp $(TOP_FINAL)/5_route.sdc $(TIES_TOP)/5_route.sdc
	cp $< $@

$(TIES_TOP)/6_final.def: $(TIES_TOP)/5_route.odb $(TIES_VIEWS)/views.done
	$(TOP_FLOW) SECTOR_VIEWS=$(TIES_VIEWS) FLOW_VARIANT=ties do-finish

$(TIES_TOP)/6_final.gds: $(TIES_TOP)/6_final.def $(TIES_VIEWS)/views.done
	$(TOP_FLOW) SECTOR_VIEWS=$(TIES_VIEWS) FLOW_VARIANT=ties do-gds

ties-top: $(TIES_TOP)/6_final.gds

endif

# SIGN-OFF
# [frozen] compares each level with its released final database. One layout
# of each level is signed off twice: under the specification's 140 MHz
# limits and under the 150 MHz grade's. Each top run reads the sector run of
# its own frequency.
TIES_SECTOR_SIGNOFF ?= signoff/abe_sector_ties.toml
TIES_TOP_SIGNOFF ?= signoff/abe_ties.toml
TIES_SECTOR_150_SIGNOFF ?= signoff/abe_sector_150_ties.toml
TIES_TOP_150_SIGNOFF ?= signoff/abe_150_ties.toml
SIGNOFF_JOBS ?= 6

.PHONY: ties-signoff-sector-150 ties-signoff-top-150

ties-signoff-sector: ties-sector $(SECTOR_FINAL)/6_final.def
	$(SIGNOFF) run $(TIES_SECTOR_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

ties-signoff-sector-150: ties-sector $(SECTOR_FINAL)/6_final.def
	$(SIGNOFF) run $(TIES_SECTOR_150_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

ties-signoff-top: ties-top $(TOP_FINAL)/6_final.def ties-signoff-sector
	$(SIGNOFF) run $(TIES_TOP_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

ties-signoff-top-150: ties-top $(TOP_FINAL)/6_final.def ties-signoff-sector-150
	$(SIGNOFF) run $(TIES_TOP_150_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

# The project's own checks on the ECO's databases and views. The top's
# released stages must not take the new views as a reason to run again, so
# the views are given without their dependencies.
ties-checks: ties
	$(MAKE) --no-print-directory -k TIES_CHECKS=1 SECTOR_FINAL=$(TIES_SECTOR) SECTOR_VIEWS=$(TIES_VIEWS) \
	  TOP_FINAL=$(TIES_TOP) TOP_SECTOR_VIEWS=$(TIES_VIEWS) TOP_SECTOR_DEPS= TOP_SECTOR_GDS_DEP= FLAT_SOURCE=signoff $(OWN_CHECKS)
