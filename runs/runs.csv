run,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,cells
anode-01,synthesis,-0.378,-4.714,,,,183522,10561
anode-02,grid,,,,,,213589,10561
anode-03,scan_stitch,0.609,0.000,-0.590,0.0989,,231066,12711
anode-04,scan_stitch,0.607,0.000,-0.589,0.0989,,224592,11819
