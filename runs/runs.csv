run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-1,sge_tile,synthesis,-67.4,-2832.0,,,,8241.5,synthesis.rst
synth-1,sge_merge,synthesis,16.6,0.0,,,,1977.8,synthesis.rst
synth-1,sge_top,synthesis,-61.5,-3295.4,,,,12086.4,synthesis.rst
route-1,sge_tile,routed,15.2,0.0,25.9,0,0,9575,routing.rst
route-1,sge_merge,routed,102.4,0.0,26.5,0,0,2309,routing.rst
route-1,sge_top,routed,90.0,0.0,25.4,0,0,85750,routing.rst
route-2,sge_tile,routed,12.1,0.0,25.8,0,0,9621,routing.rst
route-2,sge_merge,routed,84.3,0.0,26.4,0,0,2305,routing.rst
route-2,sge_top,routed,52.3,0.0,25.2,0,1,85910,routing.rst
route-3,sge_tile,routed,5.5,0.0,24.9,0,0,9603,routing.rst
route-3,sge_merge,routed,83.0,0.0,26.3,0,0,2315,routing.rst
route-3,sge_top,routed,75.5,0.0,25.4,0,0,85663,routing.rst
signoff-2,sge_tile,signed off,37.0,0.0,25.3,0,0,9514,signoff_layout.rst
signoff-2,sge_merge,signed off,96.9,0.0,26.2,0,0,2289,signoff_layout.rst
signoff-2,sge_top,sign-off run,72.1,0.0,24.9,0,2,85474,signoff_layout.rst
route-4,sge_tile,routed,25.3,0.0,25.4,0,0,9577,signoff_layout.rst
route-4,sge_merge,routed,93.1,0.0,26.5,0,0,2312,signoff_layout.rst
route-4,sge_top,routed,66.7,0.0,25.3,0,0,85672,signoff_layout.rst
signoff-3,sge_tile,signed off,30.2,0.0,24.4,0,0,9531,signoff_layout.rst
signoff-3,sge_merge,signed off,90.9,0.0,25.8,0,0,2289,signoff_layout.rst
signoff-3,sge_top,signed off,72.1,0.0,24.7,0,0,85526,signoff_layout.rst
route-5,sge_top,routed,83.2,0.0,25.1,0,0,85672,signoff_layout.rst
signoff-4,sge_tile,signed off,30.2,0.0,24.4,0,0,9531,signoff_layout.rst
signoff-4,sge_merge,signed off,90.9,0.0,25.8,0,0,2289,signoff_layout.rst
signoff-4,sge_top,signed off,89.5,0.0,24.4,0,0,85526,signoff_layout.rst
eco-1,sge_tile,ECO,25.3,0.0,25.4,0,0,9531,eco.rst
eco-1,sge_merge,ECO,93.1,0.0,26.5,0,0,2289,eco.rst
eco-1,sge_top,ECO,73.8,0.0,25.4,0,0,85529,eco.rst
signoff-5,sge_tile,signed off,30.2,0.0,24.4,0,0,9531,signoff_layout.rst
signoff-5,sge_merge,signed off,90.9,0.0,25.8,0,0,2289,signoff_layout.rst
signoff-5,sge_top,levels failed,76.0,0.0,24.8,0,0,85529,signoff_layout.rst
release-1,sge_tile,signed off,30.2,0.0,24.4,0,0,9531,signoff_layout.rst
release-1,sge_merge,signed off,90.9,0.0,25.8,0,0,2289,signoff_layout.rst
release-1,sge_top,signed off,76.0,0.0,24.8,0,0,85529,signoff_layout.rst
release-1.1,sge_tile,signed off,30.2,0.0,24.4,0,0,9531,release_1_1.rst
release-1.1,sge_merge,signed off,90.9,0.0,25.8,0,0,2289,release_1_1.rst
release-1.1,sge_top_eco,signed off,76.7,0.0,20.7,0,0,85532,release_1_1.rst
eco-1.2a,sge_top,ECO,10.9,0.0,,0,,,release_1_2.rst
eco-1.2b,sge_top,ECO,13.3,0.0,,0,,,release_1_2.rst
eco-1.2c,sge_top,ECO,13.3,0.0,,0,,,release_1_2.rst
eco-1.2,sge_tile,ECO,42.9,0.0,25.0,0,,,release_1_2.rst
eco-1.2,sge_merge,ECO,80.9,0.0,24.9,0,,,release_1_2.rst
eco-1.2,sge_top,ECO,62.3,0.0,25.3,0,,,release_1_2.rst
release-1.2,sge_tile,signed off,54.7,0.0,24.2,0,0,9575,release_1_2.rst
release-1.2,sge_merge,signed off,83.1,0.0,24.7,0,0,2294,release_1_2.rst
release-1.2,sge_top,signed off,68.2,0.0,25.2,0,0,85606,release_1_2.rst
eco-1.3,sge_top,metal-only ECO,62.2,0.0,26.0,0,0,,release_1_3.rst
release-1.3,sge_tile,signed off,54.7,0.0,24.2,0,0,9575,release_1_3.rst
release-1.3,sge_merge,signed off,83.1,0.0,24.7,0,0,2294,release_1_3.rst
release-1.3,sge_top_eco,signed off,68.2,0.0,25.2,0,0,85606,release_1_3.rst
calibration-1.4,sge_tile,global route at 889 ps,15.5,0.0,25.0,,,,release_1_4.rst
calibration-1.4,sge_merge,global route at 889 ps,71.3,0.0,25.1,,,,release_1_4.rst
calibration-1.4,sge_top,global route at 889 ps,12.0,0.0,25.0,,,,release_1_4.rst
baseline-1.4,sge_tile,global route at 800 ps,18.3,0.0,25.0,,,,release_1_4.rst
baseline-1.4,sge_merge,global route at 800 ps,53.8,0.0,25.0,,,,release_1_4.rst
baseline-1.4,sge_top,global route at 800 ps,-11.2,-19.9,25.0,,,,release_1_4.rst
groute-1.4,sge_tile,global route at 800 ps,35.2,0.0,25.0,,,,release_1_4.rst
groute-1.4,sge_merge,global route at 800 ps,78.1,0.0,25.1,,,,release_1_4.rst
groute-1.4,sge_top,global route at 800 ps,19.7,0.0,25.0,,,,release_1_4.rst
release-1.4,sge_tile,signed off,43.6,0.0,25.3,0,0,9661,release_1_4.rst
release-1.4,sge_merge,signed off,85.3,0.0,25.9,0,0,2317,release_1_4.rst
release-1.4,sge_top,signed off,33.7,0.0,22.6,0,0,85783,release_1_4.rst
release-1.5a,sge_tile,signed off (not declared),49.9,0.0,14.9,0,0,9205,release_1_5.rst
release-1.5a,sge_merge,signed off (not declared),72.0,0.0,14.9,0,0,2213,release_1_5.rst
release-1.5b,sge_tile,signed off (not declared),49.9,0.0,15.2,0,0,9205,release_1_5.rst
release-1.5b,sge_merge,signed off (not declared),72.0,0.0,15.2,0,0,2213,release_1_5.rst
release-1.5b,sge_top,signed off (not declared),46.8,0.0,15.1,0,0,84271,release_1_5.rst
release-1.5,sge_tile,signed off (not declared),49.9,0.0,15.2,0,0,9205,release_1_5.rst
release-1.5,sge_merge,signed off (not declared),72.0,0.0,15.2,0,0,2213,release_1_5.rst
release-1.5,sge_top,signed off (not declared),45.2,0.0,15.1,0,0,84253,release_1_5.rst
release-1.5c,sge_tile,signed off (release),49.9,0.0,15.2,0,0,9205,release_1_5.rst
release-1.5c,sge_merge,signed off (release),72.0,0.0,15.2,0,0,2213,release_1_5.rst
release-1.5c,sge_top,signed off (release),22.6,0.0,15.2,0,0,84416,release_1_5.rst
release-1.6,sge_tile,signed off (release),49.9,0.0,15.2,0,0,9205,release_1_6.rst
release-1.6,sge_merge,signed off (release),57.8,0.0,15.2,0,0,2202,release_1_6.rst
release-1.6,sge_top,signed off (release),23.5,0.0,14.9,0,0,84201,release_1_6.rst
release-1.7,sge_tile,signed off (release),49.9,0.0,15.2,0,0,9205,release_1_7.rst
release-1.7,sge_merge,signed off (release),57.8,0.0,15.2,0,0,2202,release_1_7.rst
release-1.7,sge_top,signed off (release),23.1,0.0,15.1,0,0,84201,release_1_7.rst
