name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,result
case-ground,16,plru,128,0.609,0.426,619,537,128,128,2664,2160,0,0,119897,0,0.345,0.462,0.345,0.462,52212,7765,29913,0,13310,PASS
case-panorama,16,plru,128,0.701,0.475,984,346,128,128,5913,5345,0,0,339736,0,0.359,0.478,0.359,0.482,50471,7976,35113,0,12779,PASS
case-seam,16,plru,128,0.161,0.287,313,288,128,128,1993,2272,0,0,198709,0,0.282,0.364,0.282,0.362,48250,6430,18692,0,13967,PASS
edge-p15,16,plru,128,0.185,0.417,447,439,128,128,153,139,0,0,234952,0,0.292,0.434,0.292,0.422,48567,6294,21138,0,13560,PASS
edge-p30,16,plru,128,0.177,0.399,409,402,93,46,0,0,0,0,287849,0,0.290,0.429,0.290,0.419,48564,5916,20989,0,13452,PASS
edge-p45,16,plru,128,0.184,0.417,437,441,104,58,0,0,0,0,368565,0,0.292,0.430,0.292,0.434,48527,5845,21611,0,13662,PASS
edge-p60,16,plru,128,0.212,0.481,557,556,79,46,0,0,0,0,520193,0,0.299,0.441,0.299,0.447,48572,6175,23030,0,13293,PASS
panorama-p15-b0.05,16,plru,128,0.565,1.054,656,642,128,128,6184,6572,0,0,82162,0,0.374,0.482,0.374,0.478,51209,8016,38233,0,12936,PASS
panorama-p15-b0.17,16,plru,128,0.623,1.112,711,693,128,128,6644,6615,0,0,279169,0,0.385,0.489,0.385,0.489,51406,8053,40745,0,12796,PASS
panorama-p15-b0.30,16,plru,128,0.687,1.173,772,750,128,128,6946,7085,0,0,494745,0,0.396,0.499,0.396,0.498,51638,8101,43395,0,12748,PASS
panorama-p30-b0.05,16,plru,128,0.579,0.792,751,704,128,40,3707,0,0,0,86946,0,0.362,0.485,0.362,0.484,50004,7887,36267,0,12946,PASS
panorama-p30-b0.17,16,plru,128,0.647,0.849,837,772,128,66,4429,0,0,0,295109,0,0.373,0.499,0.373,0.502,50598,7954,38656,0,12773,PASS
panorama-p30-b0.30,16,plru,128,0.740,0.921,942,848,128,52,5282,0,0,0,522822,0,0.389,0.513,0.389,0.517,51277,8066,41927,0,12545,PASS
panorama-p45-b0.05,16,plru,128,0.597,0.667,892,781,128,34,1873,0,0,0,105564,0,0.357,0.510,0.357,0.506,50446,7839,34648,0,12567,PASS
panorama-p45-b0.17,16,plru,128,0.718,0.746,1053,872,128,55,3133,0,0,0,359514,0,0.377,0.544,0.376,0.536,51313,8013,38732,0,12323,PASS
panorama-p45-b0.30,16,plru,128,0.972,0.831,1241,981,128,57,4407,0,0,0,637093,0,0.413,0.583,0.412,0.592,53445,8151,45952,0,11893,PASS
panorama-p60-b0.05,16,plru,128,0.547,0.594,1046,869,92,46,0,0,0,0,143765,0,0.347,0.535,0.347,0.530,50423,7559,32327,0,12503,PASS
panorama-p60-b0.17,16,plru,128,0.804,0.704,1306,1029,128,74,1260,0,0,0,472689,0,0.384,0.641,0.386,0.601,51736,7952,40297,0,11573,PASS
panorama-p60-b0.30,16,plru,128,1.242,0.816,1624,1224,128,76,21634,0,0,0,816899,0,0.445,0.875,0.446,0.860,55866,8153,51774,0,7976,FAIL
seam-p15,16,plru,128,0.157,0.355,284,288,128,128,1122,1402,0,0,170264,0,0.285,0.351,0.285,0.350,48179,6581,19438,0,14262,PASS
seam-p30,16,plru,128,0.158,0.355,316,310,128,128,1535,1772,0,0,176271,0,0.285,0.361,0.285,0.361,48384,6511,19346,0,14156,PASS
seam-p45,16,plru,128,0.158,0.355,336,340,128,128,2455,2595,0,0,189025,0,0.285,0.364,0.285,0.360,48097,6659,19473,0,14157,PASS
seam-p60,16,plru,128,0.179,0.405,557,620,128,128,3160,3497,0,0,485334,94221,0.290,0.378,0.290,0.379,47904,6958,20783,0,14077,PASS
