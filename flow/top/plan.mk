# The top's configuration comes first on the command line and exports the
# outline, the script folders and SCAN_DATA_PINS to the pin plan.
.PHONY: plan
plan:
	$(PNR_EXE) -exit $(PROJECT_ROOT)/scripts/top_pin_plan.tcl
