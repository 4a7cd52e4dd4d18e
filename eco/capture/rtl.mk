# CAPTURE ECO, LOGIC
# Release 2.1 opens the clock gates on scan enable alone. The change stays a
# patch on a copy of rtl/, and the copy is synthesized again for both levels.
CAPTURE_PATCH = eco/capture/test_enable.patch
CAPTURE_RTL = $(ABE_BUILD)/capture/rtl
CAPTURE_SYNTH = $(ABE_BUILD)/capture/synth
CAPTURE_THREADS = 4
CAPTURE_DESIGNS = abe_sector abe_sector_150 abe abe_150

.PHONY: capture-rtl capture-synth capture-designs capture-designs-check

# PATCHED COPY
# The patch must apply exactly: a hunk that looks applied already, or that
# needs fuzz, stops the build, because patch would otherwise reverse it or
# place it by guess.
$(ABE_BUILD)/capture/rtl.done: $(call stamp,capture-rtl,$(wildcard rtl/*) $(CAPTURE_PATCH))
	rm -rf $(CAPTURE_RTL) $(CAPTURE_RTL).new $@
	mkdir -p $(dir $(CAPTURE_RTL))
	cp -r rtl $(CAPTURE_RTL).new
	patch --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(CAPTURE_RTL).new \
	  -i $(abspath $(CAPTURE_PATCH)) || { echo "capture: FAIL, $(CAPTURE_PATCH) does not apply to rtl/"; exit 1; }
	mv $(CAPTURE_RTL).new $(CAPTURE_RTL)
	touch $@

capture-rtl: $(ABE_BUILD)/capture/rtl.done

# SYNTHESIS
# The released file lists, taken from the copy. The top is synthesized on the
# released sector's slow view, whose ports the ECO leaves as they are.
CAPTURE_SECTOR_RTL = $(patsubst rtl/%,$(CAPTURE_RTL)/%,$(SECTOR_RTL))
CAPTURE_TOP_RTL = $(patsubst rtl/%,$(CAPTURE_RTL)/%,$(TOP_RTL))
CAPTURE_SECTOR_LIB ?= $(TIES_VIEWS)/abe_sector_slow.lib

$(CAPTURE_SYNTH)/sector/abe_sector.v: $(ABE_BUILD)/capture/rtl.done \
    $(call stamp,capture-sector-synth,$(SECTOR_SDC_FILE) tools/synth.tcl tools/tools.mk) | $(PLATFORM_COPY)/config.mk
	@test -n "$(CAPTURE_SECTOR_RTL)" || { echo "capture: FAIL, no sector RTL files ($(SECTOR_DESIGN))"; exit 1; }
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=$(CAPTURE_THREADS) \
	  $(call run_synth,abe_sector,$(CAPTURE_SYNTH)/sector,$(SECTOR_SDC_FILE),$(CAPTURE_SECTOR_RTL))

$(CAPTURE_SYNTH)/top/abe.v: $(ABE_BUILD)/capture/rtl.done $(CAPTURE_SECTOR_LIB) \
    $(call stamp,capture-top-synth,$(TOP_SDC_FILE) tools/synth.tcl tools/tools.mk) | $(PLATFORM_COPY)/config.mk
	@test -n "$(CAPTURE_TOP_RTL)" || { echo "capture: FAIL, no top RTL files ($(TOP_DESIGN))"; exit 1; }
	mkdir -p $(dir $@)
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=$(CAPTURE_THREADS) \
	  SYNTH_BLOCK_LIBS=$(CAPTURE_SECTOR_LIB) \
	  $(call run_synth,abe,$(CAPTURE_SYNTH)/top,$(TOP_SDC_FILE),$(CAPTURE_TOP_RTL))

capture-synth: $(CAPTURE_SYNTH)/sector/abe_sector.v $(CAPTURE_SYNTH)/top/abe.v

# DESIGN FILES
# The sign-off configurations of the ECO read designs/*_capture.json, which
# point every rtl/ path into the patched copy. They are written by the
# generator and committed, and the check fails when they drift from it.
capture-designs:
	$(PYTHON) scripts/capture_designs.py designs $(CAPTURE_DESIGNS)

capture-designs-check:
	@rm -rf $(ABE_BUILD)/capture/designs && mkdir -p $(ABE_BUILD)/capture/designs
	@$(PYTHON) scripts/capture_designs.py $(ABE_BUILD)/capture/designs $(CAPTURE_DESIGNS) > /dev/null
	@status=0; for design in $(CAPTURE_DESIGNS); do \
	  diff -u designs/$${design}_capture.json $(ABE_BUILD)/capture/designs/$${design}_capture.json || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "capture designs: PASS, designs/*_capture.json match the generator"; \
	else echo "capture designs: FAIL, run make capture-designs and commit the result"; exit 1; fi
