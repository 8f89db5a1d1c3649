name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,credit_capped0,credit_capped1,result
case-ground,16,plru,128,0.608,0.426,619,537,128,128,7461,7001,0,0,119382,0,0.345,0.457,0.345,0.461,52201,7771,29860,0,13310,0.194,0.196,1602,0,PASS
case-panorama,16,plru,128,0.692,0.475,984,346,128,128,13398,13781,0,0,339235,0,0.358,0.476,0.358,0.476,50385,7982,34882,0,12897,0.259,0.270,4530,2033,PASS
case-seam,16,plru,128,0.161,0.287,313,288,128,128,4281,4429,0,0,198156,0,0.282,0.364,0.282,0.362,48269,6437,18660,0,13974,0.106,0.113,2184,1363,PASS
edge-p15,16,plru,128,0.185,0.417,447,439,128,128,153,139,0,0,234952,0,0.292,0.433,0.292,0.422,48569,6294,21130,0,13560,0.164,0.157,0,0,PASS
edge-p30,16,plru,128,0.177,0.399,409,402,93,46,0,0,0,0,287849,0,0.290,0.428,0.290,0.425,48564,5916,20987,0,13452,0.155,0.149,0,0,PASS
edge-p45,16,plru,128,0.184,0.417,437,441,104,58,0,0,0,0,368565,0,0.292,0.433,0.292,0.432,48521,5845,21601,0,13662,0.160,0.162,0,0,PASS
edge-p60,16,plru,128,0.208,0.471,544,538,79,46,0,0,0,0,499213,21014,0.298,0.438,0.298,0.439,48559,6139,22802,0,13331,0.162,0.171,0,0,PASS
panorama-p15-b0.05,16,plru,128,0.563,1.053,656,642,128,128,18247,18346,0,0,82042,0,0.374,0.481,0.374,0.481,51110,8040,38254,0,12957,0.209,0.220,700,0,PASS
panorama-p15-b0.17,16,plru,128,0.620,1.111,711,693,128,128,18247,18346,0,0,278765,0,0.384,0.492,0.384,0.497,51276,8076,40730,0,12796,0.238,0.236,2996,0,PASS
panorama-p15-b0.30,16,plru,128,0.682,1.171,772,750,128,128,18247,18346,0,0,493943,0,0.395,0.527,0.395,0.532,51552,8120,43275,0,12747,0.301,0.301,5383,0,PASS
panorama-p30-b0.05,16,plru,128,0.577,0.791,751,704,128,40,10692,0,0,0,86800,0,0.361,0.485,0.361,0.486,49963,7902,36226,0,12968,0.212,0.216,1007,0,PASS
panorama-p30-b0.17,16,plru,128,0.642,0.847,837,772,128,66,10736,0,0,0,294615,0,0.373,0.500,0.373,0.503,50577,7964,38470,0,12810,0.229,0.229,2555,0,PASS
panorama-p30-b0.30,16,plru,128,0.729,0.918,942,848,128,52,11063,0,0,0,521721,0,0.387,0.518,0.387,0.513,51269,8075,41515,0,12585,0.308,0.317,4730,0,PASS
panorama-p45-b0.05,16,plru,128,0.593,0.666,892,781,128,34,2821,0,0,0,105404,0,0.356,0.509,0.356,0.504,50452,7839,34504,0,12568,0.248,0.245,866,0,PASS
panorama-p45-b0.17,16,plru,128,0.707,0.743,1053,872,128,50,3306,0,0,0,358810,0,0.375,0.540,0.375,0.535,51213,8007,38404,0,12391,0.274,0.272,2583,0,PASS
panorama-p45-b0.30,16,plru,128,0.969,0.827,1241,981,128,57,6319,0,0,0,635918,0,0.412,0.614,0.412,0.619,53327,8146,45947,0,11586,0.373,0.364,4740,0,PASS
panorama-p60-b0.05,16,plru,128,0.541,0.592,1046,869,87,46,0,0,0,0,143765,0,0.346,0.531,0.346,0.535,50373,7556,32142,0,12569,0.270,0.270,0,0,PASS
panorama-p60-b0.17,16,plru,128,0.802,0.699,1293,1029,128,75,2123,0,0,0,472156,0,0.384,0.665,0.385,0.648,51954,7941,40107,0,10688,0.409,0.392,533,0,PASS
panorama-p60-b0.30,16,plru,128,1.003,0.783,1473,1168,128,78,5135,0,0,0,734602,75235,0.414,0.671,0.414,0.672,53091,8083,46629,0,10433,0.419,0.414,7105,0,PASS
seam-p15,16,plru,128,0.157,0.355,284,288,128,128,3198,3196,0,0,169863,0,0.285,0.350,0.285,0.349,48173,6587,19434,0,14262,0.076,0.081,1282,338,PASS
seam-p30,16,plru,128,0.158,0.354,316,310,128,128,3404,3548,0,0,175831,0,0.285,0.360,0.285,0.361,48395,6516,19325,0,14156,0.103,0.101,1531,296,PASS
seam-p45,16,plru,128,0.158,0.355,336,340,128,128,5584,5760,0,0,188507,0,0.285,0.364,0.285,0.364,48098,6667,19457,0,14157,0.108,0.128,2203,1512,PASS
seam-p60,16,plru,128,0.172,0.384,444,437,128,128,7215,7514,0,0,366532,212358,0.288,0.372,0.288,0.386,47953,6874,20258,0,14230,0.142,0.157,3507,3029,PASS
