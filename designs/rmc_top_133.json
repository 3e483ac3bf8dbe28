{
  "top": "rmc_top",
  "files": [
    "rtl/rmc_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/staging_fifo.sv",
    "rtl/acq_ingress.sv",
    "rtl/tier1_ctrl.sv",
    "rtl/tier1_lane.sv",
    "rtl/drain_boundary_queue.sv",
    "rtl/drain_block_queue.sv",
    "rtl/drain_gearbox.sv",
    "rtl/drain.sv",
    "rtl/desc_store.sv",
    "rtl/sched_queue.sv",
    "rtl/sched_bank.sv",
    "rtl/sched_rank.sv",
    "rtl/sched_hold.sv",
    "rtl/sched_pick.sv",
    "rtl/dram_sched.sv",
    "rtl/readback.sv",
    "rtl/core_regs.sv",
    "rtl/reg_file.sv",
    "rtl/rmc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "clk_reg",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmc_tb",
    "files": [
      "tb/tb_report_pkg.sv",
      "model/rmc_model_pkg.sv",
      "model/rmc_model.sv",
      "tb/tb_clock_reset.sv",
      "tb/tb_frontend.sv",
      "tb/tb_host.sv",
      "tb/tb_axi_master.sv",
      "tb/tb_ddr3_phy.sv",
      "tb/tb_ddr3_checker.sv",
      "tb/rmc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=2",
      "+test=readback +seed=3",
      "+test=readback +seed=4 +read_latency=16 +host_ready=30",
      "+test=resets +seed=5",
      "+test=reset_cycles +seed=6",
      "+test=registers +seed=7",
      "+test=review +seed=8",
      "+test=murphi +seed=9",
      "+test=random +seed=10",
      "+test=random +seed=11 +read_latency=4",
      "+test=limits +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/rmc_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/func_133.sdc"
    ]
  },
  "goal": {
    "figure": "dram_write_efficiency_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
