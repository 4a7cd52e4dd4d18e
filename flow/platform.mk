include flow/stamps.mk

PLATFORM_SOURCE ?= $(FLOW_HOME)/platforms/ihp-sg13g2
PLATFORM_COPY ?= $(abspath build/platform)
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SECTOR_SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

.PHONY: platform
platform: $(PLATFORM_COPY)/config.mk

# The clock gate with test enable is freed for the wrappers, and the SRAM views
# of the sector join the copy so that every level finds them in one place.
$(PLATFORM_COPY)/config.mk: $(call stamp,platform,$(PLATFORM_SOURCE)/config.mk flow/platform.mk)
	rm -rf $(PLATFORM_COPY)
	mkdir -p $(dir $(PLATFORM_COPY))
	cp -r $(PLATFORM_SOURCE) $(PLATFORM_COPY).tmp
	sed -i '/^sg13g2_slgcp_1 *\\$$/d' $(PLATFORM_COPY).tmp/config.mk
	! grep -n 'sg13g2_slgcp_1' $(PLATFORM_COPY).tmp/config.mk
	for sram in $(SECTOR_SRAMS); do \
	  cp $(SRAM_DIR)/lef/$$sram.lef $(PLATFORM_COPY).tmp/lef/ && \
	  cp $(SRAM_DIR)/gds/$$sram.gds $(PLATFORM_COPY).tmp/gds/ && \
	  cp $(SRAM_DIR)/lib/$$sram\_*.lib $(PLATFORM_COPY).tmp/lib/ || exit 1; \
	done
	mv $(PLATFORM_COPY).tmp $(PLATFORM_COPY)
