Hand-off reports against sign-off on scan_in[10] (release 1.5, 1.2 GHz grade)
==============================================================================

The hand-off reports of release 1.5 read the functional setup path from
``scan_in[10]`` to ``u_pipe[0].u_slice.u_comb.span_entry_pixels[13][19]`` at
-4.6 ps at SS, where sign-off reads +5.9 ps. We traced the path on release
1.5's routed layout (the release build of 369edb4, GDS SHA-256 bc6684d8) with
``scripts/path_trace.tcl``, in four sessions: the hand-off reports' timer and
the sign-off command's timer, each with the flow's parasitics (``6_final.spef``)
and with sign-off's own extraction (``parasitics/SS.spef`` of the sign-off run).
Every session reads the 1.2 GHz grade's functional constraints at SS alone.

.. code-block:: sh

   CHECK_RESULTS=<results> CHECK_SPEF=<spef> CHECK_SDC=constraints/blit_engine_1g2.func.sdc \
   CHECK_CORNER=SS TRACE_FROM='scan_in[10]' \
   TRACE_TO='u_pipe[0].u_slice.u_comb.span_entry_pixels[13][19]$_DFFE_PP_/SI' \
   <timer> -exit scripts/path_trace.tcl

Where the two readings part
---------------------------

The port's budget (500 ps) is set against the clock pin of a reference
register, which the constraints' helper picks in each session as the register
nearest the mean clock arrival. All four sessions find the same mean, 415.6 to
415.9 ps, but pick different registers, whose late arrival on the launch side
differs by several picoseconds.

.. list-table:: The path in ps, by session
   :header-rows: 1

   * - Session
     - Reference latency
     - Port to SI
     - Capture latency
     - Setup
     - Slack
   * - Hand-off timer, flow parasitics (the hand-off report)
     - 455.3
     - 224.1
     - 386.9
     - 14.2
     - -4.6
   * - Hand-off timer, sign-off parasitics
     - 454.5
     - 220.8
     - 386.6
     - 14.2
     - -0.8
   * - Sign-off timer, flow parasitics
     - 450.9
     - 224.1
     - 386.8
     - 14.2
     - -0.4
   * - Sign-off timer, sign-off parasitics, own session
     - 450.8
     - 220.8
     - 386.5
     - 14.2
     - +2.7
   * - Sign-off run (timing/func/SS/setup.rpt)
     - 447.6
     - 220.8
     - 386.5
     - 14.2
     - +5.9

So the 10.5 ps between the hand-off report and sign-off break down as:

- 7.7 ps in the reference register: the hand-off session takes
  ``u_pipe[0].u_slice.u_enc.u_line_store.kept[0][0]`` (455.3 ps late arrival),
  the sign-off run ``u_pipe[0].u_slice.u_dec.u_line.recent[0][144]`` (447.6 ps).
  Each session settles the near ties its own way, even two sessions of the
  same timer (450.8 ps in ours against 447.6 ps in the sign-off run), and the
  late arrival of the register it settles on lies 32 to 40 ps above the mean.
- 3.3 ps in the data path, from extraction alone (both timers agree on each
  parasitics file). By stage:

  ========================  ========  ========  =====
  Stage (to its output)     Hand-off  Sign-off  Diff
  ========================  ========  ========  =====
  port                      2.3       2.4       -0.1
  input_scan_in_10 (BUFx2)  25.0      24.6      0.4
  hold12382 (HB4xp67)       76.0      75.7      0.3
  hold12383 (HB2xp67)       43.3      43.0      0.3
  hold13906 (HB1xp67)       27.0      26.1      0.9
  hold15793 (HB1xp67)       24.2      23.7      0.5
  hold17125 (HB1xp67)       26.2      25.2      1.0
  ========================  ========  ========  =====

  The flow's extraction gives each short wire between the hold buffers a
  little more capacitance (0.86 fF against 0.75 fF on the last one), and the
  weak HB1xp67 stages turn that into 0.5 to 1.0 ps each.
- -0.4 ps in the capture clock, which the flow's parasitics make later.

The five hold buffers (196 ps) are there for FF hold against the 0 ps minimum
input delay, and the 500 ps functional budget leaves the path only what is left
of the 832 ps period after them.

Consequences
------------

The cause is general: every input and output budget is referenced to a register
that each timer picks for itself, and near ties can move the reference by up to
about 8 ps, in either direction. A path with less than about 12 ps of setup slack
can therefore read negative in one report and positive in the other. For the
two-pipe block's next base layout we would take two steps: hold repair keeps a
setup margin of at least 15 ps on port paths, so that the scan ports' hold
buffers stop short of the budget, and the hand-off reports take the reference
register that sign-off chose (from its effective constraints) in place of their
own pick. The one-pipe derivative runs at 1.0 GHz, where its port paths keep far
more than 12 ps, and its hand-off reports and sign-off are both required to read
0 or more.
