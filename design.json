{
  "top": "pilotfish_spl",
  "files": [
    "rtl/pilotfish_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_512x32.sv",
    "rtl/input_port.sv",
    "rtl/crop_realign.sv",
    "rtl/write_skid.sv",
    "rtl/slot_control.sv",
    "rtl/bank_arbiter.sv",
    "rtl/line_slot.sv",
    "rtl/read_return.sv",
    "rtl/read_requester.sv",
    "rtl/pixel_fifo.sv",
    "rtl/raster_gen.sv",
    "rtl/rate_recovery.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_cdc.sv",
    "rtl/status_cdc.sv",
    "rtl/mbist.sv",
    "rtl/pilotfish_spl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "HCLK",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "HRESETn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_pilotfish_spl",
    "files": [
      "tb/tb_pkg.sv",
      "tb/tb_ports.sv",
      "tb/tb_ahb_bus.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_stream_driver.sv",
      "tb/tb_panel_monitor.sv",
      "tb/tb_test.sv",
      "tb/tb_pilotfish_spl.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ],
    "plusargs": [
      "+test=virus",
      "+test=crop,crop_edge +seed=2",
      "+test=conflict,window,beyond +seed=4",
      "+test=lock +seed=7",
      "+test=regs,apply,bist +seed=8",
      "+test=resets,reset_sweep,reset_gap +seed=9",
      "+test=restart +seed=13",
      "+test=rate_word +seed=14",
      "+test=straddle,short_restart,unmeasured_lock,reset_lock,catch_up +seed=15",
      "+test=long_lock +seed=16",
      "+test=lost_sof_early,derived_restart +seed=17",
      "+test=jam_measure,skid_stall +seed=18"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pilotfish_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
