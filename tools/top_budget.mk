# BUDGET AT THE TOP LEVEL
# Back-to-back events packed into one sector, run at two rasterizers and at
# one (tests/top_budget). The run script takes the simulator's command up to
# its file list, and builds with Verilator when it is empty
# (make top-budget TOP_BUDGET_SIM=). The four cases run side by side, so each
# simulation gets one thread.
TOP_BUDGET_SIM ?= $(SIM_EXE) sim --top abe_budget_tb -nospecify --threads 1 --build-threads 1 -f
TOP_BUDGET_EVENTS ?= 120
TOP_BUDGET_WORK = $(abspath $(ABE_BUILD))/top_budget

.PHONY: top-budget top-budget-selftest

top-budget: r2-rtl
	@status=0; for rasterizers in 2 1; do \
	  RASTERIZERS=$$rasterizers EVENTS=$(TOP_BUDGET_EVENTS) WORK=$(TOP_BUDGET_WORK)_r$$rasterizers \
	    BUDGET_SIM='$(TOP_BUDGET_SIM)' sh tests/top_budget/run.sh || status=1; \
	done; exit $$status

# The self-check compares the fourth exact result of a short run with a wrong
# value, and the run must then fail on that result.
TOP_BUDGET_SELFTEST = $(TOP_BUDGET_WORK)_r2/selftest

top-budget-selftest: r2-rtl
	@mkdir -p $(TOP_BUDGET_SELFTEST)
	@if RASTERIZERS=2 EVENTS=2 CASES=ring PLUSARGS=+wrong_result=3 WORK=$(TOP_BUDGET_SELFTEST) \
	  BUDGET_SIM='$(TOP_BUDGET_SIM)' sh tests/top_budget/run.sh > $(TOP_BUDGET_SELFTEST)/run.log 2>&1; then \
	  echo "top budget self-check: FAIL, a wrong expected value passed"; exit 1; fi
	@grep -q '^EXACT r2 ring FAIL: MISMATCH .* got .*, expected .* or late$$' $(TOP_BUDGET_SELFTEST)/run.log || { \
	  echo "top budget self-check: FAIL, the run failed for another reason"; tail -5 $(TOP_BUDGET_SELFTEST)/run.log; exit 1; }
	@grep '^EXACT' $(TOP_BUDGET_SELFTEST)/run.log
	@echo "top budget self-check: PASS, a wrong expected value fails the exactness check"
