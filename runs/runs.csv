stage,level,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,utilization
synth,pds_slice,first-synthesis-w256,c260230+wt,,,,,,3138.3,25365,
synth,pds_slice,first-synthesis-w192,c260230+wt,,,,,,2890.7,23027,
synth,pds_slice,first-synthesis-w128,c260230+wt,,,,,,2622.4,20564,
synth,pds_pathmon,first-synthesis,c260230+wt,,,,,,1123.5,9567,
synth,pds_top,first-synthesis,c260230+wt,,,,,,1898.0,12205,
floorplan,pds_pathmon,first-outline,c260230+wt,0.157,0.000,-0.013,,,1216.0,9567,43.7
place,pds_pathmon,first-outline,c260230+wt,0.085,0.000,-0.009,0,,1177.3,9022,42.3
floorplan,pds_slice,w128-macro-removed,c260230+wt,,,,,,,,
place,pds_slice,w128-open-supplies,c260230+wt,0.027,0.000,0.009,0,,2887.5,20560,48.0
place,pds_pathmon,si-on-vss,c260230+wt,,,,,,,,
place,pds_pathmon,si-open,c260230+wt,,,,,,,,
place,pds_slice,si-open,c260230+wt,,,,,,,,
gpl,pds_pathmon,si-on-d,c260230+wt,0.087,0.000,-0.008,,,1178.3,9028,43.5
place,pds_pathmon,si-on-d,c260230+wt,0.085,0.000,0.009,0,,1204.7,9391,44.4
gpl,pds_slice,si-on-d,c260230+wt,0.033,0.000,-0.012,,,2852.0,20157,47.4
place,pds_slice,si-on-d,c260230+wt,0.024,0.000,0.009,0,,2884.1,20598,47.9
floorplan,pds_top,partition-straps,0f15ec8+wt,,,,,,,,
gpl,pds_top,east-blockage,0f15ec8+wt,-0.019,-0.376,0.018,,,2246.4,12913,4.0
place,pds_top,east-blockage,0f15ec8+wt,,,,,,,,
place,pds_top,test-band-blockages,0f15ec8+wt,,,,,,,,
gpl,pds_top,rows-cut-test-mode-free,0f15ec8+wt,-0.860,-7.696,0.015,,,2243.5,12942,4.0
place,pds_top,rows-cut-test-mode-free,0f15ec8+wt,-0.439,-2.055,0.016,0,,2247.8,12954,4.0
synth,pds_slice,placement-1940,0f15ec8+wt,,,,,,2579.7,20127,
synth,pds_pathmon,placement-1940,0f15ec8+wt,,,,,,1114.0,9426,
synth,pds_top,placement-1940,0f15ec8+wt,,,,,,1909.6,12363,
floorplan,pds_slice,placement-1940,0f15ec8+wt,0.169,0.000,-0.015,,,2838.2,20127,47.2
gpl,pds_slice,placement-1940,0f15ec8+wt,0.062,0.000,-0.012,,,2810.4,19571,46.7
place,pds_slice,placement-1940,0f15ec8+wt,0.050,0.000,0.009,0,,2842.1,20007,47.3
floorplan,pds_pathmon,placement-1940,0f15ec8+wt,0.163,0.000,-0.012,,,1206.3,9426,44.5
gpl,pds_pathmon,placement-1940,0f15ec8+wt,0.087,0.000,-0.009,,,1167.9,8964,43.1
place,pds_pathmon,placement-1940,0f15ec8+wt,0.086,0.000,0.009,0,,1194.6,9331,44.1
floorplan,pds_top,placement-1940,0f15ec8+wt,0.197,0.000,0.001,,,2182.7,12363,3.9
gpl,pds_top,placement-1940,0f15ec8+wt,0.004,0.000,0.018,,,2246.3,12989,4.0
place,pds_top,placement-1940,0f15ec8+wt,0.005,0.000,0.018,0,,2246.3,12989,4.0
synth,pds_pathmon,placement-2000,2edc17a+wt,,,,,,1111.6,9356,
floorplan,pds_pathmon,placement-2000,2edc17a+wt,0.242,0.000,-0.012,,,1203.9,9356,44.4
gpl,pds_pathmon,placement-2000,2edc17a+wt,0.137,0.000,-0.008,,,1165.2,8894,43.0
place,pds_pathmon,placement-2000,2edc17a+wt,0.136,0.000,0.008,0,,1190.7,9243,43.9
floorplan,pds_top,placement-2000,2edc17a+wt,0.196,0.000,0.001,,,2182.7,12363,3.9
gpl,pds_top,placement-2000,2edc17a+wt,-0.056,-2.964,0.016,,,2242.0,12926,4.0
place,pds_top,placement-2000,2edc17a+wt,0.003,0.000,0.016,0,,2241.8,12925,4.0
cts,pds_pathmon,first-route,e9b5338+wt,0.090,0.000,0.009,,,1256.5,9891,46.3
route,pds_pathmon,first-route,e9b5338+wt,0.026,0.000,0.005,0,3,1256.5,9891,46.3
final,pds_pathmon,first-route-eco,e9b5338+wt,0.015,0.000,0.001,0,0,1256.5,9891,46.3
cts,pds_slice,first-route,e9b5338+wt,0.013,0.000,0.004,,,3207.8,23911,53.2
route,pds_slice,first-route,e9b5338+wt,-0.018,-0.057,-0.004,0,3,3207.8,23911,53.2
final,pds_slice,first-route,e9b5338+wt,0.000,0.000,0.000,0,3,3207.8,23911,53.2
cts,pds_slice,second-route,4aa7926,0.024,0.000,0.002,,,3176.6,23566,52.7
route,pds_slice,second-route,4aa7926,-0.003,-0.004,0.005,0,0,3176.6,23566,52.7
final,pds_slice,second-route-eco,4aa7926,0.003,0.000,0.012,,0,3216.6,24114,53.4
cts,pds_pathmon,second-route,4aa7926,0.090,0.000,0.009,,,1257.6,9912,46.3
route,pds_pathmon,second-route,4aa7926,0.026,0.000,0.005,0,0,1257.6,9912,46.3
final,pds_pathmon,second-route-eco,4aa7926,0.033,0.000,0.012,,0,1271.7,10105,46.8
synth,pds_slice,rebuild,b67cfb6,,,,,,,20131,
floorplan,pds_slice,rebuild,b67cfb6,0.169,0.000,-0.015,,,2838.2,20127,47.2
place,pds_slice,rebuild,b67cfb6,0.050,0.000,0.009,0,,2842.1,20007,47.3
cts,pds_slice,rebuild,b67cfb6,0.024,0.000,0.002,,,3176.6,23566,52.7
route,pds_slice,rebuild,b67cfb6,-0.003,-0.004,0.005,0,0,3176.6,23566,52.7
final,pds_slice,rebuild-eco,b67cfb6,0.003,0.000,0.012,,0,3216.6,24114,53.4
synth,pds_pathmon,rebuild,b67cfb6,,,,,,,9509,
floorplan,pds_pathmon,rebuild,b67cfb6,0.275,0.000,-0.012,,,1222.1,9505,45.1
place,pds_pathmon,rebuild,b67cfb6,0.197,0.000,0.008,0,,1208.3,9374,44.6
cts,pds_pathmon,rebuild,b67cfb6,0.160,0.000,0.009,,,1273.8,10026,46.9
route,pds_pathmon,rebuild,b67cfb6,0.105,0.000,0.010,0,1,1273.8,10026,46.9
final,pds_pathmon,rebuild-eco,b67cfb6,0.108,0.000,0.012,,0,1288.3,10225,47.4
synth,pds_top,top-first-route,0c1719c,,,,,,,12368,
floorplan,pds_top,top-first-route,0c1719c,0.282,0.000,0.001,,,2182.7,12363,3.9
place,pds_top,top-first-route,0c1719c,0.011,0.000,0.018,0,,2242.7,12924,4.0
cts,pds_top,top-first-route,0c1719c,0.002,0.000,0.009,,,2584.7,16285,4.5
grt,pds_top,top-first-route,0c1719c,-0.187,-7.079,-0.009,0,,2584.7,16285,4.5
grt_repair,pds_top,top-first-route,0c1719c,-0.269,-0.513,-0.008,0,,2587.6,16277,4.5
route,pds_top,top-first-route,0c1719c,-0.269,-0.513,-0.008,0,58,2587.6,16277,4.5
cts,pds_top,top-second-route,b889f1c,0.004,0.000,0.009,,,2641.1,16511,4.6
grt,pds_top,top-second-route,b889f1c,-0.185,-40.945,-0.011,0,,2641.1,16511,4.6
grt_repair,pds_top,top-second-route,b889f1c,-0.307,-11.595,0.005,0,,2664.5,16694,4.6
route,pds_top,top-second-route,b889f1c,-0.023,-1.422,-0.005,0,10,2664.5,16694,4.6
final,pds_top,top-second-route-eco,2d85022,-0.014,-0.014,0.004,,179,2668.1,16732,4.6
synth,pds_slice,window-160,33a7c9b,,,,,,2615.3,21302,
floorplan,pds_slice,window-160,1c5c02a,0.172,0.000,-0.015,,,2980.3,21302,44.5
place,pds_slice,window-160,1c5c02a,0.081,0.000,0.010,0,,2981.1,21162,44.5
cts,pds_slice,window-160-old-stitch,33a7c9b,0.033,0.000,0.005,,,3299.8,24521,49.2
cts,pds_slice,window-160,1c5c02a,0.004,0.000,0.005,,,3252.3,23850,48.5
route,pds_slice,window-160,1c5c02a,-0.029,-0.187,-0.018,0,0,3252.3,23850,48.5
final,pds_slice,window-160-eco,005bb23,0.009,0.000,0.012,,0,3268.6,24074,48.7
cts,pds_pathmon,window-160,1c5c02a,0.157,0.000,0.009,,,1248.0,9671,46.0
route,pds_pathmon,window-160,1c5c02a,0.106,0.000,0.005,0,0,1248.0,9671,46.0
floorplan,pds_top,top-third-route,888e0c2,0.276,0.000,-0.001,,,2227.1,12609,3.7
place,pds_top,top-third-route,888e0c2,0.012,0.000,0.010,0,,2276.5,13008,3.8
cts,pds_top,top-third-route,888e0c2,0.001,0.000,0.008,,,2661.4,16559,4.4
grt_repair,pds_top,top-third-route,888e0c2,-0.262,-24.350,0.008,0,,2688.6,16727,4.4
route,pds_top,top-third-route,888e0c2,-0.395,-5.890,-0.007,0,8,2688.6,16727,4.4
place,pds_top,top-fourth-route,7d9a91a,0.017,0.000,0.010,0,,2300.1,13303,3.8
cts,pds_top,top-fourth-route,7d9a91a,0.017,0.000,0.009,,,2707.7,17308,4.5
grt,pds_top,top-fourth-route,7d9a91a,-0.483,-21.559,0.000,0,,2707.7,17308,4.5
grt_repair,pds_top,top-fourth-route,7d9a91a,-0.315,-37.140,-0.011,0,,2721.4,17410,4.5
place,pds_top,top-fifth-route,faea6a9,0.005,0.000,0.010,0,,2309.1,13394,3.9
cts,pds_top,top-fifth-route,faea6a9,-0.001,-0.003,0.009,,,2751.4,17775,4.5
grt,pds_top,top-fifth-route,faea6a9,-0.465,-67.640,-0.009,0,,2751.4,17775,4.5
place,pds_top,top-sixth-route,3133b1d,0.002,0.000,0.010,0,,2318.5,13411,3.9
cts,pds_top,top-sixth-route,3133b1d,0.011,0.000,0.009,,,2743.1,17743,4.5
grt,pds_top,top-sixth-route,3133b1d,-0.523,-245.772,-0.011,0,,2743.1,17743,4.5
place,pds_top,top-seventh-route,438205e,0.002,0.000,0.010,0,,2301.1,13295,3.8
cts,pds_top,top-seventh-route,438205e,-0.004,-0.004,0.009,,,2758.8,17905,4.5
grt,pds_top,top-seventh-route,438205e,-0.076,-38.910,-0.012,0,,2758.8,17905,4.5
grt_repair,pds_top,top-seventh-route,438205e,-0.042,-24.908,0.005,0,,2794.0,18294,4.6
floorplan,pds_slice,final-slice-trial,3379a9f,0.186,0.000,-0.015,,,3370.7,23566,50.2
place,pds_slice,final-slice-trial,3379a9f,0.086,0.000,0.009,0,,3373.4,23352,50.3
cts,pds_slice,final-slice-trial,3379a9f,0.008,0.000,0.008,,,3593.7,25076,53.5
route,pds_slice,final-slice-trial,3379a9f,-0.007,-0.009,0.005,0,0,3593.7,25076,53.5
floorplan,pds_slice,final-slice,f597671,0.160,0.000,-0.015,,,3330.1,22845,49.6
place,pds_slice,final-slice,f597671,0.073,0.000,0.009,0,,3332.1,22660,49.7
cts,pds_slice,final-slice,f597671,0.005,0.000,0.009,,,3557.5,24437,53.0
place,pds_pathmon,final-pathmon,2860aff,0.089,0.000,0.009,0,,1203.8,9421,44.4
cts,pds_pathmon,final-pathmon,2860aff,0.044,0.000,0.009,,,1239.9,9664,45.7
route,pds_pathmon,final-pathmon,2860aff,0.028,0.000,0.007,0,0,1239.9,9664,45.7
final,pds_pathmon,final-pathmon,2860aff,0.039,0.000,0.012,,0,1243.6,9715,45.8
route,pds_slice,final-slice,f597671,-0.003,-0.007,-0.002,0,0,3557.5,24437,53.0
final,pds_slice,final-slice-eco,f597671,0.003,0.000,0.012,,0,3581.0,24759,53.3
cts,pds_top,top-eighth-route,9e6ad59,0.041,0.000,0.009,,,2783.0,17703,4.6
grt,pds_top,top-eighth-route,9e6ad59,-0.058,-33.954,0.002,0,,2783.0,17703,4.6
grt_repair,pds_top,top-eighth-route,9e6ad59,-0.042,-29.384,0.006,0,,2798.4,17841,4.6
route,pds_top,top-eighth-route,9e6ad59,-0.042,-29.384,0.006,0,0,2798.4,17841,4.6
eco1,pds_top,top-eighth-route,9e6ad59,0.041,0.000,0.006,,0,2806.6,17911,4.6
final,pds_top,top-eighth-route,9e6ad59,0.064,0.000,0.006,,0,2809.8,17947,4.6
place,pds_slice,final-slice-budgets,9e6ad59,0.071,0.000,0.009,0,,3332.4,22660,49.7
cts,pds_slice,final-slice-budgets,9e6ad59,0.002,0.000,0.009,,,3568.5,24603,53.1
route,pds_slice,final-slice-budgets,9e6ad59,-0.023,-0.091,0.005,0,0,3568.5,24603,53.1
eco1,pds_slice,final-slice-budgets,9e6ad59,0.017,0.000,0.012,,0,3595.0,24953,53.5
final,pds_slice,final-slice-budgets,9e6ad59,0.004,0.000,0.012,,0,3601.1,25037,53.6
final,pds_top,top-eighth-route-detour,fe5bc89,0.064,0.000,0.006,,0,2825.0,18005,4.6
place,pds_top,final-top,a1b7b3a,0.034,0.000,0.013,0,,2295.0,13274,3.8
cts,pds_top,final-top,a1b7b3a,0.031,0.000,0.009,,,2763.5,17481,4.5
grt,pds_top,final-top,a1b7b3a,-0.115,-103.472,-0.001,0,,2763.5,17481,4.5
grt_repair,pds_top,final-top,a1b7b3a,-0.072,-87.176,0.007,0,,2776.3,17592,4.6
place,pds_slice,clean-rebuild,30eddbe,0.081,0.000,0.010,0,,2981.1,21162,44.5
cts,pds_slice,clean-rebuild,30eddbe,0.004,0.000,0.005,,,3252.3,23850,48.5
grt,pds_slice,clean-rebuild,30eddbe,-0.029,-0.187,-0.018,0,,3252.3,23850,48.5
route,pds_slice,clean-rebuild,30eddbe,-0.029,-0.187,-0.018,0,0,3252.3,23850,48.5
eco1,pds_slice,clean-rebuild,30eddbe,0.009,0.000,0.012,,,3267.1,24054,48.7
final,pds_slice,clean-rebuild,30eddbe,0.009,0.000,0.012,,,3268.6,24074,48.7
place,pds_pathmon,clean-rebuild,30eddbe,0.197,0.000,0.008,0,,1208.3,9374,44.6
cts,pds_pathmon,clean-rebuild,30eddbe,0.157,0.000,0.009,,,1248.0,9671,46.0
grt,pds_pathmon,clean-rebuild,30eddbe,0.106,0.000,0.005,0,,1248.0,9671,46.0
route,pds_pathmon,clean-rebuild,30eddbe,0.106,0.000,0.005,0,0,1248.0,9671,46.0
final,pds_pathmon,clean-rebuild,30eddbe,0.107,0.000,0.012,,,1259.9,9834,46.4
place,pds_top,clean-rebuild,30eddbe,0.002,0.000,0.010,0,,2301.1,13295,3.8
cts,pds_top,clean-rebuild,30eddbe,0.041,0.000,0.009,,,2783.0,17703,4.6
grt,pds_top,clean-rebuild,30eddbe,-0.058,-33.954,0.002,0,,2783.0,17703,4.6
grt_repair,pds_top,clean-rebuild,30eddbe,-0.042,-29.384,0.006,0,,2798.4,17841,4.6
route,pds_top,clean-rebuild,30eddbe,-0.042,-29.384,0.006,0,0,2798.4,17841,4.6
eco1,pds_top,clean-rebuild,30eddbe,0.041,0.000,0.006,,,2806.6,17911,4.6
final,pds_top,clean-rebuild,30eddbe,0.064,0.000,0.006,,1,2839.9,18063,4.7
fix,pds_top,clean-rebuild,67ac633,0.051,0.000,0.006,,0,2846.6,18152,4.7
place,pds_slice,final-clean-rebuild,30eddbe,0.071,0.000,0.009,0,,3332.4,22660,49.7
cts,pds_slice,final-clean-rebuild,30eddbe,0.002,0.000,0.009,,,3568.5,24603,53.1
grt,pds_slice,final-clean-rebuild,30eddbe,-0.023,-0.091,0.005,0,,3568.5,24603,53.1
route,pds_slice,final-clean-rebuild,30eddbe,-0.023,-0.091,0.005,0,0,3568.5,24603,53.1
eco1,pds_slice,final-clean-rebuild,30eddbe,0.017,0.000,0.012,,,3594.7,24953,53.5
final,pds_slice,final-clean-rebuild,30eddbe,0.002,0.000,0.012,,,3600.8,25036,53.6
place,pds_pathmon,final-clean-rebuild,30eddbe,0.089,0.000,0.009,0,,1203.8,9421,44.4
cts,pds_pathmon,final-clean-rebuild,30eddbe,0.044,0.000,0.009,,,1239.9,9664,45.7
grt,pds_pathmon,final-clean-rebuild,30eddbe,0.028,0.000,0.007,0,,1239.9,9664,45.7
route,pds_pathmon,final-clean-rebuild,30eddbe,0.028,0.000,0.007,0,0,1239.9,9664,45.7
final,pds_pathmon,final-clean-rebuild,30eddbe,0.039,0.000,0.012,,,1243.6,9715,45.8
place,pds_top,final-clean-rebuild,30eddbe,0.010,0.000,0.013,0,,2296.7,13276,3.8
cts,pds_top,final-clean-rebuild,30eddbe,0.062,0.000,0.008,,,2765.1,17515,4.5
grt,pds_top,final-clean-rebuild,30eddbe,-0.115,-93.154,0.003,0,,2765.1,17515,4.5
grt_repair,pds_top,final-clean-rebuild,30eddbe,-0.062,-67.923,0.008,0,,2804.0,17751,4.6
route,pds_top,final-clean-rebuild,30eddbe,-0.062,-67.923,0.008,0,0,2804.0,17751,4.6
eco1,pds_top,final-clean-rebuild,30eddbe,0.061,0.000,0.006,,,2811.0,17791,4.6
final,pds_top,final-clean-rebuild,30eddbe,0.063,0.000,0.007,,,2847.1,17930,4.7
fix,pds_top,final-clean-rebuild,4192b83,0.050,0.000,0.006,,164,2847.7,17938,4.7
fix,pds_top,routed-trim,6055577,0.050,0.000,0.005,,0,2847.3,18162,4.7
fix,pds_top,final-routed-trim,6055577,0.050,0.000,0.006,,165,2847.8,17939,4.7
place,pds_slice,clean-signoff,b4ecd58,0.081,0.000,0.010,0,,2981.1,21162,44.5
cts,pds_slice,clean-signoff,b4ecd58,0.004,0.000,0.005,,,3252.3,23850,48.5
grt,pds_slice,clean-signoff,b4ecd58,-0.029,-0.187,-0.018,0,,3252.3,23850,48.5
route,pds_slice,clean-signoff,b4ecd58,-0.029,-0.187,-0.018,0,0,3252.3,23850,48.5
eco1,pds_slice,clean-signoff,b4ecd58,0.009,0.000,0.012,,0,3267.1,24054,48.7
final,pds_slice,clean-signoff,b4ecd58,0.009,0.000,0.012,,0,3268.6,24074,48.7
place,pds_pathmon,clean-signoff,b4ecd58,0.197,0.000,0.008,0,,1208.3,9374,44.6
cts,pds_pathmon,clean-signoff,b4ecd58,0.157,0.000,0.009,,,1248.0,9671,46.0
grt,pds_pathmon,clean-signoff,b4ecd58,0.106,0.000,0.005,0,,1248.0,9671,46.0
route,pds_pathmon,clean-signoff,b4ecd58,0.106,0.000,0.005,0,0,1248.0,9671,46.0
final,pds_pathmon,clean-signoff,b4ecd58,0.107,0.000,0.012,,0,1259.9,9834,46.4
place,pds_top,clean-signoff,b4ecd58,0.002,0.000,0.010,0,,2301.1,13295,3.8
cts,pds_top,clean-signoff,b4ecd58,0.041,0.000,0.009,,,2783.0,17703,4.6
grt,pds_top,clean-signoff,b4ecd58,-0.058,-33.954,0.002,0,,2783.0,17703,4.6
grt_repair,pds_top,clean-signoff,b4ecd58,-0.042,-29.384,0.006,0,,2798.4,17841,4.6
route,pds_top,clean-signoff,b4ecd58,-0.042,-29.384,0.006,0,0,2798.4,17841,4.6
eco1,pds_top,clean-signoff,b4ecd58,0.041,0.000,0.006,,0,2806.6,17911,4.6
final,pds_top,clean-signoff,b4ecd58,0.064,0.000,0.006,,1,2839.9,18063,4.7
fix,pds_top,clean-signoff,b4ecd58,0.050,0.000,0.005,,0,2847.3,18162,4.7
place,pds_slice,final-clean-signoff,b4ecd58,0.071,0.000,0.009,0,,3332.4,22660,49.7
cts,pds_slice,final-clean-signoff,b4ecd58,0.002,0.000,0.009,,,3568.5,24603,53.1
grt,pds_slice,final-clean-signoff,b4ecd58,-0.023,-0.091,0.005,0,,3568.5,24603,53.1
route,pds_slice,final-clean-signoff,b4ecd58,-0.023,-0.091,0.005,0,0,3568.5,24603,53.1
eco1,pds_slice,final-clean-signoff,b4ecd58,0.017,0.000,0.012,,842,3595.0,24953,53.5
final,pds_slice,final-clean-signoff,b4ecd58,0.004,0.000,0.012,,0,3601.1,25037,53.6
place,pds_pathmon,final-clean-signoff,b4ecd58,0.089,0.000,0.009,0,,1203.8,9421,44.4
cts,pds_pathmon,final-clean-signoff,b4ecd58,0.044,0.000,0.009,,,1239.9,9664,45.7
grt,pds_pathmon,final-clean-signoff,b4ecd58,0.028,0.000,0.007,0,,1239.9,9664,45.7
route,pds_pathmon,final-clean-signoff,b4ecd58,0.028,0.000,0.007,0,0,1239.9,9664,45.7
final,pds_pathmon,final-clean-signoff,b4ecd58,0.039,0.000,0.012,,0,1243.6,9715,45.8
place,pds_top,final-clean-signoff,b4ecd58,0.034,0.000,0.013,0,,2295.0,13274,3.8
cts,pds_top,final-clean-signoff,b4ecd58,0.031,0.000,0.009,,,2763.5,17481,4.5
grt,pds_top,final-clean-signoff,b4ecd58,-0.115,-103.472,-0.001,0,,2763.5,17481,4.5
grt_repair,pds_top,final-clean-signoff,b4ecd58,-0.072,-87.176,0.007,0,,2776.3,17592,4.6
route,pds_top,final-clean-signoff,b4ecd58,-0.072,-87.176,0.007,0,4,2776.3,17592,4.6
eco1,pds_top,final-clean-signoff,b4ecd58,0.065,0.000,0.006,,0,2783.9,17636,4.6
final,pds_top,final-clean-signoff,b4ecd58,0.063,0.000,0.006,,0,2810.1,17741,4.6
place,pds_slice,clean-signoff-2,06b64d5,0.081,0.000,0.010,0,,2981.1,21162,44.5
cts,pds_slice,clean-signoff-2,06b64d5,0.004,0.000,0.005,,,3252.3,23850,48.5
grt,pds_slice,clean-signoff-2,06b64d5,-0.029,-0.187,-0.018,0,,3252.3,23850,48.5
route,pds_slice,clean-signoff-2,06b64d5,-0.029,-0.187,-0.018,0,0,3252.3,23850,48.5
eco1,pds_slice,clean-signoff-2,06b64d5,0.009,0.000,0.012,,0,3267.1,24054,48.7
final,pds_slice,clean-signoff-2,06b64d5,0.009,0.000,0.012,,0,3268.6,24074,48.7
place,pds_slice,final-clean-signoff-2,06b64d5,0.071,0.000,0.009,0,,3332.4,22660,49.7
cts,pds_slice,final-clean-signoff-2,06b64d5,0.002,0.000,0.009,,,3568.5,24603,53.1
grt,pds_slice,final-clean-signoff-2,06b64d5,-0.023,-0.091,0.005,0,,3568.5,24603,53.1
route,pds_slice,final-clean-signoff-2,06b64d5,-0.023,-0.091,0.005,0,0,3568.5,24603,53.1
eco1,pds_slice,final-clean-signoff-2,06b64d5,0.017,0.000,0.012,,842,3595.0,24953,53.5
final,pds_slice,final-clean-signoff-2,06b64d5,0.004,0.000,0.012,,0,3601.1,25037,53.6
place,pds_pathmon,clean-signoff-2,06b64d5,0.197,0.000,0.008,0,,1208.3,9374,44.6
cts,pds_pathmon,clean-signoff-2,06b64d5,0.157,0.000,0.009,,,1248.0,9671,46.0
grt,pds_pathmon,clean-signoff-2,06b64d5,0.106,0.000,0.005,0,,1248.0,9671,46.0
route,pds_pathmon,clean-signoff-2,06b64d5,0.106,0.000,0.005,0,0,1248.0,9671,46.0
final,pds_pathmon,clean-signoff-2,06b64d5,0.107,0.000,0.012,,0,1259.9,9834,46.4
place,pds_pathmon,final-clean-signoff-2,06b64d5,0.089,0.000,0.009,0,,1203.8,9421,44.4
cts,pds_pathmon,final-clean-signoff-2,06b64d5,0.044,0.000,0.009,,,1239.9,9664,45.7
grt,pds_pathmon,final-clean-signoff-2,06b64d5,0.028,0.000,0.007,0,,1239.9,9664,45.7
route,pds_pathmon,final-clean-signoff-2,06b64d5,0.028,0.000,0.007,0,0,1239.9,9664,45.7
final,pds_pathmon,final-clean-signoff-2,06b64d5,0.039,0.000,0.012,,0,1243.6,9715,45.8
place,pds_top,clean-signoff-2,06b64d5,0.002,0.000,0.010,0,,2301.1,13295,3.8
cts,pds_top,clean-signoff-2,06b64d5,0.041,0.000,0.009,,,2783.0,17703,4.6
grt,pds_top,clean-signoff-2,06b64d5,-0.058,-33.954,0.002,0,,2783.0,17703,4.6
grt_repair,pds_top,clean-signoff-2,06b64d5,-0.042,-29.384,0.006,0,,2798.4,17841,4.6
route,pds_top,clean-signoff-2,06b64d5,-0.042,-29.384,0.006,0,0,2798.4,17841,4.6
eco1,pds_top,clean-signoff-2,06b64d5,0.041,0.000,0.006,,0,2806.6,17911,4.6
final,pds_top,clean-signoff-2,06b64d5,0.064,0.000,0.006,,1,2839.9,18063,4.7
fix,pds_top,clean-signoff-2,06b64d5,0.050,0.000,0.005,,0,2847.3,18162,4.7
place,pds_top,final-clean-signoff-2,06b64d5,0.034,0.000,0.013,0,,2295.0,13274,3.8
cts,pds_top,final-clean-signoff-2,06b64d5,0.031,0.000,0.009,,,2763.5,17481,4.5
grt,pds_top,final-clean-signoff-2,06b64d5,-0.115,-103.472,-0.001,0,,2763.5,17481,4.5
grt_repair,pds_top,final-clean-signoff-2,06b64d5,-0.072,-87.176,0.007,0,,2776.3,17592,4.6
route,pds_top,final-clean-signoff-2,06b64d5,-0.072,-87.176,0.007,0,4,2776.3,17592,4.6
eco1,pds_top,final-clean-signoff-2,06b64d5,0.065,0.000,0.006,,0,2783.9,17636,4.6
final,pds_top,final-clean-signoff-2,06b64d5,0.063,0.000,0.006,,0,2810.1,17741,4.6
fix,pds_top,final-clean-signoff-2,71fd526,0.061,0.000,0.007,,0,2810.1,17741,4.6
place,pds_slice,release-signoff,e167a6c,0.081,0.000,0.010,0,,2981.1,21162,44.5
cts,pds_slice,release-signoff,e167a6c,0.004,0.000,0.005,,,3252.3,23850,48.5
grt,pds_slice,release-signoff,e167a6c,-0.029,-0.187,-0.018,0,,3252.3,23850,48.5
route,pds_slice,release-signoff,e167a6c,-0.029,-0.187,-0.018,0,0,3252.3,23850,48.5
eco1,pds_slice,release-signoff,e167a6c,0.009,0.000,0.012,,0,3267.1,24054,48.7
final,pds_slice,release-signoff,e167a6c,0.009,0.000,0.012,,0,3268.6,24074,48.7
place,pds_pathmon,release-signoff,e167a6c,0.197,0.000,0.008,0,,1208.3,9374,44.6
cts,pds_pathmon,release-signoff,e167a6c,0.157,0.000,0.009,,,1248.0,9671,46.0
grt,pds_pathmon,release-signoff,e167a6c,0.106,0.000,0.005,0,,1248.0,9671,46.0
route,pds_pathmon,release-signoff,e167a6c,0.106,0.000,0.005,0,0,1248.0,9671,46.0
final,pds_pathmon,release-signoff,e167a6c,0.107,0.000,0.012,,0,1259.9,9834,46.4
place,pds_top,release-signoff,e167a6c,0.002,0.000,0.010,0,,2301.1,13295,3.8
cts,pds_top,release-signoff,e167a6c,0.041,0.000,0.009,,,2783.0,17703,4.6
grt,pds_top,release-signoff,e167a6c,-0.058,-33.954,0.002,0,,2783.0,17703,4.6
grt_repair,pds_top,release-signoff,e167a6c,-0.042,-29.384,0.006,0,,2798.4,17841,4.6
route,pds_top,release-signoff,e167a6c,-0.042,-29.384,0.006,0,0,2798.4,17841,4.6
eco1,pds_top,release-signoff,e167a6c,0.041,0.000,0.006,,0,2806.6,17911,4.6
final,pds_top,release-signoff,e167a6c,0.064,0.000,0.006,,1,2839.9,18063,4.7
fix,pds_top,release-signoff,e167a6c,0.050,0.000,0.005,,0,2847.3,18162,4.7
place,pds_slice,final-release-signoff,e167a6c,0.071,0.000,0.009,0,,3332.4,22660,49.7
cts,pds_slice,final-release-signoff,e167a6c,0.002,0.000,0.009,,,3568.5,24603,53.1
grt,pds_slice,final-release-signoff,e167a6c,-0.023,-0.091,0.005,0,,3568.5,24603,53.1
route,pds_slice,final-release-signoff,e167a6c,-0.023,-0.091,0.005,0,0,3568.5,24603,53.1
eco1,pds_slice,final-release-signoff,e167a6c,0.017,0.000,0.012,,842,3595.0,24953,53.5
final,pds_slice,final-release-signoff,e167a6c,0.004,0.000,0.012,,0,3601.1,25037,53.6
place,pds_pathmon,final-release-signoff,e167a6c,0.089,0.000,0.009,0,,1203.8,9421,44.4
cts,pds_pathmon,final-release-signoff,e167a6c,0.044,0.000,0.009,,,1239.9,9664,45.7
grt,pds_pathmon,final-release-signoff,e167a6c,0.028,0.000,0.007,0,,1239.9,9664,45.7
route,pds_pathmon,final-release-signoff,e167a6c,0.028,0.000,0.007,0,0,1239.9,9664,45.7
final,pds_pathmon,final-release-signoff,e167a6c,0.039,0.000,0.012,,0,1243.6,9715,45.8
place,pds_top,final-release-signoff,e167a6c,0.034,0.000,0.013,0,,2295.0,13274,3.8
cts,pds_top,final-release-signoff,e167a6c,0.031,0.000,0.009,,,2763.5,17481,4.5
grt,pds_top,final-release-signoff,e167a6c,-0.115,-103.472,-0.001,0,,2763.5,17481,4.5
grt_repair,pds_top,final-release-signoff,e167a6c,-0.072,-87.176,0.007,0,,2776.3,17592,4.6
route,pds_top,final-release-signoff,e167a6c,-0.072,-87.176,0.007,0,4,2776.3,17592,4.6
eco1,pds_top,final-release-signoff,e167a6c,0.065,0.000,0.006,,0,2783.9,17636,4.6
final,pds_top,final-release-signoff,e167a6c,0.063,0.000,0.006,,0,2810.1,17741,4.6
fix,pds_top,final-release-signoff,e167a6c,0.061,0.000,0.007,,0,2810.1,17741,4.6
place,pds_slice,random-spread,c7d0091,0.081,0.000,0.010,0,,2981.1,21162,44.5
cts,pds_slice,random-spread,c7d0091,0.004,0.000,0.005,,,3252.3,23850,48.5
grt,pds_slice,random-spread,c7d0091,-0.029,-0.187,-0.018,0,,3252.3,23850,48.5
route,pds_slice,random-spread,c7d0091,-0.029,-0.187,-0.018,0,0,3252.3,23850,48.5
eco1,pds_slice,random-spread,c7d0091,0.009,0.000,0.012,,0,3267.1,24054,48.7
final,pds_slice,random-spread,c7d0091,0.009,0.000,0.012,,0,3268.6,24074,48.7
place,pds_pathmon,random-spread,c7d0091,0.197,0.000,0.008,0,,1208.3,9374,44.6
cts,pds_pathmon,random-spread,c7d0091,0.157,0.000,0.009,,,1248.0,9671,46.0
grt,pds_pathmon,random-spread,c7d0091,0.106,0.000,0.005,0,,1248.0,9671,46.0
route,pds_pathmon,random-spread,c7d0091,0.106,0.000,0.005,0,0,1248.0,9671,46.0
final,pds_pathmon,random-spread,c7d0091,0.107,0.000,0.012,,0,1259.9,9834,46.4
place,pds_pathmon,final-random-spread,c7d0091,0.089,0.000,0.009,0,,1203.8,9421,44.4
cts,pds_pathmon,final-random-spread,c7d0091,0.044,0.000,0.009,,,1239.9,9664,45.7
grt,pds_pathmon,final-random-spread,c7d0091,0.028,0.000,0.007,0,,1239.9,9664,45.7
route,pds_pathmon,final-random-spread,c7d0091,0.028,0.000,0.007,0,0,1239.9,9664,45.7
final,pds_pathmon,final-random-spread,c7d0091,0.039,0.000,0.012,,0,1243.6,9715,45.8
place,pds_slice,final-reset-pulse,66090de,0.071,0.000,0.009,0,,3332.4,22660,49.7
cts,pds_slice,final-reset-pulse,66090de,0.002,0.000,0.009,,,3568.5,24603,53.1
grt,pds_slice,final-reset-pulse,66090de,-0.023,-0.091,0.005,0,,3568.5,24603,53.1
route,pds_slice,final-reset-pulse,66090de,-0.023,-0.091,0.005,0,0,3568.5,24603,53.1
eco1,pds_slice,final-reset-pulse,66090de,0.017,0.000,0.012,,755,3594.7,24953,53.5
final,pds_slice,final-reset-pulse,66090de,0.002,0.000,0.012,,0,3600.8,25036,53.6
place,pds_top,reset-pulse,66090de,0.010,0.000,0.010,0,,2302.3,13291,3.8
cts,pds_top,reset-pulse,66090de,0.063,0.000,0.009,,,2769.5,17566,4.6
grt,pds_top,reset-pulse,66090de,-0.015,-0.172,-0.023,0,,2769.5,17566,4.6
grt_repair,pds_top,reset-pulse,66090de,-0.011,-0.164,0.007,0,,2793.8,17823,4.6
route,pds_top,reset-pulse,66090de,-0.011,-0.164,0.007,0,4,2793.8,17823,4.6
eco1,pds_top,reset-pulse,66090de,0.048,0.000,0.006,,651,2815.4,18049,4.6
final,pds_top,reset-pulse,66090de,0.065,0.000,0.006,,0,2847.4,18244,4.7
fix,pds_top,reset-pulse-same-session-retry,66090de,0.036,0.000,0.005,,245,2847.7,18248,4.7
fix,pds_top,reset-pulse,486a6bd,0.062,0.000,0.003,,0,2847.7,18248,4.7
place,pds_top,final-reset-pulse,66090de,0.006,0.000,0.013,0,,2297.3,13300,3.8
cts,pds_top,final-reset-pulse,66090de,0.065,0.000,0.009,,,2764.2,17561,4.5
grt,pds_top,final-reset-pulse,66090de,-0.069,-52.256,-0.004,0,,2764.2,17561,4.5
grt_repair,pds_top,final-reset-pulse,66090de,-0.034,-18.210,0.004,0,,2779.2,17688,4.6
route,pds_top,final-reset-pulse,66090de,-0.034,-18.210,0.004,0,0,2779.2,17688,4.6
eco1,pds_top,final-reset-pulse,66090de,0.060,0.000,0.006,,0,2787.6,17752,4.6
final,pds_top,final-reset-pulse,66090de,0.058,0.000,0.006,,0,2815.8,17867,4.6
fix,pds_top,final-reset-pulse,486a6bd,0.055,0.000,0.006,,0,2817.0,17883,4.6
fix,pds_top,reset-pulse,c67617a,0.070,0.000,-0.001,,0,2847.7,18248,4.7
