# Own sign-off checks: the targets that the sign-off command does not measure

# Speed grade
# Both grades of the two-pipe block share one layout, and each is checked at
# its own core period: its design description gives the simulations' clock,
# and its functional constraints the timing and the power. The one-pipe
# derivative (1p) has the 1.0 GHz grade alone, on a layout of its own.
GRADE ?= $(if $(filter blit_engine_1p,$(DESIGN)),1p,1g2)
GRADE_DESIGN_1g0 := design.json
GRADE_DESIGN_1g2 := design_1g2.json
GRADE_DESIGN_1p := design_1p.json
GRADE_SDC_1g0 := constraints/blit_engine.func.sdc
GRADE_SDC_1g2 := constraints/blit_engine_1g2.func.sdc
GRADE_SDC_1p := constraints/blit_engine.func.sdc
GRADE_TOP_1g0 := blit_engine
GRADE_TOP_1g2 := blit_engine
GRADE_TOP_1p := blit_engine_1p
ifeq ($(GRADE_SDC_$(GRADE)),)
$(error GRADE is '$(GRADE)', and only 1g0, 1g2 and 1p are known)
endif
CHECK_TOP := $(or $(DESIGN),blit_engine)
ifneq ($(CHECK_TOP),$(GRADE_TOP_$(GRADE)))
$(error GRADE $(GRADE) is a grade of $(GRADE_TOP_$(GRADE)), and DESIGN is $(CHECK_TOP))
endif
DESIGN_JSON ?= $(GRADE_DESIGN_$(GRADE))
CHECK_SDC ?= $(abspath $(GRADE_SDC_$(GRADE)))

# Power runs
# Each grade's full-load limit holds at its own period (specification,
# "Power"); the 1.0 GHz grade has none. The derivative's bench runs the one
# pipe on the raster op in its partial run, so that share is reported, not
# judged.
POWER_SCOPE_blit_engine := power_tb/bench/dut
POWER_SCOPE_blit_engine_1p := power_1p_tb/bench/dut
POWER_LIMITS_1g0 :=
POWER_LIMITS_1g2 := CHECK_FULL_LIMIT_MW=76.8 CHECK_FULL_LIMIT_PERIOD_PS=832
POWER_LIMITS_1p := CHECK_FULL_LIMIT_MW=35.3 CHECK_FULL_LIMIT_PERIOD_PS=1000 CHECK_PARTIAL_LIMIT_PCT=none
POWER_SETTINGS := CHECK_SCOPE=$(POWER_SCOPE_$(CHECK_TOP)) $(POWER_LIMITS_$(GRADE))
POWER_LINES := ^power_ratio: \(full load\|idle [0-9]\|the partial\)\|^CHECK

# Each grade keeps its own results, so a folder given on the command line
# takes the grade as a subfolder.
CHECKS_ROOT ?= $(B)/checks
CHECKS_DIR ?= $(CHECKS_ROOT)/$(GRADE)
CHECK_THREADS ?= 4
CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_NETLIST ?= $(RESULTS)/6_final.v
CHECK_STITCH_REPORT ?= $(ORFS_WORK)/logs/asap7/$(CHECK_TOP)/base/4_1_cts.log
CHECK_SPEF ?= $(RESULTS)/6_final.spef
FOUR_STATE_NETLIST ?= $(CHECK_NETLIST)
POWER_DIR := $(CHECKS_DIR)/power

# Run a check script of OpenROAD commands, then show its verdict line
# $(call layout_check,NAME,ENVIRONMENT[,LOG NAME[,LINES SHOWN]])
layout_check = mkdir -p $(CHECKS_DIR) && cd $(CURDIR) && env $(2) CHECK_RESULTS=$(RESULTS) CHECK_SDC=$(CHECK_SDC) \
    $(call layout_script,$(abspath scripts/$(1).tcl),$(CHECKS_DIR)/$(or $(3),$(1)).log) \
    && grep '$(or $(4),^CHECK)' $(CHECKS_DIR)/$(or $(3),$(1)).log

.PHONY: own-checks four-state four-state-netlist gated-flops vt-share scan-shift power-activity power-ratio power-by-unit port-clock \
    hold-buffers utilization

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
	THREADS=$(CHECK_THREADS) scripts/scan_shift.sh --netlist $(CHECK_NETLIST) --design $(DESIGN_JSON) \
	    --report $(CHECK_STITCH_REPORT) --out $(CHECKS_DIR)/scan_shift

# Starting utilization of the outline, from the netlist that the floorplan read
CHECK_SYNTH_NETLIST ?= $(RESULTS)/1_2_yosys.v
utilization:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/utilization.py --netlist $(CHECK_SYNTH_NETLIST) --def $(CHECK_DEF) \
	    --platform $(FLOW_HOME)/platforms/asap7 | tee $(CHECKS_DIR)/utilization.log

# Power ratios
# The activity comes from the same netlist as the layout, so every pin of the
# layout finds its own. CHECK_SPEF=placement estimates parasitics before routing.
power-activity:
	scripts/power_activity.sh --netlist $(CHECK_NETLIST) --design $(DESIGN_JSON) --out $(POWER_DIR)

power-ratio: power-activity
	@$(call layout_check,power_ratio,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_ACTIVITY=$(POWER_DIR) \
	    $(POWER_SETTINGS),,$(POWER_LINES))

# Power of the three runs by unit and class, outside the own checks
# The derivative's full load is set beside one pipe's share of release 1.5's
# at 1.0 GHz: a pipe's units (the mean of its two pipes) and the whole shared part.
POWER_REFERENCE_blit_engine :=
POWER_REFERENCE_blit_engine_1p := scripts/power_by_unit_1_5.csv
POWER_REFERENCE ?= $(POWER_REFERENCE_$(CHECK_TOP))
power-by-unit: power-activity
	@$(call layout_check,power_by_unit,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_ACTIVITY=$(POWER_DIR) \
	    CHECK_SCOPE=$(POWER_SCOPE_$(CHECK_TOP)))
	$(PYTHON) scripts/power_by_unit.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) --work $(POWER_DIR) \
	    --platform $(FLOW_HOME)/platforms/asap7 --out $(POWER_DIR)/power_by_unit.csv \
	    $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))

# Hold buffers by the path they delay, with their power where
# HOLD_ACTIVITY names a workload SAIF from power-activity; a report, not a check
HOLD_ACTIVITY ?=
hold-buffers:
	mkdir -p $(CHECKS_DIR) && CHECK_RESULTS=$(RESULTS) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) \
	    CHECK_SDC=$(CHECK_SDC) CHECK_ACTIVITY=$(HOLD_ACTIVITY) CHECK_WORK=$(CHECKS_DIR) CHECK_SCOPE=$(POWER_SCOPE_$(CHECK_TOP)) \
	    $(call layout_script,$(abspath scripts/hold_buffers.tcl),$(CHECKS_DIR)/hold_buffers.log)
	sed -n '/^class/,$$p' $(CHECKS_DIR)/hold_buffers.log | grep -v '^wrote'

# Clock arrival at the port registers, at the slow and the fast corner
port-clock:
	@status=0; \
	( $(call layout_check,port_clock,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=SS,port_clock_slow) ) || status=1; \
	( $(call layout_check,port_clock,CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_CORNER=FF,port_clock_fast) ) || status=1; \
	exit $$status

# Every check runs, and the target fails after the last one if any failed.
OWN_CHECKS_blit_engine := four-state four-state-netlist gated-flops vt-share scan-shift power-ratio port-clock
OWN_CHECKS_blit_engine_1p := $(OWN_CHECKS_blit_engine) utilization
OWN_CHECKS := $(OWN_CHECKS_$(CHECK_TOP))

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi
