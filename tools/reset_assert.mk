# RESET ASSERTION
# The register list of each level comes from its elaborated RTL, with each
# register's clock domain and reset checked against the synchronizers. The
# bench then pulls the resets in mid-traffic and reads every register before
# the next clk_core edge.
RESET_WORK ?= $(ABE_BUILD)/reset_assert
RESET_SEED ?= 1
RESET_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
RESET_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
RESET_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RESET_MODELS = $(RESET_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(RESET_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(RESET_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(RESET_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  -v $(RESET_CELLS)/sg13g2_stdcell.v $(RESET_CELLS)/sg13g2_udp.v

# The sector's registers take rst_core_n straight from its port. The top's
# take each reset through its synchronizer, and the registers that carry the
# register port across the clocks have no reset at all.
RESET_HELD = u_cfg_port.request_write u_cfg_port.request_address u_cfg_port.request_data u_regs.read_data
RESET_SECTOR = --design $(SECTOR_DESIGN) --domain clk_core:rst_core_n
RESET_TOP = --design $(TOP_DESIGN) --domain clk_core:rst_core_n:u_core_reset --domain clk_cfg:rst_cfg_n:u_cfg_reset \
  $(foreach name,$(RESET_HELD),--held $(name))

# $(call reset_list,FOLDER,list options): the register list and its structural check
reset_list = python3 scripts/check_reset_assert.py $(2) --clock-gate sg13g2_slgcp_1 \
  $(foreach lib,$(RESET_LIBS),--lib $(lib)) --out $(1)

# $(call reset_run,FOLDER,bench,extra files): the bench on the files that the list was made from
reset_run = { cat $(1)/rtl_files.txt; printf '%s\n' $(3) $(RESET_MODELS) +incdir+$(1) tests/reset_assert/$(2).sv; } > $(1)/files.f && \
  $(SIM_EXE) sim -f $(1)/files.f --top $(2) --seed $(RESET_SEED) -nospecify > $(1)/run.log 2>&1

# $(call reset_level,FOLDER,list options,bench,extra files)
reset_level = $(call reset_list,$(1),$(2)) && \
  { $(call reset_run,$(1),$(3),$(4)) || { grep -m 5 'ERROR\|error' $(1)/run.log; \
    echo "reset assertion: FAIL, see $(1)/run.log"; exit 1; }; } && \
  { grep '^RESET ASSERT PASS' $(1)/run.log || { echo "reset assertion: FAIL, no result line in $(1)/run.log"; exit 1; }; }

.PHONY: reset-assert reset-assert-sector reset-assert-top reset-assert-selftest reset-assert-netlist \
  reset-assert-netlist-selftest

reset-assert: reset-assert-sector reset-assert-top

reset-assert-sector:
	@$(call reset_level,$(RESET_WORK)/sector,$(RESET_SECTOR),abe_sector_reset_tb)

reset-assert-top:
	@$(call reset_level,$(RESET_WORK)/top,$(RESET_TOP),abe_reset_tb)

# The self-check feeds the first submodule of a copy of the sector, and the
# input stage of a copy of the top, a reset that passes through a plain flop.
# At each level the list must flag it and the bench must see registers clear
# one edge late. A third copy resets the register-port front end with the
# core as well, which the list must flag and the bench must see as clk_cfg
# registers that change when only rst_core_n falls.
RESET_SECTOR_FAULT = $(RESET_WORK)/sector_fault/abe_sector.sv
RESET_TOP_FAULT = $(RESET_WORK)/top_fault/abe.sv
RESET_CROSS_FAULT = $(RESET_WORK)/cross_fault/abe.sv
RESET_LATE = RESET ASSERT FAIL: [1-9]
RESET_CROSSED = RESET ASSERT FAIL: [0-9]* register bits not cleared, [1-9]

# $(call reset_fault,FOLDER,list options,faulty copy,bench,result pattern,extra files)
reset_fault = if $(call reset_list,$(1),$(2)); then \
    echo "reset assertion self-check: FAIL, the list took the fault in $(3)"; exit 1; fi; \
  if $(call reset_run,$(1),$(4),$(6)); then \
    echo "reset assertion self-check: FAIL, the bench took the fault in $(3)"; exit 1; fi; \
  grep -q '^$(5)' $(1)/run.log || { \
    echo "reset assertion self-check: FAIL, the bench failed on $(3) for another reason"; tail -5 $(1)/run.log; exit 1; }

reset-assert-selftest:
	@mkdir -p $(dir $(RESET_SECTOR_FAULT)) $(dir $(RESET_TOP_FAULT)) $(dir $(RESET_CROSS_FAULT))
	@sed -e '0,/(rst_core_n),/s//(rst_late_n),/' \
	  -e '0,/^);/s//);\n\n  logic rst_late_n;\n  always_ff @(posedge clk_core) rst_late_n <= rst_core_n;/' \
	  $(ABE_RTL)/abe_sector.sv > $(RESET_SECTOR_FAULT)
	@grep -q '(rst_late_n),' $(RESET_SECTOR_FAULT) || { echo "reset assertion self-check: FAIL, the sector fault did not apply"; exit 1; }
	@$(call reset_fault,$(RESET_WORK)/sector_fault,$(RESET_SECTOR) --replace $(ABE_RTL)/abe_sector.sv=$(RESET_SECTOR_FAULT),$(RESET_SECTOR_FAULT),abe_sector_reset_tb,$(RESET_LATE))
	@sed -e '/^  abe_input_stage u_input_stage (/,/^  );/s/(core_rst_n),/(rst_late_n),/' \
	  -e 's/^  logic cfg_rst_n;$$/&\n  logic rst_late_n;\n  always_ff @(posedge clk_core) rst_late_n <= core_rst_n;/' \
	  $(ABE_RTL)/abe.sv > $(RESET_TOP_FAULT)
	@test "$$(grep -c '(rst_late_n),' $(RESET_TOP_FAULT))" = 1 || { echo "reset assertion self-check: FAIL, the top fault did not apply"; exit 1; }
	@$(call reset_fault,$(RESET_WORK)/top_fault,$(RESET_TOP) --replace $(ABE_RTL)/abe.sv=$(RESET_TOP_FAULT),$(RESET_TOP_FAULT),abe_reset_tb,$(RESET_LATE))
	@sed -e '/^  abe_cfg_port u_cfg_port (/,/^  );/s/(cfg_rst_n),/(cfg_rst_n \&\& core_rst_n),/' $(ABE_RTL)/abe.sv > $(RESET_CROSS_FAULT)
	@grep -q '(cfg_rst_n && core_rst_n),' $(RESET_CROSS_FAULT) || { echo "reset assertion self-check: FAIL, the crossing fault did not apply"; exit 1; }
	@$(call reset_fault,$(RESET_WORK)/cross_fault,$(RESET_TOP) --replace $(ABE_RTL)/abe.sv=$(RESET_CROSS_FAULT),$(RESET_CROSS_FAULT),abe_reset_tb,$(RESET_CROSSED))
	@echo "reset assertion self-check: PASS, a reset through a flop is flagged at both levels, and a front end cleared by the core reset at the top"

# FINAL NETLISTS
# The same check on the final netlists of both levels, with the kit's cell
# models and no timing. Each flop is listed on its own, and its clock and
# reset pins are traced back through buffers, inverters and clock gates. The
# netlists can be pointed elsewhere, the hand-off set's for example, with
# RESET_NETLIST_INPUTS emptied so that nothing is rebuilt.
RESET_SECTOR_NETLIST ?= $(SECTOR_FINAL)/6_final.v
RESET_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
RESET_NETLIST_INPUTS ?= $(TOP_FINAL)/6_final.def $(SECTOR_FINAL)/6_final.def
RESET_SECTOR_GATES = --netlist $(RESET_SECTOR_NETLIST) --top abe_sector --domain clk_core:rst_core_n
RESET_TOP_GATES = --netlist $(RESET_TOP_NETLIST) --netlist $(RESET_SECTOR_NETLIST) --top abe \
  --domain clk_core:rst_core_n:u_core_reset --domain clk_cfg:rst_cfg_n:u_cfg_reset $(foreach name,$(RESET_HELD),--held $(name))

reset-assert-netlist: $(RESET_NETLIST_INPUTS)
	@$(call reset_level,$(RESET_WORK)/sector_netlist,$(RESET_SECTOR_GATES),abe_sector_reset_tb,$(ABE_RTL)/abe_pkg.sv)
	@$(call reset_level,$(RESET_WORK)/top_netlist,$(RESET_TOP_GATES),abe_reset_tb,$(ABE_RTL)/abe_pkg.sv)

# The self-check moves the reset pins of the top's input-stage flops, in a
# copy of the top's netlist, to a flop that follows the synchronized reset
# one edge late.
RESET_NETLIST_FAULT = $(RESET_WORK)/netlist_fault/abe.v
RESET_FAULT_GATES = $(subst $(RESET_TOP_NETLIST),$(RESET_NETLIST_FAULT),$(RESET_TOP_GATES))

reset-assert-netlist-selftest: $(RESET_NETLIST_INPUTS)
	@mkdir -p $(dir $(RESET_NETLIST_FAULT))
	@sed -e '/^ sg13g2_sdfrbpq_[0-9]* \\u_input_stage\./,/);/s/\.RESET_B([^)]*)/.RESET_B(reset_late)/' \
	  -e '0,/^ wire /s//&reset_late;\n wire /' \
	  -e "s/^endmodule/ sg13g2_sdfrbpq_1 reset_late_flop (.Q(reset_late), .CLK(clk_core), .D(\\\\u_core_reset.second_stage ), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));\nendmodule/" \
	  $(RESET_TOP_NETLIST) > $(RESET_NETLIST_FAULT)
	@test "$$(grep -c 'RESET_B(reset_late)' $(RESET_NETLIST_FAULT))" -gt 100 || { echo "reset assertion self-check: FAIL, the netlist fault did not apply"; exit 1; }
	@$(call reset_fault,$(RESET_WORK)/netlist_fault,$(RESET_FAULT_GATES),$(RESET_NETLIST_FAULT),abe_reset_tb,$(RESET_LATE),$(ABE_RTL)/abe_pkg.sv)
	@echo "reset assertion self-check: PASS, a late reset to the input stage of the top's netlist is flagged by the list and the bench"
