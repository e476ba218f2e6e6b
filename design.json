{
  "top": "tss",
  "files": [
    "rtl/tss_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/async_fifo.sv",
    "rtl/intake.sv",
    "rtl/context_store.sv",
    "rtl/picker_port.sv",
    "rtl/picker.sv",
    "rtl/context_update.sv",
    "rtl/completion_queue.sv",
    "rtl/axi_read_master.sv",
    "rtl/chunk_table.sv",
    "rtl/prefetch_walker.sv",
    "rtl/prefetch.sv",
    "rtl/payload_buffer.sv",
    "rtl/mac_port.sv",
    "rtl/frame_issue.sv",
    "rtl/credit_return.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/tss.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "mac_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "mac_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "tss_tb",
    "files": [
      "tb/tss_tb_pkg.sv",
      "tb/axi_slave_model.sv",
      "tb/mac_model.sv",
      "tb/ring_master.sv",
      "tb/command_driver.sv",
      "tb/tss_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_each +seed=2",
      "+test=reset_min +seed=3",
      "+test=reset_sweep +seed=4",
      "+test=cut_frames +seed=5",
      "+test=credit_latency +seed=6",
      "+test=lists +seed=7",
      "+test=addresses +seed=8",
      "+test=axi_errors +seed=9",
      "+test=chunks +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tss_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/tss_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
