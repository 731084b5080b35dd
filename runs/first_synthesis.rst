First synthesis
===============

The first synthesis of the complete RTL ran at the slow corner (SS, 0.63 V,
100 C) with LVT as the main flavour and SLVT allowed, registers kept by name
and polarity, enables mapped to ``ICGx1_ASAP7_75t_R`` clock gates, and every
flop without a scan twin barred.

========================  =================  ===================
Figure                    Plan               First synthesis
========================  =================  ===================
Cells                     about 51,000       88,885
Registers                 n/a                28,983
Clock gates               n/a                4,782 (27,583 bits)
Standard-cell area (um2)  11,000 after scan  15,514
Register-file area (um2)  2,716              2,715
SLVT share of cells       32% at most        3.5%
========================  =================  ===================

Synthesis estimated that the 1,000 ps clock is met with 2 ps to spare. Its own
timing of the netlist with ideal clocks and wires by fan-out alone showed
-273 ps, on the combiner's blend path from ``alpha_1`` to ``mix_2``.

The design is 1.7 times the planned cell count and 1.4 times the planned
area, mostly in registers (28,983 flops take 8,452 um2 before the scan swap).
The outline follows from this netlist, so it is sized from the real figure,
not the plan's. Counting each flop at the size of the SDFH flop that replaces
it, the cells take 17,682 um2 and the macros 2,715 um2. At 53% utilization and
1.2:1 that gives a die of 219.672 by 183.060 um and a core of 215.352 by
178.740 um (2.16 um margin), against the plan's 176 by 147 um. The cell count
stays under the 153,000 that sign-off allows for the synthesized netlist.
