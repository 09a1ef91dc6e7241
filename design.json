{
  "top": "btk",
  "files": [
    "rtl/btk_sync.sv",
    "rtl/btk_reset_sync.sv",
    "rtl/btk_clock_gate.sv",
    "rtl/btk_sram_256x32.sv",
    "rtl/btk_sram_512x32.sv",
    "rtl/btk_sample_in.sv",
    "rtl/btk_lane.sv",
    "rtl/btk_cordic_stage.sv",
    "rtl/btk_extract.sv",
    "rtl/btk_mult18.sv",
    "rtl/btk_recip_seed.sv",
    "rtl/btk_engine.sv",
    "rtl/btk_format.sv",
    "rtl/btk_regs.sv",
    "rtl/btk_cfg_port.sv",
    "rtl/btk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_trk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_trk_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "btk_tb",
    "files": [
      "tb/btk_tb_stream.sv",
      "tb/btk_tb_host.sv",
      "tb/btk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=coast",
      "+test=registers",
      "+test=framing",
      "+test=calibration",
      "+test=reset_trk",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=gaps +seed=7",
      "+test=limits",
      "+test=answer"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/btk_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/btk_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
