Blit engine microarchitecture
=============================

This page names the RTL units and the signals between them. The function of
each unit is in :doc:`specification`, and the ports of the block in
:doc:`interface`.

Hierarchy
---------

=======================  =====================================================
Module                   Contents
=======================  =====================================================
``blit_engine``          top: reset synchronizers, ring node, crossings, job
                         control, slot sequencer, compressed input router, two
                         ``slice_pipe`` instances ``u_pipe[0]`` and
                         ``u_pipe[1]``, compressed output arbiter, pass-through
``slice_pipe``           ``slice_decoder`` (``u_dec``), ``combiner``
                         (``u_comb``), ``slice_encoder`` (``u_enc``),
                         ``out_buffer`` (``u_out``), the five memory wrappers
                         ``u_dec_line_lo``, ``u_dec_line_hi``,
                         ``u_enc_line_lo``, ``u_enc_line_hi``, ``u_out_buf``,
                         and the pipe's clock gate
``slice_decoder``        input FIFO, bit aligner, residual decoder, decoder
                         reconstruction with the rate-control mirror, YCoCg-R
                         to RGB
``combiner``             span FIFO, raster ops, three-stage blend
``slice_encoder``        RGB to YCoCg-R, encoder loop, residual encoder,
                         demand model
``out_buffer``           packer, staging queue, column queues in the macro,
                         output order
``regfile_128x64``       wrapper of ``fakeregfile_128x64`` with registered
                         read data
``regfile_64x64``        wrapper of ``fakeregfile_64x64`` with registered
                         read data
``clock_gate``           wrapper of the kit's ICG cell
``sync_2ff``             two-flop synchronizer
``reset_sync``           reset synchronizer and its two-stage release pipeline
=======================  =====================================================

Conventions
-----------

Every module runs on one clock. ``rst`` is the synchronous, active-high reset
from the domain's reset pipeline. Pixels cross between units as three 24-bit
RGB values, pixel 0 in bits 23:0 with R in its low byte. Column numbers are 2
bits. A job's configuration (``cfg_w``, ``cfg_h``, ``cfg_rows``, ``cfg_op``)
is held stable in the core from ``job_start`` until the job ends, and every
unit clears its per-column state on ``job_start``.

Memory wrappers
---------------

A wrapper has the macro's read and write ports on one clock. Read data for an
address presented in cycle t is valid in cycle t + 2 (the macro's read
register, then the wrapper's). The design never reads an entry in the cycle in
which it writes it. The 128-bit line stores are two 64-bit wrappers side by
side, bits 63:0 in ``_lo``.

=============  =====  ====================================================
Wrapper port   Bits   Use
=============  =====  ====================================================
clk            1      clock of both ports
ren            1      read enable
raddr          7 / 6  read address
rdata          64     read data, two cycles after the address
wen            1      write enable
waddr          7 / 6  write address
wdata          64     write data, all bits written
=============  =====  ====================================================

Slot interface
--------------

The slot sequencer in the top admits a slot to both pipes at once. In the
cycle of admission it drives ``slot_valid`` high with ``slot_col``, the column
of the slot, and hands the span beat's half to the pipe's combiner as
``span_valid``, ``span_pixels[95:0]`` and ``span_strb[11:0]``. Columns rotate
0, 1, 2 on admitted slots only. The decoder and the output buffer tell the
sequencer, a cycle ahead, whether a slot can be admitted:

==================  =====  =========  ============================================
Signal              Bits   From       Meaning
==================  =====  =========  ============================================
dec_col_ready       3      decoder    column c can be admitted in the next cycle,
                                      a slot admitted in this one
dec_col_ready_idle  3      decoder    column c can be admitted in the next cycle,
                                      no slot admitted in this one
out_room            1      out        the output buffer can take one more slot
                                      at MAXGROUP, besides all in flight
pipe_done           1      out        every word of the job has left the pipe
==================  =====  =========  ============================================

All four are registered outputs. Whether a slot is admitted in this cycle
depends on every active pipe, so a pipe cannot know it, and it gives its
readiness for both outcomes. The sequencer reads ``dec_col_ready`` when its
``span_tready`` is high in this cycle and ``dec_col_ready_idle`` when it is
low. Both may be conservative, but at W = 128 with the input FIFO not empty
they must allow a slot every cycle, and a pipe that holds the bits for its
next slot must be ready without a slot in between.

Decoder
-------

=================  =====  =====  ==============================================
Signal             Dir    Bits   Meaning
=================  =====  =====  ==============================================
fifo_wr            in     1      write a word into the input FIFO
fifo_data          in     128    the word
fifo_col           in     2      its tdest column
fifo_last          in     1      its tlast
fifo_free          out    5      free entries, registered
dec_valid          out    1      a decoded group
dec_col            out    2      its column
dec_pixels         out    72     three decoded RGB pixels
err_tag            out    1      pulse: a word's column is not the demanded one
err_tile_end       out    1      pulse: tlast does not match the word
ls_*               out/in        line-store wrapper ports, 128-bit data
=================  =====  =====  ==============================================

``dec_valid`` follows ``slot_valid`` by a fixed number of cycles. The router
drives one write bus to both decoders, and the top holds a pipe's copy of
``fifo_data``, ``fifo_col`` and ``fifo_last`` at zero while the pipe has no
job in ``cfg_pipes``. The router never writes to such a pipe, which the
assertion ``fifo_write_has_job`` checks.

Combiner
--------

The combiner queues the span halves taken at admission and pops one with each
``dec_valid``. It produces ``enc_valid``, ``enc_col`` and ``enc_pixels[71:0]``
exactly three cycles after ``dec_valid``, for raster ops and blend alike. The
combiner leaves pixels that are not real untouched. The encoder replaces them
by the last real pixel.

Only a blend reads the alpha bytes of the span queue and the high byte of the
mix stage's 16-bit sums. The alpha bytes are written as zero outside a blend
job, and the high byte loads only on a blend slot, while the raster result
passes through the low byte. Both depend on ``cfg_op`` staying fixed while a
span or group is in the combiner, which the assertion ``op_fixed_in_flight``
checks.

Encoder
-------

=================  =====  =====  ==============================================
Signal             Dir    Bits   Meaning
=================  =====  =====  ==============================================
enc_valid          in     1      a combined group
enc_col            in     2      its column
enc_pixels         in     72     three RGB pixels
code_valid         out    1      a coded group
code_col           out    2      its column
code_bits          out    112    group code and padding, bit 0 first
code_len           out    7      C, the bits the group takes in the stream
code_demand        out    1      the decoder asks for a word of this column
                                 before this group
code_tile_last     out    1      the last group of its tile column
ls_*               out/in        line-store wrapper ports, 128-bit data
=================  =====  =====  ==============================================

Output buffer
-------------

The output buffer appends each group's code to its column's word, stages the
finished 64-bit halves and writes them into its column queue in the macro. A
queue of demand tokens, one for each ``code_demand``, gives the order in which
finished words leave. Towards the arbiter it drives ``ob_valid``, ``ob_data``,
``ob_col`` and ``ob_last``, and takes ``ob_ready``. ``ob_last`` marks the last
word of the pipe's tile row.

The token queue has 64 entries of 2 bits in two groups of 32. Each group
has its own ``clock_gate``, which opens only on a write into the group, so the
output buffer also takes ``scan_en`` for the gates' test enable.
