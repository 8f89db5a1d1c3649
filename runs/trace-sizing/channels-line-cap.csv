name,ways,replacement,queue_depth,overfetch0,overfetch1,footprint0,footprint1,queue0,queue1,stall0,stall1,underrun0,underrun1,second0,capped0,a_average,a_peak,b_average,b_peak,a_row_hits,a_row_empty,a_row_conflicts,writer_late,writer_margin,a_refill_burst,b_refill_burst,credit_capped0,credit_capped1,result
edge-p15-widest,16,plru,128,0.296,0.713,630,681,128,128,437,629,0,0,961721,363959,0.322,0.491,0.322,0.494,49285,6842,27725,0,12866,0.238,0.243,0,0,PASS
edge-p30-widest,16,plru,128,0.294,0.699,565,607,100,55,0,0,0,0,950100,310879,0.321,0.493,0.321,0.486,49258,6517,27809,0,12757,0.223,0.234,0,0,PASS
edge-p45-widest,16,plru,128,0.304,0.719,683,749,124,62,0,0,0,0,876953,299107,0.323,0.522,0.323,0.518,49082,6453,28694,0,12487,0.281,0.275,0,0,PASS
edge-p60-widest,16,plru,128,0.315,0.752,801,874,101,48,0,0,0,0,827935,301261,0.327,0.520,0.327,0.523,48838,6503,29702,0,12358,0.256,0.274,0,0,PASS
panorama-p15-widest,16,plru,128,1.229,1.531,1220,1254,128,128,8874,8445,0,0,1507560,560706,0.483,0.710,0.484,0.726,54760,8295,62711,0,9842,0.468,0.461,0,0,FAIL
panorama-p30-widest,16,plru,128,1.955,1.539,1440,1399,128,128,106611,37512,1528,0,1506313,546247,0.575,0.977,0.573,0.966,65249,8289,76233,0,7202,0.772,0.752,0,0,FAIL
panorama-p45-widest,16,plru,128,2.285,1.757,1709,1580,128,128,444187,110026,462774,0,1272041,449574,0.628,1.019,0.627,1.028,76034,8113,79322,0,5193,0.886,0.934,0,0,FAIL
panorama-p60-b0.30,16,plru,128,1.306,0.808,1609,1224,128,75,107388,0,37885,0,802336,0,0.452,0.996,0.454,1.190,57836,8103,51820,0,5161,0.922,0.945,0,0,FAIL
panorama-p60-widest,16,plru,128,1.966,2.662,1776,1736,128,128,677875,418068,797744,11965,863619,319060,0.635,1.128,0.640,1.118,82077,8106,75222,0,4803,1.003,0.999,0,0,FAIL
seam-p15-widest,16,plru,128,0.266,0.688,434,505,128,128,2718,3476,0,0,1504361,561537,0.317,0.384,0.317,0.384,48196,7586,26740,0,13908,0.115,0.112,0,0,PASS
seam-p30-widest,16,plru,128,0.269,0.681,503,574,128,128,4197,4295,0,0,1506621,561542,0.317,0.425,0.317,0.419,49884,7507,25100,0,13726,0.169,0.153,0,0,PASS
seam-p45-widest,16,plru,128,0.259,0.658,548,628,128,128,5190,5022,0,0,1508235,561541,0.314,0.399,0.314,0.400,48065,7644,26144,0,13836,0.122,0.133,0,0,PASS
seam-p60-widest,16,plru,128,0.256,0.646,578,646,128,128,6080,6226,0,0,1509436,561546,0.313,0.383,0.313,0.384,47876,7614,26138,0,13910,0.112,0.113,0,0,PASS
