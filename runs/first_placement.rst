First placement
===============

The first run of the complete design through detailed placement used the
floorplan as planned: register files on the outer edges in mirrored pairs with
10 um pin channels, the read-return stages in a 12 um channel (288 flops in a
region in each half), 16 core scan chains of 1,802 or 1,803 flops and a ring
chain of 135, and the power grid up to the M9 mesh.

============================  =====================
Figure                        Value
============================  =====================
Die                           219.672 x 183.060 um
Core                          215.352 x 178.740 um
Utilization at the start      53.0%
Utilization after placement   56.0% (21,542 um2)
Cells after placement         103,406 (13.1% SLVT)
Scan flops                    28,973
Plain synchronizer stages     6
Global placement overflow     0.099
Largest legalization move     17.5 um
WNS / TNS, setup              -317.0 / -660.2 ps
WNS / TNS, hold (no tree)     -14.3 / -3,910.4 ps
============================  =====================

The early sign-off run on the placed DEF passed lock, placement (taps), sdc,
constrained and exceptions in both modes (``SIGNOFF PARTIAL``), and the
floorplan check passed all 35 of its items.

Worst paths
-----------

================================================  ============================================  ==========
Start                                             End                                           Slack (ps)
================================================  ============================================  ==========
``span_tvalid``                                   ``u_pipe[0].u_slice.u_out.out_room``          -317.0
``span_tvalid``                                   ``u_pipe[1].u_slice.u_out.out_room``          -302.5
``span_tvalid``                                   ``u_pipe[0].u_slice.u_out.in_flight[5]``      -26.5
``span_tvalid``                                   ``u_pipe[1].u_slice.u_out.in_flight[5]``      -10.1
``u_pipe[0].u_slice.u_enc.convert_shift[1]``      ``u_pipe[0].u_slice.u_enc.u_loop``            -2.3
                                                  ``.predict_residual[36]``
================================================  ============================================  ==========

Nearly all of the negative slack sits on two paths. ``span_tvalid`` arrives
400 ps into the cycle and runs through the slot admission into the output
buffer's room count, which adds and compares the bits in flight before the
``out_room`` register::

    400.0  input external delay, span_tvalid
    541.3  admission (NAND2, OR2, AND2)
    724.1  OR3, OR2, OR2 into the in-flight sum
   1103.9  five full adders
   1258.4  out_room/D, against a required time of 941.4

The path takes 858 ps from the port, against the 541 ps that remain after the
400 ps port budget, the uncertainty and the setup time, so no placement or
sizing can close it. The fix belongs in the RTL: the room
count should be computed from registered admission state, so that the span
handshake reaches only the slot sequencer's own decision. The remaining
violations are within what clock tree timing repair normally recovers.

Not checked here: the clock tree, routing, extracted parasitics, hold after
repair, power and static IR drop, DRC and LVS.
