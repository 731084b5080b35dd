# Sign-off settings that both grades of the blit engine share: one layout,
# its files, macros, benches, crossings and power run
# The constraint audit of the routed layout runs single-threaded over 240,000
# instances and took more than the 60 minutes that a patience of 3 allows
# (81% of the ports done when it was stopped); 6 allows two hours.
patience = 6

[vars]
build = "build"

[files]
synth = "$build/synth/blit_engine.v"
def = "$build/orfs/results/asap7/blit_engine/base/6_final.def"
gds = "$build/orfs/results/asap7/blit_engine/base/6_final.gds"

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
files = ["tb/bench_pkg.sv", "tb/ring_host.sv", "tb/span_source.sv", "tb/compressed_source.sv",
         "tb/compressed_sink.sv", "tb/read_return_checker.sv", "tests/handshake_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=ack_with_core_reset", "+test=core_reset_after_ack", "+test=ring_reset_after_ack", "+test=start_in_stale_ack",
            "+test=last_words_apart"]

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

[power]
mode = "func"
workload = "test=workload"
