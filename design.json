{
  "top": "pampero_sic",
  "files": [
    "rtl/pampero_tables_pkg.sv",
    "rtl/bit_supply.sv",
    "rtl/chest.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/cmul_pipe.sv",
    "rtl/corner_turn.sv",
    "rtl/det_corr.sv",
    "rtl/det_lane.sv",
    "rtl/eq_demap.sv",
    "rtl/fe_ingress.sv",
    "rtl/fec_link.sv",
    "rtl/pampero_sic.sv",
    "rtl/recon.sv",
    "rtl/recon_modulator.sv",
    "rtl/reg_port.sv",
    "rtl/res_rmw.sv",
    "rtl/res_store.sv",
    "rtl/rpt_egress.sv",
    "rtl/rst_sync.sv",
    "rtl/scramble_sequence.sv",
    "rtl/sic_ctrl.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/turbo_prepass.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "clk_fe",
      "period_ns": 36.169,
      "target_ns": 36.169
    },
    {
      "port": "clk_mac",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mac_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pampero_sic_tb",
    "files": [
      "tb/pampero_sic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=single",
      "+test=short_qam16",
      "+test=reset_core",
      "+test=reset_fe",
      "+test=reset_mac",
      "+test=regport",
      "+test=deadline",
      "+test=crc_timeout",
      "+test=fec_timeout"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pampero_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
