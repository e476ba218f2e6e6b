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
    "rtl/picker.sv",
    "rtl/context_update.sv",
    "rtl/completion_queue.sv",
    "rtl/prefetch.sv",
    "rtl/payload_buffer.sv",
    "rtl/frame_issue.sv",
    "rtl/credit_return.sv",
    "rtl/register_file.sv",
    "rtl/ring_node.sv",
    "rtl/tss.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "mac_clk", "period_ns": 2.222, "target_ns": 2.222},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "mac_rst_n", "active": "low", "sync": true},
    {"port": "ring_rst_n", "active": "low", "sync": true},
    {"port": "axi_rst_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "tss_tb",
    "files": ["tb/tss_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/tss_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/tss_func.sdc"]},
  "goal": {"figure": "bench_decisions_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
