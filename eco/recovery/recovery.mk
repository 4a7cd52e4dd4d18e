# POWER AND AREA RECOVERY
# Release 1.2 took the recovery's clock gates into rtl/. The patch here is
# that change against release 1.1, and the proof against the released RTL
# (equiv-released) takes it out of a copy of rtl/ again.
RECOVERY_PATCH = eco/recovery/flag_gates.patch

# GOALS OF RELEASE 2.0
# Power of the sustained workload at 140 MHz and placed cells stand as goals
# in the 140 MHz sign-off configurations of both levels (release 1.2 plus
# 5%); the whole design's placed cells are judged here from the cell
# breakdowns of the own checks (make ties-checks), four sectors and the top.
GOAL_CELLS_SECTOR = 19650
GOAL_CELLS_TOP = 16400
GOAL_CELLS_DESIGN = 95000

.PHONY: design-cells

design-cells:
	$(PYTHON) scripts/cell_goals.py --sector $(ABE_BUILD)/reports/cells_abe_sector.txt \
	  --top $(ABE_BUILD)/reports/cells_abe.txt --sectors 4 --max-sector $(GOAL_CELLS_SECTOR) \
	  --max-top $(GOAL_CELLS_TOP) --max-design $(GOAL_CELLS_DESIGN)
