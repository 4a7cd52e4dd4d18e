# RESET ASSERTION
# The register list comes from the elaborated sector RTL; the bench then pulls
# rst_core_n in mid-traffic and reads every register before the next edge.
RESET_WORK ?= build/reset_assert
RESET_SEED ?= 1
RESET_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
RESET_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_MODELS = $(RESET_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(RESET_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RESET_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(RESET_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(RESET_CELLS)/sg13g2_stdcell.v $(RESET_CELLS)/sg13g2_udp.v

# $(call reset_list,FOLDER,extra options): the register list and its structural check
reset_list = python3 scripts/check_reset_assert.py --design designs/abe_sector.json \
  $(foreach lib,$(RESET_LIBS),--lib $(lib)) --out $(1) $(2)

# $(call reset_run,FOLDER): the bench on the files that the list was made from
reset_run = { cat $(1)/rtl_files.txt; printf '%s\n' $(RESET_MODELS) +incdir+$(1) \
  tests/reset_assert/abe_sector_reset_tb.sv; } > $(1)/files.f && \
  $(SIM_EXE) sim -f $(1)/files.f --top abe_sector_reset_tb --seed $(RESET_SEED) -nospecify > $(1)/run.log 2>&1

.PHONY: reset-assert reset-assert-selftest

reset-assert:
	@$(call reset_list,$(RESET_WORK)/rtl,)
	@$(call reset_run,$(RESET_WORK)/rtl) || { grep -m 5 'ERROR\|error' $(RESET_WORK)/rtl/run.log; \
	  echo "reset assertion: FAIL, see $(RESET_WORK)/rtl/run.log"; exit 1; }
	@grep '^RESET ASSERT PASS' $(RESET_WORK)/rtl/run.log || { echo "reset assertion: FAIL, no result line"; exit 1; }

# The self-check feeds the first submodule of a copy of the sector a reset
# that passes through a plain flop. The list must flag it and the bench must
# see its registers clear one edge late.
RESET_FAULT = $(RESET_WORK)/fault/abe_sector.sv

reset-assert-selftest:
	@mkdir -p $(dir $(RESET_FAULT))
	@sed -e '0,/(rst_core_n),/s//(rst_late_n),/' \
	  -e '0,/^);/s//);\n\n  logic rst_late_n;\n  always_ff @(posedge clk_core) rst_late_n <= rst_core_n;/' \
	  rtl/abe_sector.sv > $(RESET_FAULT)
	@grep -q '(rst_late_n),' $(RESET_FAULT) || { echo "reset assertion self-check: FAIL, the fault did not apply"; exit 1; }
	@if $(call reset_list,$(RESET_WORK)/fault,--replace rtl/abe_sector.sv=$(RESET_FAULT)); then \
	  echo "reset assertion self-check: FAIL, the list took a delayed reset"; exit 1; fi
	@if $(call reset_run,$(RESET_WORK)/fault); then \
	  echo "reset assertion self-check: FAIL, the bench took a delayed reset"; exit 1; fi
	@grep -q '^RESET ASSERT FAIL: [1-9]' $(RESET_WORK)/fault/run.log || { \
	  echo "reset assertion self-check: FAIL, the bench failed for another reason"; tail -5 $(RESET_WORK)/fault/run.log; exit 1; }
	@echo "reset assertion self-check: PASS, a reset through a flop is flagged by the list and the bench"
