# CONTENT STAMPS
STAMP_DIR ?= $(abspath $(ABE_BUILD)/stamps)

# $(call stamp,NAME,FILES) gives the stamp file of NAME and defines its rule.
# The stamp is rewritten only when the content of its files changes, not their
# dates, so a fresh checkout over a kept build folder redoes only the stages
# whose inputs differ.
stamp = $(eval $(call stamp_rule,$(1),$(2)))$(STAMP_DIR)/$(1).sha256

define stamp_rule
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:
