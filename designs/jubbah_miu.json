{
  "top": "jubbah_miu",
  "files": [
    "rtl/miu_pkg.sv",
    "rtl/miu_clock_gate.sv",
    "rtl/miu_sram_256x128.sv",
    "rtl/miu_mbist_compare.sv",
    "rtl/miu_mbist_march.sv",
    "rtl/miu_mbist_slice.sv",
    "rtl/miu_slice_in.sv",
    "rtl/miu_subbank.sv",
    "rtl/miu_slice_ret.sv",
    "rtl/miu_slice.sv",
    "rtl/miu_sync.sv",
    "rtl/miu_reset_sync.sv",
    "rtl/miu_clock_divider.sv",
    "rtl/miu_regfile_128x64.sv",
    "rtl/miu_reset_ctrl.sv",
    "rtl/miu_wr_in.sv",
    "rtl/miu_expander.sv",
    "rtl/miu_req_xbar.sv",
    "rtl/miu_ret_xbar.sv",
    "rtl/miu_reorder.sv",
    "rtl/miu_rd_out.sv",
    "rtl/miu_axil_regs.sv",
    "rtl/miu_tap.sv",
    "rtl/miu_mbist_top.sv",
    "rtl/jubbah_miu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axil_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jubbah_miu_tb",
    "files": [
      "tb/miu_tb_pkg.sv",
      "tb/jubbah_miu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=unit_stride",
      "+test=tile_2d",
      "+test=power_workload",
      "+test=random +seed=1",
      "+test=random +seed=7 +phases=16",
      "+test=directed",
      "+test=axil",
      "+test=resets",
      "+test=tap",
      "+test=mbist_fault +mbist_fault=13",
      "+test=mbist_fault +mbist_fault=5",
      "+test=mbist_fault +mbist_fault=0-23 +fault_walk=64 +watchdog_cycles=600000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/miu_model.py",
  "macros": [
    "miu_slice",
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jubbah_miu/config.mk",
    "sdc": [
      "constraints/jubbah_miu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
