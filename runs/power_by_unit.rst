Power by unit
=============

The partial-load share of the routed layout is 51.7% against a limit of 45%
(:doc:`partial_load`). This record splits the standard-cell power of the three
power runs by unit and by class of cell, to show where the share comes from
and what a change could gain.

All figures come from ``make power-by-unit`` on the routed layout of commit
7861f53 (the build whose final stamp is ``final.45c240c06e3a0763``, 240,596
instances), at the typical corner with the extracted SPEF and the activity of
the bench runs ``workload``, ``partial`` and ``idle`` simulated on the final
netlist. The run repeats exactly the figures of the power-ratio check: 80.493
mW at full load, 41.605 mW in the partial run and 0.973 mW idle, so 51.7% and
1.2%.

How cells are charged
---------------------

Only the registers (and the hand-placed clock gates and tie cells) keep their
RTL names in the flat netlist. The other 91,000 cells are charged through the
netlist by ``scripts/power_by_unit.py``:

- A register goes to the unit of its name (``u_pipe[0].u_slice.u_dec.u_fifo.*``
  is pipe 0's input FIFO).
- A clock buffer goes to the tree it sits in: below a pipe gate to that pipe's
  clock tree, below a pass-through gate to the pass-through, on ``ring_clk``
  to the ring clock tree, and anywhere else on ``clk`` to the clock trunk.
- A clock gate goes to the units of the registers it clocks.
- A logic, hold or tie cell whose inputs come from the registers, memories and
  ports of one unit only goes to that unit. This puts a read multiplexer with
  its queue and the port buffers with their ports. Any other cell is split
  evenly over the loads of its output, followed through further logic to the
  registers, gates and ports that it feeds.

Scan pins count as the unit ``scan``. A cell that none of these rules reaches
would stand in the row ``unmatched``. The script fails unless the rows of
every run add up to the report's standard-cell total (total less the register
files) and the register files to its macro line, to 0.01%. A copy of the
partial run's cell report with one trunk buffer at ten times its power was
refused::

    power_by_unit: partial run, standard cells 41.727 mW by unit, 41.605 mW in the report; ...
    power_by_unit: the rows of the partial run do not add up to the report
    CHECK power_by_unit FAIL sums

On the real reports, 25.8 mW of the full load is charged by name, 24.4 mW by
clock tree, 5.0 mW by gated registers, 19.2 mW by inputs from a single unit
and 6.0 mW by loads. Nothing is unmatched.

Units
-----

Standard-cell power in mW. Both pipes blend at full load. In the partial run
pipe 0 runs the raster op (OP = 0x6) and pipe 1 has no job.

====================================  ======  ======  ======  ======  ======  ======
Unit                                  Full load       Partial load    Idle
------------------------------------  --------------  --------------  --------------
\                                     pipe 0  pipe 1  pipe 0  pipe 1  pipe 0  pipe 1
====================================  ======  ======  ======  ======  ======  ======
input FIFO                            0.699   0.696   0.538   0.176   0.014   0.013
bit aligner                           5.075   5.045   5.082   0.013   0.014   0.013
residual decoder                      1.313   1.323   1.311   0.003   0.003   0.003
decoder line window                   2.681   2.791   2.727   0.008   0.008   0.008
reconstruction                        1.277   1.266   1.297   0.002   0.002   0.002
decoder colour converter              0.508   0.504   0.510   0.001   0.001   0.001
decoder slot control                  1.135   1.153   1.135   0.009   0.003   0.003
span queue                            1.076   1.068   1.083   0.007   0.007   0.007
raster op stage                       0.006   0.010   0.314   0.001   0.001   0.001
blend operand stage                   1.311   1.318   0.058   0.003   0.003   0.003
mix stage (multiply and sum)          0.539   0.537   0.354   0.001   0.001   0.001
division stage and combiner control   0.398   0.377   0.390   0.001   0.001   0.001
encoder intake and converter          0.920   0.948   0.920   0.003   0.003   0.003
encoder line store                    1.709   1.743   1.714   0.005   0.005   0.005
encoder loop                          3.065   3.093   3.034   0.012   0.011   0.012
residual encoder                      0.603   0.597   0.610   0.002   0.002   0.002
encoder demand                        0.140   0.142   0.143   0.000   0.000   0.000
packer                                1.269   1.265   1.292   0.004   0.004   0.004
output order logic                    0.371   0.369   0.372   0.003   0.003   0.003
output buffer                         0.798   0.797   0.802   0.006   0.006   0.006
pipe clock tree                       11.611  11.542  11.459  0.019   0.019   0.019
**pipe**                              36.503  36.584  35.146  0.278   0.108   0.110
====================================  ======  ======  ======  ======  ======  ======

=======================  =========  ============  ======
Shared unit              Full load  Partial load  Idle
=======================  =========  ============  ======
pass-through             4.127      4.127         0.027
ports                    2.404      1.284         0.077
clock trunk              0.776      0.672         0.557
ring and job control     0.058      0.058         0.053
ring clock tree          0.037      0.037         0.037
scan                     0.004      0.004         0.004
fill and taps            0.000      0.000         0.000
unmatched                0.000      0.000         0.000
**shared**               7.406      6.181         0.755
**standard cells**       80.493     41.605        0.973
=======================  =========  ============  ======

The ports are the input router, the slot sequencer and the output arbiter
with the buffers of their ports. The clock gates are counted in the units
they clock, and the pipe clock tree holds the pipe gate and the buffers below
it.

=============  ========  =========  =======  ======  ========  =========  =======  ======  ======
Class          Full load                               Partial load                            Idle
-------------  ------------------------------------  ------------------------------------  ------
\              internal  switching  leakage  total   internal  switching  leakage  total   total
=============  ========  =========  =======  ======  ========  =========  =======  ======  ======
clock          16.953    12.447     0.031    29.431  8.685     6.451      0.036    15.172  0.687
register       22.335    3.374      0.083    25.791  11.621    1.782      0.085    13.488  0.169
combinational  7.179     14.888     0.060    22.128  3.472     7.607      0.077    11.155  0.095
hold buffers   2.372     0.758      0.013    3.144   1.355     0.418      0.017    1.790   0.023
other          0.000     0.000      0.000    0.000   0.000     0.000      0.000    0.000   0.000
=============  ========  =========  =======  ======  ========  =========  =======  ======  ======

The clock class equals the report's clock group and the register class its
sequential group. The combinational class and the hold buffers together are
its combinational group.

What a blending pipe draws that a raster-op pipe does not
----------------------------------------------------------

Pipe 0 draws 36.50 mW when it blends and 35.15 mW on the raster op, so a
raster-op pipe draws 96.3% of a blending one. The 1.36 mW between them is:

- the blend operand stage, 1.25 mW (1.311 against 0.058). Its registers load
  only on a blend slot, and the multipliers that read them stand still.
- the mix stage, 0.19 mW (0.539 against 0.354). In raster-op mode it still
  loads every slot, with the raster result in its low byte and zero in its
  high byte.
- the input FIFO, 0.16 mW (0.699 against 0.538). The router drives one write
  bus to both FIFOs, so at full load the data pins of each FIFO's 3,144 entry
  flops also follow the words of the other pipe.
- the pipe clock tree, 0.15 mW.

The raster op stage costs 0.31 mW that the blend does not, which the 1.36 mW
already nets out. All other units of the pipe agree within 2%.

What both draw in common
------------------------

Everything else of the pipe, 35 mW, is the codec and its clock, and it runs
at the same rate in both modes. The clock alone is 14.0 mW of a blending pipe
(38%): 4.9 mW in the 359 buffers between the pipe gate and the fine gates,
6.7 mW in the 3,496 buffers below the fine gates, and 2.4 mW in the 2,307
fine gates themselves. The fine gates serve 5.8 flops each on average. Of the
remaining 22.5 mW, the bit aligner draws 5.1, the encoder loop 3.1, the
decoder line window 2.7, the encoder line store 1.7, and every other unit
less than 1.4.

The rate at which the gated clocks run shows which gating works. Over the
workload window (pipe 0, share of cycles with a clock edge, against the share
with a change on a register's output):

=============================  =====  =====  ==========================
Registers                      Flops  Clock  Output changes per cycle
=============================  =====  =====  ==========================
input FIFO entries             3,144  0.01   0.00
span queue entries             1,536  0.06   0.03
bit aligner windows (3 cols)   717    0.33   0.12
decoder line window (3 cols)   624    0.22   0.05
residual decoder               399    1.00   0.39
encoder loop                   756    0.87   0.34
residual encoder code          112    1.00   0.14
packer input code              112    1.00   0.14
output order token queue       128    1.00   0.00
=============================  =====  =====  ==========================

The per-column state of the three-column interleave is already clocked in its
own slot only (a third of the cycles), and the queue entries on their write.
The pipeline stages are clocked on every slot, and both runs admit a slot in
nearly every cycle, so their gates stay open. The token queue of the output
order logic has no gate of its own and is clocked every cycle, although it
never changes in the run. The specification gates every FIFO entry on its
write, so this queue falls outside that rule in the netlist.

The fixed part in each load
---------------------------

The shared units draw 7.41 mW at full load, 6.18 mW in the partial load and
0.76 mW idle. Most of it is the pass-through, 4.13 mW in both loads, because
the bench drives a new read-return word every cycle and every 32-bit slice
changes. It is made of the 585 stage flops (1.39 mW), the slice comparators
and their gate logic (0.70 mW), the port buffers (0.96 mW), hold buffers on
the input paths (0.58 mW) and its clock (0.48 mW). The ports draw 2.40 mW
at full load and 1.28 mW in the partial load, of which 0.68 and 0.33 mW are
hold buffers. The trunk draws 0.67 to 0.78 mW, and the ring and job control
0.10 mW. The idle pipes draw 0.11 mW each when idle, and pipe 1 draws 0.28 mW
in the partial load, 0.17 mW of it in its FIFO's entry flops, whose data pins
follow pipe 0's words.

Causes that a change could target
---------------------------------

With R the running pipe (35.15 mW), I the idle pipe (0.28 mW), B0 and B1 the
blending pipes (73.09 mW together) and F the shared part (6.18 and 7.41 mW),
the share is (R + I + F) / (B0 + B1 + F) = 41.605 / 80.493. A change that
saves p mW in the partial load and f mW at full load gives (41.605 - p) /
(80.493 - f). Because the share is above 50%, a saving in the part that both
pipes draw (p = x, f = 2 x) raises the share, while a saving in the shared
part (p close to f) or in raster-op mode alone (f = 0) lowers it. The
savings below are estimates from the tables above and need a run to confirm.

==  ===========================================  ========  ========  =========
#   Change                                       Partial   Full      Share
                                                 (mW)      (mW)      after
==  ===========================================  ========  ========  =========
\   as built                                     0         0         51.7%
1   pass-through without the compare gating      0.74      0.74      51.2%
2   hold buffers of the port paths removed       0.91      1.26      51.4%
3   mix stage high byte and the division held    0.30      0         51.3%
    in raster-op mode
4   span queue alpha bytes not written in        0.15      0         51.5%
    raster-op mode
5   write bus of a pipe without a job held       0.17      0         51.5%
6   1 to 5 together                              2.27      2.00      50.1%
7   fewer, larger fine gates in the pipes        4         8         51.9%
8   whole shared part removed (bound)            6.18      7.41      48.5%
==  ===========================================  ========  ========  =========

1. The pass-through compares each slice with the port every cycle to gate
   it. Under the bench's traffic every slice changes every cycle, so the
   comparators and 18 gates (0.74 mW) save nothing. Clocking the stages
   without the comparison keeps every output bit exact, because a stage that
   loads the value it already holds does not change. It would cost the idle
   load up to about 1 mW, which stays far inside the 15% limit. The
   specification asks for this gating, so the change needs its text changed
   too.
2. The 1,234 hold buffers of the pass-through and the 2,037 of the ports pad
   the paths from the input ports to their first registers. They come from
   the port constraints and the layout, not from the RTL, and could shrink
   with other cells or placement at those ports. The constraints stay as they
   are.
3. In raster-op mode the mix stage loads zero into its high byte on every
   slot, and the division adders follow the low byte, though only its low
   byte is used. A gate for the high byte on ``valid_1 && blend`` and an
   operand hold of the division on ``blend`` save about 0.2 and 0.1 mW. The
   high byte and the division are read only when ``blend`` is set, so the
   results stay exact.
4. Each span queue entry stores 96 bits, of which 24 are alpha, read only by
   the blend operand stage. Writing the alpha byte only when ``blend`` is set
   (16 extra gates, one per entry) saves about 0.15 mW of its 384 flops. The
   operation is fixed for a job and the queue is refilled within it, so the
   results stay exact.
5. Holding the FIFO write bus of a pipe that has no job (``cfg_pipes``)
   removes the 0.17 mW of pipe 1's entry flops in the partial load. A full
   split of the bus per pipe would also save about 0.16 mW per pipe at full
   load, and then the share would stay at 51.7%.
6. All five together reach about 50.1% by estimate, still above 50%, so any
   saving in the common part still raises the share. The trial below of 1,
   3, 4 and 5 measured 51.1%.
7. The 2,307 fine gates of a pipe serve 5.8 flops each, and the 3,496
   buffers below them draw 6.7 mW. In the stages whose gates are open on
   every slot (residual decoder and encoder, converters, mix and division)
   they save nothing at full rate. Larger gates could save perhaps 4 mW per
   pipe, a guess that needs a trial, and a token queue gated on its write
   another 0.15 mW per pipe. This is the largest saving in absolute power,
   but it lowers both loads alike, and the share rises to about 51.9%. The
   same holds for the stage registers that load far more often than their
   data changes (residual encoder and packer code), and for holding pipeline
   registers on bubbles, which are rare in both runs.
8. Without any shared power the share would be 48.5% (48.1% with the idle
   pipe at zero as well), so no change to the pass-through, the ports, the
   trunk or the ring can meet the limit alone.

Meeting 45% with the shared part as built needs R at most 0.45 x 80.493 -
0.278 - 6.181 = 29.8 mW, which is 81.5% of a blending pipe. The blend-only
logic accounts for 1.36 mW, 4% of a pipe. A raster-op pipe would therefore
have to do less of the codec's work per slot than a blending pipe, while in
the specification's data path every raster-op slot decodes, combines and
encodes a group exactly as a blend slot does.

Trial of changes 1, 3, 4 and 5
------------------------------

To see how far the estimates hold, changes 1, 3, 4 and 5 were made together
in a copy of the RTL outside the repository: the pass-through stages clocked
every cycle without gates, the span queue's alpha bytes written only when
``blend`` is set, the mix stage's high byte loaded only on a blend slot, and
the FIFO write bus of each pipe ANDed with ``cfg_pipes``. The copy was built
from synthesis to the routed layout (``make final``, 3 min 52 s with 4
threads) and measured with ``make power-by-unit`` in the same way. All three
power runs passed the bench on its netlist. Its timing was not checked.

==================================  ======  ======  ======  ======  ======  ======
Units                               Full load       Partial load    Idle
----------------------------------  --------------  --------------  --------------
\                                   before  after   before  after   before  after
==================================  ======  ======  ======  ======  ======  ======
pass-through and clock trunk        4.903   4.706   4.799   4.605   0.584   1.583
span queue (pipe 0)                 1.076   1.082   1.083   1.030   0.007   0.007
mix and division stages (pipe 0)    0.937   0.893   0.744   0.657   0.002   0.001
input FIFOs and ports               3.799   3.803   1.998   1.779   0.104   0.104
pipe clock trees                    23.153  23.526  11.478  11.576  0.038   0.039
hold buffers, all units             3.144   3.326   1.790   2.073   0.023   0.023
**standard cells**                  80.493  80.820  41.605  41.323  0.973   1.972
**share of full load**                              51.7%   51.1%   1.2%    2.4%
==================================  ======  ======  ======  ======  ======  ======

The rows overlap (hold buffers also stand in their units). The pass-through
without gates moves its clock buffers into the trunk, so the two are counted
together. The ANDed write bus moves the buffers of ``fifo_data`` from the
ports into the FIFOs, so those are counted together too.

The changes saved 0.55 mW in the partial load and 0.20 mW at full load, about
half of the estimate: the pass-through saved 0.19 mW of the 0.74 estimated,
because its flops now take the clock every cycle, the span queue 0.05 mW of
0.15, because most of the alpha flops' power was their data pins following
the span port, and the mix and division stages 0.09 mW of 0.30, because the
high byte's load enable adds logic. The write bus saved the 0.22 mW of the
estimate. The new layout also moved the pipe clock trees and the hold
buffers by 0.2 to 0.4 mW, so that full load came out 0.33 mW higher. A
re-layout therefore moves the share by about as much as each of these
changes. The share went from 51.7% to 51.1%, and idle from 1.2% to 2.4%
because the pass-through now takes its clock without traffic.

What was not checked
--------------------

The savings other than the trial's are estimates from this breakdown, not
measured on a changed design. The charging of logic between two units follows the rules above, so
a multiplier that reads only the operand registers is counted in the operand
stage, and a cell that feeds several units is split by the number of loads,
not by their activity. The breakdown is for the bench's traffic in these
three runs (random read-return words every cycle, slots in nearly every
cycle), and the gating that saves nothing here can save power under other
traffic.

Commands::

    make power-by-unit THREADS=4 BUILD_DIR=/var/cache/blit_power \
        CHECKS_DIR=/var/cache/blit_power/checks RESULTS=$FINAL \
        CHECK_DEF=$FINAL/6_final.def CHECK_NETLIST=$FINAL/6_final.v \
        CHECK_SPEF=$FINAL/6_final.spef

where ``$FINAL`` holds copies of the build's ``6_final.def``, ``6_final.v``
and ``6_final.spef``. The run took 2 min 18 s (1 min 15 s of it the three
simulations). It writes the table by run, unit, pipe and class to
``power_by_unit.csv`` in the power folder of the checks.
