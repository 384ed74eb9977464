{
  "top": "pdsc_top",
  "files": [
    "rtl/common/pdsc_pkg.sv",
    "rtl/common/pdsc_clkgate.sv",
    "rtl/common/pdsc_sram_sp256x128.sv",
    "rtl/common/pdsc_sram_2p128x64.sv",
    "rtl/common/pdsc_sram_sp256x64.sv",
    "rtl/common/pdsc_sync2.sv",
    "rtl/slice/pdsc_cfg_node.sv",
    "rtl/slice/pdsc_px_in.sv",
    "rtl/slice/pdsc_lbuf.sv",
    "rtl/slice/pdsc_bp_search.sv",
    "rtl/slice/pdsc_xform.sv",
    "rtl/slice/pdsc_ich.sv",
    "rtl/slice/pdsc_quant.sv",
    "rtl/slice/pdsc_bitcost.sv",
    "rtl/slice/pdsc_mode_dec.sv",
    "rtl/slice/pdsc_rate_ctl.sv",
    "rtl/slice/pdsc_recon.sv",
    "rtl/slice/pdsc_entropy.sv",
    "rtl/slice/pdsc_slice.sv",
    "rtl/top/pdsc_rst_sync.sv",
    "rtl/top/pdsc_pix_rx.sv",
    "rtl/top/pdsc_splitter.sv",
    "rtl/top/pdsc_cfg_src.sv",
    "rtl/top/pdsc_rbuf.sv",
    "rtl/top/pdsc_out_mux.sv",
    "rtl/top/pdsc_out_fifo.sv",
    "rtl/top/pdsc_out_tx.sv",
    "rtl/top/pdsc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "pdsc_tb",
    "files": [
      "tb/pdsc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=search +seed=2",
      "+test=reset +seed=3",
      "+test=reset_random +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=config +seed=5",
      "+test=edges +seed=6",
      "+test=interleave",
      "+test=history +seed=7",
      "+test=frame_end +seed=8",
      "+test=noise +seed=9",
      "+test=indexed +seed=10"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/pdsc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "pdsc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pdsc_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
