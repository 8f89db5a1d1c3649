name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,credit_capped0,credit_capped1,result
case-ground,16,plru,128,0.609,0.426,619,537,128,128,7461,7001,0,0,119383,0,0.345,0.460,0.345,0.464,52200,7771,29915,0,13310,0.194,0.202,1602,0,PASS
case-panorama,16,plru,128,0.701,0.475,984,346,128,128,13353,13736,0,0,339222,0,0.359,0.477,0.359,0.482,50443,7986,35125,0,12852,0.259,0.270,4530,2033,PASS
case-seam,16,plru,128,0.161,0.287,313,288,128,128,4281,4429,0,0,198154,0,0.282,0.364,0.282,0.362,48267,6436,18670,0,13967,0.106,0.113,2184,1363,PASS
edge-p15,16,plru,128,0.185,0.417,447,439,128,128,153,139,0,0,234939,0,0.292,0.434,0.292,0.422,48572,6295,21133,0,13560,0.166,0.158,0,0,PASS
edge-p30,16,plru,128,0.177,0.399,409,402,80,46,0,0,0,0,287847,0,0.290,0.428,0.290,0.425,48559,5916,20994,0,13456,0.155,0.149,0,0,PASS
edge-p45,16,plru,128,0.185,0.417,437,441,104,58,0,0,0,0,368554,0,0.292,0.433,0.292,0.434,48541,5845,21599,0,13599,0.160,0.162,0,0,PASS
edge-p60,16,plru,128,0.209,0.471,544,538,79,47,0,0,0,0,499183,21017,0.298,0.440,0.298,0.440,48569,6136,22827,0,13313,0.164,0.173,0,0,PASS
panorama-p15-b0.05,16,plru,128,0.564,1.054,656,642,128,128,18247,18346,0,0,82040,0,0.374,0.483,0.374,0.482,51088,8040,38333,0,12936,0.211,0.220,700,0,PASS
panorama-p15-b0.17,16,plru,128,0.623,1.113,711,692,128,128,18247,18346,0,0,278753,0,0.385,0.492,0.385,0.498,51350,8076,40773,0,12797,0.238,0.236,2996,0,PASS
panorama-p15-b0.30,16,plru,128,0.686,1.173,773,750,128,128,18247,18346,0,0,493917,0,0.396,0.527,0.396,0.533,51549,8120,43451,0,12747,0.301,0.301,5383,0,PASS
panorama-p30-b0.05,16,plru,128,0.579,0.792,751,704,128,40,10692,0,0,0,86787,0,0.362,0.486,0.362,0.487,49969,7900,36293,0,12946,0.214,0.223,1007,0,PASS
panorama-p30-b0.17,16,plru,128,0.647,0.850,838,773,128,66,10736,0,0,0,294604,0,0.373,0.500,0.373,0.500,50585,7966,38646,0,12773,0.230,0.229,2555,0,PASS
panorama-p30-b0.30,16,plru,128,0.739,0.921,942,848,128,52,11063,0,0,0,521702,0,0.389,0.519,0.389,0.515,51344,8076,41809,0,12501,0.308,0.315,4730,0,PASS
panorama-p45-b0.05,16,plru,128,0.597,0.667,890,781,128,34,2821,0,0,0,105391,0,0.357,0.509,0.357,0.505,50481,7840,34632,0,12567,0.248,0.247,866,0,PASS
panorama-p45-b0.17,16,plru,128,0.718,0.746,1053,872,128,58,3306,0,0,0,358807,0,0.376,0.545,0.376,0.539,51399,8013,38620,0,12281,0.277,0.284,2583,0,PASS
panorama-p45-b0.30,16,plru,128,0.967,0.832,1241,981,128,61,6322,0,0,0,635905,0,0.412,0.593,0.412,0.581,53311,8152,45904,0,11891,0.337,0.328,4740,0,PASS
panorama-p60-b0.05,16,plru,128,0.547,0.594,1046,869,90,46,0,0,0,0,143771,0,0.347,0.535,0.347,0.536,50371,7562,32390,0,12423,0.272,0.268,0,0,PASS
panorama-p60-b0.17,16,plru,128,0.804,0.703,1306,1028,128,77,1995,0,0,0,472678,0,0.384,0.606,0.385,0.607,51741,7953,40325,0,11621,0.346,0.365,0,0,PASS
panorama-p60-b0.30,16,plru,128,0.999,0.790,1487,1168,128,81,4853,0,0,0,741136,75218,0.413,0.653,0.414,0.647,52946,8088,46600,0,10678,0.409,0.398,579,0,PASS
seam-p15,16,plru,128,0.157,0.355,285,288,128,128,3198,3196,0,0,169854,0,0.285,0.350,0.285,0.349,48188,6584,19426,0,14262,0.076,0.081,1282,338,PASS
seam-p30,16,plru,128,0.158,0.355,316,310,128,128,3404,3548,0,0,175815,0,0.285,0.361,0.285,0.361,48397,6512,19328,0,14137,0.103,0.101,1531,296,PASS
seam-p45,16,plru,128,0.158,0.355,336,340,128,128,5584,5760,0,0,188503,0,0.285,0.363,0.285,0.364,48082,6670,19474,0,14176,0.108,0.128,2203,1512,PASS
seam-p60,16,plru,128,0.172,0.384,444,437,128,128,7215,7514,0,0,366543,212367,0.288,0.372,0.288,0.386,47951,6876,20262,0,14249,0.142,0.157,3507,3029,PASS
