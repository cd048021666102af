run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-1,none,pme_slice,synthesis,-37,,,,,13786.0,39537
synth-1,none,pme_slice_lanes2,synthesis,-20,,,,,12308.1,28367
synth-1,none,pme_front,synthesis,-15,,,,,3001.7,6459
synth-1,none,pme_top,synthesis,-13,,,,,1341.1,7219
place-1,none,pme_slice,3_place,21.5,0.0,,,,14284.5,41469
place-1,none,pme_front,3_place,41.0,0.0,,,,3249.1,7381
place-2,none,pme_slice,3_place,-15.0,-24.9,,,,14548.9,41807
place-2,none,pme_front,3_place,34.9,0.0,,,,3255.1,7409
place-3,none,pme_slice,3_place,2.6,0.0,,,,12899.6,29146
place-3,none,pme_front,3_place,36.9,0.0,,,,3258.3,7453
place-4,none,pme_slice,3_place,15.0,0.0,,,,12907.7,29125
place-4,none,pme_front,3_place,31.4,0.0,,,,3259.7,7417
place-5,none,pme_slice,3_place,-2.7,-3.1,,,,,29228
