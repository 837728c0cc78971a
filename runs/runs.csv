run,date,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,utilization_pct
strip-p1,2026-12-22,324b5f8+local,rpo_strip,groute,0.896,0.000,-0.720,0,not run,438703.8,28490,53.18
strip-p2,2026-12-22,324b5f8+local,rpo_strip,groute,0.936,0.000,-0.702,0,not run,451707.6,28111,53.45
strip-p3,2026-12-22,324b5f8+local,rpo_strip,groute,0.968,0.000,-0.731,0,not run,446645.4,27977,53.35
top-r1,2026-12-22,1b001de+local,rpo_top,final,0.760,0.000,0.053,942,0,568462.4,31172,84.66
top-r2,2026-12-23,1b001de+local,rpo_top,final,0.363,0.000,0.038,2587,0,566513.7,31411,89.59
top-r3,2026-12-23,1b001de+local,rpo_top,final,0.423,0.000,0.093,2174,0,567479.0,31380,89.60
top-r4,2026-12-23,9626f66+local,rpo_top,final,0.565,0.000,0.060,6686,0,570158.9,31636,89.64
strip-r1,2026-12-23,9626f66+local,rpo_strip,final,0.673,0.000,0.140,751,0,373289.2,22769,54.86
top-r5,2026-12-23,9626f66+local,rpo_top,final,0.527,0.000,0.039,8437,0,571445.3,31423,89.66
strip-r2,2026-12-23,71b261c+local,rpo_strip,final,0.897,0.000,0.121,8,0,373213.0,22958,52.00
top-r15,2026-12-23,71b261c+local,rpo_top,final,0.128,0.000,0.017,1184,0,576376.8,32363,93.97
strip-r3,2026-12-23,71b261c+local,rpo_strip,final,0.809,0.000,0.111,5,0,373875.3,22843,52.05
top-r16,2026-12-23,71b261c+local,rpo_top,final,0.230,0.000,0.021,735,0,575939.5,31507,93.96
signoff-3,2026-12-23,98fabfa,rpo_strip,final,0.809,0.000,0.111,5,0,373875.3,22843,52.05
signoff-3,2026-12-23,98fabfa,rpo_top,final,0.230,0.000,0.021,735,0,575939.5,31507,93.96
eco1-1,2026-12-23,e65149d,rpo_top,eco1,0.230,0.000,0.021,not run,0,576380.4,31543,93.97
signoff-4,2026-12-23,2ebaeee,rpo_strip,final,0.809,0.000,0.111,5,0,373875.3,22843,52.05
signoff-4,2026-12-23,2ebaeee,rpo_top,final,0.230,0.000,0.021,735,0,575939.5,31507,93.96
signoff-4,2026-12-23,2ebaeee,rpo_top,eco1,0.230,0.000,0.021,not run,0,576456.7,31543,93.97
signoff-5,2026-12-23,bf78236,rpo_strip,final,0.809,0.000,0.111,5,0,373875.3,22843,52.05
signoff-5,2026-12-23,bf78236,rpo_top,final,0.230,0.000,0.021,735,0,575939.5,31507,93.96
signoff-5,2026-12-23,bf78236,rpo_top,eco1,0.230,0.000,0.021,not run,0,576456.7,31543,93.97
signoff-6,2026-12-23,93efee3,rpo_strip,final,0.809,0.000,0.111,5,0,373875.3,22843,52.05
signoff-6,2026-12-23,93efee3,rpo_top,final,0.230,0.000,0.021,735,0,575939.5,31507,93.96
signoff-6,2026-12-23,93efee3,rpo_top,eco1,0.230,0.000,0.021,not run,0,576456.7,31543,93.97
stamp-1,2026-12-23,93efee3+local,rpo_top,eco1,0.230,0.000,0.021,not run,0,576456.7,31543,93.97
route-1a,2026-12-23,7d754a8+local,rpo_top,groute,not kept,not kept,not kept,243,not run,not kept,29886,not kept
route-1c,2026-12-23,7d754a8+local,rpo_top,groute,not kept,not kept,not kept,93,not run,not kept,29692,not kept
route-1g,2026-12-23,7d754a8+local,rpo_top,groute,not kept,not kept,not kept,24,not run,not kept,not kept,not kept
record-1,2026-12-24,04b88b3,rpo_strip,final,0.953,0.000,0.087,1,0,315440.7,18136,51.79
record-1,2026-12-24,04b88b3,rpo_top,final,0.400,0.000,0.043,301,0,581722.0,32302,not kept
signoff-7,2026-12-24,dfc6dd0,rpo_strip,final,0.952,0.000,0.087,1,0,315440.7,18136,51.79
signoff-7,2026-12-24,dfc6dd0,rpo_top,final,0.466,0.000,0.042,9,0,581743.8,32046,92.04
signoff-8,2026-12-24,f597dc2,rpo_strip,final,0.952,0.000,0.087,1,0,315440.7,18136,51.79
signoff-8,2026-12-24,f597dc2,rpo_top,final,0.466,0.000,0.042,9,0,581743.8,32046,92.04
hold-1,2026-12-24,3926c65+local,rpo_top,final,0.661,0.000,-0.630,60,0,561373.5,30001,91.70
route-2a,2026-12-24,0e44894,rpo_top,groute,0.032,0.000,0.078,23,not run,555522.1,29006,91.60
route-2b,2026-12-24,0e44894+local,rpo_top,groute,0.349,0.000,0.085,6,not run,557291.1,29090,91.63
route-2c,2026-12-24,0e44894+local,rpo_top,groute,0.469,0.000,0.087,51,not run,557156.9,29195,91.63
route-2d,2026-12-24,0e44894+local,rpo_top,groute,0.468,0.000,0.078,17,not run,555268.1,29091,94.06
route-2e,2026-12-24,0e44894+local,rpo_top,groute,0.593,0.000,0.084,106,not run,558407.0,29176,94.12
route-2f,2026-12-24,0e44894+local,rpo_top,groute,0.380,0.000,0.097,84,not run,555384.2,29043,94.07
route-2g,2026-12-24,f597dc2+local,rpo_top,groute,0.419,0.000,0.105,9,not run,581689.4,32036,92.04
route-2h,2026-12-24,f597dc2+local,rpo_top,groute,0.655,0.000,0.107,36,not run,575732.7,31554,91.94
route-2i,2026-12-24,f597dc2+local,rpo_top,groute,0.392,0.000,0.106,15,not run,572851.4,31039,91.89
route-2j,2026-12-24,0e44894+local,rpo_top,groute,0.163,0.000,0.087,60,not run,560143.4,29318,92.09
route-2k,2026-12-24,0e44894+local,rpo_top,groute,0.537,0.000,0.093,4,not run,560506.3,29520,92.09
route-2l,2026-12-24,0e44894+local,rpo_top,groute,0.186,0.000,0.075,7,not run,559658.9,28961,92.08
route-2m,2026-12-24,c921e67+local,rpo_top,groute,0.646,0.000,0.074,42,not run,559404.9,29152,92.07
route-2n,2026-12-24,c921e67+local,rpo_top,groute,0.527,0.000,0.052,6,not run,559199.9,29413,92.07
route-2o,2026-12-24,c921e67+local,rpo_top,groute,0.452,0.000,0.075,87,not run,558889.6,28937,92.06
route-2p,2026-12-24,c921e67+local,rpo_top,groute,0.383,0.000,0.045,35,not run,560337.5,29355,94.15
route-2q,2026-12-24,c921e67+local,rpo_top,groute,0.308,0.000,0.050,143,not run,557095.2,29218,94.10
route-2r,2026-12-24,c921e67+local,rpo_top,groute,0.489,0.000,0.070,6,not run,552786.0,28815,94.02
hold-2,2026-12-24,c921e67,rpo_top,final,0.558,0.000,-0.513,77,0,553312.2,28623,91.97
signoff-9,2026-12-24,b4fa203+local,rpo_strip,final,0.952,0.000,0.087,1,0,315440.7,18136,51.79
signoff-9,2026-12-24,b4fa203+local,rpo_top,final,0.661,0.000,0.063,42,0,559628.1,29193,92.08
signoff-10,2026-12-24,d33ef99,rpo_strip,final,0.952,0.000,0.087,1,0,315440.7,18136,51.79
signoff-10,2026-12-24,d33ef99,rpo_top,final,0.661,0.000,0.063,42,0,559628.1,29193,92.08
route-3r1,2026-12-24,4c7d9d7,rpo_top,groute,0.646,0.000,0.074,42,not run,559404.9,29152,92.07
route-3r2,2026-12-24,4c7d9d7+local,rpo_top,groute,0.527,0.000,0.052,6,not run,559199.9,29413,92.07
route-3r3,2026-12-24,4c7d9d7+local,rpo_top,groute,0.452,0.000,0.075,87,not run,558889.6,28937,92.06
route-3r4,2026-12-24,4c7d9d7+local,rpo_top,groute,0.556,0.000,0.069,36,not run,556919.2,29068,92.03
route-3r5,2026-12-24,4c7d9d7+local,rpo_top,groute,0.230,0.000,0.044,51,not run,554408.1,28993,91.99
route-3r6,2026-12-24,4c7d9d7+local,rpo_top,groute,0.398,0.000,0.072,5,not run,555676.3,28950,92.01
route-3r7,2026-12-24,4c7d9d7+local,rpo_top,groute,0.503,0.000,0.041,57,not run,555041.3,28900,92.00
route-3r8,2026-12-24,4c7d9d7+local,rpo_top,groute,0.230,0.000,0.082,31,not run,557801.0,28927,92.05
route-3r9,2026-12-24,4c7d9d7+local,rpo_top,groute,0.174,0.000,0.076,31,not run,559864.0,29437,92.08
route-3r10,2026-12-24,4c7d9d7+local,rpo_top,groute,0.479,0.000,0.087,151,not run,556393.0,29228,92.02
route-3a1,2026-12-24,4c7d9d7+local,rpo_top,groute,0.541,0.000,0.054,13,not run,557703.0,29194,92.04
route-3a2,2026-12-24,4c7d9d7+local,rpo_top,groute,0.107,0.000,0.061,3,not run,555177.4,28923,92.00
route-3a3,2026-12-24,4c7d9d7+local,rpo_top,groute,0.715,0.000,0.065,4,not run,562349.7,29586,92.12
route-3a4,2026-12-24,4c7d9d7+local,rpo_top,groute,0.648,0.000,0.044,2,not run,559176.3,28991,92.07
route-3a5,2026-12-24,4c7d9d7+local,rpo_top,groute,0.177,0.000,0.068,6,not run,560045.4,29324,92.08
route-3a6,2026-12-24,4c7d9d7+local,rpo_top,groute,0.483,0.000,0.080,3,not run,557331.1,29110,92.04
route-3a7,2026-12-24,4c7d9d7+local,rpo_top,groute,0.390,0.000,0.073,34,not run,560043.6,29473,92.08
route-3a8,2026-12-24,4c7d9d7+local,rpo_top,groute,0.463,0.000,0.045,12,not run,555259.0,28919,92.00
route-3a9,2026-12-24,4c7d9d7+local,rpo_top,groute,0.261,0.000,0.088,0,not run,554852.6,28990,92.00
route-3a10,2026-12-24,4c7d9d7+local,rpo_top,groute,0.432,0.000,0.088,27,not run,556120.9,29002,92.02
route-3b1,2026-12-24,4c7d9d7+local,rpo_top,groute,0.639,0.000,0.090,10,not run,560731.2,29164,92.10
route-3b2,2026-12-24,4c7d9d7+local,rpo_top,groute,0.403,0.000,0.095,58,not run,555681.8,28906,92.01
route-3b3,2026-12-24,4c7d9d7+local,rpo_top,groute,0.643,0.000,0.076,68,not run,562841.4,29162,92.13
route-3b4,2026-12-24,4c7d9d7+local,rpo_top,groute,0.735,0.000,0.061,37,not run,558183.8,29011,92.05
route-3b5,2026-12-24,4c7d9d7+local,rpo_top,groute,0.600,0.000,0.051,30,not run,558782.6,29312,92.06
route-3b6,2026-12-24,4c7d9d7+local,rpo_top,groute,0.213,0.000,0.066,40,not run,559580.9,29011,92.08
route-3b7,2026-12-24,4c7d9d7+local,rpo_top,groute,0.520,0.000,0.092,74,not run,555560.2,28893,92.01
route-3b8,2026-12-24,4c7d9d7+local,rpo_top,groute,0.665,0.000,0.057,2,not run,557153.3,28946,92.04
route-3b9,2026-12-24,4c7d9d7+local,rpo_top,groute,0.673,0.000,0.082,0,not run,558260.0,29139,92.05
route-3b10,2026-12-24,4c7d9d7+local,rpo_top,groute,0.419,0.000,0.083,33,not run,556044.7,29134,92.02
clock-1a,2026-12-24,a66491c+local,rpo_strip,final,0.952,0.000,0.087,1,0,315440.7,18136,51.79
clock-1b,2026-12-24,a66491c+local,rpo_strip,final,0.950,0.000,0.075,0,0,315486.1,18141,51.80
clock-1c,2026-12-24,a66491c+local,rpo_strip,final,0.917,0.000,0.090,0,0,315268.3,18119,51.78
fill-1,2026-12-24,a66491c+local,rpo_strip,final,,,,,0,,,
xtalk-3a,2026-12-24,d33ef99,rpo_top,final,0.661,0.000,0.063,42,0,559628.1,29193,92.08
xtalk-3d,2026-12-24,c534a94+local,rpo_top,final,0.400,0.000,0.073,31,0,673594.2,36949,94.01
xtalk-3f,2026-12-24,c534a94+local,rpo_top,final,0.828,0.000,0.063,9,0,621232.4,34049,93.12
xtalk-2a,2026-12-24,9f451b2,rpo_top,final,-0.649,,-0.131,,,,,
xtalk-2b,2026-12-24,9f451b2,rpo_top,final,-0.703,,-0.134,,,,,
route-4,2026-12-24,2c1b2dc,rpo_top,final,0.557,0.000,0.063,13,0,557969.7,29243,92.05
fill-2,2026-12-24,667cde2,rpo_strip,final,0.952,0.000,0.087,1,0,315440.7,18136,51.79
fill-2,2026-12-24,667cde2+local,rpo_top,final,0.661,0.000,0.063,42,0,559628.1,29193,92.08
signoff-12,2026-12-24,1c501ad,rpo_strip,final,0.952,0.000,0.087,1,0,315455.2,18137,51.79
signoff-12,2026-12-24,1c501ad,rpo_top,final,0.685,0.000,0.072,38,0,633271.0,33899,93.32
signoff-13,2026-12-24,701bd43,rpo_strip,final,0.952,0.000,0.087,1,0,315455.2,18137,51.79
signoff-13,2026-12-24,701bd43,rpo_top,final,0.685,0.000,0.072,38,0,633271.0,33899,93.32
rebuild-1,2026-12-24,701bd43,rpo_top,final,0.685,0.000,0.072,38,0,633271.0,33899,93.32
route-5s2,2026-12-24,807dd08,rpo_top,groute,0.303,0.000,0.086,4,not run,620192.8,33806,93.10
route-5s3,2026-12-24,807dd08,rpo_top,groute,0.407,0.000,0.070,7,not run,635110.8,33952,93.35
route-5s1,2026-12-24,807dd08,rpo_top,groute,0.587,0.000,0.083,38,not run,633158.5,33890,93.32
route-5s6,2026-12-24,807dd08,rpo_top,groute,0.561,0.000,0.046,10,not run,629693.0,33761,93.26
route-5s5,2026-12-24,807dd08,rpo_top,groute,0.452,0.000,0.093,9,not run,624765.1,33587,93.18
route-5s4,2026-12-24,807dd08,rpo_top,groute,0.663,0.000,0.040,4,not run,624044.7,34346,93.17
route-5s9,2026-12-24,807dd08,rpo_top,groute,0.467,0.000,0.066,9,not run,621479.2,34356,93.12
route-5s7,2026-12-24,807dd08,rpo_top,groute,0.659,0.000,0.071,9,not run,627486.7,33752,93.23
route-5s8,2026-12-24,807dd08,rpo_top,groute,0.502,0.000,0.051,6,not run,629342.8,33708,93.26
route-5s10,2026-12-24,807dd08,rpo_top,groute,0.374,0.000,0.080,13,not run,629306.5,33839,93.26
xtalk-4a,2026-12-24,c2e09a8,rpo_top,final,0.669,,0.068,,,,,
xtalk-4b,2026-12-24,4aabb54,rpo_top,final,0.703,,0.072,,,,,
signoff-14,2026-12-24,c2e09a8,rpo_strip,final,0.952,0.000,0.087,1,0,315455.2,18137,51.79
signoff-14,2026-12-24,c2e09a8,rpo_top,final,0.685,0.000,0.072,38,0,633271.0,33899,93.32
signoff-15,2026-12-24,4aabb54,rpo_strip,final,0.952,0.000,0.087,1,0,315455.2,18137,51.79
signoff-15,2026-12-24,4aabb54,rpo_top,final,0.685,0.000,0.072,38,0,633271.0,33899,93.32
spares-1s1,2026-12-25,3f40d45,rpo_top,groute,0.587,0.000,0.077,8,not run,633668.3,33346,89.36
spares-1s2,2026-12-25,3f40d45,rpo_top,groute,0.241,0.000,0.070,1,not run,629742.0,34056,89.30
spares-1s3,2026-12-25,3f40d45,rpo_top,groute,0.746,0.000,0.080,21,not run,633769.9,33500,89.36
spares-1s4,2026-12-25,3f40d45,rpo_top,groute,0.559,0.000,0.074,20,not run,637502.1,33420,89.42
spares-1s5,2026-12-25,3f40d45,rpo_top,groute,0.275,0.000,0.062,6,not run,632817.4,33960,89.35
spares-1s6,2026-12-25,3f40d45,rpo_top,groute,0.385,0.000,0.075,5,not run,634822.3,33433,89.38
spares-1s7,2026-12-25,3f40d45,rpo_top,groute,1.037,0.000,0.082,1,not run,630701.8,34388,89.31
spares-1s8,2026-12-25,3f40d45,rpo_top,groute,0.080,0.000,0.093,4,not run,632060.8,34004,89.34
spares-1s9,2026-12-25,3f40d45,rpo_top,groute,0.413,0.000,0.075,4,not run,638024.7,33433,89.43
spares-1s10,2026-12-25,3f40d45,rpo_top,groute,0.144,0.000,0.090,1,not run,616348.1,33375,89.08
signoff-17,2026-12-25,a2db3e5,rpo_strip,final,0.926,0.000,0.091,1,0,321203.2,18061,52.29
signoff-17,2026-12-25,a2db3e5,rpo_top,final,0.712,0.000,0.062,8,0,636591.3,33502,89.41
signoff-18,2026-12-25,d2670ee,rpo_strip,final,0.926,0.000,0.091,1,0,321203.2,18061,52.29
signoff-18,2026-12-25,d2670ee,rpo_top,final,0.676,0.000,0.064,5,0,632911.7,34252,88.96
signoff-19,2026-12-25,344d28e,rpo_strip,final,0.926,0.000,0.091,1,0,321203.2,18061,52.29
signoff-19,2026-12-25,344d28e,rpo_top,final,0.676,0.000,0.064,5,0,632911.7,34252,88.96
signoff-21,2026-12-25,7223a9d,rpo_strip,final,0.926,0.000,0.091,1,0,321203.2,18061,52.29
signoff-21,2026-12-25,7223a9d,rpo_top,final,0.595,0.000,0.066,4,0,622952.5,33887,89.19
