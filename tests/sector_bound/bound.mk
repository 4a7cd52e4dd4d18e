# SECTOR FINISH BOUND
# Each sector's last record against the bound on its work (tests/sector_bound),
# at the RASTERIZERS of ABE_RTL, so that make r2-sector-bound runs it at two.
SECTOR_BOUND_WORK ?= $(abspath $(ABE_BUILD))/sector_bound/check
SECTOR_BOUND_SELFTEST = $(SECTOR_BOUND_WORK)_selftest
SECTOR_BOUND_TIGHTEN ?= --offset=0 --per-track=0

.PHONY: sector-bound sector-bound-selftest sector-budget-r3

sector-bound:
	WORK=$(SECTOR_BOUND_WORK) RTL_DIR=$(abspath $(ABE_RTL)) sh tests/sector_bound/run.sh

# The check runs again on fresh logs with each constant of SECTOR_BOUND_TIGHTEN
# lowered, and it must then fail on more rows than with the constants as given.
sector-bound-selftest:
	@WORK=$(SECTOR_BOUND_SELFTEST) RTL_DIR=$(abspath $(ABE_RTL)) TIGHTEN="$(SECTOR_BOUND_TIGHTEN)" \
	  sh tests/sector_bound/selftest.sh

# RTL COPIES
# rtl/ with the capture patch at RASTERIZERS = N, made as flow/r2.mk makes
# build/r2/rtl, in build/sector_bound/rtl_rN.
SECTOR_BOUND_COPIES = build/sector_bound

$(SECTOR_BOUND_COPIES)/rtl_r%.done: $(wildcard rtl/*) $(CAPTURE_PATCH) tests/sector_bound/bound.mk
	rm -rf $(SECTOR_BOUND_COPIES)/rtl_r$* $(SECTOR_BOUND_COPIES)/rtl_r$*.new $@
	mkdir -p $(SECTOR_BOUND_COPIES)
	cp -r rtl $(SECTOR_BOUND_COPIES)/rtl_r$*.new
	patch --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(SECTOR_BOUND_COPIES)/rtl_r$*.new \
	  -i $(abspath $(CAPTURE_PATCH)) || { echo "sector bound: FAIL, $(CAPTURE_PATCH) does not apply to rtl/"; exit 1; }
	test "$$(grep -c '^  localparam int RASTERIZERS = 1;$$' $(SECTOR_BOUND_COPIES)/rtl_r$*.new/abe_pkg.sv)" = 1 || \
	  { echo "sector bound: FAIL, abe_pkg.sv does not set RASTERIZERS = 1 in one line"; exit 1; }
	sed -i 's/^  localparam int RASTERIZERS = 1;$$/  localparam int RASTERIZERS = $*;/' $(SECTOR_BOUND_COPIES)/rtl_r$*.new/abe_pkg.sv
	grep -q '^  localparam int RASTERIZERS = $*;$$' $(SECTOR_BOUND_COPIES)/rtl_r$*.new/abe_pkg.sv
	mv $(SECTOR_BOUND_COPIES)/rtl_r$*.new $(SECTOR_BOUND_COPIES)/rtl_r$*
	touch $@

# BUDGET AT THREE RASTERIZERS
# The specification's busiest-sector figures at RASTERIZERS = 3, on the sector
# unit test through measure.sh. Where the unit test fails only its grant check,
# which is written for two rasterizers, the figures come from its runs anyway.
sector-budget-r3: $(SECTOR_BOUND_COPIES)/rtl_r3.done
	WORK=$(abspath $(SECTOR_BOUND_COPIES))/budget_r3 RTL_DIR=$(abspath $(SECTOR_BOUND_COPIES))/rtl_r3 sh tests/sector_bound/budget_r3.sh
