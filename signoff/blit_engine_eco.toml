# Sign-off of release 1.4: the start-refused change, made as a metal-only ECO
# from the spare cells of the routed release 1.3 layout
include = "signoff/blit_engine.limits.toml"
design = "$build/eco/design.json"
# The constraint audit of the routed layout runs single-threaded over 240,000
# instances and took more than the 60 minutes that a patience of 3 allows
# (81% of the ports done when it was stopped); 6 allows two hours.
patience = 6

[vars]
build = "build"

# The patched RTL's synthesis is the netlist that equivalence compares with,
# with ERROR bit 5's register under the name of the spare flop that holds it
# in the layout (eco/eco.mk, step eco-synth).
[files]
synth = "$build/eco/synth/blit_engine_reference.v"
def = "$build/orfs/results/asap7/blit_engine/eco/6_final.def"
gds = "$build/orfs/results/asap7/blit_engine/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/blit_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blit_engine.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

# The job handshake with a reset next to the acknowledge, at the block's ports
[[extra_bench]]
top = "handshake_tb"
files = ["$build/eco/src/tb/bench_pkg.sv", "$build/eco/src/tb/ring_host.sv", "$build/eco/src/tb/span_source.sv",
         "$build/eco/src/tb/compressed_source.sv", "$build/eco/src/tb/compressed_sink.sv",
         "$build/eco/src/tb/read_return_checker.sv", "$build/eco/src/tests/handshake_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ack_with_core_reset", "+test=core_reset_after_ack", "+test=ring_reset_after_ack"]

[[allow]]
what = "unread_input"
names = ["span_tlast"]
reason = "the span stream's tlast is not checked, as the interface states; the job's geometry sets the tile rows"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own reset_sync"

[[crossing]]
scheme = "static"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets inactive while the chains shift"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.start_request*", "u_ring_regs.reset_seen*"]
reason = "the start request and the reset answer of the four-phase handshake cross through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.job_*"]
reason = "the held copy of the job registers loads only on an accepted start, stays stable while the request is high and is captured on its synchronized rising edge"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_handshake.core_ack*", "u_handshake.core_reset_flag*", "u_handshake.core_err_tag*", "u_handshake.core_err_tile_end*"]
reason = "the acknowledge, the core-reset flag and the error levels cross through sync_2ff"

# Signatures
[[crossing]]
scheme = "qualified"
from = ["u_signature.crc*"]
reason = "the core's signatures are copied into the ring only on the step from REQUEST to RELEASE, whose enable follows the synchronized acknowledge; the core holds them from its acknowledge until the next start, which the ring requests only after the copy"

# The start is the routed release 1.3 layout. The ECO joins 22 spare cells to
# the logic and routes only the nets whose pins changed, on V1 to M5, so the
# base layers and every other mask stay those of release 1.3. The layers
# named here are the ones held unchanged: V0 and M1 below the change, and V5
# to M9 with the upper power grid above it.
# The new ERROR bit 5 register is the spare flop of group g96, whose clock pin
# leaves its tie cell for the ring clock's leaf net clknet_leaf_7_ring_clk,
# the one change to the clock tree; eco/plan.py picks it and the ECO's build
# fails if it picks another.
[frozen]
start = "$build/orfs/results/asap7/blit_engine/base/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V0", "M1", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_g96_dff_0"]
reason = "release 1.4 is a metal-only revision: the start-refused change is made from the 1.3 spare cells, with nothing added, removed, moved or resized; the spare flop that holds ERROR bit 5 takes its clock from the ring clock's nearest leaf net"

# The plan of the change (eco/plan.py) joins 22 spares and moves 7 pins. The
# nets whose pins change are its 22 new nets, the 17 nets that its cells read
# or take pins from, and the tie nets of the 6 spare rows that give up
# inputs: 45 in all, and no other net may be routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 45

[power]
mode = "func"
workload = "test=workload,cases=cases"
