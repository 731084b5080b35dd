# Release 1.4: a metal-only ECO of the routed release 1.3 layout
#
# The patch in eco/ is applied to a copy of the sources, whose synthesis is
# the netlist that equivalence compares the ECO layout with. The change
# itself is made from the 1.3 spare cells on the routed database, and each
# step saves a database of its own.

ECO := $(B)/eco
ECO_SOURCE := $(ECO)/src
ECO_RESULTS := $(ORFS_WORK)/results/asap7/blit_engine/eco
ECO_LOGS := $(ORFS_WORK)/logs/asap7/blit_engine/eco
ECO_REPORTS := $(ORFS_WORK)/reports/asap7/blit_engine/eco
ECO_PATCH := eco/start_refused.patch
ECO_COPIED := design.json rtl tb tests model doc
ECO_RTL = $$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO)/design.json"))["files"]))')

# Routing of the changed nets: M2 to M5, the clock from M4 as in the flow
ECO_LAYERS := M2-M5
ECO_CLOCK_LAYERS := M4-M5

ECO_SOURCE_HASH := $(call chain_hash,eco-source,$(ECO_PATCH) eco/design_json.py $(shell find $(ECO_COPIED) -type f | sort))
ECO_SYNTH_HASH := $(call chain_hash,$(ECO_SOURCE_HASH),$(SDC) tools/synth.tcl tools/tools.mk)
ECO_PLAN_HASH := $(call chain_hash,$(FINAL_HASH),eco/plan.py)
ECO_CONNECT_HASH := $(call chain_hash,$(ECO_PLAN_HASH),eco/connect.tcl)
ECO_ROUTE_HASH := $(call chain_hash,$(ECO_CONNECT_HASH) $(ECO_LAYERS) $(ECO_CLOCK_LAYERS),eco/route.tcl \
    eco/splice_def.py eco/load_def.tcl)
ECO_FINAL_HASH := $(call chain_hash,$(ECO_ROUTE_HASH),flow/final.mk flow/pre_final_report.tcl flow/final_timing.tcl \
    eco/picture.tcl eco/record.py)

ECO_SOURCE_STAMP := $(STAMPS)/eco_source.$(ECO_SOURCE_HASH)
ECO_SYNTH_STAMP := $(STAMPS)/eco_synth.$(ECO_SYNTH_HASH)
ECO_PLAN_STAMP := $(STAMPS)/eco_plan.$(ECO_PLAN_HASH)
ECO_CONNECT_STAMP := $(STAMPS)/eco_connect.$(ECO_CONNECT_HASH)
ECO_ROUTE_STAMP := $(STAMPS)/eco_route.$(ECO_ROUTE_HASH)
ECO_FINAL_STAMP := $(STAMPS)/eco_final.$(ECO_FINAL_HASH)

ECO_ORFS = $(ORFS) FLOW_VARIANT=eco ECO_EDITS=$(ECO)/edits.tcl ECO_LAYERS=$(ECO_LAYERS) \
    ECO_CLOCK_LAYERS=$(ECO_CLOCK_LAYERS)

.PHONY: eco eco-source eco-synth eco-plan eco-connect eco-route eco-views eco-own-checks eco-pin-contract \
    eco-spare-list eco-masks eco-paths eco-mutants

eco: $(ECO_FINAL_STAMP)
eco-source: $(ECO_SOURCE_STAMP)
eco-synth: $(ECO_SYNTH_STAMP)
eco-plan: $(ECO_PLAN_STAMP)
eco-connect: $(ECO_CONNECT_STAMP)
eco-route: $(ECO_ROUTE_STAMP)

# Patched sources
# The copy's design description names its files from the project's root,
# which is where the sign-off command reads it.
$(ECO_SOURCE_STAMP):
	rm -rf $(STAMPS)/eco_source.* $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) $(STAMPS)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 -s -d $(ECO_SOURCE) < $(ECO_PATCH)
	$(PYTHON) eco/design_json.py $(ECO_SOURCE)/design.json $(BUILD_DIR)/eco/src > $(ECO)/design.json
	touch $@

# Synthesis of the patched RTL, the reference of equivalence
# Equivalence pairs registers by their instance names. The layout holds ERROR
# bit 5 in the spare flop that the plan chose, whose name a metal-only change
# keeps (a renamed cell counts as one removed and one added), so the
# reference netlist gives that register the spare's name.
$(ECO_SYNTH_STAMP): $(ECO_SOURCE_STAMP) $(ECO_PLAN_STAMP)
	rm -rf $(STAMPS)/eco_synth.* $(ECO)/synth && mkdir -p $(ECO)/synth
	$(call synthesize,$(ECO)/synth,$(abspath $(SDC)),$(ECO_RTL))
	flop=$$(sed -n 's/^eco_connect {\(spare_g[0-9]*_dff_[0-9]*\)} CLK .*/\1/p' $(ECO)/edits.tcl); \
	sed 's/^\( *[A-Za-z0-9_]* \)\\u_ring_regs\.error\[5\]\$$_DFF_P_ /\1'"$$flop"' /' \
	    $(ECO)/synth/blit_engine.v > $(ECO)/synth/blit_engine_reference.v
	test "$$(grep -c "^ *[A-Za-z0-9_]* $$(sed -n 's/^eco_connect {\(spare_g[0-9]*_dff_[0-9]*\)} CLK .*/\1/p' \
	    $(ECO)/edits.tcl) " $(ECO)/synth/blit_engine_reference.v)" -eq 1 \
	    || { echo "the reference netlist has no register of ERROR bit 5 to rename"; exit 1; }
	touch $@

# Plan: the nets found by function and the spares that take the new logic
$(ECO_PLAN_STAMP): $(FINAL_STAMP)
	rm -f $(STAMPS)/eco_plan.* && mkdir -p $(ECO)
	$(PYTHON) eco/plan.py --netlist $(RESULTS)/6_final.v --def $(RESULTS)/6_final.def \
	    --liberty $(PLATFORM_DIR)/lib/NLDM --chains $(ORFS_WORK)/logs/asap7/blit_engine/base/4_1_cts.log \
	    --chains-out $(ECO)/chains.log --tcl $(ECO)/edits.tcl --record $(ECO)/plan.json --pins $(ECO)/pins.txt \
	    > $(ECO)/plan.log || { cat $(ECO)/plan.log; exit 1; }
	cat $(ECO)/plan.log
	flop=$$(sed -n 's/^eco_connect {\(spare_g[0-9]*_dff_[0-9]*\)} CLK .*/\1/p' $(ECO)/edits.tcl); \
	grep -q "^except = \[\"$$flop\"\]" signoff/blit_engine_eco.toml \
	    || { echo "the plan's flop $$flop is not the one that signoff/blit_engine_eco.toml excepts"; exit 1; }
	touch $@

# Spares joined to the logic in the routed 1.3 database
$(ECO_CONNECT_STAMP): $(ECO_PLAN_STAMP)
	rm -f $(STAMPS)/eco_connect.* && rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) \
	    && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/connect.tcl) RUN_LOG_NAME_STEM=eco_1_connect > $(ECO)/connect.log 2>&1 \
	    || { tail -20 $(ECO)/connect.log; exit 1; }
	touch $@

# The changed nets routed around the others, and their wiring spliced into
# the database of the connect step
$(ECO_ROUTE_STAMP): $(ECO_CONNECT_STAMP)
	rm -f $(STAMPS)/eco_route.*
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/route.tcl) RUN_LOG_NAME_STEM=eco_2_route > $(ECO)/route.log 2>&1 \
	    || { tail -20 $(ECO)/route.log; exit 1; }
	$(PYTHON) eco/splice_def.py --base $(ECO_RESULTS)/eco_1_connect.def --routed $(ECO_RESULTS)/eco_2_route.def \
	    --nets $(ECO_RESULTS)/eco_1_connect.nets --out $(ECO_RESULTS)/eco_3_splice.def
	$(ECO_ORFS) run RUN_SCRIPT=$(abspath eco/load_def.tcl) RUN_LOG_NAME_STEM=eco_3_splice > $(ECO)/splice.log 2>&1 \
	    || { tail -20 $(ECO)/splice.log; exit 1; }
	touch $@

# Final report, extraction, GDS and pictures, as for the start
$(ECO_FINAL_STAMP): $(ECO_ROUTE_STAMP)
	rm -f $(STAMPS)/eco_final.*
	cp $(ECO_RESULTS)/eco_3_splice.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds
	cd $(ECO_RESULTS) && QT_QPA_PLATFORM=offscreen BLIT_PLATFORM=$(PLATFORM_DIR) BLIT_STAGE=6_final \
	    openroad -exit -no_splash $(abspath flow/picture.tcl) > $(ECO)/picture.log 2>&1
	cd $(ECO_RESULTS) && QT_QPA_PLATFORM=offscreen BLIT_PLATFORM=$(PLATFORM_DIR) ECO_PLAN=$(ECO)/plan.json \
	    ECO_NETS=$(ECO_RESULTS)/eco_1_connect.nets openroad -gui -exit -no_splash $(abspath eco/picture.tcl) \
	    > $(ECO)/picture_eco.log 2>&1
	$(PYTHON) eco/record.py --plan $(ECO)/plan.json --start $(RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def \
	    --nets $(ECO_RESULTS)/eco_1_connect.nets --out $(ECO)/record.json
	touch $@

# Hand-made mutants of the new terms against the patched top testbench
# Each one is a patch on the patched sources; a survivor fails the target.
eco-mutants: $(ECO_SOURCE_STAMP)
	rm -rf $(ECO)/mutant_tree && mkdir -p $(ECO)/mutant_tree/signoff
	cp -r $(addprefix $(ECO_SOURCE)/,$(ECO_COPIED)) $(ECO)/mutant_tree/
	cp signoff/blit_engine.toml signoff/blit_engine.limits.toml $(ECO)/mutant_tree/signoff/
	TMPDIR=$(ECO) eco/run_mutants.sh $(ECO)/mutant_tree eco/mutants | tee $(ECO)/mutants.log

# Slack of the changed paths, both modes at SS, TT and FF
eco-paths: $(ECO_FINAL_STAMP)
	@status=0; \
	for mode in func shift; do for corner in SS TT FF; do \
	    ( export REPORT_MODE=$$mode CHECK_CORNER=$$corner CHECK_RESULTS=$(ECO_RESULTS) ECO_PINS=$(ECO)/pins.txt; \
	      $(call layout_script,$(abspath eco/paths.tcl),$(ECO)/paths_$${mode}_$$corner.log) ) || status=1; \
	    grep -h '^PATH\|^CHECK' $(ECO)/paths_$${mode}_$$corner.log; \
	done; done; exit $$status

# Hand-off views of the ECO layout
ECO_VIEWS := $(ECO)/views
ECO_VIEWS_STAMP := $(STAMPS)/eco_views.$(call chain_hash,$(ECO_FINAL_HASH),flow/views.tcl \
    constraints/blit_engine.func.sdc constraints/blit_engine.shift.sdc scripts/views_manifest.sh)

eco-views: $(ECO_VIEWS_STAMP)

$(ECO_VIEWS_STAMP): $(ECO_FINAL_STAMP)
	rm -f $(STAMPS)/eco_views.*
	$(call write_views,$(ECO_RESULTS),$(ECO_VIEWS))
	scripts/views_manifest.sh $(ECO_VIEWS) $(B) $(ECO_FINAL_STAMP) $@ > $(ECO_VIEWS)/MANIFEST
	touch $@

# The project's own checks on the ECO layout, with the patched sources and
# the ring chain one flop longer
eco-own-checks: $(ECO_FINAL_STAMP) $(ECO_SOURCE_STAMP)
	$(MAKE) own-checks RESULTS=$(ECO_RESULTS) CHECKS_DIR=$(CHECKS_DIR)/eco DESIGN_JSON=$(ECO)/design.json \
	    CHECK_STITCH_REPORT=$(ECO)/chains.log

eco-pin-contract: $(ECO_VIEWS_STAMP)
	$(MAKE) pin-contract VIEWS=$(ECO_VIEWS) VIEWS_STAMP=$(ECO_VIEWS_STAMP)

# Masks of the ECO layout against the start's: only V1 to M5 may differ
# (GDS layers M2 20, V1 21, V2 25, M3 30, V3 35, M4 40, V4 45, M5 50)
ECO_MASK_LAYERS := 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0

eco-masks: $(ECO_FINAL_STAMP)
	$(PYTHON) eco/mask_diff.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds blit_engine \
	    --allowed $(ECO_MASK_LAYERS) | tee $(ECO)/masks.log

# Spare list of the ECO layout, with the used cells marked
eco-spare-list: $(ECO_FINAL_STAMP)
	$(PYTHON) scripts/spare_cells.py --def $(ECO_RESULTS)/6_final.def --used \
	    --out doc/spare_cells_1_4.csv
