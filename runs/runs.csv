run,level,mac_columns,stage_reached,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc_count,cell_area_um2,cells,record
lane-1,nts_lane,16,detail_place,37.7,0.0,39.3,3,not routed,3015.7,18995,lane_first_layout.rst
lane-2,nts_lane,16,detail_place,35.5,0.0,35.8,3,not routed,3009.7,18873,lane_first_layout.rst
lane-3,nts_lane,16,detail_place,47.0,0.0,36.0,3,not routed,3011.8,18845,lane_first_layout.rst
lane-n8-1,nts_lane,8,detail_place,33.9,0.0,36.7,0,not routed,2381.6,14721,lane_first_synthesis.rst
lane-4,nts_lane,16,detail_place,59.5,0.0,38.5,2,not routed,3009.0,18834,lane_first_layout.rst
lane-n8-2,nts_lane,8,detail_place,50.9,0.0,39.6,5,not routed,2386.4,14729,lane_first_synthesis.rst
block-1,nts,16,detail_place,-27.5,-497.5,45.6,-,not routed,2471.9,16123,block_scan_ports.rst
block-2,nts,16,detail_place,19.2,0.0,46.1,-,not routed,2290.3,16039,block_scan_ports.rst
block-3,nts,16,detail_place,16.7,0.0,51.7,-,not routed,2325.1,16246,block_scan_ports.rst
block-4,nts,16,detail_place,-5.6,-140.1,37.9,0,not routed,2362.9,16539,block_scan_ports.rst
block-5,nts,16,detail_place,2.6,0.0,44.2,0,not routed,2324.7,16220,block_scan_ports.rst
block-6,nts,16,detail_place,40.6,0.0,46.4,1,not routed,2360.8,16848,block_scan_ports.rst
block-7,nts,16,detail_place,23.7,0.0,43.8,1,not routed,2327.3,16224,block_collector_region.rst
block-8,nts,16,detail_place,-420.9,-420.9,40.8,7356,not routed,2496.0,18074,block_collector_region.rst
block-9,nts,16,detail_place,-106.7,-13603.4,42.5,10519,not routed,2427.7,17543,block_collector_region.rst
block-10,nts,16,detail_place,72.4,0.0,37.1,1,not routed,2312.6,16191,block_collector_region.rst
lane-5,nts_lane,16,cts,33.1,0.0,10.0,17,not routed,-,-,lane_clock_route.rst
lane-9,nts_lane,16,final,-37.6,-,-,0,1,-,-,lane_clock_route.rst
lane-11,nts_lane,16,final,38.3,0.0,9.8,0,1,-,-,lane_clock_route.rst
lane-12,nts_lane,16,final,25.5,0.0,9.5,0,0,3175.8,17701,lane_clock_route.rst
block-11,nts,16,final,58.7,0.0,10.9,0,0,-,-,block_clock_route.rst
block-12,nts,16,final,39.6,0.0,11.9,0,0,-,-,block_clock_route.rst
block-13,nts,16,final,55.8,0.0,4.6,0,0,2984.9,9484,block_clock_route.rst
lane-13,nts_lane,16,cts,-,-,-,1,not routed,-,-,block_ir_drop.rst
lane-14,nts_lane,16,cts,-,-,-,1,not routed,-,-,block_ir_drop.rst
lane-15,nts_lane,16,final,40.9,0.0,8.6,0,0,3215.8,17701,block_ir_drop.rst
lane-16,nts_lane,16,final,-,-,-,0,0,-,-,block_ir_drop.rst
lane-17,nts_lane,16,final,-,-,-,0,0,-,-,block_ir_drop.rst
block-14,nts,16,final,39.0,0.0,5.7,0,0,3011.2,9476,block_ir_drop.rst
lane-18,nts_lane,16,final,44.2,0.0,9.6,0,0,3196.1,17701,block_ir_drop.rst
block-15,nts,16,final,17.8,0.0,12.4,0,0,3102.5,9474,block_ir_drop.rst
block-16,nts,16,final,36.8,0.0,10.9,0,0,2943.8,9474,block_clock_insertion.rst
eco-1,nts_eco,16,final,36.8,0.0,10.9,-,0,2943.8,9474,eco_result_pins.rst
lane-19,nts_lane,16,final,49.2,0.0,10.1,0,0,3183.9,17701,spare_cells.rst
block-17,nts,16,final,14.2,0.0,7.0,0,0,3018.5,9361,spare_cells.rst
eco-2,nts_eco,16,final,14.2,0.0,7.0,-,0,3018.5,9361,spare_cells.rst
eco2-1,nts_eco2,16,final,13.9,0.0,7.0,-,0,3018.5,9351,eco2_spare_cells.rst
g1100-lane-1,nts_lane_1100,16,final,30.7,0.0,5.0,0,0,-,-,speed_grade_1100.rst
g1100-lane-2,nts_lane_1100,16,final,33.4,0.0,8.9,0,0,-,-,speed_grade_1100.rst
g1100-lane-3,nts_lane_1100,16,route,-,-,-,2,not routed,-,-,speed_grade_1100.rst
g1100-lane-4,nts_lane_1100,16,route,-,-,-,1,not routed,-,-,speed_grade_1100.rst
g1100-lane-5,nts_lane_1100,16,route,-,-,-,1,not routed,-,-,speed_grade_1100.rst
g1100-lane-6,nts_lane_1100,16,final,15.3,0.0,6.1,0,0,3182.3,20966,speed_grade_1100.rst
g1100-block-1,nts_1100,16,route,1.3,-,-12.1,1,not routed,-,-,speed_grade_1100.rst
g1100-block-2,nts_1100,16,route,2.9,-,-16.9,1,not routed,-,-,speed_grade_1100.rst
g1100-block-3,nts_1100,16,final,-1.2,-1.8,-10.0,0,0,-,-,speed_grade_1100.rst
g1100-block-4,nts_1100,16,final,2.0,0.0,10.1,0,0,-,-,speed_grade_1100.rst
g1100-block-5,nts_1100,16,final,-2.8,-8.2,1.7,0,0,-,-,speed_grade_1100.rst
g1100-block-6,nts_1100,16,final,1.3,0.0,1.7,0,0,-,-,speed_grade_1100.rst
g1100-block-7,nts_1100,16,final,9.4,0.0,3.9,0,0,-,23363,speed_grade_1100.rst
eco3-1,nts_eco3,16,global_route,-423.6,-,-,0,not routed,-,-,eco3_queue_peak.rst
eco3-2,nts_eco3,16,global_route,-499.0,-,-,0,not routed,-,-,eco3_queue_peak.rst
eco3-3,nts_eco3,16,final,-16.3,-,20.1,0,0,-,-,eco3_queue_peak.rst
eco3-4,nts_eco3,16,final,18.5,0.0,20.1,0,0,-,-,eco3_queue_peak.rst
eco3-5,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_queue_peak.rst
eco3-6,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_queue_peak.rst
eco3-7,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_queue_peak.rst
g1100-eco3-1,nts_1100_eco3,16,global_route,-106.6,-,-,0,not routed,-,-,eco3_queue_peak.rst
g1100-eco3-2,nts_1100_eco3,16,global_route,20.0,-,4.3,0,not routed,-,-,eco3_queue_peak.rst
g1100-eco3-3,nts_1100_eco3,16,final,20.1,0.0,4.3,0,0,-,-,eco3_queue_peak.rst
g1100-eco3-4,nts_1100_eco3,16,final,20.1,0.0,4.3,0,0,-,-,eco3_queue_peak.rst
revb-function-1,nts_b,16,rtl,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-lane-faults-1,nts_lane_b,16,rtl,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-faults-1,nts_b,16,rtl,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-lane-function-1,nts_lane_b,16,rtl,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-lane-early-1,nts_lane_b,16,scan_stitch,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-early-1,nts_b,16,synthesis,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-ci-1,nts_b,16,synthesis,-,-,-,-,not routed,-,-,revision_b_function.rst
revb-xcheck-1,nts_b,16,rtl,-,-,-,-,not routed,-,-,revision_b_function.rst
lane-b-1,nts_lane_b,16,cts,32.6,0.0,10.0,1,not routed,-,-,revision_b_lane.rst
lane-b-2,nts_lane_b,16,cts,30.3,0.0,10.0,20,not routed,-,-,revision_b_lane.rst
lane-b-3,nts_lane_b,16,cts,32.6,0.0,10.0,1,not routed,-,-,revision_b_lane.rst
lane-b-4,nts_lane_b,16,final,43.5,0.0,6.5,0,0,3250.7,17854,revision_b_lane.rst
lane-b-5,nts_lane_b,16,final,38.3,0.0,5.4,0,0,-,-,revision_b_lane.rst
revb-top-1,nts_b,16,detail_place,73.9,0.0,48.2,0,not routed,2623.7,17260,revision_b_top.rst
revb-top-2,nts_b,16,final,20.5,0.0,10.5,0,0,3078.3,9516,revision_b_top.rst
revb-proofs-1,nts_b,16,final,-,-,-,-,-,-,-,revision_b_proofs.rst
revb-gates-1,nts_lane_b,16,final,-,-,-,-,-,-,-,revision_b_proofs.rst
power-b-1,nts_b,16,-,-,-,-,-,-,-,-,revision_b_power.rst
power-b-2,nts_b,16,final,-,-,-,-,-,-,-,revision_b_power.rst
eco3-repair-1,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_drc_repair.rst
eco3-repair-2,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_drc_repair.rst
g1100-eco3-repair-1,nts_1100_eco3,16,final,20.1,0.0,4.3,0,0,-,-,eco3_drc_repair.rst
eco3-repair-3,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_drc_repair.rst
g1100-eco3-repair-2,nts_1100_eco3,16,final,20.1,0.0,4.3,0,0,-,-,eco3_drc_repair.rst
eco3-repair-4,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_drc_repair.rst
g1100-eco3-repair-3,nts_1100_eco3,16,final,20.1,0.0,4.3,0,0,-,-,eco3_drc_repair.rst
eco3-repair-5,nts_eco3,16,final,18.4,0.0,20.1,0,0,-,-,eco3_drc_repair.rst
g1100-eco3-repair-4,nts_1100_eco3,16,final,20.1,0.0,4.3,0,0,-,-,eco3_drc_repair.rst
eco3-repair-signoff-1,nts_eco3,16,signoff,13.8,0.0,7.0,0,0,3018.5,-,eco3_drc_repair.rst
g1100-eco3-repair-signoff-1,nts_1100_eco3,16,signoff,10.8,0.0,1.1,0,0,3008.9,-,eco3_drc_repair.rst
revb-ci-2,nts_b,16,synthesis,-,-,-,-,not routed,-,-,revision_b_function.rst
