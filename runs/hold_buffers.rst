Hold buffers and the scan chains
================================

The routed layout of the recorded design carried 13,785 hold buffers, 11% of
its cells. The repair names them ``hold<n>`` and uses ``BUFx2_ASAP7_75t_L``
(9,693) and ``BUFx4_ASAP7_75t_L`` (4,092). Every one of them sits on a
functional net as well, so they switch with the data in every load. We
counted them with ``make hold-buffers`` (``scripts/hold_buffers.tcl``), which
follows each buffer through buffers and inverters to the pins it delays and
back to the pin that drives it, and gives each its class:

==========  ===============================================================
Class       Buffer delays
==========  ===============================================================
shift       a scan input (SI) fed by the previous scan flop of its chain
regfile     a register file pin
port        a path from an input port or to an output port (``scan_in`` too)
functional  a flop data pin fed by a flop
other       a pin inside a logic cone
==========  ===============================================================

Power is the sum over each class of ``report_power -instances`` at TT, with
the func constraints, the routed SPEF and the workload activity of
``make power-activity`` run on the same netlist (so switching of the net
that a buffer drives is counted with it).

Cause
-----

The shift class was the largest. A shift step is a path from one flop's QN
straight into the next flop's SI, about 30 ps at FF, so its hold slack rests
almost entirely on the clocks of the two flops. The chains were ordered after
global placement, before the tree existed, by location with the flops of one
clock gate kept together within 10 um. On the routed layout we traced all
28,956 flop-to-flop steps back to their leaf buffers and clock gates::

    steps on one leaf                       17,375   hold buffers     0
    different leaves behind one gate         4,889   hold buffers    95
    different clock gates                    6,692   hold buffers 5,090

The skew between the leaves of two steps was small (the early arrivals of the
two flops were within 5 ps for 5,589 of the 6,692 gate crossings). What costs
is the part of the tree below the point where the two clocks part. The 5%
early and late derates act on it in opposite directions, and CRPR only gives
back the common part. Sorted by the clock term of the hold check, early
launch minus late capture, each measured from the common point, the buffers
follow that term closely::

    clock term (ps)   steps   hold buffers   per step
    0 to 5            3,988          0         0.00
    -5 to 0          18,573          7         0.00
    -10 to -5         3,017      1,137         0.38
    -15 to -10        1,876      1,709         0.91
    -20 to -15          836        953         1.14
    -25 to -20          420        743         1.77
    below -25           246        636         2.59

So a shift step needs hold buffers when its flops part above their clock
gates, which the stitch could not see before the tree was built.

Fix
---

The chains are now stitched a second time in the clock tree step
(``flow/scan_restitch.tcl``, sourced in ``flow/post_cts.tcl``), after the
setup repair and before the hold repair. The core bands are still 16 of
equal count from south to north, but cut by the mean height of each leaf's
flops, so a leaf is split only where a band ends. Each band is cut into
windows of 9 um from west to east, and each window is walked depth first
through the clock tree, with the branches of each node from west to east.
Neighbours on a chain then share a leaf or part low in the tree. Every other
window is walked backwards, so that a window ends near where the next one
starts in the tree. No step can go west by 9 um or more. The ring chain is
ordered the same way. Buffers that the setup repair had put on the old shift
paths and that now drive nothing are removed (26 in the run below).

The stitch stays after the setup repair because that repair moves registers
by up to 14 um: with the second stitch ahead of it (trial B below) three
chains stepped west by more than 10 um on the routed layout. The placement
stitch is unchanged, so the placed netlist, CI's floorplan check and the
equivalence proof see the same chains as before. The scan shift check now
reads the chain lengths from the clock tree log, which the final netlist
follows.

Before and after
----------------

Before is the build of commit 7861f53 (``/var/cache/blit_build``, copied),
after is the same build with the second stitch, rerun from the clock tree
step (``make final BUILD_DIR=build THREADS=4``). Timing is the flow's own
final report on the routed SPEF (``flow/final_timing.tcl``, flow mode), not
sign-off.

===========================  ==================  ==================
Figure                       Before              After
===========================  ==================  ==================
Hold buffers, shift          5,185               2,941
Hold buffers, regfile        4,212               4,196
Hold buffers, port           2,925               3,188
Hold buffers, functional     1,463               1,563
Hold buffers, other          0                   3
Hold buffers, total          13,785              11,891
Area of hold buffers         1,124.3 um2         964.2 um2
Power of hold buffers, TT    3.144 mW            2.978 mW
Power, shift class, TT       0.462 mW            0.232 mW
Standard cells, workload TT  80.49 mW            80.48 mW
Partial-load share           51.7%               51.7%
Hold buffers at the tree     11,633              9,674
Utilization after repair     61.9%               61.5%
Setup WNS, SS                +14.6 ps            +5.5 ps
Hold WNS, FF                 +8.1 ps             +8.2 ps
Global route overflow        0                   0
Detailed route violations    0                   0
Global route wire length     942,628 um          952,564 um
Chain steps on one leaf      17,375              20,216
Chain steps across gates     6,692 (5,090 buf.)  6,493 (2,935 buf.)
===========================  ==================  ==================

The floorplan check on the routed DEF traces 17 chains from ``scan_in`` to
``scan_out``, west to east, 1,802 to 1,803 flops and 135 on the ring, every
scan flop stitched. On the routed DEF of the old flow it finds chain 1
stepping 14 um west, since the setup repair moved flops after that stitch.
Its utilization item fails on any routed DEF, because fillers count. The scan
shift check passes on the new netlist::

    scan_shift: 17 of 17 chains return their pattern, 7 inverted, 28973 flops
    CHECK scan_shift PASS 17/17

The saving in count and area is real, but the power saving is small. A shift
buffer drives one SI pin, so its class drew 0.46 mW of the 3.14 mW. The
register file and port classes draw 1.27 and 1.21 mW. The whole block's
standard cells moved by 0.01 mW (80.49 to 80.48 mW), since the port and
functional classes grew by 0.07 mW and the rest moved as it does whenever the
repair changes. The register files are clocked after the flops that feed
them. At FF the clock pin of ``u_pipe[1].u_slice.u_enc_line_lo`` arrives
219.3 to 255.8 ps (early to late) and the flop that drives its read address
192.6 to 227.5 ps, so each input sees 63 ps of clock against it on top of the
file's 50 ps hold time. That is the cause of the register file class, and the
next place to look for power.

Setup at SS fell from +14.6 to +5.5 ps, on the path that has always been the
closest (``rret_in_data[49]`` into the enable of
``u_passthrough.u_rret_stage1[1].u_gate``). The repair after global routing
put a hold buffer inside that enable's cone, for the hold of the stage flops
that share it, and its setup margin of 0 let it take the slack. No shift path
is near either limit. The trials below show that the worst setup and hold
paths move by several picoseconds whenever the repair's order changes, and
that each is a port or register file path.

=====  ===============================================  ======  =====  =====  ====================================
Trial  Change against before                            Total   Shift  Setup  Hold, FF (closest path)
=====  ===============================================  ======  =====  =====  ====================================
A      tree order in 8 um windows, bands by flop,       12,572  3,860  +18.8  +7.6 (``scan_in[14]``)
       stitched before the setup repair
B      9 um windows, bands by leaf, before setup        11,779  2,935  +12.7  +8.4
       repair (3 chains step west on the routed DEF)
C      B stitched after the setup repair (committed)    11,891  2,941  +5.5   +8.2
D      C, route-stage repair with 15 ps setup margin    11,958  2,908  +27.3  +5.9 (``scan_in[15]``)
E      D, westmost flop first on each chain             11,853  2,970  +27.9  +2.0 (register file read address)
F      C, westmost flop first on each chain             11,763  2,951  +18.7  +3.9 (register file read address)
=====  ===============================================  ======  =====  =====  ====================================

Not checked
-----------

The setup margin is not kept: +5.5 ps in the flow against +14.6 ps before,
so the sign-off figure of +13.8 ps will not hold on this layout. No trial kept
both setup and hold at their old figures, and keeping them needs a repair that
does not trade the read-return enables' setup for the stage flops' hold, or a
repair after detailed routing. The sign-off command has not been run on the
new layout. Equivalence of the routed netlist, the four-state check, the
clock limits and the views were not run.

On the release layout
---------------------

The release layout (commit f620011, the final sign-off run) keeps the
restitch and drops the pass-through's slice gates. ``make hold-buffers
THREADS=2 CHECKS_DIR=/var/cache/blit_final_hb
HOLD_ACTIVITY=/var/cache/blit_final/activity/workload.pins.saif`` on that
build, with the workload activity of the hand-off reports::

    class          count  area (um2)  power (uW)
    shift           2942      224.97      241.94
    regfile         4242      344.61     1162.30
    port            2883      242.10     1128.34
    functional      1565      124.24      301.11
    enable             0        0.00
    other             17        1.44        1.88
    total          11649      937.36     2835.58

Against the first layout, the hold buffers fell from 13,785 to 11,649, their
area from 1,124.3 to 937.4 um2 and their power at TT from 3.144 to
2.836 mW. The sign-off run settles the two questions left open above. Setup
at SS is +44.0 ps, since the read-return enables that the repair traded
against are gone with the slice gates. Hold at FF is +4.9 ps, on a
read-return input. The register file and port classes draw 2.29 of the
2.84 mW, so the register files' late clock stays the next place to look.

On release 1.1
--------------

Release 1.1 clocks the register files ahead of the flops that write them
and lets hold repair use the LVT hold buffers HB1xp67 to HB4xp67 (run
record :doc:`clock_power`). ``make hold-buffers THREADS=2
HOLD_ACTIVITY=<checks>/power/workload.pins.saif`` on the build of release
1.1's final sign-off run (commit 12f0696), with the workload activity of its
own power check::

    class          count  area (um2)  power (uW)
    shift           2340      141.05       87.10
    regfile            0        0.00
    port             864       62.56      259.58
    functional      1491       89.87      206.97
    enable             0        0.00
    other             66        4.55        4.48
    total           4761      298.03      558.13

Against release 1.0 the hold buffers fell from 11,649 to 4,761, their area
from 937.4 to 298.0 um2 and their power at TT from 2.84 to 0.56 mW. The
register-file class is gone, and the port class fell from 2,883 to 864.
