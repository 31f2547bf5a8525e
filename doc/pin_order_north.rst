.. Written by scripts/pin_orders from the layout of commit f6f197d (run S16). Do not edit.

North edge pin order
====================

The north edge of ``sjp_top`` faces the gather unit across the channel. It holds 1,030 signal pins, listed from its west end as placed in the layout of commit f6f197d (run S16). A position is the pin's centre in um from the west end of the die, and a track is the index of the pin's track on its layer, counted from the origin of that layer's track grid (M5 from 0.012 um every 0.048 um, M7 from 0.016 um every 0.064 um).

=================  =====  =============  =====
Pin                Layer  Position (um)  Track
=================  =====  =============  =====
result_rows[0]     M5     172.860        3601
result_rows[1]     M7     172.944        2702
result_rows[2]     M5     173.052        3605
result_rows[3]     M7     173.136        2705
result_rows[4]     M5     173.244        3609
result_rows[5]     M7     173.328        2708
result_rows[6]     M5     173.436        3613
result_rows[7]     M7     173.520        2711
result_rows[8]     M5     173.628        3617
result_rows[9]     M7     173.712        2714
result_rows[10]    M5     173.820        3621
result_rows[11]    M7     173.904        2717
result_rows[12]    M5     174.012        3625
result_rows[13]    M7     174.096        2720
result_rows[14]    M5     174.204        3629
result_rows[15]    M7     174.288        2723
result_rows[16]    M5     174.396        3633
result_rows[17]    M7     174.480        2726
result_rows[18]    M5     174.588        3637
result_rows[19]    M7     174.672        2729
result_rows[20]    M5     174.780        3641
result_rows[21]    M7     174.864        2732
result_rows[22]    M5     174.972        3645
result_rows[23]    M7     175.056        2735
result_rows[24]    M5     175.164        3649
result_rows[25]    M7     175.248        2738
result_rows[26]    M5     175.356        3653
result_rows[27]    M7     175.440        2741
result_rows[28]    M5     175.548        3657
result_rows[29]    M7     175.632        2744
result_rows[30]    M5     175.740        3661
result_rows[31]    M7     175.824        2747
result_rows[32]    M5     175.932        3665
result_rows[33]    M7     176.016        2750
result_rows[34]    M5     176.124        3669
result_rows[35]    M7     176.208        2753
result_rows[36]    M5     176.316        3673
result_rows[37]    M7     176.400        2756
result_rows[38]    M5     176.508        3677
result_rows[39]    M7     176.592        2759
result_rows[40]    M5     176.700        3681
result_rows[41]    M7     176.784        2762
result_rows[42]    M5     176.892        3685
result_rows[43]    M7     176.976        2765
result_rows[44]    M5     177.084        3689
result_rows[45]    M7     177.168        2768
result_rows[46]    M5     177.276        3693
result_rows[47]    M7     177.360        2771
result_rows[48]    M5     177.468        3697
result_rows[49]    M7     177.552        2774
result_rows[50]    M5     177.660        3701
result_rows[51]    M7     177.744        2777
result_rows[52]    M5     177.852        3705
result_rows[53]    M7     177.936        2780
result_rows[54]    M5     178.044        3709
result_rows[55]    M7     178.128        2783
result_rows[56]    M5     178.236        3713
result_rows[57]    M7     178.320        2786
result_rows[58]    M5     178.428        3717
result_rows[59]    M7     178.512        2789
result_rows[60]    M5     178.620        3721
result_rows[61]    M7     178.704        2792
result_rows[62]    M5     178.812        3725
result_rows[63]    M7     178.896        2795
result_rows[64]    M5     179.004        3729
result_rows[65]    M7     179.088        2798
result_rows[66]    M5     179.196        3733
result_rows[67]    M7     179.280        2801
result_rows[68]    M5     179.388        3737
result_rows[69]    M7     179.472        2804
result_rows[70]    M5     179.580        3741
result_rows[71]    M7     179.664        2807
result_rows[72]    M5     179.772        3745
result_rows[73]    M7     179.856        2810
result_rows[74]    M5     179.964        3749
result_rows[75]    M7     180.048        2813
result_rows[76]    M5     180.156        3753
result_rows[77]    M7     180.240        2816
result_rows[78]    M5     180.348        3757
result_rows[79]    M7     180.432        2819
result_rows[80]    M5     180.540        3761
result_rows[81]    M7     180.624        2822
result_rows[82]    M5     180.732        3765
result_rows[83]    M7     180.816        2825
result_rows[84]    M5     180.924        3769
result_rows[85]    M7     181.008        2828
result_rows[86]    M5     181.116        3773
result_rows[87]    M7     181.200        2831
result_rows[88]    M5     181.308        3777
result_rows[89]    M7     181.392        2834
result_rows[90]    M5     181.500        3781
result_rows[91]    M7     181.584        2837
result_rows[92]    M5     181.692        3785
result_rows[93]    M7     181.776        2840
result_rows[94]    M5     181.884        3789
result_rows[95]    M7     181.968        2843
result_rows[96]    M5     182.076        3793
result_rows[97]    M7     182.160        2846
result_rows[98]    M5     182.268        3797
result_rows[99]    M7     182.352        2849
result_rows[100]   M5     182.460        3801
result_rows[101]   M7     182.544        2852
result_rows[102]   M5     182.652        3805
result_rows[103]   M7     182.736        2855
result_rows[104]   M5     182.844        3809
result_rows[105]   M7     182.928        2858
result_rows[106]   M5     183.036        3813
result_rows[107]   M7     183.120        2861
result_rows[108]   M5     183.228        3817
result_rows[109]   M7     183.312        2864
result_rows[110]   M5     183.420        3821
result_rows[111]   M7     183.504        2867
result_rows[112]   M5     183.612        3825
result_rows[113]   M7     183.696        2870
result_rows[114]   M5     183.804        3829
result_rows[115]   M7     183.888        2873
result_rows[116]   M5     183.996        3833
result_rows[117]   M7     184.080        2876
result_rows[118]   M5     184.188        3837
result_rows[119]   M7     184.272        2879
result_rows[120]   M5     184.380        3841
result_rows[121]   M7     184.464        2882
result_rows[122]   M5     184.572        3845
result_rows[123]   M7     184.656        2885
result_rows[124]   M5     184.764        3849
result_rows[125]   M7     184.848        2888
result_rows[126]   M5     184.956        3853
result_rows[127]   M7     185.040        2891
result_rows[128]   M5     185.148        3857
result_rows[129]   M7     185.232        2894
result_rows[130]   M5     185.340        3861
result_rows[131]   M7     185.424        2897
result_rows[132]   M5     185.532        3865
result_rows[133]   M7     185.616        2900
result_rows[134]   M5     185.724        3869
result_rows[135]   M7     185.808        2903
result_rows[136]   M5     185.916        3873
result_rows[137]   M7     186.000        2906
result_rows[138]   M5     186.108        3877
result_rows[139]   M7     186.192        2909
result_rows[140]   M5     186.300        3881
result_rows[141]   M7     186.384        2912
result_rows[142]   M5     186.492        3885
result_rows[143]   M7     186.576        2915
result_rows[144]   M5     186.684        3889
result_rows[145]   M7     186.768        2918
result_rows[146]   M5     186.876        3893
result_rows[147]   M7     186.960        2921
result_rows[148]   M5     187.068        3897
result_rows[149]   M7     187.152        2924
result_rows[150]   M5     187.260        3901
result_rows[151]   M7     187.344        2927
result_rows[152]   M5     187.452        3905
result_rows[153]   M7     187.536        2930
result_rows[154]   M5     187.644        3909
result_rows[155]   M7     187.728        2933
result_rows[156]   M5     187.836        3913
result_rows[157]   M7     187.920        2936
result_rows[158]   M5     188.028        3917
result_rows[159]   M7     188.112        2939
result_rows[160]   M5     188.220        3921
result_rows[161]   M7     188.304        2942
result_rows[162]   M5     188.412        3925
result_rows[163]   M7     188.496        2945
result_rows[164]   M5     188.604        3929
result_rows[165]   M7     188.688        2948
result_rows[166]   M5     188.796        3933
result_rows[167]   M7     188.880        2951
result_rows[168]   M5     188.988        3937
result_rows[169]   M7     189.072        2954
result_rows[170]   M5     189.180        3941
result_rows[171]   M7     189.264        2957
result_rows[172]   M5     189.372        3945
result_rows[173]   M7     189.456        2960
result_rows[174]   M5     189.564        3949
result_rows[175]   M7     189.648        2963
result_rows[176]   M5     189.756        3953
result_rows[177]   M7     189.840        2966
result_rows[178]   M5     189.948        3957
result_rows[179]   M7     190.032        2969
result_rows[180]   M5     190.140        3961
result_rows[181]   M7     190.224        2972
result_rows[182]   M5     190.332        3965
result_rows[183]   M7     190.416        2975
result_rows[184]   M5     190.524        3969
result_rows[185]   M7     190.608        2978
result_rows[186]   M5     190.716        3973
result_rows[187]   M7     190.800        2981
result_rows[188]   M5     190.908        3977
result_rows[189]   M7     190.992        2984
result_rows[190]   M5     191.100        3981
result_rows[191]   M7     191.184        2987
result_rows[192]   M5     191.292        3985
result_rows[193]   M7     191.376        2990
result_rows[194]   M5     191.484        3989
result_rows[195]   M7     191.568        2993
result_rows[196]   M5     191.676        3993
result_rows[197]   M7     191.760        2996
result_rows[198]   M5     191.868        3997
result_rows[199]   M7     191.952        2999
result_rows[200]   M5     192.060        4001
result_rows[201]   M7     192.144        3002
result_rows[202]   M5     192.252        4005
result_rows[203]   M7     192.336        3005
result_rows[204]   M5     192.444        4009
result_rows[205]   M7     192.528        3008
result_rows[206]   M5     192.636        4013
result_rows[207]   M7     192.720        3011
result_rows[208]   M5     192.828        4017
result_rows[209]   M7     192.912        3014
result_rows[210]   M5     193.020        4021
result_rows[211]   M7     193.104        3017
result_rows[212]   M5     193.212        4025
result_rows[213]   M7     193.296        3020
result_rows[214]   M5     193.404        4029
result_rows[215]   M7     193.488        3023
result_rows[216]   M5     193.596        4033
result_rows[217]   M7     193.680        3026
result_rows[218]   M5     193.788        4037
result_rows[219]   M7     193.872        3029
result_rows[220]   M5     193.980        4041
result_rows[221]   M7     194.064        3032
result_rows[222]   M5     194.172        4045
result_rows[223]   M7     194.256        3035
result_rows[224]   M5     194.364        4049
result_rows[225]   M7     194.448        3038
result_rows[226]   M5     194.556        4053
result_rows[227]   M7     194.640        3041
result_rows[228]   M5     194.748        4057
result_rows[229]   M7     194.832        3044
result_rows[230]   M5     194.940        4061
result_rows[231]   M7     195.024        3047
result_rows[232]   M5     195.132        4065
result_rows[233]   M7     195.216        3050
result_rows[234]   M5     195.324        4069
result_rows[235]   M7     195.408        3053
result_rows[236]   M5     195.516        4073
result_rows[237]   M7     195.600        3056
result_rows[238]   M5     195.708        4077
result_rows[239]   M7     195.792        3059
result_rows[240]   M5     195.900        4081
result_rows[241]   M7     195.984        3062
result_rows[242]   M5     196.092        4085
result_rows[243]   M7     196.176        3065
result_rows[244]   M5     196.284        4089
result_rows[245]   M7     196.368        3068
result_rows[246]   M5     196.476        4093
result_rows[247]   M7     196.560        3071
result_rows[248]   M5     196.668        4097
result_rows[249]   M7     196.752        3074
result_rows[250]   M5     196.860        4101
result_rows[251]   M7     196.944        3077
result_rows[252]   M5     197.052        4105
result_rows[253]   M7     197.136        3080
result_rows[254]   M5     197.244        4109
result_rows[255]   M7     197.328        3083
result_rows[256]   M5     197.436        4113
result_rows[257]   M7     197.520        3086
result_rows[258]   M5     197.628        4117
result_rows[259]   M7     197.712        3089
result_rows[260]   M5     197.820        4121
result_rows[261]   M7     197.904        3092
result_rows[262]   M5     198.012        4125
result_rows[263]   M7     198.096        3095
result_rows[264]   M5     198.204        4129
result_rows[265]   M7     198.288        3098
result_rows[266]   M5     198.396        4133
result_rows[267]   M7     198.480        3101
result_rows[268]   M5     198.588        4137
result_rows[269]   M7     198.672        3104
result_rows[270]   M5     198.780        4141
result_rows[271]   M7     198.864        3107
result_rows[272]   M5     198.972        4145
result_rows[273]   M7     199.056        3110
result_rows[274]   M5     199.164        4149
result_rows[275]   M7     199.248        3113
result_rows[276]   M5     199.356        4153
result_rows[277]   M7     199.440        3116
result_rows[278]   M5     199.548        4157
result_rows[279]   M7     199.632        3119
result_rows[280]   M5     199.740        4161
result_rows[281]   M7     199.824        3122
result_rows[282]   M5     199.932        4165
result_rows[283]   M7     200.016        3125
result_rows[284]   M5     200.124        4169
result_rows[285]   M7     200.208        3128
result_rows[286]   M5     200.316        4173
result_rows[287]   M7     200.400        3131
result_rows[288]   M5     200.508        4177
result_rows[289]   M7     200.592        3134
result_rows[290]   M5     200.700        4181
result_rows[291]   M7     200.784        3137
result_rows[292]   M5     200.892        4185
result_rows[293]   M7     200.976        3140
result_rows[294]   M5     201.084        4189
result_rows[295]   M7     201.168        3143
result_rows[296]   M5     201.276        4193
result_rows[297]   M7     201.360        3146
result_rows[298]   M5     201.468        4197
result_rows[299]   M7     201.552        3149
result_rows[300]   M5     201.660        4201
result_rows[301]   M7     201.744        3152
result_rows[302]   M5     201.852        4205
result_rows[303]   M7     201.936        3155
result_rows[304]   M5     202.044        4209
result_rows[305]   M7     202.128        3158
result_rows[306]   M5     202.236        4213
result_rows[307]   M7     202.320        3161
result_rows[308]   M5     202.428        4217
result_rows[309]   M7     202.512        3164
result_rows[310]   M5     202.620        4221
result_rows[311]   M7     202.704        3167
result_rows[312]   M5     202.812        4225
result_rows[313]   M7     202.896        3170
result_rows[314]   M5     203.004        4229
result_rows[315]   M7     203.088        3173
result_rows[316]   M5     203.196        4233
result_rows[317]   M7     203.280        3176
result_rows[318]   M5     203.388        4237
result_rows[319]   M7     203.472        3179
result_rows[320]   M5     203.580        4241
result_rows[321]   M7     203.664        3182
result_rows[322]   M5     203.772        4245
result_rows[323]   M7     203.856        3185
result_rows[324]   M5     203.964        4249
result_rows[325]   M7     204.048        3188
result_rows[326]   M5     204.156        4253
result_rows[327]   M7     204.240        3191
result_rows[328]   M5     204.348        4257
result_rows[329]   M7     204.432        3194
result_rows[330]   M5     204.540        4261
result_rows[331]   M7     204.624        3197
result_rows[332]   M5     204.732        4265
result_rows[333]   M7     204.816        3200
result_rows[334]   M5     204.924        4269
result_rows[335]   M7     205.008        3203
result_rows[336]   M5     205.116        4273
result_rows[337]   M7     205.200        3206
result_rows[338]   M5     205.308        4277
result_rows[339]   M7     205.392        3209
result_rows[340]   M5     205.500        4281
result_rows[341]   M7     205.584        3212
result_rows[342]   M5     205.692        4285
result_rows[343]   M7     205.776        3215
result_rows[344]   M5     205.884        4289
result_rows[345]   M7     205.968        3218
result_rows[346]   M5     206.076        4293
result_rows[347]   M7     206.160        3221
result_rows[348]   M5     206.268        4297
result_rows[349]   M7     206.352        3224
result_rows[350]   M5     206.460        4301
result_rows[351]   M7     206.544        3227
result_rows[352]   M5     206.652        4305
result_rows[353]   M7     206.736        3230
result_rows[354]   M5     206.844        4309
result_rows[355]   M7     206.928        3233
result_rows[356]   M5     207.036        4313
result_rows[357]   M7     207.120        3236
result_rows[358]   M5     207.228        4317
result_rows[359]   M7     207.312        3239
result_rows[360]   M5     207.420        4321
result_rows[361]   M7     207.504        3242
result_rows[362]   M5     207.612        4325
result_rows[363]   M7     207.696        3245
result_rows[364]   M5     207.804        4329
result_rows[365]   M7     207.888        3248
result_rows[366]   M5     207.996        4333
result_rows[367]   M7     208.080        3251
result_rows[368]   M5     208.188        4337
result_rows[369]   M7     208.272        3254
result_rows[370]   M5     208.380        4341
result_rows[371]   M7     208.464        3257
result_rows[372]   M5     208.572        4345
result_rows[373]   M7     208.656        3260
result_rows[374]   M5     208.764        4349
result_rows[375]   M7     208.848        3263
result_rows[376]   M5     208.956        4353
result_rows[377]   M7     209.040        3266
result_rows[378]   M5     209.148        4357
result_rows[379]   M7     209.232        3269
result_rows[380]   M5     209.340        4361
result_rows[381]   M7     209.424        3272
result_rows[382]   M5     209.532        4365
result_rows[383]   M7     209.616        3275
result_rows[384]   M5     209.724        4369
result_rows[385]   M7     209.808        3278
result_rows[386]   M5     209.916        4373
result_rows[387]   M7     210.000        3281
result_rows[388]   M5     210.108        4377
result_rows[389]   M7     210.192        3284
result_rows[390]   M5     210.300        4381
result_rows[391]   M7     210.384        3287
result_rows[392]   M5     210.492        4385
result_rows[393]   M7     210.576        3290
result_rows[394]   M5     210.684        4389
result_rows[395]   M7     210.768        3293
result_rows[396]   M5     210.876        4393
result_rows[397]   M7     210.960        3296
result_rows[398]   M5     211.068        4397
result_rows[399]   M7     211.152        3299
result_rows[400]   M5     211.260        4401
result_rows[401]   M7     211.344        3302
result_rows[402]   M5     211.452        4405
result_rows[403]   M7     211.536        3305
result_rows[404]   M5     211.644        4409
result_rows[405]   M7     211.728        3308
result_rows[406]   M5     211.836        4413
result_rows[407]   M7     211.920        3311
result_rows[408]   M5     212.028        4417
result_rows[409]   M7     212.112        3314
result_rows[410]   M5     212.220        4421
result_rows[411]   M7     212.304        3317
result_rows[412]   M5     212.412        4425
result_rows[413]   M7     212.496        3320
result_rows[414]   M5     212.604        4429
result_rows[415]   M7     212.688        3323
result_rows[416]   M5     212.796        4433
result_rows[417]   M7     212.880        3326
result_rows[418]   M5     212.988        4437
result_rows[419]   M7     213.072        3329
result_rows[420]   M5     213.180        4441
result_rows[421]   M7     213.264        3332
result_rows[422]   M5     213.372        4445
result_rows[423]   M7     213.456        3335
result_rows[424]   M5     213.564        4449
result_rows[425]   M7     213.648        3338
result_rows[426]   M5     213.756        4453
result_rows[427]   M7     213.840        3341
result_rows[428]   M5     213.948        4457
result_rows[429]   M7     214.032        3344
result_rows[430]   M5     214.140        4461
result_rows[431]   M7     214.224        3347
result_rows[432]   M5     214.332        4465
result_rows[433]   M7     214.416        3350
result_rows[434]   M5     214.524        4469
result_rows[435]   M7     214.608        3353
result_rows[436]   M5     214.716        4473
result_rows[437]   M7     214.800        3356
result_rows[438]   M5     214.908        4477
result_rows[439]   M7     214.992        3359
result_rows[440]   M5     215.100        4481
result_rows[441]   M7     215.184        3362
result_rows[442]   M5     215.292        4485
result_rows[443]   M7     215.376        3365
result_rows[444]   M5     215.484        4489
result_rows[445]   M7     215.568        3368
result_rows[446]   M5     215.676        4493
result_rows[447]   M7     215.760        3371
result_rows[448]   M5     215.868        4497
result_rows[449]   M7     215.952        3374
result_rows[450]   M5     216.060        4501
result_rows[451]   M7     216.144        3377
result_rows[452]   M5     216.252        4505
result_rows[453]   M7     216.336        3380
result_rows[454]   M5     216.444        4509
result_rows[455]   M7     216.528        3383
result_rows[456]   M5     216.636        4513
result_rows[457]   M7     216.720        3386
result_rows[458]   M5     216.828        4517
result_rows[459]   M7     216.912        3389
result_rows[460]   M5     217.020        4521
result_rows[461]   M7     217.104        3392
result_rows[462]   M5     217.212        4525
result_rows[463]   M7     217.296        3395
result_rows[464]   M5     217.404        4529
result_rows[465]   M7     217.488        3398
result_rows[466]   M5     217.596        4533
result_rows[467]   M7     217.680        3401
result_rows[468]   M5     217.788        4537
result_rows[469]   M7     217.872        3404
result_rows[470]   M5     217.980        4541
result_rows[471]   M7     218.064        3407
result_rows[472]   M5     218.172        4545
result_rows[473]   M7     218.256        3410
result_rows[474]   M5     218.364        4549
result_rows[475]   M7     218.448        3413
result_rows[476]   M5     218.556        4553
result_rows[477]   M7     218.640        3416
result_rows[478]   M5     218.748        4557
result_rows[479]   M7     218.832        3419
result_rows[480]   M5     218.940        4561
result_rows[481]   M7     219.024        3422
result_rows[482]   M5     219.132        4565
result_rows[483]   M7     219.216        3425
result_rows[484]   M5     219.324        4569
result_rows[485]   M7     219.408        3428
result_rows[486]   M5     219.516        4573
result_rows[487]   M7     219.600        3431
result_rows[488]   M5     219.708        4577
result_rows[489]   M7     219.792        3434
result_rows[490]   M5     219.900        4581
result_rows[491]   M7     219.984        3437
result_rows[492]   M5     220.092        4585
result_rows[493]   M7     220.176        3440
result_rows[494]   M5     220.284        4589
result_rows[495]   M7     220.368        3443
result_rows[496]   M5     220.476        4593
result_rows[497]   M7     220.560        3446
result_rows[498]   M5     220.668        4597
result_rows[499]   M7     220.752        3449
result_rows[500]   M5     220.860        4601
result_rows[501]   M7     220.944        3452
result_rows[502]   M5     221.052        4605
result_rows[503]   M7     221.136        3455
result_rows[504]   M5     221.244        4609
result_rows[505]   M7     221.328        3458
result_rows[506]   M5     221.436        4613
result_rows[507]   M7     221.520        3461
result_rows[508]   M5     221.628        4617
result_rows[509]   M7     221.712        3464
result_rows[510]   M5     221.820        4621
result_rows[511]   M7     221.904        3467
result_valid       M5     222.012        4625
result_ready       M7     222.096        3470
result_count[0]    M5     222.204        4629
result_count[1]    M7     222.288        3473
result_count[2]    M5     222.396        4633
result_count[3]    M7     222.480        3476
result_rows[512]   M5     222.588        4637
result_rows[513]   M7     222.672        3479
result_rows[514]   M5     222.780        4641
result_rows[515]   M7     222.864        3482
result_rows[516]   M5     222.972        4645
result_rows[517]   M7     223.056        3485
result_rows[518]   M5     223.164        4649
result_rows[519]   M7     223.248        3488
result_rows[520]   M5     223.356        4653
result_rows[521]   M7     223.440        3491
result_rows[522]   M5     223.548        4657
result_rows[523]   M7     223.632        3494
result_rows[524]   M5     223.740        4661
result_rows[525]   M7     223.824        3497
result_rows[526]   M5     223.932        4665
result_rows[527]   M7     224.016        3500
result_rows[528]   M5     224.124        4669
result_rows[529]   M7     224.208        3503
result_rows[530]   M5     224.316        4673
result_rows[531]   M7     224.400        3506
result_rows[532]   M5     224.508        4677
result_rows[533]   M7     224.592        3509
result_rows[534]   M5     224.700        4681
result_rows[535]   M7     224.784        3512
result_rows[536]   M5     224.892        4685
result_rows[537]   M7     224.976        3515
result_rows[538]   M5     225.084        4689
result_rows[539]   M7     225.168        3518
result_rows[540]   M5     225.276        4693
result_rows[541]   M7     225.360        3521
result_rows[542]   M5     225.468        4697
result_rows[543]   M7     225.552        3524
result_rows[544]   M5     225.660        4701
result_rows[545]   M7     225.744        3527
result_rows[546]   M5     225.852        4705
result_rows[547]   M7     225.936        3530
result_rows[548]   M5     226.044        4709
result_rows[549]   M7     226.128        3533
result_rows[550]   M5     226.236        4713
result_rows[551]   M7     226.320        3536
result_rows[552]   M5     226.428        4717
result_rows[553]   M7     226.512        3539
result_rows[554]   M5     226.620        4721
result_rows[555]   M7     226.704        3542
result_rows[556]   M5     226.812        4725
result_rows[557]   M7     226.896        3545
result_rows[558]   M5     227.004        4729
result_rows[559]   M7     227.088        3548
result_rows[560]   M5     227.196        4733
result_rows[561]   M7     227.280        3551
result_rows[562]   M5     227.388        4737
result_rows[563]   M7     227.472        3554
result_rows[564]   M5     227.580        4741
result_rows[565]   M7     227.664        3557
result_rows[566]   M5     227.772        4745
result_rows[567]   M7     227.856        3560
result_rows[568]   M5     227.964        4749
result_rows[569]   M7     228.048        3563
result_rows[570]   M5     228.156        4753
result_rows[571]   M7     228.240        3566
result_rows[572]   M5     228.348        4757
result_rows[573]   M7     228.432        3569
result_rows[574]   M5     228.540        4761
result_rows[575]   M7     228.624        3572
result_rows[576]   M5     228.732        4765
result_rows[577]   M7     228.816        3575
result_rows[578]   M5     228.924        4769
result_rows[579]   M7     229.008        3578
result_rows[580]   M5     229.116        4773
result_rows[581]   M7     229.200        3581
result_rows[582]   M5     229.308        4777
result_rows[583]   M7     229.392        3584
result_rows[584]   M5     229.500        4781
result_rows[585]   M7     229.584        3587
result_rows[586]   M5     229.692        4785
result_rows[587]   M7     229.776        3590
result_rows[588]   M5     229.884        4789
result_rows[589]   M7     229.968        3593
result_rows[590]   M5     230.076        4793
result_rows[591]   M7     230.160        3596
result_rows[592]   M5     230.268        4797
result_rows[593]   M7     230.352        3599
result_rows[594]   M5     230.460        4801
result_rows[595]   M7     230.544        3602
result_rows[596]   M5     230.652        4805
result_rows[597]   M7     230.736        3605
result_rows[598]   M5     230.844        4809
result_rows[599]   M7     230.928        3608
result_rows[600]   M5     231.036        4813
result_rows[601]   M7     231.120        3611
result_rows[602]   M5     231.228        4817
result_rows[603]   M7     231.312        3614
result_rows[604]   M5     231.420        4821
result_rows[605]   M7     231.504        3617
result_rows[606]   M5     231.612        4825
result_rows[607]   M7     231.696        3620
result_rows[608]   M5     231.804        4829
result_rows[609]   M7     231.888        3623
result_rows[610]   M5     231.996        4833
result_rows[611]   M7     232.080        3626
result_rows[612]   M5     232.188        4837
result_rows[613]   M7     232.272        3629
result_rows[614]   M5     232.380        4841
result_rows[615]   M7     232.464        3632
result_rows[616]   M5     232.572        4845
result_rows[617]   M7     232.656        3635
result_rows[618]   M5     232.764        4849
result_rows[619]   M7     232.848        3638
result_rows[620]   M5     232.956        4853
result_rows[621]   M7     233.040        3641
result_rows[622]   M5     233.148        4857
result_rows[623]   M7     233.232        3644
result_rows[624]   M5     233.340        4861
result_rows[625]   M7     233.424        3647
result_rows[626]   M5     233.532        4865
result_rows[627]   M7     233.616        3650
result_rows[628]   M5     233.724        4869
result_rows[629]   M7     233.808        3653
result_rows[630]   M5     233.916        4873
result_rows[631]   M7     234.000        3656
result_rows[632]   M5     234.108        4877
result_rows[633]   M7     234.192        3659
result_rows[634]   M5     234.300        4881
result_rows[635]   M7     234.384        3662
result_rows[636]   M5     234.492        4885
result_rows[637]   M7     234.576        3665
result_rows[638]   M5     234.684        4889
result_rows[639]   M7     234.768        3668
result_rows[640]   M5     234.876        4893
result_rows[641]   M7     234.960        3671
result_rows[642]   M5     235.068        4897
result_rows[643]   M7     235.152        3674
result_rows[644]   M5     235.260        4901
result_rows[645]   M7     235.344        3677
result_rows[646]   M5     235.452        4905
result_rows[647]   M7     235.536        3680
result_rows[648]   M5     235.644        4909
result_rows[649]   M7     235.728        3683
result_rows[650]   M5     235.836        4913
result_rows[651]   M7     235.920        3686
result_rows[652]   M5     236.028        4917
result_rows[653]   M7     236.112        3689
result_rows[654]   M5     236.220        4921
result_rows[655]   M7     236.304        3692
result_rows[656]   M5     236.412        4925
result_rows[657]   M7     236.496        3695
result_rows[658]   M5     236.604        4929
result_rows[659]   M7     236.688        3698
result_rows[660]   M5     236.796        4933
result_rows[661]   M7     236.880        3701
result_rows[662]   M5     236.988        4937
result_rows[663]   M7     237.072        3704
result_rows[664]   M5     237.180        4941
result_rows[665]   M7     237.264        3707
result_rows[666]   M5     237.372        4945
result_rows[667]   M7     237.456        3710
result_rows[668]   M5     237.564        4949
result_rows[669]   M7     237.648        3713
result_rows[670]   M5     237.756        4953
result_rows[671]   M7     237.840        3716
result_rows[672]   M5     237.948        4957
result_rows[673]   M7     238.032        3719
result_rows[674]   M5     238.140        4961
result_rows[675]   M7     238.224        3722
result_rows[676]   M5     238.332        4965
result_rows[677]   M7     238.416        3725
result_rows[678]   M5     238.524        4969
result_rows[679]   M7     238.608        3728
result_rows[680]   M5     238.716        4973
result_rows[681]   M7     238.800        3731
result_rows[682]   M5     238.908        4977
result_rows[683]   M7     238.992        3734
result_rows[684]   M5     239.100        4981
result_rows[685]   M7     239.184        3737
result_rows[686]   M5     239.292        4985
result_rows[687]   M7     239.376        3740
result_rows[688]   M5     239.484        4989
result_rows[689]   M7     239.568        3743
result_rows[690]   M5     239.676        4993
result_rows[691]   M7     239.760        3746
result_rows[692]   M5     239.868        4997
result_rows[693]   M7     239.952        3749
result_rows[694]   M5     240.060        5001
result_rows[695]   M7     240.144        3752
result_rows[696]   M5     240.252        5005
result_rows[697]   M7     240.336        3755
result_rows[698]   M5     240.444        5009
result_rows[699]   M7     240.528        3758
result_rows[700]   M5     240.636        5013
result_rows[701]   M7     240.720        3761
result_rows[702]   M5     240.828        5017
result_rows[703]   M7     240.912        3764
result_rows[704]   M5     241.020        5021
result_rows[705]   M7     241.104        3767
result_rows[706]   M5     241.212        5025
result_rows[707]   M7     241.296        3770
result_rows[708]   M5     241.404        5029
result_rows[709]   M7     241.488        3773
result_rows[710]   M5     241.596        5033
result_rows[711]   M7     241.680        3776
result_rows[712]   M5     241.788        5037
result_rows[713]   M7     241.872        3779
result_rows[714]   M5     241.980        5041
result_rows[715]   M7     242.064        3782
result_rows[716]   M5     242.172        5045
result_rows[717]   M7     242.256        3785
result_rows[718]   M5     242.364        5049
result_rows[719]   M7     242.448        3788
result_rows[720]   M5     242.556        5053
result_rows[721]   M7     242.640        3791
result_rows[722]   M5     242.748        5057
result_rows[723]   M7     242.832        3794
result_rows[724]   M5     242.940        5061
result_rows[725]   M7     243.024        3797
result_rows[726]   M5     243.132        5065
result_rows[727]   M7     243.216        3800
result_rows[728]   M5     243.324        5069
result_rows[729]   M7     243.408        3803
result_rows[730]   M5     243.516        5073
result_rows[731]   M7     243.600        3806
result_rows[732]   M5     243.708        5077
result_rows[733]   M7     243.792        3809
result_rows[734]   M5     243.900        5081
result_rows[735]   M7     243.984        3812
result_rows[736]   M5     244.092        5085
result_rows[737]   M7     244.176        3815
result_rows[738]   M5     244.284        5089
result_rows[739]   M7     244.368        3818
result_rows[740]   M5     244.476        5093
result_rows[741]   M7     244.560        3821
result_rows[742]   M5     244.668        5097
result_rows[743]   M7     244.752        3824
result_rows[744]   M5     244.860        5101
result_rows[745]   M7     244.944        3827
result_rows[746]   M5     245.052        5105
result_rows[747]   M7     245.136        3830
result_rows[748]   M5     245.244        5109
result_rows[749]   M7     245.328        3833
result_rows[750]   M5     245.436        5113
result_rows[751]   M7     245.520        3836
result_rows[752]   M5     245.628        5117
result_rows[753]   M7     245.712        3839
result_rows[754]   M5     245.820        5121
result_rows[755]   M7     245.904        3842
result_rows[756]   M5     246.012        5125
result_rows[757]   M7     246.096        3845
result_rows[758]   M5     246.204        5129
result_rows[759]   M7     246.288        3848
result_rows[760]   M5     246.396        5133
result_rows[761]   M7     246.480        3851
result_rows[762]   M5     246.588        5137
result_rows[763]   M7     246.672        3854
result_rows[764]   M5     246.780        5141
result_rows[765]   M7     246.864        3857
result_rows[766]   M5     246.972        5145
result_rows[767]   M7     247.056        3860
result_rows[768]   M5     247.164        5149
result_rows[769]   M7     247.248        3863
result_rows[770]   M5     247.356        5153
result_rows[771]   M7     247.440        3866
result_rows[772]   M5     247.548        5157
result_rows[773]   M7     247.632        3869
result_rows[774]   M5     247.740        5161
result_rows[775]   M7     247.824        3872
result_rows[776]   M5     247.932        5165
result_rows[777]   M7     248.016        3875
result_rows[778]   M5     248.124        5169
result_rows[779]   M7     248.208        3878
result_rows[780]   M5     248.316        5173
result_rows[781]   M7     248.400        3881
result_rows[782]   M5     248.508        5177
result_rows[783]   M7     248.592        3884
result_rows[784]   M5     248.700        5181
result_rows[785]   M7     248.784        3887
result_rows[786]   M5     248.892        5185
result_rows[787]   M7     248.976        3890
result_rows[788]   M5     249.084        5189
result_rows[789]   M7     249.168        3893
result_rows[790]   M5     249.276        5193
result_rows[791]   M7     249.360        3896
result_rows[792]   M5     249.468        5197
result_rows[793]   M7     249.552        3899
result_rows[794]   M5     249.660        5201
result_rows[795]   M7     249.744        3902
result_rows[796]   M5     249.852        5205
result_rows[797]   M7     249.936        3905
result_rows[798]   M5     250.044        5209
result_rows[799]   M7     250.128        3908
result_rows[800]   M5     250.236        5213
result_rows[801]   M7     250.320        3911
result_rows[802]   M5     250.428        5217
result_rows[803]   M7     250.512        3914
result_rows[804]   M5     250.620        5221
result_rows[805]   M7     250.704        3917
result_rows[806]   M5     250.812        5225
result_rows[807]   M7     250.896        3920
result_rows[808]   M5     251.004        5229
result_rows[809]   M7     251.088        3923
result_rows[810]   M5     251.196        5233
result_rows[811]   M7     251.280        3926
result_rows[812]   M5     251.388        5237
result_rows[813]   M7     251.472        3929
result_rows[814]   M5     251.580        5241
result_rows[815]   M7     251.664        3932
result_rows[816]   M5     251.772        5245
result_rows[817]   M7     251.856        3935
result_rows[818]   M5     251.964        5249
result_rows[819]   M7     252.048        3938
result_rows[820]   M5     252.156        5253
result_rows[821]   M7     252.240        3941
result_rows[822]   M5     252.348        5257
result_rows[823]   M7     252.432        3944
result_rows[824]   M5     252.540        5261
result_rows[825]   M7     252.624        3947
result_rows[826]   M5     252.732        5265
result_rows[827]   M7     252.816        3950
result_rows[828]   M5     252.924        5269
result_rows[829]   M7     253.008        3953
result_rows[830]   M5     253.116        5273
result_rows[831]   M7     253.200        3956
result_rows[832]   M5     253.308        5277
result_rows[833]   M7     253.392        3959
result_rows[834]   M5     253.500        5281
result_rows[835]   M7     253.584        3962
result_rows[836]   M5     253.692        5285
result_rows[837]   M7     253.776        3965
result_rows[838]   M5     253.884        5289
result_rows[839]   M7     253.968        3968
result_rows[840]   M5     254.076        5293
result_rows[841]   M7     254.160        3971
result_rows[842]   M5     254.268        5297
result_rows[843]   M7     254.352        3974
result_rows[844]   M5     254.460        5301
result_rows[845]   M7     254.544        3977
result_rows[846]   M5     254.652        5305
result_rows[847]   M7     254.736        3980
result_rows[848]   M5     254.844        5309
result_rows[849]   M7     254.928        3983
result_rows[850]   M5     255.036        5313
result_rows[851]   M7     255.120        3986
result_rows[852]   M5     255.228        5317
result_rows[853]   M7     255.312        3989
result_rows[854]   M5     255.420        5321
result_rows[855]   M7     255.504        3992
result_rows[856]   M5     255.612        5325
result_rows[857]   M7     255.696        3995
result_rows[858]   M5     255.804        5329
result_rows[859]   M7     255.888        3998
result_rows[860]   M5     255.996        5333
result_rows[861]   M7     256.080        4001
result_rows[862]   M5     256.188        5337
result_rows[863]   M7     256.272        4004
result_rows[864]   M5     256.380        5341
result_rows[865]   M7     256.464        4007
result_rows[866]   M5     256.572        5345
result_rows[867]   M7     256.656        4010
result_rows[868]   M5     256.764        5349
result_rows[869]   M7     256.848        4013
result_rows[870]   M5     256.956        5353
result_rows[871]   M7     257.040        4016
result_rows[872]   M5     257.148        5357
result_rows[873]   M7     257.232        4019
result_rows[874]   M5     257.340        5361
result_rows[875]   M7     257.424        4022
result_rows[876]   M5     257.532        5365
result_rows[877]   M7     257.616        4025
result_rows[878]   M5     257.724        5369
result_rows[879]   M7     257.808        4028
result_rows[880]   M5     257.916        5373
result_rows[881]   M7     258.000        4031
result_rows[882]   M5     258.108        5377
result_rows[883]   M7     258.192        4034
result_rows[884]   M5     258.300        5381
result_rows[885]   M7     258.384        4037
result_rows[886]   M5     258.492        5385
result_rows[887]   M7     258.576        4040
result_rows[888]   M5     258.684        5389
result_rows[889]   M7     258.768        4043
result_rows[890]   M5     258.876        5393
result_rows[891]   M7     258.960        4046
result_rows[892]   M5     259.068        5397
result_rows[893]   M7     259.152        4049
result_rows[894]   M5     259.260        5401
result_rows[895]   M7     259.344        4052
result_rows[896]   M5     259.452        5405
result_rows[897]   M7     259.536        4055
result_rows[898]   M5     259.644        5409
result_rows[899]   M7     259.728        4058
result_rows[900]   M5     259.836        5413
result_rows[901]   M7     259.920        4061
result_rows[902]   M5     260.028        5417
result_rows[903]   M7     260.112        4064
result_rows[904]   M5     260.220        5421
result_rows[905]   M7     260.304        4067
result_rows[906]   M5     260.412        5425
result_rows[907]   M7     260.496        4070
result_rows[908]   M5     260.604        5429
result_rows[909]   M7     260.688        4073
result_rows[910]   M5     260.796        5433
result_rows[911]   M7     260.880        4076
result_rows[912]   M5     260.988        5437
result_rows[913]   M7     261.072        4079
result_rows[914]   M5     261.180        5441
result_rows[915]   M7     261.264        4082
result_rows[916]   M5     261.372        5445
result_rows[917]   M7     261.456        4085
result_rows[918]   M5     261.564        5449
result_rows[919]   M7     261.648        4088
result_rows[920]   M5     261.756        5453
result_rows[921]   M7     261.840        4091
result_rows[922]   M5     261.948        5457
result_rows[923]   M7     262.032        4094
result_rows[924]   M5     262.140        5461
result_rows[925]   M7     262.224        4097
result_rows[926]   M5     262.332        5465
result_rows[927]   M7     262.416        4100
result_rows[928]   M5     262.524        5469
result_rows[929]   M7     262.608        4103
result_rows[930]   M5     262.716        5473
result_rows[931]   M7     262.800        4106
result_rows[932]   M5     262.908        5477
result_rows[933]   M7     262.992        4109
result_rows[934]   M5     263.100        5481
result_rows[935]   M7     263.184        4112
result_rows[936]   M5     263.292        5485
result_rows[937]   M7     263.376        4115
result_rows[938]   M5     263.484        5489
result_rows[939]   M7     263.568        4118
result_rows[940]   M5     263.676        5493
result_rows[941]   M7     263.760        4121
result_rows[942]   M5     263.868        5497
result_rows[943]   M7     263.952        4124
result_rows[944]   M5     264.060        5501
result_rows[945]   M7     264.144        4127
result_rows[946]   M5     264.252        5505
result_rows[947]   M7     264.336        4130
result_rows[948]   M5     264.444        5509
result_rows[949]   M7     264.528        4133
result_rows[950]   M5     264.636        5513
result_rows[951]   M7     264.720        4136
result_rows[952]   M5     264.828        5517
result_rows[953]   M7     264.912        4139
result_rows[954]   M5     265.020        5521
result_rows[955]   M7     265.104        4142
result_rows[956]   M5     265.212        5525
result_rows[957]   M7     265.296        4145
result_rows[958]   M5     265.404        5529
result_rows[959]   M7     265.488        4148
result_rows[960]   M5     265.596        5533
result_rows[961]   M7     265.680        4151
result_rows[962]   M5     265.788        5537
result_rows[963]   M7     265.872        4154
result_rows[964]   M5     265.980        5541
result_rows[965]   M7     266.064        4157
result_rows[966]   M5     266.172        5545
result_rows[967]   M7     266.256        4160
result_rows[968]   M5     266.364        5549
result_rows[969]   M7     266.448        4163
result_rows[970]   M5     266.556        5553
result_rows[971]   M7     266.640        4166
result_rows[972]   M5     266.748        5557
result_rows[973]   M7     266.832        4169
result_rows[974]   M5     266.940        5561
result_rows[975]   M7     267.024        4172
result_rows[976]   M5     267.132        5565
result_rows[977]   M7     267.216        4175
result_rows[978]   M5     267.324        5569
result_rows[979]   M7     267.408        4178
result_rows[980]   M5     267.516        5573
result_rows[981]   M7     267.600        4181
result_rows[982]   M5     267.708        5577
result_rows[983]   M7     267.792        4184
result_rows[984]   M5     267.900        5581
result_rows[985]   M7     267.984        4187
result_rows[986]   M5     268.092        5585
result_rows[987]   M7     268.176        4190
result_rows[988]   M5     268.284        5589
result_rows[989]   M7     268.368        4193
result_rows[990]   M5     268.476        5593
result_rows[991]   M7     268.560        4196
result_rows[992]   M5     268.668        5597
result_rows[993]   M7     268.752        4199
result_rows[994]   M5     268.860        5601
result_rows[995]   M7     268.944        4202
result_rows[996]   M5     269.052        5605
result_rows[997]   M7     269.136        4205
result_rows[998]   M5     269.244        5609
result_rows[999]   M7     269.328        4208
result_rows[1000]  M5     269.436        5613
result_rows[1001]  M7     269.520        4211
result_rows[1002]  M5     269.628        5617
result_rows[1003]  M7     269.712        4214
result_rows[1004]  M5     269.820        5621
result_rows[1005]  M7     269.904        4217
result_rows[1006]  M5     270.012        5625
result_rows[1007]  M7     270.096        4220
result_rows[1008]  M5     270.204        5629
result_rows[1009]  M7     270.288        4223
result_rows[1010]  M5     270.396        5633
result_rows[1011]  M7     270.480        4226
result_rows[1012]  M5     270.588        5637
result_rows[1013]  M7     270.672        4229
result_rows[1014]  M5     270.780        5641
result_rows[1015]  M7     270.864        4232
result_rows[1016]  M5     270.972        5645
result_rows[1017]  M7     271.056        4235
result_rows[1018]  M5     271.164        5649
result_rows[1019]  M7     271.248        4238
result_rows[1020]  M5     271.356        5653
result_rows[1021]  M7     271.440        4241
result_rows[1022]  M5     271.548        5657
result_rows[1023]  M7     271.632        4244
=================  =====  =============  =====
