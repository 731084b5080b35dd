Integration notes
=================

The chip carries two ``blit_engine`` instances, one per eye. Each is a flat
hard macro with its own views, built by ``make views`` into ``build/views/``:
GDS, an abstract LEF, Liberty at the slow, typical and fast corners, the final
netlist, SPEF at each corner and the SDC of each mode.

Placement
---------

The macro is placed in its own orientation (R0), so that its pins keep their
edges: the span and compressed inputs, ``clk``, ``rst_n``, ``scan_en`` and
``scan_in`` on the west edge, the compressed output, the ring, ``ring_clk``,
``ring_rst_n`` and ``scan_out`` on the east edge, ``rret_in_*`` on the north
edge and ``rret_out_*`` on the south edge. West and east pins are on M4 and
M6, north and south pins on M5 and M7. The span bits of pipe 0 sit on the upper
half of the west edge and those of pipe 1 on the lower half. The read-return
pins sit above and below the macro's vertical channel between the line-store
macros, so the bus crosses the block in a straight line.

Signals inside the block use M1 to M7. M8 and M9 carry the supply mesh, and
the M9 straps are the block's supply pins (VDD and VSS). The chip's grid joins
them from above and must feed them at the pitch of its bumps; the block's own
static drop is in the run records and is part of the chip's 3% budget.

Clocks and timing
-----------------

``clk`` is the 1.0 GHz core clock and ``ring_clk`` the 200 MHz ring clock,
asynchronous to it. Port budgets count from the mean arrival of the clock at
the block's registers and are those of the constraints in ``constraints/``:
400 ps for the span inputs, 450 ps for the compressed ports, 500 ps for the
read-return bus and 2.0 ns for the ring, each way. The Liberty views carry the
block's own clock insertion delay, so the chip's tree sees the latency it must
balance against. ``rret_out`` follows ``rret_in`` by exactly two ``clk``
cycles.

Resets and test
---------------

``rst_n`` and ``ring_rst_n`` are asynchronous active-low resets, each
synchronized inside the block. Either can be asserted alone. The ports close
while their logic is in reset, the read-return bus keeps flowing through a
core reset, and a ring node in reset still forwards words for other nodes
(:doc:`interface`). In scan shift mode ``scan_en`` is high and both clocks run
at 100 MHz. The 17 chains run from ``scan_in[i]`` to ``scan_out[i]``: 16 on
``clk`` and chain 16 on ``ring_clk``. ``scan_out`` is low while ``scan_en`` is
low.
