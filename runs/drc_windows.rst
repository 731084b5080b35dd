DRC windows of the sign-off draws
=================================

The sign-off drc check does not run the deck on the whole die. It cuts the die
into a grid of windows and judges a draw of them. On our die (219.672 x
183.060 um) the grid has 22 columns and 19 rows of equal windows, 9.985 x
9.635 um each, 418 in all, and a run judges 84 of them, a fifth rounded up.
The run writes each drawn window as its own GDS (``drc/window0.gds`` to
``window83.gds``, largest file first) with every shape that touches the window
or a margin of about 0.6 um, runs the deck on each file and gathers the markers,
in die coordinates, in ``drc/violations.txt``. The report names neither the
windows nor where they lie::

    PASS  drc          3 of 3 items passed, 876 s
            note: the deck ran on 84 of the die's 418 windows; --seed draws others

So the 1.0 record could only say that its three draws judged at most 252
windows.

Reading the draws
-----------------

``scripts/drc_windows.py`` takes the output folders of drc runs, each with its
seed as a label (``2=FOLDER``), and places every window file on the grid by the
centres of its shapes under 1 um. On the 1.0 draws more than 99.9% of those
centres lie within 1 um of a single window. The placing is then held to the
command's own markers: every marker of ``violations.txt`` must touch a window
so placed. All 60,627, 61,979 and 62,220 markers of the three 1.0 draws do,
and 177 to 233 of them cross a window edge by up to 0.032 um. A window counts
as judged only when its deck log ends in ``DECK FINISHED``. Windows are
numbered from the lower left, row by row (index = row x 22 + column), and the
script lists each one with its box in um.

The script stops with exit status 2 and a message on a missing folder or
report, on a window file it cannot place and on a line it cannot read::

    drc_windows: error: /var/cache/blit_final/signoff/drc_seed4: no such folder
    drc_windows: error: /tmp/drcw/bad/report.json: missing
    drc_windows: error: /tmp/drcw/bad/drc: 83 window files, the report says 84
    drc_windows: error: /tmp/drcw/bad/drc/violations.txt:1000: cannot parse 'V7.M8.AUX.2 12.5 oops 12.6 40.1'

The bad folder was a copy of the seed 3 draw with one window file taken out,
one marker line spoilt or the report moved away. With ``--complete`` it also
fails while a window is still unjudged or a draw did not pass.

What 1.0 judged
---------------

On the released layout (``/var/cache/blit_final``):

=========================  ======  =========  =================
Draw                       Judged  New        Run
=========================  ======  =========  =================
default                    84      84         final sign-off run
seed 2                     84      66         1.0 record
seed 3                     84      51         1.0 record
seed 5                     84      33         this record, 1,562 s
=========================  ======  =========  =================

The three draws of the 1.0 record judged 201 of the 418 windows. With seed 5
the union is 234, and these 184 windows were never judged on 1.0::

    1-12, 15, 17, 19-21, 26-30, 32, 35, 37, 39, 42-44, 46-52, 54, 58-59, 63-65,
    70, 73-74, 76, 83, 87-89, 92-94, 98, 100-101, 105-109, 111, 113, 118-121,
    127-128, 131-132, 134-135, 139, 143-144, 148-149, 151-155, 157, 161-163,
    165, 171-176, 183-184, 190, 194-197, 200-201, 203, 205-206, 211, 218-219,
    224, 236, 241-242, 244, 246-247, 256, 259-260, 262-264, 270, 273-274, 276,
    280-285, 287, 291, 293-294, 296, 301, 305-306, 311, 313, 316, 321, 324,
    329-330, 334, 337-341, 345, 348, 353-354, 358, 360-362, 371, 373,
    377-379, 381-382, 384, 390, 392, 395, 398, 400-401, 403-404, 406-407, 409,
    411-412, 416-417

They were left because four draws of 84 overlap and favour the dense windows,
as the next section shows. The router's own check found no violation on the
whole die, which covers wire spacing but not the deck's front-end rules.

How a draw is made
------------------

The seed fixes the draw. The final sign-off run and the release run of
1.0, both without a seed, drew the same 84 windows in the same order. Seed 2
drew exactly the windows of its 1.0 run again on five changed copies of the
layout: the GDS streamed again under another library name, the GDS with 6,400
extra shapes in window 10, the DEF without 394 of the 855 cells of window 84
(its fill and decap cells), and the DEF or the GDS without the 53,187 fill
and decap cells of the north half. Seed 5 run in full judged the same windows
as its stopped run below.

The draw is not uniform. Over the 46 draws that we have seen (below),
windows with few placed cells (fill included, from the 1.0 DEF), along the
die edges and beside or over the register files, are drawn far less often:

============  ==================  ============  =========
Fifth         Cells in window     Share drawn   Never
============  ==================  ============  =========
1             23 to 406           8.8%          15
2             406 to 530          17.5%         0
3             533 to 617          22.2%         0
4             618 to 727          23.4%         0
5             727 to 1,739        28.8%         0
============  ==================  ============  =========

A run writes all its window files within about two minutes of its start,
before the deck begins (110 to 130 s here), and the deck then takes about 25
minutes on two cores. So the draw of a seed can be seen cheaply: start the
run with its own ``--out``, wait until ``drc/`` holds 84 window files and the
first ``window*.log.cmd``, stop it, and read the folder with ``--unfinished``.
We did this for seeds 4 to 36 and 201 to 210 on 1.0. ``runs/drc_draws.json``
holds every draw seen, judged or stopped, and is written by the script::

    scripts/drc_windows.py --brief --earlier FIRST.json ... --json runs/drc_draws.json

No setting names the windows, and ``--release`` draws the default windows.

Reaching every window
---------------------

Blind seeds are costly because the sparse windows are drawn with a
probability of 2% or less each: the 15 windows that none of 46 draws reached
would need some 150 blind draws to all come up. Chosen seeds need far fewer.
``--cover`` takes the default draw, then greedily the seed that adds most, and
drops any seed that the others make redundant. From the 46 draws seen on 1.0
it picks 24 seeds:

=======================================  =====  =======
Seeds, in order of gain                  Draws  Windows
=======================================  =====  =======
default                                  1      84
26 4 32 13 27 31                         7      329
19 6 7 9 205 5                           13     379
8 30 34 208 17 21 28 33 36 204 206 207   25     403
=======================================  =====  =======

The other 15 windows were in none of the 46 draws: 4, 8, 10, 29, 52, 73, 176,
360, 378, 382, 395, 401, 404, 416 and 417. Each lies on the die edge or beside
or over a register file and holds 39 to 252 placed cells, 114 logic cells at
most, where a dense window holds over 700. To name seeds for them, more draws
must be seen first, about 150 stopped runs at two minutes each if their
share is near 1%.

``make drc-windows`` runs the default draw and ``DRC_SEEDS`` (``scripts/drc.mk``),
each with its own ``--out`` under ``build/signoff/drc_windows``, and then the
script over all of them with ``--complete``, ``--expect runs/drc_draws.json``,
which says for every draw whether it matches the 1.0 draw of its seed, and
``--cover --candidates runs/drc_draws.json``, which names further seeds for
whatever is left. With two cores a draw, ``make -j 2 -k drc-windows`` keeps
to four cores and runs two draws at a time. A draw took 26 minutes on two
cores (seed 5, 1,562 s), so the 25 draws take about five and a half hours.
A draw that fails DRC keeps its report, so running make again only adds what
is missing.

On release 1.1
--------------

Release 1.1's layout (commit 12f0696, the build of its final sign-off run,
rebuilt to the same DEF in ``/var/cache/int2``) was drawn 18 times: the
default draw and seeds 26, 4, 32, 13, 27, 31, 19, 6, 7, 9 and 205 from the
1.0 list, then seeds 1, 3, 8, 10, 11 and 16, which ``--cover`` chose from
stopped runs of 22 further seeds on the 1.1 layout. Each draw had its own
``--out`` and two cores, and every one passed with 0 violations. The new
layout does not draw as 1.0 did: every seed's draw differs from its 1.0
draw in 10 to 20 of its 84 windows, so the 1.0 list served only as a start.

``scripts/drc_windows.py --brief --expect runs/drc_draws.json --json
runs/drc_draws_1_1.json`` over the 18 folders::

    union: 382 of 418 windows judged by 18 draws
    never judged: 36
      4, 8, 10, 15, 17, 21, 29, 32, 42-43, 50, 52, 65, 74, 87, 131-132, 153,
      176, 198, 211, 307, 325, 329, 337, 340, 360, 362, 373, 381-382, 395,
      404, 407, 416-417

``runs/drc_draws_1_1.json`` holds the 18 draws and is written by the script.
Of the 36 windows that no draw judged, 22 lie on the die's edge (the bottom
and top rows, the first and last columns) and 14 in columns 7 to 10 of the
three rows next to the north and south edges, beside or over the register
files. They are the sparse windows that the draw favours least, and 29 of
them were in none of the 40 draws seen on the 1.1 layout, judged or stopped.
Covering them needs more stopped runs to find seeds that reach them, and
then a draw of 26 minutes each; the time of this release did not allow it.
A scratch folder of stopped runs filled the disk once and took the first
release run down in its drc check; it was run again. The router's own check
found no violation on the whole die.

On release 1.2
--------------

Release 1.2 adds the output signatures to the routed 1.1 layout as an ECO
(see "Signature ECO on the release 1.1 layout"). Its DRC target is narrower
than the whole die: every window that holds an ECO cell or a rerouted net
must be judged by some draw, and be clean. The layout judged here is the one
of the release build of commit 8663bfb (``/var/cache/blit_rel12b``). A
first release build of commit 3c01393 was withdrawn while we drew it, because
its repair had put delay cells on 53 port nets, so its draws are only noted
at the end.

``scripts/eco_windows.py`` finds the touched windows from the ECO's own
records in its results folder: the cells at its start and after repair, the
nets that the routing and the repair steps rerouted, and the final DEF. A
window is touched when it overlaps the outline of a cell that the ECO added,
or of a cell whose master or place it changed (a moved cell at both places),
or any wire, via or patch of a rerouted net. Cell outlines and wire widths
come from the platform's LEFs, and the grid is that of
``scripts/drc_windows.py``, whose code it imports. On the 1.2 layout:

====================================================  ======  =======
ECO change                                            Count   Windows
====================================================  ======  =======
cells added                                           3,801   313
cells with a new master (1,027) or place (741)        1,047   53
nets rerouted in routing (4,784) or repair (3,288)    7,927   384
any of them                                                   384
====================================================  ======  =======

The rerouted nets reach every touched window, so the ECO touches 384 of the
die's 418 windows, far more than its cells alone. 257 of the nets have one
pin (unused carry outputs of the new full adders) and no wire.

The script then reads the draws, as ``scripts/drc_windows.py`` takes them.
It takes a draw only when the draw's export names the same DEF and started
after that DEF was written. A marker counts against a window when its rule is
one that the drc check reported broken. The markers of the 14 or 15 rules
that stock blocks break too (some 62,000 in every draw) are counted apart and
not judged, as in the check itself.

Each draw had its own ``--out`` and two cores, two at a time. The seeds were
chosen for the touched windows: first from the 1.1 and 1.0 draws, whose
windows the same seed mostly draws again (seed 19 drew the same windows on
1.1 and on both 1.2 builds, seed 206 two windows apart), then from draws
seen on the first build.

========  ======  ==============  ===========  =======  =======
Draw      Judged  Touched judged  New touched  Markers  Time
========  ======  ==============  ===========  =======  =======
seed 19   84      81              81           0        1,438 s
seed 206  84      79              64           0        1,432 s
seed 3    84      80              44           0        1,354 s
seed 36   84      77              35           0        1,328 s
seed 18   84      80              31           0        1,359 s
seed 34   84      77              29           0        1,310 s
========  ======  ==============  ===========  =======  =======

Markers counts those of broken rules in touched windows. Every draw passed
with 0 violations. Over the six draws the script ends::

    touched and judged: 284 of 384, by 6 draws
    markers of broken rules in them: 0
    markers of stock rules in them, over all draws, not judged: 354746
    touched and never judged: 100
    eco_windows: 100 touched windows were never judged

So 284 of the 384 touched windows were judged, and every one of them is
clean. These 100 touched windows were never judged::

    die edge (30):
      0-1, 4, 7, 13-14, 21, 43, 87-88, 110, 131-132, 153, 175-176, 285, 307,
      329-330, 351, 373-374, 395-396, 401, 404, 407, 410, 417
    over or beside a register file (33):
      28-29, 33, 42, 47, 50, 56, 64, 71-72, 74, 76-77, 96, 108, 312, 316,
      318, 334, 337-341, 357-360, 364, 378, 381-383
    elsewhere (37):
      24, 105, 114, 123, 130, 135, 138, 140, 143, 149, 155, 157, 162, 172,
      182, 190, 195, 205, 210, 217, 255, 259, 270, 272, 274, 276, 278, 281,
      291, 293-295, 304, 324-325, 368, 387

Of them, 26 hold only wires of rerouted nets and the other 74 ECO cells too.

The default draw of the ECO configuration's sign-off run (run again alone on
the same build, see *Final sign-off of release 1.2*) finished later and
passed with 0 violations. With it the script ends::

    draw default: 84 windows, 84 judged, drc pass, 0 markers of broken rules, 62126 of stock rules
      touched: 78 judged, 78 not judged before
    touched and judged: 302 of 384, by 7 draws
    markers of broken rules in them: 0
    touched and never judged: 82

So 302 of the 384 touched windows were judged, all clean, and 82 were never
drawn: 28 on the die edge, 22 over and 6 beside a register file, and 26
elsewhere. Release 1.2's DRC target, every touched window judged, is not
met.

The draw favours windows with many cells, so the die's edge and the
register files' windows came up least, as on 1.1. The windows elsewhere were
left because six draws of about 23 minutes each was what the time of the
release allowed, two at a time beside the release run. On 1.1 it took 18
draws to reach 382 windows.

``make drc-eco-windows`` (``scripts/drc.mk``) runs the draws of
``DRC_ECO_SEEDS``, each with its own ``--out`` under
``build/signoff/drc_eco``, and then the script over them and the default
draw of the whole sign-off run in ``build/signoff/blit_engine_eco``. With
``--complete`` it fails while a touched window is unjudged or holds a
marker of a broken rule, so it fails on 1.2 as it stands.
``runs/drc_draws_1_2.json`` holds the draws of the 1.2 layout and is written
by ``scripts/drc_windows.py``.

The script stops with exit status 2 and a message on a missing or unreadable
input and on a draw of another layout::

    eco_windows: error: /tmp/ecow_bad/eco_4_repair.cells:5000: cannot parse '_092141_ AND4x1_ASAP7_75t_L 152874 oops'
    eco_windows: error: /tmp/ecow_bad/6_final.def: 1 rerouted nets are not in the layout, first u_signature.crc[0][40]
    eco_windows: error: /tmp/ecow_bad/6_final.def: missing
    eco_windows: error: draw 19 judged /var/cache/blit_rel12/orfs/results/asap7/blit_engine/eco/6_final.def, not /var/cache/blit_rel12_old/orfs/results/asap7/blit_engine/eco/6_final.def

The bad folder was a copy of the ECO's records with one cell line spoilt, one
net name added or the DEF taken away. The last line is a draw of the first
build read against that build's own results after the build was moved.

On the first release build, seeds 19, 3, 206 and 36 ran to the end and
passed with no marker of a broken rule, and seeds 18 and 34 stopped when the
build was moved away. They judged 225 of its 384 touched
windows. That layout is not the one released, so they count for nothing
here.

Not checked on 1.2:

- The touched windows that no draw judged (above).
- Fill and decap cells are not in the ECO's records, because the ECO places
  its fill again. Comparing the fill of the 1.1 and 1.2 DEFs finds changes
  in five windows that nothing else touched (15, 16, 288, 406 and 414). They
  are not counted as touched.

On release 1.3
--------------

Release 1.3 is a new layout, so the committed seeds draw other windows than
on release 1.1, and their union is a record, not a target: no seeds were
sought for the windows left over. The default draw of the final sign-off run
and 16 of the 17 committed seeds, each with its own ``--out`` and two cores,
three and four at a time beside the sign-off run and after it, on the
release build (``/var/cache/blit_rel13c``)::

    scripts/drc_windows.py --brief --passed --json runs/drc_draws_1_3.json \
        default=.../signoff/blit_engine 26=... 4=... 32=... 13=... 27=... 31=... \
        19=... 6=... 7=... 205=... 1=... 3=... 8=... 10=... 11=... 16=...
    union: 375 of 418 windows judged by 17 draws
    never judged: 43

Every draw passed, with no violation beyond the stock block's markers.
Seed 9 was left out of the runs by mistake, so it is not in the union. Of
the 43 windows never judged, 23 lie on the die's edge and 20 inside it. ``runs/drc_draws_1_3.json`` holds the draws and the union, as the
script wrote it. ``--passed`` failed (exit 1) on a copy of one draw whose
report was set to fail.

On release 1.4
--------------

Release 1.4 keeps release 1.3's placement, and every seed drew the same
windows on it as on release 1.3. The default draw of the final sign-off run
of the ECO configuration and all 17 committed seeds, seed 9 included, each
with its own ``--out`` and two cores, on the build of c5f6c4f
(``/var/cache/blit_rel14b``), whose ECO layout is byte for byte that of the
release run of 93385d5::

    scripts/drc_windows.py --brief --passed --expect runs/drc_draws_1_3.json \
        --json runs/drc_draws_1_4.json default=.../signoff/blit_engine_eco \
        26=... 4=... 32=... 13=... 27=... 31=... 19=... 6=... 7=... 9=... \
        205=... 1=... 3=... 8=... 10=... 11=... 16=...
    union: 377 of 418 windows judged by 18 draws
    never judged: 41

Every draw passed. Of the ten windows that the ECO reaches, only 260 was
not judged. 63 further seeds were started on the same placement and stopped
once their windows were cut (``runs/drc_stopped_1_4.json``, from
``--unfinished``); none drew window 260, nor 8, 10, 43, 52, 87, 109, 131,
153, 360, 373, 401 or 404, which no draw of the 80 seen on this placement
reached. The run record *Final sign-off of release 1.4* gives the list.

On release 1.5
--------------

Release 1.5 is a new placement. The default draw and all 17 committed seeds
ran with their own ``--out`` and two cores each, four at a time, on the
development build of the layout (``/var/cache/blit_grid``), whose DEF and
GDS are byte for byte those of the release run of 369edb4
(``make -j 4 -k drc-windows BUILD_DIR=/var/cache/blit_grid
DRC_DIR=/var/cache/drc_grid``, with the 1.2 GHz configuration)::

    scripts/drc_windows.py --brief --passed --json runs/drc_draws_1_5.json \
        default=.../default 26=... 4=... 32=... 13=... 27=... 31=... 19=... \
        6=... 7=... 9=... 205=... 1=... 3=... 8=... 10=... 11=... 16=...
    union: 383 of 418 windows judged by 18 draws
    never judged: 35
      4, 8, 10, 15, 17, 21, 32, 42-43, 50, 52, 65, 74, 87, 131, 142, 176, 198,
      325, 337-338, 340, 356, 360, 362, 373, 378, 381-382, 395, 401, 404, 407,
      416-417

Every draw passed. Against release 1.4's union, windows 29, 51, 109, 153,
260, 276, 307 and 329 were judged this time and 50 and 142 were not. Window
260, which no draw of the 1.4 placement reached, is clean on the 1.5 layout.
The draws took about 26 minutes each. The release run's own default draw
passed as well (*Final sign-off of release 1.5*).

What was not checked
--------------------

- The 36 windows of release 1.1 that no draw judged (above).
- The windows that no draw seen so far reaches. They need more seeds to be
  seen first.
- The plan holds only for a die of 219.672 x 183.060 um, the frozen outline.
- The register files are black boxes with no layout, so no window shows the
  deck their inside.
