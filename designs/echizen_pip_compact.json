{
  "top": "echizen_pip",
  "files": [
    "rtl/echizen_pip_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/ram_2clk_128x64.sv",
    "rtl/ram_2clk_64x64.sv",
    "rtl/dec_port.sv",
    "rtl/buf_select.sv",
    "rtl/cfg_regs.sv",
    "rtl/axi_read.sv",
    "rtl/fetch_engine.sv",
    "rtl/fetch_fifo.sv",
    "rtl/status.sv",
    "rtl/pix_issue.sv",
    "rtl/unpack.sv",
    "rtl/chroma_up.sv",
    "rtl/rgb2ycc.sv",
    "rtl/window.sv",
    "rtl/blend.sv",
    "rtl/out_fifo.sv",
    "rtl/timing_gen.sv",
    "rtl/pix_out.sv",
    "rtl/echizen_pip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_pix",
      "period_ns": 3.367,
      "target_ns": 3.367
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_pix_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "echizen_pip_tb",
    "files": [
      "model/pip_model_pkg.sv",
      "tb/pip_bench_pkg.sv",
      "tb/pip_axi_memory.sv",
      "tb/pip_decoder_agent.sv",
      "tb/echizen_pip_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fastpix",
      "+test=decoders",
      "+test=seek",
      "+test=cfgsweep",
      "+test=axi",
      "+test=stall",
      "+test=chroma",
      "+test=decreset",
      "+test=resets",
      "+test=minreset +verilator+rand+reset+2",
      "+test=coresweep"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pip_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
