Grid estimate at placement
==========================

The strap pitches were chosen before any workload activity exists on a
layout: M5 and M6 straps every 5.4 um (twenty rows), M7, M8 and M9 straps
every 10.8 um, 1.6 um wide on M8 and M9, and M5 straps every 0.96 um over the
register files. ``make ir-estimate`` checks them on the placed design at the
typical corner, with every net toggling at 0.2 of the clock, each 128x64
register file at 2.0 mW and each 64x64 one at 1.2 mW, fed at the M9 straps.
The platform gives M8 and M9 no resistance, so the estimate gives them the
extraction rules' values.

=================================  ==============
Figure                             VDD
=================================  ==============
Power in the analysis              102 mW
Average drop                       1.6 mV (0.23%)
Drop at the 99.9th percentile      13 mV (1.9%)
Worst drop, all cells              222 mV (31.7%)
Worst drop, without two rows       15 mV (2.2%)
=================================  ==============

VSS gave the same figures. Every cell with more than 3% of drop sits on two
rows, one beside each pipe's own clock gate (``u_pipe[p].u_slice.u_pipe_gate``).
Before the clock tree exists, each of those gates drives the whole pipe's
clock net, so the analysis puts the switching power of some 14,000 clock pins
on one cell. After clock tree synthesis that current is spread over the tree's
buffers, and the estimate must be repeated then. Apart from those two rows,
the grid holds the drop to 2.2%, inside the 3% limit.

Not checked: the workload's own activity, the routed and extracted design,
and the via arrays above M6 against the kit's rules, which only the sign-off
deck sees.
