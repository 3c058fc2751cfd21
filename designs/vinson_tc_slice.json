{
  "top": "vinson_tc_slice",
  "files": [
    "rtl/common/vinson_tc_pkg.sv",
    "rtl/slice/slice_types_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/synchronizer.sv",
    "rtl/common/reset_synchronizer.sv",
    "rtl/common/collar_mux.sv",
    "rtl/common/sram_32x46.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/slice/slice_input_buffer.sv",
    "rtl/slice/slice_plru.sv",
    "rtl/slice/slice_tag_stage.sv",
    "rtl/slice/slice_hit_queue.sv",
    "rtl/slice/slice_miss_entries.sv",
    "rtl/slice/slice_free_pool.sv",
    "rtl/slice/slice_reclaim.sv",
    "rtl/slice/slice_control.sv",
    "rtl/slice/slice_decode_rotate.sv",
    "rtl/slice/slice_decode_sub_block.sv",
    "rtl/slice/slice_decompressor.sv",
    "rtl/slice/slice_data_stage.sv",
    "rtl/slice/slice_return.sv",
    "rtl/slice/vinson_tc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vinson_tc_tb",
    "files": [
      "rtl/top/vinson_tc_counter.sv",
      "rtl/top/vinson_tc_reset.sv",
      "rtl/top/vinson_tc_request_port.sv",
      "rtl/top/vinson_tc_crossbar.sv",
      "rtl/top/vinson_tc_return_station.sv",
      "rtl/top/vinson_tc_miss_queue.sv",
      "rtl/top/vinson_tc_miss_arbiter.sv",
      "rtl/top/vinson_tc_fill_distribution.sv",
      "rtl/top/vinson_tc_link_control.sv",
      "rtl/top/vinson_tc_mbist_controller.sv",
      "rtl/top/vinson_tc_core_registers.sv",
      "rtl/top/vinson_tc_ahb_registers.sv",
      "rtl/top/vinson_tc.sv",
      "tb/models/fakeram_fault_pkg.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/vinson_tc_tb_pkg.sv",
      "tb/tb_signals.sv",
      "tb/vinson_tc_tb_tests_pkg.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_texture_unit.sv",
      "tb/tb_scoreboard.sv",
      "tb/tb_l2_model.sv",
      "tb/vinson_tc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_nw",
    "plusargs": [
      "+test=reads",
      "+test=fills",
      "+test=collide",
      "+test=sparse",
      "+test=pool",
      "+test=invalidate",
      "+test=mbist_traffic",
      "+test=resets",
      "+test=link",
      "+test=mbist",
      "+test=mbist_restart",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/line_format.py",
  "macros": [
    "fakeram_32x46",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/vinson_tc_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
