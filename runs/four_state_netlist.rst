Four-state check on the final netlist
=====================================

The four-state check had run on a netlist only once, on the first placed
design, where 437 of 522 samples had an unknown control output
(:doc:`own_checks`). Since then it had run on the RTL alone. It now runs on
the final netlist as well, as ``four-state-netlist`` in the own checks of
``make signoff``, with the same harness and the same verdict as the RTL run.
We ran it on a copy of the routed netlist of the release build (f620011).

Causes of the unknowns
----------------------

The placed netlist of that first run showed two classes of unknown outputs,
and both were mended at their cause before the final layout was built:

========================  ==========================================  ===============================
Outputs                   Cause                                       Fix
========================  ==========================================  ===============================
``cout_tlast``,           the arbiter's output slice had no reset     reset with ``cout_tvalid``
``cout_tdest``                                                        (RTL)
``scan_out``, 8 of 17     each chain ended on a data flop without     ``scan_out`` gated with
bits                      a reset, shown in functional mode           ``scan_en`` (:doc:`scan_out_gate`)
========================  ==========================================  ===============================

On the final netlist nothing else shows. Every core control output is known
from the second ``clk`` edge in reset, and the ring outputs from the first
``ring_clk`` edge, since they are one register stage behind inputs that the
harness holds idle::

    four_state_netlist: netlist, 0 of 523 samples with an unknown control output, 0 errors after reset
    CHECK four_state_netlist PASS 0/523

The harness now judges the core outputs from the second edge in reset, where
the interface document (*Reset at the ports*) says the ports close, instead of
the third, so one more sample is taken. Judging from the first edge fails the
RTL and the netlist alike, with every core output but ``scan_out`` unknown at
1 ns.

================================  ================  ================
Run                               Samples unknown   Result
================================  ================  ================
first placed netlist (old)        437 of 522        fail
final netlist, harness as it was  0 of 522          pass
final netlist, from second edge   0 of 523          pass
RTL, from second edge             0 of 523          pass
================================  ================  ================

What stays unknown
------------------

Most state of the block has no reset, by design. A probe of every flop of
the netlist, not kept, found 26,777 of 28,974 flops still unknown after 400
idle cycles: 13,018 in each pipe, 395 in the router (its input slice and FIFO
write stage), 260 in the arbiter (``cout_tdata`` and the skid word), 51 job
registers in the core and 35 held job registers in the ring. The register
files' contents and read data stay unknown until written and read. None of
them reaches a control output while the block is idle, and each is loaded
before it is used. ``cout_tdata``, ``ring_out_data`` and ``rret_out`` are
data outputs and are not judged. The kit's cell models added no unknown of
their own: the scan flops select ``D`` while ``scan_en`` is low, and every
clock gate is forced open in reset.

Check on a bad input
--------------------

``tests/checks/unreset_flop.py`` writes a copy of the netlist in which the
``cout_tvalid`` flop takes its data from its own output, so no reset reaches
it. The check fails on it::

    four_state_netlist: tb/four_state/four_state_tb.sv:174: unknown core control output at 13000: span_tready 0 cin_tready 0 cout_tvalid x cout_tlast 0 cout_tdest 000 ...
    four_state_netlist: netlist, 438 of 523 samples with an unknown control output, 427 errors after reset
    CHECK four_state_netlist FAIL 438/523

A missing netlist fails as ``CHECK four_state_netlist FAIL no-run``.

Router and arbiter unit testbench
---------------------------------

In the four-state simulator the bench failed three checks at the first
clock edge, before the port flops had cleared::

    FAIL 1000: cin_tready low in reset
    FAIL 1000: cin_tready low with no job
    FAIL 1000: cout_tvalid low in reset

From a start with every variable at 1 or at random in Verilator it failed
the same checks and more: a hold check across the reset (``cout payload
held`` at 2 ns), and a FIFO write and a tag error counted at the first edge
from the start state of ``fifo_wr`` and ``err_tag``. The bench now judges the ports closed on every edge after one
that saw ``rst`` or ``rst_early``, counts its monitors from the first such
edge, drops the hold rule on an edge in reset, checks ``cout_tlast`` and
``cout_tdest`` at 0 with ``cout_tvalid``, and ends a failing run in an error.

=======================================  ==============  ==============
Run                                      Before          After
=======================================  ==============  ==============
four-state, seeds 1 to 6                 3 errors        pass
Verilator, zero start, seeds 1 to 6      pass            pass
Verilator, ones start, seeds 1 to 6      fail            pass
Verilator, random start, seeds 1 to 6    fail            pass
=======================================  ==============  ==============

On copies of the arbiter it fails in four states: without the sideband reset
with 11 errors (``cout_tvalid, tlast and tdest low in reset`` from 2 ns), and
with ``cout_tvalid`` cleared on ``rst`` alone with 3 errors (``ports closed
on the early reset stage``).

Not run
-------

``make signoff`` was not run as a whole. The two four-state targets ran on
their own, the netlist one on a copy of the release build's routed netlist.
