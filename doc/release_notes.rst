Release notes
=============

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
