{
  "top": "mdm_slice",
  "files": [
    "build/rev3/src/rtl/reset_sync.sv",
    "build/rev3/src/rtl/sync_cell.sv",
    "build/rev3/src/rtl/clock_gate.sv",
    "deep/rtl/sram_256x64.sv",
    "build/rev3/src/rtl/slot_sequencer.sv",
    "build/rev3/src/rtl/rx_capture.sv",
    "build/rev3/src/rtl/rx_control.sv",
    "build/rev3/src/rtl/demap_lane.sv",
    "build/rev3/src/rtl/llr_pack.sv",
    "deep/rtl/realign_buffer.sv",
    "deep/rtl/tx_buffer.sv",
    "build/rev3/src/rtl/tx_unpack.sv",
    "build/rev3/src/rtl/apb_regs.sv",
    "build/rev3/src/rtl/config_sync.sv",
    "build/rev3/src/rtl/mdm_slice.sv"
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
      "build/rev3/src/model/mdm_model_pkg.sv",
      "build/rev3/src/tb/mdm_slice_tb.sv"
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
      "+test=rx_invert",
      "+test=tx_invert",
      "+test=invert_apply"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/rev3/src/model/mdm_model_pkg.sv",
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
