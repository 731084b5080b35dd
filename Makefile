# Blit engine build: synthesis to placement, sign-off and the CI run
SHELL := /bin/bash

# The one-pipe derivative (DESIGN=blit_engine_1p) builds in build/1p.
DESIGN ?= blit_engine
BUILD_DIR ?= $(if $(filter blit_engine_1p,$(DESIGN)),build/1p,build)
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME

include tools/tools.mk

B := $(abspath $(BUILD_DIR))
STAMPS := $(B)/stamps

# Design
# DESIGN picks the block that the layout flow builds: the two-pipe blit
# engine, or its one-pipe derivative in a build folder of its own (the -1p
# targets below). The two-pipe block's own checks take each speed grade's
# description from scripts/checks.mk, so DESIGN_JSON is set for the
# derivative alone.
ifeq ($(DESIGN),blit_engine)
LAYOUT_JSON := design.json
FLOW_CONFIGS := flow/config.mk
SDC := constraints/blit_engine.sdc
PIN_PLAN := flow/pin_plan.csv
SUPPLY_PINS := flow/supply_pins.csv
SPARE_LIST := doc/spare_cells.csv
else ifeq ($(DESIGN),blit_engine_1p)
DESIGN_JSON ?= design_1p.json
LAYOUT_JSON := $(DESIGN_JSON)
FLOW_CONFIGS := flow/config_1p.mk flow/config.mk
# The derivative's constraints source the block's from their own folder, so
# every copy that the flow reads has that file beside it.
SDC := constraints/blit_engine_1p.sdc
SDC_SOURCES := constraints/blit_engine.sdc
PIN_PLAN := flow/pin_plan_1p.csv
SUPPLY_PINS := flow/supply_pins_1p.csv
SPARE_LIST := doc/spare_cells_1p.csv
else
$(error DESIGN is '$(DESIGN)', and only blit_engine and blit_engine_1p are known)
endif
FLOW_CONFIG := $(firstword $(FLOW_CONFIGS))

# A build folder holds one design. Synthesis names it in the folder, and
# every step that empties part of a folder refuses one that names another.
check_folder = @test "$$(cat $(B)/design 2>/dev/null || echo $(DESIGN))" = $(DESIGN) \
    || { echo "$(B) holds a build of $$(cat $(B)/design), not of $(DESIGN)"; exit 1; }
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(LAYOUT_JSON)"))["files"]))' 2>/dev/null)

# Content stamps
# Each stage's stamp is named by a hash of its inputs' content and of the
# stage before it, so a stage runs again exactly when something it reads changed.
chain_hash = $(shell printf '%s' '$(1)' | cat - $(2) /dev/null | sha256sum | cut -c1-16)

SYNTH_HASH := $(call chain_hash,$(RTL_FILES) $(SYNTH_VT),$(RTL_FILES) $(SDC) $(SDC_SOURCES) tools/synth.tcl tools/tools.mk)
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH) $(DONT_USE),$(FLOW_CONFIGS) flow/floorplan.tcl flow/scan_query.tcl \
    flow/post_floorplan.tcl flow/scan_swap.tcl flow/pins.tcl $(PIN_PLAN) flow/macros.tcl flow/pdn.tcl)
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
RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# The platform bars every narrow cell (x1p, xp). The LVT delay cells
# HB1xp67 to HB4xp67 stay barred too, and hold repair alone opens them
# (flow/ports.tcl): they give two to four times the delay of a BUFx2 on a
# smaller input pin, so hold repair needs fewer cells.
NARROW_CELLS := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7* \
    *xp67_ASAP7*
DONT_USE := $(NARROW_CELLS) SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFF*_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(ORFS_WORK) BLIT_BUILD=$(B) \
    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOL_ARGS)

.PHONY: all synth floorplan place cts grt route final gds views signoff mutants-1-4 early check-floorplan equivalence spare-list pin-contract \
    pin-plan ir-estimate ci clean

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
	@test -n "$(RTL_FILES)" || { echo "$(LAYOUT_JSON) names no RTL files"; exit 1; }
	$(check_folder)
	rm -rf $(STAMPS)/synth.* $(B)/synth && mkdir -p $(B)/synth $(STAMPS)
	echo $(DESIGN) > $(B)/design
	$(call synthesize,$(B)/synth,$(abspath $(SDC)),$(abspath $(RTL_FILES)),$(DESIGN))
	touch $@

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	$(check_folder)
	rm -rf $(STAMPS)/floorplan.* $(ORFS_WORK) && mkdir -p $(RESULTS)
	cp $(B)/synth/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(if $(SDC_SOURCES),cp $(SDC_SOURCES) $(RESULTS))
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
# Functional modes with views of their own: the 1.2 GHz grade shares the
# two-pipe layout, and the derivative has the 1.0 GHz grade alone.
FUNC_MODES_blit_engine := func func_1g2
FUNC_MODES_blit_engine_1p := func
FUNC_MODES := $(FUNC_MODES_$(DESIGN))
# $(call view,RESULTS,VIEWS,CORNER or all,MODE,KIND)
view = cd $(1) && VIEW_CORNER=$(3) VIEW_MODE=$(4) VIEW_KIND=$(5) BLIT_PLATFORM=$(PLATFORM_DIR) \
    BLIT_RESULTS=$(1) BLIT_VIEWS=$(2) \
    $(call layout_script,$(abspath flow/views.tcl),$(2)_$(5)_$(3)_$(4).log)
# $(call write_views,RESULTS,VIEWS)
write_views = rm -rf $(2) && mkdir -p $(2) \
    && cp $(1)/6_final.gds $(2)/$(DESIGN).gds \
    && cp $(1)/6_final.v $(2)/$(DESIGN).v \
    && cp $(1)/6_final.spef $(2)/$(DESIGN).spef \
    && $(foreach mode,$(FUNC_MODES),$(foreach corner,slow typical fast, \
        $(call view,$(1),$(2),$(corner),$(mode),liberty) &&)) \
    $(call view,$(1),$(2),slow,shift,liberty) \
    && $(call view,$(1),$(2),fast,shift,liberty) \
    && $(call view,$(1),$(2),slow,func,layout) \
    && $(foreach corner,slow typical fast,$(foreach mode,$(FUNC_MODES) shift, \
        $(call view,$(1),$(2),$(corner),$(mode),constraints) &&)) true

$(VIEWS_STAMP): $(FINAL_STAMP)
	rm -f $(STAMPS)/views.*
	$(call write_views,$(RESULTS),$(VIEWS))
	scripts/views_manifest.sh $(VIEWS) $(B) $(FINAL_STAMP) $@ > $(VIEWS)/MANIFEST
	touch $@

# Checks
equivalence: $(PLACE_STAMP)
	$(call equivalence,$(B)/equivalence,$(RESULTS)/1_synth.v,$(RESULTS)/3_place.v,$(B)/synth,$(abspath $(RTL_FILES)),$(DESIGN))

# The two-pipe block is held to the 1.2 GHz grade's constraints, which its
# layout is built for.
EARLY_blit_engine := signoff/blit_engine_1g2.toml
EARLY_blit_engine_1p := signoff/blit_engine_1p.toml -D build=$(BUILD_DIR)
early: $(PLACE_STAMP)
	signoff run $(EARLY_$(DESIGN)) --early $(RESULTS)/3_place.def --out $(B)/signoff/early

# The hand-off LEF's pins against the pin plan, and its supply pins against
# the committed ones (release 1.3's for the two-pipe block): the rows written
# again from the LEF must equal the committed ones
pin-contract: $(VIEWS_STAMP)
	$(PYTHON) scripts/pin_plan.py --lef $(VIEWS)/$(DESIGN).lef --out $(VIEWS)/pin_plan.csv
	$(PYTHON) scripts/pin_plan.py --supplies --lef $(VIEWS)/$(DESIGN).lef --out $(VIEWS)/supply_pins.csv
	diff <(grep -v '^#' $(PIN_PLAN)) <(grep -v '^#' $(VIEWS)/pin_plan.csv) > $(VIEWS)/pin_contract.diff \
	    || { head -5 $(VIEWS)/pin_contract.diff; echo "pin-contract: the LEF's pins differ from the pin plan"; exit 1; }
	diff <(grep -v '^#' $(SUPPLY_PINS)) <(grep -v '^#' $(VIEWS)/supply_pins.csv) > $(VIEWS)/supply_contract.diff \
	    || { head -5 $(VIEWS)/supply_contract.diff; echo "pin-contract: the LEF's supply pins differ from $(SUPPLY_PINS)"; exit 1; }
	@echo "pin-contract: $$(grep -v '^#' $(PIN_PLAN) | tail -n +2 | wc -l) pins and" \
	    "$$(grep -v '^#' $(SUPPLY_PINS) | tail -n +2 | wc -l) supply shapes compared, all equal"

# Pin plan of the derivative from its floorplan
# The register files are placed on the current outline without pins, and the
# plan follows from the die and the read-return column between them. The
# two-pipe block keeps release 1.2's pins, so its plan is never generated again.
PLAN_WORK := $(B)/pin_plan
pin-plan: $(SYNTH_STAMP)
	@test "$(DESIGN)" != blit_engine || { echo "pin-plan: the two-pipe pin plan is release 1.2's"; exit 1; }
	$(check_folder)
	rm -rf $(PLAN_WORK) && mkdir -p $(PLAN_WORK)/results/asap7/$(DESIGN)/base
	cp $(B)/synth/$(DESIGN).v $(PLAN_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.v
	cp $(SDC) $(PLAN_WORK)/results/asap7/$(DESIGN)/base/1_2_yosys.sdc
	$(if $(SDC_SOURCES),cp $(SDC_SOURCES) $(PLAN_WORK)/results/asap7/$(DESIGN)/base)
	$(ORFS) WORK_HOME=$(PLAN_WORK) POST_FLOORPLAN_TCL= do-1_synth do-2_1_floorplan do-2_2_floorplan_macro
	cd $(PLAN_WORK)/results/asap7/$(DESIGN)/base && BLIT_STAGE=2_2_floorplan_macro \
	    $(call layout_script,$(abspath flow/export.tcl),$(PLAN_WORK)/export.log)
	$(PYTHON) scripts/pin_plan.py --floorplan $(PLAN_WORK)/results/asap7/$(DESIGN)/base/2_2_floorplan_macro.def \
	    --out $(PIN_PLAN)

# Spare cell list of the routed layout, for the integration notes
spare-list: $(FINAL_STAMP)
	$(PYTHON) scripts/spare_cells.py --def $(RESULTS)/6_final.def --out $(SPARE_LIST)

check-floorplan: $(PLACE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(FLOW_CONFIG) \
	    --platform $(PLATFORM_DIR) --pin-plan $(PIN_PLAN)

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
	$(check_folder)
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

# One-pipe derivative
# Each target builds the derivative in its own subfolder of the build folder,
# which no target of the two-pipe block empties.
ONE_PIPE = $(MAKE) --no-print-directory DESIGN=blit_engine_1p BUILD_DIR=$(BUILD_DIR)/1p
ONE_PIPE_TARGETS := place-1p gds-1p views-1p equivalence-1p early-1p check-floorplan-1p pin-contract-1p pin-plan-1p
.PHONY: $(ONE_PIPE_TARGETS) signoff-1p

$(ONE_PIPE_TARGETS):
	$(ONE_PIPE) $(patsubst %-1p,%,$@)

# Sign-off of the derivative from its own empty subfolders, then its own
# checks and its pin contract
signoff-1p:
	rm -rf $(addprefix $(B)/1p/,synth orfs equivalence stamps views checks)
	$(ONE_PIPE) views
	status=0; \
	signoff run signoff/blit_engine_1p.toml -j 4 -D build=$(BUILD_DIR)/1p --out $(B)/1p/signoff/blit_engine_1p \
	    $(SIGNOFF_ARGS) || status=1; \
	$(ONE_PIPE) own-checks GRADE=1p || status=1; \
	$(MAKE) pin-contract-1p || status=1; \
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
	signoff run signoff/blit_engine_1p.toml --only lock,design,bench,coverage,mutants -j 4 -D build=$(BUILD_DIR)/1p \
	    --out $(B)/1p/signoff/blit_engine_1p_ci
	$(PYTHON) -m pytest -q tests/model
	$(MAKE) unit
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) place-1p
	$(MAKE) equivalence-1p
	$(MAKE) early-1p
	$(MAKE) check-floorplan-1p

clean:
	$(check_folder)
	rm -rf $(B)/synth $(ORFS_WORK) $(B)/equivalence $(STAMPS) $(B)/views $(B)/activity $(B)/reports

include scripts/checks.mk
include scripts/handoff.mk
include scripts/drc.mk
include scripts/unit.mk
