# Own sign-off checks: the targets that the sign-off command does not measure

# Speed grade
# Both grades share one layout, and each is checked at its own core period:
# its design description gives the simulations' clock, and its functional
# constraints the timing and the power.
GRADE ?= 1g2
GRADE_DESIGN_1g0 := design.json
GRADE_DESIGN_1g2 := design_1g2.json
GRADE_SDC_1g0 := constraints/blit_engine.func.sdc
GRADE_SDC_1g2 := constraints/blit_engine_1g2.func.sdc
ifeq ($(GRADE_SDC_$(GRADE)),)
$(error GRADE is '$(GRADE)', and only 1g0 and 1g2 are known)
endif
DESIGN_JSON ?= $(GRADE_DESIGN_$(GRADE))
CHECK_SDC ?= $(abspath $(GRADE_SDC_$(GRADE)))

# Each grade keeps its own results, so a folder given on the command line
# takes the grade as a subfolder.
CHECKS_ROOT ?= $(B)/checks
CHECKS_DIR ?= $(CHECKS_ROOT)/$(GRADE)
CHECK_THREADS ?= 4
CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_STITCH_REPORT ?= $(ORFS_WORK)/logs/asap7/blit_engine/base/4_1_cts.log
CHECK_SPEF ?= $(RESULTS)/6_final.spef
FOUR_STATE_NETLIST ?= $(CHECK_NETLIST)
POWER_DIR := $(CHECKS_DIR)/power

# Run a check script of OpenROAD commands, then show its verdict line
# $(call layout_check,NAME,ENVIRONMENT[,LOG NAME])
layout_check = mkdir -p $(CHECKS_DIR) && cd $(CURDIR) && env $(2) CHECK_RESULTS=$(RESULTS) CHECK_SDC=$(CHECK_SDC) \
    $(call layout_script,$(abspath scripts/$(1).tcl),$(CHECKS_DIR)/$(or $(3),$(1)).log) \
    && grep '^CHECK' $(CHECKS_DIR)/$(or $(3),$(1)).log

.PHONY: own-checks four-state four-state-netlist gated-flops vt-share scan-shift power-activity power-ratio power-by-unit port-clock hold-buffers

# Four-state reset check on the RTL and on the final netlist, with the same harness
four-state:
	THREADS=$(CHECK_THREADS) scripts/four_state.sh --design $(DESIGN_JSON) --out $(CHECKS_DIR)/four_state

four-state-netlist:
	THREADS=$(CHECK_THREADS) scripts/four_state.sh --netlist $(FOUR_STATE_NETLIST) --design $(DESIGN_JSON) --out $(CHECKS_DIR)/four_state_netlist

gated-flops:
	@$(call layout_check,gated_flops,CHECK_DEF=$(CHECK_DEF))

vt-share:
	@$(call layout_check,vt_share,CHECK_DEF=$(CHECK_DEF))

scan-shift:
	THREADS=$(CHECK_THREADS) scripts/scan_shift.sh --netlist $(CHECK_NETLIST) \
	    --report $(CHECK_STITCH_REPORT) --out $(CHECKS_DIR)/scan_shift

# Power ratios
# The activity comes from the same netlist as the layout, so every pin of the
# layout finds its own. CHECK_SPEF=placement estimates parasitics before routing.
power-activity:
	scripts/power_activity.sh --netlist $(CHECK_NETLIST) --design $(DESIGN_JSON) --out $(POWER_DIR)

power-ratio: power-activity
	@$(call layout_check,power_ratio,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_ACTIVITY=$(POWER_DIR))

# Power of the three runs by unit and class, outside the own checks
power-by-unit: power-activity
	@$(call layout_check,power_by_unit,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_ACTIVITY=$(POWER_DIR))
	$(PYTHON) scripts/power_by_unit.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --work $(POWER_DIR) \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $(POWER_DIR)/power_by_unit.csv

# Hold buffers by the path they delay, with their power where
# HOLD_ACTIVITY names a workload SAIF from power-activity; a report, not a check
HOLD_ACTIVITY ?=
hold-buffers:
	mkdir -p $(CHECKS_DIR) && CHECK_RESULTS=$(RESULTS) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_SDC=$(CHECK_SDC) CHECK_ACTIVITY=$(HOLD_ACTIVITY) CHECK_WORK=$(CHECKS_DIR) \
	    $(call layout_script,$(abspath scripts/hold_buffers.tcl),$(CHECKS_DIR)/hold_buffers.log)
	sed -n '/^class/,$$p' $(CHECKS_DIR)/hold_buffers.log | grep -v '^wrote'

# Clock arrival at the port registers, at the slow and the fast corner
port-clock:
	@status=0; \
	( $(call layout_check,port_clock,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=SS,port_clock_slow) ) || status=1; \
	( $(call layout_check,port_clock,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=FF,port_clock_fast) ) || status=1; \
	exit $$status

# Every check runs, and the target fails after the last one if any failed.
OWN_CHECKS := four-state four-state-netlist gated-flops vt-share scan-shift power-ratio port-clock

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
