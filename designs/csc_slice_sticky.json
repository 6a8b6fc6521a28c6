{
  "top": "csc_slice",
  "files": [
    "build/csc_slice_sticky/rtl/csc_slice.v",
    "build/csc_slice_sticky/rtl/csc_calib.v",
    "build/csc_slice_sticky/rtl/csc_halo.v",
    "build/csc_slice_sticky/rtl/csc_border.v",
    "build/csc_slice_sticky/rtl/csc_border_table.v",
    "build/csc_slice_sticky/rtl/csc_count.v",
    "build/csc_slice_sticky/rtl/csc_count_queue.v",
    "build/csc_slice_sticky/rtl/csc_drain.v",
    "build/csc_slice_sticky/rtl/csc_ring_node.v",
    "build/csc_slice_sticky/rtl/csc_slice_regs.v",
    "build/csc_slice_sticky/rtl/csc_cluster.v",
    "build/csc_slice_sticky/rtl/csc_window.v",
    "build/csc_slice_sticky/rtl/csc_own_slot.v",
    "build/csc_slice_sticky/rtl/csc_border_slot.v",
    "build/csc_slice_sticky/rtl/csc_oldest_pick.v",
    "build/csc_slice_sticky/rtl/csc_time_match.v",
    "build/csc_slice_sticky/rtl/csc_close_lane.v",
    "build/csc_slice_sticky/rtl/csc_close_select.v",
    "build/csc_slice_sticky/rtl/csc_winner_node.v",
    "build/csc_slice_sticky/rtl/csc_clock_gate.v",
    "build/csc_slice_sticky/rtl/csc_sram_2p.v",
    "build/csc_slice_sticky/rtl/csc_sram_1p.v",
    "build/csc_slice_sticky/rtl/csc_tie_low.v",
    "build/csc_slice_sticky/rtl/csc_tie_high.v"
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
      "build/csc_slice_sticky/rtl/csc_die.v",
      "build/csc_slice_sticky/rtl/csc_hit_retime.v",
      "build/csc_slice_sticky/rtl/csc_channel.v",
      "build/csc_slice_sticky/rtl/csc_ring_stage.v",
      "build/csc_slice_sticky/rtl/csc_sequencer.v",
      "build/csc_slice_sticky/rtl/csc_packer.v",
      "build/csc_slice_sticky/rtl/csc_apb_completer.v",
      "build/csc_slice_sticky/rtl/csc_core_regs.v",
      "build/csc_slice_sticky/rtl/csc_reset_sync.v",
      "build/csc_slice_sticky/rtl/csc_sync.v",
      "model/csc_model.sv",
      "tb/csc_die_tb.sv"
    ],
    "inc": [
      "tb",
      "model"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=respin_sticky",
      "+test=workload",
      "+test=band",
      "+test=border",
      "+test=window",
      "+test=ties",
      "+test=saturation",
      "+test=period",
      "+test=resets",
      "+test=registers",
      "+test=review"
    ],
    "defines": [
      "RESPIN_STICKY"
    ],
    "instance": "dut.u_slice0"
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
      "constraints/csc_slice.sdc"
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
