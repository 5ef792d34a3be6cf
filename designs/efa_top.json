{
  "top": "efa_top",
  "files": [
    "rtl/efa_pkg.sv",
    "rtl/efa_rsqrt_table.sv",
    "rtl/efa_clock_gate.sv",
    "rtl/efa_sram.sv",
    "rtl/efa_part_delay.sv",
    "rtl/efa_difference.sv",
    "rtl/efa_fix_to_float.sv",
    "rtl/efa_float_mul.sv",
    "rtl/efa_float_add.sv",
    "rtl/efa_rsqrt.sv",
    "rtl/efa_newtonian.sv",
    "rtl/efa_fold_index.sv",
    "rtl/efa_bank_address.sv",
    "rtl/efa_steering.sv",
    "rtl/efa_lerp.sv",
    "rtl/efa_interpolator.sv",
    "rtl/efa_sign_restore.sv",
    "rtl/efa_merge.sv",
    "rtl/efa_accumulator.sv",
    "rtl/efa_part_control.sv",
    "rtl/efa_part.sv",
    "rtl/efa_sync.sv",
    "rtl/efa_reset_sync.sv",
    "rtl/efa_clock_divider.sv",
    "rtl/efa_event_counter.sv",
    "rtl/efa_stream_in.sv",
    "rtl/efa_spine_station.sv",
    "rtl/efa_result_out.sv",
    "rtl/efa_regfile.sv",
    "rtl/efa_loader.sv",
    "rtl/efa_mbist.sv",
    "rtl/efa_tap.sv",
    "rtl/efa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "efa_tb",
    "files": [
      "tb/efa_tb_pkg.sv",
      "tb/efa_tb_stream.sv",
      "tb/efa_tb_axi.sv",
      "tb/efa_tb_jtag.sv",
      "tb/efa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=2",
      "+test=short +seed=3",
      "+test=overflow_one_j +seed=4",
      "+test=directed",
      "+test=table",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=bist +sram_fault=u_ram",
      "+test=conflicts",
      "+test=bist +sram_fault=gen_part[5].u_part.gen_bank[2].u_bank.u_ram",
      "+test=workload"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/efa_model.py",
  "macros": [
    "efa_part",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/efa_top.sdc"
    ]
  },
  "goal": {
    "figure": "gpairs_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
