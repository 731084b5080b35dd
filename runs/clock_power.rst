Clock and hold power
====================

At full load the released layout (f620011) drew 80.2 mW of standard-cell
power at TT, and 29.5 mW of it was the clock class. Each pipe's tree drew
11.6 mW, most of it in the buffers around 2,307 fine clock gates that clocked
5.8 flops each. The 11,649 hold buffers drew another 2.8 mW. This record finds
the causes in the built tree and follows each attempt at them from the clock
tree step to the routed layout.

All power figures are ``make power-by-unit`` at TT with the activity of the
three power runs simulated on the netlist of the same layout. At the clock
tree step the parasitics are estimated from placement (``CHECK_SPEF=placement``),
on the routed layout they are the flow's extracted SPEF. The share is the
partial load over the full load. Hold buffers are counted by ``make
hold-buffers`` with the workload activity (``workload.pins.saif``), whose
power equals the hold class of the breakdown.

Causes in the built tree
------------------------

We walked the clock net below every clock gate of the release layout's clock
tree database (``4_cts.odb``) and counted the buffers and flops behind it:

=====================================  =====================================
Gates                                  4,765 (4,763 fine gates, 2 pipe gates)
Flops behind a fine gate               3 to 6, 6 for 3,979 gates
Distinct enable nets of the gates      586
Gate to its flops' centre              median 1.1 um, over 10 um for 228
Buffers right below a fine gate        1 for 2,198 gates, 2 for 2,419
Of those, a lone BUFx16f               2,191 gates
=====================================  =====================================

So the gates already stood with their flops. The buffers below them had two
causes, and the number of gates a third:

- The tree settings named ``BUFx16f`` as ``-root_buf``, and the tree builder
  starts the tree of every gated net with the root cell. 2,191 gates of six
  flops each drove one BUFx16f.
- Synthesis may use only ``ICGx1``, and with no bit limit it sizes each gate
  to that cell's drive, so it split every enable into gates of six flops. An
  ICGx1 with six flops misses the leaf slew that the builder aims at (32.6 ps
  at the slow corner), so the builder put a BUFx4 below nearly every gate.
  Without the root cell (attempt A) 4,631 gates had exactly one BUFx4 and
  the 68 gates of three flops none, so none of the buffers below a gate was
  there to balance latency. Balancing happens above the gates, where the
  gated branches are matched against the free ones.
- 4,765 gate clock pins (2.27 fF each) were sinks of the tree above them, so
  the pipe gate drove 359 buffers in each pipe to reach them.

The hold buffers had causes of their own. The register files were clocked
35 ps after the flops that write them (the BUFx8 that drives their 50 fF was
hung at the depth of the flops), on top of their 50 ps hold time, which gave
3,643 hold buffers in attempt D. The platform bars every narrow cell, the LVT
hold buffers HB1xp67 to HB4xp67 among them, so every hold buffer was a BUFx2
or BUFx4 of about 8 ps at the fast corner. The port class comes from the
budgets: inputs are held for 0 ps after the mean arrival of the port
registers, and the read-return registers were clocked up to 14 ps after it,
with the 5% derates of a 230 ps tree on both sides of the check.

Attempts
--------

===  =========================================================  ========  =======  =====  ======
Id   Change (each on the one above unless stated)               Full      Partial  Share  Clock
                                                                (mW)      (mW)     (%)    (mW)
===  =========================================================  ========  =======  =====  ======
\    Clock tree step, placement parasitics
---  -----------------------------------------------------------------------------------------
0    release 1.0 as built                                       77.562    39.720   51.21  27.343
A    no root cell                                               69.696    35.844   51.43  19.886
B    on A, one gate for up to 256 bits of an enable             59.031    30.521   51.70  8.943
B1   on A, up to 32 bits                                        62.002    32.012   51.63  12.060
B2   on A, up to 64 bits                                        59.013    30.455   51.61  9.178
B3   on A, up to 128 bits                                       58.288    29.954   51.39  8.628
C    B3 with placement pricing registers' clock pins            58.461    30.200   51.66  8.808
D    B3 with leaves of 30 pins within 30 um at 43 ps            57.615    29.818   51.75  7.874
\    Routed layout, extracted parasitics
---  -----------------------------------------------------------------------------------------
0    release 1.0 (f620011)                                      80.222    41.290   51.47  29.510
D    as above                                                   60.012    31.278   52.12  9.747
E    register files clocked below the gate's first buffer       58.883    30.651   52.05  9.777
F    E, read-return input leaves one level up                   58.763    30.575   52.03  9.774
G    E, hold buffers HB1xp67 to HB4xp67 in the tree step        58.190    30.152   51.82  9.773
H    E, hold buffers HB1xp67 to HB4xp67 in every step           57.663    29.692   51.49  9.593
===  =========================================================  ========  =======  =====  ======

B, at 256 bits, left 182 bits of the output buffer, the output order logic
and the encoder line store without a gate, because synthesis judged their
enables late against a gate that drives a tree. No flop may lose its gating,
so B was not carried. At 128 bits every one of the 27,583 gated bits keeps its
gate, with 510 gates. C set ``set_opt_config -area_per_power 1`` before
placement, which lines registers up by their clock: the clock wire fell from
81,455 to 72,458 um, but the power did not move, and setup at the tree step
fell from +21.8 to +11.2 ps, so C was not carried. The tree builder's
``-clone_clock_gates`` was on in A to D and copied no gate, so it is not in
the settings.

Hold buffers by class:

==========  ============  ======  ======  ======  ======
Class       1.0 release   D       E       G       H
==========  ============  ======  ======  ======  ======
shift       2,942         2,388   2,614   2,504   2,210
regfile     4,242         3,643   0       0       0
port        2,883         2,876   2,464   1,186   1,498
functional  1,565         1,638   1,710   1,646   1,698
other       17            17      44      49      75
total       11,649        10,562  6,832   5,385   5,481
power (mW)  2.84          2.72    1.52    0.93    0.65
==========  ============  ======  ======  ======  ======

F moved the 14 leaves that clock most of the read-return input registers one
level up their tree. Their arrivals spread from 221.8 to 255.3 ps at the fast
corner instead of 228.4 to 239.7 ps, and the hold buffers at the tree step
rose from 4,694 to 4,808. Two and three levels gave 5,123 and 6,231: the
padding that the input paths lose comes back on the paths from the first
read-return stage to the second. F was not carried, and the port class stays
at its budgets' cause.

H is carried. Against release 1.0 it lowers the routed full load from 80.2
to 57.7 mW (28%), the clock class from 29.5 to 9.6 mW and the hold buffers
from 11,649 to 5,481. The share stays at 51.5%: the tree saves nearly alike
in both pipes, and the share rises with such a saving because it is above
50%, so it took the hold buffers of the shared ports and pass-through to
bring it back.

The flow's own final report on H gives setup +38.2 ps at the slow corner and
hold +7.7 ps at the fast one. Sign-off figures for the design as carried are
in the final sign-off record.

Settings
--------

The settings and their reasons are in the floorplan document's clock tree
section. The changes from release 1.0:

- ``tools/synth.tcl``: ``set_clock_gating -max_bits 128``.
- ``flow/cts.mk``: no ``-root_buf``; ``-sink_clustering_size 30``,
  ``-sink_clustering_max_diameter 30``, ``-max_sink_slew 60`` and
  ``-load_ratio 0.8`` in place of 20, 20 and 50.
- ``flow/post_cts.tcl``: each register file's clock buffer hangs on the branch
  just below the first buffer after its gate (four levels above the leaf in
  H).
- ``Makefile``: the LVT hold buffers are no longer on the dont-use list.

What was not checked
--------------------

The attempts are single layouts at 4 threads, so differences of a few tenths
of a milliwatt between them are within what a new layout moves by (about
0.3 mW, as the partial-load trials found). The trunk by pipe region that
could have been laid out from the floorplan was not tried, since the whole
trunk draws 0.7 mW of H's 57.7.

Builds: ``make final THREADS=4`` of each change in its own build folder,
measured with ``make power-by-unit`` at the clock tree step (``4_cts``,
exported by ``flow/export.tcl``) and on the routed layout (``6_final``).
