run,date,commit,stage_reached,wns_clk_core_ns,tns_clk_core_ns,wns_clk_lane0_ns,tns_clk_lane0_ns,wns_clk_lane1_ns,tns_clk_lane1_ns,wns_clk_lane2_ns,tns_clk_lane2_ns,wns_clk_lane3_ns,tns_clk_lane3_ns,wns_clk_reg_ns,tns_clk_reg_ns,hold_wns_ns,overflow,drc_count,cell_area_um2,utilization_pct
r1_global,2026-12-20,c788ea0,5_1_place_global,-0.967,-31.145,2.629,0,3.916,0,3.226,0,0.113,0,9.566,0,-0.258,not routed,not run,1157897,53.0
r1,2026-12-20,c788ea0,cts_trial,-0.543,-5.795,2.643,0,3.924,0,3.257,0,0.125,0,9.567,0,-0.258,not routed,not run,1159243,53.0
ci1,2026-12-20,256ef61,5_1_place_global,-1.012,-25.278,3.999,0,4.006,0,2.299,0,4.076,0,9.587,0,-0.256,not routed,not run,1105827,53.0
r2_place,2026-12-20,d07d46b,5_2_place,-0.431,-2.801,4.002,0,4.013,0,2.313,0,4.082,0,9.590,0,-0.256,not routed,not run,1106625,56
r2,2026-12-20,d07d46b,cts_trial,-0.865,n/a,1.503,0,2.009,0,-0.386,n/a,1.824,0,9.046,0,-0.068,not routed,not run,1207087,59
r3,2026-12-20,062b0f6,cts_trial,-2.461,n/a,3.256,0,4.399,0,4.319,0,-0.829,n/a,8.536,0,0.076,not routed,not run,1197286,57
r4,2026-12-20,d2226bd,5_2_place,0.184,0,5.148,0,5.136,0,0.089,0,5.147,0,9.342,0,-0.258,not routed,not run,1098804,54
scan1,2026-12-20,cd8b529,5_3_scan,0.132,0,0.251,0,3.848,0,3.610,0,3.850,0,9.338,0,-0.266,not routed,not run,1099337,54
r5,2026-12-20,de37180 working tree,cts_trial,0.050,0,4.404,0,4.426,0,0.085,0,4.436,0,8.536,0,0.100,not routed,not run,1197817,57
r6,2026-12-20,de37180 working tree,route_global,-0.170,-0.885,4.381,0,4.375,0,0.120,0,4.402,0,8.428,0,0.104,0,not run,1199808,57
r7_cts,2026-12-20,de37180 working tree,cts_trial,0.054,0,4.404,0,4.426,0,4.421,0,4.436,0,8.536,0,0.100,not routed,not run,1198240,57
r7,2026-12-20,de37180 working tree,route_global,-0.069,-0.261,4.381,0,4.375,0,4.378,0,4.402,0,8.428,0,0.105,0,not run,1199980,57
route1,2026-12-20,31c642b,final (signoff1),-0.490,-3.298,4.417,0,4.435,0,4.278,0,4.257,0,8.546,0,0.047,0,2,1204731,57.5
route2,2026-12-20,ca1f074,final (signoff2),-0.412,-5.235,4.307,0,3.863,0,4.221,0,4.424,0,8.431,0,0.050,0,0,1207293,57.6
route3_eco,2026-12-20,2aba383,final (signoff3),0.195,0,4.307,0,3.863,0,3.651,0,4.424,0,8.444,0,0.052,0,0,1207815,57.6
route3_sizing,2026-12-20,5088c46,final (signoff4),0.196,0,4.307,0,3.863,0,3.651,0,4.424,0,8.444,0,0.053,0,0,1207881,57.6
route3,2026-12-20,046bf8c,final (signoff5),0.190,0,4.307,0,3.863,0,3.651,0,4.424,0,8.444,0,0.053,0,0,1207917,57.6
clean1,2026-12-20,ec4538b,final (signoff7),0.190,0,4.307,0,3.863,0,3.651,0,4.424,0,8.444,0,0.053,0,0,1207917,57.6
exp1,2026-12-20,02f3da7 working tree,final (no sign-off),0.192,0,4.294,0,3.863,0,4.221,0,4.403,0,8.435,0,0.052,0,not run,not measured,not measured
clean2,2026-12-20,2d45c95,final (signoff11),0.192,0,4.294,0,3.863,0,4.221,0,4.403,0,8.435,0,0.052,0,0,1208013,57.6
clean3,2026-12-21,b63a312,final (sign-off: record missed),0.194,0,4.304,0,3.835,0,4.218,0,4.343,0,8.449,0,0.059,0,0,1208038,57.6
eco1,2026-12-21,a1e94b2,repair round 2 (closing round stopped; no sign-off),-1.270,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,0.051,0,not run,not measured,not measured
rebuild1,2026-12-21,e43b0c4,final (database equal to clean2's byte for byte; figures are clean2's),0.192,0,4.294,0,3.863,0,4.221,0,4.403,0,8.435,0,0.052,0,0,1208013,57.6
eco1b,2026-12-21,9d678af,repair round 1 (stopped; no sign-off),-1.144,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,-0.072,0,not run,not measured,not measured
eco1c,2026-12-21,de92511,repair round 2 (closing round stopped; no sign-off),-1.152,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,not measured,0.055,0,not run,not measured,not measured
eco1d,2026-12-21,69784d6,final and GDS (flow report; no sign-off run),-0.543,-0.591,4.291,0,3.937,0,4.223,0,4.426,0,8.437,0,0.052,0,not run,not measured,not measured
clean4,2026-12-22,7f7b92e,final and GDS (signoff14: SIGNOFF OPEN; open: slack),-0.083,-0.083,4.214,0,3.962,0,4.189,0,4.289,0,8.892,0,0.061,0,0,1209641,52.7
clean5,2026-12-22,7ecb8f2,final and GDS (signoff15: SIGNOFF PASS; signoff16 --release: SIGNOFF PASS),0.128,0,4.214,0,3.962,0,4.189,0,4.289,0,8.892,0,0.061,0,0,1209662,52.7
clean6,2026-12-23,818e244,final and GDS (signoff17: SIGNOFF PASS),0.164,0,4.219,0,3.962,0,4.221,0,4.218,0,8.874,0,0.069,0,0,1215550,52.7
