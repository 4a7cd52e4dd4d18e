# HAND-OFF SET
HANDOFF = $(abspath $(ABE_BUILD)/handoff)
HANDOFF_CORNERS = slow typ fast
# The functional mode at the 150 MHz grade's period, at the specification's
# 140 MHz (func_140), and shift.
HANDOFF_MODES = func func_140 shift
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_period = $(if $(filter %_140,$(1)),7.142,$(CORE_PERIOD_NS))
HANDOFF_SCALE_slow = 1.12
HANDOFF_SCALE_typ = 1.0
HANDOFF_SCALE_fast = 0.88
TOP_VIEW_LIBS_slow = $(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SECTOR_VIEWS)/abe_sector_slow.lib
TOP_VIEW_LIBS_typ = $(PLATFORM_COPY)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SECTOR_VIEWS)/abe_sector_typ.lib
TOP_VIEW_LIBS_fast = $(PLATFORM_COPY)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SECTOR_VIEWS)/abe_sector_fast.lib

HANDOFF_FILES = $(foreach level,abe abe_sector,$(addprefix $(HANDOFF)/$(level)/$(level), \
  .gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc) _rule_report.txt))

.PHONY: handoff
handoff: $(HANDOFF)/MANIFEST.txt

# SECTOR
$(HANDOFF)/abe_sector/abe_sector.gds: $(SECTOR_FINAL)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/abe_sector/abe_sector.v: $(SECTOR_FINAL)/6_final.def
	mkdir -p $(dir $@)
	cp $(SECTOR_FINAL)/6_final.v $@

$(HANDOFF)/abe_sector/abe_sector.lef: $(SECTOR_VIEWS)/abe_sector.lef
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/abe_sector/abe_sector_%.lib: $(SECTOR_VIEWS)/abe_sector_%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/abe_sector/abe_sector_%.spef: $(SECTOR_FINAL)/6_final.def
	mkdir -p $(dir $@)
	sed -E 's/^\*C_UNIT[[:space:]]+[^[:space:]]+/*C_UNIT $(HANDOFF_SCALE_$*)/' $(SECTOR_FINAL)/6_final.spef > $@

$(HANDOFF)/abe_sector/abe_sector_%.sdc: $(SECTOR_FINAL)/6_final.def flow/common/write_mode_sdc.tcl
	mkdir -p $(dir $@)
	MODE_DB=$(SECTOR_FINAL)/6_final.odb MODE_SPEF=$(SECTOR_FINAL)/6_final.spef MODE_LIBS="$(SECTOR_LIBS_slow)" \
	  MODE_NAME=$(call handoff_mode,$*) CORE_PERIOD_NS=$(call handoff_period,$*) MODE_SDC=$(PROJECT_ROOT)/$(SECTOR_SDC_FILE) MODE_OUTPUT=$@ \
	  $(PNR_EXE) -exit flow/common/write_mode_sdc.tcl

$(HANDOFF)/abe_sector/abe_sector_rule_report.txt: $(SECTOR_FINAL)/6_final.def $(SECTOR_VIEWS)/abe_sector.lef
	mkdir -p $(dir $@)
	RULE_DESIGN=$< RULE_LEFS="$(SECTOR_LEFS)" RULE_ABSTRACTS=$(SECTOR_VIEWS)/abe_sector.lef \
	  RULE_LIBS="$(SECTOR_LIBS_slow)" RULE_REPORT=$@ openroad -no_splash -exit scripts/rule_report.tcl

# TOP
$(HANDOFF)/abe/abe.gds: $(TOP_FINAL)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF)/abe/abe.v: $(TOP_FINAL)/6_final.def
	mkdir -p $(dir $@)
	cp $(TOP_FINAL)/6_final.v $@

$(HANDOFF)/abe/abe.lef: $(TOP_FINAL)/6_final.def flow/sector/views.tcl scripts/check_abstract.py
	mkdir -p $(dir $@)
	VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_LEF=$@.new $(PNR_EXE) -exit flow/sector/views.tcl
	$(PYTHON) scripts/check_abstract.py $@.new
	mv $@.new $@

$(HANDOFF)/abe/abe_%.lib: $(TOP_FINAL)/6_final.def flow/sector/views.tcl
	mkdir -p $(dir $@)
	VIEW_LIBS="$(TOP_VIEW_LIBS_$*)" VIEW_DB=$(TOP_FINAL)/6_final.odb VIEW_SPEF=$(TOP_FINAL)/6_final.spef \
	  VIEW_CAP_SCALE=$(HANDOFF_SCALE_$*) VIEW_LIB=$@ SECTOR_SDC=$(PROJECT_ROOT)/$(TOP_SDC_FILE) \
	  $(PNR_EXE) -exit flow/sector/views.tcl

$(HANDOFF)/abe/abe_%.spef: $(TOP_FINAL)/6_final.def
	mkdir -p $(dir $@)
	sed -E 's/^\*C_UNIT[[:space:]]+[^[:space:]]+/*C_UNIT $(HANDOFF_SCALE_$*)/' $(TOP_FINAL)/6_final.spef > $@

$(HANDOFF)/abe/abe_%.sdc: $(TOP_FINAL)/6_final.def flow/common/write_mode_sdc.tcl
	mkdir -p $(dir $@)
	MODE_DB=$(TOP_FINAL)/6_final.odb MODE_SPEF=$(TOP_FINAL)/6_final.spef MODE_LIBS="$(TOP_VIEW_LIBS_slow)" \
	  MODE_NAME=$(call handoff_mode,$*) CORE_PERIOD_NS=$(call handoff_period,$*) MODE_SDC=$(PROJECT_ROOT)/$(TOP_SDC_FILE) MODE_OUTPUT=$@ \
	  $(PNR_EXE) -exit flow/common/write_mode_sdc.tcl

$(HANDOFF)/abe/abe_rule_report.txt: $(TOP_FINAL)/6_final.def $(SECTOR_VIEWS)/abe_sector.lef
	mkdir -p $(dir $@)
	RULE_DESIGN=$< RULE_LEFS="$(TOP_LEFS)" RULE_ABSTRACTS=$(SECTOR_VIEWS)/abe_sector.lef \
	  RULE_LIBS="$(PLATFORM_COPY)/lib/sg13g2_stdcell_slow_1p08V_125C.lib" RULE_REPORT=$@ \
	  openroad -no_splash -exit scripts/rule_report.tcl

# MANIFEST
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES)
	@for file in $(HANDOFF_FILES); do test -s $$file || { echo "handoff: FAIL, $$file is missing or empty"; exit 1; }; done
	@cd $(HANDOFF) && for file in $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)); do \
	  name=$$(basename $$file); level=$$(dirname $$file); stem=$${name%.*}; kind=$${name##*.}; \
	  case=$${stem#$$level}; case=$${case#_}; test -n "$$case" || case=-; \
	  echo "$$level $$kind $$case $$(sha256sum $$file | cut -c1-16) $$file"; \
	done > $@.new
	mv $@.new $@
	@echo "handoff: $$(wc -l < $@) files in $(HANDOFF), listed in $@"

# LAYOUT PICTURES
# Drawn from each level's final GDS, the top's with its sectors merged. The
# run records and the README take copies of them.
PICTURES = $(abspath $(ABE_BUILD)/pictures)

$(PICTURES)/%.png: flow/common/gds_picture.py
	mkdir -p $(PICTURES)
	PICTURE_GDS=$(if $(filter abe,$*),$(TOP_FINAL),$(SECTOR_FINAL))/6_final.gds \
	  PICTURE_LYP=$(PLATFORM_COPY)/sg13g2.lyp PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  $(PYTHON_EXE) flow/common/gds_picture.py

$(PICTURES)/abe.png: $(TOP_FINAL)/6_final.gds
$(PICTURES)/abe_sector.png: $(SECTOR_FINAL)/6_final.gds

.PHONY: pictures
pictures: $(PICTURES)/abe.png $(PICTURES)/abe_sector.png
