# TOOL COMMANDS
SYNTH_EXE ?= /usr/local/bin/gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
SIM_EXE ?= /usr/local/bin/poppy
EQUIV_EXE ?= /usr/local/bin/eqcheck

TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  test -x $$tool || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"

# SYNTHESIS
# $(call run_synth,TOP,OUTDIR,SDC,RTL files)
run_synth = $(SYNTH_EXE) --run-record $(2)/synth_record.json $(TOOLS_DIR)synth.tcl $(1) $(2) $(3) $(4)

# PLACE AND ROUTE
# The stock flow runs on the router's own executable. Sign-off times routed
# wires by tables at a late and an early reading, which -plain foretells.
PNR_HOOKS = $(TOOLS_DIR)post_route.tcl $(TOOLS_DIR)clock_trunks.tcl
PNR_FLOW_VARS = OPENROAD_EXE=$(PNR_EXE) PNR_AIM=-plain \
  POST_DETAIL_ROUTE_TCL=$(abspath $(TOOLS_DIR)post_route.tcl) \
  CLOCK_TRUNK_HOOK=$(abspath $(TOOLS_DIR)clock_trunks.tcl) \
  CTS_TOOL_ARGS='$(PNR_CTS_ARGS)'

# The tree builder spends skew on paths unless a bound is given; the top
# balances its own tree to the sector's latency, so the sector's stays even.
PNR_CTS_ARGS = -max_skew 0.15
