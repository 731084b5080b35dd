Release notes
=============

Release 1.0
-----------

Release 1.0 of the blit engine is commit f620011, tagged ``v1.0``. It is the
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
