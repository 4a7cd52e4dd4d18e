# SCAN CAPTURE
# A pattern is shifted in, one edge is given with scan_en low and test_mode
# high, and the chains are shifted out. The groups checked and the scan cells
# that set their enables are in tests/capture/capture_pattern.py. The cell
# models and the simulator call are the scan shift's, with the threads capped.
CAPTURE_SCAN_WORK ?= $(ABE_BUILD)/capture_scan
CAPTURE_SCAN_SECTOR_NETLIST ?= $(ABE_BUILD)/abe_sector/results/ihp-sg13g2/abe_sector/capture/6_final.v
CAPTURE_SCAN_TOP_NETLIST ?= $(ABE_BUILD)/abe/results/ihp-sg13g2/abe/capture/6_final.v
CAPTURE_SCAN_RELEASED_SECTOR = $(ABE_BUILD)/abe_sector/results/ihp-sg13g2/abe_sector/ties/6_final.v
CAPTURE_SCAN_RELEASED_TOP = $(ABE_BUILD)/abe/results/ihp-sg13g2/abe/ties/6_final.v
CAPTURE_SCAN_TIMEOUT ?= 3600
CAPTURE_SCAN_THREADS ?= 4

# $(call capture_pattern,FOLDER,TOP,CHAINS,LEVEL,NETLISTS)
capture_pattern = python3 tests/capture/capture_pattern.py $(foreach netlist,$(5),--netlist $(netlist)) \
  $(foreach lib,$(SCAN_LIBS),--lib $(lib)) --top $(2) --chains $(3) --level $(4) --out $(1)

# $(call capture_run,FOLDER,BENCH,NETLISTS): $$status gets the simulator's exit status.
capture_run = printf '%s\n' $(3) $(SCAN_MODELS) +incdir+$(1) +incdir+tests/capture tests/capture/$(2).sv > $(1)/files.f && \
  start=$$(date +%s) && \
  { timeout $(CAPTURE_SCAN_TIMEOUT) $(SIM_EXE) sim -f $(1)/files.f --top $(2) --seed 1 -nospecify \
    --threads $(CAPTURE_SCAN_THREADS) --build-threads $(CAPTURE_SCAN_THREADS) > $(1)/run.log 2>&1 || status=$$?; } && \
  echo "  simulation wall time $$(( $$(date +%s) - start )) s"

# $(call capture_level,FOLDER,TOP,CHAINS,LEVEL,BENCH,NETLISTS)
capture_level = for netlist in $(6); do \
    test -f $$netlist || { echo "scan capture: FAIL, no netlist $$netlist"; exit 1; }; \
  done; \
  $(call scan_trace,$(1),$(2),$(3),$(6)); \
  $(call capture_pattern,$(1),$(2),$(3),$(4),$(6)); \
  status=0; $(call capture_run,$(1),$(5),$(6))

capture_lines = grep -E '^(hold|load) |^SCAN CAPTURE' $(1)/run.log || echo "scan capture: FAIL, no result line in $(1)/run.log"

.PHONY: capture-scan-sector capture-scan-top capture-scan-selftest

capture-scan-sector: $(SCAN_WORK)/cells.v
	@$(call capture_level,$(CAPTURE_SCAN_WORK)/sector,abe_sector,2,sector,abe_sector_capture_tb,$(CAPTURE_SCAN_SECTOR_NETLIST)); \
	  $(call capture_lines,$(CAPTURE_SCAN_WORK)/sector); \
	  test $$status -eq 0 && grep -q '^SCAN CAPTURE PASS' $(CAPTURE_SCAN_WORK)/sector/run.log

capture-scan-top: $(SCAN_WORK)/cells.v
	@$(call capture_level,$(CAPTURE_SCAN_WORK)/top,abe,9,top,abe_capture_tb,$(CAPTURE_SCAN_TOP_NETLIST) $(CAPTURE_SCAN_SECTOR_NETLIST)); \
	  $(call capture_lines,$(CAPTURE_SCAN_WORK)/top); \
	  test $$status -eq 0 && grep -q '^SCAN CAPTURE PASS' $(CAPTURE_SCAN_WORK)/top/run.log

# Release 2.0 opens every clock gate in capture, so both levels must fail,
# with the held groups loaded and the loaded groups right.
# $(call capture_refused,FOLDER)
capture_refused = test $$status -ne 0 && grep -q '^SCAN CAPTURE FAIL' $(1)/run.log && \
  grep -qE '^hold .*: [0-9]+ bits, [1-9][0-9]* wrong, 0 unknown$$' $(1)/run.log && \
  awk '/^load / && !/: [0-9]+ bits, 0 wrong, 0 unknown$$/ { bad = 1 } END { exit bad }' $(1)/run.log

capture-scan-selftest: $(SCAN_WORK)/cells.v
	@$(call capture_level,$(CAPTURE_SCAN_WORK)/released/sector,abe_sector,2,sector,abe_sector_capture_tb,$(CAPTURE_SCAN_RELEASED_SECTOR)); \
	  $(call capture_lines,$(CAPTURE_SCAN_WORK)/released/sector); \
	  $(call capture_refused,$(CAPTURE_SCAN_WORK)/released/sector) || \
	  { echo "scan capture self-check: FAIL, release 2.0's sector did not fail the capture as expected"; exit 1; }
	@$(call capture_level,$(CAPTURE_SCAN_WORK)/released/top,abe,9,top,abe_capture_tb,$(CAPTURE_SCAN_RELEASED_TOP) $(CAPTURE_SCAN_RELEASED_SECTOR)); \
	  $(call capture_lines,$(CAPTURE_SCAN_WORK)/released/top); \
	  $(call capture_refused,$(CAPTURE_SCAN_WORK)/released/top) || \
	  { echo "scan capture self-check: FAIL, release 2.0's top did not fail the capture as expected"; exit 1; }
	@echo "scan capture self-check: PASS, release 2.0's sector and top both fail with their held groups loaded"
