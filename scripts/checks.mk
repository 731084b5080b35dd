# Own sign-off checks: the targets that the sign-off command does not measure

CHECKS_DIR ?= /var/cache/blit_checks
CHECK_THREADS ?= 4
CHECK_DEF ?= $(RESULTS)/6_final.def

# Run a check script of OpenROAD commands, then show its verdict line
# $(call layout_check,NAME,ENVIRONMENT)
layout_check = mkdir -p $(CHECKS_DIR) && cd $(CURDIR) && env $(2) CHECK_RESULTS=$(RESULTS) \
    $(call layout_script,$(abspath scripts/$(1).tcl),$(CHECKS_DIR)/$(1).log) \
    && grep '^CHECK' $(CHECKS_DIR)/$(1).log

.PHONY: own-checks gated-flops vt-share

gated-flops:
	@$(call layout_check,gated_flops,CHECK_DEF=$(CHECK_DEF))

vt-share:
	@$(call layout_check,vt_share,CHECK_DEF=$(CHECK_DEF))
