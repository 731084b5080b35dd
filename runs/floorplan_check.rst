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
