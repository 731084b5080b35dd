Hand-off reports
================

``make -j3 reports THREADS=1`` at commit f620011, with a clean tree, on the
build of the final sign-off run (build folder ``/var/cache/blit_final``,
layout stage ``final.cfd5b923732f924b``). That run made the layout and its
views from an empty build folder (:doc:`signoff_final`), and the reports
took every layout stage from it. The reports took 3 minutes, of which the
activity simulation (three runs of the final netlist) took about one.

The timing reports read the routed DEF and the flow's SPEF, one session for
each mode and corner, with the project's constraints of that mode and the
tree built, so the port budgets count from the mean clock arrival as in
sign-off. Each clock is reported by the paths that it captures, each
interface by the paths that start or end at its ports. The reports and the
summary lie in ``build/reports/`` (``timing_MODE_CORNER.rpt``,
``power_CORNER/``, ``summary.txt``).

Views
-----

The sign-off run's ``make views`` wrote the files that
``build/views/MANIFEST`` lists with their checksums, from commit f620011 with
a clean tree. The Liberty views give the clock tree's latency from the clock
port at zero input slew (the rising edge of the clock tree path tables),
early on the first register and late on the last, with the 5% derates:

==========  ==============  ==============  ==============
Clock       SS (ps)         TT (ps)         FF (ps)
==========  ==============  ==============  ==============
clk         314 to 393      232 to 287      183 to 228
ring_clk    121 to 130      89 to 97        71 to 78
==========  ==============  ==============  ==============

At the pins the budgets become the model's checks and arcs. The figures
below are at zero input slew and take the larger of rising and falling data.
For ``rret_in_data[232]``, the port of the closest hold path below, the slow
view asks for a hold of 288.3 ps against the rising edge at ``clk`` (179.4 ps
in the fast view). Its setup is negative (-207.6 ps), so the bit may arrive up
to 207.6 ps after that edge, because the pass-through captures it in a plain
flop with no clock gate. ``rret_out_data[0]`` follows the edge by 519.9 to
539.3 ps at the lightest load of the table (the view has two arcs for it).
The functional views have no arc at ``scan_out``, which is held low there,
and the shift views have one from the clock of each chain.

The GDS holds the register files as empty cells (``fakeregfile_128x64`` and
``fakeregfile_64x64``, no shapes), since the platform's stand-in macros have
no layout. The abstract blocks M1 to M9 over the whole die and leaves the
pins open. The supply pins are 20 VDD and 20 VSS straps on M9, 1.6 um wide
at a pitch of 10.8 um, running north to south from y = 2.15 um to 181.36 um
(VDD) and 180.91 um (VSS). The first VSS strap starts at x = 3.76 um and the
first VDD strap at x = 6.96 um. The signal pins lie as follows (x and y in
um, from the routed DEF):

=======================================  =====  =========  ================
Pins                                     Edge   Layers     Place
=======================================  =====  =========  ================
span data and strobes, pipe 0            west   M4, M6     y 137.6 to 179.3
span data and strobes, pipe 1            west   M4, M6     y 3.7 to 26.3
``cin_``, span handshake                 west   M4, M6     y 73.3 to 109.8
``clk``, ``rst_n``, ``scan_en``          west   M4, M6     y 91.8 to 103.7
``scan_in[0:7]``                         west   M4, M6     y 4.4 to 73.2
``scan_in[8:15]``                        west   M4, M6     y 109.9 to 110.3
``scan_in[16]``                          west   M4         y 73.4
``cout_``                                east   M4, M6     y 74.8 to 109.8
``ring_``, ``ring_clk``, ``ring_rst_n``  east   M4, M6     y 113.0 to 131.7
``scan_out[0:7]``                        east   M4, M6     y 3.7 to 73.2
``scan_out[8:15]``                       east   M4, M6     y 131.8 to 179.3
``scan_out[16]``                         east   M6         y 109.8
``rret_in_``                             north  M5, M7     x 67.2 to 83.0
``rret_out_``                            south  M5, M7     x 48.5 to 64.3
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
clk            39.5    233.6   291.0   20.3    10.5    4.3
ring_clk       899.9   932.7   948.2   29.6    17.0    10.4
span_in        87.6    233.8   300.3   20.3    10.5    7.4
span_out       259.2   348.4   404.9   179.5   130.4   93.1
cin_in         186.4   295.7   346.7   30.7    16.9    9.3
cin_out        262.8   329.1   370.7   126.8   100.3   74.8
cout_in        224.8   326.7   373.6   56.7    33.1    21.1
cout_out       304.5   363.7   402.6   44.3    36.1    22.6
rret_in        171.9   270.6   317.9   33.7    11.0    4.3
rret_out       141.0   233.6   291.0   109.4   81.5    56.9
ring_in        2224.3  2417.9  2524.7  38.1    25.9    15.4
ring_out       2700.9  2752.2  2777.8  71.7    49.0    33.7
reset          792.2   854.1   889.6   none    none    none
scan_in        205.6   291.4   332.3   30.9    16.6    12.0
scan_out       none    none    none    none    none    none
=============  ======  ======  ======  ======  ======  ======

In shift mode every port group has 7.22 ns or more of setup slack, and the
worst setup paths are the crossing bounds of 1.0 ns between the clocks
(``clk`` 790.9 ps and ``ring_clk`` 899.9 ps at SS). Hold is the same as in
the functional mode for every group except ``scan_out``, which is timed only
in shift, at 59.7, 40.9 and 25.2 ps at SS, TT and FF.

The read-return compare into the first stage's clock gates, the closest
setup path of earlier layouts, is gone with the gates themselves. The
closest setup path is now the encoder's prediction in pipe 1, from the
window shift of the line above through the median predictor into the
residual register. The final sign-off found the same path closest (+44.0 ps
there, from the sign-off command's own extraction)::

    Startpoint: u_pipe[1].u_slice.u_enc.convert_shift[0]$_DFFE_PP_
    Endpoint: u_pipe[1].u_slice.u_enc.u_loop.predict_residual[35]$_DFFE_PP_
                          386.4  386.4   clock network delay (propagated)
                                1251.7   data arrival time
                          314.4 1314.4   clock network delay (propagated)
                          -30.0 1284.4   clock uncertainty
                           32.7 1317.1   clock reconvergence pessimism
                          -25.9 1291.2   library setup time
                                  39.5   slack (MET)

The closest hold path is a read-return input at FF, from the port into the
first stage through the three hold buffers that the repair put in front of
it. It counts from the mean clock arrival with a minimum input delay of 0,
as the budgets do, so the 4.3 ps is kept inside the block once the chip
holds ``rret_in`` until that arrival. The ``clk`` group's worst hold is the
same path::

    Startpoint: rret_in_data[232] (input port clocked by clk)
    Endpoint: u_passthrough.stage1[232]$_DFF_P_
                          184.9  184.9   clock network delay (propagated)
                            0.0  184.9 v input external delay
                                 247.6   data arrival time
                          229.2  229.2   clock network delay (propagated)
                            8.0  237.2   clock uncertainty
                            6.1  243.3   library hold time
                                   4.3   slack (MET)

The final sign-off's closest hold is the neighbouring bit
``rret_in_data[53]``, at +4.9 ps there and +5.4 ps here.

The SPEF leaves 4,953 drivers unannotated, the same in every mode and corner.
They are the tie cells of the clock gates' test inputs (4,763), unused carry
outputs (94) and unused register-file read bits (96). None of them drives a
load in the DEF: 4,951 are alone on their net and the other two are on no
net.

Output slack against sign-off
-----------------------------

At the output ports these reports and *Final sign-off* part by far more than
the extraction explains. The read-return outputs show it best. Their worst
setup path at SS is the same in both, from ``u_passthrough.stage2[26]``
through an inverter and the port buffer to ``rret_out_data[26]``, with
141.0 ps here and 205.7 ps in sign-off. We re-timed that path at SS in
timing sessions of our own, on the routed DEF with the libraries and
constraints of these reports, and changed one input at a time. The sign-off
command was not run again, and its figures come from its own timing output
of the final sign-off run.

===========================  ============================  ============================
Item                         Hand-off reports              Final sign-off
===========================  ============================  ============================
Mode and corner              func, SS                      func, SS
Libraries                    SS, LVT and SLVT cells,       the same, and the RVT
                             RVT sequential cells          logic cells (none on
                                                           the path)
Derates                      0.95 early, 1.05 late,        the same
                             on cells and nets
Output load, input driver    5 fF, ``BUFx2``               the same
Parasitics                   the flow's SPEF               the command's own SPEF
Launch clock, late           390.4 ps                      392.5 ps
Data arrival                 657.1 ps                      648.9 ps
Output delay                 500 ps                        500 ps
Reference register           ``partial[1][54]``, pipe 1    ``entry[4][129]``, pipe 0
Reference clock arrival      316.4 ps, early               384.6 ps, late
Reconvergence credit         11.8 ps                       none
Uncertainty                  30 ps                         30 ps
Required time                798.1 ps                      854.6 ps
Slack                        141.0 ps                      205.7 ps
===========================  ============================  ============================

The reference registers are ``u_pipe[1].u_slice.u_dec.u_line.partial[1][54]``
here and ``u_pipe[0].u_slice.u_dec.u_fifo.entry[4][129]`` in sign-off. The
arrivals in the sign-off column are from our session on the command's SPEF.
They match the command's own clock latencies, 367.0 ps at the launch
register and 352.0 ps at the reference register (midway between early and
late). The command also reads its own copy of the sequential libraries,
in which the clock gates' falling arc has no condition. The matching
latencies show that neither library difference moves this path.

The port budget counts from the clock arrival at the reference register,
which stands in for the mixer's clock. Our timer treats that register's clock
as the capture clock. For setup it takes the early arrival and gives back the
pessimism of the part that both clock paths share, up to
``clkbuf_leaf_0_clk``. OpenSTA, which the sign-off command runs, takes the
reference register's clock path on the same side as the data path. For setup
that is the late arrival, and with both paths late there is no shared
pessimism to give back. The difference is the spread between the early and
late derates on the reference register's clock path less the credit,
384.6 - 319.3 - 12.0 = 53.3 ps on the command's parasitics. The steps add up to the gap:

==============================================  ========  ========
Step                                            Slack     Change
==============================================  ========  ========
Hand-off reports                                141.0 ps
Sign-off's reference register                   141.2 ps  +0.2 ps
Sign-off's parasitics                           152.5 ps  +11.3 ps
Reference arrival taken late, without credit    205.7 ps  +53.2 ps
==============================================  ========  ========

With the command's parasitics the data arrives 8.2 ps earlier (mostly the
flop's clock-to-output and the inverter), the reference clock 2.8 ps later,
and the credit grows by 0.2 ps. The last row is the arithmetic of the
command's rule, 1000 + 384.6 - 30 - 500 - 648.9 = 205.7 ps, which is its
reported slack (205.73 ps). Hold goes the other way. Its worst path ends at
``rret_out_side[20]``, with 109.4 ps here and 154.7 ps in sign-off. Our timer
takes the late reference arrival for hold (384.6 ps on the command's
parasitics, less 12.0 ps of credit). Taking the early one (319.3 ps) without
credit, as the command does, gives 154.9 ps.

Every output shows the same shift, and it is smaller on ``ring_clk``, whose
tree is shorter. The ``clk`` inputs agree within 4 ps, because there the
reference register launches the data and both timers take a launch clock on
the data's side (setup of ``span_in`` 87.6 ps here and 88.9 ps in sign-off,
of ``rret_in`` 171.9 and 171.5 ps).

==========  ===========  ===========  ==========  ==========
Group, SS   Setup here   Setup,       Hold here   Hold,
                         sign-off                 sign-off
==========  ===========  ===========  ==========  ==========
span_out    259.2        322.2        179.5       223.8
cin_out     262.8        323.9        126.8       172.9
cout_out    304.5        362.4        44.3        94.6
rret_out    141.0        205.7        109.4       154.7
ring_out    2700.9       2717.9       71.7        88.6
==========  ===========  ===========  ==========  ==========

The chip times the block from the Liberty views. Their output arcs hold the
block's late tree and data delays, and the chip's own derates take the
mixer's clock early for setup and late for hold, as our timer does. The
output figures of these reports are therefore the ones that the chip will
see, and the extra 58 to 65 ps of setup and 44 to 50 ps of hold that sign-off
shows at the ``clk`` outputs is no margin for it.

Our sessions read the constraints before the SPEF, so that the output loads
count. The reference register is therefore picked on clock latencies without
parasitics (a mean of 254.5 ps, against 349.1 ps with them). Here it landed
on a register 0.5 ps from the annotated mean, and the choice is worth only
the 0.2 ps above. The views read the SPEF first.

We also wrote the slow functional timing model again from the same layout,
once without input drivers, as the views are written, and once with the
constraints' ``BUFx2`` on every input. Both equal
``blit_engine_func_slow.lib`` of the manifest line for line, apart from the
library name (``clk`` to ``rret_out_data[0]`` 519.9 to 539.3 ps at zero
slew, tree latency 314.4 to 392.5 ps). So the view carries no driver delay,
and our timer leaves the driver out of the model in any case. The log of
each Liberty view lists the libraries of its own corner only.

Scan chains
-----------

The scan shift check among the final sign-off run's own checks
(``CHECKS_DIR=/var/cache/blit_final_checks``) passed all 17 chains, 28,964
flops, on the same final netlist. Every scan flop drives the next from its
inverting output, so a chain of odd length returns its pattern inverted::

    SCAN chain 0 length 1801 PASS 130 bits inverted
    SCAN chain 1 length 1802 PASS 129 bits
    SCAN chain 16 length 135 PASS 1796 bits inverted
    CHECK scan_shift PASS 17/17

=======================================  =======  =============
Chains                                   Length   Returns
=======================================  =======  =============
1 to 4, 6 to 9, 11 to 15                 1,802    as shifted in
0, 5, 10                                 1,801    inverted
16 (``ring_clk``)                        135      inverted
=======================================  =======  =============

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
SS      67.323   35.665   3.813  5.7%   53.0%    55.297       28.295
TT      80.222   41.290   2.069  2.6%   51.5%    55.299       28.296
FF      105.779  54.271   2.532  2.4%   51.3%    55.302       28.298
======  =======  =======  =====  =====  =======  ===========  ===========

The first three columns are the standard cells in mW, the next two their
idle and partial-load shares of full load, and the last two the register
files in mW (estimates).

The register files draw 1.29 mW in the idle run at every corner. SS draws
less than TT in the full load because of its lower supply (0.63 V against
0.70 V), and more when idle because of its leakage at 100 C. The TT figures
equal those of the own check in the final sign-off run, which ran on its
own activity from the same netlist and seed. The partial-load share
misses the specification's 45% at every corner, for the reason given in
:doc:`partial_load`, and the idle share meets its 15% at every corner.

The register files' 55.3 mW at full load is three times the 18.4 mW that the
grid was planned for (2.0 mW for each 128x64 and 1.2 mW for each
64x64). The sign-off command recorded 73.0 mW for them at TT from its own
simulation of the workload in the final sign-off run, which was not repeated
here.

Bad inputs
----------

Both steps were seen to fail on a bad input. The timing session with a
missing SPEF ended with ``CHECK handoff_timing FAIL no-run`` and exit status
1, and the power step with an empty activity folder ended with
``CHECK power_ratio FAIL no-run``, which the reports target does not accept
(``make`` stopped with Error 1 and kept no ``power_SS.log``).

Not run
-------

The reports use the flow's extraction, not the sign-off command's, so their
figures can differ from the final sign-off by a few picoseconds (39.5
against 44.0 ps on the closest setup path at SS, 4.3 against 4.9 ps on the
closest hold at FF). At the outputs they differ by more, for the reason given
under *Output slack against sign-off*, which was re-timed at SS only. The
power of the shift mode was not reported.
