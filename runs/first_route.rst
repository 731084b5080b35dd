Clock tree and first route
==========================

The first run through the whole layout built the clock tree to its plan
(M5 wire estimate, LVT buffers, leaves of 20 sinks within 20 um, a skew
bound of 20 ps, register files held off the tree), then routed, filled,
extracted and streamed the block to GDS. Three problems came up on the way.

Register file clock load
------------------------

The first version hung each register file's clock pins straight on the
nearest leaf net of its gated clock. The leaf then drove four register-file
pins of 25 fF each besides its flops, and its flops were clocked late::

      Cap   Slew  Delay   Time   Description
    102.9  160.1   74.5  269.4 ^ clkbuf_leaf_204__029627_/Y (BUFx4_ASAP7_75t_L)
                    1.4  270.8 ^ u_pipe[0].u_slice.u_dec.u_line.ls_wen$_SDFF_PP0_/CLK
    ...
                          -53.6   slack (VIOLATED)

The hold repair then spent 19,266 buffers (7.2% of the area), with the
register files' inputs among the worst ends. Each register file now gets a BUFx8 of its own, hung on the
net that drives the nearest leaf, so the flops' leaves carry only flops.
The register files are then clocked about 40 ps after the flops around them,
which eases their 50 ps hold time.

=======================================  ===============  ===============
Figure (placement estimate, slow)        Pins on a leaf   Own buffers
=======================================  ===============  ===============
Register latency, lowest to highest      196 to 578 ps    341 to 401 ps
Flop latency, 1st to 99th percentile     n/a              344 to 359 ps
Register file latency                    up to 578 ps     394 to 401 ps
Hold buffers after the tree              19,266           17,111
=======================================  ===============  ===============

Global route
------------

With 50% of M2, 30% of M3, 25% of M4 and 15% of M5 to M7 held in reserve,
global routing ended with 10 gcell edges over their reserve by 11 tracks in
all, each with free tracks left. All of them lay at the west edge of the
read-return channel near the middle of the die (x = 72.4 to 73.5 um, y = 92
to 105 um), on horizontal layers, where both pipes' west-to-east wiring
passes the 576 flops of the two bus stages::

    violation type: Horizontal congestion
        comment: capacity:16 usage:18 congestion:2
        bbox = (72.9600, 94.0500) - (73.5300, 94.6200) on Layer -

Only the horizontal upper layers carry that through traffic, so their
reserve was lowered to 20% on M4 and 10% on M6. The next global route ended
with no overflow in 13 passes, and detailed routing then ended with no
violations after 5 iterations (10,826 markers after the first).

Fillers
-------

Filler placement ahead of detailed routing stopped at once::

    [ERROR DPL-0050] No fillers found for RVTN.

The clock gates are RVT cells, and the platform offers fillers only in the
flavours of the logic. The fillers of all three flavours are now offered.

Result
------

=================================  ==============================
Figure                             Value
=================================  ==============================
Synthesized cells                  88,688
Cells after routing (no fillers)   126,137
Cell area                          21,339 um2 (62.9% of the core)
Clock tree buffers                 8,248 on clk, 71 on ring_clk
Hold buffers                       19,173
Global route overflow              0
Detailed route violations          0
Signal wire                        721,698 um, 1,164,689 vias
Setup WNS, slow, extracted         +25.6 ps (flow mode)
Hold WNS, fast, extracted          +11.6 ps (flow mode)
=================================  ==============================

The stages from the placed database to the views took under two minutes
with 8 threads, most of it in the clock tree's repair. The sign-off of this
layout is in :doc:`signoff_first`.
