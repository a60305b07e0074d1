{
  "top": "vpu",
  "files": [
    "rtl/vpu_pkg.sv",
    "rtl/vpu.sv",
    "rtl/vpu_agen.sv",
    "rtl/vpu_bank.sv",
    "rtl/vpu_bist_ctrl.sv",
    "rtl/vpu_clock_gate.sv",
    "rtl/vpu_cmd_cdc.sv",
    "rtl/vpu_cmul.sv",
    "rtl/vpu_control.sv",
    "rtl/vpu_core_regs.sv",
    "rtl/vpu_downscale.sv",
    "rtl/vpu_lane.sv",
    "rtl/vpu_lookup.sv",
    "rtl/vpu_march.sv",
    "rtl/vpu_out_fifo.sv",
    "rtl/vpu_prefix_adder.sv",
    "rtl/vpu_preprocess.sv",
    "rtl/vpu_rdxbar.sv",
    "rtl/vpu_reduce.sv",
    "rtl/vpu_reset_ctrl.sv",
    "rtl/vpu_reset_sync.sv",
    "rtl/vpu_ring_node.sv",
    "rtl/vpu_ring_regs.sv",
    "rtl/vpu_round_shift.sv",
    "rtl/vpu_saturate.sv",
    "rtl/vpu_seq.sv",
    "rtl/vpu_skid.sv",
    "rtl/vpu_slice.sv",
    "rtl/vpu_slice_bist.sv",
    "rtl/vpu_slice_reduce.sv",
    "rtl/vpu_sram_256x128.sv",
    "rtl/vpu_sram_256x256.sv",
    "rtl/vpu_sram_256x64.sv",
    "rtl/vpu_stream.sv",
    "rtl/vpu_stream_in.sv",
    "rtl/vpu_stream_out.sv",
    "rtl/vpu_sync.sv",
    "rtl/vpu_trip.sv",
    "rtl/vpu_unpack.sv",
    "rtl/vpu_wrxbar.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "vpu_tb",
    "files": [
      "tb/vpu_tb_pkg.sv",
      "tb/vpu_ring_host.sv",
      "tb/vpu_stream_source.sv",
      "tb/vpu_stream_sink.sv",
      "tb/vpu_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=figures",
      "+test=ops",
      "+test=addressing",
      "+test=programs",
      "+test=errors",
      "+test=streams +seed=1",
      "+test=streams +seed=2",
      "+test=stalls +seed=3",
      "+test=ring",
      "+test=resets",
      "+test=bist +stuck_row=150 +stuck_bit=93 +stuck_value=0 +stuck_from_ns=10000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vpu_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x256", "vpu_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/Makefile", "sdc": ["constraints/vpu_func.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Application-Specific Instruction-Set Processor for Digital Front-End Processing in Wireless Communications"
    ]
  }
}
