Start-refused ECO on the release 1.3 layout
===========================================

Release 1.4 changes three things in the ring registers (interface, section
"Registers"): done is cleared by every start that finds the block not busy,
ERROR bit 5 records a start refused for a pending error and itself refuses
later starts, and ID reads 0x424C5402. The change is made in the metal and
via layers alone, from the spare cells of the routed release 1.3 database,
with nothing added, removed, moved or resized. The 1.3 sources, flow and
scripts are unchanged, so ``make`` still rebuilds the 1.3 database, and the
RTL, bench, interface and specification changes are the patch
``eco/start_refused.patch``, which ``make eco-source`` applies to a copy
under ``build/eco/src``.

The figures below come from the final sign-off run of release 1.4 (run
record *Final sign-off of release 1.4*), a ``make signoff`` from a clean
checkout of 93385d5, which rebuilt the 1.3 database and then the ECO. The
development runs on the database of release 1.3's own sign-off gave the same
ECO layout.

Steps
-----

``make eco`` runs these steps, each saving a database in
``build/orfs/results/asap7/blit_engine/eco``:

1. Plan (``eco/plan.py``). The routed netlist is simulated on 16,384
   constrained random lanes (served writes and reads of every register
   address, resets, each handshake state and pending errors), and each signal
   that the change needs is written from register names and ports and
   matched against every net: the all-zero test of ERROR bits 4 to 0, the
   start write, not busy, the ERROR write, ``ring_in_data[5]``, the ring reset,
   the ID read select, the read select and the ERROR address. Nets wired
   above M5 are taken last, and where several nets carry a signal the one
   driven nearest the ring registers is taken. Registers and pins are found
   by name: the D pins of ``done`` and of ``out_data[0]``, ``[1]`` and ``[5]``
   of the ring node, the single load of the all-zero net (the start rule's
   gate), the clock gate of the job registers' held copy (whose enable is a
   second copy of the start rule), the ring clock leaf and scan enable of
   ``done`` and the scan chain after it. Each new cell then takes the nearest
   free spare of its kind, and the scan multiplexer takes the new flop's own
   group.
2. Connect (``eco_1_connect.odb``). The plan's edits: each used spare input
   leaves its tie net for its logic net, each output gets a new net, and
   seven pins of the logic move to the new nets. The other inputs of a used
   spare stay tied.
3. Route (``eco_2_route.def``, ``eco_3_splice.odb``). The router moves
   neighbouring wires when it routes a few nets, so it works on a scratch copy
   read from DEF in which every net whose pins did not change has its wires
   turned into special wiring (102,631 nets). The 45 nets whose pins changed
   lose their wires and are routed on M2 to M5 (the clock net on M4 and M5),
   with 0 violations, and ``eco/splice_def.py`` puts their new wiring into
   the DEF of step 2, whose every other line stays as it was.
4. Final report, extraction, GDS and pictures, as for the start, then the
   record (``eco/record.py``), which compares the start and ECO DEF cell by
   cell and net by net and fails on any other change.

The whole ECO takes about 80 s at 4 threads.

The change in gates
-------------------

=================  ================================  ==================================================
Group and cell     Function                          Inputs
=================  ================================  ==================================================
g96 NAND2          any ERROR bit set (6 bits)        all-zero of bits 4:0, bit 5's QN
g96 INV            all six ERROR bits zero           the NAND2; drives the start rule's gate
g83 NAND2, INV     clock enable of the job copy      the job copy gate's enable, bit 5's QN
g96 NAND2          not (start on an idle block)      start write, not busy
g84 NAND2, g96     done's next state                 done's old next state, the start on an idle block
INV
g84 NAND2, INV     bit 5 cleared                     ERROR write, ``ring_in_data[5]``
g96 OAI22, g83     bit 5 held or set                 bit 5's QN, its clear, the idle start, all zero
INV
g96 NOR2           bit 5's next state                ring reset, the OAI22 inverted
g96 AO22, INV      scan multiplexer                  scan enable, ``done``'s QN, the next state
g96 DFFHQN         ERROR bit 5                       ring clock leaf 7
g97 NAND2, INV     response bit 0 (ID bit 0 to 0)    old next state, the ID read select
g97 INV, NAND2     response bit 1 (ID bit 1 to 1)    old next state, the ID read select
g96 NOR2, g97      response bit 5 (ERROR read)       ERROR address, bit 5's QN, read select, old next
AOI21, g84 INV                                       state
=================  ================================  ==================================================

22 spare cells of four groups are used: 10 of g96, 5 of g97, 4 of g84 and 3
of g83 (415.5 um of new and rerouted wire in all). The new flop is
``spare_g96_dff_0``, clocked from ``clknet_leaf_7_ring_clk`` as ``done`` and
the ERROR bits are, and reset by the ring reset through its data input as
the other ring registers. It joins the ring clock's scan chain (chain 16)
after ``done`` and before ``start_request``, through the group's AO22 and its
inverter, so that chain has 200 flops. No cell is left without a load, and no
hold buffer was needed: the closest new path is the scan path into
``start_request``, +24.4 ps of hold at FF, in the shift mode.

Changed paths
-------------

``make eco-paths`` (``eco/paths.tcl``) reports the worst setup and hold path
through every output of a used spare and every moved pin, in both modes at
SS, TT and FF, with the sign-off constraints and the ECO layout's SPEF. The
figures below (ps) come from running it on the final sign-off build of
release 1.4. Setup is the func mode's, and shift mode's setup is larger still
(its clock is 10 ns). A "none" marks a pin with no timed path: the scan
multiplexer's inverter sees only ``scan_en``, which case analysis holds in
each mode, and the bit 5 logic has no path in the shift mode, where the
flop takes its scan input. Every path meets setup and hold at every corner
in both modes with no buffer: the closest is the scan path into the new
flop, +24.4 ps of hold at FF, and then the new flop's output into
``start_request``'s scan input, +28.3 ps.

==============================================  ========  ========  ========  =======  =======  =======  =========
Pin                                             Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF   Shift FF
==============================================  ========  ========  ========  =======  =======  =======  =========
``spare_g96_nand2_1/Y``                           4376.4    4524.1    4603.8    153.4    103.4     74.1       78.3
``spare_g96_inv_1/Y``                             4376.4    4524.1    4603.8    153.4    103.4     74.1       78.3
``spare_g96_nand2_0/Y``                           2322.0    2485.5    2579.6    129.2     88.1     59.7       59.7
``spare_g84_nand2_0/Y``                           2231.3    2424.6    2530.9    129.2     86.1     59.7       59.7
``spare_g96_inv_0/Y``                             2231.3    2424.6    2530.9    129.2     86.1     59.7       59.7
``spare_g84_nand2_1/Y``                           2310.7    2476.9    2571.3    153.7    102.0     69.5       none
``spare_g84_inv_0/Y``                             2310.7    2476.9    2571.3    153.7    102.0     69.5       none
``spare_g96_oai22_0/Y``                           2310.7    2476.9    2571.3    130.8     87.6     62.2       none
``spare_g83_inv_1/Y``                             2310.7    2476.9    2571.3    130.8     87.6     62.2       none
``spare_g96_nor2_0/Y``                            2310.7    2476.9    2571.3    104.0     68.6     48.7       none
``spare_g96_mux_inv_0/Y``                           none      none      none     none     none     none       none
``spare_g96_mux_ao22_0/Y``                        2310.7    2476.9    2571.3    104.0     68.6     48.7       24.4
``spare_g96_dff_0/QN``                            4428.4    4559.7    4630.6     64.6     43.3     28.3       28.3
``spare_g96_dff_0/D``                             2310.7    2476.9    2571.3    104.0     68.6     48.7       24.4
``spare_g83_nand2_1/Y``                           2410.3    2548.1    2625.0    187.7    131.9     96.1       96.1
``spare_g83_inv_0/Y``                             2410.3    2548.1    2625.0    187.7    131.9     96.1       96.1
``spare_g97_nand2_0/Y``                           2253.6    2437.5    2538.6    107.3     71.4     47.8       47.8
``spare_g97_inv_0/Y``                             2253.6    2437.5    2538.6    107.3     71.4     47.8       47.8
``spare_g97_inv_1/Y``                             2265.3    2445.5    2546.1    111.2     75.3     48.6       48.6
``spare_g97_nand2_1/Y``                           2265.3    2445.5    2546.1     93.0     62.2     38.6       38.6
``spare_g96_nor2_1/Y``                            2440.2    2566.9    2639.6    148.4    101.0     69.5       69.5
``spare_g97_aoi21_0/Y``                           2241.8    2429.0    2534.8    136.7     95.3     65.7       65.7
``spare_g84_inv_1/Y``                             2241.8    2429.0    2534.8    136.7     95.3     65.7       65.7
``_108670_/B``                                    4376.4    4524.1    4603.8    162.6    110.1     78.3       78.3
``clockgate$_1/ENA``                              2410.3    2548.1    2625.0    187.7    131.9     96.1       96.1
``u_ring_regs.done$_DFFE_PP_/D``                  2231.3    2424.6    2530.9    129.2     86.1     59.7       59.7
``u_ring_regs.start_request$_DFFE_PP_/SI``        4718.5    4759.3    4783.2     64.6     43.3     28.3       28.3
``u_ring_node.out_data[0]$_DFF_P_/D``             2253.6    2437.5    2538.6    107.3     71.4     47.8       47.8
``u_ring_node.out_data[1]$_DFF_P_/D``             2265.3    2445.5    2546.1     93.0     62.2     38.6       38.6
``u_ring_node.out_data[5]$_DFF_P_/D``             2241.8    2429.0    2534.8    136.7     95.3     65.7       65.7
==============================================  ========  ========  ========  =======  =======  =======  =========


Nets and masks
--------------

The 45 nets whose pins changed are the only nets whose wiring differs from
release 1.3 (``eco/record.py``, which fails on any other difference): 22 new
nets, the 17 nets that the new cells read or that give up a pin, and the
tie nets of the six spare rows that gave up inputs. Together they carry
415.5 um of wire, against 142.2 um before. No cell was added, removed, moved
or resized. No net has wire on M1 (the DEF names M1 only as the bottom of
each VIA12).

==========================  =====  ==========  ==========  ====================
Net                         New    Start (um)  ECO (um)    Metal of the new wire
==========================  =====  ==========  ==========  ====================
``_016939_``                no           2.05        2.43  M2 M3
``_033735_``                no          14.67       19.03  M2 M3 M4
``_034003_``                no           3.89        9.81  M2 M3 M4
``_034078_``                no           7.56       13.88  M2 M3 M4
``_034168_``                no          31.24       31.51  M2 M3 M4 M5
``_034176_``                no           1.94       13.61  M2 M3 M4 M5
``_034323_``                no           0.72        7.81  M2 M3 M4 M5
``_051082_``                no           7.74       12.87  M2 M3 M4
``_051089_``                no           0.22        7.58  M2 M3 M4
``_084764_``                no          14.27       21.33  M2 M3 M4
``_084843_``                no           1.05       11.53  M2 M3 M4
``clknet_leaf_7_ring_clk``  no          12.40       11.95  M2 M3 M4 M5
``eco_done_d``              yes          0.00        1.80  M2 M3
``eco_done_n``              yes          0.00       14.31  M2 M3 M4 M5
``eco_error_nonzero``       yes          0.00        1.13  M2
``eco_error_zero``          yes          0.00        6.81  M2 M3 M4
``eco_job_enable``          yes          0.00        5.85  M2 M3 M4
``eco_job_enable_n``        yes          0.00        0.97  M2
``eco_read0_d``             yes          0.00        3.07  M2 M3 M4
``eco_read0_n``             yes          0.00        1.30  M2
``eco_read1_d``             yes          0.00        8.73  M2 M3 M4
``eco_read1_n``             yes          0.00        1.58  M2 M3
``eco_read5_d``             yes          0.00       13.39  M2 M3 M4 M5
``eco_read5_n``             yes          0.00       17.08  M2 M3 M4 M5
``eco_refused_clear``       yes          0.00       16.16  M2 M3 M4
``eco_refused_clear_n``     yes          0.00        0.97  M2
``eco_refused_d``           yes          0.00        0.72  M2 M3
``eco_refused_keep``        yes          0.00       15.46  M2 M3 M4
``eco_refused_keep_n``      yes          0.00       15.70  M2 M3 M4 M5
``eco_refused_n``           yes          0.00       19.57  M2 M3 M4
``eco_refused_next``        yes          0.00        0.52  M2 M3
``eco_refused_read``        yes          0.00       17.96  M2 M3 M4 M5
``eco_scan_enable_n``       yes          0.00        0.38  M2
``eco_start_idle_n``        yes          0.00       15.80  M2 M3 M4 M5
``net10569``                no           0.23        5.31  M2 M3 M4
``net12172``                no           0.52        9.60  M2 M3 M4
``net13015``                no           0.52        1.67  M2 M3
``net5365``                 no          29.21       36.42  M2 M3 M4
``net9777``                 no           0.22        6.39  M2 M3
``spare_g83_tie_1``         no           2.20        2.23  M2 M3
``spare_g84_tie_1``         no           2.20        2.45  M2 M3
``spare_g96_tie_0``         no           2.47        2.63  M2 M3
``spare_g96_tie_1``         no           2.20        1.35  M2
``spare_g97_tie_0``         no           2.47        2.57  M2 M3
``spare_g97_tie_1``         no           2.20        2.31  M2 M3 M4
==========================  =====  ==========  ==========  ====================

The masks that differ, from the XOR of every layer of the two GDS files
(``eco/mask_diff.py`` on the final sign-off build, which ``make eco-masks``
runs), are the ones a fab would cut again for release 1.4:

=====  =======  ==============  ===========
Mask   Layer    Polygons        Area (um2)
=====  =======  ==============  ===========
M2     20/0     851               1.330
V1     21/0     193               0.063
V2     25/0     248               0.080
M3     30/0     624               2.710
V3     35/0     154               0.067
M4     40/0     316               4.582
V4     45/0     48                0.028
M5     50/0     78                1.054
=====  =======  ==============  ===========

The other 40 layers of the GDS, every base layer, M1, V5 to V8 and M6 to M9
with the upper power grid among them, are identical. The script was seen to
fail once, when M5 (50/0) was left out of the layers allowed to differ.

Attempts that failed
--------------------

- The first plan took a clock gate's enable (the ring reset or a write to
  OP) as the ring reset, because the random draws addressed OP too rarely to
  tell them apart. Equivalence then showed bit 5's next state differing. The
  draws now spread over every address. A one-off simulation of bit 5's next
  state against its equation on 16,384 lanes of the new ECO netlist, not
  kept in the project, found no differing lane, and equivalence then passed.
- The first plan gated only the start rule's gate, and missed the second
  copy of the rule in the enable of the job copy's clock gate, so 35 job
  registers could load on a start with only bit 5 set. Equivalence listed
  them, and the plan now gates that enable too (two more cells).
- Equivalence pairs registers by name. With the new register held in
  ``spare_g96_dff_0`` and called ``u_ring_regs.error[5]`` in the patched
  synthesis, 40 registers could not be proved. Renaming the layout's cell
  made the frozen check count one cell removed and one added, which the
  goals forbid. The reference netlist now gives that register the spare's
  name (``eco/eco.mk``, step ``eco-synth``), and equivalence proves every
  register. The rtl check pairs it with the RTL unaided.
- The first sign-off configuration listed the layers that the change needs
  under ``[frozen] layers``. The command holds the layers listed there, so
  all eight failed. The configuration now holds V0, M1 and V5 to M9. Of
  these, M1 fails on every new VIA12, whose M1 enclosure lies on a cell's M1
  pin, while the M1 mask is unchanged (section *Nets and masks*). That item
  stands in ``signoff/pending`` as a fault of the command.
- The first choice of the scan enable was ``done``'s own enable net, which
  is wired on M6; routing it again would have changed M6. The plan now takes
  the nearest ring register's enable net that lies on M5 or below.
