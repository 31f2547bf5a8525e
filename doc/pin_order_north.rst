.. Written by scripts/pin_orders from the layout of commit eaf6269 (run S7). Do not edit.

North edge pin order
====================

The north edge of ``sjp_top`` faces the gather unit across the channel. It holds 1,030 signal pins, listed from its west end as placed in the layout of commit eaf6269 (run S7). A position is the pin's centre in um from the west end of the die, and a track is the index of the pin's track on its layer, counted from the origin of that layer's track grid (M5 from 0.012 um every 0.048 um, M7 from 0.016 um every 0.064 um).

=================  =====  =============  =====
Pin                Layer  Position (um)  Track
=================  =====  =============  =====
result_rows[0]     M5     175.020        3646
result_rows[1]     M7     175.120        2736
result_rows[2]     M5     175.212        3650
result_rows[3]     M7     175.312        2739
result_rows[4]     M5     175.404        3654
result_rows[5]     M7     175.504        2742
result_rows[6]     M5     175.596        3658
result_rows[7]     M7     175.696        2745
result_rows[8]     M5     175.788        3662
result_rows[9]     M7     175.888        2748
result_rows[10]    M5     175.980        3666
result_rows[11]    M7     176.080        2751
result_rows[12]    M5     176.172        3670
result_rows[13]    M7     176.272        2754
result_rows[14]    M5     176.364        3674
result_rows[15]    M7     176.464        2757
result_rows[16]    M5     176.556        3678
result_rows[17]    M7     176.656        2760
result_rows[18]    M5     176.748        3682
result_rows[19]    M7     176.848        2763
result_rows[20]    M5     176.940        3686
result_rows[21]    M7     177.040        2766
result_rows[22]    M5     177.132        3690
result_rows[23]    M7     177.232        2769
result_rows[24]    M5     177.324        3694
result_rows[25]    M7     177.424        2772
result_rows[26]    M5     177.516        3698
result_rows[27]    M7     177.616        2775
result_rows[28]    M5     177.708        3702
result_rows[29]    M7     177.808        2778
result_rows[30]    M5     177.900        3706
result_rows[31]    M7     178.000        2781
result_rows[32]    M5     178.092        3710
result_rows[33]    M7     178.192        2784
result_rows[34]    M5     178.284        3714
result_rows[35]    M7     178.384        2787
result_rows[36]    M5     178.476        3718
result_rows[37]    M7     178.576        2790
result_rows[38]    M5     178.668        3722
result_rows[39]    M7     178.768        2793
result_rows[40]    M5     178.860        3726
result_rows[41]    M7     178.960        2796
result_rows[42]    M5     179.052        3730
result_rows[43]    M7     179.152        2799
result_rows[44]    M5     179.244        3734
result_rows[45]    M7     179.344        2802
result_rows[46]    M5     179.436        3738
result_rows[47]    M7     179.536        2805
result_rows[48]    M5     179.628        3742
result_rows[49]    M7     179.728        2808
result_rows[50]    M5     179.820        3746
result_rows[51]    M7     179.920        2811
result_rows[52]    M5     180.012        3750
result_rows[53]    M7     180.112        2814
result_rows[54]    M5     180.204        3754
result_rows[55]    M7     180.304        2817
result_rows[56]    M5     180.396        3758
result_rows[57]    M7     180.496        2820
result_rows[58]    M5     180.588        3762
result_rows[59]    M7     180.688        2823
result_rows[60]    M5     180.780        3766
result_rows[61]    M7     180.880        2826
result_rows[62]    M5     180.972        3770
result_rows[63]    M7     181.072        2829
result_rows[64]    M5     181.164        3774
result_rows[65]    M7     181.264        2832
result_rows[66]    M5     181.356        3778
result_rows[67]    M7     181.456        2835
result_rows[68]    M5     181.548        3782
result_rows[69]    M7     181.648        2838
result_rows[70]    M5     181.740        3786
result_rows[71]    M7     181.840        2841
result_rows[72]    M5     181.932        3790
result_rows[73]    M7     182.032        2844
result_rows[74]    M5     182.124        3794
result_rows[75]    M7     182.224        2847
result_rows[76]    M5     182.316        3798
result_rows[77]    M7     182.416        2850
result_rows[78]    M5     182.508        3802
result_rows[79]    M7     182.608        2853
result_rows[80]    M5     182.700        3806
result_rows[81]    M7     182.800        2856
result_rows[82]    M5     182.892        3810
result_rows[83]    M7     182.992        2859
result_rows[84]    M5     183.084        3814
result_rows[85]    M7     183.184        2862
result_rows[86]    M5     183.276        3818
result_rows[87]    M7     183.376        2865
result_rows[88]    M5     183.468        3822
result_rows[89]    M7     183.568        2868
result_rows[90]    M5     183.660        3826
result_rows[91]    M7     183.760        2871
result_rows[92]    M5     183.852        3830
result_rows[93]    M7     183.952        2874
result_rows[94]    M5     184.044        3834
result_rows[95]    M7     184.144        2877
result_rows[96]    M5     184.236        3838
result_rows[97]    M7     184.336        2880
result_rows[98]    M5     184.428        3842
result_rows[99]    M7     184.528        2883
result_rows[100]   M5     184.620        3846
result_rows[101]   M7     184.720        2886
result_rows[102]   M5     184.812        3850
result_rows[103]   M7     184.912        2889
result_rows[104]   M5     185.004        3854
result_rows[105]   M7     185.104        2892
result_rows[106]   M5     185.196        3858
result_rows[107]   M7     185.296        2895
result_rows[108]   M5     185.388        3862
result_rows[109]   M7     185.488        2898
result_rows[110]   M5     185.580        3866
result_rows[111]   M7     185.680        2901
result_rows[112]   M5     185.772        3870
result_rows[113]   M7     185.872        2904
result_rows[114]   M5     185.964        3874
result_rows[115]   M7     186.064        2907
result_rows[116]   M5     186.156        3878
result_rows[117]   M7     186.256        2910
result_rows[118]   M5     186.348        3882
result_rows[119]   M7     186.448        2913
result_rows[120]   M5     186.540        3886
result_rows[121]   M7     186.640        2916
result_rows[122]   M5     186.732        3890
result_rows[123]   M7     186.832        2919
result_rows[124]   M5     186.924        3894
result_rows[125]   M7     187.024        2922
result_rows[126]   M5     187.116        3898
result_rows[127]   M7     187.216        2925
result_rows[128]   M5     187.308        3902
result_rows[129]   M7     187.408        2928
result_rows[130]   M5     187.500        3906
result_rows[131]   M7     187.600        2931
result_rows[132]   M5     187.692        3910
result_rows[133]   M7     187.792        2934
result_rows[134]   M5     187.884        3914
result_rows[135]   M7     187.984        2937
result_rows[136]   M5     188.076        3918
result_rows[137]   M7     188.176        2940
result_rows[138]   M5     188.268        3922
result_rows[139]   M7     188.368        2943
result_rows[140]   M5     188.460        3926
result_rows[141]   M7     188.560        2946
result_rows[142]   M5     188.652        3930
result_rows[143]   M7     188.752        2949
result_rows[144]   M5     188.844        3934
result_rows[145]   M7     188.944        2952
result_rows[146]   M5     189.036        3938
result_rows[147]   M7     189.136        2955
result_rows[148]   M5     189.228        3942
result_rows[149]   M7     189.328        2958
result_rows[150]   M5     189.420        3946
result_rows[151]   M7     189.520        2961
result_rows[152]   M5     189.612        3950
result_rows[153]   M7     189.712        2964
result_rows[154]   M5     189.804        3954
result_rows[155]   M7     189.904        2967
result_rows[156]   M5     189.996        3958
result_rows[157]   M7     190.096        2970
result_rows[158]   M5     190.188        3962
result_rows[159]   M7     190.288        2973
result_rows[160]   M5     190.380        3966
result_rows[161]   M7     190.480        2976
result_rows[162]   M5     190.572        3970
result_rows[163]   M7     190.672        2979
result_rows[164]   M5     190.764        3974
result_rows[165]   M7     190.864        2982
result_rows[166]   M5     190.956        3978
result_rows[167]   M7     191.056        2985
result_rows[168]   M5     191.148        3982
result_rows[169]   M7     191.248        2988
result_rows[170]   M5     191.340        3986
result_rows[171]   M7     191.440        2991
result_rows[172]   M5     191.532        3990
result_rows[173]   M7     191.632        2994
result_rows[174]   M5     191.724        3994
result_rows[175]   M7     191.824        2997
result_rows[176]   M5     191.916        3998
result_rows[177]   M7     192.016        3000
result_rows[178]   M5     192.108        4002
result_rows[179]   M7     192.208        3003
result_rows[180]   M5     192.300        4006
result_rows[181]   M7     192.400        3006
result_rows[182]   M5     192.492        4010
result_rows[183]   M7     192.592        3009
result_rows[184]   M5     192.684        4014
result_rows[185]   M7     192.784        3012
result_rows[186]   M5     192.876        4018
result_rows[187]   M7     192.976        3015
result_rows[188]   M5     193.068        4022
result_rows[189]   M7     193.168        3018
result_rows[190]   M5     193.260        4026
result_rows[191]   M7     193.360        3021
result_rows[192]   M5     193.452        4030
result_rows[193]   M7     193.552        3024
result_rows[194]   M5     193.644        4034
result_rows[195]   M7     193.744        3027
result_rows[196]   M5     193.836        4038
result_rows[197]   M7     193.936        3030
result_rows[198]   M5     194.028        4042
result_rows[199]   M7     194.128        3033
result_rows[200]   M5     194.220        4046
result_rows[201]   M7     194.320        3036
result_rows[202]   M5     194.412        4050
result_rows[203]   M7     194.512        3039
result_rows[204]   M5     194.604        4054
result_rows[205]   M7     194.704        3042
result_rows[206]   M5     194.796        4058
result_rows[207]   M7     194.896        3045
result_rows[208]   M5     194.988        4062
result_rows[209]   M7     195.088        3048
result_rows[210]   M5     195.180        4066
result_rows[211]   M7     195.280        3051
result_rows[212]   M5     195.372        4070
result_rows[213]   M7     195.472        3054
result_rows[214]   M5     195.564        4074
result_rows[215]   M7     195.664        3057
result_rows[216]   M5     195.756        4078
result_rows[217]   M7     195.856        3060
result_rows[218]   M5     195.948        4082
result_rows[219]   M7     196.048        3063
result_rows[220]   M5     196.140        4086
result_rows[221]   M7     196.240        3066
result_rows[222]   M5     196.332        4090
result_rows[223]   M7     196.432        3069
result_rows[224]   M5     196.524        4094
result_rows[225]   M7     196.624        3072
result_rows[226]   M5     196.716        4098
result_rows[227]   M7     196.816        3075
result_rows[228]   M5     196.908        4102
result_rows[229]   M7     197.008        3078
result_rows[230]   M5     197.100        4106
result_rows[231]   M7     197.200        3081
result_rows[232]   M5     197.292        4110
result_rows[233]   M7     197.392        3084
result_rows[234]   M5     197.484        4114
result_rows[235]   M7     197.584        3087
result_rows[236]   M5     197.676        4118
result_rows[237]   M7     197.776        3090
result_rows[238]   M5     197.868        4122
result_rows[239]   M7     197.968        3093
result_rows[240]   M5     198.060        4126
result_rows[241]   M7     198.160        3096
result_rows[242]   M5     198.252        4130
result_rows[243]   M7     198.352        3099
result_rows[244]   M5     198.444        4134
result_rows[245]   M7     198.544        3102
result_rows[246]   M5     198.636        4138
result_rows[247]   M7     198.736        3105
result_rows[248]   M5     198.828        4142
result_rows[249]   M7     198.928        3108
result_rows[250]   M5     199.020        4146
result_rows[251]   M7     199.120        3111
result_rows[252]   M5     199.212        4150
result_rows[253]   M7     199.312        3114
result_rows[254]   M5     199.404        4154
result_rows[255]   M7     199.504        3117
result_rows[256]   M5     199.596        4158
result_rows[257]   M7     199.696        3120
result_rows[258]   M5     199.788        4162
result_rows[259]   M7     199.888        3123
result_rows[260]   M5     199.980        4166
result_rows[261]   M7     200.080        3126
result_rows[262]   M5     200.172        4170
result_rows[263]   M7     200.272        3129
result_rows[264]   M5     200.364        4174
result_rows[265]   M7     200.464        3132
result_rows[266]   M5     200.556        4178
result_rows[267]   M7     200.656        3135
result_rows[268]   M5     200.748        4182
result_rows[269]   M7     200.848        3138
result_rows[270]   M5     200.940        4186
result_rows[271]   M7     201.040        3141
result_rows[272]   M5     201.132        4190
result_rows[273]   M7     201.232        3144
result_rows[274]   M5     201.324        4194
result_rows[275]   M7     201.424        3147
result_rows[276]   M5     201.516        4198
result_rows[277]   M7     201.616        3150
result_rows[278]   M5     201.708        4202
result_rows[279]   M7     201.808        3153
result_rows[280]   M5     201.900        4206
result_rows[281]   M7     202.000        3156
result_rows[282]   M5     202.092        4210
result_rows[283]   M7     202.192        3159
result_rows[284]   M5     202.284        4214
result_rows[285]   M7     202.384        3162
result_rows[286]   M5     202.476        4218
result_rows[287]   M7     202.576        3165
result_rows[288]   M5     202.668        4222
result_rows[289]   M7     202.768        3168
result_rows[290]   M5     202.860        4226
result_rows[291]   M7     202.960        3171
result_rows[292]   M5     203.052        4230
result_rows[293]   M7     203.152        3174
result_rows[294]   M5     203.244        4234
result_rows[295]   M7     203.344        3177
result_rows[296]   M5     203.436        4238
result_rows[297]   M7     203.536        3180
result_rows[298]   M5     203.628        4242
result_rows[299]   M7     203.728        3183
result_rows[300]   M5     203.820        4246
result_rows[301]   M7     203.920        3186
result_rows[302]   M5     204.012        4250
result_rows[303]   M7     204.112        3189
result_rows[304]   M5     204.204        4254
result_rows[305]   M7     204.304        3192
result_rows[306]   M5     204.396        4258
result_rows[307]   M7     204.496        3195
result_rows[308]   M5     204.588        4262
result_rows[309]   M7     204.688        3198
result_rows[310]   M5     204.780        4266
result_rows[311]   M7     204.880        3201
result_rows[312]   M5     204.972        4270
result_rows[313]   M7     205.072        3204
result_rows[314]   M5     205.164        4274
result_rows[315]   M7     205.264        3207
result_rows[316]   M5     205.356        4278
result_rows[317]   M7     205.456        3210
result_rows[318]   M5     205.548        4282
result_rows[319]   M7     205.648        3213
result_rows[320]   M5     205.740        4286
result_rows[321]   M7     205.840        3216
result_rows[322]   M5     205.932        4290
result_rows[323]   M7     206.032        3219
result_rows[324]   M5     206.124        4294
result_rows[325]   M7     206.224        3222
result_rows[326]   M5     206.316        4298
result_rows[327]   M7     206.416        3225
result_rows[328]   M5     206.508        4302
result_rows[329]   M7     206.608        3228
result_rows[330]   M5     206.700        4306
result_rows[331]   M7     206.800        3231
result_rows[332]   M5     206.892        4310
result_rows[333]   M7     206.992        3234
result_rows[334]   M5     207.084        4314
result_rows[335]   M7     207.184        3237
result_rows[336]   M5     207.276        4318
result_rows[337]   M7     207.376        3240
result_rows[338]   M5     207.468        4322
result_rows[339]   M7     207.568        3243
result_rows[340]   M5     207.660        4326
result_rows[341]   M7     207.760        3246
result_rows[342]   M5     207.852        4330
result_rows[343]   M7     207.952        3249
result_rows[344]   M5     208.044        4334
result_rows[345]   M7     208.144        3252
result_rows[346]   M5     208.236        4338
result_rows[347]   M7     208.336        3255
result_rows[348]   M5     208.428        4342
result_rows[349]   M7     208.528        3258
result_rows[350]   M5     208.620        4346
result_rows[351]   M7     208.720        3261
result_rows[352]   M5     208.812        4350
result_rows[353]   M7     208.912        3264
result_rows[354]   M5     209.004        4354
result_rows[355]   M7     209.104        3267
result_rows[356]   M5     209.196        4358
result_rows[357]   M7     209.296        3270
result_rows[358]   M5     209.388        4362
result_rows[359]   M7     209.488        3273
result_rows[360]   M5     209.580        4366
result_rows[361]   M7     209.680        3276
result_rows[362]   M5     209.772        4370
result_rows[363]   M7     209.872        3279
result_rows[364]   M5     209.964        4374
result_rows[365]   M7     210.064        3282
result_rows[366]   M5     210.156        4378
result_rows[367]   M7     210.256        3285
result_rows[368]   M5     210.348        4382
result_rows[369]   M7     210.448        3288
result_rows[370]   M5     210.540        4386
result_rows[371]   M7     210.640        3291
result_rows[372]   M5     210.732        4390
result_rows[373]   M7     210.832        3294
result_rows[374]   M5     210.924        4394
result_rows[375]   M7     211.024        3297
result_rows[376]   M5     211.116        4398
result_rows[377]   M7     211.216        3300
result_rows[378]   M5     211.308        4402
result_rows[379]   M7     211.408        3303
result_rows[380]   M5     211.500        4406
result_rows[381]   M7     211.600        3306
result_rows[382]   M5     211.692        4410
result_rows[383]   M7     211.792        3309
result_rows[384]   M5     211.884        4414
result_rows[385]   M7     211.984        3312
result_rows[386]   M5     212.076        4418
result_rows[387]   M7     212.176        3315
result_rows[388]   M5     212.268        4422
result_rows[389]   M7     212.368        3318
result_rows[390]   M5     212.460        4426
result_rows[391]   M7     212.560        3321
result_rows[392]   M5     212.652        4430
result_rows[393]   M7     212.752        3324
result_rows[394]   M5     212.844        4434
result_rows[395]   M7     212.944        3327
result_rows[396]   M5     213.036        4438
result_rows[397]   M7     213.136        3330
result_rows[398]   M5     213.228        4442
result_rows[399]   M7     213.328        3333
result_rows[400]   M5     213.420        4446
result_rows[401]   M7     213.520        3336
result_rows[402]   M5     213.612        4450
result_rows[403]   M7     213.712        3339
result_rows[404]   M5     213.804        4454
result_rows[405]   M7     213.904        3342
result_rows[406]   M5     213.996        4458
result_rows[407]   M7     214.096        3345
result_rows[408]   M5     214.188        4462
result_rows[409]   M7     214.288        3348
result_rows[410]   M5     214.380        4466
result_rows[411]   M7     214.480        3351
result_rows[412]   M5     214.572        4470
result_rows[413]   M7     214.672        3354
result_rows[414]   M5     214.764        4474
result_rows[415]   M7     214.864        3357
result_rows[416]   M5     214.956        4478
result_rows[417]   M7     215.056        3360
result_rows[418]   M5     215.148        4482
result_rows[419]   M7     215.248        3363
result_rows[420]   M5     215.340        4486
result_rows[421]   M7     215.440        3366
result_rows[422]   M5     215.532        4490
result_rows[423]   M7     215.632        3369
result_rows[424]   M5     215.724        4494
result_rows[425]   M7     215.824        3372
result_rows[426]   M5     215.916        4498
result_rows[427]   M7     216.016        3375
result_rows[428]   M5     216.108        4502
result_rows[429]   M7     216.208        3378
result_rows[430]   M5     216.300        4506
result_rows[431]   M7     216.400        3381
result_rows[432]   M5     216.492        4510
result_rows[433]   M7     216.592        3384
result_rows[434]   M5     216.684        4514
result_rows[435]   M7     216.784        3387
result_rows[436]   M5     216.876        4518
result_rows[437]   M7     216.976        3390
result_rows[438]   M5     217.068        4522
result_rows[439]   M7     217.168        3393
result_rows[440]   M5     217.260        4526
result_rows[441]   M7     217.360        3396
result_rows[442]   M5     217.452        4530
result_rows[443]   M7     217.552        3399
result_rows[444]   M5     217.644        4534
result_rows[445]   M7     217.744        3402
result_rows[446]   M5     217.836        4538
result_rows[447]   M7     217.936        3405
result_rows[448]   M5     218.028        4542
result_rows[449]   M7     218.128        3408
result_rows[450]   M5     218.220        4546
result_rows[451]   M7     218.320        3411
result_rows[452]   M5     218.412        4550
result_rows[453]   M7     218.512        3414
result_rows[454]   M5     218.604        4554
result_rows[455]   M7     218.704        3417
result_rows[456]   M5     218.796        4558
result_rows[457]   M7     218.896        3420
result_rows[458]   M5     218.988        4562
result_rows[459]   M7     219.088        3423
result_rows[460]   M5     219.180        4566
result_rows[461]   M7     219.280        3426
result_rows[462]   M5     219.372        4570
result_rows[463]   M7     219.472        3429
result_rows[464]   M5     219.564        4574
result_rows[465]   M7     219.664        3432
result_rows[466]   M5     219.756        4578
result_rows[467]   M7     219.856        3435
result_rows[468]   M5     219.948        4582
result_rows[469]   M7     220.048        3438
result_rows[470]   M5     220.140        4586
result_rows[471]   M7     220.240        3441
result_rows[472]   M5     220.332        4590
result_rows[473]   M7     220.432        3444
result_rows[474]   M5     220.524        4594
result_rows[475]   M7     220.624        3447
result_rows[476]   M5     220.716        4598
result_rows[477]   M7     220.816        3450
result_rows[478]   M5     220.908        4602
result_rows[479]   M7     221.008        3453
result_rows[480]   M5     221.100        4606
result_rows[481]   M7     221.200        3456
result_rows[482]   M5     221.292        4610
result_rows[483]   M7     221.392        3459
result_rows[484]   M5     221.484        4614
result_rows[485]   M7     221.584        3462
result_rows[486]   M5     221.676        4618
result_rows[487]   M7     221.776        3465
result_rows[488]   M5     221.868        4622
result_rows[489]   M7     221.968        3468
result_rows[490]   M5     222.060        4626
result_rows[491]   M7     222.160        3471
result_rows[492]   M5     222.252        4630
result_rows[493]   M7     222.352        3474
result_rows[494]   M5     222.444        4634
result_rows[495]   M7     222.544        3477
result_rows[496]   M5     222.636        4638
result_rows[497]   M7     222.736        3480
result_rows[498]   M5     222.828        4642
result_rows[499]   M7     222.928        3483
result_rows[500]   M5     223.020        4646
result_rows[501]   M7     223.120        3486
result_rows[502]   M5     223.212        4650
result_rows[503]   M7     223.312        3489
result_rows[504]   M5     223.404        4654
result_rows[505]   M7     223.504        3492
result_rows[506]   M5     223.596        4658
result_rows[507]   M7     223.696        3495
result_rows[508]   M5     223.788        4662
result_rows[509]   M7     223.888        3498
result_rows[510]   M5     223.980        4666
result_rows[511]   M7     224.080        3501
result_valid       M5     224.172        4670
result_ready       M7     224.272        3504
result_count[0]    M5     224.364        4674
result_count[1]    M7     224.464        3507
result_count[2]    M5     224.556        4678
result_count[3]    M7     224.656        3510
result_rows[512]   M5     224.748        4682
result_rows[513]   M7     224.848        3513
result_rows[514]   M5     224.940        4686
result_rows[515]   M7     225.040        3516
result_rows[516]   M5     225.132        4690
result_rows[517]   M7     225.232        3519
result_rows[518]   M5     225.324        4694
result_rows[519]   M7     225.424        3522
result_rows[520]   M5     225.516        4698
result_rows[521]   M7     225.616        3525
result_rows[522]   M5     225.708        4702
result_rows[523]   M7     225.808        3528
result_rows[524]   M5     225.900        4706
result_rows[525]   M7     226.000        3531
result_rows[526]   M5     226.092        4710
result_rows[527]   M7     226.192        3534
result_rows[528]   M5     226.284        4714
result_rows[529]   M7     226.384        3537
result_rows[530]   M5     226.476        4718
result_rows[531]   M7     226.576        3540
result_rows[532]   M5     226.668        4722
result_rows[533]   M7     226.768        3543
result_rows[534]   M5     226.860        4726
result_rows[535]   M7     226.960        3546
result_rows[536]   M5     227.052        4730
result_rows[537]   M7     227.152        3549
result_rows[538]   M5     227.244        4734
result_rows[539]   M7     227.344        3552
result_rows[540]   M5     227.436        4738
result_rows[541]   M7     227.536        3555
result_rows[542]   M5     227.628        4742
result_rows[543]   M7     227.728        3558
result_rows[544]   M5     227.820        4746
result_rows[545]   M7     227.920        3561
result_rows[546]   M5     228.012        4750
result_rows[547]   M7     228.112        3564
result_rows[548]   M5     228.204        4754
result_rows[549]   M7     228.304        3567
result_rows[550]   M5     228.396        4758
result_rows[551]   M7     228.496        3570
result_rows[552]   M5     228.588        4762
result_rows[553]   M7     228.688        3573
result_rows[554]   M5     228.780        4766
result_rows[555]   M7     228.880        3576
result_rows[556]   M5     228.972        4770
result_rows[557]   M7     229.072        3579
result_rows[558]   M5     229.164        4774
result_rows[559]   M7     229.264        3582
result_rows[560]   M5     229.356        4778
result_rows[561]   M7     229.456        3585
result_rows[562]   M5     229.548        4782
result_rows[563]   M7     229.648        3588
result_rows[564]   M5     229.740        4786
result_rows[565]   M7     229.840        3591
result_rows[566]   M5     229.932        4790
result_rows[567]   M7     230.032        3594
result_rows[568]   M5     230.124        4794
result_rows[569]   M7     230.224        3597
result_rows[570]   M5     230.316        4798
result_rows[571]   M7     230.416        3600
result_rows[572]   M5     230.508        4802
result_rows[573]   M7     230.608        3603
result_rows[574]   M5     230.700        4806
result_rows[575]   M7     230.800        3606
result_rows[576]   M5     230.892        4810
result_rows[577]   M7     230.992        3609
result_rows[578]   M5     231.084        4814
result_rows[579]   M7     231.184        3612
result_rows[580]   M5     231.276        4818
result_rows[581]   M7     231.376        3615
result_rows[582]   M5     231.468        4822
result_rows[583]   M7     231.568        3618
result_rows[584]   M5     231.660        4826
result_rows[585]   M7     231.760        3621
result_rows[586]   M5     231.852        4830
result_rows[587]   M7     231.952        3624
result_rows[588]   M5     232.044        4834
result_rows[589]   M7     232.144        3627
result_rows[590]   M5     232.236        4838
result_rows[591]   M7     232.336        3630
result_rows[592]   M5     232.428        4842
result_rows[593]   M7     232.528        3633
result_rows[594]   M5     232.620        4846
result_rows[595]   M7     232.720        3636
result_rows[596]   M5     232.812        4850
result_rows[597]   M7     232.912        3639
result_rows[598]   M5     233.004        4854
result_rows[599]   M7     233.104        3642
result_rows[600]   M5     233.196        4858
result_rows[601]   M7     233.296        3645
result_rows[602]   M5     233.388        4862
result_rows[603]   M7     233.488        3648
result_rows[604]   M5     233.580        4866
result_rows[605]   M7     233.680        3651
result_rows[606]   M5     233.772        4870
result_rows[607]   M7     233.872        3654
result_rows[608]   M5     233.964        4874
result_rows[609]   M7     234.064        3657
result_rows[610]   M5     234.156        4878
result_rows[611]   M7     234.256        3660
result_rows[612]   M5     234.348        4882
result_rows[613]   M7     234.448        3663
result_rows[614]   M5     234.540        4886
result_rows[615]   M7     234.640        3666
result_rows[616]   M5     234.732        4890
result_rows[617]   M7     234.832        3669
result_rows[618]   M5     234.924        4894
result_rows[619]   M7     235.024        3672
result_rows[620]   M5     235.116        4898
result_rows[621]   M7     235.216        3675
result_rows[622]   M5     235.308        4902
result_rows[623]   M7     235.408        3678
result_rows[624]   M5     235.500        4906
result_rows[625]   M7     235.600        3681
result_rows[626]   M5     235.692        4910
result_rows[627]   M7     235.792        3684
result_rows[628]   M5     235.884        4914
result_rows[629]   M7     235.984        3687
result_rows[630]   M5     236.076        4918
result_rows[631]   M7     236.176        3690
result_rows[632]   M5     236.268        4922
result_rows[633]   M7     236.368        3693
result_rows[634]   M5     236.460        4926
result_rows[635]   M7     236.560        3696
result_rows[636]   M5     236.652        4930
result_rows[637]   M7     236.752        3699
result_rows[638]   M5     236.844        4934
result_rows[639]   M7     236.944        3702
result_rows[640]   M5     237.036        4938
result_rows[641]   M7     237.136        3705
result_rows[642]   M5     237.228        4942
result_rows[643]   M7     237.328        3708
result_rows[644]   M5     237.420        4946
result_rows[645]   M7     237.520        3711
result_rows[646]   M5     237.612        4950
result_rows[647]   M7     237.712        3714
result_rows[648]   M5     237.804        4954
result_rows[649]   M7     237.904        3717
result_rows[650]   M5     237.996        4958
result_rows[651]   M7     238.096        3720
result_rows[652]   M5     238.188        4962
result_rows[653]   M7     238.288        3723
result_rows[654]   M5     238.380        4966
result_rows[655]   M7     238.480        3726
result_rows[656]   M5     238.572        4970
result_rows[657]   M7     238.672        3729
result_rows[658]   M5     238.764        4974
result_rows[659]   M7     238.864        3732
result_rows[660]   M5     238.956        4978
result_rows[661]   M7     239.056        3735
result_rows[662]   M5     239.148        4982
result_rows[663]   M7     239.248        3738
result_rows[664]   M5     239.340        4986
result_rows[665]   M7     239.440        3741
result_rows[666]   M5     239.532        4990
result_rows[667]   M7     239.632        3744
result_rows[668]   M5     239.724        4994
result_rows[669]   M7     239.824        3747
result_rows[670]   M5     239.916        4998
result_rows[671]   M7     240.016        3750
result_rows[672]   M5     240.108        5002
result_rows[673]   M7     240.208        3753
result_rows[674]   M5     240.300        5006
result_rows[675]   M7     240.400        3756
result_rows[676]   M5     240.492        5010
result_rows[677]   M7     240.592        3759
result_rows[678]   M5     240.684        5014
result_rows[679]   M7     240.784        3762
result_rows[680]   M5     240.876        5018
result_rows[681]   M7     240.976        3765
result_rows[682]   M5     241.068        5022
result_rows[683]   M7     241.168        3768
result_rows[684]   M5     241.260        5026
result_rows[685]   M7     241.360        3771
result_rows[686]   M5     241.452        5030
result_rows[687]   M7     241.552        3774
result_rows[688]   M5     241.644        5034
result_rows[689]   M7     241.744        3777
result_rows[690]   M5     241.836        5038
result_rows[691]   M7     241.936        3780
result_rows[692]   M5     242.028        5042
result_rows[693]   M7     242.128        3783
result_rows[694]   M5     242.220        5046
result_rows[695]   M7     242.320        3786
result_rows[696]   M5     242.412        5050
result_rows[697]   M7     242.512        3789
result_rows[698]   M5     242.604        5054
result_rows[699]   M7     242.704        3792
result_rows[700]   M5     242.796        5058
result_rows[701]   M7     242.896        3795
result_rows[702]   M5     242.988        5062
result_rows[703]   M7     243.088        3798
result_rows[704]   M5     243.180        5066
result_rows[705]   M7     243.280        3801
result_rows[706]   M5     243.372        5070
result_rows[707]   M7     243.472        3804
result_rows[708]   M5     243.564        5074
result_rows[709]   M7     243.664        3807
result_rows[710]   M5     243.756        5078
result_rows[711]   M7     243.856        3810
result_rows[712]   M5     243.948        5082
result_rows[713]   M7     244.048        3813
result_rows[714]   M5     244.140        5086
result_rows[715]   M7     244.240        3816
result_rows[716]   M5     244.332        5090
result_rows[717]   M7     244.432        3819
result_rows[718]   M5     244.524        5094
result_rows[719]   M7     244.624        3822
result_rows[720]   M5     244.716        5098
result_rows[721]   M7     244.816        3825
result_rows[722]   M5     244.908        5102
result_rows[723]   M7     245.008        3828
result_rows[724]   M5     245.100        5106
result_rows[725]   M7     245.200        3831
result_rows[726]   M5     245.292        5110
result_rows[727]   M7     245.392        3834
result_rows[728]   M5     245.484        5114
result_rows[729]   M7     245.584        3837
result_rows[730]   M5     245.676        5118
result_rows[731]   M7     245.776        3840
result_rows[732]   M5     245.868        5122
result_rows[733]   M7     245.968        3843
result_rows[734]   M5     246.060        5126
result_rows[735]   M7     246.160        3846
result_rows[736]   M5     246.252        5130
result_rows[737]   M7     246.352        3849
result_rows[738]   M5     246.444        5134
result_rows[739]   M7     246.544        3852
result_rows[740]   M5     246.636        5138
result_rows[741]   M7     246.736        3855
result_rows[742]   M5     246.828        5142
result_rows[743]   M7     246.928        3858
result_rows[744]   M5     247.020        5146
result_rows[745]   M7     247.120        3861
result_rows[746]   M5     247.212        5150
result_rows[747]   M7     247.312        3864
result_rows[748]   M5     247.404        5154
result_rows[749]   M7     247.504        3867
result_rows[750]   M5     247.596        5158
result_rows[751]   M7     247.696        3870
result_rows[752]   M5     247.788        5162
result_rows[753]   M7     247.888        3873
result_rows[754]   M5     247.980        5166
result_rows[755]   M7     248.080        3876
result_rows[756]   M5     248.172        5170
result_rows[757]   M7     248.272        3879
result_rows[758]   M5     248.364        5174
result_rows[759]   M7     248.464        3882
result_rows[760]   M5     248.556        5178
result_rows[761]   M7     248.656        3885
result_rows[762]   M5     248.748        5182
result_rows[763]   M7     248.848        3888
result_rows[764]   M5     248.940        5186
result_rows[765]   M7     249.040        3891
result_rows[766]   M5     249.132        5190
result_rows[767]   M7     249.232        3894
result_rows[768]   M5     249.324        5194
result_rows[769]   M7     249.424        3897
result_rows[770]   M5     249.516        5198
result_rows[771]   M7     249.616        3900
result_rows[772]   M5     249.708        5202
result_rows[773]   M7     249.808        3903
result_rows[774]   M5     249.900        5206
result_rows[775]   M7     250.000        3906
result_rows[776]   M5     250.092        5210
result_rows[777]   M7     250.192        3909
result_rows[778]   M5     250.284        5214
result_rows[779]   M7     250.384        3912
result_rows[780]   M5     250.476        5218
result_rows[781]   M7     250.576        3915
result_rows[782]   M5     250.668        5222
result_rows[783]   M7     250.768        3918
result_rows[784]   M5     250.860        5226
result_rows[785]   M7     250.960        3921
result_rows[786]   M5     251.052        5230
result_rows[787]   M7     251.152        3924
result_rows[788]   M5     251.244        5234
result_rows[789]   M7     251.344        3927
result_rows[790]   M5     251.436        5238
result_rows[791]   M7     251.536        3930
result_rows[792]   M5     251.628        5242
result_rows[793]   M7     251.728        3933
result_rows[794]   M5     251.820        5246
result_rows[795]   M7     251.920        3936
result_rows[796]   M5     252.012        5250
result_rows[797]   M7     252.112        3939
result_rows[798]   M5     252.204        5254
result_rows[799]   M7     252.304        3942
result_rows[800]   M5     252.396        5258
result_rows[801]   M7     252.496        3945
result_rows[802]   M5     252.588        5262
result_rows[803]   M7     252.688        3948
result_rows[804]   M5     252.780        5266
result_rows[805]   M7     252.880        3951
result_rows[806]   M5     252.972        5270
result_rows[807]   M7     253.072        3954
result_rows[808]   M5     253.164        5274
result_rows[809]   M7     253.264        3957
result_rows[810]   M5     253.356        5278
result_rows[811]   M7     253.456        3960
result_rows[812]   M5     253.548        5282
result_rows[813]   M7     253.648        3963
result_rows[814]   M5     253.740        5286
result_rows[815]   M7     253.840        3966
result_rows[816]   M5     253.932        5290
result_rows[817]   M7     254.032        3969
result_rows[818]   M5     254.124        5294
result_rows[819]   M7     254.224        3972
result_rows[820]   M5     254.316        5298
result_rows[821]   M7     254.416        3975
result_rows[822]   M5     254.508        5302
result_rows[823]   M7     254.608        3978
result_rows[824]   M5     254.700        5306
result_rows[825]   M7     254.800        3981
result_rows[826]   M5     254.892        5310
result_rows[827]   M7     254.992        3984
result_rows[828]   M5     255.084        5314
result_rows[829]   M7     255.184        3987
result_rows[830]   M5     255.276        5318
result_rows[831]   M7     255.376        3990
result_rows[832]   M5     255.468        5322
result_rows[833]   M7     255.568        3993
result_rows[834]   M5     255.660        5326
result_rows[835]   M7     255.760        3996
result_rows[836]   M5     255.852        5330
result_rows[837]   M7     255.952        3999
result_rows[838]   M5     256.044        5334
result_rows[839]   M7     256.144        4002
result_rows[840]   M5     256.236        5338
result_rows[841]   M7     256.336        4005
result_rows[842]   M5     256.428        5342
result_rows[843]   M7     256.528        4008
result_rows[844]   M5     256.620        5346
result_rows[845]   M7     256.720        4011
result_rows[846]   M5     256.812        5350
result_rows[847]   M7     256.912        4014
result_rows[848]   M5     257.004        5354
result_rows[849]   M7     257.104        4017
result_rows[850]   M5     257.196        5358
result_rows[851]   M7     257.296        4020
result_rows[852]   M5     257.388        5362
result_rows[853]   M7     257.488        4023
result_rows[854]   M5     257.580        5366
result_rows[855]   M7     257.680        4026
result_rows[856]   M5     257.772        5370
result_rows[857]   M7     257.872        4029
result_rows[858]   M5     257.964        5374
result_rows[859]   M7     258.064        4032
result_rows[860]   M5     258.156        5378
result_rows[861]   M7     258.256        4035
result_rows[862]   M5     258.348        5382
result_rows[863]   M7     258.448        4038
result_rows[864]   M5     258.540        5386
result_rows[865]   M7     258.640        4041
result_rows[866]   M5     258.732        5390
result_rows[867]   M7     258.832        4044
result_rows[868]   M5     258.924        5394
result_rows[869]   M7     259.024        4047
result_rows[870]   M5     259.116        5398
result_rows[871]   M7     259.216        4050
result_rows[872]   M5     259.308        5402
result_rows[873]   M7     259.408        4053
result_rows[874]   M5     259.500        5406
result_rows[875]   M7     259.600        4056
result_rows[876]   M5     259.692        5410
result_rows[877]   M7     259.792        4059
result_rows[878]   M5     259.884        5414
result_rows[879]   M7     259.984        4062
result_rows[880]   M5     260.076        5418
result_rows[881]   M7     260.176        4065
result_rows[882]   M5     260.268        5422
result_rows[883]   M7     260.368        4068
result_rows[884]   M5     260.460        5426
result_rows[885]   M7     260.560        4071
result_rows[886]   M5     260.652        5430
result_rows[887]   M7     260.752        4074
result_rows[888]   M5     260.844        5434
result_rows[889]   M7     260.944        4077
result_rows[890]   M5     261.036        5438
result_rows[891]   M7     261.136        4080
result_rows[892]   M5     261.228        5442
result_rows[893]   M7     261.328        4083
result_rows[894]   M5     261.420        5446
result_rows[895]   M7     261.520        4086
result_rows[896]   M5     261.612        5450
result_rows[897]   M7     261.712        4089
result_rows[898]   M5     261.804        5454
result_rows[899]   M7     261.904        4092
result_rows[900]   M5     261.996        5458
result_rows[901]   M7     262.096        4095
result_rows[902]   M5     262.188        5462
result_rows[903]   M7     262.288        4098
result_rows[904]   M5     262.380        5466
result_rows[905]   M7     262.480        4101
result_rows[906]   M5     262.572        5470
result_rows[907]   M7     262.672        4104
result_rows[908]   M5     262.764        5474
result_rows[909]   M7     262.864        4107
result_rows[910]   M5     262.956        5478
result_rows[911]   M7     263.056        4110
result_rows[912]   M5     263.148        5482
result_rows[913]   M7     263.248        4113
result_rows[914]   M5     263.340        5486
result_rows[915]   M7     263.440        4116
result_rows[916]   M5     263.532        5490
result_rows[917]   M7     263.632        4119
result_rows[918]   M5     263.724        5494
result_rows[919]   M7     263.824        4122
result_rows[920]   M5     263.916        5498
result_rows[921]   M7     264.016        4125
result_rows[922]   M5     264.108        5502
result_rows[923]   M7     264.208        4128
result_rows[924]   M5     264.300        5506
result_rows[925]   M7     264.400        4131
result_rows[926]   M5     264.492        5510
result_rows[927]   M7     264.592        4134
result_rows[928]   M5     264.684        5514
result_rows[929]   M7     264.784        4137
result_rows[930]   M5     264.876        5518
result_rows[931]   M7     264.976        4140
result_rows[932]   M5     265.068        5522
result_rows[933]   M7     265.168        4143
result_rows[934]   M5     265.260        5526
result_rows[935]   M7     265.360        4146
result_rows[936]   M5     265.452        5530
result_rows[937]   M7     265.552        4149
result_rows[938]   M5     265.644        5534
result_rows[939]   M7     265.744        4152
result_rows[940]   M5     265.836        5538
result_rows[941]   M7     265.936        4155
result_rows[942]   M5     266.028        5542
result_rows[943]   M7     266.128        4158
result_rows[944]   M5     266.220        5546
result_rows[945]   M7     266.320        4161
result_rows[946]   M5     266.412        5550
result_rows[947]   M7     266.512        4164
result_rows[948]   M5     266.604        5554
result_rows[949]   M7     266.704        4167
result_rows[950]   M5     266.796        5558
result_rows[951]   M7     266.896        4170
result_rows[952]   M5     266.988        5562
result_rows[953]   M7     267.088        4173
result_rows[954]   M5     267.180        5566
result_rows[955]   M7     267.280        4176
result_rows[956]   M5     267.372        5570
result_rows[957]   M7     267.472        4179
result_rows[958]   M5     267.564        5574
result_rows[959]   M7     267.664        4182
result_rows[960]   M5     267.756        5578
result_rows[961]   M7     267.856        4185
result_rows[962]   M5     267.948        5582
result_rows[963]   M7     268.048        4188
result_rows[964]   M5     268.140        5586
result_rows[965]   M7     268.240        4191
result_rows[966]   M5     268.332        5590
result_rows[967]   M7     268.432        4194
result_rows[968]   M5     268.524        5594
result_rows[969]   M7     268.624        4197
result_rows[970]   M5     268.716        5598
result_rows[971]   M7     268.816        4200
result_rows[972]   M5     268.908        5602
result_rows[973]   M7     269.008        4203
result_rows[974]   M5     269.100        5606
result_rows[975]   M7     269.200        4206
result_rows[976]   M5     269.292        5610
result_rows[977]   M7     269.392        4209
result_rows[978]   M5     269.484        5614
result_rows[979]   M7     269.584        4212
result_rows[980]   M5     269.676        5618
result_rows[981]   M7     269.776        4215
result_rows[982]   M5     269.868        5622
result_rows[983]   M7     269.968        4218
result_rows[984]   M5     270.060        5626
result_rows[985]   M7     270.160        4221
result_rows[986]   M5     270.252        5630
result_rows[987]   M7     270.352        4224
result_rows[988]   M5     270.444        5634
result_rows[989]   M7     270.544        4227
result_rows[990]   M5     270.636        5638
result_rows[991]   M7     270.736        4230
result_rows[992]   M5     270.828        5642
result_rows[993]   M7     270.928        4233
result_rows[994]   M5     271.020        5646
result_rows[995]   M7     271.120        4236
result_rows[996]   M5     271.212        5650
result_rows[997]   M7     271.312        4239
result_rows[998]   M5     271.404        5654
result_rows[999]   M7     271.504        4242
result_rows[1000]  M5     271.596        5658
result_rows[1001]  M7     271.696        4245
result_rows[1002]  M5     271.788        5662
result_rows[1003]  M7     271.888        4248
result_rows[1004]  M5     271.980        5666
result_rows[1005]  M7     272.080        4251
result_rows[1006]  M5     272.172        5670
result_rows[1007]  M7     272.272        4254
result_rows[1008]  M5     272.364        5674
result_rows[1009]  M7     272.464        4257
result_rows[1010]  M5     272.556        5678
result_rows[1011]  M7     272.656        4260
result_rows[1012]  M5     272.748        5682
result_rows[1013]  M7     272.848        4263
result_rows[1014]  M5     272.940        5686
result_rows[1015]  M7     273.040        4266
result_rows[1016]  M5     273.132        5690
result_rows[1017]  M7     273.232        4269
result_rows[1018]  M5     273.324        5694
result_rows[1019]  M7     273.424        4272
result_rows[1020]  M5     273.516        5698
result_rows[1021]  M7     273.616        4275
result_rows[1022]  M5     273.708        5702
result_rows[1023]  M7     273.808        4278
=================  =====  =============  =====
