Raster-op, idle-pipe and token-queue savings
============================================

The power-by-unit record listed four places where the RTL spends power that
the function does not need. Each is now changed, bit-exact to the model:

- The mix stage's high byte loads only on a blend slot (``valid_1 &&
  blend``). In raster-op mode it loaded zero on every slot.
- The alpha bytes enter the span queue as zero outside a blend job, so the
  queue's 384 alpha flops of a pipe stop following the span port. Only the
  blend operand stage reads them.
- Each pipe's copy of the input FIFO write bus is held at zero while that
  pipe has no job (``cfg_pipes``). The idle pipe's 3,144 entry flops no
  longer follow the other pipe's words.
- The output-order token queue, which synthesis had left on the free clock,
  sits behind two clock gates of 32 entries that open on a write into their
  group, as the specification asks of every FIFO entry.

The division was meant to be held too. Synthesis removed an operand hold,
since nothing reads the quotient outside a blend, and a form that it keeps
saved in raster-op mode about what it cost in blend mode, so the division is
unchanged. The changes were reviewed before they were carried in (design
review, "Review of the release 1.1 power changes").

Before and after
----------------

Standard-cell power at TT on the routed layout, in mW, from ``make
power-by-unit``. Before is the design with the clock and hold changes of the
run record on clock and hold power (attempt H, commit 7b5ecce). After adds
the four RTL changes. The last column also keeps every port buffer
(``set_opt_config -keep_port_buffers 1``), which sign-off needed because
placement's repair had taken the buffer of ``span_tvalid`` out. Rows are the
units that moved by more than 0.02 mW.

====================================  ======  ======  ======  ======  ======  ======
Unit                                  Full load               Partial load
------------------------------------  ----------------------  ----------------------
\                                     before  after   + port  before  after   + port
====================================  ======  ======  ======  ======  ======  ======
input FIFO                            1.048   1.340   1.343   0.541   0.445   0.452
ports                                 1.731   1.313   1.347   0.939   0.723   0.753
span queue                            1.947   2.079   2.050   0.986   0.808   0.797
mix stage (multiply and sum)          0.975   0.935   0.939   0.308   0.264   0.263
division stage and combiner control   0.769   0.704   0.704   0.393   0.353   0.351
output order logic                    0.660   0.393   0.394   0.336   0.202   0.201
raster op stage                       0.015   0.017   0.017   0.295   0.323   0.323
pass-through                          3.040   3.070   3.188   3.040   3.070   3.188
clock trunk                           0.686   0.660   0.770   0.625   0.594   0.707
pipe clock tree                       8.461   8.716   8.293   4.148   4.126   4.126
bit aligner                           9.462   9.249   9.298   4.736   4.645   4.682
reconstruction                        2.335   2.292   2.282   1.189   1.142   1.145
class clock                           9.593   9.841   9.527   5.007   4.966   5.083
class register                        26.370  25.895  25.908  13.854  13.232  13.202
class combinational                   21.054  20.692  21.123  10.431  10.216  10.561
class hold                            0.646   0.801   0.558   0.400   0.367   0.260
**standard cells**                    57.663  57.229  57.116  29.692  28.782  29.106
**share of full load**                                        51.49%  50.29%  50.96%
====================================  ======  ======  ======  ======  ======  ======

Idle stays at 1.6 to 1.7 mW (2.8 to 3.0%).

The held write bus moves the buffers of the shared bus from the ports into
each pipe's FIFO, so the two rows go together: 2.779 mW before and 2.653 mW
after at full load, 1.480 and 1.168 mW in the partial load. The token queue
saves 0.27 mW at full load, 0.13 mW a pipe. The span queue's alpha bytes and
the mix stage's high byte save 0.18 and 0.04 mW in the partial load. The
rest of the difference lies in units that the changes do not touch (the bit
aligner, reconstruction, the trees), where a new layout moves power by a few
tenths of a milliwatt either way.

The four changes saved 0.91 mW in the partial load and 0.43 mW at full load,
so the share fell from 51.49% to 50.29%. Keeping every port buffer then cost
0.32 mW in the partial load and gave back 0.11 mW at full load, mostly in the
pass-through and the trunk, for a share of 50.96%. Both loads stay well
inside the release's targets (72.2 mW or less at full load, not above 51.5%).

What was not checked
--------------------

The figures are from one layout of each design at 4 threads. The final
figures come from the final sign-off run, whose layout is built again from a
clean checkout. Gate-level simulation of the changed units was not run
beyond the three power runs, which pass the bench on each netlist.

Builds: ``make final BUILD_DIR=/var/cache/int1 THREADS=4`` and the same for
``int2``, measured with ``make power-by-unit`` on ``6_final``.
