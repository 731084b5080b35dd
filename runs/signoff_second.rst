Recorded sign-off
=================

``make signoff BUILD_DIR=build THREADS=8 SIGNOFF_ARGS=--record`` at commit
1df8828: the block rebuilt from an empty build folder to GDS and its views
(about 12 minutes), the sign-off command in both modes at the slow, typical
and fast corners (``-j 4``, 2 h 40 min), and the project's own checks. This
is the first full run on the layout whose hold repair keeps 10 ps in hand
(see the clock tree section of the floorplan document). The figures that the
sign-off command records went into ``runs/signoff.csv``.

Timing, electrical limits, the grid, static drop, routing, DRC, LVS, the
bench, coverage, the mutants, structure, crossings and the record passed
(24 checks). The four checks that share the constraint audit of the func
mode at the slow corner (``sdc``, ``exceptions``, ``clocks`` and
``constrained``) ended in an error, not on a finding::

    ERROR sdc          0 of 1 items passed, 5968 s
            error run: openroad had not finished after 60 minutes (patience = 3
            triples every time-out); see .../timing/func/SS/audit.log

The audit runs on one thread over the routed netlist of 240,596 instances.
When it was stopped it had written its port checks for 953 of the 1,173
ports, so it needs somewhat more than an hour on this machine. The
configuration now sets ``patience = 6`` (two hours), with that reason, and
the four checks run again on the same layout with ``--only``; their result is
below. The verdict of this run is SIGNOFF FAIL on those four errors.

=========================  ================================  ===============
Item                       Figure                            Limit
=========================  ================================  ===============
Setup, func, SS / TT / FF  +13.8 / +148.7 / +224.7 ps        0
Hold, func, SS / TT / FF   +23.5 / +13.7 / +7.7 ps           0
Setup, shift, SS           +764.2 ps                         0
Static drop                1.64% (11.5 mV)                   3%
Power, workload at TT      151.2 mW (28.7 mW clock, 73.0 mW
                           register files, an estimate)
Router and deck DRC        0 / 0                             0
LVS                        clean                             clean
Placed cells               120,747 (61.9% utilization)
Wire length                716,391 um, 1,143,345 vias
Synthesized cells          88,688
Throughput                 5,983 px per 1,000 cycles         5,970 at least
Coverage, lines / branch   99.93% / 99.86%                   90%
Mutants                    93.3% (28 of 30), control 100%
=========================  ================================  ===============

The closest setup paths are the read-return compares into the first stage's
clock gate enables, as in the first run; the closest hold path is inside the
decoder's bit aligner at the fast corner::

    setup/func/SS  +0.0138 ns  rret_in_data[218] to
                   u_passthrough.u_rret_stage1[6].u_gate.u_icg
    hold/func/FF   +0.0077 ns  u_pipe[0].u_slice.u_dec.u_aligner.fullness[1][3]
                   to u_pipe[0].u_slice.u_dec.u_aligner.fullness[0][7]

Against the first run, setup at SS fell from +28.3 to +13.8 ps and hold at
FF from +11.5 to +7.7 ps: the smaller hold margin took 5,400 hold buffers out
and moved the rest, and the flow's own estimate after the final report
(+14.6 ps setup, +8.1 ps hold) stayed within 1 ps of sign-off.

The two surviving mutants are the same as in the first run and are listed in
the verification document: the output buffer's write enable of pipe 1 stuck
at 1, and an inverted write clock on an encoder line store.

Own checks
----------

===================  =====================================  ===========
Check                Figure                                 Limit
===================  =====================================  ===========
four_state           0 of 522 samples with an unknown       0
                     control output after reset
gated_flops          99.5%                                  90%
vt_share             1.6% SLVT                              32%
scan_shift           17 of 17 chains, 28,973 flops          all
port_clock           21.8 ps slow, 10.9 ps fast             30 ps
power_ratio, idle    0.973 of 80.493 mW = 1.2%              15%
power_ratio, part    41.605 of 80.493 mW = 51.7%            45%, missed
===================  =====================================  ===========

The partial-load share misses as before; :doc:`partial_load` gives the cause.
It stands in ``signoff/pending``.

Audit re-run
------------

``signoff run signoff/blit_engine.toml --only sdc,exceptions,clocks,constrained
-j 4 --out build/signoff/audit`` with ``patience = 6`` on the same layout
(commit dc70e78) passed all four: ``exceptions`` 3 of 3, ``constrained`` 19
of 19, ``clocks`` 16 of 16 and ``sdc`` 23 of 23 items, in 4,927 s, with
127,830 timed endpoints and 8 exceptions covering 180 endpoints. Every check
of the sign-off command has therefore passed on this layout, in the full run
or this re-run; only the partial-load share of the own checks misses. A full
run in one piece, which would give SIGNOFF OPEN, has not been made.
