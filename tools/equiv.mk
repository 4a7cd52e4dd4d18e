# EQUIVALENCE
# The sector's placed netlist, scan chains stitched, is proved equal to its
# RTL with scan held off and the scan outputs taken off both sides. The
# checker starts both designs from rst_core_n, because the RTL reads past the
# end of a three-entry queue in states that no reset reaches. It refuses a
# path through a symbolic link and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below.
EQUIV_DIR = $(realpath $(ABE_BUILD))/equiv
EQUIV_SECTOR_DB ?= $(SECTOR_RESULTS)/3_place.odb
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 1200
EQUIV_LIBS = $(realpath $(PDK_ROOT))/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(realpath $(PDK_ROOT))/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(realpath $(PDK_ROOT))/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# $(call equiv_job,FOLDER,TOP,CLOCKS,RESET)
equiv_job = sed -e "s|@TOP@|$(2)|" -e "s|@CLOCKS@|$(foreach clock,$(3),'$(clock)',)|" -e "s|,]|]|" \
  -e "s|@RESET@|$(4)|" -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv_job.yaml.in > $(1)/job.yaml

# $(call equiv_run,FOLDER,TOP): the exit status is the checker's, and only 0
# with a verdict of equivalent passes.
equiv_run = cd $(1); status=0; $(EQUIV_EXE) --config job.yaml > out/eqcheck.txt 2>&1 || status=$$?; \
  grep -h -m 1 'Verdict' out/eqcheck.txt | sed 's/.*Verdict: /equivalence $(2): /' | cut -c 1-300 || \
  echo "equivalence $(2): FAIL, no verdict from the checker"; \
  if [ $$status -eq 0 ] && ! grep -q 'Verdict: EQUIVALENT' out/eqcheck.txt; then status=1; fi; exit $$status

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv-sector equiv-selftest

equiv-sector: sector-place
	@test -f $(EQUIV_SECTOR_DB) || { echo "equivalence abe_sector: FAIL, no placed database $(EQUIV_SECTOR_DB)"; exit 1; }
	@test -n "$(SECTOR_RTL)" || { echo "equivalence abe_sector: FAIL, no RTL files"; exit 1; }
	@rm -rf $(EQUIV_DIR)/sector && mkdir -p $(EQUIV_DIR)/sector/in $(EQUIV_DIR)/sector/out
	@NETLIST_DB=$(EQUIV_SECTOR_DB) NETLIST_FILE=$(EQUIV_DIR)/sector/in/net.v NETLIST_REMOVE_PORTS='scan_out*' \
	  $(PNR_EXE) -exit scripts/write_netlist.tcl > $(EQUIV_DIR)/sector/out/netlist.log 2>&1 || { \
	  tail -5 $(EQUIV_DIR)/sector/out/netlist.log; echo "equivalence abe_sector: FAIL, no netlist"; exit 1; }
	@$(SYNTH_EXE) ref --top abe_sector $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/sector/in/ref.v --findings $(EQUIV_DIR)/sector/in/ref.findings $(abspath $(SECTOR_RTL)) \
	  > $(EQUIV_DIR)/sector/out/reference.log 2>&1 || { grep -m 5 -i error $(EQUIV_DIR)/sector/out/reference.log; \
	  echo "equivalence abe_sector: FAIL, no reference"; exit 1; }
	@$(call equiv_job,$(EQUIV_DIR)/sector,abe_sector,clk_core,rst_core_n)
	@$(call equiv_run,$(EQUIV_DIR)/sector,abe_sector)

# The self-check turns the first two-input NAND of the netlist into a NOR and
# requires the checker to find the difference.
equiv-selftest:
	@test -f $(EQUIV_DIR)/sector/in/net.v || { echo "equivalence self-check: FAIL, run make equiv-sector first"; exit 1; }
	@rm -rf $(EQUIV_DIR)/fault && mkdir -p $(EQUIV_DIR)/fault/in $(EQUIV_DIR)/fault/out
	@cp $(EQUIV_DIR)/sector/in/ref.v $(EQUIV_DIR)/sector/in/ref.v.boxes $(EQUIV_DIR)/fault/in/
	@awk '!done && /^ *sg13g2_nand2_1 / { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	  $(EQUIV_DIR)/sector/in/net.v > $(EQUIV_DIR)/fault/in/net.v
	@! cmp -s $(EQUIV_DIR)/sector/in/net.v $(EQUIV_DIR)/fault/in/net.v || { echo "equivalence self-check: FAIL, the fault did not apply"; exit 1; }
	@$(call equiv_job,$(EQUIV_DIR)/fault,abe_sector,clk_core,rst_core_n)
	@status=0; ( $(call equiv_run,$(EQUIV_DIR)/fault,abe_sector) ) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence self-check: PASS, the broken netlist was found not equivalent"; \
	  else echo "equivalence self-check: FAIL, exit $$status on a broken netlist"; exit 1; fi

# AGAINST THE RELEASED RTL
# Release 2.1's capture ECO (eco/capture) must leave every output as release
# 1.1 gave it, once release 1.1's clock gates take the same test enable. The
# ECO's final sector netlist is proved equal to release 1.1's RTL, which is
# rtl/ with the recovery's patch taken out again and the capture patch put
# in, with registers free, so that the gated flags need not pair with the
# released ones. The self-check synthesizes the capture RTL with the hit
# map's clear left out of one gate's enable, which must be found.
EQUIV_RELEASED_DB ?= $(SECTOR_WORK)/results/ihp-sg13g2/abe_sector/capture/6_final.odb
EQUIV_RELEASED_RTL = $(EQUIV_DIR)/released_rtl
EQUIV_RELEASED_FILES = $(addprefix $(EQUIV_RELEASED_RTL)/,$(notdir $(SECTOR_RTL)))

.PHONY: equiv-released equiv-released-selftest equiv-released-rtl

equiv-released-rtl:
	@rm -rf $(EQUIV_RELEASED_RTL) && mkdir -p $(EQUIV_DIR) && cp -r $(ABE_RTL) $(EQUIV_RELEASED_RTL)
	@patch --quiet --reverse --batch -p2 -d $(EQUIV_RELEASED_RTL) -i $(abspath $(RECOVERY_PATCH)) || { \
	  echo "equivalence with the released RTL: FAIL, $(RECOVERY_PATCH) does not come out of rtl/"; exit 1; }
	@patch --quiet --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(EQUIV_RELEASED_RTL) \
	  -i $(abspath $(CAPTURE_PATCH)) || { echo "equivalence with the released RTL: FAIL, $(CAPTURE_PATCH) does not apply"; exit 1; }

# $(call equiv_against_released,FOLDER)
equiv_against_released = $(SYNTH_EXE) ref --top abe_sector $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(EQUIV_RELEASED_FILES) > $(1)/out/reference.log 2>&1 || { \
  grep -m 5 -i error $(1)/out/reference.log; echo "equivalence with the released RTL: FAIL, no reference"; exit 1; }

equiv-released: equiv-released-rtl
	@test -f $(EQUIV_RELEASED_DB) || { echo "equivalence with the released RTL: FAIL, no final database $(EQUIV_RELEASED_DB)"; exit 1; }
	@rm -rf $(EQUIV_DIR)/released && mkdir -p $(EQUIV_DIR)/released/in $(EQUIV_DIR)/released/out
	@NETLIST_DB=$(EQUIV_RELEASED_DB) NETLIST_FILE=$(EQUIV_DIR)/released/in/net.v NETLIST_REMOVE_PORTS='scan_out*' \
	  $(PNR_EXE) -exit scripts/write_netlist.tcl > $(EQUIV_DIR)/released/out/netlist.log 2>&1 || { \
	  tail -5 $(EQUIV_DIR)/released/out/netlist.log; echo "equivalence with the released RTL: FAIL, no netlist"; exit 1; }
	@$(call equiv_against_released,$(EQUIV_DIR)/released)
	@$(call equiv_job,$(EQUIV_DIR)/released,abe_sector,clk_core,rst_core_n)
	@$(call equiv_run,$(EQUIV_DIR)/released,abe_sector against the released RTL)

EQUIV_FAULT_RTL = $(EQUIV_DIR)/released_fault/rtl
equiv-released-selftest: equiv-released-rtl
	@rm -rf $(EQUIV_DIR)/released_fault && mkdir -p $(EQUIV_DIR)/released_fault/in $(EQUIV_DIR)/released_fault/out $(EQUIV_FAULT_RTL)
	@cp $(SECTOR_RTL) $(EQUIV_FAULT_RTL)/
	@patch --quiet --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(EQUIV_FAULT_RTL) \
	  -i $(abspath $(CAPTURE_PATCH)) || { echo "equivalence self-check: FAIL, $(CAPTURE_PATCH) does not apply"; exit 1; }
	@sed -i 's/|| (slot_start \&\& block \/ 4 != int.(slot_buffer));/;/' $(EQUIV_FAULT_RTL)/abe_hit_map.sv
	@! cmp -s $(ABE_RTL)/abe_hit_map.sv $(EQUIV_FAULT_RTL)/abe_hit_map.sv || { echo "equivalence self-check: FAIL, the fault did not apply"; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_COPY) SRAM_DIR=$(PLATFORM_COPY) NUM_CORES=$(EQUIV_THREADS) \
	  $(call run_synth,abe_sector,$(EQUIV_DIR)/released_fault/out,$(SECTOR_SDC_FILE),$(addprefix $(EQUIV_FAULT_RTL)/,$(notdir $(SECTOR_RTL)))) \
	  > $(EQUIV_DIR)/released_fault/out/synth.log 2>&1 || { echo "equivalence self-check: FAIL, the faulty RTL did not synthesize"; exit 1; }
	@sed -e 's/ scan_in, scan_out,/ scan_in,/' -e '/^  output \[1:0\] scan_out;$$/d' -e 's/\.X(scan_out\[[0-9]\])/.X()/' \
	  $(EQUIV_DIR)/released_fault/out/abe_sector.v > $(EQUIV_DIR)/released_fault/in/net.v
	@! grep -q scan_out $(EQUIV_DIR)/released_fault/in/net.v || { echo "equivalence self-check: FAIL, scan_out is left in the netlist"; exit 1; }
	@$(call equiv_against_released,$(EQUIV_DIR)/released_fault)
	@$(call equiv_job,$(EQUIV_DIR)/released_fault,abe_sector,clk_core,rst_core_n)
	@status=0; ( $(call equiv_run,$(EQUIV_DIR)/released_fault,abe_sector with a broken gate enable) ) || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "equivalence self-check: PASS, a gate enable without its clear was found not equivalent"; \
	  else echo "equivalence self-check: FAIL, exit $$status on a broken gate enable"; exit 1; fi
