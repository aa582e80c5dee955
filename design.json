{
  "top": "hre",
  "files": [
    "rtl/hre_sync.sv",
    "rtl/hre_reset_sync.sv",
    "rtl/hre_clock_mux.sv",
    "rtl/hre_clock_gate.sv",
    "rtl/hre_gated_register.sv",
    "rtl/hre_ram_1p.sv",
    "rtl/hre_ram_2p.sv",
    "rtl/hre_async_fifo.sv",
    "rtl/hre_dc_remove.sv",
    "rtl/hre_fe.sv",
    "rtl/hre_tap_window.sv",
    "rtl/hre_cmac.sv",
    "rtl/hre_fir.sv",
    "rtl/hre_lms.sv",
    "rtl/hre_canceller.sv",
    "rtl/hre_delay_line.sv",
    "rtl/hre_combiner.sv",
    "rtl/hre_err_monitor.sv",
    "rtl/hre_out.sv",
    "rtl/hre_seq_canceller.sv",
    "rtl/hre_seq.sv",
    "rtl/hre_cfg_handshake.sv",
    "rtl/hre_status_handshake.sv",
    "rtl/hre_regfile.sv",
    "rtl/hre_ring_node.sv",
    "rtl/hre_ring.sv",
    "rtl/hre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "clk_adc", "period_ns": 60.144, "target_ns": 60.144},
    {"port": "clk_ring", "period_ns": 50, "target_ns": 50},
    {"port": "scan_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hre_tb",
    "files": ["tb/hre_model_pkg.sv", "tb/hre_scoreboard_pkg.sv", "tb/hre_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=retune +seed=3",
      "+test=freeze +seed=4",
      "+test=clear +seed=5",
      "+test=resets +seed=6",
      "+test=idle_cycles +seed=7",
      "+test=core_reset +seed=8",
      "+test=saturation_delay +seed=9",
      "+test=ring +seed=10",
      "+test=adc_reset +seed=11",
      "+test=scan +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hre_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/hre_func.sdc"]},
  "goal": {"figure": "cycles_per_output", "claimed": 8},
  "lineage": {"kind": "own", "documents": []}
}
