{
  "top": "choiseul_pds",
  "files": [
    "rtl/pds_pkg.sv",
    "rtl/pds_sram_256x128.sv",
    "rtl/pds_sram_256x64.sv",
    "rtl/pds_icg.sv",
    "rtl/pds_clk_mux.sv",
    "rtl/pds_sync.sv",
    "rtl/pds_rst_sync.sv",
    "rtl/pds_clk_rst.sv",
    "rtl/pds_axi_ctl.sv",
    "rtl/pds_task_in.sv",
    "rtl/pds_elig.sv",
    "rtl/pds_sched.sv",
    "rtl/pds_segmenter.sv",
    "rtl/pds_tcp_state.sv",
    "rtl/pds_rtx_store.sv",
    "rtl/pds_dma_req.sv",
    "rtl/pds_staging.sv",
    "rtl/pds_crc32c.sv",
    "rtl/pds_framer.sv",
    "rtl/choiseul_pds.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pds_tb",
    "files": [
      "tb/pds_model.sv",
      "tb/pds_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 16,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=ackrate",
      "+test=window",
      "+test=retransmit",
      "+test=races",
      "+test=staging",
      "+test=intake",
      "+test=resets",
      "+test=congestion",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/pds_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
