{
  "top": "camden",
  "files": [
    "rtl/camden.v",
    "rtl/camden_core.v",
    "rtl/camden_sram_512x64.v",
    "rtl/camden_sram_512x32.v",
    "rtl/camden_clock_gate.v",
    "rtl/camden_clock_mux.v",
    "rtl/camden_sync.v",
    "rtl/camden_reset_sync.v",
    "rtl/link_fifo.v",
    "rtl/link_rx.v",
    "rtl/link_tx.v",
    "rtl/pkt_parse.v",
    "rtl/pkt_build.v",
    "rtl/cfg_regs.v",
    "rtl/cordic_phase.v",
    "rtl/burst_det.v",
    "rtl/snap_ctl.v",
    "rtl/lane.v",
    "rtl/lane_array.v",
    "rtl/lane_seq.v",
    "rtl/weight_bank.v",
    "rtl/delay_ctl.v",
    "rtl/combiner.v",
    "rtl/d8psk_det.v",
    "rtl/mbist_collar.v",
    "rtl/mbist.v",
    "rtl/jtag_tap.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.267, "target_ns": 8.267},
    {"port": "clk_link", "period_ns": 24.801, "target_ns": 24.801},
    {"port": "tck", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "camden_tb",
    "files": ["tb/camden_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=staggered",
      "+test=edges",
      "+test=cochannel",
      "+test=config",
      "+test=resets",
      "+test=mbist",
      "+test=jtag",
      "+test=corners",
      "+test=testmode",
      "+test=rebursts",
      "+test=timing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/camden_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_train_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
