name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,credit_capped0,credit_capped1,result
edge-p15-widest,16,plru,128,0.296,0.713,630,681,128,128,437,629,0,0,961758,363975,0.322,0.491,0.322,0.493,49282,6840,27730,0,12921,0.238,0.241,0,0,PASS
edge-p30-widest,16,plru,128,0.294,0.699,565,608,100,55,0,0,0,0,950108,310890,0.321,0.494,0.321,0.486,49258,6516,27810,0,12725,0.223,0.234,0,0,PASS
edge-p45-widest,16,plru,128,0.304,0.719,683,750,124,62,0,0,0,0,876948,299115,0.323,0.522,0.323,0.519,49089,6457,28682,0,12487,0.275,0.274,0,0,PASS
edge-p60-widest,16,plru,128,0.315,0.753,799,874,101,48,0,0,0,0,827938,301260,0.327,0.520,0.327,0.524,48839,6500,29706,0,12358,0.257,0.274,0,0,PASS
panorama-p15-widest,16,plru,128,1.229,1.531,1220,1254,128,128,8859,8445,0,0,1507385,560707,0.483,0.711,0.484,0.724,54771,8293,62684,0,9853,0.472,0.461,0,0,FAIL
panorama-p30-widest,16,plru,128,1.953,1.540,1440,1399,128,128,105833,37103,994,0,1506173,546260,0.575,0.977,0.573,0.967,65155,8287,76257,0,7155,0.769,0.747,0,0,FAIL
panorama-p45-widest,16,plru,128,2.276,1.755,1693,1580,128,128,444089,112567,466789,0,1269936,446893,0.626,1.031,0.626,1.051,75948,8083,79044,0,5539,0.905,0.904,0,0,FAIL
panorama-p60-b0.30,16,plru,128,1.319,0.808,1610,1224,128,76,104858,0,33983,0,804261,0,0.454,1.007,0.455,1.181,58058,8122,52034,0,5224,0.938,0.938,0,0,FAIL
panorama-p60-widest,16,plru,128,1.975,2.661,1771,1736,128,128,674208,418865,795094,14888,865489,319685,0.638,1.107,0.639,1.113,82804,8148,75302,0,4799,1.010,1.005,0,0,FAIL
seam-p15-widest,16,plru,128,0.266,0.688,434,505,128,128,2718,3476,0,0,1503925,561529,0.317,0.384,0.317,0.384,48180,7585,26757,0,13908,0.115,0.112,0,0,PASS
seam-p30-widest,16,plru,128,0.268,0.681,502,574,128,128,4197,4295,0,0,1506279,561541,0.317,0.425,0.317,0.420,49861,7512,25112,0,13728,0.169,0.153,0,0,PASS
seam-p45-widest,16,plru,128,0.259,0.658,548,628,128,128,5191,5022,0,0,1507992,561540,0.314,0.399,0.314,0.400,48052,7639,26162,0,13816,0.122,0.133,0,0,PASS
seam-p60-widest,16,plru,128,0.257,0.646,578,646,128,128,6080,6226,0,0,1509255,561549,0.313,0.383,0.313,0.384,47874,7614,26140,0,13910,0.112,0.113,0,0,PASS
