run,level,rtl,flow,stage,worst_setup_ps,tns_ps,worst_hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct,record
01,occ_tile,fc777e9,80cda47,place,13.7,0,4.1,0,not routed,2907,14636,61,6.0,runs/01_tile_first_placement.rst
02,occ,cd6391e,dc8147d,place,697.8,0,8.1,0,not routed,61621,3609,75,0.0,runs/02_top_first_placement.rst
