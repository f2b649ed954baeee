{
  "top": "bfwc",
  "files": [
    "rtl/bfwc_pkg.sv",
    "rtl/bfwc_sync.sv",
    "rtl/bfwc_rst_sync.sv",
    "rtl/bfwc_icg.sv",
    "rtl/bfwc_sram.sv",
    "rtl/bfwc_reg_cdc.sv",
    "rtl/bfwc_regs.sv",
    "rtl/bfwc_csi.sv",
    "rtl/bfwc_lane.sv",
    "rtl/bfwc_pivot.sv",
    "rtl/bfwc_xbar.sv",
    "rtl/bfwc_seq.sv",
    "rtl/bfwc_out.sv",
    "rtl/bfwc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "bfwc_tb",
    "files": [
      "tb/bfwc_tb_pkg.sv",
      "tb/bfwc_csi_source.sv",
      "tb/bfwc_weight_sink.sv",
      "tb/bfwc_reg_master.sv",
      "tb/bfwc_tb.sv"
    ],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=cases +seed=3",
      "+test=malformed +seed=4",
      "+test=registers +seed=5",
      "+test=status_clear +seed=6",
      "+test=core_reset +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=register_reset +seed=8 +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_sweep +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=both_resets +seed=10 +verilator+rand+reset+2 +verilator+seed+10",
      "+test=random_data +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfwc_model.py",
  "macros": ["fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/bfwc_func.sdc"]},
  "goal": {"figure": "lane_cycles_per_precoder", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
