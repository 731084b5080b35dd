Final sign-off of release 1.4
=============================

``make signoff THREADS=4 SIGNOFF_ARGS=--record
CHECKS_DIR=/var/cache/blit_rel14c_checks`` from a clean checkout of commit
93385d5 into an empty build folder (``/var/cache/blit_rel14c``): synthesis to GDS of release 1.3, its views, the sign-off
command (signoff 1.6d) on ``signoff/blit_engine.toml``, its own checks and
pin contract; then the release 1.4 ECO on that database, its views, the
sign-off command on ``signoff/blit_engine_eco.toml``, its own checks, pin
contract and masks, and beside them the 17 mutants of the new terms. The
whole run took 133 min 11 s, with a CI run beside its first 3 minutes,
and ended with status 2, from the own check ``power_ratio`` alone (the
partial-load share, pending). Commit 93385d5 differs from c5f6c4f, whose
run is recorded below, only in CI's choice of interpreter (``.ci/run``),
which ``make signoff`` does not use; ``--record`` left ``runs/signoff.csv``
unchanged.

The rebuilt release 1.3 layout is release 1.3's (its final stage has the
same content hash), and the ECO layout's final DEF and netlist are byte for
byte those of the earlier runs of c5f6c4f and 9cd9771 below and of the
development build (SHA-256 edc0e813 and 41ff0ec7). Every figure in both
configurations' reports equals the c5f6c4f run's but the simulator's time
for the RTL check.

Release 1.3 configuration::

    SIGNOFF PASS blit_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its own checks passed except the partial-load share (51.0%, pending), and
the pin contract compared 1,196 pins, all equal to the plan.

Release 1.4 configuration::

    OPEN  frozen       16 of 17 items passed, 314 s
            fail layer/M1: 44 changes: _016939_ (VIA12 new at 192.483 107.541), _033735_ (VIA12 new
            at 191.943 107.955), ... and 39 more [open: tool: the frozen check counts each new VIA12
            of the ECO as a change on M1 ...]
    SIGNOFF OPEN blit_engine_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The one open item is a fault of the command, tried again in this run:
``frozen`` item ``layer/M1`` counts each of the 44 new VIA12 as an M1
change, since the router's DEF names each via by the layer that it leaves
(``NEW M1 ( x y ) VIA12``, as every ``VIA23`` is named by M2), while the M1
mask is unchanged (``make eco-masks``: only layers 20, 21, 25, 30, 35, 40,
45 and 50, that is M2 to M5 and V1 to V4, differ). It stands in
``signoff/pending`` with a reason that begins with 'tool:', and the
project's mask comparison stands in for it.

Every other check passed: equivalence with every register proved (ERROR bit
5 paired with ``spare_g96_dff_0`` through the reference netlist's name),
rtl, gatesim (24 of 24, the patched bench on the ECO netlist), bench 16 of
16, coverage 99.93% / 99.86%, mutants 100% / 100%, slack 42 of 42, clocks,
electrical, sdc, constrained, exceptions, crossings, structure, placement,
grid, routing, power (workload 128.96 mW, 72.8 mW of it register files, an
estimate), ir (2.588% worst, on VSS, 18.1 mV), DRC (the default draw, 0
violations), LVS and goals (cells added, removed, moved and resized 0, nets
rerouted 45 of at most 45).

Own checks of the ECO layout, its pin contract and masks::

    CHECK four_state PASS 0/523
    CHECK four_state_netlist PASS 0/523
    CHECK gated_flops PASS 97.6%
    CHECK vt_share PASS 2.1%
    CHECK scan_shift PASS 17/17
    CHECK power_ratio FAIL idle=2.8%,partial=51.0%
    CHECK port_clock_slow PASS 34.3ps
    CHECK port_clock_fast PASS 14.3ps
    pin-contract: 1196 pins compared, all equal to the pin plan
    mask_diff: 8 of 48 layers differ: 20/0 21/0 25/0 30/0 35/0 40/0 45/0 50/0

The 17 mutants of the new terms were all caught by the top testbench, and
the clean copy passed.

Figures
-------

==============================  ==================================  ===============  ==================================
Item                            Release 1.4                         Limit            Release 1.3
==============================  ==================================  ===============  ==================================
Setup, func, SS / TT / FF       +51.4 / +212.7 / +290.9 ps          0                +51.4 / +212.1 / +291.0 ps
Hold, func, SS / TT / FF        +18.0 / +12.6 / +8.8 ps             0                +18.0 / +12.6 / +8.8 ps
Input hold at FF, by group      span 16.4, ring 16.9, scan 17.2,    10 ps            span 16.5, ring 16.9, scan 17.3,
                                rret 19.0, cout 19.6, cin 20.1                       rret 19.1, cout 19.7, cin 20.2
Port register skew, SS          31.8 ps (own check 34.3 ps)         50 ps            31.8 ps (34.3 ps)
Full load, standard cells, TT   58.173 mW (own check)               58.2 mW          58.172 mW
Partial load, idle              51.0% (29.670 mW), 2.8%             45%, 15%         51.0%, 2.8%
Gated flops, SLVT share         97.6%, 2.1%                         90%, 32%         97.6%, 2.1%
Static drop VDD / VSS           2.544% / 2.588%                     3%               2.54% / 2.59%
Cells added, removed, moved,    0, 0, 0, 0; 45 nets rerouted        0; 45            n/a
resized; nets
Scan                            17 of 17 chains, 29,093 flops                        17 of 17, 29,092
Pins                            equal to the plan (1,196)                            equal to the plan
==============================  ==================================  ===============  ==================================

The input groups come from the sign-off command's own hold paths at FF
(``timing/func/FF/sta.tsv``), the least slack of any path that starts at a
port of the group.

Flow against sign-off
---------------------

The flow's final report of the ECO layout gives setup +39.0 ps at SS and
+288.9 ps at FF on ``clk``, and hold +9.4 ps at FF, its figures for the
release 1.3 layout too (``ring_clk`` setup 2,196.8 ps against 2,212.4, from
the ECO's own paths). Against sign-off the gaps are 12.4 ps of setup at SS,
2.0 ps of setup at FF and 0.6 ps of hold at FF. The flow has no typical
corner. The SS gap is above 5 ps for the reason that release 1.3's record
gives: the worst paths differ (the flow's is the encoder loop, sign-off's
pipe 1's blend mix), and on the same paths the extractions differ by 6 to
13 ps. The ECO changed none of these paths.

The earlier run of c5f6c4f
--------------------------

The same ``make signoff`` from a clean checkout of c5f6c4f (build
``/var/cache/blit_rel14b``, on a newly set-up machine, 144 min 10 s with
stopped DRC draws, DRC draws of the ECO layout and a CI run beside it,
status 2 from ``power_ratio`` alone) gave the same verdicts, layouts and
figures: release 1.3's configuration SIGNOFF PASS (28 checks), the ECO
configuration SIGNOFF OPEN with 28 checks passed and ``frozen`` open on the
same M1 item (384 s). CI on that commit stopped at the reference model's
tests on a machine whose first ``python3`` lacked pytest, which 93385d5
mends. ``--only frozen`` on that build, run again before the run above,
gave the same 44 items.

The earlier run of 9cd9771
--------------------------

The same ``make signoff`` from a clean checkout of 9cd9771 (build
``/var/cache/blit_rel14``, 129 min 23 s, status 2) built the same two
layouts and gave release 1.3's configuration SIGNOFF PASS (28 checks) and
the ECO configuration SIGNOFF FAIL: 26 checks passed, ``frozen`` open on the
same M1 item, and ``power`` and ``ir`` did not run, because the
configuration named the workload run ``test=workload`` where the patched
copy's bench runs carry the cases' folder and are named
``test=workload,cases=cases``. Commit 7231d5c corrected the name, and a
rerun of ``--only power,ir`` on that build passed both with the figures of
the run above. Between 9cd9771 and c5f6c4f,
the commits add the tools' notes, records and documents, the list of DRC
windows in the ECO's record script (``eco/record.py``) and that correction;
no source, flow or ECO step changed.

DRC draws of the ECO layout
---------------------------

Beside and after the run of c5f6c4f, every committed seed of
``scripts/drc.mk`` (26, 4, 32, 13, 27, 31, 19, 6, 7, 9, 205, 1, 3, 8, 10, 11
and 16) was drawn on the ECO layout of that build (byte for byte the final
run's), each with its own ``--out`` and two cores
(``make DRC_CONFIG=signoff/blit_engine_eco.toml`` on the seeds' report
targets). With the default draw of the sign-off run, all 18 draws passed,
and together they judged 377 of the 418 windows
(``runs/drc_draws_1_4.json``, written by ``scripts/drc_windows.py
--passed --expect runs/drc_draws_1_3.json``). Every seed drew the same
windows as on release 1.3 (seed 9 had not been drawn there). The 41 windows
never judged are::

    4, 8, 10, 15, 17, 21, 29, 32, 42-43, 51-52, 65, 74, 87, 109, 131, 153,
    176, 198, 260, 276, 307, 325, 329, 337-338, 340, 356, 360, 362, 373, 378,
    381-382, 395, 401, 404, 407, 416-417

The change reaches windows 217, 218, 238 to 241 and 260 to 263
(``eco/record.py``); the draws judged all of them but 260. To find a seed
for window 260, 63 further seeds (2, 5, 12, 14, 15, 17, 18, 20 to 25, 28
to 30, 33 to 70 and 201 to 210 but 205) were started on the release 1.3
layout of the same build and stopped once their windows were cut, as
*DRC windows of the sign-off draws* describes
(``runs/drc_stopped_1_4.json``, written by ``scripts/drc_windows.py
--unfinished``). None drew window 260, which no draw of the 80 seen on this
placement reached, while its nine neighbours that the change reaches were
drawn 11 to 28 times each. Window 260 is judged only by the router's own
check, which covers wire spacing but not the deck's other rules. This is a
record, not a target.
