{
  "top": "sar_slice",
  "files": [
    "rtl/sar_pkg.sv",
    "rtl/bank_arbiter.sv",
    "rtl/buffer_read_return.sv",
    "rtl/buffer_writer.sv",
    "rtl/cell_port.sv",
    "rtl/clock_gate.sv",
    "rtl/config_unit.sv",
    "rtl/fifo_reset_cell.sv",
    "rtl/fifo_reset_core.sv",
    "rtl/fifo_storage.sv",
    "rtl/free_map.sv",
    "rtl/gray_counter_sync.sv",
    "rtl/packet_input.sv",
    "rtl/packet_output.sv",
    "rtl/pointer_manager.sv",
    "rtl/reassembler.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_fifo.sv",
    "rtl/rx_links.sv",
    "rtl/sar_slice.sv",
    "rtl/segmenter.sv",
    "rtl/shared_buffer.sv",
    "rtl/skid_register.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_link.sv",
    "rtl/sync_2ff.sv",
    "rtl/tx_fifo.sv",
    "rtl/tx_queues.sv",
    "rtl/tx_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cell_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cell_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sar_slice_tb",
    "files": [
      "tb/sar_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset,core_reset_partial_cell",
      "+test=cell_reset",
      "+test=rx_errors,rx_discard_age",
      "+test=rx_timeout,rx_timeout_max",
      "+test=rx_slots",
      "+test=rx_admission",
      "+test=xoff,xoff_plane_move,plane_move_discarding,discard_rule_start,drain_rule_planes",
      "+test=config",
      "+test=backpressure,idle_intake",
      "+test=tx_errors,config_cut,config_order",
      "+test=plane_discard"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/sar_model/reassemble.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}