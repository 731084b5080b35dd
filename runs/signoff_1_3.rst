Final sign-off of release 1.3
=============================

``make signoff THREADS=4 SIGNOFF_ARGS=--record
CHECKS_DIR=/var/cache/blit_rel13c_checks`` from a clean checkout of commit
f5bc46a into an empty build folder (``/var/cache/blit_rel13c``): synthesis
to GDS, the hand-off views, the sign-off command (``-j 4``), the project's own
checks and the pin contract. The whole run took 54 min 23 s, with DRC draws
of the same build beside it in its last 20 minutes. The figures that the
command records went into ``runs/signoff.csv`` under ``blit_engine``. The
layout is the one that *Base layout of release 1.3* describes, and its final
DEF is byte for byte that of the development build whose hand-off reports
and analyses that record quotes (MD5 41ffab53).

Two earlier runs of the same kind did not give the release. Commit afe3b17
(leaves of 30 flops) passed every check of the command, but drew 58.486 mW
at full load. Commit 0f55644 (leaves of 40) failed the static drop on VSS
with 3.0177% and was stopped after that check. Both are in the base record.

Verdict::

    PASS  equiv        6 of 6 items passed, 218 s
    PASS  lvs          7 of 7 items passed, 334 s
    PASS  slack        42 of 42 items passed, 970 s
    PASS  bench        16 of 16 items passed, 1417 s
    PASS  ir           2 of 2 items passed, 1626 s
    PASS  routing      6 of 6 items passed, 2145 s
    PASS  clocks       16 of 16 items passed, 2539 s
    PASS  drc          3 of 3 items passed, 2799 s
    PASS  mutants      2 of 2 items passed, 2874 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS blit_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks and the pin contract::

    CHECK four_state PASS 0/523
    CHECK four_state_netlist PASS 0/523
    CHECK gated_flops PASS 97.6%
    CHECK vt_share PASS 2.1%
    CHECK scan_shift PASS 17/17
    CHECK power_ratio FAIL idle=2.8%,partial=51.0%
    CHECK port_clock_slow PASS 34.3ps
    CHECK port_clock_fast PASS 14.3ps
    pin-contract: 1197 rows of the pin plan equal the LEF's pins

The pin contract's count takes in the plan's column header, so it compared
all 1,196 signal pins. The partial-load share fails against the
specification's 45% and stands in ``signoff/pending``, so ``make`` ended
with status 2. Gated flops and the SLVT share leave the 153 spare flops and
the 2,448 spare cells out, as the floorplan document says.

Figures
-------

==============================  ==================================  ===============  ==========================
Item                            Release 1.3                         Limit            Release 1.2
==============================  ==================================  ===============  ==========================
Setup, func, SS / TT / FF       +51.4 / +212.1 / +291.0 ps          0                +27.5 / +210.8 / +288.2
Hold, func, SS / TT / FF        +18.0 / +12.6 / +8.8 ps             0                +27.3 / +16.5 / +10.5
Input hold at FF, by group      span 16.5, scan 17.3, ring 16.9,    10 ps (1.3)      10.5 or more
                                rret 19.1, cout 19.7, cin 20.2 ps
Port register skew, SS          31.8 ps (own check 34.3 ps)         50 ps            23.3 ps (own check)
Clock slew at TT                34.9 ps                             60 ps            30.8 ps (1.1)
Full load, standard cells, TT   58.172 mW                           58.2 mW (1.3)    58.197 mW
Partial load                    51.0% (29.669 mW)                   45%              51.3%
Idle                            2.8% (1.629 mW)                     15%              2.9%
Gated flops, SLVT share         97.6%, 2.1%                         90%, 32%         97.6%, 1.3%
Power, workload at TT           129.0 mW (72.8 register files)                       129.0 mW
Static drop VDD / VSS           2.54% / 2.59%                       3%               2.58% / 2.47%
Cells, synthesis                84,897 (84,676 logic)               153,000          84,897 (patched)
Cell area, routed               18,178.7 um2, utilization 54.7%                      18,042.6 um2
Wire                            768.0 mm                                             755.8 mm
DRC, LVS                        0 violations in the draw, LVS clean  0
Bench, throughput               16 of 16, 5,983 px per 1,000 cycles  5,970           16 of 16, 5,983
Coverage, lines / branches      99.93% / 99.86%                     90%              99.93% / 99.86%
Mutants, all / control          30 of 30 / 20 of 20                 26 / 14          30 of 30 / 19 of 20
Scan                            17 of 17 chains, 29,092 flops                        17 of 17
Pins                            equal to the plan from 1.2's LEF                     equal to 1.1's
==============================  ==================================  ===============  ==========================

Flow and sign-off timing
------------------------

The flow's final report times the routed layout at the slow and the fast
corner in one session, each with its own read of the extracted SPEF. The
hand-off reports time each corner in a session of its own. Worst slack of
``clk`` in the functional mode, ps:

======  ==============  ==============  ==========  ===================================
Check   Flow            Hand-off        Sign-off    Difference over 5 ps
======  ==============  ==============  ==========  ===================================
SS      +39.0 / +18.8   +39.0 / +18.8   +51.4 /     setup, 12.4 ps: another path
setup                                   +18.0
/ hold
TT      not timed       +208.3 / +13.0  +212.1 /    none
                                        +12.6
FF      +288.9 / +9.4   +285.0 / +9.4   +291.0 /    setup, 6.0 ps against the hand-off
                                        +8.8        report: the same path
======  ==============  ==============  ==========  ===================================

At SS the flow's worst setup path is the encoder loop of pipe 0
(``quant_residual[40]`` to ``recon_length[5]``, +39.0 ps), and sign-off's is
the blend mix of pipe 1 (``alpha_1[2][2]`` to ``mix_2[2][2][14]``, +51.4
ps), which the flow reads at +45.1 ps. On that path the two differ by 6.3 ps,
and on the encoder path sign-off reads at least +51.8 ps, so 12.8 ps or more
better than the flow. The uncertainty (30 ps) and the derates (5%) are the
same in both, so the gap is the extraction: the flow's own extraction rules
against sign-off's, on the encoder loop's long wires. At FF both time the
same path, ``span_tvalid`` into the decoder's ``dec_col_ready[2]``. The
flow's final report reads +288.9 ps and the hand-off report, which drives the
input with the fast corner's own buffer, +285.0 ps. Sign-off reads +291.0
ps. Hold agrees within 1 ps at every corner.

Static drop
-----------

The worst drop of both rails stands in the top core row at (61.3, 180.1) um,
in the channel between the two decoder line stores of pipe 0, at the buffers
of the read-return inputs (VDD at ``input1489`` of ``rret_in_data[125]``,
VSS at ``input1578`` of ``rret_in_data[205]``). The bus enters from the north
above that channel, so its input buffers and their hold buffers stand in its
top rows, where the rails reach the grid through few straps. ``DROP_VOLTAGES``
``scripts/drop_point.tcl`` on sign-off's voltages and the workload
activity give 0.520 mW for the cells within 10 um (VDD). The two
register-file clock buffers there (29.7 and 29.1 uW) now stand 9 um lower
at y = 171.0 um, and the largest cells in the top rows are read-return input
buffers of about 3 uW each. Release 1.2 read 2.58% and 2.47% at the
register-file clock buffer in the same spot.

DRC draws
---------

The default draw of this run judged 84 windows and found no violation. The
project's further draws of the same layout are in ``runs/drc_windows.rst``
(section "On release 1.3").
