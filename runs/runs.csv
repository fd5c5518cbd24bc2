run,level,stage,setup_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit
top_place_1,oshakati_tf,3_place,+0.92,0.00,-,9334,-,289246,2fe4d15
top_place_2,oshakati_tf,3_place,+0.90,0.00,-,83,-,288827,2fe4d15
top_place_3,oshakati_tf,3_place,+0.61,0.00,-,5,-,302722,2fe4d15
top_place_4,oshakati_tf,3_place,+0.94,0.00,-,32,-,302722,2fe4d15
top_place_5,oshakati_tf,3_place,+0.93,0.00,-,44,-,308790,2fe4d15
top_place_6,oshakati_tf,3_place,-3.52,-13.18,-,-,-,-,7b9edcd
top_place_7,oshakati_tf,3_place,+0.24,0.00,-,38,-,311182,7b9edcd
top_place_8,oshakati_tf,3_place,+0.60,0.00,-,42,-,310514,7b9edcd
seg_place_1,seg_finder,3_place,+3.11,0.00,-,-,-,253636,2fe4d15
seg_place_2,seg_finder,3_place,+3.26,0.00,-,-,-,253667,2fe4d15
seg_place_3,seg_finder,3_place,+3.51,0.00,-,-,-,254762,7b9edcd
seg_place_4,seg_finder,3_place,+3.02,0.00,-,-,-,253185,7b9edcd
top_place_9,oshakati_tf,3_place,+0.98,0.00,-,5,-,310051,3501b95
seg_cts_1,seg_finder,4_cts,+1.90,0.00,+0.10,-,-,262782,3501b95
seg_route_1,seg_finder,6_final,+2.403,0.00,-0.029,0,0,264177,b16575c
seg_eco_1,seg_finder,5_4_eco,+2.421,0.00,+0.020,-,0,-,9dd3424
seg_route_2,seg_finder,6_final,+2.399,0.00,+0.072,0,0,264227,9dd3424
top_place_10,oshakati_tf,3_place,-0.053,-0.05,+0.109,-,-,318602,9dd3424
top_cts_1,oshakati_tf,4_cts,+1.01,0.00,+0.100,-,-,331472,9dd3424
top_route_1,oshakati_tf,5_route,-,-,-,11,1,-,9dd3424
top_route_2,oshakati_tf,5_route,+1.035,0.00,+0.100,13,10,-,9dd3424
top_route_3,oshakati_tf,6_final,-13.81,-13.81,-0.316,12,0,346245,9dd3424
top_route_4,oshakati_tf,6_final,+1.313,0.00,+0.075,11,0,333963,f905b28
top_route_5,oshakati_tf,6_final,+0.967,0.00,+0.090,14,0,340803,f905b28
top_eco_1,oshakati_tf,5_4_eco,+0.848,0.00,+0.031,-,0,-,f905b28
seg_signoff_1,seg_finder,signoff,+2.399,0.00,+0.072,0,0,255917,46dbf18
flat_timing_1,both,flat,+0.882,0.00,+0.088,-,-,-,7acc357
top_signoff_2,oshakati_tf,signoff,+0.967,0.00,+0.090,0,0,340803,7acc357
seg_signoff_2,seg_finder,signoff,+2.399,0.00,+0.072,0,0,255917,57ba7c3
seg_route_3,seg_finder,6_final,+2.389,0.00,+0.081,0,0,258575,a2678f3
top_route_6,oshakati_tf,5_1_grt,-,-,-,33,-,-,f10be35
top_route_7,oshakati_tf,5_1_grt,-,-,-,21,-,-,f10be35
top_route_8,oshakati_tf,6_final,+1.422,0.00,+0.095,0,0,336102,a2678f3
seg_signoff_3,seg_finder,signoff,+2.389,0.00,+0.084,0,0,258575,a2678f3
top_signoff_3,oshakati_tf,signoff,+1.447,0.00,+0.052,0,0,336102,a2678f3
flat_timing_2,both,flat,+1.422,0.00,+0.095,-,-,-,a2678f3
release_1,seg_finder,signoff,+2.389,0.00,+0.084,0,0,258575,954cfed
release_1,oshakati_tf,signoff,+1.447,0.00,+0.052,0,0,336102,954cfed
bench_2,both,function,-,-,-,-,-,-,0b2bde9
timing_agreement_1,oshakati_tf,signoff timing,+1.446,0.00,+0.052,-,-,-,24ade25
bench_3,both,function,-,-,-,-,-,-,d0ba389
mutants_1,both,function,-,-,-,-,-,-,0ffdf49
release_eco_1,oshakati_tf,eco,+1.428,0.00,+0.052,12,0,-,cb3dc68
release_1_1,seg_finder,signoff,+2.389,0.00,+0.084,0,0,258575,cb3dc68
release_1_1,oshakati_tf,signoff,+1.427,0.00,+0.052,12,0,341178,cb3dc68
release_1_repeat,seg_finder,signoff,+2.389,0.00,+0.084,0,0,258575,cb3dc68
release_1_repeat,oshakati_tf,signoff,+1.447,0.00,+0.052,0,0,336102,cb3dc68
flat_timing_3,both,flat,+1.428,0.00,+0.052,-,-,-,d77c656
mutants_2,both,function,-,-,-,-,-,-,a3e4cab
release_eco_2,oshakati_tf,eco,+1.428,0.00,+0.052,0,0,-,ebf0eb8
release_1_2,seg_finder,signoff,+2.389,0.00,+0.084,0,0,258575,13fa1ce
release_1_2,oshakati_tf,signoff,+1.427,0.00,+0.052,0,0,341178,13fa1ce
release_1_1_repeat,oshakati_tf,signoff,+1.427,0.00,+0.052,12,0,341178,13fa1ce
release_1_repeat_2,oshakati_tf,signoff,+1.447,0.00,+0.052,0,0,336102,13fa1ce
release_1_2_repeat,oshakati_tf,signoff,+1.427,0.00,+0.052,0,0,341178,7c993f2
fold_1,oshakati_tf,synth,-,-,-,-,-,-,ed75b9b
recovery_1,seg_finder,4_cts,+2.85,0.00,+0.10,2,-,-,8a4db4a
release_1_1_export,oshakati_tf,signoff,+1.427,0.00,+0.052,-,0,-,ed75b9b
release_1_export,oshakati_tf,signoff,+1.447,0.00,+0.052,-,0,-,ed75b9b
differences_repeat,oshakati_tf,differences,-,-,-,-,-,-,7c993f2
recovery_2,seg_finder,4_cts,-,-,-,-,-,-,b69a4ae
recovery_5,seg_finder,6_final,+1.651,0.00,+0.085,0,0,-,c5bb7bf
recovery_6,oshakati_tf,5_route,+0.88,0.00,+0.07,33,-,-,b69a4ae
recovery_7,seg_finder,6_final,+1.592,0.00,+0.070,0,0,-,8773121
recovery_7,oshakati_tf,6_final,+1.431,0.00,+0.090,0,0,-,8773121
recovery_flat_1,both,flat,+1.431,0.00,+0.076,-,-,-,c446497
recovery_flat_2,both,flat,+1.566,0.00,+0.091,-,-,-,593ebb7
equivalence_2_0,both,equivalence,-,-,-,-,-,-,8773121
recovery_8,both,signoff,+1.599,0.00,+0.052,-,-,-,593ebb7
release_2_0_record,both,signoff,+1.599,0.00,+0.052,-,0,-,29e2144
release_2_0,both,signoff,+1.599,0.00,+0.052,-,0,-,d769085
equivalence_2_0_repeat,both,equivalence,-,-,-,-,-,-,25d49f4
mutants_3,both,function,-,-,-,-,-,-,ea90321
release_2_0_clean,both,signoff,+1.599,0.00,+0.052,-,0,-,16d5bf7
release_1_2_clean,oshakati_tf,signoff,+1.427,0.00,+0.052,-,0,-,16d5bf7
release_1_1_clean,oshakati_tf,signoff,+1.427,0.00,+0.052,-,0,-,16d5bf7
release_1_clean,oshakati_tf,signoff,+1.447,0.00,+0.052,-,0,-,16d5bf7
release_2_0_head,both,signoff,+1.599,0.00,+0.052,-,0,-,6fadbc0
release_1_2_head,oshakati_tf,signoff,+1.427,0.00,+0.052,-,0,-,6fadbc0
release_1_1_head,oshakati_tf,signoff,+1.427,0.00,+0.052,-,0,-,6fadbc0
release_1_head,oshakati_tf,signoff,+1.447,0.00,+0.052,-,0,-,6fadbc0
budget_check_2_0,both,port budget check,-,-,-,-,-,-,2db2735
top_budget_1,oshakati_tf,4_cts,+0.047,-,-,-,-,-,395d661
top_budget_2,oshakati_tf,5_4_eco,+0.851,-,+0.089,0,0,-,395d661
top_budget_3,oshakati_tf,5_4_eco,+0.695,0.00,+0.088,0,0,-,395d661
top_budget_4,oshakati_tf,6_final,+1.228,0.00,+0.089,0,0,297405,b716ed7
release_2_1_record,both,signoff,+1.230,0.00,+0.089,-,0,297405,b716ed7
equivalence_2_1,oshakati_tf,equivalence,-,-,-,-,-,-,b716ed7
release_2_1,both,signoff,+1.230,0.00,+0.089,-,0,297405,f9b5e59
top_2_1,oshakati_tf,6_final,+0.038,0.00,+0.086,-,0,-,c0335b5
top_2_2,oshakati_tf,6_final,+0.478,0.00,+0.051,-,0,-,c0335b5
top_2_3,oshakati_tf,6_final,+1.586,0.00,+0.080,1,0,380013,51f8817
release_2_2_record,both,signoff,+1.588,0.00,+0.080,-,0,380013,51f8817
release_2_2,both,signoff,+1.588,0.00,+0.080,-,0,380013,e27c863
top_23_keys,oshakati_tf,3_place,-,-,-,-,-,-,-
top_23_bins,oshakati_tf,6_final,+1.291,0.00,+0.088,4,0,-,-
top_23_rank,oshakati_tf,6_final,+1.421,0.00,+0.088,54,0,-,17e2b9c
release_2_3_record,both,signoff,+1.420,0.00,+0.058,54,0,399573,2bcd3cb
mut23,oshakati_tf,function,-,-,-,-,-,-,81a7a20
signoff_top_2_3,oshakati_tf,signoff,+1.420,0.00,+0.058,54,0,399573,427a486
top_24,oshakati_tf,6_final,+1.178,0.00,+0.085,154,0,447968,a7ce3ef
top24_layout,oshakati_tf,signoff,+1.178,0.00,+0.085,154,0,447968,a7ce3ef
release_2_4_record,both,signoff,+1.178,0.00,+0.085,154,0,447968,c3c77fb
mut24,oshakati_tf,function,-,-,-,-,-,-,c74c929
release_2_4,both,signoff,+1.178,0.00,+0.085,154,0,447968,162dfc7
old_rtl_bench_2_5,oshakati_tf,function,-,-,-,-,-,-,2aa0bf3
top_25,oshakati_tf,6_final,+1.402,0.00,+0.084,199,0,454086,ff45d1d
top25_layout,oshakati_tf,signoff,+1.404,0.00,+0.084,199,0,454086,ff45d1d
bench_2_5,oshakati_tf,function,-,-,-,-,-,-,ff45d1d
mut25,oshakati_tf,function,-,-,-,-,-,-,ff45d1d
release_2_5_record,both,signoff,+1.404,0.00,+0.084,199,0,454086,e883063
release_2_5,both,signoff,-,-,-,-,-,-,d91fbcc
