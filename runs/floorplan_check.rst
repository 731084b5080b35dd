Floorplan check
===============

``scripts/check_floorplan.py`` reads the placed DEF, the kit's LEF sizes and
``flow/config.mk``, and holds them to the floorplan and scan targets:
outline and utilization, register-file positions, orientations and channels,
keep-outs, pin edges and layers, scan chains and routing layers.

On the first placement of the complete design all 35 items passed.

To see it fail, the placed DEF was edited so that the low macro of pipe 0's
decoder pair faced west (``N`` in place of ``FN``) and stood 5 um below the
core edge. The check then failed three items and exited with 1::

    FAIL  pipe 0 register files flush with the core edge
    FAIL  pipe 0 dec_line pair faces one channel of at least 6 um: N/N, 10.00 um
    FAIL  no cell inside a register file's 2 um keep-out: 192 cells
    3 failed

Its first version also failed on good layouts, and each cause was fixed:
the scan inputs pass through port buffers and the chains through inverter
pairs that repair inserts, so chains are followed through buffers and
inverters; endcaps stand exactly 2 um from a macro, so the keep-out test
allows the placement grid's rounding.

Utilization floor in release 1.1
--------------------------------

The outline was sized for 53% utilization at RTL freeze and stays frozen.
Release 1.1 puts one clock gate on up to 128 bits of an enable, which takes
1,115 um2 of clock gates out of the netlist, and its placement starts at
51.7%. The first CI run on the release 1.1 design (0d78d64) failed the item
against its floor of 52% (the target less one point)::

    FAIL  utilization at placement from the 53% start: 51.7%

The floor is now 50%, since a netlist that shrinks after the freeze starts
lower in the same outline, while below 50% the outline would no longer fit
the design it was sized for. The ceiling stays at 70%. On a copy of the
1.1 placed DEF with every fifth standard cell removed the item fails::

    FAIL  utilization at placement from the 53% start at RTL freeze: 42.8%
