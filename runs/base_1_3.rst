Base layout of release 1.3
==========================

Release 1.3 lays the whole block out again from RTL that now carries the
output signatures of release 1.2 (specification, section "RTL freeze"). Its
function and pins are release 1.2's. What the ECO of release 1.2 could only
work round is now part of the flow: the pins come from a committed plan, the
ports get their buffers from placement, and the delay cells serve hold
repair alone. The layout also carries spare cell groups for the next
metal-only change. The flow figures below are from the flow's own reports of
the release build, and the sign-off figures from *Final sign-off of release
1.3*, which built the same layout from a clean checkout.

What changed in the flow
------------------------

=================================  ==============================================================
Step                               Change
=================================  ==============================================================
Sources                            ``out_signature`` and ``signature_registers`` are synthesized
                                   with the block (84,897 cells, 29,102 registers)
Floorplan                          every signal pin is placed from ``flow/pin_plan.csv`` as a
                                   fixed pin (``flow/pins.tcl``), and the I/O placer finds
                                   nothing left to place
Placement, before global placement 153 spare cell groups, fixed (``flow/spares.tcl``)
Placement, after global placement  the chains are stitched, then every port gets its buffer
                                   (``flow/ports.tcl``): the flow's port buffering gives BUFx2
                                   to 689 inputs and 470 outputs, the outputs become BUFx4, and
                                   21 ports that it left out (the 17 scan inputs, ``rst_n`` and
                                   three whose net already ended in a buffer) get one of their
                                   own. Port buffers and port nets are dont_touch.
Cells for repair                   HB1xp67 to HB4xp67 are barred at every step and opened for
                                   hold repair alone, which then checks that every delay cell
                                   is a hold buffer on no port net and no clock net
Hold repair after the tree and     input ports are repaired to 6 ps beyond the 10 ps margin
after global routing               (``BLIT_INPUT_HOLD_MARGIN``), by lowering their minimum
                                   input delay for the repair alone
Repair after global routing        the stock step's single call is split, so that setup repair
                                   runs with the delay cells barred and hold repair follows
Clock tree                         leaves of up to 40 flops within 40 um (30 within 30 before);
                                   register-file clock buffers at least 10 um from the core's
                                   top and bottom edges
=================================  ==============================================================

Release 1.1's layout had 802 delay cells as rebuffers and 892 at the ports.
The release 1.3 layout has 5,288 delay cells after global routing's repair,
every one of them named ``hold<n>``, and the repair steps found none
elsewhere. Every port net joins its pin to one buffer of the stated drive,
named ``input<n>``, ``output<n>``, ``input_<port>`` or ``output_<port>``.

Spare cells
-----------

The groups are derived in the floorplan document (section "Spare cells"):
one near the centre of each 16.6 x 16.2 um tile of the core, two tiles under
macros left out, and four more at tile corners in each of the control band
and the two encoder loops. ``runs/spares.png`` shows them in green over the
routed layout, with the port buffers in yellow.

.. image:: spares.png
   :width: 600

=====================  ==========================================
Figure                 Value
=====================  ==========================================
Groups                 153 (141 at tile centres, 12 at corners)
Cells                  2,448, of which 153 flops and 306 tie cells
Area                   243.2 um2, 1.45% of the 16,762 um2 of
                       standard cells before placement
Farthest cell          16.4 um from a group, 8.2 um in the boxes
=====================  ==========================================

The spares draw leakage only. A build without them (below) came to 58.267
mW at full load, against 58.486 mW for the same flow with them, but most of
that difference was the clock tree's and not the spares' own.

Hold buffers
------------

``make hold-buffers`` on each release layout, with the workload activity of
its own power check, at TT. Release 1.2's output drivers were BUFx4 cells
named ``hold<n>``, so its port class counts them.

==========  ===================  ===================  ===================
Class       1.1                  1.2                  1.3
==========  ===================  ===================  ===================
shift       2,340 / 141.1 / 87   3,250 / 194.5 / 134  2,212 / 134.0 / 88
port        864 / 62.6 / 260     1,820 / 125.2 / 451  1,442 / 110.0 / 476
functional  1,491 / 89.9 / 207   2,117 / 126.2 / 274  1,851 / 110.8 / 224
other       66 / 4.6 / 4         101 / 7.0 / 5        30 / 2.0 / 3
total       4,761 / 298.0 / 558  7,288 / 452.9 / 865  5,535 / 356.7 / 791
==========  ===================  ===================  ===================

Count / area in um2 / power in uW. The port class is the largest in power,
because its buffers switch with the data of the busiest inputs, the span and
read-return buses, and carry the extra 6 ps of input margin.

Power by class and unit
-----------------------

``make power-by-unit`` at TT on the workload run, release 1.2's ECO layout
against release 1.3's layout (standard cells, mW). The units that moved by
more than 0.03 mW:

===============================  =======  =======  =======
Unit or class                    1.2      1.3      Change
===============================  =======  =======  =======
bit aligner                      9.305    9.546    +0.241
encoder loop                     5.533    5.598    +0.065
reconstruction                   2.285    2.347    +0.062
decoder line window              4.107    4.160    +0.053
packer                           2.229    2.263    +0.033
ports                            1.634    1.562    -0.072
unmatched                        0.327    0.233    -0.094
clock trunk                      0.789    0.692    -0.097
pipe clock tree                  8.301    8.063    -0.238
clock (class)                    9.548    9.215    -0.333
combinational (class)            21.826   22.037   +0.211
register (class)                 25.959   26.129   +0.170
hold (class)                     0.865    0.791    -0.073
total                            58.197   58.172   -0.025
===============================  =======  =======  =======

The larger leaves save a third of a milliwatt in the tree. The decoder's bit
aligner and the encoder loop draw more, almost all of it switching power on
longer wires: the rebuilt layout has 768.0 mm of wire against 755.8 mm in
release 1.2, where the ECO kept the wires of release 1.1.

Attempts that failed
--------------------

Each was built from the same placement to the final report, and measured by
the own power check at TT. Full load is the standard cells' power on the
workload run, against 58.2 mW.

=========================================  ==========  ===========  =================================
Attempt                                    Full load   Flow setup   Result
=========================================  ==========  ===========  =================================
spares with the flop in the first row      not run     not run      3,226 clock buffers against 2,398
                                                                    without spares; carried: the flop
                                                                    at the end of the second row
                                                                    (2,492)
leaves of 30 within 30 um (trial sign-off  58.486 mW   +9.9 ps      SIGNOFF PASS; power over target
run, commit afe3b17)
setup repair after global routing on       58.376 mW   -3.9 ps      not carried, setup missed
failing paths only (``-few_cells``)
power recovery after global routing        58.487 mW   +9.9 ps      no cell changed
slack given for power at every step        59.358 mW   +17.0 ps     more power
slack given for power in repair only       58.961 mW   +6.9 ps      more power
input hold margin 3 ps                     58.447 mW   +12.6 ps     -0.04 mW; ring inputs at 13.4 ps
no spare cells (reference)                 58.267 mW   +45.6 ps     not a candidate
spares at 1.0% (19.5 um tiles)             58.340 mW   +34.3 ps     3,121 clock buffers
leaves of 40 within 30 um                  59.024 mW   +21.7 ps     3,211 clock buffers
leaves of 40 within 40 um                  58.204 mW   +34.4 ps     carried; VSS drop 3.02% in
                                                                    sign-off (below)
the same with input margin 3 ps            58.346 mW   +61.2 ps     not carried
register-file clock buffers 10 um from     58.172 mW   +39.0 ps     carried
the core's edges
=========================================  ==========  ===========  =================================

The tree builder's leaves swung between about 1,900 and 2,800 for small
changes of the placement whenever the clusters were bounded at 30 um, and
the clock power with them (9.2 to 10.1 mW). With 40 um the two builds that
used it gave 2,281 buffers each.

The first build of the port drivers failed in its own check (FLW-0941): the
scan ports have no net until the chains are stitched, and ``rst_n``'s net
already ended in a buffer, so the port buffering left 48 ports without one.
The drivers are now set after the stitch, and a port that placement left out
gets a buffer of its own. The first export of the placed netlist then
stopped (ODB-0374), because it removes the ``scan_out`` ports from the
functional copy and their nets are dont_touch; it now clears the flag on
those nets first.

The sign-off run of commit 0f55644 (leaves of 40 within 40 um) failed the
static drop on VSS, 3.0177% at the clock buffer of the pipe-0 decoder line
store ``u_dec_line_hi`` at (61.1, 179.3) um, with VDD at 2.9%. Sign-off's
voltages showed 19 to 21 mV over the top 8 um of the channel between the two
decoder line stores and 7.8 mV 10 um lower, so the grid reaches that corner
of the channel poorly, and the two register-file clock buffers (28.8 uW each)
stood in it with the read-return input buffers. That run was stopped after
its ``ir`` check. The register-file clock buffers now stand at least 10 um
from the core's top and bottom edges.

Checks seen to fail
-------------------

Each new check of the flow was run once on a bad input, on the release
layout unless said:

==================================  ==========================================================
Check                               Bad input and result
==================================  ==========================================================
delay cells (``flow/ports.tcl``)    a BUFx2 rebuffer swapped to HB1xp67: ``[ERROR FLW-0942] 1
                                    delay cells outside hold repair: {rebuffer2438 is not a
                                    hold buffer}``
port drivers (``flow/ports.tcl``)   the BUFx4 of ``cout_tvalid`` swapped to a BUFx2: ``[ERROR
                                    FLW-0941] 1 ports without their stated buffer``; the first
                                    build of the drivers failed the same way on 48 ports
pin plan (``flow/pins.tcl``)        a row left out: FLW-0953; a row for no port: FLW-0954; an
                                    unreadable line: FLW-0951; no file: FLW-0950
floorplan check, pins               ``cin_tdata[100]`` one M4 track higher in the DEF: ``FAIL
                                    signal pins placed as the pin plan: ... cin_tdata[100] at
                                    (0.0420, 106.6200), planned (0.0420, 106.5720)``
``make pin-contract``               the same pin moved in a copy of the hand-off LEF: the plan
                                    written from it differs at ``cin_tdata[100]``, and the
                                    comparison exits 1
``scripts/spare_cells.py``          a spare output joined to a net, and an input on no net:
                                    exit 1 each, naming the pin
``flow/spares.tcl``                 blockages over a tile: FLW-0951, no room for a group
==================================  ==========================================================
