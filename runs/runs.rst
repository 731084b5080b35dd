Runs
====

Each row is one build of the committed design from synthesis to the stage it
reached. Timing is at the slow corner with ideal clocks and wire estimates
from placement, in the flow's own mode, which leaves ``scan_en`` free so that
the shift paths are timed too. Hold is repaired only after the clock tree, so
the hold figures before it are for information. The sign-off rows are the
sign-off command's figures on the routed layout, with extracted parasitics:
setup at SS, hold at the worst corner (FF), and the cell area without the
register files. The rows of the 1.2 GHz grade are at 0.832 ns. A final row is the flow's own report on the routed layout,
with its extracted parasitics, setup at SS and hold at FF. From the release
1.1 rows on, the overflow is the global router's last count of gcell edges
over capacity (GRT-9038, in tracks); the detailed router cleared them in
every run. Release 1.0's layout ended global routing with one such track.

=========================  ==========  ========  ========  =========  ========  ===  =============
Run                        Stage       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)
=========================  ==========  ========  ========  =========  ========  ===  =============
First synthesis            synthesis   met       0         n/a        n/a       n/a  18,229
First placement            placement   -317.0    -660.2    -14.3      0.099     n/a  21,542
Room count from registers  placement   18.2      0         -14.0      0.099     n/a  21,503
Clock tree trial           clock tree  36.2      0         12.1       0.099     n/a  21,284 + 8.1%
Chains by clock gate       clock tree  33.5      0         15.0       0.099     n/a  21,284 + 4.0%
First full sign-off        sign-off    28.3      0         11.5       0         0    21,339
Recorded sign-off          sign-off    13.8      0         7.7        0         0    20,924
Scan chains in tree order  final       5.5       0         8.2        0         0    20,784
Final sign-off             sign-off    44.0      0         4.9        0         0    20,664
Clock and hold power       final       38.2      0         7.7        1         0    17,726
Raster-op and token queue  final       21.6      0         5.6        5         0    17,669
Release 1.1 sign-off       sign-off    27.2      0         5.1        5         0    17,669
Signature ECO              final       12.0      0         11.2       2         0    18,043
Release 1.2 sign-off       sign-off    27.5      0         10.5       2         0    18,043
Base 1.3, leaves of 30     sign-off    16.9      0         9.5        6         0    18,230
Base 1.3, leaves of 40     sign-off    40.3      0         8.3        6         n/a  n/a
Release 1.3 base           final       39.0      0         9.4        6         0    18,179
Release 1.3 sign-off       sign-off    51.4      0         8.8        6         0    18,179
Release 1.4 ECO            final       39.0      0         9.4        0         0    18,179
Release 1.4 sign-off       sign-off    51.4      0         8.8        0         0    18,179
1.2 GHz first placement    placement   -70.1     -619.1    -14.3      n/a       n/a  n/a
1.2 GHz first layout       final       3.3       0         5.9        12        0    18,465
1.2 GHz first, sign-off    sign-off    8.9       0         8.7        12        n/a  18,465
1.2 GHz, M6 pair           final       4.6       0         9.0        13        0    18,587
Release 1.5 sign-off       sign-off    5.9       0         9.0        13        0    18,410
One-pipe placement         placement   32.3      0         -14.2      n/a       n/a  n/a
One-pipe first layout      final       30.8      0         6.7        1         0    8,484
One-pipe first pass        sign-off    37.4      0         7.3        1         0    8,484
Release 1.6 layout         final       4.5       0         9.6        13        0    18,619
Release 1.6 sign-off       sign-off    8.9       0         9.3        13        0    18,443
One-pipe 1.6 layout        final       53.1      0         6.5        1         0    8,607
One-pipe 1.6 sign-off      sign-off    58.6      0         5.9        1         0    8,518
=========================  ==========  ========  ========  =========  ========  ===  =============

The CI run (``.ci/run``) took 9 min 56 s from an empty build folder with 4
threads on commit f620011 (and in 10 min 11 s on d741039), in 10 min 43 s on
release 1.1's commit 12f0696 and in 12 min 6 s on 9da693a beside other runs,
all passing: sign-off of the sources, the bench,
coverage and the mutants, synthesis, the flow to detailed placement, both
equivalence proofs, the early sign-off in both modes and the floorplan
check. The same run took 21 min 25 s at 1df8828 on the slower machine of
that time. From release 1.2 on CI also applies the ECO's patch to a copy and
runs its model tests and the ECO configuration's lock, design, bench,
coverage and mutants; it took 24 min 44 s on 3c01393 beside a full sign-off
run and two DRC draws, and 16 min 55 s on 464ea29 beside the ECO configuration's sign-off run. From release 1.3 on
CI runs the unit and handshake testbenches and the one-pipe build in place of
the ECO's copy; it took 10 min 17 s on afe3b17 and 9 min 52 s on 0f55644,
each beside a full sign-off run. From release 1.4 on CI applies the ECO's
patch to a copy and runs the ECO configuration's lock, design, bench,
coverage and mutants too; it took 20 min 12 s on 28916da beside the
first sign-off run of release 1.4 and three DRC draws, and 18 min 59 s on
c5f6c4f, on a newly set-up machine, beside that commit's sign-off run. On a
machine whose first ``python3`` on PATH is a version manager's interpreter
without pytest, CI stopped at the reference model's tests (the system
packages that it installs serve the system interpreter alone); from 93385d5
on it takes the first interpreter that imports pytest and numpy and passes
it to make. With such a PATH and an empty HOME it took 13 min 51 s on
93385d5, partly beside the final sign-off run, and picked the system
interpreter. From release 1.5 on CI runs the 1.2 GHz grade's lock, design, bench,
coverage and mutants and the 1.0 GHz grade's lock, design and bench, in
place of the ECO's copy. On 9b7fce0 it failed in the 1.2 GHz grade's
coverage and mutants, because the handshake testbench's
``ring_reset_after_ack`` met no stale acknowledge at 0.832 ns; with that run
fixed it passed in 15 min 46 s on 369edb4, beside the final sign-off run and
four DRC draws. From the one-pipe derivative on, CI also runs the
derivative's lock, design, bench, coverage and mutants, its flow through
placement, its equivalence proofs, its early sign-off and its floorplan
check, and the copy-based one-pipe build leaves it. It took 24 min 11 s on
fdc0461 beside the derivative's first full sign-off run, and 23 min 52 s on
1bceb64 beside a two-pipe ``make signoff``. From release 1.6 on CI runs the
handshake testbench's fifth run, ``last_words_apart``; on 57a884b it failed
in the two-pipe floorplan check (a scan step of 10.10 um west against 10 um,
run record *Release 1.6: admission readiness, both blocks laid out and signed off*), and with the check's allowance corrected it passed
in 38 min 45 s on bcea554, beside the two-pipe ``make signoff``.

The two-pipe ``make signoff THREADS=4`` from a clean clone of b0acad3 (after
the derivative's changes to the shared sources, flow and checks) took 147 min
44 s: both grades SIGNOFF PASS, 28 checks each, the GDS again SHA-256
bc6684d8, the pin contract equal, and the own checks failing only on the
pending partial-load share (50.9%). Its mutant target failed too: release
1.4's mutant 14 no longer applied, since the one-pipe change altered a line of
its context. The patch follows the line from 9ac6ede on and is caught again
(resets, ring, tagerr); the other 16 were caught in that run.

The rows of the one-pipe derivative are at 1.0 ns, on its own outline, and
their area is that of its standard cells alone.

Records:

- :doc:`first_synthesis`: cell count and the outline it sets.
- :doc:`one_pipe_1_6`: the one-pipe derivative's first synthesis, outline, placement, global route, first full pass, own checks, power by unit and hold buffers by cause.
- :doc:`handoff_trace_1_5`: release 1.5's scan_in[10] path in both timers and both extractions, and where the hand-off reports and sign-off part.
- :doc:`first_placement`: the placed floorplan, its timing and worst paths.
- :doc:`room_count`: the placement after the output buffer's room count left the span port.
- :doc:`clock_tree_trial`: the first tree, the scan enable's bound in the flow mode and the hold buffers of the scan paths.
- :doc:`scan_out_gate`: scan outputs held low in functional mode.
- :doc:`grid_estimate`: the static drop of the grid on the placed design.
- :doc:`floorplan_check`: the floorplan and scan check on a good and a bad layout.
- :doc:`own_checks`: the project's own checks, each on a good and a bad input.
- :doc:`four_state_netlist`: the four-state check on the final netlist, and the router and arbiter unit testbench in four states.
- :doc:`first_route`: clock tree, global and detailed routing, fillers and the routed picture.
- :doc:`signoff_first`: the first full sign-off run and its failing items.
- :doc:`signoff_second`: the recorded full sign-off run (``runs/signoff.csv``) and the own checks.
- :doc:`partial_load`: why the partial-load power share stays above its limit.
- :doc:`eco_signature`: the signature ECO of release 1.2 on the routed 1.1 layout, its steps, cells, timing, power and failed attempts.
- :doc:`signoff_1_2`: the final sign-off of release 1.2, both configurations and the own checks on both layouts.
- :doc:`grade_1g2`: the 1.2 GHz grade from the first placement to the released layout: slack by interface, unit and loop stage, the grid change and its drop, failed attempts, worst paths and power by unit against 1.4.
- :doc:`signoff_1_5`: the final sign-off of release 1.5, both grades on one layout, the own checks of each and the DRC draws of the layout.
- :doc:`signoff_1_6`: the admission-readiness change and its test, both blocks laid out again and signed off (both grades and the derivative), flow against sign-off, and the own checks seen to fail on bad inputs.
- :doc:`eco_1_4`: the start-refused ECO of release 1.4 from the 1.3 spares: plan, gates, changed paths, nets, masks and the attempts that failed.
- :doc:`signoff_1_4`: the final sign-off of release 1.4, both configurations, flow against sign-off and the DRC draws of the ECO layout.
- :doc:`base_1_3`: the base layout of release 1.3: flow changes, spare cells, hold buffers, power by unit against 1.2, and every attempt that failed.
- :doc:`signoff_1_3`: the final sign-off of release 1.3, the flow's timing against sign-off's, and the static drop's worst point.
- :doc:`handoff_reports`: timing by clock and interface in both modes at SS, TT and FF, and power of the three activity runs at each corner, for the hand-off.
- :doc:`power_by_unit`: standard-cell power of the three power runs by unit and class, and what a change could gain.
- :doc:`hold_buffers`: the hold buffers by class, and the scan chains stitched again along the clock tree (flow's final report, not sign-off).
- :doc:`partial_attempt_passthrough`: the pass-through clocked without its slice gates, 51.7% to 51.5%.
- :doc:`partial_attempt_blend`: blend-only state held in raster-op mode, 51.7% to 51.4% with a larger clock tree; not carried into the design.
- :doc:`signoff_final`: the final sign-off run in one piece, its own checks and the release run, on the design as released.
- :doc:`clock_power`: causes of the clock tree's power in release 1.0 and attempts A to H at them, 80.2 to 57.7 mW at full load.
- :doc:`rtl_power`: the four RTL savings of release 1.1 and the kept port buffers, share 51.49% to 50.96%.
- :doc:`signoff_1_1`: the final sign-off run of release 1.1 in one piece, its own checks and the release run.
- :doc:`drc_windows`: which windows each DRC draw of the sign-off judged on 1.0, how the draws are made, and the seeds that reach every window.

.. image:: routed.png
   :alt: Routed blit engine, pipe 0 in the north half and pipe 1 in the south half
