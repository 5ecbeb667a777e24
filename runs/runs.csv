run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,cells
anode-01,synthesis,-0.378,-4.714,,,,183522,10561
anode-02,grid,,,,,,213589,10561
anode-03,scan_stitch,0.609,0.000,-0.590,0.0989,,231066,12711
anode-04,scan_stitch,0.607,0.000,-0.589,0.0989,,224592,11819
anode-05,scan_stitch,-0.147,-0.883,-0.640,0.0993,,286588,13885
top-01,synthesis,-1.139,-89.221,,,,250510,13036
top-02,grid,,,,,,292530,12948
top-03,scan_stitch,0.855,0.000,-0.612,0.0989,,312066,15272
anode-06,final,0.649,0.000,-0.007,0,0,309132,15111
anode-07,final,0.642,0.000,0.015,0,0,313891,15769
top-04,route,0.007,0.000,0.083,0,0,359545,
anode-08,final,1.079,0.000,0.032,0,0,314475,16003
top-05,route,0.058,0.000,0.080,0,719,376978,
top-06,final,0.619,0.000,0.075,0,0,359483,19373
anode-09,final,1.230,0.000,-0.074,0,0,312331,15801
anode-10,final,1.116,0.000,0.028,0,0,306416,15689
top-07,final,0.927,0.000,0.087,0,0,355927,19182
top-08,final,0.874,0.000,0.089,0,0,356856,19240
anode-11,signoff,0.765,0.000,0.119,0,0,308141,15292
top-09,signoff,1.001,0.000,0.063,0,0,356599,19081
anode-12,signoff,0.765,0.000,0.119,0,0,308141,15292
top-10,signoff,0.360,0.000,0.084,0,0,356697,19215
anode-13,signoff,0.765,0.000,0.119,0,0,308141,15292
top-11,signoff,0.360,0.000,0.084,0,0,356697,19215
anode-14,signoff,0.760,0.000,0.119,0,0,331308,16860
top-12,signoff,0.172,0.000,0.043,0,0,388822,21578
anode-15,signoff,0.760,0.000,0.119,0,0,331308,16860
top-13,signoff,0.167,0.000,0.053,0,0,388822,21578
anode-16,signoff,0.760,0.000,0.119,0,0,331308,16860
top-14,signoff,0.167,0.000,0.053,0,0,388822,21578
dev1,signoff_part,0.512,0.000,0.047,,,,
dev2,signoff_part,0.825,0.000,0.051,,,,
dev3,signoff_part,0.925,0.000,0.040,,,,
dev4,route,,,,,,,
dev5,signoff_part,,,,,,,
dev6,signoff_part,0.677,0.000,0.058,,,,
dev7,signoff_part,0.645,0.000,0.054,,,,
anode-17,signoff,0.760,0.000,0.119,0,0,331308,16860
top-15,signoff,0.645,0.000,0.054,0,0,379378,21617
anode-dev1,signoff_part,0.481,0.000,0.094,,,,
anode-dev2,signoff_part,0.522,0.000,0.074,,,,
anode-dev3,signoff_part,0.606,0.000,0.126,,,,
anode-dev4,signoff_part,0.617,0.000,0.129,,,,
anode-dev5,signoff_part,0.460,0.000,0.123,,,,
anode-dev6,signoff_part,0.809,0.000,0.131,,,,
top-dev1,signoff_part,0.642,0.000,0.072,,,,
top-dev2,signoff_part,0.881,0.000,0.030,,,,
top-dev3,signoff_part,0.580,0.000,0.046,,,,
top-dev4,signoff_part,0.837,0.000,-0.001,,,,
top-dev5,signoff_part,0.837,0.000,-0.001,,,,
top-dev6,signoff_part,0.837,0.000,0.002,,,,
anode-18,signoff,0.809,0.000,0.131,0,0,331651,17570
top-16,signoff,0.837,0.000,0.002,0,0,377285,21380
anode-2.0-trial,repair,0.370,0.000,0.100,,,,
top-2.0-trial,repair,0.660,0.000,0.044,,,,
anode-2.0-dev1,signoff_part,0.233,0.000,0.067,,,,
top-2.0-dev1,signoff_part,0.610,0.000,0.045,,,,
top-2.0-dev2,signoff_part,0.539,0.000,0.064,,,,
top-2.0-dev3,signoff_part,0.508,0.000,0.066,,,,
top-2.0-dev4,signoff_part,0.588,0.000,0.041,,,,
top-2.0-dev5,signoff_part,0.6627,0.000,0.042027,,,,
top-2.0-dev6,signoff_part,0.488,0.000,0.026,,,,
anode-2.0-dev2,route,0.542,0.000,0.088,,,,
top-2.0-dev8,route,0.521,0.000,0.066,,,,
anode-2.0-dev3,route,0.567,0.000,0.089,,,,
top-2.0-dev9,route,0.590,0.000,0.062,,,,
anode-2.0-dev3,signoff_part,0.537,0.000,0.102,,,,
top-2.0-dev9,signoff_part,0.51861,0.000,0.007368,,,,
anode-19,signoff,0.537,0.000,0.102,0,0,329025,17337
top-17,signoff,0.519,0.000,0.007,0,0,379173,21375
anode-2.1-dev1,route,0.567,0.000,0.089,,,,
top-2.1-dev1,clock,,,,,,,
top-2.1-dev2,route,0.829,0.000,0.083,,,,
anode-20,signoff,0.537,0.000,0.102,0,0,329025,17337
top-18,signoff,0.770,0.000,0.069,0,0,376399,21186
top-2.1-dev3,clock,,,,,,,
anode-21,signoff,0.537,0.000,0.102,0,0,329025,17337
top-19,signoff,0.770,0.000,0.069,0,0,376399,21186
anode-22,signoff,0.537,0.000,0.102,0,0,329025,17337
top-20,signoff,0.770,0.000,0.069,0,0,376399,21186
