The 1.2 GHz grade
=================

Release 1.5 closes the block at a 0.832 ns core period on the RTL of release
1.4, with the same pins, supply pins and outline. The layout is built once,
for the faster grade, and signed off at both periods. This record follows the
layout from the first placement to the one that the release builds. Every
layout here comes from ``make final THREADS=4`` and was repeated bit for bit
at eight threads (the DEF of the first layout had the same SHA-256 at four
and at eight).

Start
-----

The first layout is release 1.4's RTL through the release 1.3 flow with only
the period changed (constraints at 832 ps, every ``set_max_delay`` at
800 ps). After placement, with ideal clocks and estimated wires, it misses by
70.1 ps (TNS -619 ps). ``scripts/slack_paths.tcl`` and
``scripts/slack_breakdown.py`` group the endpoints:

==============================================  ==========  ========
Group after placement                           Worst       Failing
==============================================  ==========  ========
pipe 0 output buffer (``out_room``)             -70.1 ps    1
span inputs (to the decoders' ``round_bias``)   -40.0 ps    22
pipe 1 decoder                                  -40.0 ps    12
pipe 0 decoder                                  -35.5 ps    10
pipe 1 output buffer                            -22.5 ps    1
encoder loop stage 3                            -18.5 ps    2
encoder loop stage 1                            +12.8 ps    0
combiners                                       +27.5 ps    0
read-return, decoder reconstruction, stage 2    above +60   0
==============================================  ==========  ========

The worst path is the output buffer's room compare, an adder chain of full
adders from ``in_flight`` into ``out_room``. The span inputs reach the
decoders' end-of-slice bias through slot admission in the same cycle.

The flow's repair after the clock tree and on the global route closes all of
them. The routed layout (flow) gives +3.3 ps of setup at SS and +5.9 ps of
hold at FF, and sign-off's timing of it gives:

===========================  ==========  ==========  ==========
Sign-off, first layout       SS          TT          FF
===========================  ==========  ==========  ==========
setup, ``clk``               +8.9 ps     +110.1 ps   +156.0 ps
hold                         +9.2 ps     +13.5 ps    +8.7 ps
===========================  ==========  ==========  ==========

All eight timing checks passed (slack, corners, parasitics, electrical,
exceptions, clocks, constrained, sdc). The worst setup paths at SS were
``span_tvalid`` into the sequencer's ``span_tready`` register (+8.9 ps), the
blend mix of pipe 1 (+9.7 ps), pipe 0 (+10.6 ps) and pipe 1's output buffer
room (+11.2 ps). So no RTL change was made: a span skid buffer, a blend
stage and any loop rebalancing would each add logic or latency for paths that
already meet the period. The specification's section "Speed grades" gives
the plan and the reasons.

Static drop before the grid change
----------------------------------

Sign-off's drop of the first layout at 1.2 GHz, with the scaled register-file
estimates, was 2.788% on VDD and 2.807% on VSS, both at (61.3, 180.1 to
180.4) um among the read-return input buffers (``input1700``,
``input1692``) in the top rows. That is the same spot as release 1.4's worst
point, and less than the 3.1% that scaling its 2.588% had foretold, but it
left 0.2% of margin. The regular M6 straps end at 174.8 um of the core, so
the top 4 um of rows reach the mesh only through the 0.12 um M5 straps. One
more M6 strap pair at 177.3 um, inside the core and below the M9 pins, lies
over those rows.

Attempts that failed
--------------------

====================================  ============================================================
Attempt                               Result
====================================  ============================================================
the strap pair without a pitch        ``[ERROR PDN-1009] The -pitch argument is required.``; a
                                      single strap still needs ``-pitch`` beside
                                      ``-number_of_straps 1``
the strap pair, flow as in 1.3        the global route's hold repair sized a setup rebuffer into a
                                      delay cell: ``[ERROR FLW-0942] 1 delay cells outside hold
                                      repair: {rebuffer13937 is not a hold buffer}``
buffers held by ``set_dont_touch``    releasing them afterwards also released the port buffers,
during hold repair                    which setup repair then resized: ``[ERROR FLW-0941] 73
                                      ports without their stated buffer``
====================================  ============================================================

The fix that stands holds, for hold repair alone, every buffer that is not
already held (port buffers and spares are) and not in the clock tree, and
releases only those (``flow/ports.tcl``). Hold repair can then no longer size
a standing buffer back, so it adds more hold buffers instead: 6,240 delay
cells after the global route against 5,008 in the first layout.

Final layout
------------

===============================  ==============  ===============
Figure                           First layout    Final layout
===============================  ==============  ===============
flow setup at SS, ``clk``        +3.3 ps         +4.6 ps
flow hold at FF                  +5.9 ps         +9.0 ps
sign-off setup SS / TT / FF      +8.9 / +110.1   +5.9 / +96.8
                                 / +156.0 ps     / +147.3 ps
sign-off hold SS / TT / FF       +9.2 / +13.5    +15.5 / +14.3
                                 / +8.7 ps       / +9.0 ps
mean clock arrival at SS         389 ps          416 ps
static drop, VDD / VSS           2.788 / 2.807%  2.010 / 1.999%
delay cells                      5,008           6,240
SLVT share of standard cells     8.3%            7.0%
===============================  ==============  ===============

The SLVT share counts every standard cell of the DEF but fill, decap and
tap cells. The own check ``vt_share`` also leaves out the spares and reads
7.2% on the final layout. The drop figures are sign-off's ``ir`` at 1.2 GHz with the register files at
2.4 and 1.44 mW (runs of ``signoff run signoff/blit_engine_1g2.toml --only
power,ir`` on each layout). After the change the worst VSS point is still
``input1623`` at (61.3, 180.4) um, now at 2.00%, and VDD's worst moved to a
register-file clock buffer at (99.9, 170.9) um, at 2.01%.

The worst setup paths of the final layout at SS (sign-off) are two scan
inputs into the first flop of their chains in pipe 0's span queue,
``scan_in[10]`` at +5.9 ps and ``scan_in[13]`` at +7.7 ps, then pipe 0's
encoder (``convert_shift`` into the loop's ``predict_residual``, +9.6 ps)
and pipe 0's output buffer room (+11.4 ps). What limits the scan inputs is
their 500 ps budget in the functional mode together with five hold buffers
(HB1 to HB4, 194 ps at SS) that the same inputs need for hold at FF. The
capturing flop's early clock arrives at 386.5 ps, against the reference
register's late arrival of 447.6 ps from which the budget counts. The span
inputs follow at +7.1 ps in the project's own timing of sign-off's
parasitics, which reads a few picoseconds below sign-off. Hold of the input
groups at FF in the same timing: read-return +13.2, ``cin`` +14.2, span
+15.9, ring +18.2, ``cout_tready`` +21.4 and scan +24.7 ps.

The placed and routed pictures of the final layout (development build,
byte for byte the layout of the release run):

.. image:: placed_1_5.png
   :alt: Placed layout of release 1.5

.. image:: routed_1_5.png
   :alt: Routed layout of release 1.5

Power by unit
-------------

``make power-by-unit`` of the final layout at 1.2 GHz against release 1.4 at
1.0 GHz, standard cells at TT in the workload run:

========================================  ==========  ==========  =====  ===============
Unit                                      1.4, mW     1.5, mW     Ratio  Ratio per cycle
========================================  ==========  ==========  =====  ===============
decoders (input FIFO to colour)           22.697      27.364      1.21   1.00
combiners                                 6.266       7.694       1.23   1.02
encoders                                  11.133      13.785      1.24   1.03
output buffers                            3.925       4.716       1.20   1.00
pipe clock trees                          8.063       10.020      1.24   1.03
pass-through                              3.508       4.053       1.16   0.96
ports                                     1.562       1.900       1.22   1.01
clock trunk, ring and the rest            1.020       1.282       1.26   1.05
all                                       58.173      70.813      1.22   1.01
========================================  ==========  ==========  =====  ===============

Per cycle the energy is within 5% of release 1.4 in every unit. The pipe
clock trees and the encoders take 3% more, from the larger hold and repair
cells of the faster layout. The pass-through takes 4% less, which was not
traced. At 5,983 pixels per
1,000 cycles the full load is 9.85 pJ per pixel against release 1.4's 9.72.
The 1.0 GHz grade on the same layout draws 58.957 mW, 1.3% more than release
1.4, with idle at 3.0% and partial load at 50.9%.

Not checked here
----------------

The figures of the released layout come from the final sign-off run and its
record. The DRC draws of the committed seeds are recorded in the run record
of the DRC windows.
