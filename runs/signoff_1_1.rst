Final sign-off of release 1.1
=============================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 12f0696 into an empty build folder: synthesis, layout to GDS and the
hand-off views (about 7 minutes), the sign-off command in both modes at SS,
TT and FF (``-j 4``, 3,074 s), and the project's own checks. The whole run
took 56 min 27 s. The design is release 1.0 with the clock and hold changes
of :doc:`clock_power` (attempt H), the RTL savings and kept port buffers of
:doc:`rtl_power`, and the four hold assertions of the design review's RP-5.
The figures that the command records went into ``runs/signoff.csv``.

The sign-off command passed every check in one piece::

    PASS  slack        42 of 42 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1610 s
    PASS  clocks       16 of 16 items passed, 2921 s
    PASS  sdc          23 of 23 items passed, 2922 s
    PASS  drc          3 of 3 items passed, 2941 s
    PASS  mutants      2 of 2 items passed, 3074 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blit_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed passed except the partial-load share against
the specification's 45%, which stands in ``signoff/pending``, so ``make``
ended with status 2::

    CHECK four_state PASS 0/523
    CHECK four_state_netlist PASS 0/523
    CHECK gated_flops PASS 97.6%
    CHECK vt_share PASS 1.1%
    CHECK scan_shift PASS 17/17
    CHECK power_ratio FAIL idle=3.0%,partial=51.0%
    CHECK port_clock_slow PASS 22.0ps
    CHECK port_clock_fast PASS 16.0ps

Figures
-------

=============================  ======================================  ===============  ===================
Item                           Release 1.1                             Limit            Release 1.0
=============================  ======================================  ===============  ===================
Setup, func, SS / TT / FF      +27.2 / +214.4 / +292.6 ps              0                +44.0 / +231.2 / +302.5
Hold, func, SS / TT / FF       +8.4 / +7.8 / +5.1 ps                   0                +16.3 / +9.8 / +4.9
Setup, shift, SS / TT / FF     +632.0 / +745.6 / +810.8 ps             0                +792.2 / +855.2 / +889.0
Hold, shift                    as func at every corner                 0                as func
Port skew, clk, SS / TT / FF   21.8 / 17.7 / 16.0 ps                   50 ps            18.1 ps at FF
Clock slew at TT               30.8 ps                                 60 ps            21.7 ps
Static drop, VDD / VSS         2.52% (17.7 mV) / 2.58% (18.1 mV)       3%               1.60% / 1.40%
Power, workload at TT          128.3 mW (9.2 mW clock, 73.0 mW                          150.9 mW (28.8 mW
                               register files, an estimate)                             clock)
Router and deck DRC            0 / 0                                   0                0 / 0
LVS                            clean (metal and vias traced to pins)   clean            clean
Synthesized cells              84,067                                  102,000          88,295
Placed cells                   97,542 (53.4% utilization)                               117,933 (61.2%)
Cell area                      17,669.0 um2 and 2,715.3 um2 of macros                   20,663.5 um2
Die                            219.672 x 183.060 um (40,213 um2)       40,213-40,214    the same
Wire length                    733,715 um, 1,056,402 vias                               721,634 um
Throughput                     5,983 px per 1,000 cycles               5,970 at least   5,983
Coverage, lines / branches     99.93% / 99.86%                         90%              the same
Mutants                        30 of 30, control 20 of 20                               the same
Gated flops                    28,283 of 28,984 (97.6%)                90%              the same
SLVT share                     1,072 cells (1.1%)                      32%              2,359 (2.0%)
Port register clock            22.0 ps slow, 16.0 ps fast              30 ps            17.5 / 18.6 ps
Full-load power, std. cells    57.116 mW                               72.2 mW (1.1)    80.222 mW
Idle power                     1.699 mW (3.0%)                         15%              2.069 mW (2.6%)
Partial-load power             29.106 mW (51.0%)                       51.5% (1.1),     41.290 mW (51.5%)
                                                                       45%, missed
=============================  ======================================  ===============  ===================

The closest paths::

    setup/func/SS  0.027159 ns  u_pipe[0].u_slice.u_enc.convert_shift[1]$_DFFE_PP_/QN
                                to u_pipe[0].u_slice.u_enc.u_loop.predict_residual[75]$_DFFE_PP_/D
    hold/func/FF   0.005066 ns  rret_in_side[14] to u_passthrough.stage1[270]$_DFF_P_/D
    hold/func/TT   0.007794 ns  cin_tdata[91] to u_router.slice_word[0][91]$_DFFE_PP_/D
    output_setup/func/SS  0.2223 ns  u_passthrough.stage2[238]$_DFF_P_/QN to rret_out_data[238]

Against release 1.0, setup at SS fell from +44.0 to +27.2 ps, on the same
encoder path in the other pipe: the clock gates now drive trees of their
own, which clock a gate's registers later than its enable, and the leaves
run at a slower slew. Hold at FF rose from +4.9 to +5.1 ps and stays on the
read-return inputs. Power at TT fell from 150.9 to 128.3 mW, and the clock
class from 28.8 to 9.2 mW.

The static drop rose from 1.60% to 2.58%, still within 3%. Its worst points
are input port buffers in the top row of the core, at (61.3, 180.1) um. The
kept port buffers now stand at their pins, in the row beside the core edge,
and several of them are hold buffers chosen by the hold repair for the
read-return inputs. Their paths also carry the worst data slew of the block,
277 ps at SS into ``u_passthrough.stage1[12]`` against the 320 ps limit.

The read-return outputs keep 222.3 ps of setup at SS in sign-off, against
167.6 ps in the hand-off reports of the same layout. The gap of 54.7 ps is
the one that the hand-off record explains for release 1.0 (64.7 ps there):
sign-off takes the reference register's clock on the data's side and
without reconvergence credit. Integration plans with the hand-off figure.

What the command notes
----------------------

The notes of the run that limit what it shows, as printed:

- ``drc``: the deck ran on 84 of the die's 418 windows. Further draws on
  the same layout are in :doc:`drc_windows`.
- ``rtl``: not a full proof, 278 of 88,850 compare points rest on 20,000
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
the same build after the main run, in the same checkout, so that its
``record`` check compares the figures with the ``runs/signoff.csv`` that the
main run wrote. It ended in SIGNOFF PASS with 29 checks passed, its
``record`` check comparing 22 of 22 figures::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS blit_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its first attempt stopped in the drc check when a scratch folder of stopped
DRC draws filled the disk, and it was run again from the start on the same
build. The project's own partial-load row in ``signoff/pending`` is not a
check of the command, so the release bars do not see it; the block is still
not signed off on that item.
