Hand-off reports
================

``make views THREADS=3`` and then ``make -j3 reports THREADS=1`` at commit
bfe157d, with a clean tree, on a copy of the main build (build folder
``/var/cache/blit_handoff``, layout stage ``final.45c240c06e3a0763``). Only
the views, the activity and the reports ran; every layout stage was taken
from the copy. The views took 2 minutes and the reports under one, with the
activity simulation (three runs of the final netlist) 1.5 minutes before it.

The timing reports read the routed DEF and the flow's SPEF, one session for
each mode and corner, with the project's constraints of that mode and the
tree built, so the port budgets count from the mean clock arrival as in
sign-off. Each clock is reported by the paths that it captures, each
interface by the paths that start or end at its ports. The reports and the
summary lie in ``build/reports/`` (``timing_MODE_CORNER.rpt``,
``power_CORNER/``, ``summary.txt``).

Views
-----

``make views`` wrote the files that ``build/views/MANIFEST`` lists with
their checksums. The Liberty views give the clock tree's latency from the
clock port at zero input slew, early on the first register and late on the
last, with the 5% derates:

==========  ==============  ==============  ==============
Clock       SS (ps)         TT (ps)         FF (ps)
==========  ==============  ==============  ==============
clk         327 to 415      241 to 303      191 to 241
ring_clk    121 to 133      89 to 98        71 to 79
==========  ==============  ==============  ==============

At the pins the budgets become the model's checks and arcs. For
``rret_in_data[218]`` the slow view asks for a setup of 20.7 ps and a hold of
242.5 ps against the rising edge at ``clk`` (136.7 ps of hold in the fast
view), and ``rret_out_data[0]`` follows the edge by 533.3 ps at the lightest
load of the table, all at zero input slew. The functional views have no arc
at ``scan_out``, which is held low there, and the shift views have one from
the clock of each chain.

The GDS holds the register files as empty cells (``fakeregfile_128x64`` and
``fakeregfile_64x64``, no shapes), since the platform's stand-in macros have
no layout. The abstract blocks M1 to M9 over the whole die and leaves the
pins open. The supply pins are 20 VDD and 20 VSS straps on M9, 1.6 um wide
at a pitch of 10.8 um, running north to south from y = 2.15 to 181.36 um. The
first VSS strap starts at x = 3.76 um and the first VDD strap at
x = 6.96 um. The signal pins lie as follows (x and y in um, from the routed
DEF):

=======================================  =====  =========  ================
Pins                                     Edge   Layers     Place
=======================================  =====  =========  ================
span data and strobes, pipe 0            west   M4, M6     y 160.8 to 179.3
span data and strobes, pipe 1            west   M4, M6     y 3.7 to 18.5
``cin_``, span handshake                 west   M4, M6     y 73.3 to 109.8
``clk``, ``rst_n``, ``scan_en``          west   M4, M6     y 73.4 to 102.5
``scan_in[0:7]``                         west   M4, M6     y 4.4 to 73.2
``scan_in[8:15]``                        west   M4, M6     y 109.9 to 110.3
``scan_in[16]``                          west   M4         y 73.4
``cout_``                                east   M4, M6     y 73.2 to 109.8
``ring_``, ``ring_clk``, ``ring_rst_n``  east   M4, M6     y 109.8 to 131.7
``scan_out[0:7]``                        east   M4, M6     y 3.7 to 4.0
``scan_out[8:15]``                       east   M4, M6     y 131.8 to 132.2
``scan_out[16]``                         east   M6         y 111.4
``rret_in_``                             north  M5, M7     x 68.6 to 86.7
``rret_out_``                            south  M5, M7     x 41.7 to 63.9
=======================================  =====  =========  ================

Timing
------

Worst slack in ps. "none" means that the group has no timed path of that
kind: the reset inputs have no hold check by their exception, and
``scan_out`` is held low while ``scan_en`` is low.

=============  ======  ======  ======  ======  ======  ======
Group, func    Setup                   Hold
-------------  ----------------------  ----------------------
               SS      TT      FF      SS      TT      FF
=============  ======  ======  ======  ======  ======  ======
clk            7.6     147.5   220.1   23.9    13.9    8.1
ring_clk       914.1   942.1   957.3   29.0    16.5    10.6
span_in        78.0    222.0   291.7   45.6    28.0    19.1
span_out       384.3   433.9   469.2   66.5    51.9    33.2
cin_in         101.9   230.9   295.1   62.9    40.1    28.7
cin_out        285.6   348.2   389.0   111.3   86.2    59.4
cout_in        112.9   241.7   307.0   127.3   83.7    61.8
cout_out       336.7   386.3   421.3   27.2    22.4    9.2
rret_in        7.6     147.5   220.1   51.5    32.5    26.4
rret_out       152.8   250.5   313.4   84.7    63.6    41.5
ring_in        2285.2  2454.4  2548.8  36.3    25.0    15.3
ring_out       2700.8  2747.1  2774.8  73.5    48.1    32.4
reset          913.6   936.0   948.3   none    none    none
scan_in        147.1   251.3   301.0   45.1    23.9    18.9
scan_out       none    none    none    none    none    none
=============  ======  ======  ======  ======  ======  ======

In shift mode every port group has 7.28 ns or more of setup slack, and the
worst setup paths are the crossing bounds of 1.0 ns between the clocks
(``clk`` 763.2 ps and ``ring_clk`` 914.1 ps at SS). Hold is the same as in
the functional mode for every group except ``scan_out``, which is timed only
in shift, at 39.1, 29.6 and 15.6 ps at SS, TT and FF.

The closest setup path is the read-return compare into a clock gate of the
first stage, as in the recorded sign-off (+13.8 ps there, from the sign-off
command's own extraction)::

    Startpoint: rret_in_data[218] (input port clocked by clk)
    Endpoint: u_passthrough.u_rret_stage1[6].u_gate.u_icg
                          403.6  403.6   clock network delay (propagated)
                          500.0  903.6 ^ input external delay
                                1150.1   data arrival time
                          254.5 1254.5   clock network delay (propagated)
                          -66.8 1157.7   library setup time
                                   7.6   slack (MET)

The closest hold path is a shift step inside the decoder's bit aligner at FF,
which the functional mode times too because the scan input's hold check does
not depend on ``scan_en``::

    Startpoint: u_pipe[0].u_slice.u_dec.u_aligner.fullness[1][3]$_DFFE_PP_
    Endpoint: u_pipe[0].u_slice.u_dec.u_aligner.fullness[0][7]$_DFFE_PP_
                            8.0  238.8   clock uncertainty
                          -27.6  211.3   clock reconvergence pessimism
                                   8.1   slack (MET)

The SPEF leaves 4,969 drivers unannotated. They are tie cells of the clock
gates' test inputs, unused carry outputs and unused register-file read bits,
and none of the 4,951 of them that were looked up in the DEF drives a load.

Scan chains
-----------

``make scan-shift CHECKS_DIR=build/checks CHECK_THREADS=3`` on the same
final netlist passed all 17 chains. Every scan flop drives the next from its
inverting output, so a chain of odd length returns its pattern inverted::

    SCAN chain 0 length 1802 PASS 130 bits
    SCAN chain 2 length 1803 PASS 129 bits inverted
    SCAN chain 16 length 135 PASS 1797 bits inverted
    CHECK scan_shift PASS 17/17

================================  =======  =============
Chains                            Length   Returns
================================  =======  =============
0, 1, 3, 4, 6, 8, 9, 11, 12, 14   1,802    as shifted in
2, 5, 7, 10, 13, 15               1,803    inverted
16 (``ring_clk``)                 135      inverted
================================  =======  =============

Power
-----

The power-ratio check ran at each corner on the same activity: the workload,
partial and idle runs of the bench, simulated without delays on the final
netlist from a random start (seed 1), with their windows of 146 to
12,467 ns, 143 to 12,456 ns and 175 to 3,175 ns. Every pin of the layout got
its activity. Standard cells exclude the register files. The register files
have one typical view, which serves every corner, so their figures are
estimates.

======  =======  =======  =====  =====  =======  ===========  ===========
Corner  Full     Partial  Idle   Idle   Partial  Files, full  Files, part
======  =======  =======  =====  =====  =======  ===========  ===========
SS      67.499   35.915   2.929  4.3%   53.2%    55.286       28.283
TT      80.493   41.605   0.973  1.2%   51.7%    55.288       28.284
FF      106.164  54.694   1.098  1.0%   51.5%    55.291       28.286
======  =======  =======  =====  =====  =======  ===========  ===========

The first three columns are the standard cells in mW, the next two their
idle and partial-load shares of full load, and the last two the register
files in mW (estimates).

The register files draw 1.29 mW in the idle run at every corner. SS draws
less than TT in the full load because of its lower supply (0.63 V against
0.70 V), and more when idle because of its leakage at 100 C. The TT figures
equal those of the own check in the recorded sign-off. The partial-load share
misses the specification's 45% at every corner, for the reason given in
:doc:`partial_load`, and the idle share meets its 15% at every corner.

The register files' 55.3 mW at full load is three times the 18.4 mW that the
grid was planned for (2.0 mW for each 128x64 and 1.2 mW for each
64x64). The sign-off command recorded 73.0 mW for them at TT from its own
simulation of the workload, which was not repeated here.

Bad inputs
----------

Both steps were seen to fail on a bad input. The timing session with a
missing SPEF ended with ``CHECK handoff_timing FAIL no-run`` and exit status
1, and the power step with an empty activity folder ended with
``CHECK power_ratio FAIL no-run``, which the reports target does not accept
(``make`` stopped with Error 1 and kept no ``power_SS.log``).

Not run
-------

The reports use the flow's extraction, not the sign-off command's, so the
setup figures at SS can differ from sign-off by a few picoseconds (7.6
against 13.8 ps on the closest path). The power of the shift mode was not
reported.
