{
  "top": "oshakati_tf",
  "files": [
    "rtl/pkg/tf_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/ram_1024x8.sv",
    "rtl/lib/ram_256x32.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/seg_finder/ghost_cancel.sv",
    "rtl/seg_finder/hit_capture.sv",
    "rtl/seg_finder/hit_stretch.sv",
    "rtl/seg_finder/pattern_match.sv",
    "rtl/seg_finder/seg_finder.sv",
    "rtl/seg_finder/seg_select.sv",
    "rtl/top/coord_lut.sv",
    "rtl/top/ctl_bridge.sv",
    "rtl/top/ctl_port.sv",
    "rtl/top/ctl_regs.sv",
    "rtl/top/oshakati_tf.sv",
    "rtl/top/pt_assign.sv",
    "rtl/top/track_out.sv",
    "rtl/top/zone_image.sv",
    "rtl/top/zone_match.sv",
    "rtl/top/zone_merge.sv",
    "rtl/top/zone_path.sv",
    "rtl/top/zone_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ctl_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_oshakati_tf",
    "files": [
      "model/tf_model.sv",
      "tb/tf_bench_pkg.sv",
      "tb/tb_oshakati_tf.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sweep",
      "+test=cases",
      "+test=classes",
      "+test=collide",
      "+test=config",
      "+test=markers",
      "+test=twostation",
      "+test=reset +verilator+rand+reset+1",
      "+test=transfer +verilator+rand+reset+2 +verilator+seed+11",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+3",
      "+test=tracks +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tf_model.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "seg_finder"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/oshakati_tf/config.mk",
    "sdc": [
      "constraints/oshakati_tf/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_image",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
