Clock tree trial
================

A first run through clock tree synthesis checked the hook that reads the
constraints again once the tree exists and then repairs timing. It ran on the
placement of :doc:`room_count` after two small RTL changes, which left setup
at placement at +36.0 ps.

In the first try, the repair chased -112 ps on paths from ``scan_en`` into the
ring clock's scan flops and clock gates. In the flow's mode ``scan_en`` is left
free, so these paths counted as crossings bounded to 1,000 ps, after an input
delay of 500 ps. ``scan_en`` changes only at the tester's pace, so the flow
mode now bounds all its paths by the shift period of 10 ns. Sign-off's func and
shift modes hold ``scan_en`` by case analysis and are unchanged.

==========================  ================  =============
Figure                      First try         scan_en bound
==========================  ================  =============
Setup WNS / TNS (ps)        -112.4 / -16,169  +36.2 / 0
Setup misses left           181               0
Hold endpoints to repair    24,838            25,074
Hold buffers inserted       24,078            22,034
Area added by hold repair   8.4%              8.1%
Hold WNS after repair (ps)  +3.1              +12.1
==========================  ================  =============

The closest setup ends after the tree are the enables of the read-return
clock gates (``u_passthrough.u_rret_stage1[n].u_gate.u_icg/ENA``, 6 to 14 ps),
whose compare of the input port with the stage is the one enable that does not
come from a flop.

Nearly every hold repair was on a scan shift path, from one flop's QN
straight into the next flop's SI. The chains ran west to east by location, so
neighbours on a chain mostly sat behind different clock gates, and the tree's
skew between gated branches exceeded the direct path's delay. The repair
reached its buffer limit (``RSZ-0508``) in both runs, so hold might still have
failed at sign-off.

The stitching now keeps the flops behind one clock gate next to each other on
their chain where they lie within 10 um of each other (half of the 4,783 gates
hold their flops within 1.8 um), and orders those groups from west to east.
A shift step between two flops of one gate sees no skew.

============================  ==============  ==============
Figure                        By location     By clock gate
============================  ==============  ==============
Hold endpoints to repair      25,074          12,091
Hold buffers inserted         22,034          11,053
Area added by hold repair     8.1%            4.0%
Buffer limit reached          yes             no
Setup WNS after repair (ps)   +36.2           +33.5
============================  ==============  ==============

The floorplan check still finds every chain running west to east within its
10 um allowance for legalization. Bounding the tree's skew between gated
branches is the next step before routing.

Not checked: routing, extracted timing, the fast corner after the tree in
sign-off's own sessions, and the clock slew and skew limits.
