One-pipe derivative: first synthesis, outline and first full pass
==================================================================

The one-pipe derivative ``blit_engine_1p`` is built from the blit engine's
sources with ``PIPES`` = 1, by the same synthesis script, flow scripts and
constraints as the two-pipe block (specification, section "One-pipe
derivative"). Every figure here comes from one build unless a row says
otherwise: ``make signoff-1p THREADS=8 SIGNOFF_ARGS=--record`` at commit
ec92ca3 into an empty ``build/1p``, which synthesized, laid out and signed off
the derivative in 34 min 28 s, then ran its own checks and its pin contract.
A second build of the same commit by another session gave the same GDS byte
for byte.

First synthesis
---------------

The layout flow's synthesis (the project's synthesis step at 1000 ps, slow
corner) gives 40,949 cells, 12,969 of them registers, with 8,120 um2 of area
including the five register files. The planned size was 45,000 cells, and the
specification's scaling of the copy-based one-pipe build expected about
46,500. The difference is the input FIFO: the same run with the two-pipe
block's 24-word FIFO gave 44,607 cells, and the six words that one pipe needs
take 2,358 flops and 3,658 cells off. The two-pipe block in the same session
gave 86,767 cells, and its netlist equals release 1.5's byte for byte.

=================================  =========  ===========================
Synthesis                          Cells      Registers
=================================  =========  ===========================
Derivative, 6-word FIFO            40,949     12,969
Derivative, 24-word FIFO (trial)   44,607     15,327
Two-pipe block                     86,767     29,103
Planned derivative                 45,000     n/a
=================================  =========  ===========================

Outline
-------

The outline follows the two-pipe rule (floorplan document, section "One-pipe
derivative"): the cells with every flop at the scan flop's size (7,735.4 um2)
and the five register files (1,357.7 um2) fill 53% of the core at the start,
so the core needs 17,156.7 um2. A die 1.2 times as wide as tall with a 2.16 um
core margin solves (1.2 h - 4.32)(h - 4.32) = 17,156.7, h = 123.532 um, which
rounds up to 229 row pairs (123.660 um) and a width of 2,748 sites
(148.392 um).

==========================  =======================
Die                         148.392 x 123.660 um
Die area                    18,350.2 um2
Core                        144.072 x 119.340 um
Rows                        442 rows of 0.270 um
Utilization at start        52.9%
Utilization, final layout   57.8% (without fill and decap)
==========================  =======================

The plan's estimate of about 162 by 135 um assumed 45,000 cells with the
24-word FIFO.

Placement
---------

The placed picture follows the data flow. The router sits in the south-west
beside the compressed input pins, the combiner in the north-west under the
span pins, the encoder east of the read-return column, and the output and
control logic at the east end under the output buffer. The decoder straddles
the column, as pipe 0 does in the two-pipe block.

.. image:: placed_1p.png
   :alt: Placed one-pipe derivative, register files along the north edge and the read-return column in the middle
   :width: 420

Placed timing at SS, with scan flops, clock gates, uncertainty and ideal
clocks, worst setup by group (``scripts/slack_paths.tcl`` on ``3_place.def``,
``scripts/slack_breakdown.py``). The flow's own report reads +32.3 ps and
0 TNS. Nothing fails.

==========================================  ==========
Group                                       Worst (ps)
==========================================  ==========
encoder loop stage 1 (prediction)           +32.2
span in                                     +50.0
output buffer unit                          +58.0
encoder loop stage 3 (reconstruction)       +61.1
combiner                                    +76.8
clock gate enables                          +170.9
encoder loop stage 2, decoder recon         +178.0, +188.7
cin in                                      +207.5
rret out, cout out                          +310.2, +319.6
rret in                                     +346.7
==========================================  ==========

Global routing overflowed 7,376 tracks on its first routes and 1 track after
seven extra iterations, 0 in the final congestion report (24.6% of the
resources used, M3 the busiest at 33.3%). The tightest area is at (75.2,
117.4) um, over the encoder pair's west macro, at 119% of what detailed
routing can fill, with 0.2% of the die above 100%. Detailed routing ended
with 0 violations.

First full pass
---------------

``signoff run signoff/blit_engine_1p.toml`` gave **SIGNOFF PASS**, 28 checks
passed, in both modes (not applicable: frozen, antenna, rebuilt, levels,
faults, record; the record was written). No check failed in any class.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 627 s
   PASS  bench        16 of 16 items passed, 988 s
   PASS  drc          3 of 3 items passed, 1536 s
   PASS  power        4 of 4 items passed, 1643 s
   PASS  gatesim      24 of 24 items passed, 1684 s
   PASS  ir           2 of 2 items passed, 1729 s
   PASS  mutants      2 of 2 items passed, 1836 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS blit_engine_1p: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============================================
Figure                                 First full pass
=====================================  ==============================================
Setup, ``clk`` 1.0 ns, SS/TT/FF        +37.4 / +240.1 / +308.2 ps (flow +30.8 at SS)
Setup, shift (10 ns), SS               +655.1 ps
Hold, SS/TT/FF                         +10.9 / +8.2 / +7.3 ps
Input groups, hold at FF               rret 16.2, ring 16.8, scan 23.7, cin 24.2,
                                       span 26.9, cout_tready 28.5 ps
Port register skew, SS                 26.7 ps
Throughput                             2,994 px per 1,000 cycles
Static drop                            1.436% VDD, 1.504% VSS (10.5 mV)
Cells (sign-off count)                 40,832 logic cells, 49,451 placed
Cell area without register files       8,483.7 um2
Coverage                               99.86% lines, 99.59% branches
Mutants                                30 of 30; 19 of 20 in control
=====================================  ==============================================

The input groups are the shortest sign-off paths at FF from each interface
(``scripts/slack_paths.tcl`` with sign-off's FF parasitics). The hand-off
reports (``make reports`` for the derivative) read +30.8 ps of setup at SS
and +6.7 ps of hold at FF at worst, and no negative slack in any group, mode
or corner.

The surviving control mutant holds the core handshake's ``armed`` flag at 1
out of a core reset, so a stale request could start a job right after a
short core reset. The bench had no core reset short enough for the ring's
request to outlast it; see the verification notes for the test that answers
it.

Own checks
----------

Every own check of the derivative passed (``make own-checks GRADE=1p`` inside
the same run).

==========================  ====================================================
Check                       Result
==========================  ====================================================
four-state reset run        RTL and final netlist, 0 of 523 samples unknown
gated flops                 94.7% (at least 90%)
SLVT share                  2.6% of cells (at most 32%)
scan shift                  17 of 17 chains, 12,959 flops (core chains 797 to
                            798, ring chain 199)
full-load power, TT         30.244 mW at 1.0 GHz (at most 35.3 mW)
idle                        5.0% of full load (at most 15%)
raster-op share             95.2%, reported; the partial-load target is defined
                            for two pipes
port clock                  25.8 ps at SS, 11.1 ps at FF
utilization at start        52.9% (50% to 53%)
pin contract                1,088 pins and 27 supply shapes, all equal
==========================  ====================================================

Power by unit
-------------

The workload run at TT against one pipe's share of release 1.5 at 1.0 GHz
(its pipe units for one pipe, its shared part whole) comes to 30.244 mW
against 32.494 mW. The largest changes, in mW:

==========================  =========  =========  =====
Unit                        1.5 share  1p         Ratio
==========================  =========  =========  =====
input FIFO                  0.692      0.198      0.29
ports                       1.582      0.694      0.44
pass-through                3.373      2.914      0.86
clock trunk                 0.743      0.587      0.79
output signature            0.242      0.141      0.58
output order logic          0.199      0.253      1.27
pipe clock tree             4.169      4.270      1.02
bit aligner                 4.795      4.709      0.98
==========================  =========  =========  =====

The FIFO drops with its depth. The ports and the trunk drop because the span
port is half as wide and the tree is smaller. The other pipe units lie within
12% of release 1.5's (the division stage lowest at 0.88, the span queue
highest at 1.05), apart from the output order logic and the raster-op stage,
whose changes are below 0.06 mW.

Hold buffers by class
---------------------

``make hold-buffers`` for the derivative (workload activity, TT):

==========  =====  ==========  ==========
Class       Count  Area (um2)  Power (uW)
==========  =====  ==========  ==========
shift       886    54.15       50.06
port        953    79.01       283.73
functional  1,430  87.61       181.68
other       143    8.75        6.62
total       3,412  229.52      522.09
==========  =====  ==========  ==========

The largest class, functional, holds register-to-register paths. We read its
shortest FF paths through each such buffer with ``scripts/hold_cause.tcl``
and ``scripts/hold_cause.py``: 1,330 flop data pins, and on every one the
capturing register's clock arrives after the launching one's, by 20 to 50 ps
(median 34.5 ps). The clock tree places the registers of each enable below
their own clock gate, so a flop behind two gates (the pipe gate, then its
unit's gate) gets its edge 30 to 40 ps after one behind a single gate near
the root, and a short path between them needs buffers to cover that
difference and the 10 ps repair margin.

The one big group is the router's write bus into the input FIFO: 522 of the
1,330 pins and 19.0 ns of the 32.5 ns of hold-buffer delay in the class. The
router's ``fifo_data`` register is clocked behind one gate on the trunk
(``clockgate$_13``, 181 ps at FF), and the FIFO's entries behind the pipe
gate and their entry's write gate (219 ps), while the path between them is a
clock-to-output and one NOR2 (45 ps). The other groups are shorter paths
inside the aligner (147 pins), from the output order logic to the arbiter
(142), and inside the decoder's line window and residual decoder (96 and 92).
The same structure is in the two-pipe block, with four times the FIFO
entries. A clock for the router's write register taken from below the pipe
gate, or a later clock insertion for it at the tree, would remove most of the
group; no change is made in this pass.

Failed and unchecked
--------------------

- The first global route of the derivative needed seven extra iterations to
  clear its overflow (7,376 tracks at first).
- Internal hold is thin: +7.3 ps at FF in sign-off, +6.7 ps in the flow,
  against the flow's 10 ps repair margin, with about 3 ps lost in routing.
- The committed DRC seeds (all 17) were drawn on the derivative's layout
  after the first pass, with ``make -k drc-windows`` for the derivative; every
  draw passed. ``scripts/drc_windows.py`` stops on these draws ("shapes spread
  over more than one window"), since it maps windows on the two-pipe die, so
  no union of judged windows is recorded for the derivative.
