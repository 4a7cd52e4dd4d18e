# POWER AND AREA RECOVERY
# The recovery builds both levels with the rules of the released flow, in a
# build folder of its own, from a copy of rtl/ with the patches here applied,
# and with its own settings and sign-off configurations. The released build
# and its sign-off stay as they are.
RECOVERY_BUILD = build/recovery
RECOVERY_RTL = $(RECOVERY_BUILD)/rtl
RECOVERY_PATCHES = $(sort $(wildcard eco/recovery/*.patch))
RECOVERY_HOOKS = $(sort $(wildcard eco/recovery/hooks/*.tcl))

RECOVERY_VARS = ABE_BUILD=$(RECOVERY_BUILD) ABE_RTL=$(RECOVERY_RTL) ECO_ELECTRICAL=1 TOP_ANTENNA_ECO=1 \
  SECTOR_DESIGN=designs/abe_sector_recovery.json TOP_DESIGN=designs/abe_recovery.json \
  SECTOR_CONFIG=eco/recovery/sector_config.mk TOP_CONFIG=eco/recovery/top_config.mk \
  SECTOR_CONFIG_MORE="flow/sector/config.mk $(RECOVERY_HOOKS)" TOP_CONFIG_MORE="flow/top/config.mk $(RECOVERY_HOOKS)" \
  TIES_SECTOR_SIGNOFF=signoff/abe_sector_recovery.toml TIES_TOP_SIGNOFF=signoff/abe_recovery.toml \
  PLATFORM_COPY=$(abspath build/platform)

.PHONY: recovery recovery-rtl recovery-signoff recovery-targets

# RTL
# The copy is made again whenever it is asked for, and replaces the one in
# the build folder only where it differs.
recovery-rtl:
	rm -rf $(RECOVERY_RTL).new
	mkdir -p $(RECOVERY_BUILD)
	cp -r rtl $(RECOVERY_RTL).new
	for patch in $(RECOVERY_PATCHES); do \
	  patch --quiet --forward --batch -p2 -d $(RECOVERY_RTL).new -i $(abspath $$patch) \
	  || { echo "recovery: $$patch does not apply"; exit 1; }; \
	done
	if diff -r -q $(RECOVERY_RTL).new $(RECOVERY_RTL) > /dev/null 2>&1; then rm -rf $(RECOVERY_RTL).new; \
	else rm -rf $(RECOVERY_RTL) && mv $(RECOVERY_RTL).new $(RECOVERY_RTL); fi

# Both levels to GDS, the tie sharing included.
recovery: recovery-rtl
	$(MAKE) --no-print-directory $(RECOVERY_VARS) ties

# Sign-off and the own checks, as make signoff does for the released design.
# The placed sector is also proved equal to the released RTL, so that the
# clock gates are seen to change no output.
recovery-signoff: recovery-rtl
	$(MAKE) --no-print-directory $(RECOVERY_VARS) signoff
	$(MAKE) --no-print-directory $(RECOVERY_VARS) equiv-released equiv-released-selftest
	$(MAKE) --no-print-directory recovery-targets

# Any other target of the flow, on the recovery (for example recovery-sector-place).
recovery-%: recovery-rtl
	$(MAKE) --no-print-directory $(RECOVERY_VARS) $*

# TARGETS
# Placed cells as the cell breakdown counts them, fill and taps apart. The
# power targets are goals in the sign-off configurations.
RECOVERY_CELLS_SECTOR = 18200
RECOVERY_CELLS_TOP = 14700
RECOVERY_CELLS_DESIGN = 87500

recovery-targets:
	$(PYTHON) scripts/recovery_targets.py --sector $(RECOVERY_BUILD)/reports/cells_abe_sector.txt \
	  --top $(RECOVERY_BUILD)/reports/cells_abe.txt --sectors 4 --max-sector $(RECOVERY_CELLS_SECTOR) \
	  --max-top $(RECOVERY_CELLS_TOP) --max-design $(RECOVERY_CELLS_DESIGN)
