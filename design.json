{
  "top": "fts_top",
  "files": [
    "rtl/fts_pkg.sv",
    "rtl/fts_accept.sv",
    "rtl/fts_adder.sv",
    "rtl/fts_ahb_regs.sv",
    "rtl/fts_bist_collar.sv",
    "rtl/fts_burst_size.sv",
    "rtl/fts_dsc_queue.sv",
    "rtl/fts_dsc_ram.sv",
    "rtl/fts_event_counter.sv",
    "rtl/fts_fifo.sv",
    "rtl/fts_first_one.sv",
    "rtl/fts_link_alloc.sv",
    "rtl/fts_link_buffer.sv",
    "rtl/fts_lockup_latch.sv",
    "rtl/fts_mbist_ctrl.sv",
    "rtl/fts_pick_context.sv",
    "rtl/fts_pick_search.sv",
    "rtl/fts_pipe.sv",
    "rtl/fts_port_in.sv",
    "rtl/fts_reset_pipe.sv",
    "rtl/fts_reset_sync.sv",
    "rtl/fts_rotate_first.sv",
    "rtl/fts_rotate_pair.sv",
    "rtl/fts_seq_window.sv",
    "rtl/fts_slice.sv",
    "rtl/fts_slot_arbiter.sv",
    "rtl/fts_software_access.sv",
    "rtl/fts_state_pipe.sv",
    "rtl/fts_state_ram.sv",
    "rtl/fts_steer.sv",
    "rtl/fts_sw_access.sv",
    "rtl/fts_sync2.sv",
    "rtl/fts_tap.sv",
    "rtl/fts_test_ctrl.sv",
    "rtl/fts_top.sv",
    "rtl/fts_update_buffer.sv",
    "rtl/fts_update_port.sv",
    "rtl/fts_voq_split.sv",
    "rtl/fts_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "fabric_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "fabric_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fts_top_tb",
    "files": [
      "model/fts_ref_pkg.sv",
      "tb/fts_top_ahb.sv",
      "tb/fts_top_tap.sv",
      "tb/fts_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sources",
      "+test=low_voqs",
      "+test=sequence,registers",
      "+test=mbist,drained_write",
      "+test=tap,link_mask",
      "+test=disable,masked_disable",
      "+test=fabric_reset,masked_reset,reset_pulse,ahb_reset",
      "+test=latency,saturation,drained_poll,masked_not_ready",
      "+test=all_masked,workload_masked",
      "+test=mbist_fault +mbist_fault=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fts_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fts_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fts_top/config.mk",
    "sdc": [
      "constraints/fts_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_commands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low"
    }
  ]
}
