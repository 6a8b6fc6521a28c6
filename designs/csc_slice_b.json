{
  "top": "csc_slice",
  "files": [
    "rtl_b/csc_slice.v",
    "rtl/csc_calib.v",
    "rtl/csc_halo.v",
    "rtl/csc_border.v",
    "rtl/csc_border_table.v",
    "rtl_b/csc_count.v",
    "rtl_b/csc_count_queue.v",
    "rtl_b/csc_count_store.v",
    "rtl/csc_drain.v",
    "rtl/csc_ring_node.v",
    "rtl_b/csc_slice_regs.v",
    "rtl_b/csc_cluster.v",
    "rtl/csc_window.v",
    "rtl/csc_own_slot.v",
    "rtl/csc_border_slot.v",
    "rtl/csc_oldest_pick.v",
    "rtl/csc_time_match.v",
    "rtl_b/csc_close_lane.v",
    "rtl/csc_close_select.v",
    "rtl_b/csc_winner_node.v",
    "rtl/csc_clock_gate.v",
    "rtl/csc_sram_2p.v",
    "rtl/csc_sram_1p.v",
    "rtl/csc_tie_low.v",
    "rtl/csc_tie_high.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "csc_die_tb",
    "files": [
      "rtl/csc_die.v",
      "rtl/csc_hit_retime.v",
      "rtl/csc_channel.v",
      "rtl/csc_ring_stage.v",
      "rtl_b/csc_sequencer.v",
      "rtl/csc_packer.v",
      "rtl/csc_apb_completer.v",
      "rtl_b/csc_core_regs.v",
      "rtl/csc_reset_sync.v",
      "rtl/csc_sync.v",
      "model/csc_model.sv",
      "tb/csc_die_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 130,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=band",
      "+test=border",
      "+test=window",
      "+test=ties",
      "+test=saturation",
      "+test=period",
      "+test=resets",
      "+test=registers",
      "+test=review",
      "+test=burst",
      "+test=store"
    ],
    "instance": "dut.u_slice0",
    "defines": [
      "STEPPING_B"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csc_slice_b.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
