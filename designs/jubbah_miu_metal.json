{
  "top": "jubbah_miu",
  "files": [
    "build/eco_metal/src/rtl/miu_pkg.sv",
    "build/eco_metal/src/rtl/miu_clock_gate.sv",
    "build/eco_metal/src/rtl/miu_sram_256x128.sv",
    "build/eco_metal/src/rtl/miu_mbist_compare.sv",
    "build/eco_metal/src/rtl/miu_mbist_march.sv",
    "build/eco_metal/src/rtl/miu_mbist_slice.sv",
    "build/eco_metal/src/rtl/miu_slice_in.sv",
    "build/eco_metal/src/rtl/miu_subbank.sv",
    "build/eco_metal/src/rtl/miu_slice_ret.sv",
    "build/eco_metal/src/rtl/miu_slice.sv",
    "build/eco_metal/src/rtl/miu_sync.sv",
    "build/eco_metal/src/rtl/miu_reset_sync.sv",
    "build/eco_metal/src/rtl/miu_clock_divider.sv",
    "build/eco_metal/src/rtl/miu_regfile_128x64.sv",
    "build/eco_metal/src/rtl/miu_reset_ctrl.sv",
    "build/eco_metal/src/rtl/miu_wr_in.sv",
    "build/eco_metal/src/rtl/miu_expander.sv",
    "build/eco_metal/src/rtl/miu_req_xbar.sv",
    "build/eco_metal/src/rtl/miu_ret_xbar.sv",
    "build/eco_metal/src/rtl/miu_reorder.sv",
    "build/eco_metal/src/rtl/miu_rd_out.sv",
    "build/eco_metal/src/rtl/miu_axil_regs.sv",
    "build/eco_metal/src/rtl/miu_tap.sv",
    "build/eco_metal/src/rtl/miu_mbist_top.sv",
    "build/eco_metal/src/rtl/jubbah_miu.sv"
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
      "build/eco_metal/src/tb/miu_tb_pkg.sv",
      "build/eco_metal/src/tb/jubbah_miu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco_metal/src/tests/cases"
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
      "+test=axil +test=status_clear +test=axil_error",
      "+test=resets",
      "+test=tap",
      "+test=mbist_fault +mbist_fault=13",
      "+test=mbist_fault +mbist_fault=5",
      "+test=mbist_fault +mbist_fault=0-23 +fault_walk=64 +watchdog_cycles=600000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco_metal/src/model/miu_model.py",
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
