# trials of the compact's clock tree, each judged at the clock stage and at
# global route in a build folder of its own (runs/compact_layout.rst, The
# clock tree of release 1.6); COMPACT_TRIAL names one. Each sets the tree's
# cells, its leaf cells, its sinks a leaf and the placement padding in full,
# so that no trial follows later changes of the kept settings.
source flow/settings_compact.tcl
set all_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set strong_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set place_padding {}
switch -- $::env(COMPACT_TRIAL) {
  released {
    # the tree of release 1.5
    lassign [list $all_buffers {} 24] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  leaves {
    # leaves of BUFx8 and BUFx12, the branches as released
    lassign [list $all_buffers $strong_buffers 24] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  leaf_bufx8 {
    # leaves of BUFx8 alone, the branches as released
    lassign [list $all_buffers BUFx8_ASAP7_75t_L 24] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  room {
    # leaves of BUFx8 and BUFx12, and two sites kept free beside each scan
    # flop while it is placed
    lassign [list $all_buffers $strong_buffers 24] clock_buffers clock_leaf_buffers clock_cluster_size
    set place_padding {{SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_SL} 2}
  }
  strong {
    # no BUFx4 in the tree, leaves or branches
    lassign [list $strong_buffers $strong_buffers 24] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  leaves_cluster32 {
    # leaves of BUFx8 and BUFx12 with up to 32 sinks, the branches as released
    lassign [list $all_buffers $strong_buffers 32] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  strong_cluster32 {
    # no BUFx4 in the tree, up to 32 sinks a leaf
    lassign [list $strong_buffers $strong_buffers 32] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  strong_cluster28 {
    # no BUFx4 in the tree, up to 28 sinks a leaf
    lassign [list $strong_buffers $strong_buffers 28] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  released_cluster32 {
    # the tree of release 1.5 with up to 32 sinks a leaf
    lassign [list $all_buffers {} 32] clock_buffers clock_leaf_buffers clock_cluster_size
  }
  default {
    error "unknown COMPACT_TRIAL $::env(COMPACT_TRIAL)"
  }
}
