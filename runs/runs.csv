run,stage reached,WNS (ns),TNS (ns),hold (ns),overflow,DRC count,area (um2)
tbu_port_first_synthesis,synthesis,,,,,,8538
tbu_port_synthesis_abc_area,synthesis,,,,,,8829
tbu_port_synthesis_hierarchical,synthesis,,,,,,8886
tbu_port_floorplan_core_on_die,grid (failed PSM-0069),,,,,,
tbu_port_scan_swap_master,placement (failed ODB-0045),,,,,,
tbu_port_place_repair_design,placement,-0.2919,-204.331,0.0225,,,
tbu_port_place_repair_timing,placement,-0.0651,-0.5358,0.0116,,,
tbu_port_place_timing_driven,placement,-0.0012,-0.0049,0.0226,0.0998,,9070
tbu_port_place_timing_driven_rtl2,placement,-0.0022,-0.0057,0.0215,,,
tbu_port_place_last,placement,-0.0092,-0.0683,0.0214,0.0987,,9106
tbu_port_place_abc_area,placement,-0.0285,-0.2345,0.0129,0.0994,,9374
khamsin_tbu_synthesis_with_port_rtl,synthesis (failed),,,,,,
khamsin_tbu_synthesis,synthesis,,,,,,74384
khamsin_tbu_floorplan,grid,,,,,,
tbu_port_miss_depth_8,placement,-0.0068,-0.0330,-0.0073,,,7674
khamsin_tbu_floorplan_550x300,grid,,,,,,
ci_first_full,ci (17 min),,,,,,
tbu_port_scan,scan,-0.0113,-0.0641,0.0032,,,
tbu_port_cts_macro_bufx4,clock tree,-0.0237,-0.0406,0.0145,,,
tbu_port_cts,clock tree,-0.0171,-0.2222,0.0145,,,
tbu_port_grt,global route,-0.0531,-0.2405,0.0150,0,,
tbu_port_route,final,-0.0470,-0.2612,0.0102,0,0,8721
khamsin_tbu_place_regions,placement (failed DPL-0036),-0.636,-46.4,,,,
khamsin_tbu_place,placement,-0.223,-23.8,,,,122311
khamsin_tbu_cts_view_insertion,clock tree (2284 ps insertion from the placed view; before repair),-3.766,,-4.247,,,
khamsin_tbu_cts,clock tree,-0.945,-613.0,-0.616,,,
tbu_port_cts_late_p2,clock tree,-0.0098,-0.0216,0.0145,,,
tbu_port_grt_late_p2,global route,-0.0211,-0.1287,0.0150,0,,
tbu_port_eco_sizing,routed ECO (failed: detailed route signal 11),-0.0085,-0.0095,,,,
tbu_port_route_dense_grid,final,-0.0093,-0.0999,0.0122,0,0,8718
tbu_port_route_grt_margins,final (not kept),-0.0198,-0.0760,0.0117,0,0,
tbu_port_signoff,signoff (26 passed; slack and electrical failed),-0.0093,-0.0979,0.0122,,0,
khamsin_tbu_place_hub_band,placement,-0.4357,,,,,
khamsin_tbu_place_queue_select,placement,-0.0808,,,,,
khamsin_tbu_place_port_buffers,placement,-0.1074,-1.1117,,,,
khamsin_tbu_cts_routed_views,clock tree,-0.3561,,0.0104,,,
khamsin_tbu_grt_routed_views,global route (stopped unconverged at 56 min),,,,,,
ci_coverage_both_levels,ci (11 min),,,,,,
khamsin_tbu_grt_diag_first_pass,global route (diagnostic; 3 iterations; allow congestion),,,,657647,,
khamsin_tbu_grt_diag_hub_band,global route (diagnostic on placement),,,,377364,,
khamsin_tbu_grt_diag_columns_whole,global route (diagnostic on placement),,,,342029,,
khamsin_tbu_grt_diag_channel_rows,global route (diagnostic on placement),-0.2089,-23.8422,,366700,,
khamsin_tbu_grt_diag_m8_range,global route (diagnostic on placement),-0.2089,-23.8422,,39795,,
khamsin_tbu_cts_second_pass,clock tree,-0.2812,-37.0985,0.0121,,,
khamsin_tbu_grt_second_pass,global route (8 iterations; allow congestion),,,,30993,,
khamsin_tbu_route_second_pass,detailed route (7 passes; 8268 s),,,,,23127,
khamsin_tbu_final_second_pass,final (on the routed database with violations),-0.6122,-232.8949,-0.2231,,23127,
khamsin_tbu_place_hub_units_kept,placement (hub units kept whole in synthesis),-0.5571,,,,,
khamsin_tbu_place_column_regions,placement (column cells in their own regions only),-0.1731,-1.5977,,,,
khamsin_tbu_cts_column_regions,clock tree (message FIFOs on trees of their own),-0.3620,-14.6069,-0.0037,,,
khamsin_tbu_grt_column_regions,global route (8 iterations; allow congestion),-0.6982,,-0.1450,2876,,
khamsin_tbu_grt_wide_hub,global route (hub 277 um wide; new M8 and M9 grid),-0.7672,,-0.2092,3137,,
khamsin_tbu_place_rtl_offers,placement (hub registers every column offer),-0.0038,-0.0038,,,,
khamsin_tbu_grt_messages_in_channel,global route (every message FIFO in the middle channel),-0.4093,-27.6087,-0.0077,4965,,
khamsin_tbu_grt_message_branches,global route (a message bus buffer for each column),-0.4216,,-0.0197,7076,,
khamsin_tbu_place_third_pass,placement,-0.0073,-0.0073,,,,
khamsin_tbu_cts_third_pass,clock tree,-0.2716,-5.3964,0.0136,,,
khamsin_tbu_grt_third_pass,global route (8 iterations; allow congestion),-0.3928,-18.4838,-0.0258,1379,,
khamsin_tbu_route_third_pass,detailed route (13 passes; 8227 s),,,,,1646,
khamsin_tbu_final_third_pass,final (signoff run; on the routed database with violations),-0.4901,-50.68,-0.0655,,1640,
khamsin_tbu_grt_eighth_pass,global route (8 iterations; allow congestion),-0.0724,-0.153,0.00616,3589,,
khamsin_tbu_route_eighth_pass,detailed route (12 passes; 4367 s),,,,,52,
khamsin_tbu_eco_route_eighth_pass,ECO detailed route (killed for memory in pass 9; 4049 s),,,,,53,
khamsin_tbu_final_eighth_pass,final (signoff run; route without ECO),-0.030661,-0.04963,0.003324,,43,
khamsin_tbu_grt_ninth_pass,global route (8 iterations; allow congestion),-0.00941,-0.00941,-0.00804,4050,,
khamsin_tbu_route_ninth_pass,detailed route (12 passes; 3938 s),,,,,42,
khamsin_tbu_eco_route_ninth_pass,ECO detailed route (killed for memory beside the sign-off run; 511 s),,,,,,
khamsin_tbu_final_ninth_pass,final (signoff run; route without ECO),-0.027841,-0.07825,-0.00966,,11,
khamsin_tbu_grt_ninth_pass_split_routed,global route (scratch; split clock nets routed globally; not routed in detail),-0.00941,-0.00941,-0.00041,,,
khamsin_tbu_eco_route_ninth_pass_2,ECO detailed route (stopped in pass 2 on DRT-1231; 2245 s; 1158 after pass 1),,,,,,
khamsin_tbu_eco_route_ninth_pass_3,ECO detailed route with ECO_NO_ACCESS (killed for memory beside a CI run in pass 0; 444 s),,,,,,
khamsin_tbu_eco_route_ninth_pass_4,ECO detailed route with ECO_NO_ACCESS (11 passes; 3243 s),,,,,44,
khamsin_tbu_eco_final_ninth_pass,final on the ECO route (scratch; not signed off),-0.01707,-0.04457,0.00757,,,
khamsin_tbu_grt_tenth_pass_incremental_slew,global route (second slew repair inside an incremental route; stopped after 11 minutes in that repair),,,,4050,,
khamsin_tbu_grt_tenth_pass_est0104,global route (setup repair stopped with EST-0104 after the second slew repair),,,,4050,,
khamsin_tbu_grt_tenth_pass,global route (second slew repair; 1123 s),-0.00941,-0.01333,0.01201,4050,,
khamsin_tbu_route_tenth_pass,detailed route (12 passes; 3433 s),,,,,34,
khamsin_tbu_final_tenth_pass_no_eco,final on the route without the ECO (scratch; not signed off),-0.02764,-0.03588,-0.0124,,,
khamsin_tbu_eco_route_tenth_pass,ECO detailed route (11 passes; 4280 s; no DRT-1231),,,,,12,
khamsin_tbu_final_tenth_pass,final (signoff run; timing ECO in the chain),-0.030901,-0.030901,0.004594,,7,
khamsin_tbu_eco_route_eleventh_pass,ECO detailed route (first round; 11 passes; 4498 s; no DRT-1231),,,,,16,
khamsin_tbu_final_eleventh_pass_first_round,final (signoff run; first ECO round),0.008891,0,0.002542,,6,
khamsin_tbu_eco2_route_eleventh_pass,ECO detailed route (second round; 11 passes; 5384 s; no DRT-1231),,,,,4,
khamsin_tbu_final_eleventh_pass,final (signoff run; second ECO round in the chain),0.033238,0,0.008659,,0,
khamsin_tbu_eco3_route_twelfth_pass_start1,ECO detailed route (third round; stopped in pass 2 on DRT-1231; 2259 s),,,,,,
khamsin_tbu_eco3_route_twelfth_pass,ECO detailed route (third round; second start; 11 passes; 4312 s),,,,,2,
khamsin_tbu_final_twelfth_pass_third_round,final (third ECO round in the chain then; 2 slew pins),0.03174,0,0.00789,,0,
khamsin_tbu_eco4_route_twelfth_pass,ECO detailed route (fourth round; 6 passes; 2450 s),,,,,0,
khamsin_tbu_final_twelfth_pass,final (fourth ECO round in the chain; no slew pin),0.03089,0,0.00725,,0,
tbu_port_repair_round,final (repaired RTL; sign-off PASS with 28 checks),0.0008,0,0.0075,,0,8897
khamsin_tbu_grt_repair_round_scratch,global route (repaired top RTL on the earlier partition's views; 6 threads; 2487 s),0.00455,0,0.01203,4466,,
khamsin_tbu_grt_repair_round_centred,global route (repaired RTL on the repaired partition; centred array; 10 threads; 1910 s),-0.02309,-0.11920,0.01204,4950,,
khamsin_tbu_route_repair_round_centred,detailed route (centred array; 12 passes; 5543 s; not taken further),,,,,218,
khamsin_tbu_cts_repair_round,clock tree (array 56 rows above the south edge; 411 s),-0.01357,,0.01495,,,
khamsin_tbu_grt_repair_round,global route (array 56 rows above the south edge; 10 threads; 1517 s),0.02230,0,0.01203,4869,,
khamsin_tbu_route_repair_round_first_start,detailed route (array 56 rows above the south edge; killed for memory in stubborn-tile pass 7; 4405 s),,,,,42,
khamsin_tbu_route_repair_round,detailed route (array 56 rows above the south edge; stops after pass 6; 4086 s),,,,,42,
khamsin_tbu_eco_edit_repair_round,first ECO round's edits (before routing; 336 s),0.00123,,0.01002,,,
khamsin_tbu_eco_route_repair_round_start3,first ECO round's route (stubborn-tile pass 8 killed for memory at 49 GB),,,,,30,
khamsin_tbu_eco_route_repair_round,first ECO round's route (stops after pass 6; 4579 s; 41.0 GB),,,,,30,
khamsin_tbu_eco2_edit_repair_round,second ECO round's edits (before routing; 138 s),0.00562,,0.01012,,,
khamsin_tbu_eco2_route_repair_round,second ECO round's route (second start; stops after pass 6; 3479 s; 22.1 GB),,,,,26,
khamsin_tbu_eco3_edit_repair_round,third ECO round's edits (before routing; hold missed after the slew upsizes; 153 s),0.00296,,-0.00148,,,
khamsin_tbu_eco3_route_repair_round,third ECO round's route (stops after pass 6; 4395 s; 28.8 GB),,,,,31,
tbu_port_repair_round_rebuild,final (rebuild on a new machine; sign-off PASS with 29 checks),0.0008,0,0.0075,,0,8897
khamsin_tbu_grt_repair_round_rebuild,global route (rebuild on a new machine; 1579 s),0.02230,0,0.01203,4869,,
khamsin_tbu_route_repair_round_rebuild,detailed route (rebuild on a new machine; stops after pass 6; 2646 s; 27.4 GB),,,,,42,
khamsin_tbu_eco_route_repair_round_rebuild,first ECO round's route (rebuild; no-access pin named ahead; 2795 s; 40.9 GB),,,,,30,
khamsin_tbu_eco2_route_repair_round_rebuild,second ECO round's route (rebuild; no-access pin named ahead; 1867 s; 22.1 GB),,,,,26,
khamsin_tbu_final_repair_round,final (second ECO round's routed database; 24 grid stacks taken out; sign-off FAIL on slew and IR),0.002789,0,0.009452,,0,
khamsin_tbu_eco5_edit_repair_round,fifth ECO round's edits (outside the chain; 320 s),0.00296,,0.01036,,,
khamsin_tbu_eco5_route_repair_round,fifth ECO round's route (outside the chain; 2270 s; 23.5 GB),,,,,26,
khamsin_tbu_final_eco5_repair_round,final on the fifth round's route (scratch; not signed off; 1 slew pin),-0.00320,-0.00320,0.01024,,,
