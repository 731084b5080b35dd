# Tool-specific parts of the build: synthesis, place and route, equivalence

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
TOOLS_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# Synthesis at the slow corner: LVT first, SLVT beside it, the RVT clock gate
# and the register files' views last.
SYNTH_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT = LVT SLVT
SYNTH_LIBS = $(foreach vt,$(SYNTH_VT), \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(SYNTH_LIB_DIR)/fakeregfile_128x64.lib \
    $(SYNTH_LIB_DIR)/fakeregfile_64x64.lib

# $(call synthesize,OUT_DIR,SDC,RTL files[,TOP])
synthesize = SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(or $(4),blit_engine) \
    $(GATESYN) $(TOOLS_DIR)/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
    || { tail -20 $(1)/synth.log; exit 1; }

# The stock flow, with laypnr in place of openroad
ORFS_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR) YOSYS_EXE=/bin/false

# $(call layout_script,SCRIPT,LOG): a script of OpenROAD commands in laypnr
layout_script = $(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 \
    || { tail -20 $(2); exit 1; }

# Equivalence of the placed netlist with the RTL
# $(call equivalence,WORK_DIR,SYNTH_NETLIST,PLACED_NETLIST,SYNTH_DIR,RTL files[,TOP])
equivalence = SYNTH_LIBS="$(SYNTH_LIBS)" THREADS=$(THREADS) EQUIVALENCE_TOP=$(or $(6),blit_engine) \
    $(TOOLS_DIR)/equivalence.sh $(1) $(2) $(3) $(4)/hints $(5)
