# Unit testbenches, the handshake testbench and the one-pipe build, in the simulator

UNIT_DIR = $(B)/unit
UNIT_THREADS ?= 4
UNIT_MODELS = $(UNIT_DIR)/cells.v $(wildcard tb/models/*.sv)

UNIT_BENCHES := combiner_hold_tb combiner_tb out_buffer_tb out_order_gate_tb out_signature_tb \
    slice_decoder_tb slice_encoder_tb top_crossing_tb top_passthrough_tb top_ports_tb top_ring_tb \
    top_sequencer_tb

HANDSHAKE_FILES := tb/bench_pkg.sv tb/ring_host.sv tb/span_source.sv tb/compressed_source.sv \
    tb/compressed_sink.sv tb/read_return_checker.sv tests/handshake_tb.sv
HANDSHAKE_TESTS := ack_with_core_reset core_reset_after_ack ring_reset_after_ack start_in_stale_ack last_words_apart

# $(call unit_run,LOG NAME,TOP,RTL FILES,BENCH FILES AND PLUSARGS)
# A run passes when its bench printed BENCH PASS, with no BENCH FAIL, no
# simulator error and a clean exit. Every run is judged, and the caller
# collects the names of those that failed.
unit_run = log=$(UNIT_DIR)/$(1).log; rm -f $$log; \
    tools/unit_sim.sh $$log $(2) 1 $(UNIT_THREADS) $(UNIT_MODELS) $(3) $(4); \
    if [ -s $$log ] && grep -q '^BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '^SIM_ERROR' $$log \
        && grep -qx 'SIM_EXIT 0' $$log; then \
        echo "UNIT $(1) PASS"; \
    else \
        echo "UNIT $(1) FAIL ($$log)"; \
        grep -e MISMATCH -e FAIL -e '^SIM_ERROR' -e 'rror' $$log | head -5; \
        failed="$$failed $(1)"; \
    fi

.PHONY: unit unit-vectors handshake one-pipe

$(UNIT_DIR)/cells.v:
	mkdir -p $(UNIT_DIR)
	$(PYTHON) scripts/cell_models.py --stdcell $(FLOW_HOME)/platforms/asap7/verilog/stdcell --out $@

# Vectors of the two codec testbenches, from the reference model
unit-vectors:
	rm -rf $(UNIT_DIR)/slice_decoder_tb $(UNIT_DIR)/slice_encoder_tb
	$(PYTHON) tb/unit/slice_decoder_vectors.py $(UNIT_DIR)/slice_decoder_tb > /dev/null
	$(PYTHON) tb/unit/slice_encoder_vectors.py $(UNIT_DIR)/slice_encoder_tb > /dev/null

unit: $(UNIT_DIR)/cells.v unit-vectors
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	    $(call unit_run,$$bench,$$bench,$(RTL_FILES),tb/unit/$$bench.sv +vectors=$(UNIT_DIR)/$$bench); \
	done; \
	for test in $(HANDSHAKE_TESTS); do \
	    $(call unit_run,handshake_$$test,handshake_tb,$(RTL_FILES),$(HANDSHAKE_FILES) +test=$$test); \
	done; \
	if [ -n "$$failed" ]; then echo "unit runs failed:$$failed"; exit 1; fi

# The handshake testbench's runs alone
handshake: $(UNIT_DIR)/cells.v
	@failed=""; \
	for test in $(HANDSHAKE_TESTS); do \
	    $(call unit_run,handshake_$$test,handshake_tb,$(RTL_FILES),$(HANDSHAKE_FILES) +test=$$test); \
	done; \
	if [ -n "$$failed" ]; then echo "handshake runs failed:$$failed"; exit 1; fi

# One-pipe build
# A copy of the RTL with PIPES = 1 as the top's default is elaborated with
# warnings as errors, synthesized, and run through those runs of the top
# testbench that use pipe 0 alone.
ONE_PIPE_DIR = $(B)/one_pipe
ONE_PIPE_RTL = $(addprefix $(ONE_PIPE_DIR)/rtl/,$(notdir $(RTL_FILES)))
ONE_PIPE_RUNS := partial idle
TOP_BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

one-pipe: $(UNIT_DIR)/cells.v
	@test -n "$(RTL_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	rm -rf $(ONE_PIPE_DIR) && mkdir -p $(ONE_PIPE_DIR)/rtl $(ONE_PIPE_DIR)/synth
	cp $(RTL_FILES) $(ONE_PIPE_DIR)/rtl/
	sed -i 's/^  parameter int PIPES = 2$$/  parameter int PIPES = 1/' $(ONE_PIPE_DIR)/rtl/blit_engine.sv
	grep -qx '  parameter int PIPES = 1' $(ONE_PIPE_DIR)/rtl/blit_engine.sv \
	    || { echo "one-pipe: the copy of blit_engine.sv does not set PIPES = 1"; exit 1; }
	tools/lint.sh $(ONE_PIPE_DIR)/lint.log blit_engine $(UNIT_MODELS) $(ONE_PIPE_RTL) \
	    || { grep -v '^ ' $(ONE_PIPE_DIR)/lint.log | head -10; echo "one-pipe: elaboration failed"; exit 1; }
	$(call synthesize,$(ONE_PIPE_DIR)/synth,$(abspath $(SDC)),$(ONE_PIPE_RTL))
	@macros=$$(grep -c '^ *fakeregfile_' $(ONE_PIPE_DIR)/synth/blit_engine.v); \
	if [ "$$macros" != 5 ]; then echo "one-pipe: $$macros register files in the netlist, expected 5"; exit 1; fi; \
	echo "one-pipe: synthesized with 5 register files"
	@failed=""; \
	for test in $(ONE_PIPE_RUNS); do \
	    $(call unit_run,one_pipe_$$test,blit_engine_tb,$(ONE_PIPE_RTL),$(TOP_BENCH_FILES) +test=$$test +period_ns=1.0); \
	done; \
	if [ -n "$$failed" ]; then echo "one-pipe runs failed:$$failed"; exit 1; fi
