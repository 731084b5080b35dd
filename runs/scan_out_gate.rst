Scan output gate
================

The four-state check of the placed netlist found eight of the seventeen
``scan_out`` bits unknown after reset in functional mode, because each shows
the last flop of its chain, and eight chains ended on data registers without a
reset. The stitching now ends every chain in an ``AND2x2`` of the last flop's
output and ``scan_en``, followed by a port buffer, so ``scan_out`` is low
whenever ``scan_en`` is low and passes the chain in shift.

On the next placement the floorplan check passed all its items, with every
chain traced through its gate to its port, and both equivalence proofs ended
with exit status 0 (the functional netlists leave ``scan_out`` out). Setup at
placement stayed at +35.8 ps. The four-state check has not been run again on
this netlist.
