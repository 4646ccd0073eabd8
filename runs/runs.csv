run,level,commit,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
ltr_cluster-01,ltr_cluster,9d13115,synth,105.4,0,,,,2955.4,first synthesis at EB_DEPTH 6; 18155 cells; 5218 flops; slack by synthesis estimate
ltr_cluster-02,ltr_cluster,4d92090,place,88.9,0,1.3,,,3463.0,scan swapped; 8 chains; ideal clocks; 54.0% placed utilisation
