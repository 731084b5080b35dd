Hand-off reports
================

Release 1.3
-----------

``make -j 2 reports THREADS=2`` on the build of release 1.3's final sign-off
run (``make signoff`` from a clean checkout of commit f5bc46a into
``/var/cache/blit_rel13c``), after that run. Their summary names commit
f5bc46a with one file changed, ``runs/signoff.csv``, which the run's
``--record`` had rewritten.

Worst slack in ps by interface, functional mode, from the flow's own
extraction:

=============  ==============  ==============  ==============
Group          Setup SS        Hold TT         Hold FF
=============  ==============  ==============  ==============
clk            39.0            13.0            9.4
ring_clk       852.5           20.0            12.5
span inputs    67.4            29.9            20.8
cin inputs     168.2           39.3            25.3
cout_tready    156.4           35.3            23.9
rret inputs    148.1           42.1            25.4
ring inputs    2,211.6         29.5            16.5
scan inputs    187.0           27.8            21.5
outputs        193.5 (rret)    24.6 (cout)     15.5 (cout)
=============  ==============  ==============  ==============

Sign-off reads the input groups' hold at FF 0.1 to 4.3 ps lower than these
(span 16.5, ring 16.9 ps), so every group keeps more than 10 ps in both.
Standard-cell power of the workload run: 49.419 mW at SS, 58.172 mW at TT,
76.105 mW at FF; the partial-load share is 52.7%, 51.0% and 50.8%, and idle
6.2%, 2.8% and 2.6%.

Release 1.2
-----------

``make eco-reports THREADS=4`` on the build of release 1.2's final sign-off
run (``make signoff`` from a clean checkout of commit 8663bfb into an empty
build folder, ``/var/cache/blit_rel12b``), once that run had written the ECO
layout (stage ``eco_final.11ce10c37c615742``) and its views, beside the
sign-off command. The reports are those of release 1.1 below, run on the ECO
layout with the patched bench's activity, and lie in ``build/eco/reports/``
and ``build/eco/activity/``. Their summary names commit 8663bfb with no file
changed or untracked.

Worst slack in ps by interface, functional mode, from the flow's own
extraction (sign-off's reads hold up to about 1.5 ps lower):

=============  ==============  ==============  ==============
Group          Setup SS        Hold TT         Hold FF
=============  ==============  ==============  ==============
clk            12.0            17.4            11.2
ring_clk       798.2           17.2            13.7
span inputs    70.9            28.8            19.3
cin inputs     136.9           26.2            17.8
cout_tready    150.3           62.7            43.5
rret inputs    162.2           22.9            14.4
ring inputs    2,229.0         31.1            20.5
scan inputs    161.4           30.2            20.4
outputs        176.9 (rret)    46.3 (rret)     32.2 (cout)
=============  ==============  ==============  ==============

The closest setup in the flow's report (12.0 ps) is a signature register's
path; sign-off's extraction reads that path with more margin, and its
closest setup stays the 1.1 encoder path at +27.5 ps.

Release 1.1's hand-off reports had the read-return inputs at +6.0 ps of hold
(TT, the closest of both modes); the ECO's port buffers and hold repair on
the extracted layout bring every input group to at least 14.4 ps at FF.

Standard-cell power of the three activity runs, register files left out:

======  ===========  ===========  ======  =======
Corner  Full load    Partial      Share   Idle
======  ===========  ===========  ======  =======
SS      49.286 mW    26.085 mW    52.9%   6.2%
TT      58.197 mW    29.867 mW    51.3%   2.9%
FF      76.126 mW    38.895 mW    51.1%   2.8%
======  ===========  ===========  ======  =======

The views are written from the ECO layout by ``make eco-views`` into
``build/eco/views/``, with the constraints now one file for each mode and
corner (integration notes, section "Views"). The Liberty views give the
clock tree's latency at zero input slew, early on the first register and
late on the last:

==========  ==============  ==============  ==============
Clock       SS (ps)         TT (ps)         FF (ps)
==========  ==============  ==============  ==============
clk         277 to 471      202 to 342      158 to 268
ring_clk    107 to 191      78 to 136       62 to 105
==========  ==============  ==============  ==============

The late ends are the ECO's registers: the signature registers, clocked
two buffer levels below their gates to sit beside the port register they
capture from, and the ring copies behind their own gate and leaf buffer.
The port registers' arrival is unchanged (own check port_clock, 24.9 ps
slow and 16.1 ps fast from the mean).

Release 1.1
-----------

``make -j3 reports THREADS=1`` on the build of release 1.1's final sign-off
run. That run is ``make signoff`` from a clean checkout of commit 12f0696
into an empty build folder (``/var/cache/blit_rel11``), and it made the
layout (stage ``final.11687b83945df929``) and the views (stage
``views.5be3bc70efc5cde4``) before its sign-off command started. The
reports were started once the views were written, took every layout stage
from that build and ran beside the sign-off command, whose own output they
do not touch. Their summary names commit 12f0696 with no file changed or
untracked. They took 1 min 40 s, of which the activity simulation (three
runs of the final netlist) took about one minute.

The timing reports read the routed DEF and the flow's SPEF, one session for
each mode and corner, with the project's constraints of that mode and the
tree built, so the port budgets count from the mean clock arrival as in
sign-off. Each clock is reported by the paths that it captures, each
interface by the paths that start or end at its ports. The reports and the
summary lie in ``build/reports/`` (``timing_MODE_CORNER.rpt``,
``power_CORNER/``, ``summary.txt``), and the activity in ``build/activity/``.

Release 1.1 changes the clock gating, the clock tree and the hold repair (one
clock gate for up to 128 bits of an enable, no root cell below the gates,
leaves of 30 pins at a 43 ps slew, register files clocked from higher in their
gated tree, the LVT hold buffers allowed, port buffers kept) and four places
in the RTL (the mix stage's high byte and the alpha bytes held outside blend,
the idle pipe's FIFO write bus held, the token queue gated). Against the
hand-off reports of release 1.0 (commit f620011, build
``/var/cache/blit_final``) the main figures move as follows:

=====================================  ===============  ===============
Figure                                 Release 1.0      Release 1.1
=====================================  ===============  ===============
closest setup, functional, SS          +39.5 ps         +21.6 ps
closest hold, both modes               +4.3 ps (FF)     +6.0 ps (TT)
closest setup, shift, SS               +790.9 ps        +619.4 ps
standard cells, full load, TT          80.222 mW        57.116 mW
of which the clock class               29.510 mW        9.527 mW
partial-load share, TT                 51.5%            51.0%
idle share, TT                         2.6%             3.0%
unannotated drivers in the SPEF        4,953            711
=====================================  ===============  ===============

Views
-----

The sign-off run's ``make views`` wrote the files that
``build/views/MANIFEST`` lists with their checksums, from commit 12f0696
with a clean tree:

======================================  ======  ==========================================
File                                    Stage   Contents
======================================  ======  ==========================================
``blit_engine.gds``                     layout  layout
``blit_engine.v``                       layout  netlist without physical cells
``blit_engine.spef``                    layout  parasitics, the one extraction corner
``blit_engine.func.sdc``                views   constraints, functional mode
``blit_engine.shift.sdc``               views   constraints, scan shift mode
``blit_engine.lef``                     views   abstract
``blit_engine_pg.v``                    views   netlist with physical cells and supplies
``blit_engine_func_slow.lib``           views   timing model, functional, SS
``blit_engine_func_typical.lib``        views   timing model, functional, TT
``blit_engine_func_fast.lib``           views   timing model, functional, FF
``blit_engine_shift_slow.lib``          views   timing model, scan shift, SS
``blit_engine_shift_fast.lib``          views   timing model, scan shift, FF
======================================  ======  ==========================================

The Liberty views give the clock tree's latency from the clock port at zero
input slew (the rising edge of the clock tree path tables), early on the
first register and late on the last, with the 5% derates:

==========  ==============  ==============  ==============
Clock       SS (ps)         TT (ps)         FF (ps)
==========  ==============  ==============  ==============
clk         277 to 426      202 to 312      158 to 246
ring_clk    106 to 116      78 to 85        62 to 69
==========  ==============  ==============  ==============

The spread of ``clk`` grew from 79 ps at SS in release 1.0 (314 to 393 ps)
to 149 ps. Its early end is now a register file's clock pin, because
release 1.1 clocks the register files from higher in their gated tree,
ahead of their flops. In a timing session of our own on the same layout the
earliest register file is clocked at 278.8 ps and the earliest flop at
364.8 ps at SS, early. The chip balances against the whole range.

At the pins the budgets become the model's checks and arcs. The figures
below are at zero input slew and take the larger of rising and falling data.
For ``rret_in_data[50]``, the port of the closest hold path below, the slow
view asks for a hold of 353.4 ps against the rising edge at ``clk`` (204.3 ps
in the fast view). Its setup is negative (-252.9 ps), so the bit may arrive
up to 252.9 ps after that edge, because the pass-through captures it in a
plain flop with no clock gate. ``rret_out_data[0]`` follows the edge by
533.5 to 553.9 ps at the lightest load of the table (the view has two arcs
for it), about 14 ps later than in release 1.0. The functional views have
no arc at ``scan_out``, which is held low there, and the shift views have
one from the clock of each chain.

The GDS holds the register files as empty cells (``fakeregfile_128x64`` and
``fakeregfile_64x64``, no shapes), since the platform's stand-in macros have
no layout. The abstract blocks M1 to M9 over the whole die and leaves the
pins open. The supply pins are unchanged from release 1.0: 20 VDD and 20 VSS
straps on M9, 1.6 um wide at a pitch of 10.8 um, running north to south
from y = 2.15 um to 181.36 um (VDD) and 180.91 um (VSS). The first VSS strap
starts at x = 3.76 um and the first VDD strap at x = 6.96 um. The signal
pins lie as follows (x and y in um, from the routed DEF):

=======================================  =====  =========  ================
Pins                                     Edge   Layers     Place
=======================================  =====  =========  ================
span data and strobes, pipe 0            west   M4, M6     y 161.4 to 179.3
span data and strobes, pipe 1            west   M4, M6     y 3.7 to 24.0
``cin_``, span handshake                 west   M4, M6     y 73.2 to 109.8
``clk``, ``rst_n``, ``scan_en``          west   M4, M6     y 83.4 to 99.6
``scan_in[0:7]``                         west   M4, M6     y 5.6 to 73.2
``scan_in[8:15]``                        west   M4, M6     y 109.9 to 110.3
``scan_in[16]``                          west   M4         y 76.2
``cout_``                                east   M4, M6     y 73.4 to 109.8
``ring_``, ``ring_clk``, ``ring_rst_n``  east   M4, M6     y 109.8 to 115.1
``scan_out[0:7]``                        east   M4, M6     y 3.7 to 73.2
``scan_out[8:15]``                       east   M4, M6     y 131.8 to 179.3
``scan_out[16]``                         east   M6         y 131.7
``rret_in_``                             north  M5, M7     x 67.3 to 83.1
``rret_out_``                            south  M5, M7     x 27.2 to 67.3
=======================================  =====  =========  ================

The pins keep their edges and layers, but 1,149 of the 1,196 signal pins
changed place or layer against release 1.0. The read-return outputs now spread
over 40 um of the south edge (16 um in release 1.0), centred at x = 53.3 um,
and the north pins are centred at x = 75.2 um.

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
clk            21.6    218.7   290.3   12.8    6.0     6.1
ring_clk       889.1   925.4   944.6   28.9    17.1    10.1
span_in        70.7    218.7   290.3   31.3    17.9    15.4
span_out       251.9   344.2   405.8   175.9   127.6   89.8
cin_in         130.8   247.3   303.9   13.8    7.1     7.0
cin_out        173.0   274.0   341.1   202.7   145.1   101.5
cout_in        146.9   270.3   333.2   47.3    24.5    18.3
cout_out       268.6   343.4   393.7   51.1    38.9    22.4
rret_in        121.7   241.4   301.2   12.8    6.0     6.1
rret_out       167.6   257.9   316.3   93.5    70.2    47.1
ring_in        2230.1  2419.7  2523.9  44.7    27.7    16.9
ring_out       2675.1  2727.6  2761.6  95.6    63.6    44.8
reset          853.1   896.4   920.5   none    none    none
scan_in        186.1   281.7   326.2   35.1    17.8    16.2
scan_out       none    none    none    none    none    none
=============  ======  ======  ======  ======  ======  ======

In shift mode every port group but the resets (a 1.0 ns bound, 853.1 ps at
SS) has 7.23 ns or more of setup slack, and the worst setup paths are the
crossing bounds of 1.0 ns between the clocks (``clk`` 619.4 ps and
``ring_clk`` 889.1 ps at SS). The ``clk`` one runs from
``u_ring_regs.job_op[0]`` to ``u_job.cfg_op[0]`` through two ``HB1xp67``
that the repair placed as rebuffers (82 and 92 ps), which is why it fell from
790.9 ps. Hold is the same as in the functional mode for every group except
``scan_out``, which is timed only in shift, at 56.6, 41.5 and 24.2 ps at SS,
TT and FF.

The closest setup path is the encoder's prediction in pipe 0, from the
window shift of the line above through the median predictor into the
residual register. It was the closest in release 1.0 too (in pipe 1, at
+39.5 ps). At TT and FF the closest is ``span_tvalid`` into the decoder's
column-ready register, at 218.7 and 290.3 ps::

    Startpoint: u_pipe[0].u_slice.u_enc.convert_shift[1]$_DFFE_PP_
    Endpoint: u_pipe[0].u_slice.u_enc.u_loop.predict_residual[75]$_DFFE_PP_
                          444.3  444.3   clock network delay (propagated)
                                1342.6   data arrival time
                          379.5 1379.5   clock network delay (propagated)
                          -30.0 1349.5   clock uncertainty
                           44.0 1393.5   clock reconvergence pessimism
                          -29.4 1364.2   library setup time
                                  21.6   slack (MET)

The closest hold path is a read-return input at TT, from the port through one
hold buffer and the port buffer into the first stage. It counts from the mean
clock arrival with a minimum input delay of 0, as the budgets do, so the 6.0
ps is kept inside the block once the chip holds ``rret_in`` until that
arrival. The same path gives 6.1 ps at FF, and at SS the closest is another
bit, ``rret_in_data[150]``, at 12.8 ps. The ``clk`` group's worst hold is a
read-return input at every corner::

    Startpoint: rret_in_data[50] (input port clocked by clk)
    Endpoint: u_passthrough.stage1[50]$_DFF_P_
                          273.9  273.9   clock network delay (propagated)
                            0.0  273.9 v input external delay
         1    0.6    9.8   17.9  298.3 v hold10513/Y (HB1xp67_ASAP7_75t_L)
         1   11.5   42.4   25.8  324.1 v input1729/Y (BUFx2_ASAP7_75t_L)
                                 332.7   data arrival time
                          316.5  316.5   clock network delay (propagated)
                            8.0  324.5   clock uncertainty
                            2.2  326.7   library hold time
                                   6.0   slack (MET)

Most port buffers are now LVT hold buffers. Release 1.1 takes
``HB1xp67`` to ``HB4xp67`` off the dont-use list for hold repair, and the
repair also uses them as port buffers and rebuffers. In the routed DEF 423
of the 688 input buffers, 469 of the 470 output buffers and 802 of the 4,103
rebuffers are ``HB1xp67`` or ``HB2xp67``, and release 1.0 had none. Each costs 50 to 110 ps at SS in a data
path, so the input groups lost setup against release 1.0 (``rret_in`` 171.9
to 121.7 ps, ``cin_in`` 186.4 to 130.8 ps, ``cout_in`` 224.8 to 146.9 ps)::

    Startpoint: rret_in_data[101] (input port clocked by clk)
    Endpoint: u_passthrough.stage1[101]$_DFF_P_
                          445.1  445.1   clock network delay (propagated)
                          500.0  945.1 ^ input external delay
         1    3.5   67.6   50.8 1007.6 ^ input1530/Y (HB1xp67_ASAP7_75t_L)
         1    8.0  149.5   92.4 1100.1 ^ rebuffer2509/Y (HB1xp67_ASAP7_75t_L)
         1    6.3  120.3   89.8 1189.9 ^ rebuffer9653/Y (HB1xp67_ASAP7_75t_L)
                                1193.0   data arrival time
                                 121.7   slack (MET)

The read-return outputs leave through an ``HB1xp67`` with a slew of 131 ps
at SS into the 5 fF of the constraints. Every group still meets its budget.

The SPEF leaves 711 drivers unannotated, the same in every mode and corner.
They are the tie cells of the clock gates' test inputs (510, one for each
gate), unused full-adder outputs (103 carry and 2 sum) and unused
register-file read bits (96). None of them drives a load in the DEF: 709 are
alone on their net and the other two are on no net.

Output slack against sign-off
-----------------------------

This analysis was made on release 1.0's layout (commit f620011, build
``/var/cache/blit_final``), with the hand-off reports and the final sign-off
of that release. It was not repeated on release 1.1, whose figures follow
at the end of this section.

On release 1.0's layout the hand-off reports and *Final sign-off* parted at
the output ports by far more than the extraction explains. The read-return
outputs show it best. Their worst setup path at SS was the same in both,
from ``u_passthrough.stage2[26]`` through an inverter and the port buffer to
``rret_out_data[26]``, with 141.0 ps in the reports and 205.7 ps in
sign-off. We re-timed that path at SS in timing sessions of our own, on the
routed DEF with the libraries and constraints of the reports, and changed
one input at a time. The sign-off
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
in the reports and ``u_pipe[0].u_slice.u_dec.u_fifo.entry[4][129]`` in
sign-off. The arrivals in the sign-off column are from our session on the
command's SPEF. They match the command's own clock latencies, 367.0 ps at the
launch register and 352.0 ps at the reference register (midway between early
and late). The command also reads its own copy of the sequential libraries, in
which the clock gates' falling arc has no condition. The matching latencies
show that neither library difference moves this path.

The port budget counts from the clock arrival at the reference register, which
stands in for the mixer's clock. Our timer treats that register's clock as the
capture clock. For setup it takes the early arrival and gives back the
pessimism of the part that both clock paths share, up to
``clkbuf_leaf_0_clk``. OpenSTA, which the sign-off command runs, takes the
reference register's clock path on the same side as the data path. For setup
that is the late arrival, and with both paths late there is no shared
pessimism to give back. The difference is the spread between the early and
late derates on the reference register's clock path less the credit, 384.6 -
319.3 - 12.0 = 53.3 ps on the command's parasitics. The steps add up to the
gap:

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
``rret_out_side[20]``, with 109.4 ps in the reports and 154.7 ps in sign-off.
Our timer takes the late reference arrival for hold (384.6 ps on the command's
parasitics, less 12.0 ps of credit). Taking the early one (319.3 ps) without
credit, as the command does, gives 154.9 ps.

Every output shows the same shift, and it is smaller on ``ring_clk``, whose
tree is shorter. The ``clk`` inputs agree within 4 ps, because there the
reference register launches the data and both timers take a launch clock on
the data's side (setup of ``span_in`` 87.6 ps in the reports and 88.9 ps in
sign-off, of ``rret_in`` 171.9 and 171.5 ps).

==========  ===========  ===========  ==========  ==========
Group, SS   Setup,       Setup,       Hold,       Hold,
            reports      sign-off     reports     sign-off
==========  ===========  ===========  ==========  ==========
span_out    259.2        322.2        179.5       223.8
cin_out     262.8        323.9        126.8       172.9
cout_out    304.5        362.4        44.3        94.6
rret_out    141.0        205.7        109.4       154.7
ring_out    2700.9       2717.9       71.7        88.6
==========  ===========  ===========  ==========  ==========

The chip times the block from the Liberty views. Their output arcs hold the
block's late tree and data delays, and the chip's own derates take the mixer's
clock early for setup and late for hold, as our timer does. The output figures
of the hand-off reports are therefore the ones that the chip will see, and the
extra 58 to 65 ps of setup and 44 to 50 ps of hold that sign-off shows at the
``clk`` outputs is no margin for it.

Our sessions read the constraints before the SPEF, so that the output loads
count. The reference register is therefore picked on clock latencies without
parasitics (a mean of 254.5 ps, against 349.1 ps with them). In release 1.0 it
landed on a register 0.5 ps from the annotated mean, and the choice is worth
only the 0.2 ps above. The views read the SPEF first.

We also wrote the slow functional timing model again from the same layout,
once without input drivers, as the views are written, and once with the
constraints' ``BUFx2`` on every input. Both equal
``blit_engine_func_slow.lib`` of release 1.0's manifest line for line, apart
from the library name (``clk`` to ``rret_out_data[0]`` 519.9 to 539.3 ps at
zero slew, tree latency 314.4 to 392.5 ps). So the view carries no driver
delay, and our timer leaves the driver out of the model in any case. The log
of each Liberty view lists the libraries of its own corner only.

In release 1.1's reports the read-return outputs keep 167.6 ps of setup at
SS, on the path from ``u_passthrough.stage2[193]`` through an inverter and
its port buffer (an ``HB1xp67``) to ``rret_out_data[193]``. The reference
register is ``u_pipe[1].u_slice.u_dec.u_line.recent[2][101]``, taken at
382.3 ps early with 14.7 ps of credit. Their hold is 93.5 ps, at
``rret_out_data[12]``. Both timers keep their own rules, so sign-off should
again give more slack at the outputs than these reports.

The sign-off command gave the read-return outputs 222.3 ps on the same
layout (``output_setup/func/SS`` at ``rret_out_data[238]``, run record
*Final sign-off of release 1.1*), 54.7 ps more than these reports, against
64.7 ps on release 1.0's layout.

Scan chains
-----------

The flow's stitch on release 1.1's build (the clock tree log) made 17 chains
of the same lengths as in release 1.0, 28,964 flops. Every scan flop drives
the next from its inverting output, so a chain of odd length returns its
pattern inverted:

=======================================  =======  =============
Chains                                   Length   Returns
=======================================  =======  =============
1 to 4, 6 to 9, 11 to 15                 1,802    as shifted in
0, 5, 10                                 1,801    inverted
16 (``ring_clk``)                        135      inverted
=======================================  =======  =============

The scan shift check of release 1.1's final sign-off run passed all 17
chains, as in release 1.0::

    SCAN chain 0 length 1801 PASS 130 bits inverted
    SCAN chain 1 length 1802 PASS 129 bits
    SCAN chain 16 length 135 PASS 1796 bits inverted
    CHECK scan_shift PASS 17/17

Power
-----

The power-ratio check ran at each corner on the same activity: the workload,
partial and idle runs of the bench, simulated without delays on the final
netlist from a random start (seed 1), with their windows of 146 to
12,467 ns, 143 to 12,456 ns and 175 to 3,175 ns. All three runs passed the
bench, and the workload moved 5,983 pixels per thousand cycles. Every pin of
the layout got its activity (432,170 of 432,170). Standard cells exclude the
register files. The register files have one typical view, which serves
every corner, so their figures are estimates.

======  =======  =======  =====  =====  =======  ===========  ===========
Corner  Full     Partial  Idle   Idle   Partial  Files, full  Files, part
======  =======  =======  =====  =====  =======  ===========  ===========
SS      48.368   25.427   2.984  6.2%   52.6%    55.279       28.286
TT      57.116   29.106   1.699  3.0%   51.0%    55.281       28.287
FF      74.705   37.892   2.083  2.8%   50.7%    55.284       28.289
======  =======  =======  =====  =====  =======  ===========  ===========

The first three columns are the standard cells in mW, the next two their
idle and partial-load shares of full load, and the last two the register
files in mW (estimates). By class at TT the full load is 9.527 mW of clock,
25.908 mW of sequential and 21.681 mW of combinational cells.

==============================  ===========  ===========  ===========
TT, standard cells (mW)         Release 1.0  Release 1.1  Change
==============================  ===========  ===========  ===========
full load                       80.222       57.116       -28.8%
partial load                    41.290       29.106       -29.5%
idle                            2.069        1.699        -17.9%
==============================  ===========  ===========  ===========

The register files draw 1.29 mW in the idle run at every corner. SS draws
less than TT in the full load because of its lower supply (0.63 V against
0.70 V), and more when idle because of its leakage at 100 C. The TT figures
equal to the last digit those of the last layout in *Raster-op, idle-pipe
and token-queue savings* (57.116 and 29.106 mW, with every port buffer
kept), so the clean checkout rebuilt that layout. The partial-load share
misses the specification's 45% at every corner, for the reason given in
:doc:`partial_load`, and the idle share meets its 15% at every corner. The
own check of release 1.1's final sign-off run gives the same figures at TT
(idle 3.0%, partial 51.0%).

The register files' 55.3 mW at full load is three times the 18.4 mW that the
grid was planned for (2.0 mW for each 128x64 and 1.2 mW for each 64x64). In
release 1.0 the sign-off command recorded 73.0 mW for them at TT from its own
simulation of the workload, and 73.0 mW again on release 1.1 (its
``macro_power_mw``), so its total of 128.3 mW holds the same estimate.

Bad inputs
----------

Both steps were seen to fail on a bad input on release 1.0's build, and
their scripts (``scripts/handoff_timing.tcl``, ``scripts/power_ratio.tcl``,
``scripts/power_activity.sh`` and ``scripts/handoff.mk``) are the same at
12f0696. The timing session with a missing SPEF ended with ``CHECK
handoff_timing FAIL no-run`` and exit status 1, and the power step with an
empty activity folder ended with ``CHECK power_ratio FAIL no-run``, which
the reports target does not accept (``make`` stopped with Error 1 and kept
no ``power_SS.log``).

Not run
-------

The reports use the flow's extraction, not the sign-off command's, so their
figures can differ from the final sign-off by a few picoseconds, and at the
outputs by more, for the reason given under *Output slack against sign-off*.
That comparison was made on release 1.0 only. Release 1.1's sign-off figures,
its scan shift check and its own power check were not known when these
reports were made. The power of the shift mode was not reported.
