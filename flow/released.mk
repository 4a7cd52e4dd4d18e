# RELEASE 2.1 NETLISTS
# The derivative is built from the same sources as release 2.1, so every
# landing synthesizes the one-rasterizer netlists again, each as the release
# built it (same sources, constraints and thread count), and compares their
# SHA-256 with the sums in the derivative's first run record. The tops are
# synthesized with the sector as a black box, since CI builds no sector
# views. The full tops on the sector's views are compared in the release's
# rebuild (make signoff-2.1).
RELEASED_WORK = $(ABE_BUILD)/released
RELEASED_RECORD = runs/21_derivative_first.rst
RELEASED_NETLISTS = sector_base/abe_sector.v top_base/abe.v sector_capture/abe_sector.v top_capture/abe.v
CAPTURE_TOP_FILES = $(patsubst rtl/%,$(CAPTURE_RTL)/%,$(TOP_FILES))

.PHONY: released-netlists released-sums released-sums-selftest

released-netlists: $(ABE_BUILD)/capture/rtl.done | $(PLATFORM_COPY)/config.mk
	rm -rf $(RELEASED_WORK)
	mkdir -p $(addprefix $(RELEASED_WORK)/,sector_base top_base sector_capture top_capture)
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=8 \
	  $(call run_synth,abe_sector,$(RELEASED_WORK)/sector_base,$(SECTOR_SDC_FILE),$(SECTOR_RTL)) > $(RELEASED_WORK)/sector_base.log
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=8 SYNTH_BLACKBOXES=abe_sector \
	  $(call run_synth,abe,$(RELEASED_WORK)/top_base,$(TOP_SDC_FILE),$(TOP_FILES)) > $(RELEASED_WORK)/top_base.log
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=$(CAPTURE_THREADS) \
	  $(call run_synth,abe_sector,$(RELEASED_WORK)/sector_capture,$(SECTOR_SDC_FILE),$(CAPTURE_SECTOR_RTL)) > $(RELEASED_WORK)/sector_capture.log
	PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=8 SYNTH_BLACKBOXES=abe_sector \
	  $(call run_synth,abe,$(RELEASED_WORK)/top_capture,$(TOP_SDC_FILE),$(CAPTURE_TOP_FILES)) > $(RELEASED_WORK)/top_capture.log

released-sums: released-netlists
	$(PYTHON) scripts/netlist_sums.py $(RELEASED_RECORD) $(RELEASED_WORK) $(RELEASED_NETLISTS)

# A netlist with one extra line must fail the comparison.
released-sums-selftest: released-netlists
	rm -rf $(RELEASED_WORK)/changed && mkdir -p $(RELEASED_WORK)/changed/sector_capture
	cp $(RELEASED_WORK)/sector_capture/abe_sector.v $(RELEASED_WORK)/changed/sector_capture/
	echo "// changed" >> $(RELEASED_WORK)/changed/sector_capture/abe_sector.v
	@if $(PYTHON) scripts/netlist_sums.py $(RELEASED_RECORD) $(RELEASED_WORK)/changed sector_capture/abe_sector.v \
	  > $(RELEASED_WORK)/selftest.log; then \
	  echo "netlist sums self-check: FAIL, a changed netlist passed"; exit 1; fi
	@grep -q "differs from the recorded" $(RELEASED_WORK)/selftest.log || { \
	  echo "netlist sums self-check: FAIL, the check failed for another reason"; cat $(RELEASED_WORK)/selftest.log; exit 1; }
	@echo "netlist sums self-check: PASS, a changed netlist fails"
