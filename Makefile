# Blit engine build: synthesis to placement, sign-off and the CI run
SHELL := /bin/bash

BUILD_DIR ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include tools/tools.mk

B := $(abspath $(BUILD_DIR))
STAMPS := $(B)/stamps
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
SDC := constraints/blit_engine.sdc

# Content stamps
# Each stage's stamp is named by a hash of its inputs' content and of the
# stage before it, so a stage runs again exactly when something it reads changed.
chain_hash = $(shell printf '%s' '$(1)' | cat - $(2) /dev/null | sha256sum | cut -c1-16)

SYNTH_HASH := $(call chain_hash,$(RTL_FILES) $(SYNTH_VT),$(RTL_FILES) $(SDC) tools/synth.tcl tools/tools.mk)
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH) $(DONT_USE),flow/config.mk flow/floorplan.tcl flow/scan_query.tcl \
    flow/post_floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pin_plan.csv flow/macros.tcl flow/pdn.tcl)
PLACE_HASH := $(call chain_hash,$(FLOORPLAN_HASH),flow/spares.tcl flow/global_place.tcl flow/ports.tcl \
    flow/scan_stitch.tcl flow/place_report.tcl flow/export.tcl flow/picture.tcl)
CTS_HASH := $(call chain_hash,$(PLACE_HASH),flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl \
    flow/scan_restitch.tcl)
GRT_HASH := $(call chain_hash,$(CTS_HASH),flow/route.mk flow/pre_global_route.tcl)
ROUTE_HASH := $(call chain_hash,$(GRT_HASH),flow/pre_detail_route.tcl)
FINAL_HASH := $(call chain_hash,$(ROUTE_HASH),flow/final.mk flow/pre_final_report.tcl flow/final_timing.tcl \
    flow/spare_picture.tcl)
VIEWS_HASH := $(call chain_hash,$(FINAL_HASH),flow/views.tcl constraints/blit_engine.func.sdc \
    constraints/blit_engine_1g2.func.sdc constraints/blit_engine.sdc \
    constraints/blit_engine.shift.sdc scripts/views_manifest.sh)

SYNTH_STAMP := $(STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP := $(STAMPS)/place.$(PLACE_HASH)
CTS_STAMP := $(STAMPS)/cts.$(CTS_HASH)
GRT_STAMP := $(STAMPS)/grt.$(GRT_HASH)
ROUTE_STAMP := $(STAMPS)/route.$(ROUTE_HASH)
FINAL_STAMP := $(STAMPS)/final.$(FINAL_HASH)
VIEWS_STAMP := $(STAMPS)/views.$(VIEWS_HASH)

# Layout flow
ORFS_WORK := $(B)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/blit_engine/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The platform bars every narrow cell (x1p, xp). The LVT delay cells
# HB1xp67 to HB4xp67 stay barred too, and hold repair alone opens them
# (flow/ports.tcl): they give two to four times the delay of a BUFx2 on a
# smaller input pin, so hold repair needs fewer cells.
NARROW_CELLS := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
    *xp67_ASAP7*
DONT_USE := $(NARROW_CELLS) SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFF*_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) BLIT_BUILD=$(B) \
    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOL_ARGS)

.PHONY: all synth floorplan place cts grt route final gds views signoff mutants-1-4 early check-floorplan equivalence spare-list pin-contract \
    ir-estimate ci clean

all: place

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
grt: $(GRT_STAMP)
route: $(ROUTE_STAMP)
final gds: $(FINAL_STAMP)
views: $(VIEWS_STAMP)

$(SYNTH_STAMP):
	@test -n "$(RTL_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	rm -rf $(STAMPS)/synth.* $(B)/synth && mkdir -p $(B)/synth $(STAMPS)
	$(call synthesize,$(B)/synth,$(abspath $(SDC)),$(abspath $(RTL_FILES)))
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	rm -rf $(STAMPS)/floorplan.* $(ORFS_WORK) && mkdir -p $(RESULTS)
	cp $(B)/synth/blit_engine.v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(ORFS) do-floorplan
	touch $@

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(STAMPS)/place.*
	$(ORFS) do-place
	cd $(RESULTS) && BLIT_STAGE=1_synth $(call layout_script,$(abspath flow/export.tcl),$(ORFS_WORK)/export_synth.log)
	cd $(RESULTS) && BLIT_STAGE=3_place $(call layout_script,$(abspath flow/export.tcl),$(ORFS_WORK)/export_place.log)
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen BLIT_PLATFORM=$(PLATFORM_DIR) \
	    openroad -exit -no_splash $(abspath flow/picture.tcl) > $(ORFS_WORK)/picture.log 2>&1
	touch $@

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(STAMPS)/cts.*
	$(ORFS) do-cts
	touch $@

$(GRT_STAMP): $(CTS_STAMP)
	rm -f $(STAMPS)/grt.*
	$(ORFS) do-5_1_grt
	touch $@

$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(STAMPS)/route.*
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Final report, GDS and picture
$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMPS)/final.*
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(PYTHON) scripts/gds_fixed_dates.py $(RESULTS)/6_final.gds
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen BLIT_PLATFORM=$(PLATFORM_DIR) BLIT_STAGE=6_final \
	    openroad -exit -no_splash $(abspath flow/picture.tcl) > $(ORFS_WORK)/picture_final.log 2>&1
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen BLIT_PLATFORM=$(PLATFORM_DIR) \
	    openroad -gui -exit -no_splash $(abspath flow/spare_picture.tcl) > $(ORFS_WORK)/picture_spares.log 2>&1
	touch $@

# Hand-off views
# Each timing view is written in a session that holds only its own corner, and
# so is each corner's constraints view, whose input drivers then name that
# corner's library. The platform has one set of extraction rules, so one SPEF
# serves every corner.
VIEWS := $(B)/views
# $(call view,RESULTS,VIEWS,CORNER or all,MODE,KIND)
view = cd $(1) && VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_KIND=$(5) BLIT_PLATFORM=$(PLATFORM_DIR) \
    BLIT_RESULTS=$(1) BLIT_VIEWS=$(2) \
    $(call layout_script,$(abspath flow/views.tcl),$(2)_$(5)_$(3)_$(4).log)
# $(call write_views,RESULTS,VIEWS)
write_views = rm -rf $(2) && mkdir -p $(2) \
    && cp $(1)/6_final.gds $(2)/blit_engine.gds \
    && cp $(1)/6_final.v $(2)/blit_engine.v \
    && cp $(1)/6_final.spef $(2)/blit_engine.spef \
    && $(call view,$(1),$(2),slow,func,liberty) \
    && $(call view,$(1),$(2),typical,func,liberty) \
    && $(call view,$(1),$(2),fast,func,liberty) \
    && $(call view,$(1),$(2),slow,func_1g2,liberty) \
    && $(call view,$(1),$(2),typical,func_1g2,liberty) \
    && $(call view,$(1),$(2),fast,func_1g2,liberty) \
    && $(call view,$(1),$(2),slow,shift,liberty) \
    && $(call view,$(1),$(2),fast,shift,liberty) \
    && $(call view,$(1),$(2),slow,func,layout) \
    && $(foreach corner,slow typical fast,$(foreach mode,func func_1g2 shift, \
        $(call view,$(1),$(2),$(corner),$(mode),constraints) &&)) true

$(VIEWS_STAMP): $(FINAL_STAMP)
	rm -f $(STAMPS)/views.*
	$(call write_views,$(RESULTS),$(VIEWS))
	scripts/views_manifest.sh $(VIEWS) $(B) $(FINAL_STAMP) $@ > $(VIEWS)/MANIFEST
	touch $@

# Checks
equivalence: $(PLACE_STAMP)
	$(call equivalence,$(B)/equivalence,$(RESULTS)/1_synth.v,$(RESULTS)/3_place.v,$(B)/synth,$(abspath $(RTL_FILES)))

early: $(PLACE_STAMP)
	signoff run signoff/blit_engine_1g2.toml --early $(RESULTS)/3_place.def --out $(B)/signoff/early

# The hand-off LEF's pins against the pin plan, and its supply pins against
# release 1.3's: the rows written again from the LEF must equal the committed ones
pin-contract: $(VIEWS_STAMP)
	$(PYTHON) scripts/pin_plan.py --lef $(VIEWS)/blit_engine.lef --out $(VIEWS)/pin_plan.csv
	$(PYTHON) scripts/pin_plan.py --supplies --lef $(VIEWS)/blit_engine.lef --out $(VIEWS)/supply_pins.csv
	diff <(grep -v '^#' flow/pin_plan.csv) <(grep -v '^#' $(VIEWS)/pin_plan.csv) > $(VIEWS)/pin_contract.diff \
	    || { head -5 $(VIEWS)/pin_contract.diff; echo "pin-contract: the LEF's pins differ from the pin plan"; exit 1; }
	diff <(grep -v '^#' flow/supply_pins.csv) <(grep -v '^#' $(VIEWS)/supply_pins.csv) > $(VIEWS)/supply_contract.diff \
	    || { head -5 $(VIEWS)/supply_contract.diff; echo "pin-contract: the LEF's supply pins differ from release 1.3's"; exit 1; }
	@echo "pin-contract: $$(grep -v '^#' flow/pin_plan.csv | tail -n +2 | wc -l) pins and" \
	    "$$(grep -v '^#' flow/supply_pins.csv | tail -n +2 | wc -l) supply shapes compared, all equal"

# Spare cell list of the routed layout, for the integration notes
spare-list: $(FINAL_STAMP)
	$(PYTHON) scripts/spare_cells.py --def $(RESULTS)/6_final.def --out doc/spare_cells.csv

check-floorplan: $(PLACE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	    --platform $(PLATFORM_DIR)

# Static drop of the placed grid at an assumed activity, outside CI
ir-estimate: $(PLACE_STAMP)
	cd $(RESULTS) && BLIT_PLATFORM=$(PLATFORM_DIR) BLIT_SDC=$(abspath constraints/blit_engine.func.sdc) \
	    BLIT_ACTIVITY=0.2 $(call layout_script,$(abspath flow/ir_estimate.tcl),$(ORFS_WORK)/ir_estimate.log)
	grep -A8 'IR report' $(ORFS_WORK)/ir_estimate.log

# Full sign-off from an empty build folder: the layout, its views, and for
# each grade the sign-off command and the project's own checks at the grade's
# period; then the pin contract and the hand-made mutants of release 1.4's
# terms. The two sign-off runs go one after the other, since both together do
# not fit in memory.
signoff:
	rm -rf $(B)/synth $(ORFS_WORK) $(B)/equivalence $(STAMPS) $(B)/views $(B)/mutants_1_4 $(B)/checks
	$(MAKE) views
	status=0; \
	$(MAKE) mutants-1-4 > $(B)/mutants_1_4.log 2>&1 & mutants=$$!; \
	signoff run signoff/blit_engine_1g2.toml -j 4 -D build=$(BUILD_DIR) --out $(B)/signoff/blit_engine_1g2 \
	    $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks GRADE=1g2 || status=1; \
	signoff run signoff/blit_engine.toml -j 4 -D build=$(BUILD_DIR) --out $(B)/signoff/blit_engine \
	    $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks GRADE=1g0 || status=1; \
	$(MAKE) pin-contract || status=1; \
	wait $$mutants || status=1; \
	cat $(B)/mutants_1_4.log; \
	exit $$status

# Hand-made mutants of release 1.4's terms against the top testbench
# Each one is a patch on the sources; a survivor fails the target.
mutants-1-4:
	rm -rf $(B)/mutants_1_4 && mkdir -p $(B)/mutants_1_4
	TMPDIR=$(B)/mutants_1_4 scripts/run_mutants.sh . tests/mutants_1_4 | tee $(B)/mutants_1_4/mutants.log

ci:
	signoff run signoff/blit_engine_1g2.toml --only lock,design,bench,coverage,mutants -j 4 -D build=$(BUILD_DIR) \
	    --out $(B)/signoff/blit_engine_1g2_ci
	signoff run signoff/blit_engine.toml --only lock,design,bench -j 4 -D build=$(BUILD_DIR) \
	    --out $(B)/signoff/blit_engine_ci
	$(PYTHON) -m pytest -q tests/model
	$(MAKE) unit
	$(MAKE) one-pipe
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(B)/synth $(ORFS_WORK) $(B)/equivalence $(STAMPS) $(B)/views $(B)/activity $(B)/reports

include scripts/checks.mk
include scripts/handoff.mk
include scripts/drc.mk
include scripts/unit.mk
