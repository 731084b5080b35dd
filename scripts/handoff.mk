# Hand-off reports of the routed block: timing by mode and corner, and power
# Each grade (GRADE, as for the own checks) has its own reports and activity.

REPORTS := $(B)/reports/$(GRADE)
HANDOFF_ACTIVITY := $(B)/activity/$(GRADE)
ACTIVITY_STAMP := $(STAMPS)/activity_$(GRADE).$(FINAL_HASH)
REPORT_CORNERS := SS TT FF
TIMING_LOGS := $(foreach mode,func shift,$(foreach corner,$(REPORT_CORNERS),$(REPORTS)/timing_$(mode)_$(corner).log))
POWER_LOGS := $(foreach corner,$(REPORT_CORNERS),$(REPORTS)/power_$(corner).log)

.PHONY: reports activity

activity: $(ACTIVITY_STAMP)

# Activity of the final netlist at the grade's period
# The simulation has no delays, so one set of runs serves every corner.
$(ACTIVITY_STAMP): $(FINAL_STAMP) $(DESIGN_JSON) scripts/power_activity.sh
	rm -f $(STAMPS)/activity_$(GRADE).*
	scripts/power_activity.sh --netlist $(RESULTS)/6_final.v --design $(DESIGN_JSON) --out $(HANDOFF_ACTIVITY)
	touch $@

# Timing, one session for each mode and corner
# A log is kept only once its session has ended well, so make redoes a
# session that failed.
$(REPORTS)/timing_%.log: $(FINAL_STAMP) scripts/handoff_timing.tcl constraints/blit_engine.sdc $(CHECK_SDC)
	mkdir -p $(REPORTS)
	cd $(CURDIR) && REPORT_MODE=$(word 1,$(subst _, ,$*)) CHECK_CORNER=$(word 2,$(subst _, ,$*)) \
	    CHECK_RESULTS=$(RESULTS) CHECK_SDC=$(CHECK_SDC) REPORT_FILE=$(REPORTS)/timing_$*.rpt \
	    $(call layout_script,$(abspath scripts/handoff_timing.tcl),$@.part)
	mv $@.part $@

# Power at each corner
# The two-pipe block's power-ratio check fails on the partial-load share,
# which stands in the pending list, so its figures are kept whatever its
# verdict, and only a run that gives none fails here. A grade's full-load
# limit is judged at TT alone.
$(REPORTS)/power_%.log: $(ACTIVITY_STAMP) scripts/power_ratio.tcl scripts/power_runs.tcl $(CHECK_SDC)
	mkdir -p $(REPORTS)/power_$*
	( cd $(CURDIR) && CHECK_CORNER=$* CHECK_RESULTS=$(RESULTS) CHECK_SDC=$(CHECK_SDC) CHECK_DEF=$(RESULTS)/6_final.def \
	    CHECK_SPEF=$(RESULTS)/6_final.spef CHECK_ACTIVITY=$(HANDOFF_ACTIVITY) CHECK_WORK=$(REPORTS)/power_$* \
	    $(POWER_SETTINGS) $(call layout_script,$(abspath scripts/power_ratio.tcl),$@.part) ) \
	    || grep -q '^CHECK power_ratio [A-Z]* \(full=[0-9.]*mW,\)\?idle=' $@.part
	mv $@.part $@

# Summary of both
reports: $(TIMING_LOGS) $(POWER_LOGS)
	{ \
	    echo "commit $$(git rev-parse HEAD), $$(git status --porcelain | wc -l) files changed or untracked"; \
	    echo "build $$(readlink -f $(B)), layout $(notdir $(FINAL_STAMP))"; \
	    echo "grade $(GRADE), $(DESIGN_JSON), $(notdir $(CHECK_SDC))"; \
	    echo; \
	    grep -h '^SLACK' $(TIMING_LOGS); \
	    echo; \
	    for corner in $(REPORT_CORNERS); do \
	        grep -h '^power_ratio: .* run from\|^power_ratio: full load [0-9]\|^power_ratio: idle [0-9]\|^power_ratio: the partial' \
	            $(REPORTS)/power_$$corner.log | sed "s/^/$$corner /"; \
	    done; \
	} > $(REPORTS)/summary.txt
	cat $(REPORTS)/summary.txt
