run,level,rtl,flow,stage,worst_setup_ps,tns_ps,worst_hold_ps,overflow,drc,area_um2,cells,utilization_pct,slvt_pct,record
01,occ_tile,fc777e9,80cda47,place,13.7,0,4.1,0,not routed,2907,14636,61,6.0,runs/01_tile_first_placement.rst
02,occ,cd6391e,dc8147d,place,697.8,0,8.1,0,not routed,61621,3609,75,0.0,runs/02_top_first_placement.rst
03,occ_tile,093d719,312d3df,final,19.4,0,10.1,0,0,3086,16094,64,6.5,runs/03_tile_clock_tree.rst
04,occ_tile,093d719,381c1ae,final,15.2,0,11.0,0,0,3072,16050,67,5.9,runs/04_tile_utilization.rst
05,occ_tile,093d719,bda5ee6,final,13.6,0,10.4,0,0,3075,16118,67,8.2,runs/05_tile_signoff.rst
06,occ_tile,9822d53,647484a,final,23.0,0,11.2,0,0,3130,16706,69,7.5,runs/06_top_first_routing.rst
06,occ,9822d53,647484a,final,-0.1,-0.1,10.1,0,0,82053,26132,79,3.4,runs/06_top_first_routing.rst
07,occ,5536860,3914ba7,place,25.4,0,30.3,0,not routed,81554,20994,78,0.8,runs/07_top_placed_timing.rst
09,occ,5536860,6e7c168,final,-20.3,-1109.1,-0.1,0,0,81964,24523,79,3.7,runs/09_top_sample_window.rst
12,occ_tile,220eb19,9ce249f,final,15.4,0,10.2,0,0,3148,16664,69,6.5,runs/12_tile_clock_trunk.rst
13,occ,220eb19+33745ac,220eb19+4946d09,final,-2.1,-2.1,2.1,0,0,82116,25656,79,4.8,runs/13_top_closure.rst
14,occ_tile,eac048c,f1d901e,final,19.5,0,10.3,0,0,3180,17073,69,5.9,runs/14_release_signoff.rst
14,occ,eac048c,f1d901e,final,5.2,0,2.6,0,0,82458,25520,78,3.6,runs/14_release_signoff.rst
16,occ_tile,eac048c,7cf338f,final,24.6,0,10.2,0,0,3131,16835,69,6.7,runs/16_release_1_0.rst
16,occ,eac048c,7cf338f,final,3.4,0,1.9,0,0,82376,25477,78,5.7,runs/16_release_1_0.rst
17,occ_tile,eac048c,da412de,final,30.9,0,7.8,0,0,3032,15543,67,7.1,runs/17_hold_buffer_recovery.rst
17,occ,eac048c,da412de,final,1.0,0,6.6,0,0,n/a,n/a,n/a,n/a,runs/17_hold_buffer_recovery.rst
18,occ_tile,eac048c,ad91036,final,23.2,0,8.8,0,0,3032,15541,67,7.5,runs/18_release_1_1.rst
18,occ,eac048c,ad91036,final,1.1,0,5.4,0,0,82360,24248,78,5.1,runs/18_release_1_1.rst
19,occ_tile,eac048c,31728fd,final,23.2,0,8.8,0,0,3032,15541,67,7.5,runs/19_frozen_pins.rst
19,occ,eac048c,31728fd,final,1.1,0,5.4,0,0,82360,24248,78,5.1,runs/19_frozen_pins.rst
20,occ_tile,eac048c+eco,9c0832a,final,11.3,0,8.7,0,0,3040,15629,67,7.5,runs/20_release_1_2.rst
20,occ,eac048c+eco,9c0832a,final,1.1,0,5.4,0,0,82360,24248,78,5.1,runs/20_release_1_2.rst
21,occ_tile,eac048c+eco,fb674e5,final,11.3,0,8.7,0,0,3066,15845,67,7.7,runs/21_release_1_3.rst
21,occ,eac048c+eco,fb674e5,final,1.1,0,5.4,0,0,82401,24608,78,5.1,runs/21_release_1_3.rst
22,occ_tile,eac048c+eco+metal,ba19f1b,final,11.3,0,8.7,0,0,3066,15845,67,7.7,runs/22_release_1_4.rst
22,occ,eac048c+eco+metal,ba19f1b,final,1.1,0,5.4,0,0,82401,24608,78,5.1,runs/22_release_1_4.rst
23,occ12_tile,eac048c+eco+metal+occ12,d3a19ad+,final,30.0,0,6.5,0,0,3055,15676,67,7.3,runs/23_twelve_tile_part.rst
23,occ12,eac048c+eco+metal+occ12,d3a19ad+,final,6.4,0,-1.2,0,0,61995,21633,78,3.7,runs/23_twelve_tile_part.rst
24,occ12_tile,eac048c+eco+metal+occ12,a8917fb,final,30.0,0,6.5,0,0,3055,15676,67,7.3,runs/24_release_1_5.rst
24,occ12,eac048c+eco+metal+occ12,a8917fb,final,3.5,0,3.9,0,0,61996,21641,78,3.7,runs/24_release_1_5.rst
24,occ_tile,eac048c+eco+metal,a8917fb,final,11.3,0,8.7,0,0,3066,15845,67,7.7,runs/24_release_1_5.rst
24,occ,eac048c+eco+metal,a8917fb,final,1.1,0,5.4,0,0,82401,24608,78,5.1,runs/24_release_1_5.rst
25,occ_tile_1500,eac048c+eco+metal+1500,e8735d3,final,29.2,0,8.2,0,0,3072,15745,67,10.9,runs/25_grade_1500.rst
25,occ_1500,eac048c+eco+metal+1500,e8735d3,final,-54.2,-15625.1,-0.8,0,0,82356,24211,78,6.5,runs/25_grade_1500.rst
25,occ_1500,eac048c+eco+metal+1500+skid,222515d,final,0.4,0,0.2,0,0,82629,24654,79,3.4,runs/25_grade_1500.rst
26,occ_1500,eac048c+eco+metal+1500+skid,6d8d0e2,final,2.3,0,2.6,0,0,82636,24716,79,4.2,runs/26_grade_closure.rst
27,occ_tile,eac048c+eco+metal+mend,8e9a5ec,final,11.3,0,8.7,0,0,3066,15845,67,7.7,runs/27_release_1_7.rst
27,occ,eac048c+eco+metal+mend,8e9a5ec,final,1.1,0,5.6,0,0,82401,24608,78,5.1,runs/27_release_1_7.rst
27,occ12_tile,eac048c+eco+metal+occ12+mend,8e9a5ec,final,30.0,0,6.5,0,0,3055,15676,67,7.3,runs/27_release_1_7.rst
27,occ12,eac048c+eco+metal+occ12+mend,8e9a5ec,final,4.2,0,8.2,0,0,62135,23793,78,4.4,runs/27_release_1_7.rst
28,occ16_tile,eac048c+eco+metal+mend+1.8,4f39cf6,final,29.2,0,10.1,0,0,3077,15653,67,7.5,runs/28_release_1_8.rst
28,occ16,eac048c+eco+metal+mend+1.8,4f39cf6,final,5.4,0,2.3,0,0,82544,25686,79,5.8,runs/28_release_1_8.rst
28,occ12_tile,eac048c+eco+metal+occ12+mend+1.8,4f39cf6,final,30.0,0,6.5,0,0,3055,15676,67,7.3,runs/28_release_1_8.rst
28,occ12,eac048c+eco+metal+occ12+mend+1.8,4f39cf6,final,10.1,0,5.0,0,0,62084,22068,78,1.8,runs/28_release_1_8.rst
29,occ16_tile,eac048c+eco+metal+mend+1.8,5f726e3,final,29.2,0,10.1,0,0,3077,15653,67,7.5,runs/29_release_1_8_signoff.rst
29,occ16,eac048c+eco+metal+mend+1.8,5f726e3,final,5.4,0,2.3,0,0,82544,25686,79,5.8,runs/29_release_1_8_signoff.rst
29,occ12_tile,eac048c+eco+metal+occ12+mend+1.8,5f726e3,final,30.0,0,6.5,0,0,3055,15676,67,7.3,runs/29_release_1_8_signoff.rst
29,occ12,eac048c+eco+metal+occ12+mend+1.8,5f726e3,final,14.2,0,1.9,0,0,62084,22068,78,1.8,runs/29_release_1_8_signoff.rst
31,occ16_tile,eac048c+eco+metal+mend+1.8,359c3ba,final,29.2,0,10.1,0,0,3077,15653,67,7.5,runs/31_release_1_8_signoff.rst
31,occ16,eac048c+eco+metal+mend+1.8,359c3ba,final,5.2,0,4.6,0,0,82548,25750,79,5.8,runs/31_release_1_8_signoff.rst
31,occ12_tile,eac048c+eco+metal+occ12+mend+1.8,359c3ba,final,30.0,0,6.5,0,0,3055,15676,67,7.3,runs/31_release_1_8_signoff.rst
31,occ12,eac048c+eco+metal+occ12+mend+1.8,359c3ba,final,14.2,0,1.9,0,0,62084,22068,78,1.8,runs/31_release_1_8_signoff.rst
