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

Register-file models
--------------------

The models of the two register files in ``tb/models`` check how the design
drives them, using the macro's own pins alone, so the checks also run on the
synthesized and placed netlists, where the macro instances keep their names.
They catch two mutants that change nothing at the ports in a simulation
without delays.

Both models record the time of every rising edge of ``rclk`` and ``wclk``,
and fail at the falling edge of ``rclk`` unless the two times are equal.
Every macro takes the core clock through its pipe's gate on both pins. A
write on the falling edge would store the same entry half a cycle later,
because the write data and address are held from one rising edge to the
next. Comparing half a cycle after the edge does not depend on the order of
the two edges within one time step.

The 64 x 64 file holds only the output buffer's column queues, which advance
their write address on every half written, so the design never writes one
entry on two successive edges. The model fails when it does: a stuck write
enable rewrites the entry last written with the same data, since the address
and data registers load only on a real write. This check runs only in the
functional runs, those given ``+test=``, because in scan shift the flops hold
random bits. It leaves the first four edges unjudged, since the reset
pipeline clears ``ob_wen`` on the third.

Each check was seen to fail on a hand-edited copy of the RTL: ``ob_wen``
tied to 1 in ``out_buffer`` failed the workload run at 8 ns, and ``wclk``
inverted in ``regfile_128x64`` failed it at 4 ns. With both checks in, every
gate-level run passes (24 of 24 items of ``signoff run
signoff/blit_engine.toml --only gatesim -D build=/var/cache/blit_build -j 4``,
on the synthesized and routed netlists of the main build).

Assertions
----------

The RTL carries concurrent assertions, which synthesis passes over and the
simulator checks in every bench run. Those below hold every array read whose
index could leave its array in range whenever the result is used (design
review finding RT-1):

========================  ===============  ==============================================
Assertion                 Module           Holds
========================  ===============  ==============================================
column_in_range_s1        bit_aligner      a valid first stage has column 0 to 2
column_in_range_s2        bit_aligner      a valid second stage has column 0 to 2
column_in_range_s4        line_window      a valid window read has column 0 to 2
column_in_range_s6        dec_recon        a valid prediction has column 0 to 2
column_in_range_s9        line_window      a valid line-store write has column 0 to 2
pointers_in_range         in_fifo          both pointers below 24
rotation_in_range         slice_decoder    the admission rotation is 0 to 2
========================  ===============  ==============================================

Each was seen to fail once, in the workload run with the index forced out of
range at 3,000 ns (column 3, pointer 24 or rotation 3), through a copy of
the testbench that is not kept, since the bench itself may not reach into the
design. The sign bit of a size-0 residual in ``residual_decoder`` is read
past the field's end, but the same expression masks it with ``size != 0``,
so it needs no assertion. With the assertions in, synthesis gives the same
cell counts as before, and both equivalence proofs pass (``make equivalence
BUILD_DIR=build THREADS=4`` at d5391a1).

Two further assertions hold the rules on which the power holds of release
1.1 rely (specification, section "Test and clock gating"):

========================  ===============  ==============================================
Assertion                 Module           Holds
========================  ===============  ==============================================
op_fixed_in_flight        combiner         ``cfg_op`` does not change while a span is
                                           queued or a group is in the three stages
fifo_write_has_job        blit_engine      a pipe's input FIFO is written only while
                                           the pipe has a job in ``cfg_pipes``
========================  ===============  ==============================================

``fifo_write_has_job`` failed the ``tagerr`` run on a copy of the router that
forwards words for the disabled pipe, and ``op_fixed_in_flight`` failed a
combiner unit run whose jobs changed the operation without draining.

The holds themselves change no value at the ports, so four more assertions
check them from inside:

==========================  ===============  ============================================
Assertion                   Module           Holds
==========================  ===============  ============================================
mix_high_held               combiner         the high byte of the mix stage keeps its
                                             value on a cycle without a blend group in
                                             stage 1
alpha_zero_outside_blend    combiner         a span read in raster-op mode has zero
                                             alpha bytes
fifo_bus_zero_without_job   blit_engine      the FIFO write bus of a pipe outside
                                             ``cfg_pipes`` is zero
group_clock_on_write        out_order        a token group's gated clock has an edge
                                             only on a write into the group, or in scan
                                             shift
==========================  ===============  ============================================

On copies of the RTL with one hold removed, ``alpha_zero_outside_blend``
failed ten of the twelve bench runs, ``fifo_bus_zero_without_job`` the
``partial``, ``single``, ``tagerr`` and both ``stalls`` runs, and
``group_clock_on_write`` all twelve. The token entries stay unchanged behind
a gate left open, because each entry has its own write condition, so that
assertion watches the gated clock. The high byte is different: from a start
of zeros an extra load writes the value it already holds, so no bench run
sees a copy with ``blend`` or ``valid_1`` dropped from its enable.
``mix_high_held`` catches both in the combiner hold unit testbench.

``tb/unit/combiner_hold_tb.sv`` runs raster-op and blend jobs in turn
against the reference. In raster-op mode it counts a load enable of the mix
stage's high byte and a nonzero alpha byte at the span queue's input. After
each job it forces the blend operands to random values, as a scan load can
leave them, and counts every change of the high byte on a cycle without a
blend slot. ``tb/unit/out_order_gate_tb.sv`` checks that the tokens leave in
order, that each group's gated clock has exactly one edge for each write into
the group, and that every group's clock runs in scan shift. It also fills the
queue to 64 and holds it full for 400 cycles with a write on every take.

Each unit testbench failed on a copy of the RTL without its hold:

=============================================  =================================
Copy                                           Result
=============================================  =================================
no alpha mask                                  21,414 hold errors
high byte loaded on every slot                 4,959 hold errors
high byte loaded on every blend cycle          1,779 hold errors
gates opened on any write, or test enable low  count mismatch in every group
token count one bit short                      400 count errors at full
=============================================  =================================

The four-state check (``scripts/four_state.sh``) on the RTL and the scan
shift check (``scripts/scan_shift.sh``) on the routed netlist of the main
build pass with the new model checks and assertions in. The four-state run
reports failures of every assertion, old and new, before the reset has acted,
which that check does not judge.

Four-state runs
---------------

The four-state check runs on the RTL and on the final netlist with the same
harness, and ``make signoff`` runs both. Every input is held idle from an
unknown start, and the check fails on any unknown control output from the
second ``clk`` edge in reset, where the interface document (*Reset at the
ports*) says the core's ports close, and from the third ``ring_clk`` edge for
the ring outputs. The netlist runs with the kit's cell models and the
register-file models of ``tb/models``.

The router and arbiter unit testbench (``tb/unit/top_ports_tb.sv``) runs in
the four-state simulator as well as in Verilator. Its port checks start on
the edge after the first one in reset, since the port flops clear
synchronously, and its monitors count from that edge, so it also passes from
a random start.

Unit testbenches
----------------

``make unit`` runs every testbench in ``tb/unit`` and the five runs of the
handshake testbench (section *Output signatures (release 1.2)*) in the
simulator. Each run takes the whole RTL with the register-file models and the
kit's cell models, which the clock gate needs, and the vectors of the two
codec testbenches are generated from the model first. A run passes when it
prints ``BENCH PASS`` with no ``BENCH FAIL``, no simulator error and a clean
exit. Every run is judged, and the target fails after the last one if any
failed.

=====================  ======================  ==========================================
Testbench              Units                   Content
=====================  ======================  ==========================================
combiner_tb            combiner                every raster op, random blends, all 2^24
                                               blend inputs
combiner_hold_tb       combiner                the state held outside a blend slot
out_buffer_tb          output buffer           random group codes, random output stalls
out_order_gate_tb      output order            token order and the group clock gates
out_signature_tb       output signature        CRC-32 against a bit-serial reference
slice_decoder_tb       slice decoder           decoded pixels against the model
slice_encoder_tb       slice encoder           group codes against the model
top_crossing_tb        handshake, job control  start handshake and resets across both
                       and ring                clocks
top_passthrough_tb     pass-through            two-cycle latency through idle and traffic
top_ports_tb           router, arbiter         routing and arbitration with random stalls
top_ring_tb            ring node, registers    register map, forwarding in reset, the
                                               signature copy
top_sequencer_tb       slot sequencer          admission rule, the readiness picked by
                                               ``span_tready``, which must open when every
                                               enabled pipe is ready without a slot in
                                               between, column rotation, full rate
=====================  ======================  ==========================================

All twelve pass, in the simulator and in Verilator. The runs start every
variable at 0, as the sign-off's simulator does. From an unknown start two of
them fail before any reset has acted: ``slice_decoder_tb`` on the decoder's
index assertions at the first edge, and ``top_sequencer_tb`` on its own check
of ``span_tready`` on that edge.

On a copy of the RTL without ``!abort`` in the ring's signature copy enable,
``top_ring_tb`` and the handshake run ``ack_with_core_reset`` reported the
aborted job's signatures, the other 13 runs passed and the target failed. It
also fails when a testbench file is missing.

One-pipe build
--------------

``make one-pipe`` checks the block with ``PIPES`` = 1. It copies the RTL with
that value as the top's default, elaborates the copy in Verilator with every
default warning as an error, synthesizes it, and runs the top testbench's
``partial`` and ``idle`` runs on it, the two that use pipe 0 alone. The
synthesized copy has 44,526 cells and five register files, against 84,907
cells and ten with two pipes. In ``partial`` SIGNATURE1 reads 0 after the job.

Two expressions were rewritten to hold for one pipe: the arbiter's
round-robin rotation, whose part-select ``grant[PIPES-2:0]`` has no bits with
one pipe, and the signature unit's read of the current CRC, indexed by the
output's pipe bit. The two-pipe netlist is identical byte for byte before and
after the change (``make synth`` on both). With the old arbiter the target
fails in elaboration, on four warnings at the rotation.

One-pipe derivative
-------------------

The derivative has a top testbench of its own, ``tb/blit_engine_1p_tb.sv``,
written from the specification apart from the RTL change. It reuses the
locked span source, compressed source and sink, ring host, read-return
checker and register-file models unchanged. Every case in ``tests/cases`` is
a two-pipe job whose halves are each a complete one-pipe job, so the bench
runs either half: it keeps that pipe's input words with their pipe tag set to
0, feeds the matching half of each span beat to the 96-bit port, and expects
that half's output words and SIGNATURE0, with SIGNATURE1 at 0. Since every
tile row starts clean, it can also repeat a job's rows, and computes the
expected CRC of such a long job itself.

==============  ============================================================
Run             Content
==============  ============================================================
workload        blend, W = 128, 12 rows; ``FIGURE px_per_kcycle`` over the
                steady-state window (2,994)
rops            all 16 raster ops on both halves and the blend, a signature
                read while busy
idle            no job, data offered, nothing taken
stalls (2)      random valid and ready on every port, held input words, a
                paused span stream, seeds 1 and 2
resets          each reset alone in mid-job with an access in the first
                cycle after it, start rules around both resets, and a core
                reset of one and of three cycles in mid-job, after which no
                beat may move until the next start
ring            forwarding and dropping with the node in ring reset,
                register access, illegal geometries, writes while busy
absent_pipe     starts with PIPES 0b10 and 0b11 (and 0b00) with pipe 1's
                words offered: each refused with ERROR 0x04, done cleared,
                no word taken; the same during a core reset gives 0x04; then
                good jobs
id              ID 0x424C5402, PIPES bit 2 reads 1 and ignores writes,
                SIGNATURE1 reads 0 after jobs and resets
narrow          W = 24 and 40, one- and two-pixel last groups
stress          noise and flat switches, and a 132-row job
tagerr          wrong column, pipe-1 tags in mid-job and at both ends, wrong
                tlast, a word past the end
==============  ============================================================

The bench was seen to fail on release 1.5's RTL behind the same top (runs
``absent_pipe``, ``id``, ``ring`` and ``resets``), and on the current RTL
without the absent-pipe rule (``absent_pipe``). The sign-off command's mutant
check first left two mutants alive: bit 7 of the slot sequencer's row count,
which no job of 128 rows or more reached (answered by the 132-row job in
``stress``), and the core handshake's ``armed`` flag left at 1 out of a core
reset, which let a request raised before a short core reset start a job
(answered by the short core resets in ``resets``, which fail with 44
mismatches on a hand-made copy of that mutant). With both runs the derivative
reaches 99.86% of lines and 99.59% of branches, and its mutants are caught
30 of 30 and 20 of 20 in control.

A power bench, ``tb/one_pipe/power_1p_tb.sv``, gives the full-load (blend,
read-return bus changing every cycle), raster-op and idle activity with the
same plusargs and markers as the two-pipe block's power bench. The four-state
and scan-shift harnesses of the derivative (``tb/four_state/four_state_1p_tb.sv``,
``tb/scan/scan_shift_1p_tb.sv``) are the two-pipe harnesses with the 96-bit
span port; the check scripts choose them by the top named in the design
description and refuse a netlist without it.

Start rules (release 1.4)
-------------------------

The release 1.4 change to the ring registers (done cleared by every start on
an idle block, ERROR bit 5, ID revision 02) is verified on the patched copy of
the sources, with the ECO's sign-off configuration. The patch changes three
checks of the locked bench, where the new interface says so: the ID checks
expect 0x424C5402, the clear-all writes clear bit 5 (``ERROR_ALL`` is 0x3F),
and in ``tagerr`` the start refused for a pending error now clears done and
sets bit 5 (STATUS reads 0 and ERROR 0x21). The sign-off command allows at
most 12 bench runs, and the bench has 12, so the new checks run at the end of
three of them, in groups that can also run alone (``+test=start_rules``,
``reset_rules``, ``error_edges``):

=============  =======  ==================================================================
Group          Run      Checks
=============  =======  ==================================================================
start_rules    ring     a refused start clears done; a start with ERROR not 0 gives 0x24
                        and STATUS 0; a write of 0x1F leaves bit 5, a start with only bit
                        5 set is refused; 0x20 clears it and the next job runs; writing
                        back the value read clears ERROR; two starts while busy give
                        exactly 0x08 and done rises for the running job; a start in the
                        cycle done rises gives STATUS 0x2 and ERROR 0x08; ID 0x424C5402
                        before a ring reset and in the first served cycle after it
reset_rules    resets   a core reset alone keeps done and sets no bit; a core reset with
                        bit 5 set keeps it; a start in the first cycle in which STATUS
                        bit 2 reads 0 is accepted (swept over 8 offsets), or gives 0x24
                        with an error pending; a ring reset alone with bit 5 set in
                        mid-traffic reads ERROR 0 in the first served cycle; a start
                        there gives 0x04; ring reset mid-job, core reset, then a job that
                        completes with its own output and signatures; a start in the
                        stale-acknowledge window gives 0x08 or 0x04, never bit 5
error_edges    tagerr   a clear in the cycle of a core error's edge, swept over 25 delays
                        with hits before, on and after the edge: the set wins; a start on
                        the edge of an arriving core error is accepted with only that
                        bit set
=============  =======  ==================================================================

Seventeen hand-made mutants of release 1.4's terms (``tests/mutants_1_4``,
each marked as a deliberate test bug) are run by ``make mutants-1-4`` on the
top testbench and the handshake testbench, through
``scripts/run_mutants.sh``, which fails when the clean copy fails, a mutant
does not apply or a mutant survives. It was seen to fail on a mutant that
changes only a comment. In the final sign-off run of release 1.4 the clean
copy passed and all 17 mutants were caught by the top testbench.

======================================  ======================================
Mutant                                  Caught by
======================================  ======================================
done kept by a refused start            resets, ring, tagerr
done cleared while busy                 ring (start in the cycle done rises)
bit 5 never set                         resets, ring, tagerr
bit 5 set with ERROR 0                  every run with a job (all but idle)
bit 5 set while busy                    ring
bit 5 not cleared                       resets, ring, tagerr
bit 5 cleared by a write of 0           resets, ring, tagerr
bit 5 left out of the start rule        resets, ring
bit 5 left out of the geometry term     ring
bit 5 left out of the start-reset term  resets
bit 5 not reset by the ring reset       resets
ID bit 0 back to 1                      ring
ID bit 1 back to 0                      ring
ERROR read without bit 5                resets, ring, tagerr
clear wins over set                     tagerr
start judged without the stale ack      resets, start_in_stale_ack
core error refuses a start on its edge  tagerr
======================================  ======================================

The unit testbench ``top_ring_tb`` has exact checks for a set and a clear of
one bit on one edge and for a start on a core error's edge. The run
``start_in_stale_ack`` of the handshake testbench reaches the stale
acknowledge by construction, from the ports alone. The sink holds back a
job's last output word and releases it just after a 2 ns ring reset, so the
acknowledge is still in the synchronizer on the first ring edge that the node
serves, with 6 ns of margin before and 7 ns after. Each of four cases runs
twice. In the first job STATUS must read 1 on that edge and 0 on the next,
which shows that the window was hit. In the second a start is written on
that edge, and ERROR must read exactly 0x08, with STATUS and the signatures
at 0. With the start judged without the stale acknowledge, all four starts
give ERROR 0x04.

Results
-------

The bench and coverage figures come from ``signoff run
signoff/blit_engine.toml --only lock,design,bench,coverage -j 4`` at d5391a1,
and the mutant figures from ``signoff run signoff/blit_engine.toml --only
mutants -j 4`` at d5391a1.

=========================  ==================================
Figure                     Result
=========================  ==================================
bench                      12 of 12 runs pass
px_per_kcycle              5,983 (goal at least 5,970)
line coverage              99.9% (1,439 of 1,440 lines)
branch coverage            99.9% (712 of 713 branches)
mutants                    30 of 30 caught, 20 of 20 in control
=========================  ==================================

The final sign-off runs of both releases gave the same figures on the
design as released, at f620011 for release 1.0 (run record *Final
sign-off*) and at 12f0696 for release 1.1 (run record *Final sign-off of
release 1.1*): 12 of 12 bench runs and the gate-level runs (24 of 24 items)
passed, 5,983 px per 1,000 cycles, 99.93% of lines (1,437 of 1,438) and
99.86% of branches (714 of 715), and 30 of 30 mutants caught with 20 of 20 in
control. In release 1.1 the four-state check passed on the RTL and on the
final netlist, with 0 of 523 samples unknown.

The final sign-off run of release 1.3 (commit f5bc46a, *Final sign-off of
release 1.3*), with the signatures in the RTL and the locked release 1.2
bench, gave 16 of 16 bench items and 24 of 24 gate-level items, 5,983 px
per 1,000 cycles, 99.93% of lines and 99.86% of branches, and 30 of 30
mutants with 20 of 20 in control, mutant 109 by the handshake testbench. The
four-state check passed on the RTL and the final netlist (0 of 523).

The final sign-off run of release 1.5 (commit 369edb4, *Final sign-off of
release 1.5*) ran the locked bench of release 1.4 at 0.832 ns in the 1.2 GHz
grade's configuration and at 1.0 ns in the 1.0 GHz grade's, each with the
handshake testbench's four runs. Both gave 16 of 16 bench items and 24 of 24
gate-level items, 5,983 px per 1,000 cycles, 99.93% of lines (1,457 of
1,458) and 99.86% of branches (727 of 728), and 30 of 30 mutants with 20 of
20 in control. The four-state check passed on the RTL and the final netlist
(0 of 523), and the 17 mutants of release 1.4's terms were all caught.

Mutants 7 (``ob_wen`` of pipe 1's output buffer stuck at 1) and 23 (the
write clock of pipe 1's encoder line-store macro ``u_enc_line_hi`` inverted)
survived every test at the ports. The register-file models now catch both,
in the first run (``idle``) within its first 5 ns.

The throughput figure leaves 0.2% of margin: 10 bubbles in 12,312 slots, where
the decoder's admission readiness is conservative across a tile's start.

Output signatures (release 1.2)
-------------------------------

The signatures are verified in the sources with the main sign-off
configuration. The model computes each pipe's signature from its expected
output words with its own bit-serial CRC and writes both values beside each
case (``signature.memh``). The model test ``test_signature.py`` checks every
case against Python's ``zlib.crc32`` on the same words, a disabled pipe and a
job without words (0) and 16 zero bytes (0xECBB4B55). It failed on a byte-reversed
CRC (24 failures) and on a case file with one value changed.

The top testbench reads SIGNATURE0 and SIGNATURE1 after every job of every
run and compares them with the case's values; a missing or short
``signature.memh`` fails the run. The cases of the interface's signature
table are tested as follows:

==========================================  ======================================================
Case                                        Test
==========================================  ======================================================
read while a job runs                       every job: reads on alternate ring cycles up to done
                                            give the previous values or this job's, never back;
                                            ``rops`` must see the new values while busy is high
read in the first ring cycle after done     every job: the read next to the first STATUS read
                                            with done, and four after it, give this job's values
disabled pipe                               ``partial``, ``single``, ``stalls``, ``tagerr``: 0,
                                            also right after a job in which it was not 0
back-to-back jobs                           ``rops`` (16 jobs), ``stalls``, ``stress``
core reset in mid-job                       ``resets``: the aborted job keeps the last completed
                                            job's values
ring reset in mid-job                       ``resets``: 0, and still 0 after the job, which must
                                            still be running when the reset comes
first ring cycle after each reset ends      ``resets``: 0 after the ring reset; the last values
                                            after the core reset, read in the first ring cycle
==========================================  ======================================================

The assertion ``signature_held_to_start`` in the top holds the core
signatures still from the core's acknowledge to the next start, the rule
that the crossing into the ring relies on. It failed in 11 of the 12 runs
(``idle`` has no job) on a copy that restarts the signature after the
acknowledge, where no register comparison noticed. Copies of the RTL that
copy the signatures when done rises, one cycle late, on an abort, or without
the clear on a ring reset all failed the bench.

Two unit testbenches check the signature logic cycle by cycle:
``out_signature_tb`` against a bit-serial CRC in the bench (zero word,
single bits, random stalls, a start beside a beat, hold without a beat), and
``top_ring_tb`` for the copy on the acknowledge, no copy when the
acknowledge comes with a core reset, writes ignored and the clear in a ring
reset. They caught all 8 and 7 hand-made mutants, and ``make unit`` runs
both.

The handshake testbench (``tests/handshake_tb.sv``) is a second testbench of
the top, which the sign-off configuration lists as an extra bench, so its
runs count for coverage and mutants but not at a release. It drives the ports
alone, with the top testbench's sources, sink and ring host:

======================  ==========================================================
Run                     Content
======================  ==========================================================
ack_with_core_reset     the acknowledge and the core-reset flag reach the ring on
                        one edge; the job must count as aborted and keep the last
                        completed job's signatures
core_reset_after_ack    core resets 0 to 15 ns after the last output word (design
                        review finding RS-5)
ring_reset_after_ack    2 ns ring resets against a held last word and 0 to 15
                        core cycles after the last output word, then STATUS
                        read or PIPES written from the first served ring edge
                        (finding RS-4)
start_in_stale_ack      the last output word held back and released just after a
                        2 ns ring reset, then STATUS read or a start written on
                        the first served ring edge, while the acknowledge is
                        still in the synchronizer
last_words_apart        case ``twin`` (one destination slice in both pipes, W 64,
                        H 1, R 1, OP 0xA): pipe 0's last compressed word held
                        back until ``span_tready`` has been low for at least 200
                        cycles, pipe 1's 1, 3 and 0 cycles after it; every job
                        must end with its whole output, done and no error
======================  ==========================================================

With both clocks running, a simulation without delays never shows the
acknowledge and the core-reset flag together at the ring. A core reset clears
the acknowledge on the edge that raises the flag, both cross in one
synchronizer, and the ring answers the flag within three ring cycles, long
before a job can end. In silicon the two bits can still resolve on different
ring edges, and ``!abort`` in the copy enable covers that. The run
``ack_with_core_reset`` therefore puts every ring edge on a core edge, and
the ring accepts a start on the edge on which a short core reset raises the
flag, so it samples the flag still low. The core leaves reset two cycles
later, sees the request only then and runs the job, while the testbench holds
the ring clock low. When the ring clock runs again, the acknowledge and the
flag leave the synchronizer together. The start edge is swept over five core
cycles, the job runs in three of them, and only the one on the flag's edge
reaches the case. The held clock and the shared edges are outside normal
operation, and they stand in for the skew between the synchronizer's bits.

In ``core_reset_after_ack`` each job takes the reset a whole number of core
cycles after its last word, and the ring clock's period of 5.003 ns moves its
phase from job to job. Every job must end either complete (done, no error,
this job's signatures) or aborted (done low, the start-during-reset error,
the last completed job's signatures), both must occur, and a reset 15 ns
after the last word must find the job complete. One of the 16 jobs is
aborted with every word out, and 15 complete. In ``ring_reset_after_ack``
STATUS may read busy on the first two served edges after the reset and never
later, never reads done, and a write of PIPES is either taken or refused with
the write-while-busy error and PIPES left at 0. Both cases must occur. The
first job of each half holds its last word back and releases it against the
reset, so the case occurs at either period: at 1.0 ns busy read 1 on the
first served edge after 3 of 17 resets and the write was refused after 5 of
17, and at 0.832 ns, where none of the swept delays meets the window, after
the held job alone in each half. The runs failed on copies of the ring registers
without ``ack_sync`` in busy (``ring_reset_after_ack``, no reset met a stale
acknowledge) and without the error bit on an abort
(``core_reset_after_ack``).

In ``last_words_apart`` each pipe's FIFO holds one word, the last of the
column, which the next slot needs in both pipes. The run stops at the first
job on the RTL before commit 0806d70 (6 + 6 of 12 + 12 words out, watchdog of
the job), where each decoder counted a slot in the next cycle from its own
readiness alone, so the two pipes' readiness toggled in opposite phases, and
passes on the RTL since. The case ``twin`` is generated by the model like the
others but is not among the locked cases.

The CI sign-off run (``signoff run signoff/blit_engine.toml --only
lock,design,bench,coverage,mutants -j 4``, about 5 minutes) gives:

=========================  ==================================================
Figure                     Result
=========================  ==================================================
bench                      16 of 16 items pass (12 runs)
px_per_kcycle              5,983 (goal at least 5,970)
line coverage              99.93% (1,455 of 1,456 lines)
branch coverage            99.86% (725 of 726 branches)
mutants                    30 of 30 caught, 20 of 20 in control (106 and 108
                           proved equivalent and replaced)
=========================  ==================================================

Mutant 109, ``!abort`` stuck in the ring's copy enable, is caught by
``ack_with_core_reset``. The top testbench alone still catches 19 of 20 in
control, which is the figure that binds at a release.
