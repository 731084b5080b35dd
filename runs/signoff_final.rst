Final sign-off
==============

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit f620011 into an empty build folder: synthesis, layout to GDS and the
hand-off views (6 minutes), the sign-off command in both modes at SS, TT and
FF (``-j 4``, 58.5 minutes, set by the constraint audit at 3,510 s), and the
project's own checks. The whole run took 64 min 17 s. It judges the layout
with the read-return pass-through clocked without its slice gates
(:doc:`partial_attempt_passthrough`), the design as released. The figures
that the command records went into ``runs/signoff.csv``.

The sign-off command passed every check in one piece::

    PASS  slack        42 of 42 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 3280 s
    PASS  mutants      2 of 2 items passed, 3468 s
    PASS  sdc          23 of 23 items passed, 3510 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blit_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed passed except the partial-load share, which
stands in ``signoff/pending``, so ``make`` ended with status 2::

    CHECK four_state PASS 0/522
    CHECK gated_flops PASS 97.6%
    CHECK vt_share PASS 2.0%
    CHECK scan_shift PASS 17/17
    CHECK power_ratio FAIL idle=2.6%,partial=51.5%
    CHECK port_clock_slow PASS 17.5ps
    CHECK port_clock_fast PASS 18.6ps

Figures
-------

=============================  ======================================  ===============
Item                           Figure                                  Limit
=============================  ======================================  ===============
Setup, func, SS / TT / FF      +44.0 / +231.2 / +302.5 ps              0
Hold, func, SS / TT / FF       +16.3 / +9.8 / +4.9 ps                  0
Setup, shift, SS / TT / FF     +792.2 / +855.2 / +889.0 ps             0
Hold, shift                    as func at every corner                 0
Clock skew, port skew          28.2 ps, 18.1 ps (clk at FF)            50 ps at ports
Clock slew                     21.7 ps                                 60 ps
Static drop, VDD / VSS         1.60% (11.2 mV) / 1.40% (9.8 mV)        3%
Power, workload at TT          150.9 mW (28.8 mW clock, 73.0 mW
                               register files, an estimate)
Router and deck DRC            0 / 0                                   0
LVS                            clean (metal and vias traced to pins)   clean
Synthesized cells              88,295                                  102,000
Placed cells                   117,933 (61.2% utilization)
Cell area                      20,663.5 um2 and 2,715.3 um2 of macros
Die                            219.672 x 183.060 um (40,213 um2)       40,213-40,214
Wire length                    721,634 um, 1,135,348 vias
Throughput                     5,983 px per 1,000 cycles               5,970 at least
Coverage, lines / branches     99.93% / 99.86%                         90%
Mutants                        30 of 30, control 20 of 20
Gated flops                    28,283 of 28,984 (97.6%)                90%
SLVT share                     2,359 cells (2.0%)                      32%
Port register clock            17.5 ps slow, 18.6 ps fast              30 ps
Idle power                     2.069 of 80.222 mW (2.6%)               15%
Partial-load power             41.290 of 80.222 mW (51.5%)             45%, missed
=============================  ======================================  ===============

The closest paths::

    setup/func/SS  0.043999 ns  u_pipe[1].u_slice.u_enc.convert_shift[0]$_DFFE_PP_/QN
                                to u_pipe[1].u_slice.u_enc.u_loop.predict_residual[35]$_DFFE_PP_/D
    hold/func/FF   0.004931 ns  rret_in_data[53] to u_passthrough.stage1[53]$_DFF_P_/D
    hold/func/TT   0.009848 ns  span_tstrb[8] to
                                u_pipe[0].u_slice.u_comb.span_entry_real[10][2]$_DFFE_PP_/D

Against the recorded run at 1df8828 (:doc:`signoff_second`), setup at SS
rose from +13.8 to +44.0 ps, because the read-return compares into the
stage-1 gate enables are gone with the slice gates, and the closest setup
path is now inside pipe 1's encoder. Hold at FF fell from +7.7 to +4.9 ps,
and its closest path moved from the bit aligner to the read-return inputs.
The 576 read-return port registers are clocked 212.3 to 220.2 ps after the
clock port at FF, up to 18.6 ps after the mean arrival that the port budgets
count from (own check ``port_clock_fast``), so
their inputs need that much more hold, and the repair left 4.9 ps. Both margins stay at zero or
above at every corner, in both modes. The idle share rose from 1.2% to 2.6%
with the pass-through clocked in every cycle, and the partial-load share
fell from 51.7% to 51.5%.

What the command notes
----------------------

The notes of the run that limit what it shows, as printed:

- ``drc``: the deck ran on 84 of the die's 418 windows. Two further draws
  (``--seed 2`` and ``--seed 3``) ran on the same build afterwards and
  passed (below).
- ``rtl``: not a full proof, 275 of 88,850 compare points rest on 20,000
  random cycles (the job control's tile area bits and their cones).
- ``equiv`` and ``rtl``: compared with ``scan_en`` at 0 only, and the
  ``scan_out`` ports not compared. The scan shift check covers the chains.
- ``lvs``: the kit has no LVS deck, so the GDS's metal and vias were traced
  to the cells' pins and no device was extracted. The register files are
  black boxes taken as their LEF pins, in DRC and LVS alike.
- ``power``, ``ir`` and ``slack``: what rests on the register files is an
  estimate, since their only views are typical.
- ``crossings``: ``rst_n`` is listed with a reason and not verified.

Release run
-----------

``signoff run signoff/blit_engine.toml -j 4 -D build=build --release`` ran on
the same build beside the main run and ended in SIGNOFF PASS with 29
checks passed. Its ``record`` check (22 of 22 items) compared the figures
with the ``runs/signoff.csv`` that the main run had written in the same
checkout. The project's own partial-load row in ``signoff/pending`` is not a
check of the command, so the release bars do not see it; the block is still
not signed off on that item.

DRC on further windows
----------------------

``signoff run signoff/blit_engine.toml --only drc --seed N -j 4`` for N =
2 and N = 3, each with its own output folder, on the same build after the main
run. Both passed, in 876 s and 857 s::

    PASS  drc          3 of 3 items passed, 876 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others
            note: 61979 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 857 s
            note: 62220 markers lie in 15 rules that stock blocks break too, and are not judged

The three draws judged at most 252 of the 418 windows. How far they overlap
was not worked out here. :doc:`drc_windows` places every window of the three
draws: they judged 201 of the 418. The router reported no violation on the
whole die.

Earlier run in one piece
------------------------

A full run in one piece was first made at commit 155db70 on the layout of
the recorded run (the design before the pass-through change). It ended in
SIGNOFF PASS with 28 checks passed, setup +13.8 ps at SS and hold +7.7 ps at
FF, in 75 minutes with the constraint audit at 3,738 s, and its own checks
failed only on the partial-load share (51.7%). Its build folder was lost
with the machine before the record was committed, so these figures are the
ones read from its report at the time, and its ``runs/signoff.csv`` was not
kept.
