run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,record
synth-1,sge_tile,synthesis,-67.4,-2832.0,,,,8241.5,synthesis.rst
synth-1,sge_merge,synthesis,16.6,0.0,,,,1977.8,synthesis.rst
synth-1,sge_top,synthesis,-61.5,-3295.4,,,,12086.4,synthesis.rst
