run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
synth-1,before-7891f9a,pme_slice,synthesis,-37,,,,,13786.0,39537
synth-1,before-7891f9a,pme_slice_lanes2,synthesis,-20,,,,,12308.1,28367
synth-1,before-7891f9a,pme_front,synthesis,-15,,,,,3001.7,6459
synth-1,before-7891f9a,pme_top,synthesis,-13,,,,,1341.1,7219
place-1,before-7891f9a,pme_slice,3_place,21.5,0.0,,,,14284.5,41469
place-1,before-7891f9a,pme_front,3_place,41.0,0.0,,,,3249.1,7381
place-2,before-7891f9a,pme_slice,3_place,-15.0,-24.9,,,,14548.9,41807
place-2,before-7891f9a,pme_front,3_place,34.9,0.0,,,,3255.1,7409
place-3,before-7891f9a,pme_slice,3_place,2.6,0.0,,,,12899.6,29146
place-3,before-7891f9a,pme_front,3_place,36.9,0.0,,,,3258.3,7453
place-4,7891f9a,pme_slice,3_place,15.0,0.0,,,,12907.7,29125
place-4,7891f9a,pme_front,3_place,31.4,0.0,,,,3259.7,7417
place-5,before-7891f9a,pme_slice,3_place,-2.7,-3.1,,,,,29228
grt-1,before-75b406f,pme_slice,5_1_grt,-363.3,,,0,,,
grt-1,before-75b406f,pme_front,5_1_grt,,,,2891,,,
grt-2,before-75b406f,pme_slice,5_1_grt,-321.9,-13018.5,7.9,0,,,
grt-2,before-75b406f,pme_front,5_1_grt,,,,,,,
grt-3,before-75b406f,pme_front,5_1_grt,10.3,0.0,1.8,0,,,8771
grt-3,before-75b406f,pme_slice,5_1_grt,-268.8,-12138.3,1.3,0,,,33688
grt-4,before-75b406f,pme_slice,5_1_grt,-289.7,-22725.6,-50.2,0,,,34333
grt-4,before-75b406f,pme_front,5_1_grt,9.8,0.0,3.7,0,,1231.8,8606
grt-5,before-75b406f,pme_slice,5_1_grt,-52.5,-1876.8,8.9,0,,,34654
grt-6,before-75b406f,pme_slice,5_1_grt,-95.8,-4623.7,8.3,0,,4717.8,33046
route-1,before-75b406f,pme_front,6_final,14.8,0.0,-3.1,0,0,,8606
route-2,before-75b406f,pme_front,6_final,23.5,0.0,8.5,0,0,1218.1,8436
route-1,before-75b406f,pme_slice,6_final,-22.6,-162.8,10.5,0,0,4784.1,33279
route-2,before-75b406f,pme_slice,6_final,-22.6,-162.8,10.5,0,0,4784.1,33279
route-3,before-75b406f,pme_slice,6_final,-16.4,-73.0,8.2,0,0,,32922
route-4,before-75b406f,pme_slice,6_final,-15.8,-29.5,10.0,0,0,4751.4,33095
route-5,before-75b406f,pme_slice,6_final,-32.6,-77.0,9.8,0,0,,
route-6,before-75b406f,pme_slice,6_final,15.2,0.0,8.8,0,0,4793.3,33026
route-7,before-75b406f,pme_slice,6_final,12.2,0.0,9.0,0,0,4795.7,32976
route-8,before-75b406f,pme_slice,6_final,17.0,0.0,5.2,0,0,4800.8,33020
route-3,before-75b406f,pme_front,6_final,20.4,0.0,3.3,0,0,,8374
route-9,75b406f,pme_slice,6_final,14.1,0.0,8.9,0,0,4722.0,32700
route-4,75b406f,pme_front,6_final,26.0,0.0,7.8,0,0,1217.3,8367
top-cts-1,before-d197704,pme_top,4_cts,-55.3,-4037.7,12.1,,,,13936
top-grt-1,before-d197704,pme_top,5_1_grt,-92.8,-17089.7,-15.5,374,,,13936
top-route-1,before-d197704,pme_top,6_final,-47.7,-4842.3,4.5,374,0,2179.4,13946
top-signoff-1,before-d197704,pme_top,signoff,-38.3,-2567,1.1,604,578,2249.5,
top-flat-1,before-d197704,pme_top,flat,-38.9,-712.7,4.5,,,,
top-cts-2,before-e120372,pme_top,4_cts,-15.1,-65.3,-14.4,,,,13618
top-grt-2,before-e120372,pme_top,5_1_grt,-54.6,-1079.7,-25.2,460,,,13618
top-route-2,e120372,pme_top,6_final,16.3,0.0,-0.5,460,0,2293.2,15344
top-signoff-2,e120372,pme_top,signoff,3.3,0,5.7,460,0,2293.2,
top-flat-2,e120372,pme_top,flat,-13.1,-33.7,-7.4,,,,
top-signoff-3,e120372,pme_top,signoff,3.3,0,5.7,460,0,2293.2,
clock-grt-1,before-66065bc,pme_slice,5_1_grt,10.6,0.0,9.0,0,,4734.1,32686
clock-route-1,before-66065bc,pme_slice,6_final,16.6,0.0,7.0,0,0,4734.1,32686
clock-route-2,before-66065bc,pme_slice,6_final,14.7,0.0,4.4,0,0,4706.5,32331
clock-route-3,before-66065bc,pme_slice,6_final,12.6,0.0,9.6,0,0,4724.1,32615
clock-route-4,before-66065bc,pme_slice,6_final,29.4,0.0,4.2,0,0,4672.7,32057
clock-route-5,before-66065bc,pme_slice,6_final,12.8,0.0,4.2,0,0,4704.8,32182
clock-signoff-1,before-66065bc,pme_slice,signoff,34.9,0,3.5,0,0,4672.7,
clock-grt-2,66065bc,pme_slice,5_1_grt,14.0,0.0,5.5,0,,4672.7,32057
clock-route-6,66065bc,pme_slice,6_final,29.4,0.0,4.2,0,0,4672.7,32057
clock-signoff-2,66065bc,pme_slice,signoff,34.9,0,3.5,0,0,4672.7,
top-cts-3,before-d92adc4,pme_top,4_cts,7.8,0.0,-1.4,,,,13911
top-grt-3,before-d92adc4,pme_top,5_1_grt,-105.9,-6199.9,-24.6,0,,,13911
top-route-3,before-d92adc4,pme_top,6_final,16.2,0.0,11.2,0,0,2297.0,15290
top-signoff-4,before-d92adc4,pme_top,signoff-timing,11.9,0,9.9,0,,2297.0,
top-flat-3,before-d92adc4,pme_top,flat,16.3,0.0,6.2,,,,
route-5,833863a,pme_front,6_final,28.8,0.0,11.4,831,0,1215.7,8417
signoff-grid,833863a,pme_front,signoff,33.1,0,10.8,831,0,1215.7,8417
release-1,67588fc,pme_slice,signoff,34.9,0,3.5,0,0,4672.7,32057
release-1,67588fc,pme_front,signoff,33.1,0,10.8,831,0,1215.7,8417
release-1,67588fc,pme_top,signoff,30.8,0,3.7,1,0,2275.1,15055
release-1,67588fc,pme_slice_eco,signoff,42.0,0,4.3,,0,4700.5,32395
release-1,67588fc,pme_top_eco,signoff,30.8,0,3.7,1,0,2275.1,15055
release-1,67588fc,pme_top,flat,29.1,0.0,0.9,,,,
release-1,67588fc,pme_top_eco,flat,29.1,0.0,1.9,,,,
eco-1,before-c98cb29,pme_slice,eco,-1.7,-1.7,8.9,,0,,
eco-2,before-c98cb29,pme_slice,eco,8.7,0.0,6.9,,,,
eco-3,before-c98cb29,pme_slice,eco,11.6,0.0,9.0,,0,,
eco-4,before-c98cb29,pme_slice,eco,19.2,0.0,9.9,,,4781.0,33408
eco-5,before-c98cb29,pme_slice,eco,38.5,0.0,10.6,,0,4731.1,32812
eco-6,before-c98cb29,pme_slice,eco,38.4,0.0,10.6,,0,,
eco-7,before-c98cb29,pme_slice,eco,38.4,0.0,10.6,,0,,
eco-8,before-c98cb29,pme_slice,eco,31.2,0.0,5.1,,0,4700.5,32395
eco-9,c98cb29,pme_slice,eco,31.2,0.0,5.1,,0,4700.5,32395
eco-signoff-1,c98cb29,pme_slice_eco,signoff,42.0,0,4.3,,0,4700.5,
eco-top-signoff-2,c98cb29,pme_top_eco,signoff,30.8,0,3.7,,,2275.1,
top-route-4,966ca54,pme_top,6_final,,,,1,0,2275.1,15055
top-signoff-5,966ca54,pme_top,signoff,30.8,0,3.7,1,0,2275.1,
sram-clock-S1,45434ee+flow,pme_slice,6_final,11.7,,1.4,,0,,
sram-clock-S6,45434ee+flow,pme_slice,6_final,21.8,,7.3,,0,,
sram-clock-F4,45434ee+flow,pme_front,6_final,28.8,,6.0,,0,,
scan-reorder-1,45434ee+flow,pme_slice,5_1_grt,11.2,,-0.7,,,,
top-pins-1,45434ee+flow,pme_top,5_1_grt,,,,1,,,
top-hold-final,45434ee+flow,pme_top,6_final,18.6,,5.3,0,0,,
eco-10,04b9221,pme_slice,eco,-240.5,,8.7,,12,,
eco-11,04b9221+eco,pme_slice,eco,,,,,16,,
eco-12,04b9221+eco,pme_slice,eco,-319.9,-13370.2,8.7,,0,,
eco-13,717f07f,pme_slice,eco,19.3,0.0,8.9,,0,4617.0,31071
release-1.1,717f07f,pme_slice,signoff,21.6,0,7.3,,0,4596.0,30837
release-1.1,717f07f,pme_front,signoff,15.2,0,9.2,,0,1188.3,8098
release-1.1,717f07f,pme_top,signoff,25.9,0,7.1,0,0,2066.0,12377
release-1.2,57d1219,pme_slice,signoff,21.1,0,4.9,,0,4632.8,31110
release-1.2,57d1219,pme_front,signoff,34.8,0,5.4,,0,1219.5,8288
release-1.2,57d1219,pme_top,signoff,13.0,0,9.4,1,0,2076.7,12447
release-1.2,57d1219,pme_slice,eco signoff,15.5,0,4.3,,0,4657.2,31403
release-1.2,57d1219,pme_top,metal signoff,12.8,0,9.4,1,0,2076.7,12447
grt-1.3-first,9d60e4f,pme_top,global route,-89.9,,-28.3,1,,,
grt-1.3-m4-15,9d60e4f+M4 15%,pme_top,global route,-101.6,,-29.1,2,,,
grt-1.3-long-links,9d60e4f+links on M6-M7,pme_top,global route,-152.2,,-22.8,2,,,
grt-1.3-density-040,a864684,pme_top,global route,-146.8,,-32.3,0,,,
signoff-1.3-density-040,a864684,pme_top,signoff timing,31.0,0,9.4,0,,,
grt-1.3-m34-15,d221daf+M3-M4 15%,pme_top,global route,-92.0,,-25.1,1,,,
grt-1.3-m2-0-m34-15,d221daf+M2 0 M3-M4 15%,pme_top,global route,-98.9,,-26.1,0,,,
grt-1.3-m35-15,d221daf+M3-M5 15%,pme_top,global route,-117.2,,-23.3,0,,,
signoff-1.3-m35-15,d221daf+M3-M5 15%,pme_top,signoff timing,27.2,0,-7.3,0,,,
signoff-1.3-quarter,d221daf,pme_top,signoff timing,29.9,0,-2.9,1,,,
signoff-1.3-setup-margin-15,084692a,pme_top,signoff timing,26.0,0,3.3,0,,,
latch-trial-cts,02527d2+TOP_SCAN_LOCKUP=1,pme_top,clock tree,13.9,,-8.7,,,,14123
release-1.3,aaa448e,pme_slice,signoff,21.1,0,4.9,,0,4632.8,31110
release-1.3,aaa448e,pme_front,signoff,41.9,0,6.1,,0,1218.2,8295
release-1.3,aaa448e,pme_top,signoff,26.0,0,3.3,0,0,2073.9,12417
release-1.3,aaa448e,pme_slice,eco signoff,15.5,0,4.3,,0,4657.2,31403
release-1.3,aaa448e,pme_top,metal signoff,26.0,0,3.3,0,0,2073.9,12417
grade-trial-1,ef13f14,pme_slice,synthesis,-77,,,,,12310.6,28789
grade-trial-1,ef13f14,pme_front,synthesis,-72,,,,,3031.5,6697
grade-trial-1,ef13f14,pme_top,synthesis,-12,,,,,1357.8,7355
grade-trial-1,ef13f14,pme_slice,3_place,35.6,0.0,,,,13094.6,31012
grade-trial-1,ef13f14,pme_front,3_place,48.4,0.0,,,,3299.3,7822
grade-trial-1,ef13f14,pme_top,3_place,23.4,0.0,39.8,,,2170.1,19016
bank-trial-1,1b89fab,pme_slice_bank,3_place,36.2,0.0,,,,671.5,4391
review-grt-front-m35-05,aaa448e+M3 M5 5%,pme_front,global route,39.7,,,0,,,
review-route-front-m35-05,aaa448e+M3 M5 5%,pme_front,detailed route,,,,,0,,
review-grt-slice-m24-10,aaa448e+M2 M4 10%,pme_slice,global route,12.5,,,0,,,
review-route-slice-m24-10,aaa448e+M2 M4 10%,pme_slice,detailed route,,,,,0,,
review-grt-top-rules,aaa448e+rules estimate,pme_top,global route,-36.6,,,,,,
review-route-top-norepair,aaa448e,pme_top,routed before repair,1.6,,,,,,
review-signoff-reread-15,aaa448e+SDC read again,pme_top,signoff timing,15.9,0,4.8,,,,
review-signoff-reread-25,aaa448e+SDC read again+margin 25,pme_top,signoff timing,26.8,0,1.6,,,,
review-1.2-rebuild,57d1219,pme_top,global route,-95.0,,-16.3,0,,,
grade-trial-2,79a25f1+M2-M5 5%,pme_front,3_place,36.1,0.0,,,,,8022
grade-trial-2,79a25f1,pme_front,4_cts,-2.7,-2.7,8.7,,,,8520
grade-trial-2,79a25f1,pme_front,5_1_grt,-40.7,-73.8,8.8,587,,,9102
grade-trial-2,79a25f1+M2-M5 5%,pme_front,5_1_grt,-7.0,-7.0,8.6,0,,,8811
grade-trial-2,79a25f1+M2-M5 5%,pme_front,6_final,10.0,0.0,11.6,0,0,,8862
grade-trial-2,79a25f1+M2-M5 5%,pme_slice,3_place,30.6,0.0,,,,,31023
grade-trial-2,79a25f1,pme_slice,4_cts,2.3,0.0,7.8,,,,33026
grade-trial-2,79a25f1,pme_slice,5_1_grt,0.5,0.0,7.3,69,,,33545
grade-trial-2,79a25f1+M2-M5 5%,pme_slice,5_1_grt,0.1,0.0,7.5,0,,,33748
grade-trial-2,79a25f1+M2-M5 5%,pme_slice,6_final,1.0,0.0,3.9,0,0,,33769
grade-trial-2,79a25f1+M2-M5 5%+top M4 5%,pme_top,3_place,28.2,0.0,40.1,,,,18981
grade-trial-2,79a25f1+M2-M5 5%,pme_top,4_cts,-134.5,-7804.2,-0.5,,,,12276
grade-trial-2,79a25f1+M2-M5 5%,pme_top,5_1_grt,-172.2,-38949.5,-20.2,1,,,12276
grade-trial-2,79a25f1+M2-M5 5%+top M4 5%,pme_top,5_1_grt,-175.0,-42634.6,-28.3,0,,,12276
grade-trial-2,79a25f1+M2-M5 5%+top M4 5%,pme_top,flat,-123.3,-6436.1,-16.6,,,,
grade-trial-2,ee6647d+reserves,pme_front,3_place,42.7,0.0,,,,,8116
grade-trial-2,ee6647d+reserves,pme_front,6_final,27.7,0.0,10.6,0,0,,8491
grade-trial-2,ee6647d+reserves,pme_slice,3_place,26.6,0.0,,,,,29923
grade-trial-2,ee6647d+reserves,pme_slice,6_final,-3.2,-83.7,10.1,12,0,,31813
grade-trial-2,ee6647d+reserves+32-row corridor,pme_slice,3_place,20.3,0.0,,,,,29983
grade-trial-2,ee6647d+reserves+32-row corridor,pme_slice,6_final,13.1,0.0,5.1,8,0,,31703
grade-trial-2,ee6647d+reserves,pme_top,3_place,31.8,0.0,37.7,,,,19074
grade-trial-2,ee6647d+reserves,pme_top,4_cts,-91.5,-2441.4,-10.6,,,,
grade-trial-2,ee6647d+reserves,pme_top,5_1_grt,-179.0,-13773.2,-19.4,0,,,
grade-trial-2,ee6647d+reserves,pme_top,flat,-100.6,-10813.4,-28.8,,,,
grade-trial-2,f82be49,pme_front,3_place,36.1,0.0,,,,,8022
grade-trial-2,before-f82be49,pme_front,4_cts,-2.7,-2.7,8.7,,,,8520
grade-trial-2,before-f82be49,pme_front,5_1_grt,-40.7,-73.8,8.8,587,,,9102
grade-trial-2,f82be49,pme_front,5_1_grt,-7.0,-7.0,8.6,0,,,8811
grade-trial-2,f82be49,pme_front,6_final,10.0,0.0,11.6,0,0,,8862
grade-trial-2,f82be49,pme_slice,3_place,30.6,0.0,,,,,31023
grade-trial-2,before-f82be49,pme_slice,4_cts,2.3,0.0,7.8,,,,33026
grade-trial-2,before-f82be49,pme_slice,5_1_grt,0.5,0.0,7.3,69,,,33545
grade-trial-2,f82be49,pme_slice,5_1_grt,0.1,0.0,7.5,0,,,33748
grade-trial-2,f82be49,pme_slice,6_final,1.0,0.0,3.9,0,0,,33769
grade-trial-2,84a151b,pme_top,3_place,28.2,0.0,40.1,,,,18981
grade-trial-2,before-84a151b,pme_top,4_cts,-134.5,-7804.2,-0.5,,,,12276
grade-trial-2,before-84a151b,pme_top,5_1_grt,-172.2,-38949.5,-20.2,1,,,12276
grade-trial-2,84a151b,pme_top,5_1_grt,-175.0,-42634.6,-28.3,0,,,12276
grade-trial-2,84a151b,pme_top,flat,-123.3,-6436.1,-16.6,,,,
grade-top-hold,before-61dd9ed,pme_top,signoff,-105.1,,-26.1,,,,
grade-top-hold,61dd9ed,pme_top,signoff,2.2,,-8.8,,,,
grade-outlines,b583d67,pme_slice,3_place,19.1,0.0,,,,,29894
grade-outlines,b583d67,pme_front,3_place,31.9,0.0,,,,,8069
grade-outlines,b583d67,pme_top,3_place,48.7,0.0,37.6,,,,20603
grade-pass-1,ec83428,pme_slice,signoff,6.9,,5.4,42,0,4840.8,31813
grade-pass-1,ec83428,pme_front,signoff,46.3,,10.4,0,0,1241.4,8491
grade-pass-1,ec83428,pme_top,signoff,-105.1,,-26.1,0,0,2182.9,12878
grade-pass-2,4f1ac2c,pme_slice,signoff,4.2,,10.4,1,0,4828.4,31703
grade-pass-2,4f1ac2c,pme_front,signoff,46.3,,10.4,0,0,1241.4,8491
grade-pass-2,4f1ac2c,pme_top,signoff,-16.7,,-0.1,0,0,2583.3,14992
grade-pass-1,ec83428,flat,flat timing,-100.6,-10813.4,-28.8,,,,
grade-pass-2,4f1ac2c,flat,flat timing,-13.8,-514.4,1.4,,,,
grade-pass-3,1614bcb,pme_slice,signoff,-0.8,,5.0,4,0,4869.9,32016
grade-pass-3,1614bcb,pme_front,signoff,48.2,,12.1,0,0,1248.0,8553
grade-pass-3,1614bcb,pme_top,signoff,-23.3,,-1.9,1,0,2578.7,15109
grade-pass-3,1614bcb,flat,flat timing,-14.3,,3.9,,,,
grade-closure,e7609b5,pme_slice,signoff,11.1,,7.0,0,0,4807.7,31480
grade-closure,e7609b5,pme_front,signoff,48.2,,12.1,0,0,1248.0,8553
grade-closure,e7609b5,pme_top,signoff,6.6,,-12.5,0,0,2433.8,14039
grade-closure,e7609b5,flat,flat timing,5.4,,-10.6,,,,
grade-hold-slvt,6b9bbc7,flat,flat timing,8.8,0,5.0,,,,
release-2.0,7fe99a2,pme_slice,signoff,21.1,0,4.9,,0,4632.8,31110
release-2.0,7fe99a2,pme_front,signoff,41.9,0,6.1,,0,1218.2,8295
release-2.0,7fe99a2,pme_top,signoff,26.0,0,3.3,0,0,2073.9,12417
release-2.0,7fe99a2,pme_slice,eco signoff,15.5,0,4.3,,0,4657.2,31403
release-2.0,7fe99a2,pme_top,metal signoff,26.0,0,3.3,0,0,2073.9,12417
release-2.0,7fe99a2,pme_slice_1300,signoff,11.1,0,7.0,0,0,4807.7,31480
release-2.0,7fe99a2,pme_front_1300,signoff,48.2,0,12.1,0,0,1248.0,8553
release-2.0,7fe99a2,pme_top_1300,signoff,7.5,0,2.0,0,0,2467.3,14336
release-2.0,7fe99a2,flat_1300,flat timing,8.8,0,5.0,,,,
fullrate-synth-1,860c34f,pme_slice_fullrate,synthesis,,,,,,13729.4,37789
fullrate-synth-1,860c34f,pme_front_fullrate,synthesis,,,,,,3049.5,6846
fullrate-synth-1,860c34f,pme_top_fullrate,synthesis,,,,,,1629.0,8755
fullrate-place-1,28df046,pme_slice_fullrate,placement,25.8,0,,,,6253.0,40758
fullrate-place-1,28df046,pme_front_fullrate,placement,43.6,0,,,,1199.1,7920
fullrate-place-1,28df046,pme_top_fullrate,placement,60.9,0,,,,2543.1,21124
fullrate-pass-1,50f221e,pme_top_fullrate,signoff,16.3,0,3.3,0,0,,14897
fullrate-pass-1,50f221e,flat_fullrate,flat timing,17.7,0,4.6,,,,
fullrate-pass-2,52cdb7a,pme_top_fullrate,signoff,5.3,0,5.1,1,0,,15207
fullrate-pass-2,52cdb7a,flat_fullrate,flat timing,19.3,0,4.6,,,,
fullrate-pass-3,8c2feb4,pme_slice_fullrate,signoff,19.0,0,3.8,0,0,,42357
fullrate-pass-3,8c2feb4,pme_front_fullrate,signoff,50.0,0,7.5,1,0,,8625
fullrate-pass-3,8c2feb4,pme_top_fullrate,signoff,14.5,0,1.4,0,0,,14769
fullrate-pass-3,8c2feb4,flat_fullrate,flat timing,21.5,0,4.6,,,,
fullrate-freeze-place,3b42ed3,pme_slice_fullrate,placement,23.3,0,,,,,40528
fullrate-freeze-place,3b42ed3,pme_front_fullrate,placement,58.2,0,,,,,7951
fullrate-freeze-place,3b42ed3,pme_top_fullrate,placement,64.1,0,37.8,,,,21449
fullrate-closure-1,4735cb4,pme_slice_fullrate,signoff,32.0,0,4.7,1,0,,42339
fullrate-closure-1,4735cb4,pme_front_fullrate,signoff,49.0,0,10.5,2,0,,8623
fullrate-closure-1,4735cb4,pme_top_fullrate,signoff failed (ir electrical),9.3,0,2.9,1,0,,15501
fullrate-closure-1,4735cb4,flat_fullrate,flat timing,-8.1,-31.0,4.1,,,,
fullrate-closure-2,e197db8,pme_top_fullrate,detailed route failed,,,,0,1025,,
fullrate-closure-4,cd7ea47,pme_slice_fullrate,signoff,32.0,0,4.7,1,0,,42339
fullrate-closure-4,cd7ea47,pme_front_fullrate,signoff,48.2,0,10.5,0,0,,8569
fullrate-closure-4,cd7ea47,pme_top_fullrate,signoff,18.0,0,5.7,0,0,,15044
fullrate-closure-4,cd7ea47,flat_fullrate,flat timing,6.9,0,7.5,,,,
reset-1.3,7af6b69,pme_slice,signoff,21.1,0,4.9,,0,4632.8,31110
reset-1.3,7af6b69,pme_front,signoff,41.9,0,6.1,,0,1218.2,8295
reset-1.3,7af6b69,pme_top,signoff,10.4,0,8.1,1,0,2104.7,12617
reset-1.3,7af6b69,pme_slice,eco signoff,15.5,0,4.3,,0,4657.2,31403
reset-1.3,7af6b69,pme_top,metal signoff,10.4,0,9.7,1,0,2104.7,12617
reset-1.3,7af6b69,flat,flat timing,14.7,0,6.7,,,,
reset-grade-trial,b09a0fa,flat_1300,flat timing,15.1,0,6.0,,,,
reset-2.0,37832ac,pme_slice_1300,signoff,11.1,0,7.0,0,0,4807.7,31480
reset-2.0,37832ac,pme_front_1300,signoff,48.2,0,12.1,0,0,1248.0,8553
reset-2.0,37832ac,pme_top_1300,signoff,5.2,0,2.1,0,0,2452.3,14018
reset-2.0,37832ac,flat_1300,flat timing,15.1,0,6.0,,,,
reset-fullrate,37832ac,pme_slice_fullrate,signoff,32.0,0,4.7,1,0,6366.3,42339
reset-fullrate,37832ac,pme_front_fullrate,signoff,48.2,0,10.5,0,0,1249.9,8569
reset-fullrate,37832ac,pme_top_fullrate,signoff,10.6,0,5.7,0,0,2514.0,14607
reset-fullrate,37832ac,flat_fullrate,flat timing,15.2,0,7.8,,,,
clock-1.3,bed1b9b,pme_slice,signoff,21.1,0,4.9,,0,4632.8,31110
clock-1.3,bed1b9b,pme_front,signoff,41.9,0,6.1,,0,1218.2,8295
clock-1.3,bed1b9b,pme_top,signoff,11.3,0,6.8,0,0,2107.5,12707
clock-1.3,bed1b9b,pme_slice,eco signoff,15.5,0,4.3,,0,4657.2,31403
clock-1.3,bed1b9b,pme_top,metal signoff,11.2,0,6.7,0,0,2107.5,12707
clock-1.3,bed1b9b,flat,flat timing,3.9,0,6.7,,,,
clock-fullrate-trial,bed1b9b,pme_slice_fullrate,signoff,32.0,0,4.7,1,0,6366.3,42339
clock-fullrate-trial,bed1b9b,pme_front_fullrate,signoff,48.2,0,10.5,0,0,1249.9,8569
clock-fullrate-trial,bed1b9b,pme_top_fullrate,signoff failed (ir),13.6,0,6.9,0,0,2612.0,14676
clock-fullrate-trial,bed1b9b,flat_fullrate,flat timing,15.4,0,7.8,,,,
clock-fullrate,af9ef24,pme_slice_fullrate,signoff,32.0,0,4.7,1,0,6366.3,42339
clock-fullrate,af9ef24,pme_front_fullrate,signoff,48.2,0,10.5,0,0,1249.9,8569
clock-fullrate,af9ef24,pme_top_fullrate,signoff,18.3,0,4.9,0,0,2542.9,15071
clock-fullrate,af9ef24,flat_fullrate,flat timing,15.1,0,7.8,,,,
