{
  "top": "slice",
  "files": [
    "rtl/are_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/fp32_add.sv",
    "rtl/bf16_to_fp32.sv",
    "rtl/fp32_to_bf16.sv",
    "rtl/ingress_buffer.sv",
    "rtl/sparsify_lane.sv",
    "rtl/residual_banks.sv",
    "rtl/magnitude_histogram.sv",
    "rtl/pair_compactor.sv",
    "rtl/egress_staging_queue.sv",
    "rtl/egress_credit_counter.sv",
    "rtl/sparsify_path.sv",
    "rtl/merge_unit.sv",
    "rtl/head_filter.sv",
    "rtl/peer_head_queue.sv",
    "rtl/local_queue.sv",
    "rtl/merge_adder.sv",
    "rtl/accumulator_banks.sv",
    "rtl/dense_readout.sv",
    "rtl/merge_path.sv",
    "rtl/slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.64,
      "target_ns": 0.64
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "engine_tb",
    "files": [
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
      "rtl/regfile_64x64.sv",
      "rtl/flit_input_buffer.sv",
      "rtl/peer_unpacker.sv",
      "rtl/peer_fifo.sv",
      "rtl/egress_buffer.sv",
      "rtl/flit_packer.sv",
      "rtl/pair_switch.sv",
      "rtl/host_ingress.sv",
      "rtl/dense_assembly.sv",
      "rtl/peer_port.sv",
      "rtl/egress_port.sv",
      "rtl/threshold_estimator.sv",
      "rtl/ahb_regfile.sv",
      "rtl/config_bridge.sv",
      "rtl/reset_control.sv",
      "rtl/engine.sv",
      "tb/engine_tb_pkg.sv",
      "tb/engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=egress_block",
      "+test=tile_order",
      "+test=core_reset",
      "+test=threshold_gaps",
      "+test=resets",
      "+test=stalls,held_beat",
      "+test=last_offsets",
      "+test=tile_wrap,merge_floor",
      "+test=readout_race",
      "+test=special"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}