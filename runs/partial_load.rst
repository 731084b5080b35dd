Partial-load power
==================

The specification allows the block 45% of its full-load standard-cell power
when one pipe runs a raster op and the other has no job. The routed layout
draws 51.7%, and the placed one drew 51.3%. Both figures come from the
project's power-ratio check (``make power-ratio``) at the typical corner, with
extracted parasitics on the routed layout and the activity of the bench runs
``workload``, ``partial`` and ``idle`` simulated on the final netlist.

==============  ==========  ==========  ==========
Run             Placed      Routed      Limit
==============  ==========  ==========  ==========
full load       60.1 mW     81.1 mW
partial load    30.8 mW     41.9 mW
idle            0.49 mW     0.98 mW
partial share   51.3%       51.7%       45%
idle share      0.8%        1.2%        15%
==============  ==========  ==========  ==========

Cause
-----

The idle pipe is quiet: its clock gate at the root of the pipe stops it, and
it drew 0.26 mW of flop power at placement against 3.7 mW when it blends. The
share is set by the running pipe. At placement its flops drew 3.60 mW on the
raster op and 3.73 mW on the blend, and the combinational cells of the whole
block 7.8 mW in the partial run against 16.4 mW with both pipes blending. A
pipe on a raster op therefore draws about 96% of what a blending pipe draws.
The codec (input FIFO, aligner, decoder loops, line stores, encoder loops,
packer and output buffer) runs every slot at the same rate in both modes, and
only the blend multipliers stop in raster-op mode, where their operand
registers hold still.

With R the running pipe's power in the partial load, B a blending pipe's and F
the rest (the read-return bus, the port buffers and the clock trunk), the
share is (R + F) / (2B + F). For R = 0.96 B it is at least 48% even with F = 0,
so no gating of the bus or the trunk can bring it under 45%. Meeting the limit
needs a raster-op pipe that draws at most about 88% of a blending one, which
this codec-dominated pipe does not allow without changing what a raster-op
slot computes.

Status
------

The item stands in ``signoff/pending`` with its figure. The gating that the
specification asks for is in place (99.5% of flops behind a clock gate, the
idle pipe stopped at its root, the blend operands isolated), and idle power is
1.2% of full load.
