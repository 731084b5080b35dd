{
  "top": "blit_engine",
  "files": [
    "rtl/size_prefix.sv",
    "rtl/bit_aligner.sv",
    "rtl/cin_router.sv",
    "rtl/sync_2ff.sv",
    "rtl/core_handshake.sv",
    "rtl/cout_arbiter.sv",
    "rtl/out_signature.sv",
    "rtl/job_control.sv",
    "rtl/clock_gate.sv",
    "rtl/passthrough.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/signature_registers.sv",
    "rtl/ring_registers.sv",
    "rtl/combiner.sv",
    "rtl/out_order.sv",
    "rtl/out_packer.sv",
    "rtl/out_buffer.sv",
    "rtl/regfile_128x64.sv",
    "rtl/regfile_64x64.sv",
    "rtl/dec_recon.sv",
    "rtl/in_fifo.sv",
    "rtl/line_window.sv",
    "rtl/residual_decoder.sv",
    "rtl/ycocg_to_rgb.sv",
    "rtl/slice_decoder.sv",
    "rtl/enc_demand.sv",
    "rtl/enc_geometry.sv",
    "rtl/enc_line_store.sv",
    "rtl/enc_rate.sv",
    "rtl/enc_loop.sv",
    "rtl/residual_encoder.sv",
    "rtl/rgb_to_ycocg.sv",
    "rtl/slice_encoder.sv",
    "rtl/slice_pipe.sv",
    "rtl/slot_sequencer.sv",
    "rtl/blit_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "blit_engine_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/ring_host.sv",
      "tb/span_source.sv",
      "tb/compressed_source.sv",
      "tb/compressed_sink.sv",
      "tb/read_return_checker.sv",
      "tb/blit_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=rops",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=resets",
      "+test=ring",
      "+test=stress",
      "+test=tagerr",
      "+test=late",
      "+test=single"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/blit_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
