Release notes
=============

Release 1.6
-----------

The sources of release 1.6 are commit 7967161, from which both blocks are
laid out and signed off (*Release 1.6: admission readiness, both blocks laid
out and signed off*). The two-pipe block keeps the pins, supply pins and
outline of releases 1.2 to 1.5, with a new layout from its sources; the
one-pipe derivative keeps its frozen outline and pins. The derivative's
closure as a release is still to come.

What changed
~~~~~~~~~~~~

- Admission readiness (commit 0806d70): each decoder registers its
  readiness both for a slot admitted in the cycle that the sequencer reads
  it and for none, and the sequencer picks one by its own ``span_tready``.
  Release 1.5 could hang a two-pipe job when the last compressed words of
  the two pipes reached their FIFOs on different cycles, until a core reset.
  Jobs with one active pipe never hung. The handshake testbench's run
  ``last_words_apart`` builds the case every time.
- The own check ``power_ratio`` judges the 1.2 GHz grade's full-load limit
  of 76.8 mW at 0.832 ns and TT (specification, section "Full-load power of
  the 1.2 GHz grade"); the 1.0 GHz grade reports its full load.
- The floorplan check allows a scan step west of 12 um, the stitch's 10 um
  gate-group reach and 2 um of legalization.
- Interface: the reset behaviour of ``cout_tdata``, the ring's hop wrap and
  free fields, where a core reset ends a job, when a start is withdrawn,
  STATUS bit 2 across a ring reset, when core errors reach ERROR, the fifth
  edge after reset, and ``cin_tready`` outside a job are stated.

What is signed off
~~~~~~~~~~~~~~~~~~

Both grades of the two-pipe block and the derivative gave SIGNOFF PASS. The
two-pipe block is not signed off in full, because its own check of the
partial-load share misses 45% in both grades (pending).

=============================  ==========================  ==========================
Item                           Release 1.6, two-pipe       Release 1.5
=============================  ==========================  ==========================
Sign-off                       1.2 GHz and 1.0 GHz grades  the same
                               SIGNOFF PASS
Setup at SS                    +8.9 ps at 0.832 ns,        +5.9 ps at 0.832 ns,
                               +176.9 ps at 1.0 ns         +173.9 ps at 1.0 ns
Hold at FF; input groups       +9.3 ps; 13.8 ps or more    +9.0 ps; 13.5 ps or more
Throughput                     5,982 px per 1,000 cycles   5,983
Full load, standard cells, TT  71.483 mW at 1.2 GHz        70.813 mW at 1.2 GHz
                               (limit 76.8), 59.519 mW     (no limit judged),
                               at 1.0 GHz                  58.957 mW at 1.0 GHz
Partial load, idle             50.7%, 2.8% (2.9%)          50.9%, 2.9% (3.0%)
Gated flops, SLVT              97.6%, 8.5%                 97.6%, 7.2%
Static drop                    1.965% / 1.953% at 1.2 GHz  2.010% / 1.999%
Port register skew at SS       31.7 ps                     36.5 ps
Scan                           17 of 17, 29,095 flops      17 of 17, 29,093
Pins, supply pins              equal to release 1.3's      equal to release 1.3's
Coverage, mutants              99.93% / 99.86%; 30 of 30,  the same
                               20 of 20; 17 of 17 of 1.4
=============================  ==========================  ==========================

What is missed: the partial-load share (50.7% against 45%, pending). The
further DRC draws of the committed seeds were not made on the new layouts.

Release 1.5
-----------

Release 1.5 of the blit engine is commit 369edb4. It is a new base
layout built from the sources for a 1.2 GHz speed grade (0.832 ns at SS), with
the pins, supply pins and outline of releases 1.2 to 1.4, and the same layout
is signed off at 1.0 GHz as well, so either grade fits the same slot. The
commits after it add records and documents alone. Releases 1.4 (93385d5),
1.3 (f5bc46a), 1.2 (8663bfb), 1.1 (12f0696) and 1.0 (f620011) stay
buildable from their commits with ``make signoff``. Release 1.4 is built
from its commit alone, which still holds its patch, its ECO scripts and its
ECO configuration: ``make signoff`` there rebuilds release 1.3's layout and
then makes the ECO on it.

What changed
~~~~~~~~~~~~

- The sources carry release 1.4's function (the patch of release 1.4 applied
  to the RTL, benches, interface and specification). ID stays 0x424C5402,
  since the grade is not visible to software.
- The constraints take the core period as a variable, 832 ps in the layout
  and the 1.2 GHz grade and 1000 ps in the 1.0 GHz grade's functional mode,
  and every ``set_max_delay`` is 0.8 ns. Each grade has its sign-off
  configuration (``signoff/blit_engine_1g2.toml`` and
  ``signoff/blit_engine.toml``, sharing ``signoff/blit_engine.common.toml``),
  design description, own checks, hand-off reports and functional views, all
  at its own period.
- The RTL is otherwise unchanged. The layout of release 1.4's RTL met
  0.832 ns after the flow's own repair, so no stage, skid buffer or loop
  change was made (specification, section "Speed grades", and the review of
  that plan in :doc:`design_review`).
- One more M6 strap pair lies over the top rows, which brought the worst
  static drop at 1.2 GHz from 2.81% to 2.01%. Hold repair no longer sizes a
  standing buffer into a delay cell.
- ``make pin-contract`` compares the supply pins with release 1.3's as well.
- The GDS is written with fixed dates, so a rebuild gives the same bytes.
- The handshake testbench reaches the stale-acknowledge cycles by
  construction in two runs (``start_in_stale_ack``, and one job of each half
  of ``ring_reset_after_ack``).
- Release 1.4's ECO flow has left ``make``, ``make signoff`` and CI. Its 17
  mutants run on the sources with ``make mutants-1-4``.

What is signed off
~~~~~~~~~~~~~~~~~~

In the final sign-off run (*Final sign-off of release 1.5*) both
configurations gave SIGNOFF PASS with 28 checks each on the one layout. The
block is not signed off in full, because the project's own check of the
partial-load share misses 45% in both grades (pending).

=============================  ==========================  ==========================
Item                           Release 1.5                 Release 1.4
=============================  ==========================  ==========================
Sign-off                       1.2 GHz and 1.0 GHz grades  1.3 configuration PASS,
                               SIGNOFF PASS                ECO configuration OPEN
Setup at SS                    +5.9 ps at 0.832 ns,        +51.4 ps at 1.0 ns
                               +173.9 ps at 1.0 ns
Hold at FF; input groups       +9.0 ps; 13.5 ps or more    +8.8 ps; 16.4 ps or more
Throughput                     5,983 px per 1,000 cycles   5,983
Full load, standard cells, TT  70.813 mW at 1.2 GHz,       58.173 mW
                               58.957 mW at 1.0 GHz
Partial load, idle             50.9%, 2.9% (3.0%)          51.0%, 2.8%
Gated flops, SLVT              97.6%, 7.2%                 97.6%, 2.1%
Static drop                    2.010% / 1.999% at 1.2 GHz  2.544% / 2.588%
Scan                           17 of 17, 29,093 flops      17 of 17, 29,093
Pins, supply pins              equal to release 1.3's      equal to release 1.3's
Coverage, mutants              99.93% / 99.86%; 30 of 30,  99.93% / 99.86%; 30 of 30,
                               20 of 20; 17 of 17 of 1.4   20 of 20; 17 of 17
DRC draws                      383 of 418 windows, clean   377 of 418 windows, clean
=============================  ==========================  ==========================

What is missed: the partial-load share (50.9% against 45%, pending as
before). The hand-off reports' own timer reads the scan inputs' path at
-4.6 ps of setup at SS in the 1.2 GHz grade, where sign-off reads +5.9 ps.

Release 1.4
-----------

Release 1.4 of the blit engine is commit 93385d5. It is a metal-only
revision of release 1.3: the base layers, placement, pins and outline are
release 1.3's, and the masks M2 to M5 and V1 to V4 differ. The commits after
it add records and documents alone. Releases 1.3 (f5bc46a), 1.2 (8663bfb),
1.1 (12f0696) and 1.0 (f620011) stay buildable from their commits with
``make signoff``, and ``make`` at this commit still rebuilds release 1.3's
database.

What changed
~~~~~~~~~~~~

- Done is cleared by every start that finds the block not busy, accepted or
  refused. ERROR bit 5 (start refused, RW1C) is set by a start that finds
  the block not busy with an ERROR bit set, and refuses later starts until it
  is cleared. ID reads 0x424C5402, whose bits 7:0 are the register-map
  revision. A release 1.3 driver that clears ERROR with the mask 0x1F stays
  locked out once bit 5 is set: clear with the value read or all ones.
- The interface gives the outcome of every request that meets another on
  one ring edge, and the software rules that the design review asked for
  (:doc:`design_review`, section "Review of the release 1.4 start rules").
- The change is the patch ``eco/start_refused.patch`` (RTL, bench,
  interface, specification), applied to a copy of the sources, and an ECO on
  the routed release 1.3 database from 22 spare cells of groups g83, g84,
  g96 and g97, with 45 nets routed again on M2 to M5 (run record
  *Start-refused ECO on the release 1.3 layout*).
- ``make signoff`` runs release 1.3's configuration and then the ECO's
  (``signoff/blit_engine_eco.toml``), each with its own checks and pin
  contract, the masks that the ECO changed and the 17 mutants of the new
  terms.
- ``make pin-contract`` states the number of pins it compared (1,196).

What is signed off
~~~~~~~~~~~~~~~~~~

In the final sign-off run (*Final sign-off of release 1.4*) release 1.3's
configuration gave SIGNOFF PASS with 28 checks, and the ECO configuration
SIGNOFF OPEN: 28 checks passed, and ``frozen`` is open on its M1 item alone,
which counts each new VIA12 as an M1 change although the M1 mask is
unchanged (pending, a fault of the command). An earlier run of 9cd9771 had
left the ECO configuration's power and drop unrun for a wrong workload
name, corrected since. The block is not signed off. The main figures:

=============================  ==========================  ==========================
Item                           Release 1.4                 Release 1.3
=============================  ==========================  ==========================
Setup at SS / TT / FF          +51.4 / +212.7 / +290.9 ps  +51.4 / +212.1 / +291.0 ps
Hold at SS / TT / FF           +18.0 / +12.6 / +8.8 ps     +18.0 / +12.6 / +8.8 ps
Input hold at FF               16.4 ps or more             16.5 ps or more
Full load, standard cells      58.173 mW                   58.172 mW
Partial load, idle             51.0%, 2.8%                 51.0%, 2.8%
Static drop VDD / VSS          2.544% / 2.588%             2.54% / 2.59%
Cells added, removed, moved,   0, 0, 0, 0                  n/a
resized
Nets rerouted                  45 (goal at most 45)        n/a
Masks that differ              M2 to M5, V1 to V4          n/a
Scan                           17 of 17, 29,093 flops      17 of 17, 29,092 flops
Mutants of the new terms       17 of 17                    n/a
=============================  ==========================  ==========================

What is open
~~~~~~~~~~~~

- The frozen check's M1 item (``signoff/pending``, a fault of the command).
- The partial-load share (51.0% against 45%), with every attempt in
  ``signoff/pending``.
- DRC draws of the ECO layout: the default draw and every committed seed,
  18 draws, all clean, judged 377 of 418 windows and 9 of the 10 windows
  that the change reaches; window 260 came up in none of 80 draws seen on
  this placement, so only the router's own check covers it.

Release 1.3
-----------

Release 1.3 of the blit engine is commit f5bc46a. It is the next base
layout: the output signatures of release 1.2 are part of the RTL, and the
whole block is laid out again from it, with spare cells for the next
metal-only change. Its function and pins are release 1.2's.
The commits after it add the records, reports and documents, and change no
design, constraint or flow file.
Releases 1.2 (8663bfb), 1.1 (12f0696) and 1.0 (f620011) stay buildable from
their commits with ``make signoff``. Release 1.2's ECO, its patch and its
sign-off configuration are in its commit only.

What changed
~~~~~~~~~~~~

- The signature patch of release 1.2 is applied to RTL, model, bench and
  cases (specification, section "RTL freeze"). CI runs the locked release
  1.2 bench on these sources.
- The pins are placed from a committed pin plan, which ``scripts/pin_plan.py``
  wrote once from release 1.2's LEF. The floorplan check fails on any pin
  that differs from the plan, and ``make signoff`` compares the new LEF's
  pins with it (``make pin-contract``). The LEF of release 1.3 is byte for
  byte the one of release 1.2.
- 153 spare cell groups (2,448 cells, 1.45% of the standard-cell area) are
  placed as fixed cells before global placement, and listed for integration
  in ``doc/spare_cells.csv``.
- Placement gives every input a BUFx2 and every output a BUFx4, and repair
  leaves them alone. The delay cells HB1xp67 to HB4xp67 serve hold repair
  alone, and the flow fails if one stands anywhere else. Input ports are
  repaired to 6 ps beyond the 10 ps hold margin, a setting of the flow.
- The clock tree's leaves hold up to 40 flops within 40 um, and the
  register-file clock buffers stand at least 10 um from the core's top and
  bottom edges.
- CI runs the unit testbenches and a handshake testbench of the top (``make
  unit``), which also counts for the sign-off command's coverage and
  mutants, and a one-pipe build (``make one-pipe``).

What is signed off
~~~~~~~~~~~~~~~~~~

In the final sign-off run (*Final sign-off of release 1.3*) the sign-off
command gave SIGNOFF PASS with 28 checks, and the own checks and the pin
contract passed except the partial-load share. The block is not signed off,
because that share is 51.0% against the specification's 45%; it stands in
``signoff/pending``. The main figures, against release 1.2:

=============================  ==========================  ==========================
Item                           Release 1.3                 Release 1.2
=============================  ==========================  ==========================
Setup at SS / TT / FF          +51.4 / +212.1 / +291.0 ps  +27.5 / +210.8 / +288.2 ps
Hold at SS / TT / FF           +18.0 / +12.6 / +8.8 ps     +27.3 / +16.5 / +10.5 ps
Input hold at FF               16.5 ps or more             10.5 ps or more
Full load, standard cells      58.172 mW                   58.197 mW
Partial load, idle             51.0%, 2.8%                 51.3%, 2.9%
Static drop VDD / VSS          2.54% / 2.59%               2.58% / 2.47%
Delay cells                    5,288 hold buffers, no      802 rebuffers and 892 at
                               other                       the ports (from 1.1)
Spare cells                    153 groups, 2,448 cells     none
Mutants, control               20 of 20 (19 of 20 by the   19 of 20
                               top bench alone)
=============================  ==========================  ==========================

What is open
~~~~~~~~~~~~

- The partial-load share (51.0% against 45%), with every attempt in
  ``signoff/pending``.
- The DRC draws beside the sign-off draw judged 375 of the 418 windows, all
  clean; one of the 17 committed seeds (9) was not run (*DRC windows*).
- Mutant 109 counts only through the handshake testbench, an extra bench,
  which the sign-off command does not count at a release.
- The one-pipe build is synthesized and runs two top-bench runs, without a
  layout or timing.

Release 1.2
-----------

Release 1.2 of the blit engine is commit 8663bfb. It adds an output
signature for each pipe, readable on the register ring, as an ECO on the
routed layout of release 1.1, and gives every port a buffer of its stated
drive. The commits after it add the records, reports and documents, CI's
install of pytest, and the order of the two sign-off runs in ``make
signoff`` (one after the other, since side by side the ECO's run ran out of
memory), and change no design, constraint or flow file. Release
1.1 (12f0696) and 1.0 (f620011) stay buildable from their commits, and
``make`` on release 1.2 still rebuilds release 1.1's database, which is the
ECO's start.

What changed
~~~~~~~~~~~~

- SIGNATURE0 (0x09) and SIGNATURE1 (0x0A) hold the CRC-32 of zlib over the
  bytes of each pipe's output words in the last completed job (interface,
  section "Registers"). The ring copies the core's values on the job's
  acknowledge, as data held under the handshake. The change was reviewed
  before the layout (design review, RS-1 to RS-17).
- The change to RTL, model, bench and cases is the patch
  ``eco/signature.patch``. ``make eco`` applies it to a copy, synthesizes the
  patched RTL, copies the new registers and their logic from that netlist
  into the routed 1.1 database, places them in free sites with every cell of
  the start locked, clocks them from new gates hung on the existing tree,
  stitches them onto scan chains 7, 8 and 16, and routes only the changed
  nets (run record *Signature ECO on the release 1.1 layout*).
- Every input port has a BUFx2 and every output port a BUFx4, and the hold
  delay of an input stands behind its buffer. Release 1.1 used delay cells
  for 423 input buffers and 469 output drivers.
- Hold is repaired once more on the routed ECO layout's extracted
  parasitics, so every input group keeps at least 10 ps at FF.
- The pins are those of release 1.1, held by the ECO configuration's frozen
  check; the LEF is the pin contract from this release on.
- Each corner's SDC view is written in its own session, so its input drivers
  no longer name the SS library at every corner.
- The ECO has its own sign-off configuration (``signoff/blit_engine_eco.toml``)
  with the same locked limits, a frozen table whose start is the routed 1.1
  layout, and goals on the cells added and nets rerouted. ``make signoff``
  runs it beside the 1.1 configuration, and the project's own checks on both
  layouts. CI also applies the patch and runs the ECO configuration's lock,
  design, bench, coverage and mutants, and the model's tests.

What is signed off
~~~~~~~~~~~~~~~~~~

In the final sign-off run the sign-off command gave SIGNOFF PASS (29 checks) on the ECO
configuration and SIGNOFF PASS (28 checks) on the 1.1 configuration. The
main figures of release 1.2, against release 1.1:

=============================  ==========================  ==========================
Item                           Release 1.2                 Release 1.1
=============================  ==========================  ==========================
Setup at SS / TT / FF          +27.5 / +210.8 / +288.2 ps  +27.2 / +214.4 / +292.6 ps
Hold at SS / TT / FF           +27.3 / +16.5 / +10.5 ps    +8.4 / +7.8 / +5.1 ps
Port buffers                   BUFx2 in, BUFx4 out, no     423 of 688 inputs and 469
                               delay cell on a port net    of 470 outputs delay cells
Pins                           those of release 1.1        1,149 of 1,196 moved
Full load, standard cells, TT  58.197 mW                   57.116 mW
Partial load, TT               29.867 mW (51.3%)           29.106 mW (51.0%)
Idle, TT                       1.716 mW (2.9%)             1.699 mW (3.0%)
Power, workload at TT          129.0 mW, 72.8 of it        128.3 mW, 73.0 of it
                               register files              register files
Static drop                    2.58% VDD, 2.47% VSS        2.52% VDD, 2.58% VSS
Cells added by the ECO         3,801 (1,281 of them the    n/a
                               signature logic), 1,027
                               resized, 741 moved, 7,868
                               nets rerouted
Throughput                     5,983 px per 1,000 cycles   the same
Coverage, mutants              99.93% / 99.86%, 30 of 30,  99.93% / 99.86%, 30 of 30,
                               control 19 of 20            control 20 of 20
=============================  ==========================  ==========================

The project's own checks on the ECO layout passed (gated flops 97.6%, SLVT
1.3%, 17 of 17 scan chains with 29,092 flops, port register clock within
23.3 ps, four-state reset on the patched RTL and the ECO netlist), except
the partial-load share below.

What is missed
~~~~~~~~~~~~~~

82 of the 384 DRC windows that the ECO touched were never judged by a draw
(see below). The partial-load share is 51.3% of full load at TT (51.1% to 52.9% over the
corners), under release 1.2's bar of 51.5% but above the specification's
45%; the item stays in the pending list. The signature logic and the port
drivers add to both loads.

Estimates and limits
~~~~~~~~~~~~~~~~~~~~

- The register files remain stand-ins with typical views only, so their
  power, their share of the static drop and the timing at their pins are
  estimates.
- 802 of release 1.1's 4,103 rebuffers are delay cells, because release 1.1
  freed them for every repair step. The ECO keeps the start's cells, so they
  stay; the next full rebuild should free the delay cells for hold repair
  only.
- DRC: the deck judges 84 windows a draw. The sign-off draw and six more
  judged 302 of the 384 windows that the ECO touched, all clean; 82 were
  never drawn (28 on the die edge, 28 over or beside the register files, 26
  not reached in the time), so release 1.2's DRC target is missed (run
  record *DRC windows of the sign-off draws*, section "On release 1.2").
- The control mutant 109 (the ring's copy enable ignoring an abort) survives
  the top bench, which cannot make the acknowledge and the core-reset flag
  rise together; a unit testbench catches it but the sign-off command does
  not run it.
- The review findings RS-4 and RS-5 are documented outcomes without a bench
  case.
- Flat timing with the chip has not been run.

Release 1.1
-----------

Release 1.1 of the blit engine is commit 12f0696. It is the commit of its
final sign-off run, a ``make signoff`` from a clean checkout into an empty
build folder (run record *Final sign-off of release 1.1*). The commits after
it add that run's records, the refreshed hand-off reports and documents, and
change no design, constraint or flow file. It has the function, the loads
and the outline of release 1.0, and lowers the block's power at every load.

What changed
~~~~~~~~~~~~

- Synthesis gives one clock gate to up to 128 bits of an enable, in place of
  gates of six flops sized to the gate's drive: 510 gates instead of 4,765,
  and every register bit keeps its gate.
- The clock tree has no root cell below every gate, and its leaves take up
  to 30 register pins within 30 um at a slew of 43 ps at the slow corner.
  The register files are clocked from the branch below the first buffer
  after their gate, ahead of the flops that write them, which removed the
  3,600 hold buffers of their inputs. Hold repair may use the LVT hold
  buffers HB1xp67 to HB4xp67, and every port keeps its buffer.
- In the RTL, the mix stage's high byte and the span queue's alpha bytes are
  held outside a blend, a pipe without a job sees a zero FIFO write bus, and
  the output-order token queue is gated on its writes. The changes were
  reviewed before they were carried in, and four new assertions check the
  holds in every bench run (design review, RP-1 to RP-7).
- The four-state reset check also runs on the final netlist, and the router
  and arbiter unit testbench passes in four states. The interface document
  gives the clock edge from which each output is at its reset value.
- The floorplan check's utilization floor is 50% at the frozen outline.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check on the release layout: SIGNOFF PASS
with 28 checks in the full run, and SIGNOFF PASS with 29 checks in the
release run (``--release``) on the same build. The main figures, against
release 1.0:

=============================  ==========================  ==========================
Item                           Release 1.1                 Release 1.0
=============================  ==========================  ==========================
Setup at SS / TT / FF          +27.2 / +214.4 / +292.6 ps  +44.0 / +231.2 / +302.5 ps
Hold at SS / TT / FF           +8.4 / +7.8 / +5.1 ps       +16.3 / +9.8 / +4.9 ps
Full load, standard cells, TT  57.116 mW                   80.222 mW
Partial load, TT               29.106 mW (51.0%)           41.290 mW (51.5%)
Idle, TT                       1.699 mW (3.0%)             2.069 mW (2.6%)
Power, workload at TT          128.3 mW, 73.0 of it        150.9 mW, 73.0 of it
                               register files              register files
Clock class at full load       9.5 mW                      29.5 mW
Hold buffers                   4,761 (0.56 mW)             11,649 (2.84 mW)
Static drop                    2.52% VDD, 2.58% VSS        1.60% VDD, 1.40% VSS
Placed cells                   97,542                      117,933
Throughput                     5,983 px per 1,000 cycles   the same
Coverage, mutants              99.93% / 99.86%, 30 of 30   the same
DRC, LVS                       clean                       clean
=============================  ==========================  ==========================

The project's own checks passed too (gated flops 97.6%, SLVT share 1.1%, 17
of 17 scan chains, port register clock within 22.0 ps, four-state reset on
the RTL and the final netlist), except the one below.

What is missed
~~~~~~~~~~~~~~

The partial-load share is 51.0% of full load at TT (50.7% to 52.6% over the
corners). It stays under release 1.1's own bar of 51.5%, but the
specification's 45% is missed and the item stands in the pending list. A
raster-op pipe now draws 94% of a blending one. With the shared part as
built, meeting 45% would need it to draw at most 81%, while every raster-op
slot decodes, combines and encodes a group exactly as a blend slot does.

Estimates and limits
~~~~~~~~~~~~~~~~~~~~

- The register files remain the platform's stand-in macros with typical
  views only. Their power (55.3 to 73.0 mW at full load), their share of the
  static drop and the timing at their pins are estimates.
- The static drop rose to 2.58%, at input port buffers that now stand in the
  top row beside their pins. Some port buffers are hold buffers chosen by
  the hold repair, and the read-return inputs carry the block's worst data
  slew (277 ps at SS against a limit of 320 ps).
- The pins were placed again from the new placement, so most of them moved
  against release 1.0 (integration notes).
- The DRC deck judges 84 of the die's 418 windows in a draw. Eighteen
  draws on the release layout judged 382 windows, all clean. The other 36,
  on the die's edge and beside the register files, were never drawn (run
  record *DRC windows of the sign-off draws*).
- Flat timing with the chip has not been run. Hold at FF is +5.1 ps on the
  read-return inputs.

Release 1.0
-----------

Release 1.0 of the blit engine is commit f620011. It is the
commit of the final sign-off run, a ``make signoff`` from a clean checkout
into an empty build folder (run record *Final sign-off*). The commits after
it add that run's record, the refreshed hand-off reports and these notes,
and change no design, constraint or flow file.

What it contains
~~~~~~~~~~~~~~~~

- The RTL of ``blit_engine``: two slice pipes (decoder, combiner with the 16
  raster ops and source-over blend, encoder at 8 bits per pixel), the input
  router and output arbiter, the read-return pass-through, the register
  ring and job control, and the wrappers of the ten register files. The RTL
  was frozen at 16ce929; the one change since clocks the pass-through
  without its slice gates, for the partial-load miss below.
- The reference model with its tests, the self-checking testbench with its
  register-file models, and the sign-off configuration.
- The constraints of the functional and the shift mode, the floorplan at the
  frozen outline of 219.672 x 183.060 um, the power grid to M9, scan
  insertion with 17 chains, and the flow scripts that rebuild the layout
  from the RTL with ``make signoff``.
- ``make views`` for the hand-off views (GDS, abstract LEF, Liberty by mode
  at SS, TT and FF, netlists, SPEF and SDC) and ``make reports`` for timing
  and power at every corner. Neither is committed; both rebuild from the
  release commit.
- The specification, interface, microarchitecture, floorplan, integration,
  design-review and verification documents.

What is signed off
~~~~~~~~~~~~~~~~~~

The sign-off command passed every check on the release layout: SIGNOFF PASS
with 28 checks in the full run, and SIGNOFF PASS with 29 checks in the
release run (``--release``) on the same build. The main figures:

=============================  ==========================================
Item                           Final sign-off
=============================  ==========================================
Setup at SS / TT / FF          +44.0 / +231.2 / +302.5 ps at 1.0 GHz
Hold at SS / TT / FF           +16.3 / +9.8 / +4.9 ps
Throughput                     5,983 px per 1,000 cycles (5,970 at least)
Static drop                    1.60% VDD, 1.40% VSS (3% at most)
Power, workload at TT          150.9 mW, 73.0 mW of it register files
DRC, LVS                       clean
Coverage                       99.93% of lines, 99.86% of branches
Mutants                        30 of 30, 20 of 20 in control
=============================  ==========================================

The project's own checks passed too (gated flops 97.6%, SLVT share 2.0%, 17
of 17 scan chains, port register clock within 18.6 ps, idle power 2.6% of
full load), except the one below.

What is missed
~~~~~~~~~~~~~~

The block is not signed off on one target. The partial-load power share is
51.5% of full load at TT (51.3% to 53.0% over the corners) against the
specification's 45%. A pipe on a raster op runs its decoder and encoder at
full rate, as on a blend, and draws 96% of what a blending pipe draws, so
the share stays at 48% or more whatever the rest of the block draws. Three
attempts at the cause missed: the design as built gave 51.7%, blend-only
gating 51.4% (not carried, since it added 0.92 mW at full load), and the
pass-through without slice gates 51.5% (carried). The item stands in the
pending list.

Estimates and limits
~~~~~~~~~~~~~~~~~~~~

- The ten register files are the platform's stand-in macros, with typical
  views only and no layout. Their power (55.3 to 73.0 mW at full load, three
  times the plan), their share of the static drop and the timing at their
  pins are estimates.
- The sign-off DRC runs the deck on a fifth of the die's windows in each
  draw, and the LVS traces metal and vias to the cells' pins without device
  extraction, as the kit has no LVS deck.
- Hold at FF has 4.9 ps on the read-return inputs. Flat timing with the chip
  has not been run, and the integration notes give the port budgets this
  rests on.
- One SPEF serves every corner, since the platform has one set of extraction
  rules.
