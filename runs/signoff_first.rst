First full sign-off
===================

The routed layout of :doc:`first_route` went through the whole sign-off
command in both modes at the slow, typical and fast corners (``-j 4``, about
an hour), and then through the project's own checks. Timing, clocks,
electrical limits, the grid, static drop, routing, DRC and LVS all passed on
the first run. Three checks failed, none of them on the layout.

=========================  ================================  ===============
Item                       Figure                            Limit
=========================  ================================  ===============
Setup, func, SS            +28.3 ps                          0
Hold, func, SS / TT / FF   +26.7 / +20.1 / +11.5 ps          0
Setup, func, TT / FF       +157.8 / +230.1 ps                0
Port register skew         20.1 / 13.7 / 12.0 ps             50 ps
(SS / TT / FF)
Clock latency, SS (mean)   365 ps
Clock slew at TT           21.6 ps                           60 ps
Static drop VDD / VSS      1.70% / 1.31% (11.9 / 9.2 mV)     3%
Power, workload at TT      151.8 mW (28.7 mW clock, 73.0 mW
                           register files, an estimate)
Router and deck DRC        0 / 0                             0
LVS (opens, shorts,        0                                 0
ports, wells)
=========================  ================================  ===============

The closest setup path is the one enable that does not come from a flop,
the compare of the read-return input with the first stage::

    setup/func/SS  0.028331 ns, rret_in_data[17] to
                   u_passthrough.u_rret_stage1[0].u_gate.u_icg/ENA
    hold/func/FF   0.011462 ns, u_pipe[0].u_slice.u_dec.select_at[3][4]$_DFFE_PP_/QN
                   to u_pipe[0].u_slice.u_dec.u_aligner.held_rest_s3[1]$_DFFE_PP_/SI

Failures
--------

``structure:unread_input`` failed on ``span_tlast``::

    1 unread inputs not listed under [[allow]] what = "unread_input": span_tlast

The interface leaves ``span_tlast`` unchecked, and the RTL gathers it into
its unused inputs on purpose, so the configuration now lists it with that
reason.

``crossings:unlisted/func`` found 35 crossings without an entry, from
``u_ring_regs.job_*`` to ``u_job.cfg_*``, and the entry for
``u_ring_regs.cfg_*`` matched nothing. The RTL now crosses a held copy of the
job registers, loaded only on an accepted start, in place of the visible
registers. The qualified entry names that copy, and both checks passed on a
partial run of ``structure`` and ``crossings`` on the same layout.

``record`` failed because ``runs/signoff.csv`` did not exist yet. The
figures are recorded once a run is final.

Own checks
----------

=============  ========================================  ======
Check          Figure                                    Result
=============  ========================================  ======
four-state     RTL, 0 of 522 samples unknown             pass
gated-flops    99.5%                                     pass
vt-share       1.6% SLVT                                 pass
scan-shift     17 of 17 chains, 28,973 flops             pass
power-ratio    idle 1.2%, partial 51.7%                  fail
port-clock     21.1 ps at slow, 11.0 ps at fast          pass
=============  ========================================  ======

The partial-load share misses its 45% limit as it did at placement. A pipe on
a raster op draws nearly what a blending pipe draws, so the share cannot fall
below 45% by layout alone. It stands in ``signoff/pending``.

What followed
-------------

The hold repair had kept 15 ps in hand, and sign-off read the worst hold
3.5 ps below the flow's own figure. Of the 5,798 shift paths under that
margin before repair, 2,082 ran between flops of one leaf and met hold by at
least 8 ps, so they were padded for the margin alone. :doc:`hold_margin` lowers the margin to what the figures support.

Not checked: the four-state check ran on the RTL, not on the routed netlist.
The register files' timing and power rest on their typical-only views and
are estimates.
