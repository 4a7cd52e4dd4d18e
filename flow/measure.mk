# MEASUREMENTS
# Where the power and the cells of a built design go: power by group from
# sign-off's own activity and instance power, the clock trees by level and
# gate, and the repairs by cause. Run after the sign-off of both levels.
MEASURE_DIR = $(ABE_BUILD)/measure
MEASURE_SECTOR_SIGNOFF = build/signoff/$(shell sed -n '1,/^\[/s/^name = "\(.*\)"$$/\1/p' $(TIES_SECTOR_SIGNOFF))
MEASURE_TOP_SIGNOFF = build/signoff/$(shell sed -n '1,/^\[/s/^name = "\(.*\)"$$/\1/p' $(TIES_TOP_SIGNOFF))
MEASURE_TYP_LIBS = $(PLATFORM_COPY)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MEASURE_SECTOR_LIBS = $(SECTOR_LIBS_typ)
MEASURE_TOP_LIBS = $(MEASURE_TYP_LIBS) $(TIES_VIEWS)/abe_sector_typ.lib

.PHONY: measure measure-sector measure-top

measure: measure-sector measure-top

# $(call measure_level,LEVEL,DATABASE,DEF,SIGNOFF FOLDER,LIBRARIES,LOG FOLDER,REPAIR OPTIONS)
define measure_level
	mkdir -p $(MEASURE_DIR)
	POWER_INSTANCES=$(4)/power/instances.tsv POWER_ACTIVITY=$(4)/activity/activity.tcl \
	  POWER_SDC=$(4)/power/mode.sdc POWER_SPEF=$(4)/parasitics/typ_1p20V_25C.spef \
	  POWER_LIBS="$(5)" POWER_DB=$(2) POWER_REPORT=$(abspath $(MEASURE_DIR))/power_$(1).txt \
	  $(PNR_EXE) -exit scripts/power_groups.tcl > $(MEASURE_DIR)/power_$(1).log 2>&1 || { tail -5 $(MEASURE_DIR)/power_$(1).log; exit 1; }
	CLOCK_LIBS="$(5)" CLOCK_DB=$(2) CLOCK_REPORT=$(abspath $(MEASURE_DIR))/clock_tree_$(1).txt \
	  $(PNR_EXE) -exit scripts/clock_tree_report.tcl > $(MEASURE_DIR)/clock_tree_$(1).log 2>&1 || { tail -5 $(MEASURE_DIR)/clock_tree_$(1).log; exit 1; }
	$(PYTHON) scripts/repair_report.py --def $(3) --logs $(6) $(7) --report $(MEASURE_DIR)/repairs_$(1).txt > /dev/null
	@echo "measurements of $(1) in $(MEASURE_DIR)"
endef

measure-sector:
	$(call measure_level,abe_sector,$(TIES_SECTOR)/6_final.odb,$(TIES_SECTOR)/6_final.def,$(MEASURE_SECTOR_SIGNOFF),$(MEASURE_SECTOR_LIBS),$(SECTOR_WORK)/logs/ihp-sg13g2/abe_sector/base,)

measure-top:
	$(call measure_level,abe,$(TIES_TOP)/6_final.odb,$(TIES_TOP)/6_final.def,$(MEASURE_TOP_SIGNOFF),$(MEASURE_TOP_LIBS),$(TOP_WORK)/logs/ihp-sg13g2/abe/base,--antenna)
