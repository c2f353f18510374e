{
  "top": "mdm_slice",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_128x64.sv",
    "rtl/slot_sequencer.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_control.sv",
    "rtl/demap_lane.sv",
    "rtl/llr_pack.sv",
    "rtl/realign_buffer.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_unpack.sv",
    "rtl/apb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/mdm_slice.sv"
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
      "model/mdm_model_pkg.sv",
      "tb/mdm_slice_tb.sv"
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
      "+test=apb_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mdm_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/mdm_slice.func.sdc"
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