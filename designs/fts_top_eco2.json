{
  "top": "fts_top",
  "files": [
    "build/eco2_src/rtl/fts_pkg.sv",
    "build/eco2_src/rtl/fts_accept.sv",
    "build/eco2_src/rtl/fts_adder.sv",
    "build/eco2_src/rtl/fts_ahb_regs.sv",
    "build/eco2_src/rtl/fts_bist_collar.sv",
    "build/eco2_src/rtl/fts_burst_size.sv",
    "build/eco2_src/rtl/fts_dsc_queue.sv",
    "build/eco2_src/rtl/fts_dsc_ram.sv",
    "build/eco2_src/rtl/fts_event_counter.sv",
    "build/eco2_src/rtl/fts_fifo.sv",
    "build/eco2_src/rtl/fts_first_one.sv",
    "build/eco2_src/rtl/fts_link_alloc.sv",
    "build/eco2_src/rtl/fts_link_buffer.sv",
    "build/eco2_src/rtl/fts_lockup_latch.sv",
    "build/eco2_src/rtl/fts_mbist_ctrl.sv",
    "build/eco2_src/rtl/fts_pick_context.sv",
    "build/eco2_src/rtl/fts_pick_search.sv",
    "build/eco2_src/rtl/fts_pipe.sv",
    "build/eco2_src/rtl/fts_port_in.sv",
    "build/eco2_src/rtl/fts_reset_pipe.sv",
    "build/eco2_src/rtl/fts_reset_sync.sv",
    "build/eco2_src/rtl/fts_rotate_first.sv",
    "build/eco2_src/rtl/fts_rotate_pair.sv",
    "build/eco2_src/rtl/fts_seq_window.sv",
    "build/eco2_src/rtl/fts_slice.sv",
    "build/eco2_src/rtl/fts_slot_arbiter.sv",
    "build/eco2_src/rtl/fts_software_access.sv",
    "build/eco2_src/rtl/fts_state_pipe.sv",
    "build/eco2_src/rtl/fts_state_ram.sv",
    "build/eco2_src/rtl/fts_steer.sv",
    "build/eco2_src/rtl/fts_sw_access.sv",
    "build/eco2_src/rtl/fts_sync2.sv",
    "build/eco2_src/rtl/fts_tap.sv",
    "build/eco2_src/rtl/fts_test_ctrl.sv",
    "build/eco2_src/rtl/fts_top.sv",
    "build/eco2_src/rtl/fts_update_buffer.sv",
    "build/eco2_src/rtl/fts_update_port.sv",
    "build/eco2_src/rtl/fts_voq_split.sv",
    "build/eco2_src/rtl/fts_xbar.sv"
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
      "build/eco2_src/model/fts_ref_pkg.sv",
      "build/eco2_src/tb/fts_top_ahb.sv",
      "build/eco2_src/tb/fts_top_tap.sv",
      "build/eco2_src/tb/fts_top_tb.sv"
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
      "+test=fabric_reset,masked_reset",
      "+test=latency,saturation,drained_poll,masked_not_ready",
      "+test=all_masked,workload_masked",
      "+test=mbist_fault +mbist_fault=21"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco2_src/model/fts_ref_pkg.sv",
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
