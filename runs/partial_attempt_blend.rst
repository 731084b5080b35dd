Partial load: blend-only state held in raster-op mode
=====================================================

The partial-load share missed its limit of 45% (:doc:`partial_load`). The
breakdown by unit of the routed layout at 7861f53 (the record "Power by unit")
found that a pipe on the raster op draws 35.15 mW against 36.50 mW when it
blends, and that the idle pipe draws 0.28 mW in the partial load. Besides the
blend operand stage, which already holds still, three costs in that
difference serve only a blending pipe:

- the mix stage loads all 16 bits of its nine sums on every slot, with zero
  in the high byte in raster-op mode, and the division adders follow the low
  byte, although only the blend reads either (about 0.3 mW estimated);
- every span queue entry stores 24 alpha bits that only the blend operand
  stage reads (about 0.15 mW);
- the input router drives one write bus to both input FIFOs, so the data pins
  of the idle pipe's 3,144 entry flops follow pipe 0's words (0.17 mW).

Together the breakdown estimated 0.62 mW off the partial load and a share of
about 50.9%. It also showed that the limit cannot be met by these changes.
They were made to take what the blend-only state costs out of the partial
load, and the RTL freeze was lifted for them because of the partial-load
miss.

Status
------

The change is kept on record and not carried into the design. Its routed
full-load power came out 0.92 mW higher, the share moved by the new clock
tree rather than by the gating, and hold at the fast corner fell to +0.8 ps.
The design review found no functional fault in it (design review, PC-1 and
PC-4). The RTL and the unit testbench changes described below are not in the
design's sources.

Change
------

The combiner's mix stage now has a raster register of its own (``raster_2``),
loaded on ``valid_1`` in raster-op mode, and the 16-bit sum ``mix_2`` loads
only on ``valid_1`` of a blend slot. The division reads ``mix_2`` alone, so
its adders hold still in raster-op mode, and the output picks the division or
``raster_2`` as before. This adds 72 flops a pipe but no logic on the
division's path. The span queue writes the alpha byte of each pixel only when
``blend`` is set, under a second enable for each entry.

The router keeps one write register for each pipe (``fifo_data``,
``fifo_col`` and ``fifo_last``, 131 bits), which loads only when a word is
forwarded to that pipe. This is exact by construction, because a FIFO loads
only on its ``fifo_wr``, which is set at the same edge as its own write
register. The other two changes rely on the operation being fixed while any
slot is in flight: ``cfg_op`` is captured only at a start, which the core
takes only when it is idle, after every pipe has reported done and the output
port is empty, and a core reset clears every valid bit.

The combiner's unit testbench now checks that the enable of ``mix_2`` stays
low in raster-op mode and that of ``raster_2`` in blend mode, and that the
alpha bytes of the span queue hold in raster-op mode. The router's checks
that a pipe's write bus changes only with a write to that pipe.

Synthesis gives 89,087 cells and 29,258 registers (18,298.5 um2) against
88,698, 28,983 and 18,210.9 um2 before.

Results
-------

Standard-cell power from ``make power-ratio`` at the typical corner, run by
the same script on the layouts before (the build at 7861f53) and after. The
placed pair has parasitics estimated from placement (``CHECK_SPEF=placement``)
and the routed pair the extracted SPEF, each with the activity simulated on
its own netlist. Timing is the flow's own report (at placement by its
estimate, and on the routed layout setup at the slow corner and hold at the
fast one).

==================  ===========  ===========  ===========  ===========
Figure              Placed       Placed       Routed       Routed
                    before       after        before       after
==================  ===========  ===========  ===========  ===========
full load           60.216 mW    59.679 mW    80.493 mW    81.408 mW
partial load        30.918 mW    30.596 mW    41.605 mW    41.848 mW
idle                0.431 mW     0.438 mW     0.973 mW     1.152 mW
partial share       51.3%        51.3%        51.7%        51.4%
idle share          0.7%         0.7%         1.2%         1.4%
setup WNS (clk)     34.1 ps      27.3 ps      14.6 ps      15.0 ps
hold WNS (clk)      n/a          n/a          8.1 ps       0.8 ps
==================  ===========  ===========  ===========  ===========

At placement the partial load fell by 0.32 mW, about half the estimate, and
the full load by 0.54 mW. The separate write buses also take the other pipe's
words off each FIFO at full load, which the breakdown had estimated at about
0.16 mW a pipe, so the share moved by less than 0.1 point.

On the routed layout the register group fell by about 0.2 mW in both loads,
as at placement, but the new clock tree draws 1.23 mW more at full load and
0.43 mW more in the partial load. The full load therefore rose by 0.92 mW and
the partial load by 0.24 mW, and the share fell from 51.7% to 51.4% for that
reason rather than for the gating. The power-ratio lines::

    placed, before
    power_ratio: partial run from 143 to 12456 ns, standard cells 30.918 mW (clock 5.886, sequential 13.662, combinational 11.369), ...
    power_ratio: idle 0.7% of full load (limit 15%), partial 51.3% (limit 45%)

    placed, after
    power_ratio: partial run from 143 to 12456 ns, standard cells 30.596 mW (clock 5.870, sequential 13.452, combinational 11.274), ...
    power_ratio: idle 0.7% of full load (limit 15%), partial 51.3% (limit 45%)

    routed, before
    power_ratio: workload run from 146 to 12467 ns, standard cells 80.493 mW (clock 29.431, sequential 25.791, combinational 25.271), ...
    power_ratio: partial run from 143 to 12456 ns, standard cells 41.605 mW (clock 15.172, sequential 13.488, combinational 12.946), ...
    power_ratio: idle 1.2% of full load (limit 15%), partial 51.7% (limit 45%)

    routed, after
    power_ratio: workload run from 146 to 12467 ns, standard cells 81.408 mW (clock 30.657, sequential 25.596, combinational 25.154), ...
    power_ratio: partial run from 143 to 12456 ns, standard cells 41.848 mW (clock 15.606, sequential 13.274, combinational 12.968), ...
    power_ratio: idle 1.4% of full load (limit 15%), partial 51.4% (limit 45%)

The worst hold path at the fast corner after the change runs from
``rret_in_data[136]`` to the first pass-through stage (0.8 ps), an input path
that the change does not touch, so the smaller margin comes from the new
layout's clock tree.

A hold of the idle pipe's bus alone (loading each pipe's write register
whenever the pipe has a job) would have kept the 0.3 mW at full load and
given a lower share. We kept the split by target, which draws less power in
both loads.

Verification
------------

======================================================  ==================================
Run                                                     Result
======================================================  ==================================
``signoff run ... --only lock,design,bench``            pass, 16 of 16 bench items
``signoff run ... --only coverage,mutants``             lines 99.93%, branches 99.86%,
                                                        mutants 28 of 30, 20 of 20 in
                                                        control
``make equivalence`` (synthesis and placement)          both equivalent
combiner unit testbench (simulator, seed 1)             1,920,005 groups, 0 errors,
                                                        0 hold errors
router and arbiter unit testbench (Verilator)           pass
======================================================  ==================================

The two surviving mutants are the two listed in the verification document
(``ob_wen`` of pipe 1 stuck at 1 and an encoder line-store write clock
inverted). The new unit checks were each seen to fail on a copy of the RTL
with the gating removed: the mix enable on ``valid_1`` alone gave 25,895 hold
errors, the alpha bytes written in every job 76,785, and the router's write
register loaded on every forward 1,061 errors. The router testbench fails its
first-cycle port checks in the four-state simulator, before and after the
change alike, because the ports are still unknown there at the first edge, so
it was run in Verilator.

What was not checked
--------------------

The breakdown by unit was not repeated on the new layout, so the saving of
each change is not known separately, nor why the new clock tree draws more.
Sign-off timing (``--only slack``) was not
run on the new layout, so the timing figures are the flow's own. The share
still misses its limit.

Commands::

    make place BUILD_DIR=build THREADS=3
    make power-ratio BUILD_DIR=build THREADS=3 CHECKS_DIR=$CHECKS \
        CHECK_DEF=$RESULTS/3_place.def CHECK_NETLIST=$RESULTS/3_place_scan.v \
        CHECK_SPEF=placement
    make final BUILD_DIR=build THREADS=3
    make power-ratio BUILD_DIR=build THREADS=3 CHECKS_DIR=$CHECKS

The placed runs take the netlist with the scan outputs (``3_place_scan.v``),
because the bench connects ``scan_out`` and the netlist written for the
equivalence proof leaves those ports out.
