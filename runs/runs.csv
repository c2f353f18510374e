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
