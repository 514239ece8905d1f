{
  "top": "caracal_frm",
  "files": [
    "rtl/frm_pkg.sv",
    "rtl/frm_sync.sv",
    "rtl/frm_reset_sync.sv",
    "rtl/frm_clock_gate.sv",
    "rtl/frm_clock_mux.sv",
    "rtl/frm_line_in.sv",
    "rtl/frm_align.sv",
    "rtl/frm_hunt_first.sv",
    "rtl/frm_hunt.sv",
    "rtl/frm_oh_keystream.sv",
    "rtl/frm_oh.sv",
    "rtl/frm_tti_ram.sv",
    "rtl/frm_pm_ram.sv",
    "rtl/frm_host_rx.sv",
    "rtl/frm_demap.sv",
    "rtl/frm_fifo_bank.sv",
    "rtl/frm_fifo.sv",
    "rtl/frm_egress.sv",
    "rtl/frm_cfg_sink.sv",
    "rtl/frm_csr.sv",
    "rtl/caracal_frm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "rx_clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "cl_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "caracal_frm_tb",
    "files": [
      "tb/frm_tb_pkg.sv",
      "tb/frm_tb_traffic.sv",
      "tb/frm_tb_host.sv",
      "tb/caracal_frm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+period_ns=0.941 +test=line_rate",
      "+test=hunt+slot",
      "+test=oof",
      "+test=overhead",
      "+test=rx_reset",
      "+test=cl_reset",
      "+test=reg_reset",
      "+test=enable",
      "+test=vectors",
      "+test=overlap",
      "+test=multiframe"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/frm_model.py",
  "macros": [
    "sram_1r1w_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_client_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
