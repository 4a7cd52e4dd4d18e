# CONTENT STAMPS
# A stage depends on the stamp of its own scripts and settings, which is
# rewritten only when their content changes. A checkout laid anew over a kept
# build folder then redoes only the stages whose inputs differ.
STAMP_DIR ?= $(abspath build/stamps)

# $(call stamp,NAME,FILES) gives the stamp file of NAME and defines its rule.
stamp = $(eval $(call stamp_rule,$(1),$(2)))$(STAMP_DIR)/$(1).sha256

define stamp_rule
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:
