{
  "top": "masthead_enc",
  "files": [
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/sync_stage.sv",
    "build/src/rtl/tile_buffer_ram.sv",
    "build/src/rtl/state_ram.sv",
    "build/src/rtl/mq_state_table.sv",
    "build/src/rtl/tile_coder.sv",
    "build/src/rtl/zero_run_scanner.sv",
    "build/src/rtl/merge_buffer.sv",
    "build/src/rtl/strip_bist.sv",
    "build/src/rtl/strip.sv",
    "build/src/rtl/merger.sv",
    "build/src/rtl/distributor.sv",
    "build/src/rtl/axil_regs.sv",
    "build/src/rtl/mbist_control.sv",
    "build/src/rtl/clock_reset.sv",
    "build/src/rtl/masthead_enc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.25,
      "target_ns": 6.25
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "masthead_enc_tb",
    "files": [
      "build/src/tb/macro_faults.sv",
      "build/src/tb/masthead_enc_tb.sv"
    ],
    "inc": [
      "build/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=status_busy",
      "+test=dense",
      "+test=backpressure +then=bist_count_merges",
      "+test=core_reset +then=bist_after_done",
      "+test=cfg_reset +then=bist_cut_held",
      "+test=registers +then=bist_held_results",
      "+test=bist_midframe +then=bist_handover",
      "+test=bist_fault +then=bist_schedule",
      "+test=clear_midframe +then=bist_count_pair",
      "+test=malformed +then=bist_cut_frames",
      "+test=vectors",
      "+test=both_resets +then=bist_after_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/masthead_enc.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T T.800 (JPEG 2000 image coding system: core coding system), Annex C",
      "Design of Entropy Encoder for JPEG using VHDL",
      "An efficient hardware implementation of parallel EBCOT algorithm for JPEG 2000"
    ]
  }
}
