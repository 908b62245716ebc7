{
  "top": "a2a_slice",
  "files": [
    "rtl/a2a_pkg.sv",
    "rtl/a2a_combine.sv",
    "rtl/a2a_slice.sv",
    "rtl/bank_arbiter.sv",
    "rtl/bank_write_queue.sv",
    "rtl/bf16_multiply.sv",
    "rtl/bf16_round.sv",
    "rtl/clock_gate.sv",
    "rtl/combine_lane.sv",
    "rtl/flush_timer.sv",
    "rtl/fp32_add_align.sv",
    "rtl/fp32_add_normalize.sv",
    "rtl/fp32_product_pack.sv",
    "rtl/offer_select.sv",
    "rtl/queue_manager.sv",
    "rtl/read_path.sv",
    "rtl/result_queue.sv",
    "rtl/return_register.sv",
    "rtl/slice_reset_pipeline.sv",
    "rtl/slot_state.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_slot.sv",
    "rtl/write_order_queue.sv",
    "rtl/write_port_fifo.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "a2a_tb",
    "files": [
      "rtl/a2a_top.sv",
      "rtl/axi_lite_slave.sv",
      "rtl/crossbar.sv",
      "rtl/egress_lane.sv",
      "rtl/egress_scheduler.sv",
      "rtl/event_counter.sv",
      "rtl/ingress_buffer.sv",
      "rtl/ingress_lane.sv",
      "rtl/passthrough_station.sv",
      "rtl/register_file.sv",
      "rtl/reset_synchronizer.sv",
      "rtl/round_robin_arbiter.sv",
      "rtl/switch_allocator.sv",
      "rtl/sync_cell.sv",
      "tb/a2a_tb_pkg.sv",
      "tb/a2a_axi_master.sv",
      "tb/a2a_egress_receiver.sv",
      "tb/a2a_ingress_sender.sv",
      "tb/a2a_passthrough_checker.sv",
      "tb/a2a_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inorder",
      "+test=combine",
      "+test=latency",
      "+test=onebeat",
      "+test=backpressure",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=lane_resets",
      "+test=malformed",
      "+test=registers",
      "+test=bankconflict"
    ]
  },
  "spec": "doc/slice_boundary.rst",
  "model": "model/a2a_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/a2a_slice/config.tcl",
    "sdc": [
      "constraints/a2a_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
