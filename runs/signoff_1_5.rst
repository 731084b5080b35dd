Final sign-off of release 1.5
=============================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of
commit 369edb4 into an empty build folder (``/var/cache/blit_rel15``):
synthesis to GDS of the layout and its views, then the sign-off command
(signoff 1.6d) on ``signoff/blit_engine_1g2.toml`` and the own checks at
0.832 ns, the sign-off command on ``signoff/blit_engine.toml`` and the own
checks at 1.0 ns, both on the same layout, the pin contract, and beside them
the 17 mutants of release 1.4's terms. The whole run took 148 min 45 s, with a
CI run, the hand-off reports of both grades and DRC draws of the same layout
beside it, and ended with status 2, from the own check
``power_ratio`` of each grade alone (the partial-load share, pending).
``--record`` wrote the figures of both configurations into
``runs/signoff.csv``: the rows of ``blit_engine`` took the new layout's
figures, and those of ``blit_engine_1g2`` were added. The pin contract
printed ``pin-contract: 1196 pins and 40 supply shapes compared, all
equal``.

The layout is the one of the development build recorded in *The 1.2 GHz
grade*: its final DEF and GDS are byte for byte the same (SHA-256 a4035dcb
and bc6684d8), so the DRC draws made on that build judge this layout, and a
rebuild gives the same GDS now that its dates are fixed.

1.2 GHz grade::

    SIGNOFF PASS blit_engine_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

1.0 GHz grade::

    SIGNOFF PASS blit_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

==============================  ===================================  ===================================  ==================
Figure                          1.2 GHz grade                        1.0 GHz grade                        Target
==============================  ===================================  ===================================  ==================
Setup, ``clk``, SS / TT / FF    +5.9 / +96.8 / +147.3 ps             +173.9 / +264.8 / +315.3 ps          0 or more
Hold, SS / TT / FF              +15.5 / +14.3 / +9.0 ps              the same                             0 or more
Input hold at FF, by group      rret 13.5, cin 14.5, span 16.1,      the same                             10 ps
                                ring 18.9, cout 21.6, scan 24.9
Setup at SS, by input group     scan 5.9, span 16.0, cin 22.8,       scan 173.9, span 184.0, cin 190.8,   0 or more
                                rret 24.8, cout 39.2                 rret 192.8, cout 207.2
Port register skew at SS        36.5 ps (limit 41.6)                 36.5 ps (limit 50)                   5% of the period
Clock slew at TT                31.0 ps                              the same                             60 ps
Longest ``set_max_delay``       0.8 ns                               0.8 ns                               0.8 ns (1.2 GHz)
Bench, gate level               16 of 16, 24 of 24                   16 of 16, 24 of 24                   every run
Throughput                      5,983 px per 1,000 cycles            5,983                                5,970
Coverage, lines and branches    99.93% / 99.86%                      the same                             90%
Mutants, control                30 of 30, 20 of 20                   the same                             every one
Workload power at TT            155.07 mW (86.9 mW register files)   129.70 mW (72.8 mW register files)
Static drop                     2.010% VDD, 1.999% VSS               1.680% VDD, 1.665% VSS               3%
DRC, LVS, equivalence           0 violations, clean, full proof      the same
Own check power_ratio (TT)      70.813 mW; partial 50.9%, idle 2.9%  58.957 mW; partial 50.9%, idle 3.0%  76.8 mW at 1.2 GHz;
                                                                                                          45%, 15%
Gated flops, SLVT               97.6%, 7.2%                          the same                             90%, 32%
Scan                            17 of 17 chains, 29,093 flops        the same                             every chain
Four-state                      0 of 523 on RTL and netlist          the same                             0
Pins and supply pins            1,196 pins and 40 supply shapes      the same layout
                                equal to release 1.3's
Mutants of release 1.4's terms  17 of 17                             (one run)                            every one
==============================  ===================================  ===================================  ==================

The input groups come from the sign-off command's own paths
(``timing/func/FF/sta.tsv`` for hold, ``timing/func/SS/sta.tsv`` for setup),
the least slack of any path that starts at a port of the group. The closest
setup path of the 1.2 GHz grade is ``scan_in[10]`` into the first flop of its
chain in pipe 0's span queue, and the closest hold path is inside pipe 0's
decoder at FF. The closest register to the skew bound is the read-return
output stage (``u_passthrough.stage2[182]``), 36.5 ps ahead of the mean
arrival of 415.8 ps at SS.

GDS bytes
---------

Release 1.4's two builds of one layout gave GDS files that differed in 1,296
bytes. Walking both files record by record, the records line up exactly and
only the date fields differ: the BGNLIB record and all 215 BGNSTR records
each hold two dates, the time of the GDS merge (03:50:46 in one build,
08:17:06 in the other), and only the low bytes of hour, minute and second
changed, 6 bytes a record. No geometry, name or property record differs.
``scripts/gds_fixed_dates.py`` now sets every such date to 2000-01-01
00:00:00 right after the merge and changes no other byte. It refuses a file
that is not a complete GDS stream (a truncated file, data after ENDLIB, an
odd record length), which was seen once on each. Rewriting the two release
1.4 files gave the same SHA-256, and ``scripts/mask_diff.py`` found none of
the 48 layers changed by the rewrite. In release 1.5 the development build
and the release run, two separate builds, gave the same GDS byte for byte
(SHA-256 bc6684d8).

Flow against sign-off
---------------------

The flow's final report of the layout gives +4.6 ps of setup at SS and
+9.0 ps of hold at FF, against sign-off's +5.9 and +9.0 ps at 0.832 ns.

Hand-off reports
----------------

``make reports GRADE=1g2`` and ``GRADE=1g0`` on the development build of the
same layout. Their timer takes the flow's extraction and reads the scan
inputs' path at -4.6 ps of setup at SS in the 1.2 GHz grade, where sign-off
reads +5.9 ps on its own extraction; every other group of the 1.2 GHz grade
is positive (span +6.1, cin +10.5, rret +16.4, cout_tready +26.4 ps at SS),
and the 1.0 GHz grade reads +163.4 ps. Hold at FF in the reports: 9.0 ps
inside, span 17.3, cin 18.1, rret 16.2, ring 18.3, cout_tready 24.2 and scan
26.3 ps. Power of the 1.2 GHz grade's standard cells is 60.355, 70.813 and
92.660 mW at SS, TT and FF, with partial shares of 52.6%, 50.9% and 50.6%.

Mutants of release 1.4's terms
------------------------------

``scripts/run_mutants.sh`` in the run: the clean copy passed, and all 17
mutants were caught. Mutant 16 (a start judged without the stale
acknowledge) was caught by the top testbench's ``resets`` run and by the
handshake testbench's new ``start_in_stale_ack`` run.
