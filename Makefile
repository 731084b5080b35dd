# Blit engine build: synthesis to placement, sign-off and the CI run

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
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH),flow/config.mk flow/floorplan.tcl flow/scan_query.tcl \
    flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl)
PLACE_HASH := $(call chain_hash,$(FLOORPLAN_HASH),flow/pins.tcl flow/scan_stitch.tcl flow/place_report.tcl flow/export.tcl flow/picture.tcl)
CTS_HASH := $(call chain_hash,$(PLACE_HASH),flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl)
ROUTE_HASH := $(call chain_hash,$(CTS_HASH),)
FINAL_HASH := $(call chain_hash,$(ROUTE_HASH),)

SYNTH_STAMP := $(STAMPS)/synth.$(SYNTH_HASH)
FLOORPLAN_STAMP := $(STAMPS)/floorplan.$(FLOORPLAN_HASH)
PLACE_STAMP := $(STAMPS)/place.$(PLACE_HASH)
CTS_STAMP := $(STAMPS)/cts.$(CTS_HASH)
ROUTE_STAMP := $(STAMPS)/route.$(ROUTE_HASH)
FINAL_STAMP := $(STAMPS)/final.$(FINAL_HASH)

# Layout flow
ORFS_WORK := $(B)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/blit_engine/base
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFF*_ASAP7_75t_R
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) BLIT_BUILD=$(B) \
    NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)" $(ORFS_TOOL_ARGS)

.PHONY: all synth floorplan place cts route final gds signoff early check-floorplan equivalence ir-estimate ci clean

all: place

synth: $(SYNTH_STAMP)
floorplan: $(FLOORPLAN_STAMP)
place: $(PLACE_STAMP)
cts: $(CTS_STAMP)
route: $(ROUTE_STAMP)
final gds: $(FINAL_STAMP)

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

$(ROUTE_STAMP): $(CTS_STAMP)
	rm -f $(STAMPS)/route.*
	$(ORFS) do-route
	touch $@

$(FINAL_STAMP): $(ROUTE_STAMP)
	rm -f $(STAMPS)/final.*
	$(ORFS) do-finish
	touch $@

# Checks
equivalence: $(PLACE_STAMP)
	$(call equivalence,$(B)/equivalence,$(RESULTS)/1_synth.v,$(RESULTS)/3_place.v,$(B)/synth,$(abspath $(RTL_FILES)))

early: $(PLACE_STAMP)
	signoff run signoff/blit_engine.toml --early $(RESULTS)/3_place.def

check-floorplan: $(PLACE_STAMP)
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config flow/config.mk \
	    --platform $(PLATFORM_DIR)

# Static drop of the placed grid at an assumed activity, outside CI
ir-estimate: $(PLACE_STAMP)
	cd $(RESULTS) && BLIT_PLATFORM=$(PLATFORM_DIR) BLIT_SDC=$(abspath constraints/blit_engine.func.sdc) \
	    BLIT_ACTIVITY=0.2 $(call layout_script,$(abspath flow/ir_estimate.tcl),$(ORFS_WORK)/ir_estimate.log)
	grep -A8 'IR report' $(ORFS_WORK)/ir_estimate.log

signoff: $(FINAL_STAMP)
	signoff run signoff/blit_engine.toml

ci:
	signoff run signoff/blit_engine.toml --only lock,design,bench
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan

clean:
	rm -rf $(B)/synth $(ORFS_WORK) $(B)/equivalence $(STAMPS)
