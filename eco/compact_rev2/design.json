{
  "top": "mdm_slice",
  "files": [
    "build/compact_rev2/src/rtl/reset_sync.sv",
    "build/compact_rev2/src/rtl/sync_cell.sv",
    "build/compact_rev2/src/rtl/clock_gate.sv",
    "build/compact_rev2/src/rtl/sram_256x64.sv",
    "build/compact_rev2/src/rtl/slot_sequencer.sv",
    "build/compact_rev2/src/rtl/rx_capture.sv",
    "build/compact_rev2/src/rtl/rx_control.sv",
    "build/compact_rev2/src/rtl/demap_lane.sv",
    "build/compact_rev2/src/rtl/llr_pack.sv",
    "build/compact_rev2/src/rtl/realign_buffer.sv",
    "build/compact_rev2/src/rtl/tx_buffer.sv",
    "build/compact_rev2/src/rtl/tx_unpack.sv",
    "build/compact_rev2/src/rtl/apb_regs.sv",
    "build/compact_rev2/src/rtl/config_sync.sv",
    "build/compact_rev2/src/rtl/mdm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdm_slice_tb",
    "files": [
      "build/compact_rev2/src/model/mdm_model_pkg.sv",
      "build/compact_rev2/src/tb/mdm_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=residue",
      "+test=frames",
      "+test=close",
      "+test=apply",
      "+test=transmit",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=inversion",
      "+test=split",
      "+test=split_workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/compact_rev2/src/model/mdm_model_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mdm_slice_deep.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
