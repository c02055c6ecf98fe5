{
  "top": "slice",
  "files": [
    "build/eco/src/rtl/are_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x64.sv",
    "build/eco/src/rtl/fp32_add.sv",
    "build/eco/src/rtl/bf16_to_fp32.sv",
    "build/eco/src/rtl/fp32_to_bf16.sv",
    "build/eco/src/rtl/ingress_buffer.sv",
    "build/eco/src/rtl/sparsify_lane.sv",
    "build/eco/src/rtl/residual_banks.sv",
    "build/eco/src/rtl/magnitude_histogram.sv",
    "build/eco/src/rtl/pair_compactor.sv",
    "build/eco/src/rtl/egress_staging_queue.sv",
    "build/eco/src/rtl/egress_credit_counter.sv",
    "build/eco/src/rtl/sparsify_path.sv",
    "build/eco/src/rtl/merge_unit.sv",
    "build/eco/src/rtl/head_filter.sv",
    "build/eco/src/rtl/peer_head_queue.sv",
    "build/eco/src/rtl/local_queue.sv",
    "build/eco/src/rtl/merge_adder.sv",
    "build/eco/src/rtl/accumulator_banks.sv",
    "build/eco/src/rtl/dense_readout.sv",
    "build/eco/src/rtl/merge_path.sv",
    "build/eco/src/rtl/slice.sv"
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
      "build/eco/src/rtl/sync_cell.sv",
      "build/eco/src/rtl/reset_sync.sv",
      "build/eco/src/rtl/regfile_64x64.sv",
      "build/eco/src/rtl/flit_input_buffer.sv",
      "build/eco/src/rtl/peer_unpacker.sv",
      "build/eco/src/rtl/peer_fifo.sv",
      "build/eco/src/rtl/egress_buffer.sv",
      "build/eco/src/rtl/flit_packer.sv",
      "build/eco/src/rtl/pair_switch.sv",
      "build/eco/src/rtl/host_ingress.sv",
      "build/eco/src/rtl/dense_assembly.sv",
      "build/eco/src/rtl/peer_port.sv",
      "build/eco/src/rtl/egress_port.sv",
      "build/eco/src/rtl/threshold_estimator.sv",
      "build/eco/src/rtl/ahb_regfile.sv",
      "build/eco/src/rtl/config_bridge.sv",
      "build/eco/src/rtl/reset_control.sv",
      "build/eco/src/rtl/engine.sv",
      "build/eco/src/tb/engine_tb_pkg.sv",
      "build/eco/src/tb/engine_tb.sv"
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