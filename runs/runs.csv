run,lanes,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,placed_cells,utilization_pct,slvt_pct,record
placement-1,8,placement,33.2,0.0,21.6,0,not routed,5540.6,37630,44.1,14.4,macro_column.rst
placement-2,8,placement,26.1,0.0,19.9,0,not routed,5508.9,37464,47.3,10.4,macro_column.rst
lanes-10,10,placement,26.8,0.0,19.0,0,not routed,6340.5,43152,47.2,10.6,lane_count.rst
placement-3,8,placement,34.1,0.0,21.5,0,not routed,5537.9,37184,47.4,7.1,lane_count.rst
