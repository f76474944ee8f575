{
  "top": "echizen_pip",
  "files": [
    "build/metal_eco/src/rtl/echizen_pip_pkg.sv",
    "build/metal_eco/src/rtl/sync_2ff.sv",
    "build/metal_eco/src/rtl/reset_sync.sv",
    "build/metal_eco/src/rtl/clock_gate.sv",
    "build/metal_eco/src/rtl/ram_2clk_128x64.sv",
    "build/metal_eco/src/rtl/ram_2clk_64x64.sv",
    "build/metal_eco/src/rtl/dec_port.sv",
    "build/metal_eco/src/rtl/buf_select.sv",
    "build/metal_eco/src/rtl/cfg_regs.sv",
    "build/metal_eco/src/rtl/axi_read.sv",
    "build/metal_eco/src/rtl/fetch_engine.sv",
    "build/metal_eco/src/rtl/fetch_fifo.sv",
    "build/metal_eco/src/rtl/status.sv",
    "build/metal_eco/src/rtl/pix_issue.sv",
    "build/metal_eco/src/rtl/unpack.sv",
    "build/metal_eco/src/rtl/chroma_up.sv",
    "build/metal_eco/src/rtl/rgb2ycc.sv",
    "build/metal_eco/src/rtl/window.sv",
    "build/metal_eco/src/rtl/blend.sv",
    "build/metal_eco/src/rtl/out_fifo.sv",
    "build/metal_eco/src/rtl/timing_gen.sv",
    "build/metal_eco/src/rtl/pix_out.sv",
    "build/metal_eco/src/rtl/echizen_pip.sv"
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
      "build/metal_eco/src/model/pip_model_pkg.sv",
      "build/metal_eco/src/tb/pip_bench_pkg.sv",
      "build/metal_eco/src/tb/pip_axi_memory.sv",
      "build/metal_eco/src/tb/pip_decoder_agent.sv",
      "build/metal_eco/src/tb/echizen_pip_tb.sv"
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
  "model": "build/metal_eco/src/model/pip_model_pkg.sv",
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
