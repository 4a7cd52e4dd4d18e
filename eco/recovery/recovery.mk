# POWER AND AREA RECOVERY
# Release 1.2 took the recovery's clock gates into rtl/. The patch here is
# that change against release 1.1, and the proof against the released RTL
# (equiv-released) takes it out of a copy of rtl/ again.
RECOVERY_PATCH = eco/recovery/flag_gates.patch

# GOALS
# The recovery's goals stand in sign-off configurations of their own, apart
# from the release's: power of the sustained workload and placed cells at
# both levels, and the whole design's cells here. Only the checks that give
# the figures of every goal are run, each level in a folder of its own. The
# top's locked goals read the bench's figures too.
RECOVERY_GOALS_OUT = build/signoff-goals
RECOVERY_GOALS_CHECKS = goals,size,placement,power,bench
RECOVERY_CELLS_SECTOR = 18200
RECOVERY_CELLS_TOP = 14700
RECOVERY_CELLS_DESIGN = 87500
RECOVERY_STEPS = recovery-goals-sector recovery-goals-top recovery-targets

.PHONY: recovery-goals $(RECOVERY_STEPS)

# A step that fails while signoff/pending lists it under its own name counts
# as open, as in CI.
recovery-goals:
	@status=0; for step in $(RECOVERY_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then :; \
	  elif grep -q "^$$step[[:space:]]" signoff/pending; then echo "=== $$step is open in signoff/pending"; \
	  else status=1; fi; \
	done; exit $$status

recovery-goals-sector: $(TIES_SECTOR)/6_final.gds
	$(SIGNOFF) run signoff/abe_sector_recovery.toml --only $(RECOVERY_GOALS_CHECKS) -j 8 \
	  --out $(RECOVERY_GOALS_OUT)/abe_sector-recovery

recovery-goals-top: $(TIES_TOP)/6_final.gds
	$(SIGNOFF) run signoff/abe_recovery.toml --only $(RECOVERY_GOALS_CHECKS) -j 8 \
	  --out $(RECOVERY_GOALS_OUT)/abe-recovery

# The cell breakdowns are the own checks' (make ties-checks), of the final
# databases with the tie sharing.
recovery-targets:
	$(PYTHON) scripts/recovery_targets.py --sector $(ABE_BUILD)/reports/cells_abe_sector.txt \
	  --top $(ABE_BUILD)/reports/cells_abe.txt --sectors 4 --max-sector $(RECOVERY_CELLS_SECTOR) \
	  --max-top $(RECOVERY_CELLS_TOP) --max-design $(RECOVERY_CELLS_DESIGN)
