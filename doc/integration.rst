Integration notes
=================

The chip carries two ``blit_engine`` instances, one per eye. Each is a flat
hard macro of 219.672 x 183.060 um in ASAP7 with its own clock tree, power
grid and scan chains. It runs its core on ``clk`` at 1.0 GHz or, in its
1.2 GHz grade, at 0.832 ns, and its register ring at 200 MHz on
``ring_clk``, and it passes the fabric's 288-bit read-return bus from its
north edge to its south edge. These notes give what the chip needs to place,
connect and time the macro. The ports themselves and their protocols are
specified in :doc:`interface`.

These notes describe the release 1.6 layout of the two-pipe block. It is one
layout for both speed grades, with the pins, supply pins and outline of
releases 1.2 to 1.5, so either grade fits the same slot. Its RTL carries
release 1.4's register change (section *The register map since release
1.4*) and release 1.6's admission-readiness change, and the layout is built
and timed for 0.832 ns. The chip times it with the views of its grade
(section *Speed grades*). The figures come from *Release 1.6: admission
readiness, both blocks laid out and signed off*, the ``make signoff`` that
built the layout from a clean checkout and signed it off at both periods,
and from the hand-off views of that build. Where a section below still gives an earlier release's figure,
it says so. The open items are listed at the end, each with its figure.

==============================  ==============================================
Figure                          Release 1.6, 1.2 GHz grade (1.0 GHz grade)
==============================  ==============================================
Setup, func, SS / TT / FF       +8.9 / +101.3 / +152.6 ps (+176.9 / +269.3 /
                                +320.6 ps)
Hold, func, SS / TT / FF        +20.7 / +14.6 / +9.3 ps, the same in both
                                grades; every input group at least +13.8 ps
                                at FF
Port register skew              31.7 ps at SS from the mean arrival (41.6 ps
                                allowed at 1.2 GHz)
Full load, standard cells, TT   71.483 mW (59.519 mW)
Power, workload at TT           155.70 mW at 1.2 GHz (86.9 mW register files,
                                an estimate)
Static drop                     1.965% VDD, 1.953% VSS at 1.2 GHz (1.642%,
                                1.630% at 1.0 GHz)
Pins and supply pins            those of releases 1.2 to 1.4, from the pin
                                plan and release 1.3's supply pins
Spare cells                     153 groups, 2,448 cells, all unused
                                (``doc/spare_cells.csv``)
Scan                            17 chains, 29,095 flops; 16 of 1,805 or 1,806
                                flops on ``clk``, one of 200 on ``ring_clk``
==============================  ==============================================

Views
-----

``make views`` writes the hand-off views into ``build/views/``. ``MANIFEST`` beside them lists every file with its
checksum, the commit it was built from and whether the tree was clean, and
the build stages that made it.

======================================  ==================================================
File                                    Contents
======================================  ==================================================
``blit_engine.gds``                     the layout, as sign-off's DRC and LVS read it
``blit_engine.lef``                     abstract with outline, pins and supply straps, and
                                        every layer from M1 to M9 blocked over the die
``blit_engine_func_slow.lib``           timing model of the functional mode at SS (0.63 V,
                                        100 C)
``blit_engine_func_typical.lib``        the same at TT (0.70 V, 25 C)
``blit_engine_func_fast.lib``           the same at FF (0.77 V, 0 C)
``blit_engine_func_1g2_slow.lib``       the same for the 1.2 GHz grade at SS, TT and FF
``blit_engine_func_1g2_typical.lib``
``blit_engine_func_1g2_fast.lib``
``blit_engine_shift_slow.lib``          timing model of the scan shift mode at SS
``blit_engine_shift_fast.lib``          the same at FF
``blit_engine.v``                       netlist for timing and simulation, without
                                        physical cells or supplies
``blit_engine_pg.v``                    netlist for LVS, with fillers, taps, decaps and
                                        every cell's VDD and VSS
``blit_engine.spef``                    parasitics of the routed nets
``blit_engine.func_slow.sdc``           constraints of the functional mode, written
                                        with the SS libraries
``blit_engine.func_typical.sdc``        the same with the TT libraries
``blit_engine.func_fast.sdc``           the same with the FF libraries
``blit_engine.func_1g2_slow.sdc``       constraints of the 1.2 GHz grade's functional
``blit_engine.func_1g2_typical.sdc``    mode, the same for TT and FF
``blit_engine.func_1g2_fast.sdc``
``blit_engine.shift_slow.sdc``          constraints of the scan shift mode, and the same
``blit_engine.shift_typical.sdc``       for TT and FF
``blit_engine.shift_fast.sdc``
======================================  ==================================================

Each Liberty view is written in a session that loads only its own corner.
With several corners loaded, the fast view would take the slow
clock-to-output and hide hold misses at the level above. The views are
written from the constraints without their input drivers, since the model
would otherwise count the driver of the clock port into every arc. The clock
ports' source latency is left to the chip, and the block's own tree latency
is in the model (see below). The model leaves out the bounds between ``clk``
and ``ring_clk``, which lie inside the block and form no arc at its pins.

The functional views have no arc at ``scan_out``, which is held low in that
mode, so the chip times the chains with the shift views.

The platform has one set of extraction rules, so there is exactly one SPEF,
and it serves the slow, typical and fast corners alike. The register files
are the platform's stand-in macros and have no layout of their own, so they
are empty cells in the GDS (``fakeregfile_128x64`` and
``fakeregfile_64x64``). The SDC files are
written from the project's constraints on the final netlist with the tree
built, each corner in a session of its own. Its ``set_driving_cell`` then
names ``BUFx2_ASAP7_75t_L`` without a library, so a tool that reads it with
that corner's libraries takes that corner's cell. Release 1.1 wrote one file
a mode with all three corners loaded, and its drivers named the SS library
(``-library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120``) at every corner. Their port delays name a register's clock pin as reference, the one
nearest the mean clock arrival at all three corners.

Placement and pins
------------------

The macro is placed in its own orientation (R0), so that its pins keep their
edges. Inside the block signals use M2 to M7 and the supply mesh M8 and M9.
The abstract blocks every layer from M1 to M9 over the whole die, so the
chip routes no wire across the macro and reaches it only at its pins.

From release 1.2 on, the pins of release 1.1 are the block's pin contract,
and the LEF view is its reference. The ECO's sign-off configuration keeps
every pin's shape and every edge's pin order of the routed 1.1 layout (its
frozen check), so release 1.2's LEF has the same pins as release 1.1's.
Release 1.1 had moved 1,149 of the 1,196 signal pins against release 1.0,
because the flow places the pins after global placement; the chip's
floorplan should take them from the 1.1 or 1.2 LEF.

From release 1.3 on, the contract is part of the block's own flow. The pin
plan (``flow/pin_plan.csv``) lists every signal pin of release 1.2's LEF
with its layer, shape centre, size and edge. The flow places each pin from
it as a fixed pin before global placement, and the floorplan check in CI
fails on any pin that differs from the plan (*Floorplan, power grid and clock
tree*, section Pins). A release whose pins differ from 1.2's therefore needs
a new plan, and its notes will say so.

Every port has a buffer of its own next to its pin, and none is a delay cell:

==========  ==========  ================================================
Ports       Buffer      Reason
==========  ==========  ================================================
inputs      BUFx2       one pin of 0.52 fF to the chip's driver; the hold
                        delay the port needs stands behind it
outputs     BUFx4       drives the chip's long wires: at SS its output
                        slew is 41 ps at 11.5 fF and 74 ps at 23 fF,
                        where a delay cell (HB1xp67) reaches 104 ps at
                        5.8 fF
==========  ==========  ================================================

The flow places these buffers itself. Input buffers are named ``input<n>``
or ``input_<port>`` and output buffers ``output<n>`` or ``output_<port>``,
and both they and the ports' own nets are closed to repair, so hold delay
stands behind an input's buffer. Release 1.1 had delay cells as 423 of its
688 input buffers and 469 of its 470 output drivers, and release 1.2's output
drivers were BUFx4 cells named like hold buffers. The clock ports keep their
tree's root buffers.

The table gives the pins of the routed layout, from *Hand-off reports*. West
and east pins are on M4 and M6, north and south pins on M5 and M7. Positions
are in um from the macro's lower left corner.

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

The span bits of pipe 0 (``span_tdata[95:0]``, ``span_tstrb[11:0]``) enter
in the upper part of the west edge and those of pipe 1 in the lower part,
next to the pipe that uses them. The read-return pins sit over the block's
north-south channel between the line-store macros. The north pins are
centred at x = 75.2 um and the south pins at x = 53.3 um, so the bus leaves
the block about 22 um west of where it enters. The south pins spread over
40 um of the edge, against 16 um for the north pins.

Supply
------

VDD and VSS are the block's only supply pins. Each is 20 straps on M9, 1.6 um
wide at a pitch of 10.8 um, running north to south over the full height of the
core (from y = 2.15 um to 181.36 um for VDD and 180.91 um for VSS). The first
VSS strap starts at x = 3.76 um and the first VDD strap at x = 6.96 um, so the
two nets alternate every 5.4 um. The chip connects them from above, through
V9, and must feed every strap. Below M9 the block's own grid runs as follows:

=====  ======================  ==========  ===========
Layer  Use                     Width (um)  Pitch (um)
=====  ======================  ==========  ===========
M1/M2  cell rails              0.018       0.270 rows
M5     straps                  0.120       5.400
M6     straps                  0.288       5.400
M7     straps                  0.544       10.800
M8     mesh                    1.600       10.800
M9     mesh and supply pins    1.600       10.800
=====  ======================  ==========  ===========

We take the specification's 3% of static drop on each rail as the budget
from the chip's bumps to the block's cells. The drops of the levels add, so
the block's own drop is part of that 3% and the chip's grid gets what is
left.
The sign-off command measured release 1.3's block fed at all its M9
straps, at the workload's power at TT (129.0 mW, of which 72.8 mW is the
register files' estimate). VSS is the worse rail:

======================  ======================  ================================
Share                   Drop                    Source
======================  ======================  ================================
whole chip, limit       3% (21 mV at 0.70 V)    specification
block, measured         2.59% (18.1 mV)         *Final sign-off of release 1.3*
chip above the M9 pins  0.41% (2.9 mV)          what is left
======================  ======================  ================================

The chip's grid must therefore hold the drop from its bumps to the block's
M9 straps to 0.41% at the same load. On VDD the block drops 2.54% (17.8 mV),
which leaves the chip 0.46%. The worst drop of both rails is in the top core
row at (61.3, 180.1) um, in the channel between the two decoder line stores
of pipe 0, at the read-return input buffers, where the bus enters from the
north and the rails reach the grid through few straps (*Final sign-off of
release 1.3*). The register-file clock buffers that stood there in releases
1.1 and 1.2 now stand 9 um lower. Release 1.2 dropped 2.58% on VDD and 2.47%
on VSS at the same place, and release 1.0, with the same grid, 1.60% and
1.40%.

Clocks
------

Both clocks enter on the block's own pins and have their own trees. They are
asynchronous to each other, and the chip must treat them so.
Every port is timed on one of the two clocks. No port is on the display-pipe
clock (500 MHz, or 600 MHz beside the 1.2 GHz grade), so the block needs no
divided clock or phase at its boundary.

=====================  =====  ========  =================  ================
Clock                  Mode   Period    Setup uncertainty  Hold uncertainty
=====================  =====  ========  =================  ================
``clk``, 1.0 GHz       func   1.0 ns    30 ps              8 ps
``clk``, 1.2 GHz       func   0.832 ns  30 ps              8 ps
``ring_clk``           func   5.0 ns    150 ps             8 ps
``clk``                shift  10 ns     30 ps              8 ps
``ring_clk``           shift  10 ns     150 ps             8 ps
=====================  =====  ========  =================  ================

The ring ports, ``scan_in[16]`` and ``scan_out[16]`` are on ``ring_clk``,
every other port on ``clk``.

The Liberty views carry the tree's latency from the clock pin to the
registers, so the chip's tree can balance its own sinks against it. From
*Hand-off reports*, at zero input slew, first register to last, with the 5%
derates:

==========  ==============  ==============  ==============
Clock       SS (ps)         TT (ps)         FF (ps)
==========  ==============  ==============  ==============
clk         277 to 471      202 to 342      158 to 268
ring_clk    107 to 191      78 to 136       62 to 105
==========  ==============  ==============  ==============

These ranges are release 1.2's, whose late ends were its ECO's new
registers. Release 1.3 builds one tree for all registers, and sign-off's
mean arrival at SS was 393 ps there (*Final sign-off of release 1.3*). The
layout of release 1.5 is repaired for 0.832 ns and its tree is about 23 ps
later: sign-off takes its reference register at 416 ps at SS, 302 ps at TT
and 237 ps at FF (*The 1.2 GHz grade*). The chip takes the latency from the
views of release 1.5, which carry it, and both grades have the same tree.

The sign-off command found a clock slew of at most 34.9 ps at TT (*Final
sign-off of release 1.3*).

The early end of ``clk`` is a register file's clock pin. The register files
are clocked from higher in their gated tree, ahead of the flops that write
them, so that their 50 ps hold time needs no hold buffers. The earliest flop
follows them by about 86 ps at SS (*Hand-off reports*).

Port budgets
------------

A port's budget is the time that the chip may spend outside the block, as an
input or output delay in the constraints. It counts from the mean clock
arrival at the block's registers, so the block's own insertion delay is not
part of it. Every register behind a port lies within 5% of the period of
that mean at every corner, 41.6 ps at 1.2 GHz; the release 1.6 layout has
31.7 ps at SS. Release 1.1's own check found 22.0 ps at SS and 16.0 ps at FF,
and the sign-off command's port skew on ``clk`` is 21.8, 17.7 and 16.0 ps at
SS, TT and FF (*Final sign-off of release 1.1*). Release 1.0's own check
found 17.5 ps at SS and 18.6 ps at FF (*Final sign-off*). The minimum delay
is 0 on every port, so an input must hold its value until the mean clock
arrival, and an output changes no earlier than that.

==========================================  ============  ======  ======
Ports                                       Clock         func    shift
==========================================  ============  ======  ======
span inputs, ``span_tready``                ``clk``       400 ps  2.0 ns
``cin_`` inputs, ``cin_tready``             ``clk``       450 ps  2.0 ns
``cout_`` outputs, ``cout_tready``          ``clk``       450 ps  2.0 ns
``rret_in_``, ``rret_out_``                 ``clk``       500 ps  2.0 ns
``ring_in_``, ``ring_out_``                 ``ring_clk``  2.0 ns  2.0 ns
``scan_en``, ``scan_in``, ``scan_out``      either        500 ps  2.0 ns
==========================================  ============  ======  ======

The chip drives each input with a buffer no weaker than ``BUFx2`` and loads
each output with at most 5 fF, as the constraints assume.

Exceptions
----------

=======================================  ======  ==================================
Exception                                Modes   Reason
=======================================  ======  ==================================
``scan_en`` held at 0                    func    every scan flop captures and every
                                                 clock gate follows its enable
``scan_en`` held at 1                    shift   every chain shifts and every clock
                                                 gate is open
0.8 ns bound from ``rst_n`` and          both    each reset is asserted
``ring_rst_n``, no hold check                    asynchronously and reaches only the
                                                 clear pins of its synchronizer
0.8 ns bound between ``clk`` and         both    asynchronous clocks, and every path
``ring_clk`` each way, no hold check             ends in a two-flop synchronizer or
                                                 in configuration held stable by the
                                                 four-phase handshake
=======================================  ======  ==================================

The bounds are 0.8 ns in both grades from release 1.5 on, inside one core
period of either (1.0 ns before). All of these lie inside the block. The chip needs none of them for the
block, except that it must treat ``clk`` and ``ring_clk`` as asynchronous.
Cells and nets carry 5% derates early and late, and the register files 10%,
because their view is typical only. Capture runs with ``scan_en`` low and is
timed by the functional mode.

Timing results
--------------

The sign-off command found the following for the release 1.6 layout
(*Release 1.6: admission readiness, both blocks laid out and signed off*):

=============================  =========  =========  =========
Check                          SS         TT         FF
=============================  =========  =========  =========
setup, func, 1.2 GHz grade     +8.9 ps    +101.3 ps  +152.6 ps
hold, func, either grade       +20.7 ps   +14.6 ps   +9.3 ps
=============================  =========  =========  =========

The closest setup path at 0.832 ns is a read-return input into the
pass-through's first stage, then the span inputs (+14.2 ps). In the 1.0 GHz
grade every setup path has 168 ps more. The closest hold path is inside the
block, and every input group keeps at least +13.8 ps at FF (read-return,
then ring +18.0, span +19.2, ``cin`` +22.3, scan +23.1 and ``cout_tready``
+26.0 ps). The hand-off reports, on the flow's extraction, read +4.5 ps of
setup at SS inside the block and nothing negative in any group; release
1.5's read its scan inputs at -4.6 ps.

The rest of this section gives release 1.1's figures, which show how the
hand-off reports and the sign-off command differ. From *Hand-off reports*,
with the flow's extraction, the worst slack of release 1.1 over every clock
and interface:

=======================  =========  =========  =========
Check                    SS         TT         FF
=======================  =========  =========  =========
setup, func              +21.6 ps   +218.7 ps  +290.3 ps
hold, func               +12.8 ps   +6.0 ps    +6.1 ps
setup, shift             +619.4 ps  +737.1 ps  +804.8 ps
=======================  =========  =========  =========

The closest setup path is the encoder's prediction in pipe 0 at SS, and the
closest hold path the read-return input ``rret_in_data[50]`` into the first
stage at TT (+6.1 ps at FF). Shift-mode hold equals the functional figures,
and the closest shift setup is the 1.0 ns bound from ``ring_clk`` into the
core's job configuration. Every interface has at least 70.7 ps of setup
slack at SS (``span_in``), and at least 7.0 ps of hold (``cin_in`` at FF)
except ``rret_in``.

The sign-off command, with its own extraction, found the following for
release 1.1 (*Final sign-off of release 1.1*):

=======================  =========  =========  =========
Check                    SS         TT         FF
=======================  =========  =========  =========
setup, func              +27.2 ps   +214.4 ps  +292.6 ps
hold, func               +8.4 ps    +7.8 ps    +5.1 ps
setup, shift             +632.0 ps  +745.6 ps  +810.8 ps
=======================  =========  =========  =========

Its closest setup path is the same encoder prediction in pipe 0. Its closest
hold paths are the read-return input ``rret_in_side[14]`` at FF and the
compressed input ``cin_tdata[91]`` at TT, and shift-mode hold again equals
the functional figures. For release 1.0 it found +44.0 ps of setup at SS and
+4.9 ps of hold at FF (*Final sign-off*), against +39.5 and +4.3 ps in that
release's hand-off reports.

At the output ports the two timers differ by more than their extraction. On
release 1.0's layout *Final sign-off* gave every ``clk`` output 58 to 65 ps
more setup slack at SS and 44 to 50 ps more hold slack than the hand-off
reports, and ``ring_out`` 17 ps more of each. On release 1.1's layout the
read-return outputs got 54.7 ps more setup slack at SS (*Final sign-off of
release 1.1*). An output's budget counts from the clock arrival at a
reference register inside the block, which stands in for the receiver's
clock. *Hand-off reports* takes that clock as a capture clock, early for
setup and late for hold with the 5% derates. The sign-off command's timer
takes it on the same side as the data, late for setup and early for hold.
The chip times the views against its own receivers' clocks, derated as a
capture clock, so it should plan the outputs with the figures of *Hand-off
reports*. The ``clk`` inputs agreed within 4 ps in both records.

Speed grades
------------

Release 1.5 is one layout with two speed grades. The grade is not visible to
software, and ID reads 0x424C5402 in both. The chip picks the grade's views
and constraints and runs ``clk`` at the grade's period.

=======================  ===================  ===================
Item                     1.0 GHz grade        1.2 GHz grade
=======================  ===================  ===================
``clk`` period           1.0 ns               0.832 ns
Liberty views            ``_func_``           ``_func_1g2_``
Constraints              ``.func_``           ``.func_1g2_``
Setup at SS              +173.9 ps            +5.9 ps
Full load, TT            58.957 mW            70.813 mW
Partial load, idle       50.9%, 3.0%          50.9%, 2.9%
Sign-off configuration   ``blit_engine``      ``blit_engine_1g2``
=======================  ===================  ===================

The Liberty views of the two grades are the same but for their library
names, because a timing model does not depend on the period, and the
constraint views differ only in the period of ``clk``. Every port budget is
the same in nanoseconds in both grades, and so is the latency of the tree.
The power figures are the project's own check at TT with the standard cells
alone. The register files' power grows with the clock as well, and the
static drop of the 1.2 GHz grade counts them at 2.4 mW (128x64) and
1.44 mW (64x64).

Read-return bus
---------------

``rret_out_data`` and ``rret_out_side`` equal ``rret_in_data`` and
``rret_in_side`` exactly two ``clk`` cycles earlier. All 288 bits pass with
no handshake and no reset, and the bus keeps flowing through a core reset and
a ring reset.
Because the two stages have no reset, ``rret_out`` is unknown until the
second ``clk`` edge after ``rret_in`` first carries known values, and the
mixer must not use it before then.

Both ends are clocked by ``clk`` at the ports. The fabric launches
``rret_in`` on a ``clk`` edge with a 500 ps budget, and the mixer captures
``rret_out`` on the next ``clk`` edge with the same budget. Both stages are
plain flops on the ungated clock. The input side keeps +121.7 ps of setup at
SS, but its hold is the closest of the block: +6.0 ps at TT and +6.1 ps at
FF on ``rret_in_data[50]`` (*Hand-off reports*), and +5.1 ps at FF on
``rret_in_side[14]`` in sign-off (*Final sign-off of release 1.1*). The
fabric must therefore hold ``rret_in`` until the mean clock arrival, as the
budget's minimum delay of 0 says. Several of the input port buffers are hold
buffers chosen by the hold repair, and these inputs carry the block's worst
data slew, 277 ps at SS into ``u_passthrough.stage1[12]`` against a limit of
320 ps (*Final sign-off of release 1.1*).

The output side leaves 167.6 ps of its budget unused at SS (*Hand-off
reports*), and the chip should count on that figure. The sign-off command
gave the same outputs 222.3 ps at SS (*Final sign-off of release 1.1*),
54.7 ps more, because its timer reads the reference clock differently (see
Timing results). On release 1.0's layout the gap was 64.7 ps, of which 53.2 ps came
from that reading (*Hand-off reports*). In the slow view, for example,
``rret_in_data[50]`` may arrive up to 252.9 ps after the rising edge at the
``clk`` pin, since its setup is negative, and must hold for 353.4 ps after
it. ``rret_out_data[0]`` changes 533.5 to 553.9 ps after that edge at a
light load (*Hand-off reports*, zero input slew).

Spare cells
-----------

The block carries 153 groups of spare cells for metal-only changes, 2,448
cells in all (243.2 um2), fixed in place and unused. A group holds two
INVx1, a BUFx2, two NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1,
an OAI22x1, an AO22x1 with an INVx1 that together serve as a 2:1
multiplexer, and a DFFHQNx1, on two rows, with a TIELOx1 in each row that
holds every input of that row low. No output is connected, and the spare
flops are on no scan chain. The groups stand at the centres of a lattice of
16.6 x 16.2 um tiles, with more of them in the control band and the two
encoder loops (*Floorplan, power grid and clock tree*, section Spare cells).

A change that uses a spare disconnects the inputs it needs from the tie
net and connects them and the output in metal. The cell keeps its name, since
a renamed cell would count as one removed and one added. ``doc/spare_cells.csv``
lists every group of the layout with its centre, and every cell
with its master, role and place (lower left corner, um). It is written by
``scripts/spare_cells.py`` from the routed DEF (``make spare-list``), which
also fails if a spare output is connected or an input is not tied. In
release 1.5 the list is that of the new layout, whose groups stand where
release 1.3's stood, and every spare is unused. ``doc/spare_cells_1_4.csv``
stays as the record of release 1.4's layout, in which 22 cells of groups
g83, g84, g96 and g97 were used.

The register map since release 1.4
----------------------------------

Release 1.4 changed the ring registers alone (:doc:`interface`, section
"Registers"), and release 1.5 carries the same change in its RTL. Software
sees three differences from release 1.3:

==================  ===============================  ===============================
Register            Release 1.3                      Releases 1.4 and 1.5
==================  ===============================  ===============================
STATUS bit 1, done  cleared by an accepted start     cleared by every start that
                                                     finds the block not busy
ERROR bit 5         reads 0                          start refused (RW1C), set by a
                                                     start on an idle block with an
                                                     ERROR bit set; refuses later
                                                     starts until cleared
ID                  0x424C5401                       0x424C5402 (bits 7:0 are the
                                                     register-map revision)
==================  ===============================  ===============================

A driver of release 1.3 that clears ERROR with the mask 0x1F leaves bit 5
set and every later start refused. Software clears ERROR with the value it
read, or with all ones, and polls after a start until done is 1 or ERROR is
not 0.

Release 1.4 made the change from 22 spare cells of the release 1.3 layout,
with the masks M2 to M5 and V1 to V4 cut again (*Start-refused ECO on the
release 1.3 layout*). Release 1.5 is a new base layout, so every mask is
new, and its spare cells are all unused again.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are active low and asserted
asynchronously, each into its own synchronizer, which releases it on its own
clock. Either can be asserted alone, in any order, and with the clocks
running. No port accepts a transfer while the logic behind it is in reset.

==================  ====================================================
Reset               What the block does
==================  ====================================================
``rst_n`` alone     The pipes stop, every FIFO and queue is emptied and
                    any job is aborted. ``span_tready``, ``cin_tready``
                    and ``cout_tvalid`` fall on the second ``clk`` edge
                    after ``rst_n`` falls. The ring reports the core in
                    reset (STATUS bit 2), withdraws a pending start and
                    sets the start-during-reset error. The read-return
                    bus and the ring keep running.
``ring_rst_n``      The ring registers return to 0. Words addressed to
alone               this node are dropped and every other word is
                    forwarded with its hop count decremented. A running
                    job completes on the configuration that the core
                    captured at its start, and its completion is not
                    reported.
==================  ====================================================

After ``rst_n`` rises, ``span_tready``, ``cin_tready`` and ``cout_tvalid``
can rise again on the fifth ``clk`` edge, so a beat can move from the sixth. A beat offered earlier simply waits with its valid high. The core
ignores the start request until it has seen it low, so a start written before
the reset never starts a job. Software starts the next job once STATUS bit 2
reads 0 and ERROR is cleared, since a start with an error bit set is ignored.
After ``ring_rst_n`` rises, a read or write addressed to this node is still
dropped on the first four ``ring_clk`` edges while the synchronizer and its
pipeline let go, and is served from the fifth. The core is not affected.
:doc:`interface` gives the details of both. In release 1.1's four-state
check no control output was unknown after reset, in 0 of 523 samples on the
RTL and 0 of 523 on the final netlist (*Final sign-off of release 1.1*).

Scan
----

The block has 17 scan chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. Chains 0 to 15 shift on ``clk`` and chain
16 on ``ring_clk``. In the scan shift mode ``scan_en`` is high, every clock
gate is open and both clocks run at 100 MHz. Both resets are held inactive
while the chains shift.

Each scan flop drives the next from its inverting output, so a chain of odd
length returns its pattern inverted. The lengths come from the stitch of
release 1.5's layout, whose ring chain holds ERROR bit 5 among its 200
flops. The shift check passed all 17 chains (*Final sign-off of release
1.5*).

=======================================  =======  =============
Chains                                   Length   Returns
=======================================  =======  =============
1 to 4, 6 to 9, 11 to 15                 1,806    as shifted in
0, 5, 10                                 1,805    inverted
16 (``ring_clk``)                        200      as shifted in
=======================================  =======  =============

Chain 0 takes the southernmost band of core flops and chain 15 the
northernmost. In the functional mode every chain ends in a gate with
``scan_en``, so ``scan_out`` is held low while ``scan_en`` is low.

Power and the register files
----------------------------

The project's own check prices the three activity runs of the testbench at
TT on the release 1.6 final netlist, at each grade's period:

===============  ====================  ====================  ===============
Grade            Standard cells, full  Standard cells,       Standard cells,
                                       partial               idle
===============  ====================  ====================  ===============
1.2 GHz          71.483 mW             36.213 mW (50.7%)     2.016 mW (2.8%)
1.0 GHz          59.519 mW             50.7%                 2.9%
===============  ====================  ====================  ===============

The 1.2 GHz grade's full load is judged against 76.8 mW at TT
(specification, section "Full-load power of the 1.2 GHz grade"). In release
1.5 every unit was within 5% of release 1.4's energy per cycle (*The 1.2 GHz
grade*). The register files' estimate in the workload run is 66.1 mW at
1.2 GHz. The figures below are release 1.1's hand-off reports,
kept for the corners.

*Hand-off reports* ran the power of the three activity runs of the testbench
(full load, one pipe on a raster op with the other idle, and idle with the
clocks running) on release 1.1's final netlist at each corner:

======  ====================  ====================  ===============  ==================
Corner  Standard cells, full  Standard cells,       Standard cells,  Register files,
                              partial               idle             full (estimate)
======  ====================  ====================  ===============  ==================
SS      48.4 mW               25.4 mW (52.6%)       3.0 mW (6.2%)    55.3 mW
TT      57.1 mW               29.1 mW (51.0%)       1.7 mW (3.0%)    55.3 mW
FF      74.7 mW               37.9 mW (50.7%)       2.1 mW (2.8%)    55.3 mW
======  ====================  ====================  ===============  ==================

The ten register files are the platform's stand-in macros. They have one
typical view, which serves every corner, so every figure that rests on them
is an estimate. That holds for their power above, for their share of the
load in the drop analysis and for the timing of their pins, which carries a
10% derate. Their 55.3 mW at full load is three times
the 18.4 mW that the plan allowed them (2.0 mW for each 128x64 and 1.2 mW for
each 64x64). The sign-off command's own run of the workload gave them
73.0 mW at TT in release 1.1, out of 128.3 mW for the block (*Final sign-off
of release 1.1*), as it did in release 1.0 (*Final sign-off*). The chip's
power budget should take the higher figure until real macros are
characterized.

Release 1.1 draws 28.8% less standard-cell power at full load than release
1.0 (80.2 mW at TT), mostly in the clock class (9.5 mW against 29.5 mW). The
sign-off command's workload runs show the same, with 128.3 mW against
150.9 mW for the block and 9.2 mW against 28.8 mW for the clock (*Final
sign-off of release 1.1*, *Final sign-off*).

Open items
----------

==========================================  ==========================================  ====================================
Item                                        Figure                                      Source
==========================================  ==========================================  ====================================
Partial-load share of standard-cell power   50.7% at TT in the own check of both        *Release 1.6*, *Final
                                            grades of release 1.6, limit 45%. Release   sign-off of release 1.5*, *Power
                                            1.5 gave 50.9%, releases 1.3 and 1.4 51.0%  by unit*, *Partial load:
                                            and release 1.0 51.5%. The design before    blend-only state held in
                                            any attempt gave 51.7%, and the attempts    raster-op mode*, *Partial load:
                                            as made are listed in the pending list      pass-through without gating*
                                            with their figures
Hold in the chip's flat timing              +9.3 ps at FF inside the block and +13.8    *Release 1.6*
                                            ps or more on every input group; flat
                                            timing with the chip has not been run
Register-file power                         66.1 mW at 1.2 GHz from a typical-only      *Release 1.6*, *Hand-off
                                            view, planned 18.4 mW at 1.0 GHz            reports*
Static drop at the register files' power    1.97% at sign-off's 1.2 GHz estimate on     *Release 1.6*
                                            release 1.6, limit 3%, not measured with
                                            characterized macros
DRC windows                                 the default draw of the release 1.6 layout  *Release 1.6*, *DRC windows*
                                            is clean; the 17 committed seeds were drawn
                                            on release 1.5's layout, not on this one
Extraction corners                          one set of rules, so one SPEF for every     *Hand-off reports*
                                            corner
Register-file layout                        all ten instances empty cells in the GDS    *Hand-off reports*
==========================================  ==========================================  ====================================

One-pipe derivative
-------------------

The one-pipe derivative, ``blit_engine_1p``, is a macro of its own for a chip
that needs half the pixel rate (specification, section "One-pipe
derivative"). It is handed off as the two-pipe block is, with views named
after it, and the differences for the chip are these:

==========================  =====================================================
Item                        Derivative
==========================  =====================================================
Outline                     148.392 x 123.660 um (18,350.2 um2), core 2.16 um
                            inside the die
Span port                   ``span_tdata[95:0]``, ``span_tstrb[11:0]``, three
                            pixels a beat; every other port as the two-pipe block
Pins                        1,088 signal pins in ``flow/pin_plan_1p.csv``;
                            ``make pin-contract-1p`` compares the LEF with it
Supply pins                 27 M9 straps (13 VDD, 14 VSS), 1.6 um wide, every
                            5.4 um alternating, in ``flow/supply_pins_1p.csv``
Clocks                      ``clk`` at 1.0 GHz only, ``ring_clk`` 5.0 ns; shift
                            mode both at 10 ns; budgets by interface as in
                            section "Clocks"
Scan                        16 core chains and the ring chain on
                            ``scan_in[16]``, 797 to 798 flops a core chain
==========================  =====================================================

The derivative's static drop comes from its release 1.6 layout (*Release
1.6: admission readiness, both blocks laid out and signed off*), with the block
fed at all its M9 straps and the register files at 2.0 and 1.2 mW. VSS is
again the worse rail:

======================  ======================  ================================
Share                   Drop                    Source
======================  ======================  ================================
whole chip, limit       3% (21 mV at 0.70 V)    specification
block, measured         1.49% (10.5 mV)         release 1.6 of the derivative
chip above the M9 pins  1.51% (10.5 mV)         what is left
======================  ======================  ================================

On VDD the block drops 1.48% (10.4 mV), which leaves the chip 1.52%. The
worst points of both rails are input buffers under the north pins, at
(42.7, 121.2) um on VDD and (80.3, 121.0) um on VSS.
