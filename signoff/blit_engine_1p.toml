# Sign-off of the one-pipe blit engine at 1.0 GHz
# Every instance of the derivative lies under u_engine, the blit engine with
# one pipe, so the instance patterns below carry that prefix. The handshake
# testbench drives the two-pipe block's ports and is not run here.
include = ["signoff/blit_engine_1p.limits.toml"]
design = "design_1p.json"

# The constraint audit of the two-pipe layout took more than an hour over
# 240,000 instances; the derivative has about half as many, so a patience of
# 4 leaves room for the same run at its size.
patience = 4

[vars]
build = "build/1p"

[files]
synth = "$build/synth/blit_engine_1p.v"
def = "$build/orfs/results/asap7/blit_engine_1p/base/6_final.def"
gds = "$build/orfs/results/asap7/blit_engine_1p/base/6_final.gds"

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
from = ["u_engine.u_ring_regs.start_request*", "u_engine.u_ring_regs.reset_seen*"]
reason = "the start request and the reset answer of the four-phase handshake cross through sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_engine.u_ring_regs.job_*"]
reason = "the held copy of the job registers loads only on an accepted start, stays stable while the request is high and is captured on its synchronized rising edge"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_engine.u_handshake.core_ack*", "u_engine.u_handshake.core_reset_flag*", "u_engine.u_handshake.core_err_tag*", "u_engine.u_handshake.core_err_tile_end*"]
reason = "the acknowledge, the core-reset flag and the error levels cross through sync_2ff"

# Signatures
[[crossing]]
scheme = "qualified"
from = ["u_engine.u_signature.crc*"]
reason = "the core's signatures are copied into the ring only on the step from REQUEST to RELEASE, whose enable follows the synchronized acknowledge; the core holds them from its acknowledge until the next start, which the ring requests only after the copy"

[power]
mode = "func"
workload = "test=workload"

# Outline frozen at the derivative's RTL freeze (2fb66f2): 148.392 x 123.660 um
[[goal]]
figure = "die_area_um2"
min = 18350.1
max = 18350.2
