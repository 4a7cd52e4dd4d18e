# SCAN SHIFT
# The chains are traced in the final netlist of a level, and the netlist is
# then shifted in the simulator with scan_en and test_mode high. The cell
# models come from the kit's Liberty, so every register updates after all
# clock buffers have switched and no bit is lost behind the clock tree.
SCAN_WORK ?= $(ABE_BUILD)/scan
SCAN_SECTOR_NETLIST ?= $(SECTOR_FINAL)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
SCAN_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
SCAN_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_WORK)/cells.v tests/scan/sg13g2_slgcp_1.sv \
  $(SCAN_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SCAN_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The Liberty has no function for the clock gates, so their model is the project's own.
$(SCAN_WORK)/cells.v: $(firstword $(SCAN_LIBS))
	mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

# $(call scan_trace,FOLDER,TOP,CHAINS,NETLISTS)
scan_trace = python3 scripts/scan_chains.py $(foreach netlist,$(4),--netlist $(netlist)) \
  $(foreach lib,$(SCAN_LIBS),--lib $(lib)) --top $(2) --chains $(3) --out $(1)

# $(call scan_run,FOLDER,BENCH,NETLISTS): the exit status is the simulator's.
scan_run = printf '%s\n' $(3) $(SCAN_MODELS) +incdir+$(1) +incdir+tests/scan tests/scan/$(2).sv > $(1)/files.f && \
  $(SIM_EXE) sim -f $(1)/files.f --top $(2) --seed 1 -nospecify > $(1)/run.log 2>&1

# $(call scan_result,FOLDER): after scan_run, whose status is in $$status
scan_result = grep '^SCAN SHIFT' $(1)/run.log || echo "scan shift: FAIL, no result line in $(1)/run.log"; \
  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/run.log

.PHONY: scan-sector scan-top scan-selftest

scan-sector: sector-final $(SCAN_WORK)/cells.v
	@test -f $(SCAN_SECTOR_NETLIST) || { echo "scan shift: FAIL, no netlist $(SCAN_SECTOR_NETLIST)"; exit 1; }
	@$(call scan_trace,$(SCAN_WORK)/sector,abe_sector,2,$(SCAN_SECTOR_NETLIST))
	@status=0; $(call scan_run,$(SCAN_WORK)/sector,abe_sector_scan_tb,$(SCAN_SECTOR_NETLIST)) || status=$$?; \
	  $(call scan_result,$(SCAN_WORK)/sector)

scan-top: top-final sector-final $(SCAN_WORK)/cells.v
	@test -f $(SCAN_TOP_NETLIST) || { echo "scan shift: FAIL, no netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@test -f $(SCAN_SECTOR_NETLIST) || { echo "scan shift: FAIL, no netlist $(SCAN_SECTOR_NETLIST)"; exit 1; }
	@$(call scan_trace,$(SCAN_WORK)/top,abe,9,$(SCAN_TOP_NETLIST) $(SCAN_SECTOR_NETLIST))
	@status=0; $(call scan_run,$(SCAN_WORK)/top,abe_scan_tb,$(SCAN_TOP_NETLIST) $(SCAN_SECTOR_NETLIST)) || status=$$?; \
	  $(call scan_result,$(SCAN_WORK)/top)

# The self-check takes the sector netlist twice: once with the scan enable of
# its first scan flop tied low, which the trace cannot see and the shift must
# catch, and once with that flop's scan data tied low, which the trace must
# refuse.
SCAN_FAULT = $(SCAN_WORK)/fault

scan-selftest: $(SCAN_WORK)/cells.v
	@test -f $(SCAN_SECTOR_NETLIST) || { echo "scan self-check: FAIL, no netlist $(SCAN_SECTOR_NETLIST)"; exit 1; }
	@mkdir -p $(SCAN_FAULT)/enable $(SCAN_FAULT)/data
	@sed "0,/\.SCE([^)]*)/s//.SCE(1'b0)/" $(SCAN_SECTOR_NETLIST) > $(SCAN_FAULT)/enable/netlist.v
	@! cmp -s $(SCAN_SECTOR_NETLIST) $(SCAN_FAULT)/enable/netlist.v || { echo "scan self-check: FAIL, the enable fault did not apply"; exit 1; }
	@$(call scan_trace,$(SCAN_FAULT)/enable,abe_sector,2,$(SCAN_FAULT)/enable/netlist.v) > /dev/null
	@if $(call scan_run,$(SCAN_FAULT)/enable,abe_sector_scan_tb,$(SCAN_FAULT)/enable/netlist.v); then \
	  echo "scan self-check: FAIL, a flop without scan enable passed the shift"; exit 1; fi
	@grep -q '^SCAN SHIFT FAIL' $(SCAN_FAULT)/enable/run.log || { echo "scan self-check: FAIL, the shift failed for another reason"; exit 1; }
	@sed "0,/\.SCD([^)]*)/s//.SCD(1'b0)/" $(SCAN_SECTOR_NETLIST) > $(SCAN_FAULT)/data/netlist.v
	@! cmp -s $(SCAN_SECTOR_NETLIST) $(SCAN_FAULT)/data/netlist.v || { echo "scan self-check: FAIL, the data fault did not apply"; exit 1; }
	@if $(call scan_trace,$(SCAN_FAULT)/data,abe_sector,2,$(SCAN_FAULT)/data/netlist.v); then \
	  echo "scan self-check: FAIL, a chain cut at a flop passed the trace"; exit 1; fi
	@echo "scan self-check: PASS, a flop without scan enable fails the shift and a cut chain fails the trace"
