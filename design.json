{
  "top": "jerboa_tfu",
  "files": [
    "rtl/common/jerboa_pkg.sv",
    "rtl/common/footprint_bounds.sv",
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/reset_synchronizer.sv",
    "rtl/ihp/bank_memory.sv",
    "rtl/ihp/staging_memory.sv",
    "rtl/partition/slot_scoreboard.sv",
    "rtl/partition/probe_scheduler.sv",
    "rtl/partition/address_unit.sv",
    "rtl/partition/bank_fetch.sv",
    "rtl/partition/filter_blend.sv",
    "rtl/partition/filter_partition.sv",
    "rtl/top/skid_buffer.sv",
    "rtl/top/register_file.sv",
    "rtl/top/descriptor_dealer.sv",
    "rtl/top/window_directory.sv",
    "rtl/top/staging_buffer.sv",
    "rtl/top/fill_broadcast.sv",
    "rtl/top/reorder_buffer.sv",
    "rtl/top/jerboa_tfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.482,
      "target_ns": 7.482
    },
    {
      "port": "axi_clk",
      "period_ns": 14.964,
      "target_ns": 14.964
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jerboa_tfu_tb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload_two +latency_min=8 +latency_max=8",
      "+test=workload_four +latency_min=8 +latency_max=8",
      "+test=copy_one,rotate,zoom_out_tri +latency_min=8 +latency_max=8",
      "+test=rotate_four_degrees,rotate_four_degrees_offset,rotate_four_degrees_back,rotate_three_quarter_degree_both_levels,rotate_three_quarter_degree_offset,rotate_three_quarter_degree_back,rotate_one_degree_both_levels,move_fast_phase_one,move_fast_phase_two,move_fast_phase_three,move_fast_phase_four,move_fast_phase_five +latency_min=0 +latency_max=0",
      "+test=random,r1_jacobian,edges +stress=1 +seed=11",
      "+test=r3_barn_door,rotate90_odd,slot_reuse +seed=13 +latency_min=40 +latency_max=120 +pix_pulses=20",
      "+test=frames,wide_box,row_carry +regwrites=1 +seed=14",
      "+test=wrap +counters=3 +write_order=1 +seed=15",
      "+test=frames,random +core_reset=4 +test_mode_resets=1 +test_mode_access=1 +idle_payload=1 +latency_min=60 +latency_max=200 +seed=16",
      "+test=random +axi_reset=4 +test_mode_resets=1 +seed=17",
      "+test=random,random +edge_resets=1 +joint_reset=1 +seed=18",
      "+test=workload_two,rotate,zoom_out_tri +core_reset=4 +plain_replay=1 +latency_min=200 +latency_max=260 +seed=19"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jerboa_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "filter_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/jerboa_tfu/setup.tcl",
    "sdc": [
      "constraints/jerboa_tfu.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of Proficient Two Operand Adder Using Hybrid Carry Select Adder"
    ]
  }
}
