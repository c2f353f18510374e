# platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set design_top mdm_slice
# threads of every tool run, JOB_THREADS where it is set (make sets it)
set thread_count [expr {[info exists ::env(JOB_THREADS)] ? $::env(JOB_THREADS) : 4}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]

# threshold flavours
set vt_flavours {R L SL}
set vt_names {R RVT L LVT SL SLVT}

proc corner_libs {corner} {
  global lib_dir vt_flavours vt_names macro_master
  set libs {}
  foreach flavour $vt_flavours {
    set vt [dict get $vt_names $flavour]
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach {group issue} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${issue}.lib.gz
    }
  }
  lappend libs $lib_dir/$macro_master.lib
  return $libs
}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $vt_flavours { string cat $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
set macro_lefs [list $platform_dir/lef/fakeram7_128x64.lef]
set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

# cells kept out of mapping and repair
# DFFHQx4 and the falling-edge flops have no scan twin, and the small xp cells crowd pin access.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
set scan_flops {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# floorplan
set site asap7sc7p5t
set aspect_ratio 1.6
set target_utilization 0.47
set utilization_tolerance 0.03
set die_margin 2.16
set macro_master fakeram7_128x64

# procs that replace the east macro column's plan, for a grade with other banks
set bank_plan {}
set macro_halo 1.0
set channel_width 14.0
set macro_gap 2.16
set gather_strip 8.0
set mouth_depth 2.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# the die as given, width and height in um; empty sizes it from the netlist
set die_size {}

# spare area at the floorplan: one cluster a grid point of the core (grid), or
# only the grid points whose cluster clears the macro column (placed)
set spare_estimate grid

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# place_pin commands of rev 1's pin sites, which every layout in rev 1's
# outline keeps; an empty plan places the pins here
set pin_plan flow/pins_rev1.tcl

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M5
set max_clock_layer M6

# placement
set place_density 0.62
# a padding kept beside some cells while they are placed: {MASTERS SITES}, the
# sites on each cell's right; empty keeps none
set place_padding {}

# nets from the ports to their buffers held against later repair
set keep_port_buffers 0

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_cluster_size 24
# cells of the leaf buffers that drive the register clusters; empty leaves the
# choice to the tree builder
set clock_leaf_buffers {}
set clock_cluster_diameter 30
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_levels 3
# the tree builder's balancing round: over the whole tree once the bank
# buffers have joined it (after_banks), or over the register tree alone,
# before they join (before_banks)
set clock_balance after_banks
# 1 sizes up the driver of each net that a bank buffer taps, from
# clock_tap_sizes, until the net's other loads are back within clock_tap_late
# (ps, slow corner, placement estimates) of their output arrival before the
# banks joined; 0 leaves the drivers as the tree builder sized them
set clock_tap_sizing 0
set clock_tap_late 2.0
set clock_tap_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# constraints of each mode
set func_sdc constraints/mdm_slice.func.sdc
set shift_sdc constraints/mdm_slice.shift.sdc
set hold_guard_sdc constraints/mdm_slice.hold_guard.sdc

# Repair times the rev 2 functional constraints, which differ from rev 1 only
# in the tighter sample and LLR budgets. The rev 2 ECO keeps rev 1's cells, so
# the rev 1 layout must already meet them.
set repair_sdc constraints/mdm_slice_rev2.func.sdc

# port budgets after the clock tree: empty times them as the router does, and
# signoff counts each from the register that sign-off takes at its corner
set port_reference {}

# repair after the clock tree
set hold_margin 8
set setup_margin 10

# spare clusters on a grid over the standard-cell rows; each kind with the tie
# that holds its inputs, and flops clocked from the ungated root
set spare_pitch 18.0
set spare_offset 9.0
set spare_row_width 4.0
set spare_kinds {
  INVx1_ASAP7_75t_L 2 lo
  BUFx2_ASAP7_75t_L 2 lo
  NAND2x1_ASAP7_75t_L 2 hi
  NOR2x1_ASAP7_75t_L 2 lo
  XOR2x1_ASAP7_75t_L 1 lo
  XNOR2x1_ASAP7_75t_L 1 lo
  AOI21x1_ASAP7_75t_L 1 lo
  OAI21x1_ASAP7_75t_L 1 lo
  AO22x1_ASAP7_75t_L 2 lo
  SDFHx1_ASAP7_75t_R 2 clk
}
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_pclk_clusters 4
set spare_pclk_flops 2

# a cluster in each bank channel that the grid misses, and the reach within
# which every register and bank channel should find a cluster
set spare_channels 0
set spare_reach 25.0

# the run of a channel beside a bank that one cluster serves: twice the reach
# less the channel's width
set spare_channel_length 36.0

# scan
set scan_chain_count 16
set scan_pclk_chain 15

# finishing
set filler_cells {}
foreach flavour $vt_flavours {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavour
  }
}
set cell_gds [lmap flavour $vt_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
set layer_map $platform_dir/KLayout/asap7.lyt

# a speed grade other than the 1.06 GHz one changes these settings in its own file
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/settings_$::env(FLOW_GRADE).tcl
}
