.. Written by scripts/pin_orders from the layout of commit f6f197d (run S16). Do not edit.

South edge pin order
====================

The south edge of ``sjp_top`` faces the scan unit. It holds 1,231 signal pins, listed from its west end as placed in the layout of commit f6f197d (run S16). A position is the pin's centre in um from the west end of the die, and a track is the index of the pin's track on its layer, counted from the origin of that layer's track grid (M5 from 0.012 um every 0.048 um, M7 from 0.016 um every 0.064 um).

==================  =====  =============  =====
Pin                 Layer  Position (um)  Track
==================  =====  =============  =====
scan_en             M5     165.276        3443
scan_in[0]          M7     165.392        2584
scan_out[0]         M5     165.468        3447
scan_in[1]          M7     165.584        2587
scan_out[1]         M5     165.660        3451
scan_in[2]          M7     165.776        2590
scan_out[2]         M5     165.852        3455
scan_in[3]          M7     165.968        2593
scan_out[3]         M5     166.044        3459
scan_in[4]          M7     166.160        2596
scan_out[4]         M5     166.236        3463
scan_in[5]          M7     166.352        2599
scan_out[5]         M5     166.428        3467
scan_in[6]          M7     166.544        2602
scan_out[6]         M5     166.620        3471
scan_in[7]          M7     166.736        2605
scan_out[7]         M5     166.812        3475
scan_in[8]          M7     166.928        2608
scan_out[8]         M5     167.004        3479
scan_in[9]          M7     167.120        2611
scan_out[9]         M5     167.196        3483
scan_in[10]         M7     167.312        2614
scan_out[10]        M5     167.388        3487
scan_in[11]         M7     167.504        2617
scan_out[11]        M5     167.580        3491
scan_in[12]         M7     167.696        2620
scan_out[12]        M5     167.772        3495
scan_in[13]         M7     167.888        2623
scan_out[13]        M5     167.964        3499
scan_in[14]         M7     168.080        2626
scan_out[14]        M5     168.156        3503
scan_in[15]         M7     168.272        2629
scan_out[15]        M5     168.348        3507
scan_in[16]         M7     168.464        2632
scan_out[16]        M5     168.540        3511
scan_in[17]         M7     168.656        2635
scan_out[17]        M5     168.732        3515
scan_in[18]         M7     168.848        2638
scan_out[18]        M5     168.924        3519
scan_in[19]         M7     169.040        2641
scan_out[19]        M5     169.116        3523
scan_in[20]         M7     169.232        2644
scan_out[20]        M5     169.308        3527
probe_key0[0]       M5     171.516        3573
probe_key0[1]       M7     171.600        2681
probe_key0[2]       M5     171.708        3577
probe_key0[3]       M7     171.792        2684
probe_key0[4]       M5     171.900        3581
probe_key0[5]       M7     171.984        2687
probe_key0[6]       M5     172.092        3585
probe_key0[7]       M7     172.176        2690
probe_key0[8]       M5     172.284        3589
probe_key0[9]       M7     172.368        2693
probe_key0[10]      M5     172.476        3593
probe_key0[11]      M7     172.560        2696
probe_key0[12]      M5     172.668        3597
probe_key0[13]      M7     172.752        2699
probe_key0[14]      M5     172.860        3601
probe_key0[15]      M7     172.944        2702
probe_key0[16]      M5     173.052        3605
probe_key0[17]      M7     173.136        2705
probe_key0[18]      M5     173.244        3609
probe_key0[19]      M7     173.328        2708
probe_key0[20]      M5     173.436        3613
probe_key0[21]      M7     173.520        2711
probe_key0[22]      M5     173.628        3617
probe_key0[23]      M7     173.712        2714
probe_key0[24]      M5     173.820        3621
probe_key0[25]      M7     173.904        2717
probe_key0[26]      M5     174.012        3625
probe_key0[27]      M7     174.096        2720
probe_key0[28]      M5     174.204        3629
probe_key0[29]      M7     174.288        2723
probe_key0[30]      M5     174.396        3633
probe_key0[31]      M7     174.480        2726
probe_key0[32]      M5     174.588        3637
probe_key0[33]      M7     174.672        2729
probe_key0[34]      M5     174.780        3641
probe_key0[35]      M7     174.864        2732
probe_key0[36]      M5     174.972        3645
probe_key0[37]      M7     175.056        2735
probe_key0[38]      M5     175.164        3649
probe_key0[39]      M7     175.248        2738
probe_key0[40]      M5     175.356        3653
probe_key0[41]      M7     175.440        2741
probe_key0[42]      M5     175.548        3657
probe_key0[43]      M7     175.632        2744
probe_key0[44]      M5     175.740        3661
probe_key0[45]      M7     175.824        2747
probe_key0[46]      M5     175.932        3665
probe_key0[47]      M7     176.016        2750
probe_key0[48]      M5     176.124        3669
probe_key0[49]      M7     176.208        2753
probe_key0[50]      M5     176.316        3673
probe_key0[51]      M7     176.400        2756
probe_key0[52]      M5     176.508        3677
probe_key0[53]      M7     176.592        2759
probe_key0[54]      M5     176.700        3681
probe_key0[55]      M7     176.784        2762
probe_key0[56]      M5     176.892        3685
probe_key0[57]      M7     176.976        2765
probe_key0[58]      M5     177.084        3689
probe_key0[59]      M7     177.168        2768
probe_key0[60]      M5     177.276        3693
probe_key0[61]      M7     177.360        2771
probe_key0[62]      M5     177.468        3697
probe_key0[63]      M7     177.552        2774
probe_key0[64]      M5     177.660        3701
probe_key0[65]      M7     177.744        2777
probe_key0[66]      M5     177.852        3705
probe_key0[67]      M7     177.936        2780
probe_key0[68]      M5     178.044        3709
probe_key0[69]      M7     178.128        2783
probe_key0[70]      M5     178.236        3713
probe_key0[71]      M7     178.320        2786
probe_key0[72]      M5     178.428        3717
probe_key0[73]      M7     178.512        2789
probe_key0[74]      M5     178.620        3721
probe_key0[75]      M7     178.704        2792
probe_key0[76]      M5     178.812        3725
probe_key0[77]      M7     178.896        2795
probe_key0[78]      M5     179.004        3729
probe_key0[79]      M7     179.088        2798
probe_key0[80]      M5     179.196        3733
probe_key0[81]      M7     179.280        2801
probe_key0[82]      M5     179.388        3737
probe_key0[83]      M7     179.472        2804
probe_key0[84]      M5     179.580        3741
probe_key0[85]      M7     179.664        2807
probe_key0[86]      M5     179.772        3745
probe_key0[87]      M7     179.856        2810
probe_key0[88]      M5     179.964        3749
probe_key0[89]      M7     180.048        2813
probe_key0[90]      M5     180.156        3753
probe_key0[91]      M7     180.240        2816
probe_key0[92]      M5     180.348        3757
probe_key0[93]      M7     180.432        2819
probe_key0[94]      M5     180.540        3761
probe_key0[95]      M7     180.624        2822
probe_key0[96]      M5     180.732        3765
probe_key0[97]      M7     180.816        2825
probe_key0[98]      M5     180.924        3769
probe_key0[99]      M7     181.008        2828
probe_key0[100]     M5     181.116        3773
probe_key0[101]     M7     181.200        2831
probe_key0[102]     M5     181.308        3777
probe_key0[103]     M7     181.392        2834
probe_key0[104]     M5     181.500        3781
probe_key0[105]     M7     181.584        2837
probe_key0[106]     M5     181.692        3785
probe_key0[107]     M7     181.776        2840
probe_key0[108]     M5     181.884        3789
probe_key0[109]     M7     181.968        2843
probe_key0[110]     M5     182.076        3793
probe_key0[111]     M7     182.160        2846
probe_key0[112]     M5     182.268        3797
probe_key0[113]     M7     182.352        2849
probe_key0[114]     M5     182.460        3801
probe_key0[115]     M7     182.544        2852
probe_key0[116]     M5     182.652        3805
probe_key0[117]     M7     182.736        2855
probe_key0[118]     M5     182.844        3809
probe_key0[119]     M7     182.928        2858
probe_key0[120]     M5     183.036        3813
probe_key0[121]     M7     183.120        2861
probe_key0[122]     M5     183.228        3817
probe_key0[123]     M7     183.312        2864
probe_key0[124]     M5     183.420        3821
probe_key0[125]     M7     183.504        2867
probe_key0[126]     M5     183.612        3825
probe_key0[127]     M7     183.696        2870
probe_key0[128]     M5     183.804        3829
probe_key0[129]     M7     183.888        2873
probe_key0[130]     M5     183.996        3833
probe_key0[131]     M7     184.080        2876
probe_key0[132]     M5     184.188        3837
probe_key0[133]     M7     184.272        2879
probe_key0[134]     M5     184.380        3841
probe_key0[135]     M7     184.464        2882
probe_key0[136]     M5     184.572        3845
probe_key0[137]     M7     184.656        2885
probe_key0[138]     M5     184.764        3849
probe_key0[139]     M7     184.848        2888
probe_key0[140]     M5     184.956        3853
probe_key0[141]     M7     185.040        2891
probe_key0[142]     M5     185.148        3857
probe_key0[143]     M7     185.232        2894
probe_key0[144]     M5     185.340        3861
probe_key0[145]     M7     185.424        2897
probe_key0[146]     M5     185.532        3865
probe_key0[147]     M7     185.616        2900
probe_key0[148]     M5     185.724        3869
probe_key0[149]     M7     185.808        2903
probe_key0[150]     M5     185.916        3873
probe_key0[151]     M7     186.000        2906
probe_key0[152]     M5     186.108        3877
probe_key0[153]     M7     186.192        2909
probe_key0[154]     M5     186.300        3881
probe_key0[155]     M7     186.384        2912
probe_key0[156]     M5     186.492        3885
probe_key0[157]     M7     186.576        2915
probe_key0[158]     M5     186.684        3889
probe_key0[159]     M7     186.768        2918
probe_key0[160]     M5     186.876        3893
probe_key0[161]     M7     186.960        2921
probe_key0[162]     M5     187.068        3897
probe_key0[163]     M7     187.152        2924
probe_key0[164]     M5     187.260        3901
probe_key0[165]     M7     187.344        2927
probe_key0[166]     M5     187.452        3905
probe_key0[167]     M7     187.536        2930
probe_key0[168]     M5     187.644        3909
probe_key0[169]     M7     187.728        2933
probe_key0[170]     M5     187.836        3913
probe_key0[171]     M7     187.920        2936
probe_key0[172]     M5     188.028        3917
probe_key0[173]     M7     188.112        2939
probe_key0[174]     M5     188.220        3921
probe_key0[175]     M7     188.304        2942
probe_key0[176]     M5     188.412        3925
probe_key0[177]     M7     188.496        2945
probe_key0[178]     M5     188.604        3929
probe_key0[179]     M7     188.688        2948
probe_key0[180]     M5     188.796        3933
probe_key0[181]     M7     188.880        2951
probe_key0[182]     M5     188.988        3937
probe_key0[183]     M7     189.072        2954
probe_key0[184]     M5     189.180        3941
probe_key0[185]     M7     189.264        2957
probe_key0[186]     M5     189.372        3945
probe_key0[187]     M7     189.456        2960
probe_key0[188]     M5     189.564        3949
probe_key0[189]     M7     189.648        2963
probe_key0[190]     M5     189.756        3953
probe_key0[191]     M7     189.840        2966
probe_key0[192]     M5     189.948        3957
probe_key0[193]     M7     190.032        2969
probe_key0[194]     M5     190.140        3961
probe_key0[195]     M7     190.224        2972
probe_key0[196]     M5     190.332        3965
probe_key0[197]     M7     190.416        2975
probe_key0[198]     M5     190.524        3969
probe_key0[199]     M7     190.608        2978
probe_key0[200]     M5     190.716        3973
probe_key0[201]     M7     190.800        2981
probe_key0[202]     M5     190.908        3977
probe_key0[203]     M7     190.992        2984
probe_key0[204]     M5     191.100        3981
probe_key0[205]     M7     191.184        2987
probe_key0[206]     M5     191.292        3985
probe_key0[207]     M7     191.376        2990
probe_key0[208]     M5     191.484        3989
probe_key0[209]     M7     191.568        2993
probe_key0[210]     M5     191.676        3993
probe_key0[211]     M7     191.760        2996
probe_key0[212]     M5     191.868        3997
probe_key0[213]     M7     191.952        2999
probe_key0[214]     M5     192.060        4001
probe_key0[215]     M7     192.144        3002
probe_key0[216]     M5     192.252        4005
probe_key0[217]     M7     192.336        3005
probe_key0[218]     M5     192.444        4009
probe_key0[219]     M7     192.528        3008
probe_key0[220]     M5     192.636        4013
probe_key0[221]     M7     192.720        3011
probe_key0[222]     M5     192.828        4017
probe_key0[223]     M7     192.912        3014
probe_key0[224]     M5     193.020        4021
probe_key0[225]     M7     193.104        3017
probe_key0[226]     M5     193.212        4025
probe_key0[227]     M7     193.296        3020
probe_key0[228]     M5     193.404        4029
probe_key0[229]     M7     193.488        3023
probe_key0[230]     M5     193.596        4033
probe_key0[231]     M7     193.680        3026
probe_key0[232]     M5     193.788        4037
probe_key0[233]     M7     193.872        3029
probe_key0[234]     M5     193.980        4041
probe_key0[235]     M7     194.064        3032
probe_key0[236]     M5     194.172        4045
probe_key0[237]     M7     194.256        3035
probe_key0[238]     M5     194.364        4049
probe_key0[239]     M7     194.448        3038
probe_key0[240]     M5     194.556        4053
probe_key0[241]     M7     194.640        3041
probe_key0[242]     M5     194.748        4057
probe_key0[243]     M7     194.832        3044
probe_key0[244]     M5     194.940        4061
probe_key0[245]     M7     195.024        3047
probe_key0[246]     M5     195.132        4065
probe_key0[247]     M7     195.216        3050
probe_key0[248]     M5     195.324        4069
probe_key0[249]     M7     195.408        3053
probe_key0[250]     M5     195.516        4073
probe_key0[251]     M7     195.600        3056
probe_key0[252]     M5     195.708        4077
probe_key0[253]     M7     195.792        3059
probe_key0[254]     M5     195.900        4081
probe_key0[255]     M7     195.984        3062
probe_key1[0]       M5     196.092        4085
probe_key1[1]       M7     196.176        3065
probe_key1[2]       M5     196.284        4089
probe_key1[3]       M7     196.368        3068
probe_key1[4]       M5     196.476        4093
probe_key1[5]       M7     196.560        3071
probe_key1[6]       M5     196.668        4097
probe_key1[7]       M7     196.752        3074
probe_key1[8]       M5     196.860        4101
probe_key1[9]       M7     196.944        3077
probe_key1[10]      M5     197.052        4105
probe_key1[11]      M7     197.136        3080
probe_key1[12]      M5     197.244        4109
probe_key1[13]      M7     197.328        3083
probe_key1[14]      M5     197.436        4113
probe_key1[15]      M7     197.520        3086
probe_key1[16]      M5     197.628        4117
probe_key1[17]      M7     197.712        3089
probe_key1[18]      M5     197.820        4121
probe_key1[19]      M7     197.904        3092
probe_key1[20]      M5     198.012        4125
probe_key1[21]      M7     198.096        3095
probe_key1[22]      M5     198.204        4129
probe_key1[23]      M7     198.288        3098
probe_key1[24]      M5     198.396        4133
probe_key1[25]      M7     198.480        3101
probe_key1[26]      M5     198.588        4137
probe_key1[27]      M7     198.672        3104
probe_key1[28]      M5     198.780        4141
probe_key1[29]      M7     198.864        3107
probe_key1[30]      M5     198.972        4145
probe_key1[31]      M7     199.056        3110
probe_key1[32]      M5     199.164        4149
probe_key1[33]      M7     199.248        3113
probe_key1[34]      M5     199.356        4153
probe_key1[35]      M7     199.440        3116
probe_key1[36]      M5     199.548        4157
probe_key1[37]      M7     199.632        3119
probe_key1[38]      M5     199.740        4161
probe_key1[39]      M7     199.824        3122
probe_key1[40]      M5     199.932        4165
probe_key1[41]      M7     200.016        3125
probe_key1[42]      M5     200.124        4169
probe_key1[43]      M7     200.208        3128
probe_key1[44]      M5     200.316        4173
probe_key1[45]      M7     200.400        3131
probe_key1[46]      M5     200.508        4177
probe_key1[47]      M7     200.592        3134
probe_key1[48]      M5     200.700        4181
probe_key1[49]      M7     200.784        3137
probe_key1[50]      M5     200.892        4185
probe_key1[51]      M7     200.976        3140
probe_key1[52]      M5     201.084        4189
probe_key1[53]      M7     201.168        3143
probe_key1[54]      M5     201.276        4193
probe_key1[55]      M7     201.360        3146
probe_key1[56]      M5     201.468        4197
probe_key1[57]      M7     201.552        3149
probe_key1[58]      M5     201.660        4201
probe_key1[59]      M7     201.744        3152
probe_key1[60]      M5     201.852        4205
probe_key1[61]      M7     201.936        3155
probe_key1[62]      M5     202.044        4209
probe_key1[63]      M7     202.128        3158
probe_key1[64]      M5     202.236        4213
probe_key1[65]      M7     202.320        3161
probe_key1[66]      M5     202.428        4217
probe_key1[67]      M7     202.512        3164
probe_key1[68]      M5     202.620        4221
probe_key1[69]      M7     202.704        3167
probe_key1[70]      M5     202.812        4225
probe_key1[71]      M7     202.896        3170
probe_key1[72]      M5     203.004        4229
probe_key1[73]      M7     203.088        3173
probe_key1[74]      M5     203.196        4233
probe_key1[75]      M7     203.280        3176
probe_key1[76]      M5     203.388        4237
probe_key1[77]      M7     203.472        3179
probe_key1[78]      M5     203.580        4241
probe_key1[79]      M7     203.664        3182
probe_key1[80]      M5     203.772        4245
probe_key1[81]      M7     203.856        3185
probe_key1[82]      M5     203.964        4249
probe_key1[83]      M7     204.048        3188
probe_key1[84]      M5     204.156        4253
probe_key1[85]      M7     204.240        3191
probe_key1[86]      M5     204.348        4257
probe_key1[87]      M7     204.432        3194
probe_key1[88]      M5     204.540        4261
probe_key1[89]      M7     204.624        3197
probe_key1[90]      M5     204.732        4265
probe_key1[91]      M7     204.816        3200
probe_key1[92]      M5     204.924        4269
probe_key1[93]      M7     205.008        3203
probe_key1[94]      M5     205.116        4273
probe_key1[95]      M7     205.200        3206
probe_key1[96]      M5     205.308        4277
probe_key1[97]      M7     205.392        3209
probe_key1[98]      M5     205.500        4281
probe_key1[99]      M7     205.584        3212
probe_key1[100]     M5     205.692        4285
probe_key1[101]     M7     205.776        3215
probe_key1[102]     M5     205.884        4289
probe_key1[103]     M7     205.968        3218
probe_key1[104]     M5     206.076        4293
probe_key1[105]     M7     206.160        3221
probe_key1[106]     M5     206.268        4297
probe_key1[107]     M7     206.352        3224
probe_key1[108]     M5     206.460        4301
probe_key1[109]     M7     206.544        3227
probe_key1[110]     M5     206.652        4305
probe_key1[111]     M7     206.736        3230
probe_key1[112]     M5     206.844        4309
probe_key1[113]     M7     206.928        3233
probe_key1[114]     M5     207.036        4313
probe_key1[115]     M7     207.120        3236
probe_key1[116]     M5     207.228        4317
probe_key1[117]     M7     207.312        3239
probe_key1[118]     M5     207.420        4321
probe_key1[119]     M7     207.504        3242
probe_key1[120]     M5     207.612        4325
probe_key1[121]     M7     207.696        3245
probe_key1[122]     M5     207.804        4329
probe_key1[123]     M7     207.888        3248
probe_key1[124]     M5     207.996        4333
probe_key1[125]     M7     208.080        3251
probe_key1[126]     M5     208.188        4337
probe_key1[127]     M7     208.272        3254
probe_key1[128]     M5     208.380        4341
probe_key1[129]     M7     208.464        3257
probe_key1[130]     M5     208.572        4345
probe_key1[131]     M7     208.656        3260
probe_key1[132]     M5     208.764        4349
probe_key1[133]     M7     208.848        3263
probe_key1[134]     M5     208.956        4353
probe_key1[135]     M7     209.040        3266
probe_key1[136]     M5     209.148        4357
probe_key1[137]     M7     209.232        3269
probe_key1[138]     M5     209.340        4361
probe_key1[139]     M7     209.424        3272
probe_key1[140]     M5     209.532        4365
probe_key1[141]     M7     209.616        3275
probe_key1[142]     M5     209.724        4369
probe_key1[143]     M7     209.808        3278
probe_key1[144]     M5     209.916        4373
probe_key1[145]     M7     210.000        3281
probe_key1[146]     M5     210.108        4377
probe_key1[147]     M7     210.192        3284
probe_key1[148]     M5     210.300        4381
probe_key1[149]     M7     210.384        3287
probe_key1[150]     M5     210.492        4385
probe_key1[151]     M7     210.576        3290
probe_key1[152]     M5     210.684        4389
probe_key1[153]     M7     210.768        3293
probe_key1[154]     M5     210.876        4393
probe_key1[155]     M7     210.960        3296
probe_key1[156]     M5     211.068        4397
probe_key1[157]     M7     211.152        3299
probe_key1[158]     M5     211.260        4401
probe_key1[159]     M7     211.344        3302
probe_key1[160]     M5     211.452        4405
probe_key1[161]     M7     211.536        3305
probe_key1[162]     M5     211.644        4409
probe_key1[163]     M7     211.728        3308
probe_key1[164]     M5     211.836        4413
probe_key1[165]     M7     211.920        3311
probe_key1[166]     M5     212.028        4417
probe_key1[167]     M7     212.112        3314
probe_key1[168]     M5     212.220        4421
probe_key1[169]     M7     212.304        3317
probe_key1[170]     M5     212.412        4425
probe_key1[171]     M7     212.496        3320
probe_key1[172]     M5     212.604        4429
probe_key1[173]     M7     212.688        3323
probe_key1[174]     M5     212.796        4433
probe_key1[175]     M7     212.880        3326
probe_key1[176]     M5     212.988        4437
probe_key1[177]     M7     213.072        3329
probe_key1[178]     M5     213.180        4441
probe_key1[179]     M7     213.264        3332
probe_key1[180]     M5     213.372        4445
probe_key1[181]     M7     213.456        3335
probe_key1[182]     M5     213.564        4449
probe_key1[183]     M7     213.648        3338
probe_key1[184]     M5     213.756        4453
probe_key1[185]     M7     213.840        3341
probe_key1[186]     M5     213.948        4457
probe_key1[187]     M7     214.032        3344
probe_key1[188]     M5     214.140        4461
probe_key1[189]     M7     214.224        3347
probe_key1[190]     M5     214.332        4465
probe_key1[191]     M7     214.416        3350
probe_key1[192]     M5     214.524        4469
probe_key1[193]     M7     214.608        3353
probe_key1[194]     M5     214.716        4473
probe_key1[195]     M7     214.800        3356
probe_key1[196]     M5     214.908        4477
probe_key1[197]     M7     214.992        3359
probe_key1[198]     M5     215.100        4481
probe_key1[199]     M7     215.184        3362
probe_key1[200]     M5     215.292        4485
probe_key1[201]     M7     215.376        3365
probe_key1[202]     M5     215.484        4489
probe_key1[203]     M7     215.568        3368
probe_key1[204]     M5     215.676        4493
probe_key1[205]     M7     215.760        3371
probe_key1[206]     M5     215.868        4497
probe_key1[207]     M7     215.952        3374
probe_key1[208]     M5     216.060        4501
probe_key1[209]     M7     216.144        3377
probe_key1[210]     M5     216.252        4505
probe_key1[211]     M7     216.336        3380
probe_key1[212]     M5     216.444        4509
probe_key1[213]     M7     216.528        3383
probe_key1[214]     M5     216.636        4513
probe_key1[215]     M7     216.720        3386
probe_key1[216]     M5     216.828        4517
probe_key1[217]     M7     216.912        3389
probe_key1[218]     M5     217.020        4521
probe_key1[219]     M7     217.104        3392
probe_key1[220]     M5     217.212        4525
probe_key1[221]     M7     217.296        3395
probe_key1[222]     M5     217.404        4529
probe_key1[223]     M7     217.488        3398
probe_key1[224]     M5     217.596        4533
probe_key1[225]     M7     217.680        3401
probe_key1[226]     M5     217.788        4537
probe_key1[227]     M7     217.872        3404
probe_key1[228]     M5     217.980        4541
probe_key1[229]     M7     218.064        3407
probe_key1[230]     M5     218.172        4545
probe_key1[231]     M7     218.256        3410
probe_key1[232]     M5     218.364        4549
probe_key1[233]     M7     218.448        3413
probe_key1[234]     M5     218.556        4553
probe_key1[235]     M7     218.640        3416
probe_key1[236]     M5     218.748        4557
probe_key1[237]     M7     218.832        3419
probe_key1[238]     M5     218.940        4561
probe_key1[239]     M7     219.024        3422
probe_key1[240]     M5     219.132        4565
probe_key1[241]     M7     219.216        3425
probe_key1[242]     M5     219.324        4569
probe_key1[243]     M7     219.408        3428
probe_key1[244]     M5     219.516        4573
probe_key1[245]     M7     219.600        3431
probe_key1[246]     M5     219.708        4577
probe_key1[247]     M7     219.792        3434
probe_key1[248]     M5     219.900        4581
probe_key1[249]     M7     219.984        3437
probe_key1[250]     M5     220.092        4585
probe_key1[251]     M7     220.176        3440
probe_key1[252]     M5     220.284        4589
probe_key1[253]     M7     220.368        3443
probe_key1[254]     M5     220.476        4593
probe_key1[255]     M7     220.560        3446
probe_valid         M5     220.668        4597
probe_ready         M7     220.752        3449
probe_row_base[0]   M5     220.860        4601
probe_row_base[1]   M7     220.944        3452
probe_row_base[2]   M5     221.052        4605
probe_row_base[3]   M7     221.136        3455
probe_row_base[4]   M5     221.244        4609
probe_row_base[5]   M7     221.328        3458
probe_row_base[6]   M5     221.436        4613
probe_row_base[7]   M7     221.520        3461
probe_row_base[8]   M5     221.628        4617
probe_row_base[9]   M7     221.712        3464
probe_row_base[10]  M5     221.820        4621
probe_row_base[11]  M7     221.904        3467
probe_row_base[12]  M5     222.012        4625
probe_row_base[13]  M7     222.096        3470
probe_row_base[14]  M5     222.204        4629
probe_row_base[15]  M7     222.288        3473
probe_row_base[16]  M5     222.396        4633
probe_row_base[17]  M7     222.480        3476
probe_row_base[18]  M5     222.588        4637
probe_row_base[19]  M7     222.672        3479
probe_row_base[20]  M5     222.780        4641
probe_row_base[21]  M7     222.864        3482
probe_row_base[22]  M5     222.972        4645
probe_row_base[23]  M7     223.056        3485
probe_row_base[24]  M5     223.164        4649
probe_row_base[25]  M7     223.248        3488
probe_row_base[26]  M5     223.356        4653
probe_row_base[27]  M7     223.440        3491
probe_row_base[28]  M5     223.548        4657
probe_row_base[29]  M7     223.632        3494
probe_row_base[30]  M5     223.740        4661
probe_row_base[31]  M7     223.824        3497
probe_key3[0]       M5     223.932        4665
probe_key3[1]       M7     224.016        3500
probe_key3[2]       M5     224.124        4669
probe_key3[3]       M7     224.208        3503
probe_key3[4]       M5     224.316        4673
probe_key3[5]       M7     224.400        3506
probe_key3[6]       M5     224.508        4677
probe_key3[7]       M7     224.592        3509
probe_key3[8]       M5     224.700        4681
probe_key3[9]       M7     224.784        3512
probe_key3[10]      M5     224.892        4685
probe_key3[11]      M7     224.976        3515
probe_key3[12]      M5     225.084        4689
probe_key3[13]      M7     225.168        3518
probe_key3[14]      M5     225.276        4693
probe_key3[15]      M7     225.360        3521
probe_key3[16]      M5     225.468        4697
probe_key3[17]      M7     225.552        3524
probe_key3[18]      M5     225.660        4701
probe_key3[19]      M7     225.744        3527
probe_key3[20]      M5     225.852        4705
probe_key3[21]      M7     225.936        3530
probe_key3[22]      M5     226.044        4709
probe_key3[23]      M7     226.128        3533
probe_key3[24]      M5     226.236        4713
probe_key3[25]      M7     226.320        3536
probe_key3[26]      M5     226.428        4717
probe_key3[27]      M7     226.512        3539
probe_key3[28]      M5     226.620        4721
probe_key3[29]      M7     226.704        3542
probe_key3[30]      M5     226.812        4725
probe_key3[31]      M7     226.896        3545
probe_key3[32]      M5     227.004        4729
probe_key3[33]      M7     227.088        3548
probe_key3[34]      M5     227.196        4733
probe_key3[35]      M7     227.280        3551
probe_key3[36]      M5     227.388        4737
probe_key3[37]      M7     227.472        3554
probe_key3[38]      M5     227.580        4741
probe_key3[39]      M7     227.664        3557
probe_key3[40]      M5     227.772        4745
probe_key3[41]      M7     227.856        3560
probe_key3[42]      M5     227.964        4749
probe_key3[43]      M7     228.048        3563
probe_key3[44]      M5     228.156        4753
probe_key3[45]      M7     228.240        3566
probe_key3[46]      M5     228.348        4757
probe_key3[47]      M7     228.432        3569
probe_key3[48]      M5     228.540        4761
probe_key3[49]      M7     228.624        3572
probe_key3[50]      M5     228.732        4765
probe_key3[51]      M7     228.816        3575
probe_key3[52]      M5     228.924        4769
probe_key3[53]      M7     229.008        3578
probe_key3[54]      M5     229.116        4773
probe_key3[55]      M7     229.200        3581
probe_key3[56]      M5     229.308        4777
probe_key3[57]      M7     229.392        3584
probe_key3[58]      M5     229.500        4781
probe_key3[59]      M7     229.584        3587
probe_key3[60]      M5     229.692        4785
probe_key3[61]      M7     229.776        3590
probe_key3[62]      M5     229.884        4789
probe_key3[63]      M7     229.968        3593
probe_key3[64]      M5     230.076        4793
probe_key3[65]      M7     230.160        3596
probe_key3[66]      M5     230.268        4797
probe_key3[67]      M7     230.352        3599
probe_key3[68]      M5     230.460        4801
probe_key3[69]      M7     230.544        3602
probe_key3[70]      M5     230.652        4805
probe_key3[71]      M7     230.736        3605
probe_key3[72]      M5     230.844        4809
probe_key3[73]      M7     230.928        3608
probe_key3[74]      M5     231.036        4813
probe_key3[75]      M7     231.120        3611
probe_key3[76]      M5     231.228        4817
probe_key3[77]      M7     231.312        3614
probe_key3[78]      M5     231.420        4821
probe_key3[79]      M7     231.504        3617
probe_key3[80]      M5     231.612        4825
probe_key3[81]      M7     231.696        3620
probe_key3[82]      M5     231.804        4829
probe_key3[83]      M7     231.888        3623
probe_key3[84]      M5     231.996        4833
probe_key3[85]      M7     232.080        3626
probe_key3[86]      M5     232.188        4837
probe_key3[87]      M7     232.272        3629
probe_key3[88]      M5     232.380        4841
probe_key3[89]      M7     232.464        3632
probe_key3[90]      M5     232.572        4845
probe_key3[91]      M7     232.656        3635
probe_key3[92]      M5     232.764        4849
probe_key3[93]      M7     232.848        3638
probe_key3[94]      M5     232.956        4853
probe_key3[95]      M7     233.040        3641
probe_key3[96]      M5     233.148        4857
probe_key3[97]      M7     233.232        3644
probe_key3[98]      M5     233.340        4861
probe_key3[99]      M7     233.424        3647
probe_key3[100]     M5     233.532        4865
probe_key3[101]     M7     233.616        3650
probe_key3[102]     M5     233.724        4869
probe_key3[103]     M7     233.808        3653
probe_key3[104]     M5     233.916        4873
probe_key3[105]     M7     234.000        3656
probe_key3[106]     M5     234.108        4877
probe_key3[107]     M7     234.192        3659
probe_key3[108]     M5     234.300        4881
probe_key3[109]     M7     234.384        3662
probe_key3[110]     M5     234.492        4885
probe_key3[111]     M7     234.576        3665
probe_key3[112]     M5     234.684        4889
probe_key3[113]     M7     234.768        3668
probe_key3[114]     M5     234.876        4893
probe_key3[115]     M7     234.960        3671
probe_key3[116]     M5     235.068        4897
probe_key3[117]     M7     235.152        3674
probe_key3[118]     M5     235.260        4901
probe_key3[119]     M7     235.344        3677
probe_key3[120]     M5     235.452        4905
probe_key3[121]     M7     235.536        3680
probe_key3[122]     M5     235.644        4909
probe_key3[123]     M7     235.728        3683
probe_key3[124]     M5     235.836        4913
probe_key3[125]     M7     235.920        3686
probe_key3[126]     M5     236.028        4917
probe_key3[127]     M7     236.112        3689
probe_key3[128]     M5     236.220        4921
probe_key3[129]     M7     236.304        3692
probe_key3[130]     M5     236.412        4925
probe_key3[131]     M7     236.496        3695
probe_key3[132]     M5     236.604        4929
probe_key3[133]     M7     236.688        3698
probe_key3[134]     M5     236.796        4933
probe_key3[135]     M7     236.880        3701
probe_key3[136]     M5     236.988        4937
probe_key3[137]     M7     237.072        3704
probe_key3[138]     M5     237.180        4941
probe_key3[139]     M7     237.264        3707
probe_key3[140]     M5     237.372        4945
probe_key3[141]     M7     237.456        3710
probe_key3[142]     M5     237.564        4949
probe_key3[143]     M7     237.648        3713
probe_key3[144]     M5     237.756        4953
probe_key3[145]     M7     237.840        3716
probe_key3[146]     M5     237.948        4957
probe_key3[147]     M7     238.032        3719
probe_key3[148]     M5     238.140        4961
probe_key3[149]     M7     238.224        3722
probe_key3[150]     M5     238.332        4965
probe_key3[151]     M7     238.416        3725
probe_key3[152]     M5     238.524        4969
probe_key3[153]     M7     238.608        3728
probe_key3[154]     M5     238.716        4973
probe_key3[155]     M7     238.800        3731
probe_key3[156]     M5     238.908        4977
probe_key3[157]     M7     238.992        3734
probe_key3[158]     M5     239.100        4981
probe_key3[159]     M7     239.184        3737
probe_key3[160]     M5     239.292        4985
probe_key3[161]     M7     239.376        3740
probe_key3[162]     M5     239.484        4989
probe_key3[163]     M7     239.568        3743
probe_key3[164]     M5     239.676        4993
probe_key3[165]     M7     239.760        3746
probe_key3[166]     M5     239.868        4997
probe_key3[167]     M7     239.952        3749
probe_key3[168]     M5     240.060        5001
probe_key3[169]     M7     240.144        3752
probe_key3[170]     M5     240.252        5005
probe_key3[171]     M7     240.336        3755
probe_key3[172]     M5     240.444        5009
probe_key3[173]     M7     240.528        3758
probe_key3[174]     M5     240.636        5013
probe_key3[175]     M7     240.720        3761
probe_key3[176]     M5     240.828        5017
probe_key3[177]     M7     240.912        3764
probe_key3[178]     M5     241.020        5021
probe_key3[179]     M7     241.104        3767
probe_key3[180]     M5     241.212        5025
probe_key3[181]     M7     241.296        3770
probe_key3[182]     M5     241.404        5029
probe_key3[183]     M7     241.488        3773
probe_key3[184]     M5     241.596        5033
probe_key3[185]     M7     241.680        3776
probe_key3[186]     M5     241.788        5037
probe_key3[187]     M7     241.872        3779
probe_key3[188]     M5     241.980        5041
probe_key3[189]     M7     242.064        3782
probe_key3[190]     M5     242.172        5045
probe_key3[191]     M7     242.256        3785
probe_key3[192]     M5     242.364        5049
probe_key3[193]     M7     242.448        3788
probe_key3[194]     M5     242.556        5053
probe_key3[195]     M7     242.640        3791
probe_key3[196]     M5     242.748        5057
probe_key3[197]     M7     242.832        3794
probe_key3[198]     M5     242.940        5061
probe_key3[199]     M7     243.024        3797
probe_key3[200]     M5     243.132        5065
probe_key3[201]     M7     243.216        3800
probe_key3[202]     M5     243.324        5069
probe_key3[203]     M7     243.408        3803
probe_key3[204]     M5     243.516        5073
probe_key3[205]     M7     243.600        3806
probe_key3[206]     M5     243.708        5077
probe_key3[207]     M7     243.792        3809
probe_key3[208]     M5     243.900        5081
probe_key3[209]     M7     243.984        3812
probe_key3[210]     M5     244.092        5085
probe_key3[211]     M7     244.176        3815
probe_key3[212]     M5     244.284        5089
probe_key3[213]     M7     244.368        3818
probe_key3[214]     M5     244.476        5093
probe_key3[215]     M7     244.560        3821
probe_key3[216]     M5     244.668        5097
probe_key3[217]     M7     244.752        3824
probe_key3[218]     M5     244.860        5101
probe_key3[219]     M7     244.944        3827
probe_key3[220]     M5     245.052        5105
probe_key3[221]     M7     245.136        3830
probe_key3[222]     M5     245.244        5109
probe_key3[223]     M7     245.328        3833
probe_key3[224]     M5     245.436        5113
probe_key3[225]     M7     245.520        3836
probe_key3[226]     M5     245.628        5117
probe_key3[227]     M7     245.712        3839
probe_key3[228]     M5     245.820        5121
probe_key3[229]     M7     245.904        3842
probe_key3[230]     M5     246.012        5125
probe_key3[231]     M7     246.096        3845
probe_key3[232]     M5     246.204        5129
probe_key3[233]     M7     246.288        3848
probe_key3[234]     M5     246.396        5133
probe_key3[235]     M7     246.480        3851
probe_key3[236]     M5     246.588        5137
probe_key3[237]     M7     246.672        3854
probe_key3[238]     M5     246.780        5141
probe_key3[239]     M7     246.864        3857
probe_key3[240]     M5     246.972        5145
probe_key3[241]     M7     247.056        3860
probe_key3[242]     M5     247.164        5149
probe_key3[243]     M7     247.248        3863
probe_key3[244]     M5     247.356        5153
probe_key3[245]     M7     247.440        3866
probe_key3[246]     M5     247.548        5157
probe_key3[247]     M7     247.632        3869
probe_key3[248]     M5     247.740        5161
probe_key3[249]     M7     247.824        3872
probe_key3[250]     M5     247.932        5165
probe_key3[251]     M7     248.016        3875
probe_key3[252]     M5     248.124        5169
probe_key3[253]     M7     248.208        3878
probe_key3[254]     M5     248.316        5173
probe_key3[255]     M7     248.400        3881
probe_key2[0]       M5     248.508        5177
probe_key2[1]       M7     248.592        3884
probe_key2[2]       M5     248.700        5181
probe_key2[3]       M7     248.784        3887
probe_key2[4]       M5     248.892        5185
probe_key2[5]       M7     248.976        3890
probe_key2[6]       M5     249.084        5189
probe_key2[7]       M7     249.168        3893
probe_key2[8]       M5     249.276        5193
probe_key2[9]       M7     249.360        3896
probe_key2[10]      M5     249.468        5197
probe_key2[11]      M7     249.552        3899
probe_key2[12]      M5     249.660        5201
probe_key2[13]      M7     249.744        3902
probe_key2[14]      M5     249.852        5205
probe_key2[15]      M7     249.936        3905
probe_key2[16]      M5     250.044        5209
probe_key2[17]      M7     250.128        3908
probe_key2[18]      M5     250.236        5213
probe_key2[19]      M7     250.320        3911
probe_key2[20]      M5     250.428        5217
probe_key2[21]      M7     250.512        3914
probe_key2[22]      M5     250.620        5221
probe_key2[23]      M7     250.704        3917
probe_key2[24]      M5     250.812        5225
probe_key2[25]      M7     250.896        3920
probe_key2[26]      M5     251.004        5229
probe_key2[27]      M7     251.088        3923
probe_key2[28]      M5     251.196        5233
probe_key2[29]      M7     251.280        3926
probe_key2[30]      M5     251.388        5237
probe_key2[31]      M7     251.472        3929
probe_key2[32]      M5     251.580        5241
probe_key2[33]      M7     251.664        3932
probe_key2[34]      M5     251.772        5245
probe_key2[35]      M7     251.856        3935
probe_key2[36]      M5     251.964        5249
probe_key2[37]      M7     252.048        3938
probe_key2[38]      M5     252.156        5253
probe_key2[39]      M7     252.240        3941
probe_key2[40]      M5     252.348        5257
probe_key2[41]      M7     252.432        3944
probe_key2[42]      M5     252.540        5261
probe_key2[43]      M7     252.624        3947
probe_key2[44]      M5     252.732        5265
probe_key2[45]      M7     252.816        3950
probe_key2[46]      M5     252.924        5269
probe_key2[47]      M7     253.008        3953
probe_key2[48]      M5     253.116        5273
probe_key2[49]      M7     253.200        3956
probe_key2[50]      M5     253.308        5277
probe_key2[51]      M7     253.392        3959
probe_key2[52]      M5     253.500        5281
probe_key2[53]      M7     253.584        3962
probe_key2[54]      M5     253.692        5285
probe_key2[55]      M7     253.776        3965
probe_key2[56]      M5     253.884        5289
probe_key2[57]      M7     253.968        3968
probe_key2[58]      M5     254.076        5293
probe_key2[59]      M7     254.160        3971
probe_key2[60]      M5     254.268        5297
probe_key2[61]      M7     254.352        3974
probe_key2[62]      M5     254.460        5301
probe_key2[63]      M7     254.544        3977
probe_key2[64]      M5     254.652        5305
probe_key2[65]      M7     254.736        3980
probe_key2[66]      M5     254.844        5309
probe_key2[67]      M7     254.928        3983
probe_key2[68]      M5     255.036        5313
probe_key2[69]      M7     255.120        3986
probe_key2[70]      M5     255.228        5317
probe_key2[71]      M7     255.312        3989
probe_key2[72]      M5     255.420        5321
probe_key2[73]      M7     255.504        3992
probe_key2[74]      M5     255.612        5325
probe_key2[75]      M7     255.696        3995
probe_key2[76]      M5     255.804        5329
probe_key2[77]      M7     255.888        3998
probe_key2[78]      M5     255.996        5333
probe_key2[79]      M7     256.080        4001
probe_key2[80]      M5     256.188        5337
probe_key2[81]      M7     256.272        4004
probe_key2[82]      M5     256.380        5341
probe_key2[83]      M7     256.464        4007
probe_key2[84]      M5     256.572        5345
probe_key2[85]      M7     256.656        4010
probe_key2[86]      M5     256.764        5349
probe_key2[87]      M7     256.848        4013
probe_key2[88]      M5     256.956        5353
probe_key2[89]      M7     257.040        4016
probe_key2[90]      M5     257.148        5357
probe_key2[91]      M7     257.232        4019
probe_key2[92]      M5     257.340        5361
probe_key2[93]      M7     257.424        4022
probe_key2[94]      M5     257.532        5365
probe_key2[95]      M7     257.616        4025
probe_key2[96]      M5     257.724        5369
probe_key2[97]      M7     257.808        4028
probe_key2[98]      M5     257.916        5373
probe_key2[99]      M7     258.000        4031
probe_key2[100]     M5     258.108        5377
probe_key2[101]     M7     258.192        4034
probe_key2[102]     M5     258.300        5381
probe_key2[103]     M7     258.384        4037
probe_key2[104]     M5     258.492        5385
probe_key2[105]     M7     258.576        4040
probe_key2[106]     M5     258.684        5389
probe_key2[107]     M7     258.768        4043
probe_key2[108]     M5     258.876        5393
probe_key2[109]     M7     258.960        4046
probe_key2[110]     M5     259.068        5397
probe_key2[111]     M7     259.152        4049
probe_key2[112]     M5     259.260        5401
probe_key2[113]     M7     259.344        4052
probe_key2[114]     M5     259.452        5405
probe_key2[115]     M7     259.536        4055
probe_key2[116]     M5     259.644        5409
probe_key2[117]     M7     259.728        4058
probe_key2[118]     M5     259.836        5413
probe_key2[119]     M7     259.920        4061
probe_key2[120]     M5     260.028        5417
probe_key2[121]     M7     260.112        4064
probe_key2[122]     M5     260.220        5421
probe_key2[123]     M7     260.304        4067
probe_key2[124]     M5     260.412        5425
probe_key2[125]     M7     260.496        4070
probe_key2[126]     M5     260.604        5429
probe_key2[127]     M7     260.688        4073
probe_key2[128]     M5     260.796        5433
probe_key2[129]     M7     260.880        4076
probe_key2[130]     M5     260.988        5437
probe_key2[131]     M7     261.072        4079
probe_key2[132]     M5     261.180        5441
probe_key2[133]     M7     261.264        4082
probe_key2[134]     M5     261.372        5445
probe_key2[135]     M7     261.456        4085
probe_key2[136]     M5     261.564        5449
probe_key2[137]     M7     261.648        4088
probe_key2[138]     M5     261.756        5453
probe_key2[139]     M7     261.840        4091
probe_key2[140]     M5     261.948        5457
probe_key2[141]     M7     262.032        4094
probe_key2[142]     M5     262.140        5461
probe_key2[143]     M7     262.224        4097
probe_key2[144]     M5     262.332        5465
probe_key2[145]     M7     262.416        4100
probe_key2[146]     M5     262.524        5469
probe_key2[147]     M7     262.608        4103
probe_key2[148]     M5     262.716        5473
probe_key2[149]     M7     262.800        4106
probe_key2[150]     M5     262.908        5477
probe_key2[151]     M7     262.992        4109
probe_key2[152]     M5     263.100        5481
probe_key2[153]     M7     263.184        4112
probe_key2[154]     M5     263.292        5485
probe_key2[155]     M7     263.376        4115
probe_key2[156]     M5     263.484        5489
probe_key2[157]     M7     263.568        4118
probe_key2[158]     M5     263.676        5493
probe_key2[159]     M7     263.760        4121
probe_key2[160]     M5     263.868        5497
probe_key2[161]     M7     263.952        4124
probe_key2[162]     M5     264.060        5501
probe_key2[163]     M7     264.144        4127
probe_key2[164]     M5     264.252        5505
probe_key2[165]     M7     264.336        4130
probe_key2[166]     M5     264.444        5509
probe_key2[167]     M7     264.528        4133
probe_key2[168]     M5     264.636        5513
probe_key2[169]     M7     264.720        4136
probe_key2[170]     M5     264.828        5517
probe_key2[171]     M7     264.912        4139
probe_key2[172]     M5     265.020        5521
probe_key2[173]     M7     265.104        4142
probe_key2[174]     M5     265.212        5525
probe_key2[175]     M7     265.296        4145
probe_key2[176]     M5     265.404        5529
probe_key2[177]     M7     265.488        4148
probe_key2[178]     M5     265.596        5533
probe_key2[179]     M7     265.680        4151
probe_key2[180]     M5     265.788        5537
probe_key2[181]     M7     265.872        4154
probe_key2[182]     M5     265.980        5541
probe_key2[183]     M7     266.064        4157
probe_key2[184]     M5     266.172        5545
probe_key2[185]     M7     266.256        4160
probe_key2[186]     M5     266.364        5549
probe_key2[187]     M7     266.448        4163
probe_key2[188]     M5     266.556        5553
probe_key2[189]     M7     266.640        4166
probe_key2[190]     M5     266.748        5557
probe_key2[191]     M7     266.832        4169
probe_key2[192]     M5     266.940        5561
probe_key2[193]     M7     267.024        4172
probe_key2[194]     M5     267.132        5565
probe_key2[195]     M7     267.216        4175
probe_key2[196]     M5     267.324        5569
probe_key2[197]     M7     267.408        4178
probe_key2[198]     M5     267.516        5573
probe_key2[199]     M7     267.600        4181
probe_key2[200]     M5     267.708        5577
probe_key2[201]     M7     267.792        4184
probe_key2[202]     M5     267.900        5581
probe_key2[203]     M7     267.984        4187
probe_key2[204]     M5     268.092        5585
probe_key2[205]     M7     268.176        4190
probe_key2[206]     M5     268.284        5589
probe_key2[207]     M7     268.368        4193
probe_key2[208]     M5     268.476        5593
probe_key2[209]     M7     268.560        4196
probe_key2[210]     M5     268.668        5597
probe_key2[211]     M7     268.752        4199
probe_key2[212]     M5     268.860        5601
probe_key2[213]     M7     268.944        4202
probe_key2[214]     M5     269.052        5605
probe_key2[215]     M7     269.136        4205
probe_key2[216]     M5     269.244        5609
probe_key2[217]     M7     269.328        4208
probe_key2[218]     M5     269.436        5613
probe_key2[219]     M7     269.520        4211
probe_key2[220]     M5     269.628        5617
probe_key2[221]     M7     269.712        4214
probe_key2[222]     M5     269.820        5621
probe_key2[223]     M7     269.904        4217
probe_key2[224]     M5     270.012        5625
probe_key2[225]     M7     270.096        4220
probe_key2[226]     M5     270.204        5629
probe_key2[227]     M7     270.288        4223
probe_key2[228]     M5     270.396        5633
probe_key2[229]     M7     270.480        4226
probe_key2[230]     M5     270.588        5637
probe_key2[231]     M7     270.672        4229
probe_key2[232]     M5     270.780        5641
probe_key2[233]     M7     270.864        4232
probe_key2[234]     M5     270.972        5645
probe_key2[235]     M7     271.056        4235
probe_key2[236]     M5     271.164        5649
probe_key2[237]     M7     271.248        4238
probe_key2[238]     M5     271.356        5653
probe_key2[239]     M7     271.440        4241
probe_key2[240]     M5     271.548        5657
probe_key2[241]     M7     271.632        4244
probe_key2[242]     M5     271.740        5661
probe_key2[243]     M7     271.824        4247
probe_key2[244]     M5     271.932        5665
probe_key2[245]     M7     272.016        4250
probe_key2[246]     M5     272.124        5669
probe_key2[247]     M7     272.208        4253
probe_key2[248]     M5     272.316        5673
probe_key2[249]     M7     272.400        4256
probe_key2[250]     M5     272.508        5677
probe_key2[251]     M7     272.592        4259
probe_key2[252]     M5     272.700        5681
probe_key2[253]     M7     272.784        4262
probe_key2[254]     M5     272.892        5685
probe_key2[255]     M7     272.976        4265
build_valid         M5     275.100        5731
build_ready         M7     275.216        4300
build_data[0]       M5     275.292        5735
build_data[1]       M7     275.408        4303
build_data[2]       M5     275.484        5739
build_data[3]       M7     275.600        4306
build_data[4]       M5     275.676        5743
build_data[5]       M7     275.792        4309
build_data[6]       M5     275.868        5747
build_data[7]       M7     275.984        4312
build_data[8]       M5     276.060        5751
build_data[9]       M7     276.176        4315
build_data[10]      M5     276.252        5755
build_data[11]      M7     276.368        4318
build_data[12]      M5     276.444        5759
build_data[13]      M7     276.560        4321
build_data[14]      M5     276.636        5763
build_data[15]      M7     276.752        4324
build_data[16]      M5     276.828        5767
build_data[17]      M7     276.944        4327
build_data[18]      M5     277.020        5771
build_data[19]      M7     277.136        4330
build_data[20]      M5     277.212        5775
build_data[21]      M7     277.328        4333
build_data[22]      M5     277.404        5779
build_data[23]      M7     277.520        4336
build_data[24]      M5     277.596        5783
build_data[25]      M7     277.712        4339
build_data[26]      M5     277.788        5787
build_data[27]      M7     277.904        4342
build_data[28]      M5     277.980        5791
build_data[29]      M7     278.096        4345
build_data[30]      M5     278.172        5795
build_data[31]      M7     278.288        4348
build_data[32]      M5     278.364        5799
build_data[33]      M7     278.480        4351
build_data[34]      M5     278.556        5803
build_data[35]      M7     278.672        4354
build_data[36]      M5     278.748        5807
build_data[37]      M7     278.864        4357
build_data[38]      M5     278.940        5811
build_data[39]      M7     279.056        4360
build_data[40]      M5     279.132        5815
build_data[41]      M7     279.248        4363
build_data[42]      M5     279.324        5819
build_data[43]      M7     279.440        4366
build_data[44]      M5     279.516        5823
build_data[45]      M7     279.632        4369
build_data[46]      M5     279.708        5827
build_data[47]      M7     279.824        4372
build_data[48]      M5     279.900        5831
build_data[49]      M7     280.016        4375
build_data[50]      M5     280.092        5835
build_data[51]      M7     280.208        4378
build_data[52]      M5     280.284        5839
build_data[53]      M7     280.400        4381
build_data[54]      M5     280.476        5843
build_data[55]      M7     280.592        4384
build_data[56]      M5     280.668        5847
build_data[57]      M7     280.784        4387
build_data[58]      M5     280.860        5851
build_data[59]      M7     280.976        4390
build_data[60]      M5     281.052        5855
build_data[61]      M7     281.168        4393
build_data[62]      M5     281.244        5859
build_data[63]      M7     281.360        4396
build_data[64]      M5     281.436        5863
build_data[65]      M7     281.552        4399
build_data[66]      M5     281.628        5867
build_data[67]      M7     281.744        4402
build_data[68]      M5     281.820        5871
build_data[69]      M7     281.936        4405
build_data[70]      M5     282.012        5875
build_data[71]      M7     282.128        4408
build_data[72]      M5     282.204        5879
build_data[73]      M7     282.320        4411
build_data[74]      M5     282.396        5883
build_data[75]      M7     282.512        4414
build_data[76]      M5     282.588        5887
build_data[77]      M7     282.704        4417
build_data[78]      M5     282.780        5891
build_data[79]      M7     282.896        4420
build_data[80]      M5     282.972        5895
build_data[81]      M7     283.088        4423
build_data[82]      M5     283.164        5899
build_data[83]      M7     283.280        4426
build_data[84]      M5     283.356        5903
build_data[85]      M7     283.472        4429
build_data[86]      M5     283.548        5907
build_data[87]      M7     283.664        4432
build_data[88]      M5     283.740        5911
build_data[89]      M7     283.856        4435
build_data[90]      M5     283.932        5915
build_data[91]      M7     284.048        4438
build_data[92]      M5     284.124        5919
build_data[93]      M7     284.240        4441
build_data[94]      M5     284.316        5923
build_data[95]      M7     284.432        4444
build_data[96]      M5     284.508        5927
build_data[97]      M7     284.624        4447
build_data[98]      M5     284.700        5931
build_data[99]      M7     284.816        4450
build_data[100]     M5     284.892        5935
build_data[101]     M7     285.008        4453
build_data[102]     M5     285.084        5939
build_data[103]     M7     285.200        4456
build_data[104]     M5     285.276        5943
build_data[105]     M7     285.392        4459
build_data[106]     M5     285.468        5947
build_data[107]     M7     285.584        4462
build_data[108]     M5     285.660        5951
build_data[109]     M7     285.776        4465
build_data[110]     M5     285.852        5955
build_data[111]     M7     285.968        4468
build_data[112]     M5     286.044        5959
build_data[113]     M7     286.160        4471
build_data[114]     M5     286.236        5963
build_data[115]     M7     286.352        4474
build_data[116]     M5     286.428        5967
build_data[117]     M7     286.544        4477
build_data[118]     M5     286.620        5971
build_data[119]     M7     286.736        4480
build_data[120]     M5     286.812        5975
build_data[121]     M7     286.928        4483
build_data[122]     M5     287.004        5979
build_data[123]     M7     287.120        4486
build_data[124]     M5     287.196        5983
build_data[125]     M7     287.312        4489
build_data[126]     M5     287.388        5987
build_data[127]     M7     287.504        4492
==================  =====  =============  =====
