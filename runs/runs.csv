run,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,placed_cells,utilization_pct,slvt_pct,record
placement-1,8,placement,33.2,0.0,21.6,0,not routed,5540.6,37630,44.1,14.4,macro_column.rst
placement-2,8,placement,26.1,0.0,19.9,0,not routed,5508.9,37464,47.3,10.4,macro_column.rst
lanes-10,10,placement,26.8,0.0,19.0,0,not routed,6340.5,43152,47.2,10.6,lane_count.rst
placement-3,8,placement,34.1,0.0,21.5,0,not routed,5537.9,37184,47.4,7.1,lane_count.rst
sram-clock-1,10,clock tree,15.2,0.0,6.3,not routed,not routed,6590.9,not recorded,48.1,not recorded,sram_clock.rst
sram-clock-2,10,clock tree,26.0,0.0,4.9,not routed,not routed,6557.6,not recorded,48.0,not recorded,sram_clock.rst
sram-clock-3,10,clock tree,25.8,0.0,7.5,not routed,not routed,not recorded,not recorded,not recorded,not recorded,sram_clock.rst
sram-clock-4,10,clock tree,27.2,0.0,8.5,not routed,not routed,not recorded,not recorded,not recorded,not recorded,sram_clock.rst
route-1,10,routed,34.1,0.0,1.7,0,0,not recorded,not recorded,not recorded,9.0,port_hold.rst
route-2,10,routed,36.4,0.0,-1.9,0,0,6571.7,45346,48.0,not recorded,port_hold.rst
route-3,10,routed,26.2,0.0,8.6,0,0,not recorded,not recorded,not recorded,8.8,port_hold.rst
signoff-1,10,routed (whole sign-off),32.7,0.0,8.9,0,0,6608.3,45904,48.1,9.0,first_signoff.rst
signoff-2,10,routed (whole sign-off),32.7,0.0,8.9,0,0,6608.3,45904,48.1,9.0,second_signoff.rst
clock-tree-a,10,clock tree,26.7,0.0,8.5,not routed,not routed,6635.4,45952,48.2,6.6,clock_tree.rst
clock-tree-b,10,clock tree,23.4,0.0,8.2,not routed,not routed,6558.2,45196,48.0,6.4,clock_tree.rst
signoff-3,10,routed (whole sign-off),32.7,0.0,8.9,0,0,6608.3,45904,48.1,9.0,third_signoff.rst
rev2-whatif,10,rev 1 routed against the rev 2 budgets (sign-off slack),8.9,0.0,8.9,0,not run,6608.3,45904,48.1,9.0,rev2_eco.rst
rev2-eco-1,10,rev 2 routed (whole sign-off),8.9,0.0,8.9,0,0,6608.3,45904,48.1,9.0,rev2_eco.rst
power-1,10,routed (flow) with sign-off's power,21.8,0.0,9.3,not recorded,0,not recorded,45314,not recorded,not recorded,power_recovery.rst
power-2,10,routed (flow) with sign-off's power,24.6,0.0,10.9,not recorded,0,not recorded,43849,not recorded,13.2,power_recovery.rst
power-3,10,routed (flow) with sign-off's power,23.1,0.0,10.0,1,0,not recorded,43116,not recorded,5.9,power_recovery.rst
signoff-4,10,routed (whole sign-off),21.6,0.0,11.5,5,0,6450.5,44047,not recorded,13.7,power_recovery.rst
signoff-5,10,routed (whole sign-off),32.3,0.0,6.8,not recorded,0,6380.9,43200,48.9,not recorded,power_recovery.rst
rev2-eco-2,10,rev 2 routed (whole sign-off),-9.9,-184.7,6.8,not recorded,0,6380.9,43200,48.9,not recorded,power_recovery.rst
signoff-6,10,routed (whole sign-off),27.4,0.0,7.1,3,0,6433.4,44153,49.1,9.8,power_recovery.rst
rev2-eco-3,10,rev 2 routed (whole sign-off),27.9,0.0,7.1,3,0,6433.4,44153,49.1,9.8,power_recovery.rst
spares-1,10,routed (whole sign-off with --record),46.6,0.0,9.3,1,0,6518.0,44361,47.9,14.0,spares.rst
rev2-eco-4,10,rev 2 routed (whole sign-off with --record),39.0,0.0,9.3,not recorded,0,6518.0,44361,47.9,14.0,spares.rst
rev3-eco-1,10,rev 3 routed (flow estimate),-540.8,not recorded,not recorded,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-2,10,rev 3 routed (flow estimate),-310.9,not recorded,-0.8,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-3,10,rev 3 routed (flow estimate),-161.6,not recorded,-0.9,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-4,10,rev 3 routed (flow estimate),-95.0,not recorded,-0.9,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-5,10,rev 3 routed (sign-off slack),-44.5,-246.5,-1.2,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-6,10,rev 3 routed (sign-off slack and electrical),9.4,0.0,9.3,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-7,10,rev 3 routed (sign-off slack and electrical),-0.5,-0.5,9.3,not recorded,0,6518.0,44361,47.9,not recorded,rev3_eco.rst
rev3-eco-8,10,rev 3 routed (whole sign-off with --record),9.0,0.0,9.3,not recorded,0,6518.0,44361,47.9,14.0,rev3_eco.rst
fast-a-global,10,global placement (rev 3 RTL at 833 ps),-31.0,-180.8,not timed,not recorded,not routed,not recorded,39642,not recorded,13.9,fast_timing.rst
fast-a-placed,10,placement (rev 3 RTL at 833 ps),19.8,0.0,not timed,not recorded,not routed,not recorded,41918,not recorded,13.2,fast_timing.rst
fast-a-routed,10,routed (rev 3 RTL at 833 ps; sign-off slack only),28.7,0.0,7.8,0,0,not recorded,46153,not recorded,15.2,fast_timing.rst
fast-rtl-1,10,fast RTL routed (sign-off slack and power),26.9,0.0,7.9,0,0,not recorded,46819,not recorded,5.5,fast_power.rst
fast-rtl-2,10,fast RTL routed with port buffers held (sign-off slack and power),19.7,0.0,8.1,0,0,not recorded,47511,not recorded,7.0,fast_power.rst
fast-vt,10,fast RTL routed with threshold recovery (sign-off slack and power; dropped),18.2,0.0,10.1,0,0,not recorded,47630,not recorded,7.1,fast_power.rst
fast-final,10,fast grade routed (whole sign-off with --record),21.6,0.0,4.6,0,0,6626.7,43790,48.2,6.8,fast_power.rst
deep-groute-1,10,deep first run to global route (flow slack after repair; overflow left after the extra iteration),20.9,0.0,8.1,1,not routed,not recorded,not recorded,44.3,not recorded,deep_layout.rst
deep-408380a,10,deep routed with free gathers (sign-off slack; hold at FF),33.9,0.0,7.3,not recorded,0,not recorded,not recorded,44.4,not recorded,deep_layout.rst
deep-0004429,10,deep routed with fenced gathers (flow slack at global route; overflow of the first routes),19.4,0.0,8.6,114,0,not recorded,43522,46.3,10.5,deep_layout.rst
deep-final,10,deep record sign-off of the build of 0004429 (sign-off slack; hold at FF),33.2,0.0,7.9,114,0,not recorded,43522,46.3,10.5,deep_layout.rst
compact-groute-1,10,compact kept pair order to global route (flow slack after repair; overflow of the first routes),21.0,0.0,8.1,489,not routed,not recorded,not recorded,47.3,not recorded,compact_layout.rst
compact-tx-east,10,compact trial with the transmit pair at the east end to global route (flow slack; overflow of the first routes; dropped),26.1,0.0,8.8,1047,not routed,not recorded,not recorded,47.3,not recorded,compact_layout.rst
compact-final,10,compact record sign-off of the build of e064842 (sign-off slack; hold at FF),36.3,0.0,7.4,489,0,6302.9,43835,49.4,7.7,compact_layout.rst
compact-trial-released,10,compact clock tree trial released (release 1.5's tree) to global route (flow slack after repair; overflow of the first routes),21.0,0.0,8.1,489,not routed,6302.9,43835,49.5,not recorded,compact_layout.rst
compact-trial-leaves,10,compact clock tree trial leaves (BUFx8 and BUFx12 leaves) to global route (flow slack; overflow of the first routes),20.6,0.0,8.0,510,not routed,6316.9,43694,49.6,not recorded,compact_layout.rst
compact-trial-leaf_bufx8,10,compact clock tree trial leaf_bufx8 (BUFx8 leaves) to global route (flow slack; overflow of the first routes),21.5,0.0,8.2,537,not routed,6348.1,43866,49.7,not recorded,compact_layout.rst
compact-trial-room,10,compact clock tree trial room (leaves trial with two free sites beside each scan flop) to global route (flow slack; overflow of the first routes),25.9,0.0,8.2,709,not routed,6271.3,43017,49.4,not recorded,compact_layout.rst
compact-trial-strong,10,compact clock tree trial strong (no BUFx4 in the tree) to global route (flow slack; overflow of the first routes),20.1,0.0,8.0,491,not routed,6293.9,43476,49.5,not recorded,compact_layout.rst
compact-strong-signoff,10,compact with the strong tree: whole sign-off of its routed layout (sign-off slack; hold at FF; logic power 21.771 mW over release 1.5's 21.355; not kept),31.0,0.0,7.4,491,0,6293.9,43476,not recorded,8.9,compact_layout.rst
compact-trial-strong_cluster28,10,compact clock tree trial strong_cluster28 to global route (flow slack; overflow of the first routes),20.7,0.0,8.1,422,not routed,6278.9,43102,49.5,not recorded,compact_layout.rst
compact-trial-strong_cluster32,10,compact clock tree trial strong_cluster32 to global route (flow slack; overflow of the first routes),20.3,0.0,8.1,554,not routed,6264.9,43221,49.4,not recorded,compact_layout.rst
compact-trial-leaves_cluster32,10,compact clock tree trial leaves_cluster32 to global route (flow slack; overflow of the first routes),23.0,0.0,8.1,475,not routed,6293.3,43487,49.5,not recorded,compact_layout.rst
compact-trial-released_cluster32,10,compact clock tree trial released_cluster32 to global route (flow slack; overflow of the first routes),20.8,0.0,8.1,402,not routed,6305.3,43739,49.6,not recorded,compact_layout.rst
compact-tree-groute,10,compact kept tree of release 1.6 to global route (flow slack; overflow of the first routes),20.2,0.0,8.1,640,not routed,6241.8,43039,49.3,not recorded,compact_layout.rst
compact-tree-signoff,10,compact kept tree of release 1.6: whole sign-off of its routed layout (sign-off slack; hold at FF),34.7,0.0,7.7,640,0,6241.8,43039,not recorded,8.3,compact_layout.rst
compact-rev2-round-1,10,compact rev 2 ECO round 1 to global route after its timing round (flow slack),-90.9,not recorded,-80.0,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-2,10,compact rev 2 ECO round 2 to global route after its timing round (flow slack),-14.6,not recorded,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-3,10,compact rev 2 ECO round 3 to global route after its timing round (flow slack),-14.5,not recorded,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-4,10,compact rev 2 ECO round 4 to global route after its timing round (flow slack),-29.6,-469.7,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-5,10,compact rev 2 ECO round 5 to global route after its timing round (flow slack),-14.7,-65.4,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-6,10,compact rev 2 ECO round 6 to global route after its timing round (flow slack),2.2,0.0,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-7,10,compact rev 2 ECO round 7 to global route after its timing round (flow slack),2.1,0.0,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-8,10,compact rev 2 ECO round 8 to global route after its timing round (flow slack),-8.9,-17.8,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-9,10,compact rev 2 ECO round 9 to global route after its timing round (flow slack),-5.2,-10.4,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-10,10,compact rev 2 ECO round 10 to global route after its timing round (flow slack),30.4,0.0,8.1,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-11,10,compact rev 2 ECO round 11 to global route after its timing round (flow slack),29.1,0.0,10.0,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-12,10,compact rev 2 ECO round 12 to global route after its timing round (flow slack),26.7,0.0,10.0,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-13,10,compact rev 2 ECO round 13 to global route after its timing round (flow slack),29.4,0.0,10.0,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-14,10,compact rev 2 ECO round 14 to global route after its timing round (flow slack),-96.9,not recorded,10.0,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-15,10,compact rev 2 ECO round 15 to global route after its timing round (flow slack),29.9,0.0,10.0,not recorded,not routed,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
compact-rev2-round-16,10,compact rev 2 ECO round 16 to global route after its timing round (flow slack),27.2,0.0,10.0,not recorded,0,not recorded,not recorded,not recorded,not recorded,compact_rev2_eco.rst
repair-rev1,10,rev1 after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),39.0,0.0,10.0,not recorded,0,6526.8,44861,47.8,13.8,pattern_adoption_repair.rst
repair-rev2,10,rev2 after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),27.8,0.0,10.0,not recorded,0,6526.8,44861,47.8,13.8,pattern_adoption_repair.rst
repair-rev3,10,rev3 after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),10.1,0.0,10.0,not recorded,0,6526.8,44861,47.8,13.8,pattern_adoption_repair.rst
repair-rev3-first-base,10,rev3 on the base whose pins were placed anew: sign-off slack run (least worst distance assignment; not kept),-1.1,-1.1,9.2,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,pattern_adoption_repair.rst
repair-fast,10,fast after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),25.7,0.0,7.0,not recorded,0,6602.1,43877,48.1,5.8,pattern_adoption_repair.rst
repair-deep,10,deep after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),38.2,0.0,7.3,not recorded,0,6271.5,43403,46.2,10.6,pattern_adoption_repair.rst
repair-compact,10,compact after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),39.0,0.0,7.7,not recorded,0,6235.7,43109,49.2,10.8,pattern_adoption_repair.rst
repair-compact-rev2,10,compact-rev2 after the adoption and crossing repair: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),43.1,0.0,8.8,not recorded,0,6463.9,45002,50.0,12.2,pattern_adoption_repair.rst
clock-compact-mended,10,compact with the register tree balanced before the banks join and the tapped drivers sized: the flow's global route (estimates after repair; hold at its worst corner),20.5,0.0,8.1,0,not routed,not recorded,not recorded,not recorded,not recorded,compact_clock_repair.rst
clock-compact-spacing,10,compact as clock-compact-mended with its clock nets at double spacing on M2 to M6: the flow's global route (attempt for the revision 2's arrival; not kept),22.8,0.0,8.1,0,not routed,not recorded,not recorded,not recorded,not recorded,compact_clock_repair.rst
clock-compact-rev2-spacing,10,compact-rev2 on clock-compact-spacing: the ECO's own timing after detailed routing (not kept),18.5,not recorded,10.0,not recorded,0,not recorded,not recorded,not recorded,not recorded,compact_clock_repair.rst
clock-compact,10,compact with the mended clk tree: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),33.3,0.0,7.7,not recorded,0,6200.5,42683,49.1,8.3,compact_clock_repair.rst
clock-compact-rev2,10,compact-rev2 on the mended compact with the patch's scan fix (not kept): whole sign-off of its routed layout (sign-off slack; hold at its worst corner),29.2,0.0,9.2,not recorded,0,6436.3,44708,49.9,10.1,compact_clock_repair.rst
clock-compact-rev2-layers,10,compact-rev2 with the ECO's global routes leaving M5 and M6 a tenth of their tracks: whole sign-off of its routed layout (sign-off slack; hold at its worst corner),37.3,0.0,9.2,not recorded,0,6473.2,44937,50.1,10.4,compact_clock_repair.rst
