name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,credit_capped0,credit_capped1,result
edge-p15-widest,16,plru,128,0.219,0.479,502,487,128,128,428,419,0,0,612502,734972,0.300,0.442,0.299,0.429,48578,6576,22848,0,13278,0.180,0.164,243,22,PASS
edge-p30-widest,16,plru,128,0.206,0.449,449,437,93,48,0,0,0,0,567388,693891,0.296,0.440,0.296,0.428,48583,6188,22364,0,13359,0.160,0.157,0,0,PASS
edge-p45-widest,16,plru,128,0.207,0.444,474,457,113,54,0,0,0,0,516615,659694,0.296,0.442,0.296,0.443,48609,6062,22420,0,13538,0.187,0.178,0,0,PASS
edge-p60-widest,16,plru,128,0.208,0.450,540,518,88,46,0,0,0,0,491715,637682,0.297,0.434,0.297,0.437,48488,6132,22610,0,13408,0.164,0.171,0,0,PASS
panorama-p15-widest,16,plru,128,0.847,1.189,964,818,128,128,18655,18708,0,0,858697,1208706,0.417,0.581,0.417,0.582,52195,8197,48119,0,12148,0.382,0.374,9741,0,PASS
panorama-p30-widest,16,plru,128,0.912,0.960,1123,906,128,51,11949,0,0,0,857894,1194247,0.412,0.554,0.412,0.559,51722,8161,47497,0,12005,0.358,0.369,5756,0,PASS
panorama-p45-widest,16,plru,128,1.157,0.845,1328,1016,128,66,10103,0,0,0,839761,1154191,0.436,0.661,0.436,0.661,54322,8159,51170,0,10472,0.414,0.410,5957,0,PASS
panorama-p60-b0.30,16,plru,128,1.004,0.783,1475,1168,128,74,4992,0,0,0,734228,75218,0.414,0.669,0.414,0.673,53111,8081,46592,0,10305,0.412,0.412,7487,0,PASS
panorama-p60-widest,16,plru,128,1.095,0.782,1519,1124,128,73,6119,0,0,0,692424,994849,0.425,0.669,0.426,0.672,54441,8069,48110,0,10372,0.418,0.419,33170,0,PASS
seam-p15-widest,16,plru,128,0.206,0.455,357,358,128,128,4208,4563,0,0,854930,1209537,0.297,0.394,0.297,0.386,48125,7023,22084,0,14156,0.175,0.148,1540,1746,PASS
seam-p30-widest,16,plru,128,0.207,0.450,408,399,128,128,4488,4689,0,0,857231,1209542,0.296,0.404,0.296,0.411,48789,6999,21410,0,13997,0.182,0.207,2400,1550,PASS
seam-p45-widest,16,plru,128,0.200,0.439,438,428,128,128,6807,7085,0,0,859511,1209541,0.295,0.407,0.295,0.411,48130,7084,21584,0,14084,0.203,0.214,3135,2178,PASS
seam-p60-widest,16,plru,128,0.199,0.436,457,444,128,128,8160,8462,0,0,861167,1209546,0.295,0.412,0.295,0.418,47938,7112,21696,0,14110,0.212,0.209,3564,2643,PASS
