name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,result
case-ground,16,plru,128,0.608,0.426,619,537,128,128,2664,2160,0,0,119898,0,0.345,0.458,0.345,0.459,52208,7761,29862,0,13310,PASS
case-panorama,16,plru,128,0.692,0.475,984,346,128,128,5909,5363,0,0,339723,0,0.358,0.475,0.358,0.476,50420,7967,34876,0,12897,PASS
case-seam,16,plru,128,0.161,0.287,313,288,128,128,1993,2272,0,0,198707,0,0.282,0.364,0.282,0.361,48246,6429,18695,0,13974,PASS
edge-p15,16,plru,128,0.185,0.417,447,439,128,128,153,139,0,0,234939,0,0.292,0.434,0.292,0.422,48574,6295,21125,0,13560,PASS
edge-p30,16,plru,128,0.177,0.399,409,402,80,46,0,0,0,0,287847,0,0.290,0.428,0.290,0.419,48559,5916,20992,0,13456,PASS
edge-p45,16,plru,128,0.184,0.417,437,441,104,58,0,0,0,0,368554,0,0.292,0.430,0.292,0.432,48533,5845,21589,0,13599,PASS
edge-p60,16,plru,128,0.211,0.481,557,556,79,46,0,0,0,0,520172,0,0.299,0.440,0.299,0.444,48556,6172,23016,0,13309,PASS
panorama-p15-b0.05,16,plru,128,0.563,1.053,656,642,128,128,6184,6572,0,0,82160,0,0.374,0.481,0.374,0.478,51179,8014,38217,0,12957,PASS
panorama-p15-b0.17,16,plru,128,0.620,1.111,711,692,128,128,6644,6615,0,0,279157,0,0.384,0.488,0.384,0.487,51367,8053,40668,0,12796,PASS
panorama-p15-b0.30,16,plru,128,0.682,1.171,773,750,128,128,6946,7085,0,0,494719,0,0.395,0.498,0.396,0.498,51596,8100,43264,0,12747,PASS
panorama-p30-b0.05,16,plru,128,0.577,0.792,751,704,128,40,3707,0,0,0,86933,0,0.361,0.485,0.361,0.484,49937,7885,36274,0,12968,PASS
panorama-p30-b0.17,16,plru,128,0.642,0.848,838,773,128,66,4429,0,0,0,295098,0,0.373,0.498,0.373,0.503,50543,7951,38532,0,12810,PASS
panorama-p30-b0.30,16,plru,128,0.729,0.918,942,848,128,52,5282,0,0,0,522803,0,0.387,0.511,0.387,0.513,51235,8064,41572,0,12518,PASS
panorama-p45-b0.05,16,plru,128,0.593,0.666,890,781,128,34,1873,0,0,0,105551,0,0.356,0.509,0.356,0.505,50461,7834,34509,0,12568,PASS
panorama-p45-b0.17,16,plru,128,0.707,0.744,1053,872,128,49,3133,0,0,0,359511,0,0.375,0.540,0.375,0.534,51191,8006,38424,0,12445,PASS
panorama-p45-b0.30,16,plru,128,0.969,0.828,1241,981,128,57,4394,0,0,0,637080,0,0.412,0.612,0.412,0.615,53319,8140,45936,0,11464,PASS
panorama-p60-b0.05,16,plru,128,0.541,0.592,1046,869,87,46,0,0,0,0,143771,0,0.346,0.532,0.346,0.524,50334,7556,32184,0,12569,PASS
panorama-p60-b0.17,16,plru,128,0.804,0.699,1306,1028,128,73,1418,0,0,0,472678,0,0.384,0.678,0.385,0.658,51938,7941,40153,0,10454,PASS
panorama-p60-b0.30,16,plru,128,1.306,0.808,1609,1224,128,75,107388,0,37885,0,802336,0,0.452,0.937,0.454,0.950,57836,8103,51820,0,5161,FAIL
seam-p15,16,plru,128,0.157,0.355,285,288,128,128,1122,1402,0,0,170255,0,0.285,0.351,0.285,0.350,48191,6578,19426,0,14262,PASS
seam-p30,16,plru,128,0.158,0.355,316,310,128,128,1535,1772,0,0,176255,0,0.285,0.361,0.285,0.361,48388,6507,19344,0,14156,PASS
seam-p45,16,plru,128,0.158,0.355,336,340,128,128,2455,2595,0,0,189021,0,0.285,0.363,0.285,0.360,48083,6658,19485,0,14176,PASS
seam-p60,16,plru,128,0.179,0.405,557,619,128,128,3160,3497,0,0,485352,94222,0.290,0.378,0.290,0.378,47906,6959,20772,0,14077,PASS
