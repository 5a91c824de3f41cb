{
  "top": "recifo_rfd",
  "files": [
    "build/rfd4/src/rtl/rfd_pkg.sv",
    "build/rfd4/src/rtl/recifo_rfd.sv",
    "build/rfd4/src/rtl/rfd_align.sv",
    "build/rfd4/src/rtl/rfd_cfg.sv",
    "build/rfd4/src/rtl/rfd_cfg_core.sv",
    "build/rfd4/src/rtl/rfd_cfg_ring.sv",
    "build/rfd4/src/rtl/rfd_disp.sv",
    "build/rfd4/src/rtl/rfd_fetch.sv",
    "build/rfd4/src/rtl/rfd_gate.sv",
    "build/rfd4/src/rtl/rfd_icg.sv",
    "build/rfd4/src/rtl/rfd_lane.sv",
    "build/rfd4/src/rtl/rfd_lane_dequant.sv",
    "build/rfd4/src/rtl/rfd_lane_idct.sv",
    "build/rfd4/src/rtl/rfd_lane_parse.sv",
    "build/rfd4/src/rtl/rfd_lane_unpack.sv",
    "build/rfd4/src/rtl/rfd_obuf.sv",
    "build/rfd4/src/rtl/rfd_ram_128x64.sv",
    "build/rfd4/src/rtl/rfd_ram_64x64.sv",
    "build/rfd4/src/rtl/rfd_reset.sv",
    "build/rfd4/src/rtl/rfd_sbrf.sv",
    "build/rfd4/src/rtl/rfd_sync.sv",
    "build/rfd4/src/rtl/rfd_tbuf.sv",
    "build/rfd4/src/rtl/rfd_wm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.678,
      "target_ns": 0.678
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rfd_tb",
    "files": [
      "model/rfd_model_pkg.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/rfd_tb_support.sv",
      "tb/rfd_tb_axi_memory.sv",
      "tb/rfd_tb_mc.sv",
      "tb/rfd_tb_port_checker.sv",
      "tb/rfd_tb_ring_driver.sv",
      "tb/rfd_tb_watermark_driver.sv",
      "tb/rfd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic +seed=1",
      "+test=stalls +seed=2",
      "+test=errors +seed=3",
      "+test=gate +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=config +seed=7",
      "+test=mixed +seed=8",
      "+test=mixed +seed=9",
      "+test=stalls +seed=10",
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/rfd_model_pkg.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": "tb/models/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "tb/models/fakeregfile_128x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "rfd4/config.mk",
    "sdc": [
      "constraints/rfd_func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
