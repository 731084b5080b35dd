Partial load: pass-through without gating
=========================================

The routed block draws 51.7% of its full-load standard-cell power in the
specification's partial load, against a limit of 45% (:doc:`partial_load`).
The breakdown by unit (:doc:`power_by_unit`) put 6.18 mW of the partial load
in units that both loads draw alike, and 4.13 mW of that in the read-return
pass-through. The bench drives a new read-return word in every cycle and every
32-bit slice changes, so the slice gates of the pass-through were open in
every cycle. Their comparators and the 18 gates were estimated at 0.70 to
0.74 mW in both loads, for no saving. The compare was also the only gate
enable not taken from a flop, and the worst setup path of the recorded
sign-off ran through it (``rret_in_data[218]`` into the enable of
``u_passthrough.u_rret_stage1[6]``'s gate, +13.8 ps at SS).

Change
------

Both stages of ``passthrough`` now load on every edge of ``clk``, with no
gate, comparator or enable flop, and the module lost its ``rst`` and
``scan_en`` inputs. A stage that loads the value it already holds does not
change, so every output bit is the input of exactly two cycles before, as
before. The stages never had a reset. The old gates were forced open during
a core reset to bring the two stages back in step, and without gates they
cannot fall out of step. For scan nothing changes, since the old gates were
open whenever ``scan_en`` was high and the stage flops are still scan flops
on ``clk``.

We considered a cheaper gate to keep the idle power of the old design. The
bus has no valid signal, so an enable from a flop cannot know a cycle ahead
that a new word arrives, and stage 1 can only be gated by a compare in the
same cycle. One gate for all 288 bits would keep that compare, make its
path to the gate enable deeper, and still save nothing under the traffic of
the power runs. Stage 2 could be gated from a flop that holds the compare of
stage 1 with its input, but the compare would toggle as before. The idle cost
of the plain stages is 1.1 mW (2.6% of full load against the 15% limit), so
we kept them ungated.

Synthesis gives 88,305 cells against 88,698, with 4,765 clock gates against
4,783 and 9 fewer flops (the stage-2 enables).

Results
-------

All power figures come from ``make power-ratio`` at the typical corner, run on
both layouts in this session with the same scripts: before is the main build
of commit 7861f53 (final stamp ``final.45c240c06e3a0763``), after is the build
of commit f74a10e. The placed figures use placement parasitics and the
``3_place_scan.v`` netlist, the routed ones the extracted SPEF. The gated-flop
share comes from ``make gated-flops``, and timing from the flow's final report
(``6_final_timing_slow.rpt`` and ``6_final_timing_fast.rpt``).

======================  ==========  ==========  ==========  ==========  =======
Figure                  Placed                  Routed                  Limit
----------------------  ----------------------  ----------------------  -------
\                       before      after       before      after
======================  ==========  ==========  ==========  ==========  =======
full load               60.216 mW   59.744 mW   80.493 mW   80.300 mW
partial load            30.918 mW   30.504 mW   41.605 mW   41.329 mW
idle                    0.431 mW    1.147 mW    0.973 mW    2.072 mW
partial share           51.3%       51.1%       51.7%       51.5%       45%
idle share              0.7%        1.9%        1.2%        2.6%        15%
gated flops             99.5%       97.6%       99.5%       97.6%       90%
setup WNS, clk, SS      n/a         n/a         +14.6 ps    +37.3 ps
hold WNS, clk, FF       n/a         n/a         +8.1 ps     +5.3 ps
======================  ==========  ==========  ==========  ==========  =======

The routed before figures repeat those of the breakdown exactly. The
partial-load share fell by 0.2 points, so the miss stands::

    power_ratio: idle 2.6% of full load (limit 15%), partial 51.5% (limit 45%)
    CHECK power_ratio FAIL idle=2.6%,partial=51.5%

The breakdown script of :doc:`power_by_unit`, run on the routed layout after
the change, shows where the saving went (mW, equal in both loads):

=====================  ==========  =========
Unit                   before      after
=====================  ==========  =========
pass-through           4.127       3.478
clock trunk, partial   0.672       1.065
clock trunk, full      0.776       1.174
=====================  ==========  =========

The pass-through lost 0.65 mW, close to the estimate, but its 576 flops now
hang on buffers of the trunk, which the script charges to the trunk (0.39 mW
more in both loads). Its registers draw 1.65 mW against 1.39 mW before. The
net saving is 0.28 mW in the partial load and 0.19 mW at full load. Idle, the
pass-through draws 0.73 mW against 0.03 mW and the trunk 0.95 mW against
0.56 mW.

The worst setup path of the clock ``clk`` is now inside pipe 0's encoder
(``u_geometry.intake_pixels[64]`` to ``convert_pixels[58]``, +37.3 ps), and
no read-return path is among the reported ones. The hold figure moved from
+8.1 to +5.3 ps on a shift path from ``scan_in[7]`` into the input router,
which the change does not touch. It is a different layout, not a result of
the pass-through.

Other checks on the same build:

================================================  ==========================
Check                                             Result
================================================  ==========================
sign-off lock, design, bench (16 runs)            pass
pass-through unit testbench                       pass, 2,200 cycles
sign-off coverage                                 pass, 99.93% lines,
                                                  99.86% branches
sign-off mutants                                  pass, 93.3%, the same two
                                                  survivors as before
equivalence of synthesis with the RTL and of      equivalent, both proofs
placement with synthesis
port clock (SS, FF)                               pass, 17.5 and 18.5 ps
scan shift                                        pass, 17 of 17 chains
four-state (RTL)                                  pass, 0 of 522
================================================  ==========================

The unit testbench fails with 1,640 errors on a copy whose second stage was
bypassed.

What was not checked
--------------------

The sign-off command was not run on the routed layout, so its own setup and
hold figures, DRC, LVS, the drop and the constraint audit are not measured
for this build. The setup and hold figures above are the flow's, which stayed
within 1 ps of sign-off on the recorded build. Why the stage flops draw
0.26 mW more than before was not examined. The cheaper gates discussed above
were not built. The savings hold for the bench's traffic, and under sparse
read-return traffic the old slice gates would have saved power that the plain
stages now draw.

Commands::

    make place BUILD_DIR=build THREADS=3
    make final BUILD_DIR=build THREADS=3
    make power-ratio BUILD_DIR=build THREADS=3 CHECKS_DIR=$CHECKS \
        CHECK_DEF=$RESULTS/3_place.def CHECK_NETLIST=$RESULTS/3_place_scan.v \
        CHECK_SPEF=placement
    make power-ratio BUILD_DIR=build THREADS=3 CHECKS_DIR=$CHECKS
    make gated-flops BUILD_DIR=build THREADS=3 CHECKS_DIR=$CHECKS CHECK_DEF=...
    signoff run signoff/blit_engine.toml --only lock,design,bench -j 3
    signoff run signoff/blit_engine.toml --only coverage,mutants -j 3
    make equivalence BUILD_DIR=build THREADS=3

The before runs give the main build's files as ``CHECK_DEF``,
``CHECK_NETLIST`` and ``CHECK_SPEF``. The flow from synthesis to the final
report took about 6 minutes with 3 threads.
