name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,credit_capped0,credit_capped1,result
edge-p15-widest,16,plru,128,0.219,0.479,502,487,128,128,428,419,0,0,612541,734988,0.300,0.442,0.299,0.429,48576,6574,22853,0,13278,0.180,0.164,242,22,PASS
edge-p30-widest,16,plru,128,0.206,0.449,449,437,93,48,0,0,0,0,567397,693899,0.296,0.440,0.296,0.428,48578,6187,22370,0,13352,0.160,0.157,0,0,PASS
edge-p45-widest,16,plru,128,0.207,0.444,474,457,113,54,0,0,0,0,516615,659696,0.296,0.442,0.296,0.443,48610,6063,22418,0,13538,0.187,0.176,0,0,PASS
edge-p60-widest,16,plru,128,0.208,0.450,540,518,88,46,0,0,0,0,491717,637680,0.297,0.434,0.297,0.437,48480,6132,22617,0,13408,0.164,0.171,0,0,PASS
panorama-p15-widest,16,plru,128,0.847,1.189,964,818,128,128,18684,18708,0,0,858525,1208707,0.417,0.580,0.417,0.582,52151,8197,48148,0,12144,0.380,0.380,9755,0,PASS
panorama-p30-widest,16,plru,128,0.912,0.960,1123,907,128,49,11961,0,0,0,857713,1194260,0.412,0.555,0.412,0.559,51713,8160,47496,0,12005,0.362,0.365,5736,0,PASS
panorama-p45-widest,16,plru,128,1.158,0.844,1328,1015,128,67,10161,0,0,0,839259,1154198,0.437,0.662,0.436,0.668,54325,8160,51193,0,10656,0.412,0.410,6178,0,PASS
panorama-p60-b0.30,16,plru,128,1.003,0.783,1473,1168,128,78,5135,0,0,0,734602,75235,0.414,0.671,0.414,0.672,53091,8083,46629,0,10433,0.419,0.414,7105,0,PASS
panorama-p60-widest,16,plru,128,1.088,0.782,1519,1125,128,80,7050,0,0,0,692400,994850,0.424,0.667,0.425,0.677,54464,8067,47819,0,10324,0.421,0.419,33201,0,PASS
seam-p15-widest,16,plru,128,0.206,0.455,357,358,128,128,4208,4563,0,0,854494,1209529,0.297,0.394,0.297,0.386,48120,7024,22089,0,14156,0.175,0.148,1540,1745,PASS
seam-p30-widest,16,plru,128,0.207,0.450,407,399,128,128,4488,4689,0,0,856888,1209541,0.296,0.405,0.296,0.411,48781,7000,21416,0,13987,0.184,0.207,2400,1550,PASS
seam-p45-widest,16,plru,128,0.200,0.439,438,428,128,128,6808,7085,0,0,859326,1209540,0.295,0.407,0.295,0.411,48125,7084,21587,0,13991,0.203,0.214,3135,2165,PASS
seam-p60-widest,16,plru,128,0.199,0.436,457,444,128,128,8160,8462,0,0,861076,1209549,0.295,0.412,0.295,0.418,47933,7114,21698,0,14110,0.212,0.209,3564,2643,PASS
