Floorplan, power grid and clock tree
====================================

The blit engine is one flat block of about 89,000 synthesized cells and ten
register files. Its floorplan follows the data flow of the two slice pipes:
pipe 0 fills the north half and pipe 1 the south half, and in each half the
data moves from the west edge (span and compressed inputs) to the east edge
(compressed output). The read-return bus crosses both halves from north to
south in a channel of its own. This document gives the sizes as built and
how each was derived, so that a change of netlist or target can be carried
through the same steps.

Outline
-------

The outline is sized from the first synthesis, as the specification
describes in its size and outline section. Every flop is counted at the size
of the SDFH scan flop that replaces it, which gives 17,682 um2 of cells, and
the ten register files add 2,715 um2. At 53% utilization the core needs
38,485 um2. With an aspect of 1.2 the core height h solves
1.2 h * h = 38,485 um2 once the 2.16 um margin is taken off the die on each
side. The die height is then rounded up to a pair of rows (0.540 um) and the
width to the placement site (0.054 um).

=====================  ====================
Item                   Size
=====================  ====================
Die                    219.672 x 183.060 um
Core                   215.352 x 178.740 um
Core margin            2.16 um on each side
Rows                   662 rows of 0.270 um
Utilization at start   53.0%
=====================  ====================

The outline is frozen. ``flow/floorplan.tcl`` repeats the computation from
the synthesized netlist in every run, and the floorplan check holds the
result to the figures above.

Register files
--------------

Each pipe has two 128x64 pairs (8.36 x 33.6 um each) and one 64x64 output
buffer (8.36 x 28.0 um). The pairs stand on the outer edge of their half,
flush with the core edge, so that the logic of the pipe lies between them and
the middle of the die. All pins of a register file lie on one edge (M4), so
the two macros of a pair are mirrored and face a 10 um channel that opens
towards the logic. The channel takes the address, data and clock wires of
both macros, and room for the hold buffers that the register files' 50 ps
hold time asks for.

=============================  ================  ==================================
Instance                       Lower left (um)   Reason
=============================  ================  ==================================
``u_dec_line_lo``, ``_hi``     45.25, 63.61      over the decoder, a fifth of the
                                                 core width from the west edge
read-return channel            71.97 to 83.97    between the two pairs, 12 um wide
``u_enc_line_lo``, ``_hi``     83.97, 102.33     over the encoder, east of the
                                                 channel
``u_out_buf``                  205.15            at the east end, 4 um inside the
                                                 core so the east pins keep M4
=============================  ================  ==================================

North macros sit at y = 147.26 um (their top edge on the core edge) and south
macros at y = 2.18 um. A 2 um keep-out surrounds each macro, which keeps
cells off its pin edge and corners.

Read-return channel
-------------------

The 288-bit read-return bus has two register stages and no handshake. Its
first stage (288 flops behind ``rret_in_``) is held in a region in the north
half of the channel and its second stage (behind ``rret_out_``) in the south
half, so the bus runs straight from its north pins to its south pins, between
the decoder and encoder pairs of each pipe. Each region is 12 x 89 um, and its 288
scan flops (0.36 um2 each) take about a tenth of it, which leaves room for the
stage's leaf buffers and the wires that cross it.

The pipes' own west-to-east wiring crosses this channel in both halves. The
routing section below shows that this crossing is the one place where the
router needs more than the average share of horizontal tracks.

Pins
----

========================  ==========  =======  ===================================
Ports                     Edge        Layers   Place along the edge
========================  ==========  =======  ===================================
``span_`` data, pipe 0    west        M4, M6   0.60 to 0.98 of the height
``span_`` data, pipe 1    west        M4, M6   0.02 to 0.40
``cin_``, span handshake  west        M4, M6   0.40 to 0.60, with ``clk``, ``rst_n``
                                               and ``scan_en``
``cout_``                 east        M4, M6   0.40 to 0.60
``ring_``, ``ring_clk``   east        M4, M6   0.60 to 0.72
``rret_in_``              north       M5, M7   80 um centred on the channel
``rret_out_``             south       M5, M7   80 um centred on the channel
``scan_in``/``scan_out``  west, east  as edge  beside the bits of their pipe
========================  ==========  =======  ===================================

Pin plan
~~~~~~~~

The regions above placed the pins up to release 1.1, after global placement,
so every new netlist moved them. Release 1.2 kept the pins of 1.1, and from
release 1.3 on they are a fixed input of the flow. The pin plan
(``flow/pin_plan.csv``) holds one row for each of the 1,196 signal pins: the
port, its layer, the centre of its shape in um, the shape's width and height,
and its edge. It is generated by ``scripts/pin_plan.py`` from release 1.2's
abstract LEF, and its header names the build and commit that wrote that LEF.
VDD and VSS are not in the plan, because the power grid draws them.

At the end of the floorplan step every port is placed from its row as a fixed
pin. The step stops when a port has no row or a row names no port, so a port
that is added or renamed needs a new plan. The M6 and M7 pins are 69 nm deep,
and a shape of odd size has its centre on a half nanometre (x = 0.0345 um on
the west edge, for example). The placement command centres shapes on whole
nanometres only, so those pins are drawn again from the plan's rectangle.
Later steps leave fixed pins where they are. The I/O placer of the placement
step finds no pin to place, and the first global placement, which serves
only to place pins, is skipped.

The floorplan check compares every placed signal pin with the plan and fails
on a missing, extra, re-layered or resized pin, or one whose centre is more
than 1 nm from its row. It prints the first five differences.

Power grid
----------

The grid runs from the cell rails up to an M8 and M9 mesh whose M9 straps are
the block's supply pins. Every layer is listed below as built by
``flow/pdn.tcl``. Each strap pitch holds one VDD and one VSS strap.

=====  ======================  ==========  ===========  ===============================
Layer  Use                     Width (um)  Pitch (um)   Reason for the pitch
=====  ======================  ==========  ===========  ===============================
M1/M2  cell rails              0.018       0.270 rows   one rail pair a row
M5     straps                  0.120       5.400        twenty rows, so no point of a
                                                        rail is more than 2.7 um from
                                                        a via
M5     over register files     0.120       0.960        one strap over each of the
                                                        macros' M4 supply bars
M6     straps                  0.288       5.400        the M5 pitch, which gives a
                                                        via stack of each net every
                                                        5.4 um both ways
M6     top rows                0.288       one pair     over the top rows, where the
                                                        regular straps end 4 um below
                                                        the core's edge
M7     straps                  0.544       10.800       one pair under each M8 pair,
                                                        only to join M6 to M8
M8     mesh                    1.600       10.800       carries the rails' current
                                                        east to west to the pins
M9     mesh and supply pins    1.600       10.800       the M8 pitch, one pin pair
                                                        over each M8 pair
=====  ======================  ==========  ===========  ===============================

The plan named no M7 straps: it had M5 and M6 straps under the M8 and M9
mesh. In the kit M6 and M8 both run east to west, so they never cross and no
via can join them. M7 is also the top signal layer, so we keep its straps as
sparse as the joint allows. One pair sits under each M8 and M9 pair, every
10.8 um, which takes 10% of M7's width and leaves the rest to the pins on the
north and south edges and to long signal routes. A denser M7 would lower the
drop in the upper stack only, and the recorded sign-off of the routed block
measured 1.64% in all (run record of the second sign-off).

The limit is a static drop of 3% (21 mV at the typical 0.70 V) on each rail
with the workload's power and the register files at their planned 2.0 mW
(128x64) and 1.2 mW (64x64). The pitches were chosen for the rails and the
lowest straps, where the drop builds up. A cell row draws about 0.9 uA for
each micron of its length at the workload's density (about 90 mW over the
38,500 um2 core at 0.70 V, which is 3.3 uA/um2, on rows 0.27 um high). Fed from straps every 5.4 um, no point of a rail
is more than 2.7 um from a via, and the two rails of a row together have
about 28 ohm/um, so the rail adds::

    0.9 uA/um * (2.7 um)^2 / 2 * 28 ohm/um = 0.09 mV

which is negligible. The drop therefore sits in the via stacks and the upper
straps, which the static analysis measures. The grid estimate of the placed
design (see the runs) gave 1.9% at the 99.9th percentile and 2.2% outside two
rows whose figure only came from the missing clock tree. Two details come
from the kit and not from the drop. The vias between M6 and M7 are given a
cut pitch of 0.34 by 0.08 um, and those between M8 and M9 a pitch of
0.114 um, because the default via arrays break the deck's cut spacing there.

The 1.2 GHz grade draws about 1.2 times the current, and its register files
are estimated at 2.4 and 1.44 mW. The regular M6 straps end 4 um below the
core's top edge, and the read-return input buffers of the top rows then fed
the block's worst drop through the thin M5 straps alone, 2.81% on VSS at
(61.3, 180.4) um in the first layout of that grade. One more M6 pair at
177.3 um of the core lies over those rows, inside the core and below the M9
pins, so it touches no signal pin, and the worst drop fell to 2.01% (run
record *The 1.2 GHz grade*).

Spare cells
-----------

The layout carries groups of unused cells so that a later fix can be made in
the metal and via layers alone. ``flow/spares.tcl`` adds them in the place
stage before global placement, so the placer and every repair step work
around them. A group holds thirteen gates and a flop in two adjacent rows,
about 3 um wide, and each row has a tie cell that holds all of the row's
inputs low. No output is connected.

Where the logic lies
~~~~~~~~~~~~~~~~~~~~

The groups follow the routed layout of release 1.2. Synthesis keeps the
hierarchy only in the register names, so each unnamed gate was given the unit
of the registers it connects to, by a majority over its nets, repeated until
no gate changed. A unit's box holds the middle 80% of its cells in x and in
y, and its density is the area of all cells in the box over the box's free
area.

=================================  ==========  ==========  =======  ==========  =======
Unit                               x (um)      y (um)      Cells    Area (um2)  Density
=================================  ==========  ==========  =======  ==========  =======
Control band                       183 to 217  82 to 111   4,099    580         68%
Encoder loops, pipe 0              134 to 162  146 to 173  4,253    650         62%
Encoder loops, pipe 1              134 to 162  10 to 37    4,181    644         62%
Span rows (``u_comb``), pipe 0     6 to 36     126 to 174  7,146    1,282       62%
Span rows (``u_comb``), pipe 1     7 to 37     11 to 56    6,807    1,257       61%
Compressed input (``u_router``)    3 to 188    76 to 107   1,959    290         53%
Read-return stages                 58 to 80    8 to 178    2,607    351         41%
Decoder, pipe 0                    40 to 158   98 to 141   22,964   4,279       57%
Decoder, pipe 1                    42 to 162   42 to 84    22,773   4,274       56%
Output, pipe 0                     181 to 206  109 to 169  6,526    1,269       60%
Output, pipe 1                     181 to 206  15 to 76    6,533    1,275       55%
Whole core                                                 101,343  18,043      53%
=================================  ==========  ==========  =======  ==========  =======

The control band lies at the east end of the middle, between the two output
buffers. It holds the job control (``u_job``), the handshake
(``u_handshake``), the slot sequencer, the ring node and ring registers
(``u_ring_node``, ``u_ring_regs``), the output signatures (``u_signature``)
and the output arbiter with its port registers. It is the densest part of the
core, and its two easternmost tiles of the lattice below reach 78% and 93%
against a median of 56.5%. It is also where changes land. Release 1.2's
signature change added 1,084 cells, and 961 of them went into this band,
which raised its density from 51% to 68%. The encoder loops (``u_loop`` with
the rate control of ``enc_rate``) close reconstruction to the next prediction
and coded size to the next QP in three cycles. They cannot take another
stage, so a fix there has the least delay to spare.

The units of both pipes lie within 0.5 um of the same centres in release
1.1's layout, and a placement of the release 1.3 netlist with the spares puts
the loops and the control band within 4 um of them.

Lattice
~~~~~~~

The core is cut into tiles of about 16.2 um (60 rows, 300 sites, three M5
strap pitches), which gives 13 by 11 tiles of 16.566 x 16.249 um. Each tile
gets a group as near its centre as the free rows allow. A cell is then never
more than half a tile width and half a tile height (16.4 um) from a group,
and half that on average. A fix through a spare adds the wire to the group
and back. At the platform's 0.173 fF/um, 33 um of wire loads 5.7 fF, which
costs an x1 gate about 29 ps at the slow corner (a NAND2x1 adds 5.1 ps for
each fF). The control band and both encoder loops also get a group at every
tile corner inside the boxes below, which brings their worst case down to
8.2 um, or about 15 ps. The two tiles at the east corners beside the output
buffers are more than 70% macro and halo, and their free strips are narrower
than a group, so they get none.

====================  ===========  ===========  =================
Box                   x (um)       y (um)       Groups at corners
====================  ===========  ===========  =================
Control band          182 to 217   81 to 112    4
Encoder loop, pipe 0  134 to 162   146 to 173   4
Encoder loop, pipe 1  134 to 162   10 to 37     4
====================  ===========  ===========  =================

Cells of a group
~~~~~~~~~~~~~~~~

Ordinary fixes add a term to an enable or a clear, change a polarity, pick
between two sources or add a state bit. The loops and the control band are
built mostly from AND-OR cells (37% of the loops' cells and 18% of the
band's), small inverters and flops (19% and 31%). A group therefore offers
inverting gates, from which AND-OR terms are rebuilt in the least area,
together with one multiplexer and one flop. The kit has no MUX2 cell, so an
AO22x1 with an inverter on the select serves as one. Every cell is LVT, and
none is one of the narrow cells that the flow bars.

=====================  =========  =========================================
Cell                   Per group  Use
=====================  =========  =========================================
INVx1                  2          polarity, or a NAND2 made an AND
BUFx2                  1          a load split off, or a short delay
NAND2x1                2          AND terms
NOR2x1                 2          OR terms
AOI21x1, OAI21x1       1 each     a term added to an enable or a clear
AOI22x1, OAI22x1       1 each     a choice between two terms
AO22x1 with INVx1      1 each     2:1 multiplexer
DFFHQNx1               1          a state bit or an extra stage
TIELOx1                2          one tie for each row
=====================  =========  =========================================

==================  =====================================================
Figure              Value
==================  =====================================================
Groups              153 (141 at tile centres, 12 at corners)
Cells               2,448, of which 153 flops and 306 tie cells
One group           16 cells on 109 sites (5.9 um of row), 1.589 um2
Area                243.2 um2
Share               1.45% of the 16,762 um2 of standard cells before
                    placement, 1.35% of the 18,043 um2 of the routed
                    release 1.2 layout
==================  =====================================================

The spares raise the utilization at placement by 0.6 points.

Placement, names and checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group goes to the free pair of rows nearest its point, within half a
tile of it, on the site grid and clear of the register files' halos, the tap
cells, placement blockages and exclusive regions. The script stops with an
error if a group finds no room. Every spare cell is fixed. The names say what
each cell is: ``spare_g12_nand2_0`` is the first NAND2 of group 12,
``spare_g12_tielo_0`` is its tie cell in the lower row and
``spare_g12_tie_0`` that row's tie net. The multiplexer is
``spare_g12_mux_ao22_0`` with ``spare_g12_mux_inv_0``. Groups are numbered
from south to north and from west to east.

Every spare cell and tie net is dont_touch, so that the resizer, the buffer
removal and the tie repair leave them alone. The flops are the exception,
because a dont_touch flop stops the clock tree builder. A spare flop's clock
pin is on its row's tie net, which the builder never reaches. Run on the
release 1.3 floorplan, it found 28,897 sinks on ``clk`` and 205 on
``ring_clk``, exactly the registers without the spares, and left every spare
flop on its tie net. The spares come after the scan swap and are plain
DFFHQN flops, so the stitching, which takes SDFH flops alone, leaves them off
the chains. The equivalence check pairs registers one to one and takes the
spare flops for registers that nothing reads.

The own checks take an instance whose name begins with ``spare_`` for an
unused spare. The gated-flop share and the SLVT share leave spares out, the
floorplan check never counts them as scan flops, and the utilization and the
power count them like any other cell. A change that puts a spare to use
renames it, so that the checks count it as logic. ``scripts/spare_cells.py``
lists the groups of a placed or routed DEF for the integration notes, with
each group's centre and the master and place of every cell. It stops if a
spare output is connected or an input is not held by a spare tie cell.

Scan chains
-----------

The 28,973 scan flops form 16 chains on ``clk`` (1,802 or 1,803 flops) and
one of 135 on ``ring_clk``. Each chain runs from west to east and ends in a
gate with ``scan_en``, so ``scan_out`` stays low in functional mode.

The chains are stitched twice. After global placement the core flops are cut
into 16 bands of equal count from south to north, each band runs from west
to east, and the flops behind one clock gate are kept together where they
lie within 10 um. The placed netlist, its equivalence proof and the
floorplan check use these chains.

The layout keeps the second stitch, made in the clock tree step once the
setup repair has moved its registers and before the hold repair. A shift
step runs from one flop's QN straight into the next flop's SI, so its hold
rests on the clocks of the two flops. Two flops on one leaf buffer need no
hold buffer, but two whose clocks part above their clock gates usually need
one or more, because the 5% early and late derates act on all the latency
below the point where they part. The second stitch therefore follows the
tree:

- The bands are cut as before, but by the mean height of each leaf's flops,
  so a leaf is split only where a band ends.
- Each band is cut into windows of 9 um from west to east, and each window is
  walked depth first through the clock tree, the branches of every buffer
  and gate from west to east. Neighbours then share a leaf or part low in
  the tree.
- Every other window is walked backwards, so that a window ends near where
  the next one starts in the tree.

No step goes west by 9 um or more. The floorplan check reads the first
stitch on the placed netlist and allows a step west of 12 um: the 10 um
within which a clock gate's flops stay together, and 2 um that resizing and
detailed placement may move a flop. The scan shift check reads the chain lengths from the clock tree
step. The effect on the hold buffers is in the run record of the hold
buffers.

Clock tree
----------

``clk`` reaches its registers through two levels of clock gates. Each pipe
has one gate (``u_pipe_gate``) that stops the whole pipe, and below it the
stage and register-bank gates that follow the valid bits. The port logic has
its own gates straight from the root. The 576 flops of the two pass-through
stages hang on the root without a gate. Synthesis gives one gate to up to 128
bits of an enable, which makes 510 gates for 28,833 registers. A gate of that
size drives a small tree of its own, so the tree above the gates reaches 510
sinks instead of the 4,765 gates of six flops that the gate's drive alone
would give, and no gate needs a buffer just to drive six flops.

The tree is built by the flow's tree builder with the settings in
``flow/cts.mk``, and the hooks ``flow/pre_cts.tcl`` and ``flow/post_cts.tcl``
prepare it and finish it.

Wire estimate
~~~~~~~~~~~~~

The tree's trunks and branches are routed on M4 to M7. The platform estimates
clock wires at 51 ohm/um, which is close to M2. M5 has 19 ohm/um and
0.17 fF/um, so the tree is sized with ``set_wire_rc -clock -layer M5``. With
the platform's figure the builder would see every branch as nearly three
times as resistive as it will be once routed, and buffer it accordingly.

Buffers
~~~~~~~

The tree uses LVT buffers only (BUFx4, BUFx8 and BUFx12). LVT is the
design's main flavour and is outside the 32% SLVT share that limits the
logic, and buffers keep the clock's polarity without the inverter pairs that
a tree of inverters would need around every gate. No root cell is named,
because the builder starts the tree below every clock gate with it as well.

A flop's clock pin loads 0.49 fF. A leaf cluster of 40 flops within 40 um
therefore loads about 20 fF of pins and about 14 fF of wire (80 um at
0.17 fF/um), which a BUFx8 or BUFx12 drives at the leaves' slew of 43 ps at
the slow corner. The slew is the builder's own aim scaled by ``-load_ratio 0.8``
(0.6 is its default), under a ``-max_sink_slew`` of 60 ps, the
specification's limit at the typical corner, where the same leaves come out
about a quarter faster. A gate of up to 128 bits spreads its registers over
50 um or so, so clusters of 20 within 20 um left seven or eight flops to a
leaf buffer. Against those, leaves of 30 within 30 um saved about 0.7 mW at
full load (the run record of the clock and hold power). Release 1.3 allows
40 within 40 um. Sign-off read the clock slew at the flops at 30.4 ps at
the typical corner with leaves of 30, half the limit, and the builder
reported the cluster size as the bound of its leaves. Together with the
spare cells, the leaves of 30 gave a tree whose leaves held ten flops on
average and 2,500 to 3,200 buffers, depending on small changes of the
placement, and leaves of 40 gave 2,281 (run record *Base layout of release
1.3*).

Skew bound
~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, and
sign-off holds every register on a port path within 5% of the period of
that mean at every corner (50 ps at 1.0 GHz, 41.6 ps at 1.2 GHz). Up to release 1.2 these
documents gave 30 ps as the bound, which the layouts met. In release 1.3
sign-off reads 31.8 ps at SS, and the project's own check 34.3 ps on the
compressed input registers (*Final sign-off of release 1.3*). In release
1.5 the own check reads 37.8 ps at SS and 17.0 ps at FF, inside the 1.2 GHz
grade's 41.6 ps (*The 1.2 GHz grade*). The gated branches must
be balanced against the free ones. The tree is bounded to 20 ps of skew,
which leaves room for routing and the difference between the corners. The builder reserves part of the bound for
what legalization and routing add.

Register files
~~~~~~~~~~~~~~

A register file's clock pin loads 25 fF, as much as fifty flops. Left on the
pipe's clock net, the builder would give the ten register files a tree of
their own and clock them well before the pipe's flops. Their clock pins are
therefore taken off the net before the tree is built, and afterwards each
register file gets a BUFx8 of its own. A register file needs its inputs held
for 50 ps after its clock. Hung at the depth of its flops, its slower buffer
clocked it 35 ps after them, and its inputs took a third of the hold
buffers. The buffer therefore hangs on the branch above the nearest leaf of
the same gated clock, just below the first buffer after the gate (four
levels above the leaf), so that the register files are clocked ahead of the
flops that write them. Their inputs keep over 300 ps of setup slack at the
slow corner, and their outputs gain, since their 218 ps clock-to-output
leaves hold far in hand.

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The port delays count from the mean arrival, which exists only once the tree
is built, so the constraints are read again before repair. Setup is repaired
first, then hold at both corners with a margin of 10 ps. Sign-off read the
worst hold 3.5 ps below the flow's own estimate, and a block's hold reads
4 to 6 ps worse again in the flat timing of the level above, so 10 ps covers
both.

Hold repairs go to paths from one flop straight into the next whose clocks
part high in the tree, to the register files' inputs and to the ports. The
5% derates make the early and late arrivals of a pair of flops differ by up
to a tenth of the latency below the common point (about 35 ps), which no tree
balance removes. The scan chains are therefore stitched again along the tree
(see the scan chains above).

Hold repair may use the LVT hold buffers HB1xp67 to HB4xp67, which the
platform bars with every other narrow cell. Each gives two to four times the
delay of a BUFx2 on a smaller input pin, so a path takes one or two cells
instead of a chain of buffers (4,761 hold buffers drawing 0.56 mW at full
load on release 1.1, against 11,649 and 2.84 mW with buffers alone on
release 1.0).

Results
~~~~~~~

===============================================  =======================
Figure                                           Value
===============================================  =======================
Clock gates                                      516 (510 from synthesis,
                                                 4 of the token queues,
                                                 2 pipe gates)
Tree buffers, ``clk``                            2,561 (10 levels at most)
Tree buffers, ``ring_clk``                       40 (4 levels)
Latency at the registers, slow, ``clk``          422.9 to 458.6 ps
Largest slew at a register, slow                 44.3 ps
Clock wire, ``clk``                              76,141 um
===============================================  =======================

The tree builder's own figures from the clock tree step of the release 1.1
sign-off run. Its spread of 35.7 ps over all registers counts the gated
branches against the free ones. The registers on port paths, which the
budgets count from, lie within about 15 ps of their mean (own check
``port_clock`` in the final sign-off record).

The figures measured by sign-off on the routed design are kept with the runs.

Routing
-------

Signals route on M2 to M7, and the clock on M4 to M7. The global router
keeps part of each layer's tracks in reserve (``flow/pre_global_route.tcl``),
set in the hook before global routing so that the placer does not see them.

=====  =========  ====================================================
Layer  Reserve    Reason
=====  =========  ====================================================
M2     50%        cell pins and their vias
M3     30%        short local wires
M4     20%        horizontal, crosses the read-return channel
M5     15%        vertical, straps already drawn as blockages
M6     10%        horizontal, crosses the read-return channel
M7     15%        vertical, straps already drawn as blockages
=====  =========  ====================================================

With 25% on M4 and 15% on M6, the global route ended with 10 edges over their
reserve, all at the west edge of the read-return channel near the middle of
the die, where both pipes' horizontal wiring meets the 576 flops of the two
stages. Lowering the reserve of the two horizontal upper layers cleared them
without touching the others. Fillers of all three flavours are placed before
detailed routing, because fillers added after it can break the spacing to
wires that are already drawn.

One-pipe derivative
-------------------

The one-pipe derivative (``blit_engine_1p``) is built by the same flow
scripts. Its settings (``flow/config_1p.mk``) take the blit engine's and
change only the names, the netlist, the constraints, the outline, the pin plan
and the spare boxes. The floorplan is pipe 0's half of the two-pipe floorplan
spread over the whole core: the line stores stand on the north edge, the pipe
runs from the west edge to the east edge below them, and the read-return
column crosses the core from north to south between the two pairs.

Outline
~~~~~~~

The outline follows the rule of the two-pipe block, applied to the layout
flow's synthesis of the derivative (a six-word input FIFO). The die height h
solves (1.2 h - 4.32 um)(h - 4.32 um) = 17,156.7 um2, which gives
h = 123.532 um.

==============================  =========================
Item                            Value
==============================  =========================
Synthesized cells               40,949 (12,969 registers)
Cells, every flop at SDFH size  7,735.4 um2
Five register files             1,357.7 um2
Core at 53% utilization         17,156.7 um2
Die                             148.392 x 123.660 um
Core                            144.072 x 119.340 um
Rows                            442 rows of 0.270 um
Utilization at start            52.9%
==============================  =========================

The height is rounded up to 229 row pairs and the width, 1.2 times the
height, comes out on a whole site (2,748 sites). The specification's
estimate of about 162 by 135 um rested on 45,000 cells. The outline is frozen
at the derivative's RTL freeze, and ``flow/floorplan.tcl`` prints the
derivation for the netlist at hand in every run, as for the two-pipe block.

Register files
~~~~~~~~~~~~~~

``flow/macros.tcl`` places pipe 0's five register files by the rules of
the two-pipe block, measured from the smaller core. All five
are flush with the core's top edge (the 128x64 macros at y = 87.89 um and the
output buffer at y = 93.46 um), and each pair faces its 10 um channel, which
opens south towards the logic.

==========================  =================  ============================================
Instance                    Lower left x (um)  Reason
==========================  =================  ============================================
``u_dec_line_lo``, ``_hi``  31.00, 49.36       a fifth of the core width from the west edge
read-return column          57.72 to 69.72     between the two pairs, 12 um wide
``u_enc_line_lo``, ``_hi``  69.72, 88.08       east of the column
``u_out_buf``               133.87             4 um inside the core's east edge
==========================  =================  ============================================

The first read-return stage is held in the north half of the column and the
second in the south half, two regions of 12 x 59.7 um.

Pins
~~~~

The derivative's pin plan (``flow/pin_plan_1p.csv``) is generated from its
floorplan by ``make pin-plan-1p``. The register files are placed on the
outline without pins, and ``scripts/pin_plan.py --floorplan`` puts every
group on every other track of its edge's two layers, so neighbours on one
layer keep a free track between them. The plan is then a fixed input, as for
the two-pipe block, and is generated again only when the outline changes.

=================================  ==========  =======  =======================================
Ports                              Edge        Layers   Place along the edge
=================================  ==========  =======  =======================================
``span_``                          west        M4, M6   0.55 to 0.95 of the height
``clk``, ``rst_n``, ``scan_en``    west        M4, M6   0.50 to 0.53, with ``scan_in[16]``
``cin_``                           west        M4, M6   0.15 to 0.48
``cout_``                          east        M4, M6   0.30 to 0.60, below the output buffer
``ring_``                          east        M4, M6   0.62 to 0.74, with ``scan_out[16]``
``rret_in_``                       north       M5, M7   packed over the column, 55.8 to 71.6 um
``rret_out_``                      south       M5, M7   the same tracks as ``rret_in_``
``scan_in``, ``scan_out`` 0 to 15  west, east  as edge  the middle of the chain's band
=================================  ==========  =======  =======================================

Each bit of the read-return bus has its input and output pin on the same
x, so the bus runs straight through its two stages. The supply pins
(``flow/supply_pins_1p.csv``, 27 M9 shapes) come from the derivative's first
hand-off LEF, and ``make pin-contract-1p`` holds later LEFs to both files.

Power grid and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid repeats the two-pipe block's layers and pitches. The extra M6 pair
over the top rows is placed 1.44 um below the core's top edge, at 117.900 um
of the derivative's core and at 177.300 um of the two-pipe core. In both
cores the regular M6 straps end 3.97 um below the top edge, because the two
core heights differ by eleven strap pitches.

The spare lattice has 9 by 7 tiles of 16.008 x 17.049 um, of which five
under the register files get no group. The boxes for the groups at tile
corners come from the derivative's first placement, by the rule of the
section on where the logic lies (``scripts/spare_cells.py --boxes``):
the control band from 120 to 146 um in x and 14 to 74 um in y, and the
encoder loop from 96 to 115 um and 36 to 70 um. This gives 66 groups of
16 cells (58 at tile centres, 8 at corners), 104.9 um2 or 1.35% of the
standard cells.

The 12,959 scan flops form 16 core chains of 797 or 798 flops and a ring
chain of 199 on ``scan_in[16]``, stitched by the same scripts.
