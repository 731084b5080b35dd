Own sign-off checks
===================

Six targets of the specification are not measured by the sign-off command, so
the project checks them with its own scripts. ``make own-checks`` runs all of
them from ``scripts/checks.mk`` and fails when any one fails or cannot run.
Each script prints one line ``CHECK <name> PASS|FAIL <figure>`` and exits
non-zero on a miss, a missing or unread input, or a run that ends early.
Builds and logs go to ``/var/cache/blit_checks``.

=============  =============================================  ==================
Target         Measured on                                    Limit
=============  =============================================  ==================
four-state     RTL and final netlist, from an unknown start   no unknown control
                                                              output after reset
gated-flops    final DEF                                      at least 90%
vt-share       final DEF                                      at most 32%
scan-shift     final netlist, kit cell models                 17 of 17 chains
power-ratio    final DEF, SPEF and netlist activity           idle 15%,
                                                              partial 45%
port-clock     final DEF and SPEF, slow and fast corners      report only
=============  =============================================  ==================

Inputs default to the final results of the build (``6_final.def``,
``6_final.v``, ``6_final.spef``). Before routing they are pointed at the placed
design with ``CHECK_DEF``, ``CHECK_NETLIST`` and ``CHECK_SPEF=placement``, which
estimates parasitics from the placed cells.

Results on the placed design
----------------------------

The first placement of the complete design (88,885 synthesized cells, 17
stitched chains) was checked with placement parasitics.

=============  ==============================================  ======
Check          Figure                                          Result
=============  ==============================================  ======
four-state     RTL: 0 of 522 samples unknown                   pass
four-state     placed netlist: 437 of 522 samples unknown      fail
gated-flops    28,859 of 28,993 flops behind a gate, 99.5%     pass
vt-share       13,535 of 103,406 cells SLVT, 13.1%             pass
scan-shift     17 of 17 chains, 28,973 flops                   pass
power-ratio    idle 0.8%, partial 51.3%                        fail
port-clock     no clock tree in the placed design              no run
=============  ==============================================  ======

The power figures are standard-cell power at the typical corner, over each
run's steady-state window:

========  ===============  ==========  ==========  ===========
Run       Window (ns)      Cells (mW)  Clock (mW)  Share
========  ===============  ==========  ==========  ===========
workload  146 to 12,467    60.10       11.61       100%
partial   143 to 12,456    30.85       5.89        51.3%
idle      175 to 3,175     0.49        0.06        0.8%
========  ===============  ==========  ==========  ===========

The register files are left out. Their own figures come from an abstract model
and are estimates.

These figures predate the clock tree. The tree's trunk above the clock gates
runs in every run, so the idle share will rise once it is built, and the
figures must be taken again on the final database.

Partial load
------------

The partial run misses its 45% limit by 6.3 points. Split by instance name,
pipe 1's registers draw almost nothing in that run (0.21 mW against 14.75 mW
in the workload), and the logic that synthesis left without a hierarchical name
halves (14.35 mW against 28.45 mW), so the gating of the idle pipe works. Pipe
0 on a raster op, however, draws what it draws on a blend (14.34 mW against
14.71 mW): the decoder and the encoder run at full rate in both, and the
combine step saves only 0.25 mW. With one pipe at half the workload, the
pass-through bus (1.6 mW in both runs) and the port logic already put the
partial run over 45%. The limit can only be met if a pipe on a raster op draws
clearly less than one that blends, which the RTL does not yet do.

Four-state check
----------------

The harness holds every input at its idle value, so an unknown control output
can only come from state that the reset does not reach. Outputs are sampled on
every falling edge from the third edge of each clock in reset on, and
assertions of the design are judged from the same time. The core outputs are
now judged from the second ``clk`` edge, and the final netlist is checked
too (:doc:`four_state_netlist`).

The first run on the RTL failed in 437 of 522 samples::

    unknown core control output at 13000: span_tready 0 cin_tready 0
        cout_tvalid 0 cout_tlast x cout_tdest xxx
    CHECK four_state FAIL 437/522

``cout_tlast`` and ``cout_tdest`` left the output slice of the arbiter, which
had no reset. Once they were reset with ``cout_tvalid``, the RTL passed.

The placed netlist, built before that change, still fails, and not only on
those two outputs. ``scan_out`` shows the last flop of each chain, which in
eight chains is a data register without a reset, so eight of the seventeen
bits stay unknown in functional mode::

    scan_out 11011xxxxxxx1110x
    CHECK four_state FAIL 437/522

Ending each chain on a flop that the reset clears, or gating ``scan_out`` with
``scan_en``, would remove this. Until one of them is done the check fails on
every stitched netlist.

Scan shift check
----------------

The chain lengths are taken from the stitching report of the placement, and
the netlist is simulated with the kit's cell models and both clocks at 100 MHz,
``scan_en`` high and both resets inactive. Random bits enter every chain, and
each chain must return them exactly its length later. Every SDFH flop drives
the next one from its QN output, so a chain of odd length returns the pattern
inverted. On the placed netlist all 17 chains passed, seven of them inverted.

To see it fail, ``tests/checks/broken_chain.py`` tied the shift input of one
flop in chain 5 low in a copy of the placed netlist::

    scan chain 5 never returns its pattern (61 of 129 bits differ at length 1803)
    CHECK scan_shift FAIL 16/17

Gated flops and SLVT share
--------------------------

A flop counts as gated when its clock pin reaches a clock gate through buffers
and inverters only, and a gate whose enable is tied counts as no gate. The
SLVT share leaves out fill and decap cells (LEF class ``CORE SPACER``), taps
and the register files, and counts tie cells. Both checks failed on the small
block in ``tests/checks/ungated_slvt.def``, where one of four flops is gated and
three of seven cells are SLVT::

    CHECK gated_flops FAIL 25.0%
    CHECK vt_share FAIL 42.9%

Power ratio check
-----------------

Each run is simulated twice on the netlist with the same seed and a random
start of every cell: once in full, which must pass and prints the window, and
once stopped at the window's end with activity recorded from its start. The
simulator records nets only, so ``scripts/saif_pins.py`` gives every cell pin
the activity of its net. A window file whose idle window was 1,000 ns short of
the recorded activity (``tests/checks/power_windows_short_idle.txt``) was
refused::

    /var/cache/blit_checks/power/idle.pins.saif covers 3000 ns, its window 2000 ns
    CHECK power_ratio FAIL no-run

The placed design itself fails on its partial share, as above.

Port clock report
-----------------

For each interface the script follows paths from its input ports to the first
registers and back from its output ports to the last, and reports the spread
of their clock insertion delay and the largest distance from the mean arrival
of their clock, which is the reference of the port budgets. The bound on that
distance is judged by sign-off's clock check, so this report fails only where
it cannot measure. On the placed design it refused to run::

    port_clock_slow: clk drives 206 pins directly, so no clock tree is built
    CHECK port_clock_slow FAIL no-run

It has not yet run on the project's own clock tree. On a trial tree built on a
copy of the placed database with stock settings, with placement parasitics, it
gave:

=========  =========  =================  =================
Interface  Registers  Spread slow (ps)   Skew slow / fast
=========  =========  =================  =================
span       3,298      47.7               27.8 / 32.0
cin        268        22.1               27.2 / 21.3
cout       134        7.2                17.6 / 12.2
rret       585        19.8               23.7 / 20.9
ring       91         8.0                5.0 / 3.4
=========  =========  =================  =================

What was not run
----------------

No check has run on a routed database or extracted parasitics, since none
exists yet. The four-state check was not run on a netlist built after the
arbiter's reset change.
