# TWO-RASTERIZER DERIVATIVE (release 3.0 in work)
# The derivative is release 2.1's RTL (rtl/ with the capture ECO's patch) at
# RASTERIZERS = 2, set in a copy at build time, so that rtl/ and release
# 2.1's netlists stay as released. Its layouts, views and sign-off live in
# build/r2, built by the same flow as release 2.0 with the derivative's
# settings (outline in flow/sector/config_r2.mk and flow/top/config_r2.mk; the
# floorplan, pin, grid and scan scripts place by query from it).
R2_BUILD = build/r2
R2_RTL = $(R2_BUILD)/rtl
R2_RASTERIZERS = 2
R2_DESIGNS = abe_sector abe
R2_CORES ?= 8

.PHONY: r2-rtl r2-designs r2-designs-check

# RTL COPY
# The capture ECO's patch must apply exactly, and the package must set
# RASTERIZERS to 1 in exactly one line, or the build stops.
$(R2_BUILD)/rtl.done: $(call stamp,r2-rtl,$(wildcard rtl/*) $(CAPTURE_PATCH) flow/r2.mk)
	rm -rf $(R2_RTL) $(R2_RTL).new $@
	mkdir -p $(R2_BUILD)
	cp -r rtl $(R2_RTL).new
	patch --forward --batch --fuzz=0 --no-backup-if-mismatch --reject-file=- -p2 -d $(R2_RTL).new \
	  -i $(abspath $(CAPTURE_PATCH)) || { echo "r2: FAIL, $(CAPTURE_PATCH) does not apply to rtl/"; exit 1; }
	test "$$(grep -c '^  localparam int RASTERIZERS = 1;$$' $(R2_RTL).new/abe_pkg.sv)" = 1 || \
	  { echo "r2: FAIL, abe_pkg.sv does not set RASTERIZERS = 1 in one line"; exit 1; }
	sed -i 's/^  localparam int RASTERIZERS = 1;$$/  localparam int RASTERIZERS = $(R2_RASTERIZERS);/' $(R2_RTL).new/abe_pkg.sv
	grep -q '^  localparam int RASTERIZERS = $(R2_RASTERIZERS);$$' $(R2_RTL).new/abe_pkg.sv
	mv $(R2_RTL).new $(R2_RTL)
	touch $@

r2-rtl: $(R2_BUILD)/rtl.done

# DESIGN FILES
r2-designs:
	$(PYTHON) scripts/r2_designs.py designs $(R2_DESIGNS)

r2-designs-check:
	@rm -rf $(R2_BUILD)/designs && mkdir -p $(R2_BUILD)/designs
	@$(PYTHON) scripts/r2_designs.py $(R2_BUILD)/designs $(R2_DESIGNS) > /dev/null
	@status=0; for design in $(R2_DESIGNS); do \
	  diff -u designs/$${design}_r2.json $(R2_BUILD)/designs/$${design}_r2.json || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "r2 designs: PASS, designs/*_r2.json match the generator"; \
	else echo "r2 designs: FAIL, run make r2-designs and commit the result"; exit 1; fi

# FLOW
# make r2-TARGET runs TARGET of the released flow (sector-place, top, ...)
# on the derivative's copy, settings and build folder.
R2_MAKE = $(MAKE) --no-print-directory ABE_BUILD=$(R2_BUILD) ABE_RTL=$(R2_RTL) CORE_PERIOD_NS=7.142 \
  SECTOR_DESIGN=designs/abe_sector_r2.json TOP_DESIGN=designs/abe_r2.json \
  SECTOR_CORES=$(R2_CORES) TOP_CORES=$(R2_CORES) \
  SECTOR_CONFIG=flow/sector/config_r2.mk TOP_CONFIG=flow/top/config_r2.mk \
  SECTOR_CONFIG_MORE=flow/sector/config.mk TOP_CONFIG_MORE=flow/top/config.mk TOP_OUTLINE="3117.52 2079" SECTOR_OUTLINE="1523.76 888.3" \
  TOP_FLAT_PERIODS=7.142 \
  CAPTURE_SCAN_SECTOR_NETLIST=$(R2_BUILD)/abe_sector/results/ihp-sg13g2/abe_sector/eco/6_final.v \
  CAPTURE_SCAN_TOP_NETLIST=$(R2_BUILD)/abe/results/ihp-sg13g2/abe/eco/6_final.v

r2-%: $(R2_BUILD)/rtl.done
	$(R2_MAKE) $*

# SIGN-OFF
# Both levels to GDS, the sign-off command on each in every mode, then the
# project's own checks on the derivative's layouts. -k keeps going past a
# failure, so that one run shows every miss.
R2_CHECKS = lint unit-tests top-check top-timing sector-rules top-rules channels cell-breakdown \
  scan-sector scan-top capture-scan-sector capture-scan-top xprop xprop-netlist \
  reset-assert reset-assert-netlist pin-grid
R2_SIGNOFF_JOBS ?= 6
# --record writes the derivative's rows of runs/signoff.csv (make signoff-r2-record).
R2_SIGNOFF_FLAGS ?=

.PHONY: signoff-r2 signoff-r2-record signoff-r2-sector signoff-r2-top r2-checks

signoff-r2:
	@status=0; \
	$(MAKE) --no-print-directory r2-sector r2-top || status=1; \
	$(MAKE) --no-print-directory -k signoff-r2-sector signoff-r2-top r2-checks || status=1; \
	if [ $$status -eq 0 ]; then echo "make signoff-r2: every step passed"; else echo "make signoff-r2: FAIL, a step failed (above)"; fi; \
	exit $$status

signoff-r2-sector:
	$(SIGNOFF) run signoff/abe_sector_r2.toml -j $(R2_SIGNOFF_JOBS) $(R2_SIGNOFF_FLAGS) --out $(R2_BUILD)/signoff/abe_sector_r2

signoff-r2-top: signoff-r2-sector
	$(SIGNOFF) run signoff/abe_r2.toml -j $(R2_SIGNOFF_JOBS) $(R2_SIGNOFF_FLAGS) --out $(R2_BUILD)/signoff/abe_r2

signoff-r2-record:
	$(MAKE) --no-print-directory signoff-r2 R2_SIGNOFF_FLAGS=--record

r2-checks: $(R2_BUILD)/rtl.done
	$(R2_MAKE) -k $(R2_CHECKS)
