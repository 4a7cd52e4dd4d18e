# FOUR-STATE RUN
# The top's RTL runs from X with the kit's SRAM and cell models, and the bench
# fails on any unknown control output after reset.
XPROP_WORK ?= $(ABE_BUILD)/xprop
XPROP_SEED ?= 1
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_DESIGN)"))["files"]))')
XPROP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XPROP_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
XPROP_MODELS = $(XPROP_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(XPROP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(XPROP_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(XPROP_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(XPROP_CELLS)/sg13g2_stdcell.v $(XPROP_CELLS)/sg13g2_udp.v

# $(call xprop_run,FOLDER,RTL files): the exit status is the simulator's.
xprop_run = mkdir -p $(1) && \
  printf '%s\n' $(2) $(XPROP_MODELS) tests/xprop/abe_xprop_tb.sv > $(1)/files.f && \
  $(SIM_EXE) sim -f $(1)/files.f --top abe_xprop_tb --seed $(XPROP_SEED) -nospecify > $(1)/run.log 2>&1

.PHONY: xprop xprop-selftest

xprop:
	@test -n "$(XPROP_RTL)" || { echo "xprop: FAIL, no RTL files in $(TOP_DESIGN)"; exit 1; }
	@$(call xprop_run,$(XPROP_WORK)/rtl,$(XPROP_RTL)) || { grep -m 5 -i 'error\|fail' $(XPROP_WORK)/rtl/run.log; \
	  echo "xprop: FAIL, see $(XPROP_WORK)/rtl/run.log"; exit 1; }
	@grep '^XPROP PASS' $(XPROP_WORK)/rtl/run.log || { echo "xprop: FAIL, no result line"; exit 1; }

# The same run on the final netlists of both levels, with the kit's cell
# models and no timing.
XPROP_NETLISTS = $(TOP_FINAL)/6_final.v $(SECTOR_FINAL)/6_final.v $(ABE_RTL)/abe_pkg.sv

.PHONY: xprop-netlist
xprop-netlist: $(TOP_FINAL)/6_final.def $(SECTOR_FINAL)/6_final.def
	@$(call xprop_run,$(XPROP_WORK)/netlist,$(XPROP_NETLISTS)) || { grep -m 5 -i 'error\|fail' $(XPROP_WORK)/netlist/run.log; \
	  echo "xprop: FAIL, see $(XPROP_WORK)/netlist/run.log"; exit 1; }
	@grep '^XPROP PASS' $(XPROP_WORK)/netlist/run.log || { echo "xprop: FAIL, no result line"; exit 1; }

# The self-check drops the reset value of res_valid in a copy of the output
# stage, and the run must then fail.
XPROP_FAULT = $(XPROP_WORK)/fault/abe_output_stage.sv

xprop-selftest:
	@mkdir -p $(dir $(XPROP_FAULT))
	@sed "/if (!rst_n) begin/,/end else/{/res_valid <= 1'b0;/d}" $(ABE_RTL)/abe_output_stage.sv > $(XPROP_FAULT)
	@! cmp -s $(ABE_RTL)/abe_output_stage.sv $(XPROP_FAULT) || { echo "xprop self-check: FAIL, the fault did not apply"; exit 1; }
	@if $(call xprop_run,$(XPROP_WORK)/fault,$(patsubst $(ABE_RTL)/abe_output_stage.sv,$(XPROP_FAULT),$(XPROP_RTL))); then \
	  echo "xprop self-check: FAIL, a res_valid without reset passed"; exit 1; fi
	@grep -q '^XPROP FAIL: [1-9][0-9]* unknown' $(XPROP_WORK)/fault/run.log || { echo "xprop self-check: FAIL, the run failed for another reason"; \
	  tail -5 $(XPROP_WORK)/fault/run.log; exit 1; }
	@echo "xprop self-check: PASS, a res_valid without reset is flagged"
