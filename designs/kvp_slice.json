{
  "top": "kvp_slice",
  "files": [
    "rtl/common/kvp_pkg.sv",
    "rtl/common/kvp_clock_gate.sv",
    "rtl/common/kvp_sram_256x128.sv",
    "rtl/common/kvp_sram_64x28.sv",
    "rtl/slice/kvp_scanner.sv",
    "rtl/slice/kvp_line_carry.sv",
    "rtl/slice/kvp_token_align.sv",
    "rtl/slice/kvp_decimal_length.sv",
    "rtl/slice/kvp_parse_context.sv",
    "rtl/slice/kvp_parser.sv",
    "rtl/slice/kvp_get_fanout.sv",
    "rtl/slice/kvp_lookup_port.sv",
    "rtl/slice/kvp_value_gather.sv",
    "rtl/slice/kvp_response_assembler.sv",
    "rtl/slice/kvp_reply_path.sv",
    "rtl/slice/kvp_punt_path.sv",
    "rtl/slice/kvp_ingress_gearbox.sv",
    "rtl/slice/kvp_egress_gearbox.sv",
    "rtl/slice/kvp_punt_gearbox.sv",
    "rtl/slice/kvp_lane_stage.sv",
    "rtl/slice/kvp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kvp_tb",
    "files": [
      "rtl/common/kvp_sync.sv",
      "rtl/common/kvp_reset_sync.sv",
      "rtl/top/kvp_skid_buffer.sv",
      "rtl/top/kvp_ingress_port.sv",
      "rtl/top/kvp_egress_port.sv",
      "rtl/top/kvp_value_port.sv",
      "rtl/top/kvp_punt_merge.sv",
      "rtl/top/kvp_lookup_regs.sv",
      "rtl/top/kvp_apb_regs.sv",
      "rtl/top/ballast_kvp.sv",
      "tb/kvp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=value_bound",
      "+test=linerate",
      "+test=fabric",
      "+test=misses",
      "+test=fence",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=edge",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvp_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice.mk",
    "sdc": [
      "constraints/kvp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_keys_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
