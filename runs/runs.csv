run,date,commit,stage_reached,wns_ns,tns_ns,hold_wns_ns,overflow_edges,drc_count,area_um2
cts_sram_branch,2026-12-25,14f43f4,global route,0.612,0.000,0.100,300,,1237423
route_channel_congestion,2026-12-25,1a6d875,detailed route,0.847,0.000,0.082,0,0,1242472
route_first_gds,2026-12-25,66f2458,GDS and sign-off,0.945,0.000,0.102,0,0,1242472
signoff_pass,2026-12-25,1af59cb,GDS and sign-off,0.558,0.000,0.033,0,0,1251083
make_signoff_clean,2026-12-25,d05d2c6,GDS and sign-off,0.558,0.000,0.033,0,0,1251083
route_direction_scoring,2026-12-25,7a6ddad,detailed route,0.436,0.000,0.075,0,0,1849249
eco_macro_output_cap,2026-12-25,b07f1b4,GDS and sign-off,0.653,0.000,0.107,0,0,1849249
signoff_direction_scoring,2026-12-25,b07f1b4,GDS and sign-off,0.653,0.000,0.107,0,0,1849249
release_1_0,2026-12-25,7715531,GDS and sign-off,0.653,0.000,0.107,0,0,1849249
route_spare_cells,2026-12-25,b281bea,detailed route,0.262,0.000,0.078,0,0,1864886
signoff_spare_cells,2026-12-25,b5df840,GDS and sign-off,0.388,0.000,0.102,0,74,1864886
density_fill_topmetal1_straps,2026-12-25,70c2b7a,global route,,,,3,,
signoff_release_1_1,2026-12-26,4abf03d,GDS and sign-off,0.388,0.000,0.102,0,27,1864886
release_1_1,2026-12-26,4abf03d,GDS and sign-off,0.388,0.000,0.102,0,27,1864886
density_fill_own,2026-12-26,c6a39ec,fill and DRC,,,,,1,
density_fill_critical_wires,2026-12-26,5449f25,fill,,,,,,
release_1_2,2026-12-26,9cb7a30,GDS and sign-off,0.388,0.000,0.102,0,1,1864886
grade151_trial,2026-12-26,caacc85,clock trees,0.008,0.000,0.080,3,,
grade151_trial_route,2026-12-26,631b1c5,detailed route,-0.030,-0.046,0.058,0,0,
grade151_sram_lead,2026-12-26,581883e,detailed route,-0.034,-0.135,0.074,0,0,
grade151_slew_limit,2026-12-26,10f014c,detailed route,0.055,0.000,0.087,0,0,
grade151_regions,2026-12-26,,clock trees,0.006,0.000,0.100,2,,
grade151_tiles,2026-12-26,d532747,global route,-0.589,-30.210,0.089,631,,
grade151_spare_clusters,2026-12-26,10f014c,detailed route,0.199,0.000,0.082,0,0,
grade151_synthesis_constraints,2026-12-26,60f10c1,detailed route,0.263,0.000,0.072,0,0,
grade151_ready_inputs,2026-12-26,f75ca00,global route,0.258,0.000,0.098,1,,
grade151_router_rounds,2026-12-26,30fb588,detailed route,0.268,0.000,0.064,0,0,
grade126_router_rounds,2026-12-26,30fb588,detailed route,0.461,0.000,0.072,0,0,
release_1_3_candidate_126,2026-12-26,ca49318,GDS and sign-off,0.596,0.000,0.106,0,1,1928693
release_1_3_candidate_151,2026-12-26,ca49318,sign-off stopped in drc,0.397,0.000,0.105,0,,1959752
grade126_fill_keepaway,2026-12-26,8aaf1dd,fill,0.419,0.000,0.072,,,
grade151_fill_keepaway,2026-12-26,8aaf1dd,fill,0.323,0.000,0.069,,,
release_1_3_126,2026-12-26,9503d3d,GDS and sign-off,0.596,0.000,0.106,0,1,1928693
release_1_3_151,2026-12-26,9503d3d,GDS and sign-off,0.397,0.000,0.105,0,1,1959752
release_1_3_126_rerun,2026-12-26,29c6785,GDS and sign-off,0.596,0.000,0.106,0,1,1928693
release_1_3_151_rerun,2026-12-26,29c6785,GDS and sign-off,0.397,0.000,0.105,0,1,1959752
transition_nets_126,2026-12-26,1a13692,sign-off parasitics,,,,,,
eco_routing_stock_151,2026-12-26,319e196,ECO route,,,,,0,
eco_branches_126,2026-12-26,b0fc87a,ECO route and fill,0.596,0.000,0.106,,0,1928693
eco_branches_151,2026-12-26,12c6619,ECO route and fill,0.397,0.000,0.105,,0,1959752
mutants_seed2_before,2026-12-26,67ef90e,sign-off mutants,,,,,,
mutants_seed2_after,2026-12-26,6be11ff,sign-off mutants,,,,,,
mutants_default_after,2026-12-26,6be11ff,sign-off mutants,,,,,,
workload_image_126,2026-12-26,6be11ff,sign-off bench,,,,,,
workload_image_151,2026-12-26,6be11ff,sign-off bench,,,,,,
gatesim_tb_126,2026-12-26,6be11ff,sign-off gatesim,,,,,,
release_1_4_151,2026-12-27,efd41b4,GDS and sign-off,0.397,0.000,0.105,0,1,1959752
release_1_4_126_eco1,2026-12-27,efd41b4,GDS and sign-off,0.596,0.000,0.106,0,1,1928693
release_1_4_151_eco1,2026-12-27,efd41b4,GDS and sign-off,0.397,0.000,0.105,0,1,1959752
release_1_4_126,2026-12-27,efd41b4,GDS and sign-off,0.596,0.000,0.106,0,1,1928693
corner_pocket60_126,2026-12-27,6279580,global route,0.525,0.000,0.100,3,,
corner_pocket50_126,2026-12-27,5023041,global route,0.292,0.000,0.098,1,,
corner_keepout60_126,2026-12-27,5023041,global route,0.826,0.000,0.100,2,,
corner_keepout50_126,2026-12-27,0fa3956,detailed route,0.538,0.000,0.077,0,0,
corner_keepout50_151,2026-12-27,0fa3956,detailed route,0.216,0.000,0.045,0,0,
scan_chain_ends_126,2026-12-27,19775e5,global route,0.892,0.000,0.099,1,,
corner_pocket40_126,2026-12-27,19775e5,global route,0.532,0.000,0.100,1,,
corner_pocket40_151,2026-12-27,19775e5,detailed route,0.057,0.000,0.072,0,0,
corner_pocket35_126,2026-12-27,19775e5,detailed route,0.655,0.000,0.068,0,0,
corner_pocket35_151,2026-12-27,19775e5,global route,0.077,0.000,0.100,2,,
corner_rows_cut_126,2026-12-27,ab0fdc5,detailed route,0.556,0.000,0.067,0,0,
corner_rows_cut_151,2026-12-27,ab0fdc5,detailed route,-0.002,-0.002,0.067,0,0,
release_1_5_126,2026-12-27,ab0fdc5,GDS and sign-off,0.892,0.000,0.089,0,1,1922353
release_1_5_151,2026-12-27,ab0fdc5,GDS and sign-off,0.181,0.000,0.113,0,1,1976223
