Verification
============

The blit engine is verified against a bit-exact Python model and a
self-checking testbench written from the specification. The model generates
every test input and expected output, and the testbench compares the block's
compressed output word by word, in each pipe's demand order.

Reference model
---------------

The model in ``model/`` follows the specification step by step: colour
transforms, prediction, quantization, residual codes, rate control, stream
multiplexing in demand order, the combiner and the lock-step drift of the two
input FIFOs. Its own tests in ``tests/model/`` (run by ``python3 -m pytest
tests/model``) cover the review findings that the model can show:

==========================================  ==========================================
Test                                        Shows
==========================================  ==========================================
test_tile_column_is_exactly_eight_bits...   every tile column codes to W x H x 8 bits
                                            at W = 24, 127 and 128 (DR-1)
test_decoder_reads_back_encoder             the decoder rebuilds the encoder's pixels
test_blend_is_exact_rounding                the blend equals x / 255 rounded, for all
                                            2^24 inputs
test_noise_then_flat_ends_empty             W = 24 ends every tile empty (DR-5)
test_drift_fits_input_fifo                  the drift case completes with 24 words
                                            (DR-6)
test_white_pixel_clamp                      the clamp after the inverse transform (SR-3)
test_one_pixel_last_group                   a one-pixel last group takes 3 bits (SR-4)
test_wrong_column_is_flagged                a wrong tag is detected
==========================================  ==========================================

``python3 -m model.gen_cases tests/cases`` writes the case folders, whose
format is given in ``tests/cases/README.rst``.

Testbench
---------

``tb/blit_engine_tb.sv`` drives every port of the block: span and compressed
sources with optional random stalls, a compressed sink with random
backpressure, a ring host and a read-return checker that holds every cycle of
every run to the two-cycle delay. Its twelve runs are listed in
``design.json``.

==========  ===============================================================
Run         Content
==========  ===============================================================
workload    both pipes blend at W = 128, prints ``FIGURE px_per_kcycle``
partial     pipe 0 on raster op 0x6, pipe 1 without a job
idle        no job, the read-return bus still, both clocks running
rops        the 16 raster ops, one job each
stalls      random valid and ready on every port, cases narrow, odd, drift
            and single1, two seeds
resets      core reset alone in mid-job, ring reset alone in mid-job, a start
            written just before a core reset, an access in the first cycle
            after each reset
ring        forwarding while this node is in reset, every register, RW1C,
            writes while busy, illegal geometries
stress      noise against flat content across the pipes (cases stress, drift)
tagerr      wrong column tag, a word for the disabled pipe, a wrong tlast, a
            word past the job's end
late        each pipe's stream late in turn
single      pipe 1 alone
==========  ===============================================================

The sign-off command runs them in Verilator on the RTL and on the netlists,
measures line and branch coverage and draws mutants.

Results
-------

These figures come from ``signoff run signoff/blit_engine.toml --only
lock,design,bench,coverage,mutants`` on the RTL of the freeze.

=========================  ==================================
Figure                     Result
=========================  ==================================
bench                      12 of 12 runs pass
px_per_kcycle              5,983 (goal at least 5,970)
line coverage              99.9%
branch coverage            99.9%
mutants                    28 of 30 caught, 20 of 20 in control
=========================  ==================================

Two mutants survive, and no test at the ports can catch either of them in a
simulation without delays:

- ``ob_wen`` of pipe 1's output buffer stuck at 1. The write address and data
  registers load only on a real write, so the stuck enable rewrites the entry
  last written with the same data, and a freed entry with data that is never
  read again.
- The write clock of an encoder line-store macro inverted. The write data and
  address are held from one rising edge to the next, so the falling-edge write
  stores the same entry half a cycle later, and no read of that entry comes
  between.

Both are listed here as weaknesses of the mutant draw, not answered by a test.
The throughput figure leaves 0.2% of margin: 10 bubbles in 12,312 slots, where
the decoder's admission readiness is conservative across a tile's start.
