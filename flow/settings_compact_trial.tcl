# trials of the compact's clock tree, each judged at the clock stage and at
# global route in a build folder of its own (runs/compact_layout.rst, The
# clock tree of release 1.6); COMPACT_TRIAL names one
source flow/settings_compact.tcl
set released_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set strong_leaves {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
switch -- $::env(COMPACT_TRIAL) {
  released {
    # the tree of release 1.5
    set clock_buffers $released_buffers
    set clock_leaf_buffers {}
  }
  leaves {
    # leaves of BUFx8 and BUFx12, the branches as released
    set clock_buffers $released_buffers
    set clock_leaf_buffers $strong_leaves
  }
  leaf_bufx8 {
    # leaves of BUFx8 alone, the branches as released
    set clock_buffers $released_buffers
    set clock_leaf_buffers BUFx8_ASAP7_75t_L
  }
  room {
    # leaves of BUFx8 and BUFx12, and two sites kept free beside each scan
    # flop while it is placed
    set clock_buffers $released_buffers
    set clock_leaf_buffers $strong_leaves
    set place_padding {{SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL} 2}
  }
  leaves_cluster32 {
    # leaves of BUFx8 and BUFx12 with up to 32 sinks, the branches as released
    set clock_buffers $released_buffers
    set clock_leaf_buffers $strong_leaves
    set clock_cluster_size 32
  }
  cluster32 {
    # the kept tree with up to 32 sinks a leaf
    set clock_cluster_size 32
  }
  cluster28 {
    # the kept tree with up to 28 sinks a leaf
    set clock_cluster_size 28
  }
  default {
    error "unknown COMPACT_TRIAL $::env(COMPACT_TRIAL)"
  }
}
