{
  "top": "yaupon_pkt",
  "files": [
    "rtl/pkt_pkg.sv",
    "rtl/yaupon_pkt.sv",
    "rtl/pkt_ingress.sv",
    "rtl/pkt_control.sv",
    "rtl/pkt_lane.sv",
    "rtl/pkt_slot.sv",
    "rtl/pkt_readout.sv",
    "rtl/pkt_result_fifo.sv",
    "rtl/pkt_mbist.sv",
    "rtl/pkt_scan_stagger.sv",
    "rtl/pkt_sram.sv",
    "rtl/pkt_clock_mux.sv",
    "rtl/pkt_clock_gate.sv",
    "rtl/pkt_sync.sv",
    "rtl/pkt_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "result_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "result_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "yaupon_pkt_tb",
    "files": [
      "tb/yaupon_pkt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazard",
      "+test=readout",
      "+test=parity",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_result",
      "+test=configuration",
      "+test=mbist",
      "+test=ranking",
      "+test=merging",
      "+test=scan"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/yaupon_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
