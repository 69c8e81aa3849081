{
  "top": "ordesa_llc",
  "files": [
    "rtl/bank/bank_secded_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/regfile_128x64.sv",
    "rtl/common/regfile_64x64.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_32x46.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/bank/bank_control.sv",
    "rtl/bank/bank_fill_buffer.sv",
    "rtl/bank/bank_pending_writes.sv",
    "rtl/bank/bank_replacement.sv",
    "rtl/bank/bank_secded_decode.sv",
    "rtl/bank/bank_secded_encode.sv",
    "rtl/bank/bank_tag_compare.sv",
    "rtl/bank/bank_victim_buffer.sv",
    "rtl/bank/llc_bank.sv",
    "rtl/top/ordesa_llc.sv",
    "rtl/top/top_async_fifo.sv",
    "rtl/top/top_async_flop_fifo.sv",
    "rtl/top/top_axi_manager.sv",
    "rtl/top/top_config.sv",
    "rtl/top/top_fifo_pointer.sv",
    "rtl/top/top_fifo_pointer_sync.sv",
    "rtl/top/top_memory_return.sv",
    "rtl/top/top_request_crossbar.sv",
    "rtl/top/top_requester_port.sv",
    "rtl/top/top_reset_control.sv",
    "rtl/top/top_response_crossbar.sv",
    "rtl/top/top_scheduler.sv",
    "rtl/top/top_slot_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.149,
      "target_ns": 1.149
    },
    {
      "port": "mem_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ordesa_llc_tb",
    "files": [
      "tb/ordesa_llc_tb_pkg.sv",
      "tb/axi_dram_model.sv",
      "tb/ordesa_llc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=miss_backpressure",
      "+test=miss_backpressure +seed=2",
      "+test=collisions",
      "+test=config_midtraffic",
      "+test=ecc_inject",
      "+test=core_reset",
      "+test=core_reset +seed=2",
      "+test=mem_reset",
      "+test=mem_reset +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ordesa_llc.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram_32x46",
    "llc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ordesa_llc.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accesses_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Time-predictable Chip-Multiprocessor Design (Schoeberl), section IV",
      "MERASA: Multicore Execution of Hard Real-Time Applications Supporting Analyzability, section General MERASA multicore"
    ]
  }
}
