.. Written by scripts/pin_orders from the layout of commit eaf6269 (run S7). Do not edit.

South edge pin order
====================

The south edge of ``sjp_top`` faces the scan unit. It holds 1,231 signal pins, listed from its west end as placed in the layout of commit eaf6269 (run S7). A position is the pin's centre in um from the west end of the die, and a track is the index of the pin's track on its layer, counted from the origin of that layer's track grid (M5 from 0.012 um every 0.048 um, M7 from 0.016 um every 0.064 um).

==================  =====  =============  =====
Pin                 Layer  Position (um)  Track
==================  =====  =============  =====
scan_en             M5     167.436        3488
scan_in[0]          M7     167.504        2617
scan_out[0]         M5     167.628        3492
scan_in[1]          M7     167.696        2620
scan_out[1]         M5     167.820        3496
scan_in[2]          M7     167.888        2623
scan_out[2]         M5     168.012        3500
scan_in[3]          M7     168.080        2626
scan_out[3]         M5     168.204        3504
scan_in[4]          M7     168.272        2629
scan_out[4]         M5     168.396        3508
scan_in[5]          M7     168.464        2632
scan_out[5]         M5     168.588        3512
scan_in[6]          M7     168.656        2635
scan_out[6]         M5     168.780        3516
scan_in[7]          M7     168.848        2638
scan_out[7]         M5     168.972        3520
scan_in[8]          M7     169.040        2641
scan_out[8]         M5     169.164        3524
scan_in[9]          M7     169.232        2644
scan_out[9]         M5     169.356        3528
scan_in[10]         M7     169.424        2647
scan_out[10]        M5     169.548        3532
scan_in[11]         M7     169.616        2650
scan_out[11]        M5     169.740        3536
scan_in[12]         M7     169.808        2653
scan_out[12]        M5     169.932        3540
scan_in[13]         M7     170.000        2656
scan_out[13]        M5     170.124        3544
scan_in[14]         M7     170.192        2659
scan_out[14]        M5     170.316        3548
scan_in[15]         M7     170.384        2662
scan_out[15]        M5     170.508        3552
scan_in[16]         M7     170.576        2665
scan_out[16]        M5     170.700        3556
scan_in[17]         M7     170.768        2668
scan_out[17]        M5     170.892        3560
scan_in[18]         M7     170.960        2671
scan_out[18]        M5     171.084        3564
scan_in[19]         M7     171.152        2674
scan_out[19]        M5     171.276        3568
scan_in[20]         M7     171.344        2677
scan_out[20]        M5     171.468        3572
probe_key0[0]       M5     173.676        3618
probe_key0[1]       M7     173.776        2715
probe_key0[2]       M5     173.868        3622
probe_key0[3]       M7     173.968        2718
probe_key0[4]       M5     174.060        3626
probe_key0[5]       M7     174.160        2721
probe_key0[6]       M5     174.252        3630
probe_key0[7]       M7     174.352        2724
probe_key0[8]       M5     174.444        3634
probe_key0[9]       M7     174.544        2727
probe_key0[10]      M5     174.636        3638
probe_key0[11]      M7     174.736        2730
probe_key0[12]      M5     174.828        3642
probe_key0[13]      M7     174.928        2733
probe_key0[14]      M5     175.020        3646
probe_key0[15]      M7     175.120        2736
probe_key0[16]      M5     175.212        3650
probe_key0[17]      M7     175.312        2739
probe_key0[18]      M5     175.404        3654
probe_key0[19]      M7     175.504        2742
probe_key0[20]      M5     175.596        3658
probe_key0[21]      M7     175.696        2745
probe_key0[22]      M5     175.788        3662
probe_key0[23]      M7     175.888        2748
probe_key0[24]      M5     175.980        3666
probe_key0[25]      M7     176.080        2751
probe_key0[26]      M5     176.172        3670
probe_key0[27]      M7     176.272        2754
probe_key0[28]      M5     176.364        3674
probe_key0[29]      M7     176.464        2757
probe_key0[30]      M5     176.556        3678
probe_key0[31]      M7     176.656        2760
probe_key0[32]      M5     176.748        3682
probe_key0[33]      M7     176.848        2763
probe_key0[34]      M5     176.940        3686
probe_key0[35]      M7     177.040        2766
probe_key0[36]      M5     177.132        3690
probe_key0[37]      M7     177.232        2769
probe_key0[38]      M5     177.324        3694
probe_key0[39]      M7     177.424        2772
probe_key0[40]      M5     177.516        3698
probe_key0[41]      M7     177.616        2775
probe_key0[42]      M5     177.708        3702
probe_key0[43]      M7     177.808        2778
probe_key0[44]      M5     177.900        3706
probe_key0[45]      M7     178.000        2781
probe_key0[46]      M5     178.092        3710
probe_key0[47]      M7     178.192        2784
probe_key0[48]      M5     178.284        3714
probe_key0[49]      M7     178.384        2787
probe_key0[50]      M5     178.476        3718
probe_key0[51]      M7     178.576        2790
probe_key0[52]      M5     178.668        3722
probe_key0[53]      M7     178.768        2793
probe_key0[54]      M5     178.860        3726
probe_key0[55]      M7     178.960        2796
probe_key0[56]      M5     179.052        3730
probe_key0[57]      M7     179.152        2799
probe_key0[58]      M5     179.244        3734
probe_key0[59]      M7     179.344        2802
probe_key0[60]      M5     179.436        3738
probe_key0[61]      M7     179.536        2805
probe_key0[62]      M5     179.628        3742
probe_key0[63]      M7     179.728        2808
probe_key0[64]      M5     179.820        3746
probe_key0[65]      M7     179.920        2811
probe_key0[66]      M5     180.012        3750
probe_key0[67]      M7     180.112        2814
probe_key0[68]      M5     180.204        3754
probe_key0[69]      M7     180.304        2817
probe_key0[70]      M5     180.396        3758
probe_key0[71]      M7     180.496        2820
probe_key0[72]      M5     180.588        3762
probe_key0[73]      M7     180.688        2823
probe_key0[74]      M5     180.780        3766
probe_key0[75]      M7     180.880        2826
probe_key0[76]      M5     180.972        3770
probe_key0[77]      M7     181.072        2829
probe_key0[78]      M5     181.164        3774
probe_key0[79]      M7     181.264        2832
probe_key0[80]      M5     181.356        3778
probe_key0[81]      M7     181.456        2835
probe_key0[82]      M5     181.548        3782
probe_key0[83]      M7     181.648        2838
probe_key0[84]      M5     181.740        3786
probe_key0[85]      M7     181.840        2841
probe_key0[86]      M5     181.932        3790
probe_key0[87]      M7     182.032        2844
probe_key0[88]      M5     182.124        3794
probe_key0[89]      M7     182.224        2847
probe_key0[90]      M5     182.316        3798
probe_key0[91]      M7     182.416        2850
probe_key0[92]      M5     182.508        3802
probe_key0[93]      M7     182.608        2853
probe_key0[94]      M5     182.700        3806
probe_key0[95]      M7     182.800        2856
probe_key0[96]      M5     182.892        3810
probe_key0[97]      M7     182.992        2859
probe_key0[98]      M5     183.084        3814
probe_key0[99]      M7     183.184        2862
probe_key0[100]     M5     183.276        3818
probe_key0[101]     M7     183.376        2865
probe_key0[102]     M5     183.468        3822
probe_key0[103]     M7     183.568        2868
probe_key0[104]     M5     183.660        3826
probe_key0[105]     M7     183.760        2871
probe_key0[106]     M5     183.852        3830
probe_key0[107]     M7     183.952        2874
probe_key0[108]     M5     184.044        3834
probe_key0[109]     M7     184.144        2877
probe_key0[110]     M5     184.236        3838
probe_key0[111]     M7     184.336        2880
probe_key0[112]     M5     184.428        3842
probe_key0[113]     M7     184.528        2883
probe_key0[114]     M5     184.620        3846
probe_key0[115]     M7     184.720        2886
probe_key0[116]     M5     184.812        3850
probe_key0[117]     M7     184.912        2889
probe_key0[118]     M5     185.004        3854
probe_key0[119]     M7     185.104        2892
probe_key0[120]     M5     185.196        3858
probe_key0[121]     M7     185.296        2895
probe_key0[122]     M5     185.388        3862
probe_key0[123]     M7     185.488        2898
probe_key0[124]     M5     185.580        3866
probe_key0[125]     M7     185.680        2901
probe_key0[126]     M5     185.772        3870
probe_key0[127]     M7     185.872        2904
probe_key0[128]     M5     185.964        3874
probe_key0[129]     M7     186.064        2907
probe_key0[130]     M5     186.156        3878
probe_key0[131]     M7     186.256        2910
probe_key0[132]     M5     186.348        3882
probe_key0[133]     M7     186.448        2913
probe_key0[134]     M5     186.540        3886
probe_key0[135]     M7     186.640        2916
probe_key0[136]     M5     186.732        3890
probe_key0[137]     M7     186.832        2919
probe_key0[138]     M5     186.924        3894
probe_key0[139]     M7     187.024        2922
probe_key0[140]     M5     187.116        3898
probe_key0[141]     M7     187.216        2925
probe_key0[142]     M5     187.308        3902
probe_key0[143]     M7     187.408        2928
probe_key0[144]     M5     187.500        3906
probe_key0[145]     M7     187.600        2931
probe_key0[146]     M5     187.692        3910
probe_key0[147]     M7     187.792        2934
probe_key0[148]     M5     187.884        3914
probe_key0[149]     M7     187.984        2937
probe_key0[150]     M5     188.076        3918
probe_key0[151]     M7     188.176        2940
probe_key0[152]     M5     188.268        3922
probe_key0[153]     M7     188.368        2943
probe_key0[154]     M5     188.460        3926
probe_key0[155]     M7     188.560        2946
probe_key0[156]     M5     188.652        3930
probe_key0[157]     M7     188.752        2949
probe_key0[158]     M5     188.844        3934
probe_key0[159]     M7     188.944        2952
probe_key0[160]     M5     189.036        3938
probe_key0[161]     M7     189.136        2955
probe_key0[162]     M5     189.228        3942
probe_key0[163]     M7     189.328        2958
probe_key0[164]     M5     189.420        3946
probe_key0[165]     M7     189.520        2961
probe_key0[166]     M5     189.612        3950
probe_key0[167]     M7     189.712        2964
probe_key0[168]     M5     189.804        3954
probe_key0[169]     M7     189.904        2967
probe_key0[170]     M5     189.996        3958
probe_key0[171]     M7     190.096        2970
probe_key0[172]     M5     190.188        3962
probe_key0[173]     M7     190.288        2973
probe_key0[174]     M5     190.380        3966
probe_key0[175]     M7     190.480        2976
probe_key0[176]     M5     190.572        3970
probe_key0[177]     M7     190.672        2979
probe_key0[178]     M5     190.764        3974
probe_key0[179]     M7     190.864        2982
probe_key0[180]     M5     190.956        3978
probe_key0[181]     M7     191.056        2985
probe_key0[182]     M5     191.148        3982
probe_key0[183]     M7     191.248        2988
probe_key0[184]     M5     191.340        3986
probe_key0[185]     M7     191.440        2991
probe_key0[186]     M5     191.532        3990
probe_key0[187]     M7     191.632        2994
probe_key0[188]     M5     191.724        3994
probe_key0[189]     M7     191.824        2997
probe_key0[190]     M5     191.916        3998
probe_key0[191]     M7     192.016        3000
probe_key0[192]     M5     192.108        4002
probe_key0[193]     M7     192.208        3003
probe_key0[194]     M5     192.300        4006
probe_key0[195]     M7     192.400        3006
probe_key0[196]     M5     192.492        4010
probe_key0[197]     M7     192.592        3009
probe_key0[198]     M5     192.684        4014
probe_key0[199]     M7     192.784        3012
probe_key0[200]     M5     192.876        4018
probe_key0[201]     M7     192.976        3015
probe_key0[202]     M5     193.068        4022
probe_key0[203]     M7     193.168        3018
probe_key0[204]     M5     193.260        4026
probe_key0[205]     M7     193.360        3021
probe_key0[206]     M5     193.452        4030
probe_key0[207]     M7     193.552        3024
probe_key0[208]     M5     193.644        4034
probe_key0[209]     M7     193.744        3027
probe_key0[210]     M5     193.836        4038
probe_key0[211]     M7     193.936        3030
probe_key0[212]     M5     194.028        4042
probe_key0[213]     M7     194.128        3033
probe_key0[214]     M5     194.220        4046
probe_key0[215]     M7     194.320        3036
probe_key0[216]     M5     194.412        4050
probe_key0[217]     M7     194.512        3039
probe_key0[218]     M5     194.604        4054
probe_key0[219]     M7     194.704        3042
probe_key0[220]     M5     194.796        4058
probe_key0[221]     M7     194.896        3045
probe_key0[222]     M5     194.988        4062
probe_key0[223]     M7     195.088        3048
probe_key0[224]     M5     195.180        4066
probe_key0[225]     M7     195.280        3051
probe_key0[226]     M5     195.372        4070
probe_key0[227]     M7     195.472        3054
probe_key0[228]     M5     195.564        4074
probe_key0[229]     M7     195.664        3057
probe_key0[230]     M5     195.756        4078
probe_key0[231]     M7     195.856        3060
probe_key0[232]     M5     195.948        4082
probe_key0[233]     M7     196.048        3063
probe_key0[234]     M5     196.140        4086
probe_key0[235]     M7     196.240        3066
probe_key0[236]     M5     196.332        4090
probe_key0[237]     M7     196.432        3069
probe_key0[238]     M5     196.524        4094
probe_key0[239]     M7     196.624        3072
probe_key0[240]     M5     196.716        4098
probe_key0[241]     M7     196.816        3075
probe_key0[242]     M5     196.908        4102
probe_key0[243]     M7     197.008        3078
probe_key0[244]     M5     197.100        4106
probe_key0[245]     M7     197.200        3081
probe_key0[246]     M5     197.292        4110
probe_key0[247]     M7     197.392        3084
probe_key0[248]     M5     197.484        4114
probe_key0[249]     M7     197.584        3087
probe_key0[250]     M5     197.676        4118
probe_key0[251]     M7     197.776        3090
probe_key0[252]     M5     197.868        4122
probe_key0[253]     M7     197.968        3093
probe_key0[254]     M5     198.060        4126
probe_key0[255]     M7     198.160        3096
probe_key1[0]       M5     198.252        4130
probe_key1[1]       M7     198.352        3099
probe_key1[2]       M5     198.444        4134
probe_key1[3]       M7     198.544        3102
probe_key1[4]       M5     198.636        4138
probe_key1[5]       M7     198.736        3105
probe_key1[6]       M5     198.828        4142
probe_key1[7]       M7     198.928        3108
probe_key1[8]       M5     199.020        4146
probe_key1[9]       M7     199.120        3111
probe_key1[10]      M5     199.212        4150
probe_key1[11]      M7     199.312        3114
probe_key1[12]      M5     199.404        4154
probe_key1[13]      M7     199.504        3117
probe_key1[14]      M5     199.596        4158
probe_key1[15]      M7     199.696        3120
probe_key1[16]      M5     199.788        4162
probe_key1[17]      M7     199.888        3123
probe_key1[18]      M5     199.980        4166
probe_key1[19]      M7     200.080        3126
probe_key1[20]      M5     200.172        4170
probe_key1[21]      M7     200.272        3129
probe_key1[22]      M5     200.364        4174
probe_key1[23]      M7     200.464        3132
probe_key1[24]      M5     200.556        4178
probe_key1[25]      M7     200.656        3135
probe_key1[26]      M5     200.748        4182
probe_key1[27]      M7     200.848        3138
probe_key1[28]      M5     200.940        4186
probe_key1[29]      M7     201.040        3141
probe_key1[30]      M5     201.132        4190
probe_key1[31]      M7     201.232        3144
probe_key1[32]      M5     201.324        4194
probe_key1[33]      M7     201.424        3147
probe_key1[34]      M5     201.516        4198
probe_key1[35]      M7     201.616        3150
probe_key1[36]      M5     201.708        4202
probe_key1[37]      M7     201.808        3153
probe_key1[38]      M5     201.900        4206
probe_key1[39]      M7     202.000        3156
probe_key1[40]      M5     202.092        4210
probe_key1[41]      M7     202.192        3159
probe_key1[42]      M5     202.284        4214
probe_key1[43]      M7     202.384        3162
probe_key1[44]      M5     202.476        4218
probe_key1[45]      M7     202.576        3165
probe_key1[46]      M5     202.668        4222
probe_key1[47]      M7     202.768        3168
probe_key1[48]      M5     202.860        4226
probe_key1[49]      M7     202.960        3171
probe_key1[50]      M5     203.052        4230
probe_key1[51]      M7     203.152        3174
probe_key1[52]      M5     203.244        4234
probe_key1[53]      M7     203.344        3177
probe_key1[54]      M5     203.436        4238
probe_key1[55]      M7     203.536        3180
probe_key1[56]      M5     203.628        4242
probe_key1[57]      M7     203.728        3183
probe_key1[58]      M5     203.820        4246
probe_key1[59]      M7     203.920        3186
probe_key1[60]      M5     204.012        4250
probe_key1[61]      M7     204.112        3189
probe_key1[62]      M5     204.204        4254
probe_key1[63]      M7     204.304        3192
probe_key1[64]      M5     204.396        4258
probe_key1[65]      M7     204.496        3195
probe_key1[66]      M5     204.588        4262
probe_key1[67]      M7     204.688        3198
probe_key1[68]      M5     204.780        4266
probe_key1[69]      M7     204.880        3201
probe_key1[70]      M5     204.972        4270
probe_key1[71]      M7     205.072        3204
probe_key1[72]      M5     205.164        4274
probe_key1[73]      M7     205.264        3207
probe_key1[74]      M5     205.356        4278
probe_key1[75]      M7     205.456        3210
probe_key1[76]      M5     205.548        4282
probe_key1[77]      M7     205.648        3213
probe_key1[78]      M5     205.740        4286
probe_key1[79]      M7     205.840        3216
probe_key1[80]      M5     205.932        4290
probe_key1[81]      M7     206.032        3219
probe_key1[82]      M5     206.124        4294
probe_key1[83]      M7     206.224        3222
probe_key1[84]      M5     206.316        4298
probe_key1[85]      M7     206.416        3225
probe_key1[86]      M5     206.508        4302
probe_key1[87]      M7     206.608        3228
probe_key1[88]      M5     206.700        4306
probe_key1[89]      M7     206.800        3231
probe_key1[90]      M5     206.892        4310
probe_key1[91]      M7     206.992        3234
probe_key1[92]      M5     207.084        4314
probe_key1[93]      M7     207.184        3237
probe_key1[94]      M5     207.276        4318
probe_key1[95]      M7     207.376        3240
probe_key1[96]      M5     207.468        4322
probe_key1[97]      M7     207.568        3243
probe_key1[98]      M5     207.660        4326
probe_key1[99]      M7     207.760        3246
probe_key1[100]     M5     207.852        4330
probe_key1[101]     M7     207.952        3249
probe_key1[102]     M5     208.044        4334
probe_key1[103]     M7     208.144        3252
probe_key1[104]     M5     208.236        4338
probe_key1[105]     M7     208.336        3255
probe_key1[106]     M5     208.428        4342
probe_key1[107]     M7     208.528        3258
probe_key1[108]     M5     208.620        4346
probe_key1[109]     M7     208.720        3261
probe_key1[110]     M5     208.812        4350
probe_key1[111]     M7     208.912        3264
probe_key1[112]     M5     209.004        4354
probe_key1[113]     M7     209.104        3267
probe_key1[114]     M5     209.196        4358
probe_key1[115]     M7     209.296        3270
probe_key1[116]     M5     209.388        4362
probe_key1[117]     M7     209.488        3273
probe_key1[118]     M5     209.580        4366
probe_key1[119]     M7     209.680        3276
probe_key1[120]     M5     209.772        4370
probe_key1[121]     M7     209.872        3279
probe_key1[122]     M5     209.964        4374
probe_key1[123]     M7     210.064        3282
probe_key1[124]     M5     210.156        4378
probe_key1[125]     M7     210.256        3285
probe_key1[126]     M5     210.348        4382
probe_key1[127]     M7     210.448        3288
probe_key1[128]     M5     210.540        4386
probe_key1[129]     M7     210.640        3291
probe_key1[130]     M5     210.732        4390
probe_key1[131]     M7     210.832        3294
probe_key1[132]     M5     210.924        4394
probe_key1[133]     M7     211.024        3297
probe_key1[134]     M5     211.116        4398
probe_key1[135]     M7     211.216        3300
probe_key1[136]     M5     211.308        4402
probe_key1[137]     M7     211.408        3303
probe_key1[138]     M5     211.500        4406
probe_key1[139]     M7     211.600        3306
probe_key1[140]     M5     211.692        4410
probe_key1[141]     M7     211.792        3309
probe_key1[142]     M5     211.884        4414
probe_key1[143]     M7     211.984        3312
probe_key1[144]     M5     212.076        4418
probe_key1[145]     M7     212.176        3315
probe_key1[146]     M5     212.268        4422
probe_key1[147]     M7     212.368        3318
probe_key1[148]     M5     212.460        4426
probe_key1[149]     M7     212.560        3321
probe_key1[150]     M5     212.652        4430
probe_key1[151]     M7     212.752        3324
probe_key1[152]     M5     212.844        4434
probe_key1[153]     M7     212.944        3327
probe_key1[154]     M5     213.036        4438
probe_key1[155]     M7     213.136        3330
probe_key1[156]     M5     213.228        4442
probe_key1[157]     M7     213.328        3333
probe_key1[158]     M5     213.420        4446
probe_key1[159]     M7     213.520        3336
probe_key1[160]     M5     213.612        4450
probe_key1[161]     M7     213.712        3339
probe_key1[162]     M5     213.804        4454
probe_key1[163]     M7     213.904        3342
probe_key1[164]     M5     213.996        4458
probe_key1[165]     M7     214.096        3345
probe_key1[166]     M5     214.188        4462
probe_key1[167]     M7     214.288        3348
probe_key1[168]     M5     214.380        4466
probe_key1[169]     M7     214.480        3351
probe_key1[170]     M5     214.572        4470
probe_key1[171]     M7     214.672        3354
probe_key1[172]     M5     214.764        4474
probe_key1[173]     M7     214.864        3357
probe_key1[174]     M5     214.956        4478
probe_key1[175]     M7     215.056        3360
probe_key1[176]     M5     215.148        4482
probe_key1[177]     M7     215.248        3363
probe_key1[178]     M5     215.340        4486
probe_key1[179]     M7     215.440        3366
probe_key1[180]     M5     215.532        4490
probe_key1[181]     M7     215.632        3369
probe_key1[182]     M5     215.724        4494
probe_key1[183]     M7     215.824        3372
probe_key1[184]     M5     215.916        4498
probe_key1[185]     M7     216.016        3375
probe_key1[186]     M5     216.108        4502
probe_key1[187]     M7     216.208        3378
probe_key1[188]     M5     216.300        4506
probe_key1[189]     M7     216.400        3381
probe_key1[190]     M5     216.492        4510
probe_key1[191]     M7     216.592        3384
probe_key1[192]     M5     216.684        4514
probe_key1[193]     M7     216.784        3387
probe_key1[194]     M5     216.876        4518
probe_key1[195]     M7     216.976        3390
probe_key1[196]     M5     217.068        4522
probe_key1[197]     M7     217.168        3393
probe_key1[198]     M5     217.260        4526
probe_key1[199]     M7     217.360        3396
probe_key1[200]     M5     217.452        4530
probe_key1[201]     M7     217.552        3399
probe_key1[202]     M5     217.644        4534
probe_key1[203]     M7     217.744        3402
probe_key1[204]     M5     217.836        4538
probe_key1[205]     M7     217.936        3405
probe_key1[206]     M5     218.028        4542
probe_key1[207]     M7     218.128        3408
probe_key1[208]     M5     218.220        4546
probe_key1[209]     M7     218.320        3411
probe_key1[210]     M5     218.412        4550
probe_key1[211]     M7     218.512        3414
probe_key1[212]     M5     218.604        4554
probe_key1[213]     M7     218.704        3417
probe_key1[214]     M5     218.796        4558
probe_key1[215]     M7     218.896        3420
probe_key1[216]     M5     218.988        4562
probe_key1[217]     M7     219.088        3423
probe_key1[218]     M5     219.180        4566
probe_key1[219]     M7     219.280        3426
probe_key1[220]     M5     219.372        4570
probe_key1[221]     M7     219.472        3429
probe_key1[222]     M5     219.564        4574
probe_key1[223]     M7     219.664        3432
probe_key1[224]     M5     219.756        4578
probe_key1[225]     M7     219.856        3435
probe_key1[226]     M5     219.948        4582
probe_key1[227]     M7     220.048        3438
probe_key1[228]     M5     220.140        4586
probe_key1[229]     M7     220.240        3441
probe_key1[230]     M5     220.332        4590
probe_key1[231]     M7     220.432        3444
probe_key1[232]     M5     220.524        4594
probe_key1[233]     M7     220.624        3447
probe_key1[234]     M5     220.716        4598
probe_key1[235]     M7     220.816        3450
probe_key1[236]     M5     220.908        4602
probe_key1[237]     M7     221.008        3453
probe_key1[238]     M5     221.100        4606
probe_key1[239]     M7     221.200        3456
probe_key1[240]     M5     221.292        4610
probe_key1[241]     M7     221.392        3459
probe_key1[242]     M5     221.484        4614
probe_key1[243]     M7     221.584        3462
probe_key1[244]     M5     221.676        4618
probe_key1[245]     M7     221.776        3465
probe_key1[246]     M5     221.868        4622
probe_key1[247]     M7     221.968        3468
probe_key1[248]     M5     222.060        4626
probe_key1[249]     M7     222.160        3471
probe_key1[250]     M5     222.252        4630
probe_key1[251]     M7     222.352        3474
probe_key1[252]     M5     222.444        4634
probe_key1[253]     M7     222.544        3477
probe_key1[254]     M5     222.636        4638
probe_key1[255]     M7     222.736        3480
probe_valid         M5     222.828        4642
probe_ready         M7     222.928        3483
probe_row_base[0]   M5     223.020        4646
probe_row_base[1]   M7     223.120        3486
probe_row_base[2]   M5     223.212        4650
probe_row_base[3]   M7     223.312        3489
probe_row_base[4]   M5     223.404        4654
probe_row_base[5]   M7     223.504        3492
probe_row_base[6]   M5     223.596        4658
probe_row_base[7]   M7     223.696        3495
probe_row_base[8]   M5     223.788        4662
probe_row_base[9]   M7     223.888        3498
probe_row_base[10]  M5     223.980        4666
probe_row_base[11]  M7     224.080        3501
probe_row_base[12]  M5     224.172        4670
probe_row_base[13]  M7     224.272        3504
probe_row_base[14]  M5     224.364        4674
probe_row_base[15]  M7     224.464        3507
probe_row_base[16]  M5     224.556        4678
probe_row_base[17]  M7     224.656        3510
probe_row_base[18]  M5     224.748        4682
probe_row_base[19]  M7     224.848        3513
probe_row_base[20]  M5     224.940        4686
probe_row_base[21]  M7     225.040        3516
probe_row_base[22]  M5     225.132        4690
probe_row_base[23]  M7     225.232        3519
probe_row_base[24]  M5     225.324        4694
probe_row_base[25]  M7     225.424        3522
probe_row_base[26]  M5     225.516        4698
probe_row_base[27]  M7     225.616        3525
probe_row_base[28]  M5     225.708        4702
probe_row_base[29]  M7     225.808        3528
probe_row_base[30]  M5     225.900        4706
probe_row_base[31]  M7     226.000        3531
probe_key3[0]       M5     226.092        4710
probe_key3[1]       M7     226.192        3534
probe_key3[2]       M5     226.284        4714
probe_key3[3]       M7     226.384        3537
probe_key3[4]       M5     226.476        4718
probe_key3[5]       M7     226.576        3540
probe_key3[6]       M5     226.668        4722
probe_key3[7]       M7     226.768        3543
probe_key3[8]       M5     226.860        4726
probe_key3[9]       M7     226.960        3546
probe_key3[10]      M5     227.052        4730
probe_key3[11]      M7     227.152        3549
probe_key3[12]      M5     227.244        4734
probe_key3[13]      M7     227.344        3552
probe_key3[14]      M5     227.436        4738
probe_key3[15]      M7     227.536        3555
probe_key3[16]      M5     227.628        4742
probe_key3[17]      M7     227.728        3558
probe_key3[18]      M5     227.820        4746
probe_key3[19]      M7     227.920        3561
probe_key3[20]      M5     228.012        4750
probe_key3[21]      M7     228.112        3564
probe_key3[22]      M5     228.204        4754
probe_key3[23]      M7     228.304        3567
probe_key3[24]      M5     228.396        4758
probe_key3[25]      M7     228.496        3570
probe_key3[26]      M5     228.588        4762
probe_key3[27]      M7     228.688        3573
probe_key3[28]      M5     228.780        4766
probe_key3[29]      M7     228.880        3576
probe_key3[30]      M5     228.972        4770
probe_key3[31]      M7     229.072        3579
probe_key3[32]      M5     229.164        4774
probe_key3[33]      M7     229.264        3582
probe_key3[34]      M5     229.356        4778
probe_key3[35]      M7     229.456        3585
probe_key3[36]      M5     229.548        4782
probe_key3[37]      M7     229.648        3588
probe_key3[38]      M5     229.740        4786
probe_key3[39]      M7     229.840        3591
probe_key3[40]      M5     229.932        4790
probe_key3[41]      M7     230.032        3594
probe_key3[42]      M5     230.124        4794
probe_key3[43]      M7     230.224        3597
probe_key3[44]      M5     230.316        4798
probe_key3[45]      M7     230.416        3600
probe_key3[46]      M5     230.508        4802
probe_key3[47]      M7     230.608        3603
probe_key3[48]      M5     230.700        4806
probe_key3[49]      M7     230.800        3606
probe_key3[50]      M5     230.892        4810
probe_key3[51]      M7     230.992        3609
probe_key3[52]      M5     231.084        4814
probe_key3[53]      M7     231.184        3612
probe_key3[54]      M5     231.276        4818
probe_key3[55]      M7     231.376        3615
probe_key3[56]      M5     231.468        4822
probe_key3[57]      M7     231.568        3618
probe_key3[58]      M5     231.660        4826
probe_key3[59]      M7     231.760        3621
probe_key3[60]      M5     231.852        4830
probe_key3[61]      M7     231.952        3624
probe_key3[62]      M5     232.044        4834
probe_key3[63]      M7     232.144        3627
probe_key3[64]      M5     232.236        4838
probe_key3[65]      M7     232.336        3630
probe_key3[66]      M5     232.428        4842
probe_key3[67]      M7     232.528        3633
probe_key3[68]      M5     232.620        4846
probe_key3[69]      M7     232.720        3636
probe_key3[70]      M5     232.812        4850
probe_key3[71]      M7     232.912        3639
probe_key3[72]      M5     233.004        4854
probe_key3[73]      M7     233.104        3642
probe_key3[74]      M5     233.196        4858
probe_key3[75]      M7     233.296        3645
probe_key3[76]      M5     233.388        4862
probe_key3[77]      M7     233.488        3648
probe_key3[78]      M5     233.580        4866
probe_key3[79]      M7     233.680        3651
probe_key3[80]      M5     233.772        4870
probe_key3[81]      M7     233.872        3654
probe_key3[82]      M5     233.964        4874
probe_key3[83]      M7     234.064        3657
probe_key3[84]      M5     234.156        4878
probe_key3[85]      M7     234.256        3660
probe_key3[86]      M5     234.348        4882
probe_key3[87]      M7     234.448        3663
probe_key3[88]      M5     234.540        4886
probe_key3[89]      M7     234.640        3666
probe_key3[90]      M5     234.732        4890
probe_key3[91]      M7     234.832        3669
probe_key3[92]      M5     234.924        4894
probe_key3[93]      M7     235.024        3672
probe_key3[94]      M5     235.116        4898
probe_key3[95]      M7     235.216        3675
probe_key3[96]      M5     235.308        4902
probe_key3[97]      M7     235.408        3678
probe_key3[98]      M5     235.500        4906
probe_key3[99]      M7     235.600        3681
probe_key3[100]     M5     235.692        4910
probe_key3[101]     M7     235.792        3684
probe_key3[102]     M5     235.884        4914
probe_key3[103]     M7     235.984        3687
probe_key3[104]     M5     236.076        4918
probe_key3[105]     M7     236.176        3690
probe_key3[106]     M5     236.268        4922
probe_key3[107]     M7     236.368        3693
probe_key3[108]     M5     236.460        4926
probe_key3[109]     M7     236.560        3696
probe_key3[110]     M5     236.652        4930
probe_key3[111]     M7     236.752        3699
probe_key3[112]     M5     236.844        4934
probe_key3[113]     M7     236.944        3702
probe_key3[114]     M5     237.036        4938
probe_key3[115]     M7     237.136        3705
probe_key3[116]     M5     237.228        4942
probe_key3[117]     M7     237.328        3708
probe_key3[118]     M5     237.420        4946
probe_key3[119]     M7     237.520        3711
probe_key3[120]     M5     237.612        4950
probe_key3[121]     M7     237.712        3714
probe_key3[122]     M5     237.804        4954
probe_key3[123]     M7     237.904        3717
probe_key3[124]     M5     237.996        4958
probe_key3[125]     M7     238.096        3720
probe_key3[126]     M5     238.188        4962
probe_key3[127]     M7     238.288        3723
probe_key3[128]     M5     238.380        4966
probe_key3[129]     M7     238.480        3726
probe_key3[130]     M5     238.572        4970
probe_key3[131]     M7     238.672        3729
probe_key3[132]     M5     238.764        4974
probe_key3[133]     M7     238.864        3732
probe_key3[134]     M5     238.956        4978
probe_key3[135]     M7     239.056        3735
probe_key3[136]     M5     239.148        4982
probe_key3[137]     M7     239.248        3738
probe_key3[138]     M5     239.340        4986
probe_key3[139]     M7     239.440        3741
probe_key3[140]     M5     239.532        4990
probe_key3[141]     M7     239.632        3744
probe_key3[142]     M5     239.724        4994
probe_key3[143]     M7     239.824        3747
probe_key3[144]     M5     239.916        4998
probe_key3[145]     M7     240.016        3750
probe_key3[146]     M5     240.108        5002
probe_key3[147]     M7     240.208        3753
probe_key3[148]     M5     240.300        5006
probe_key3[149]     M7     240.400        3756
probe_key3[150]     M5     240.492        5010
probe_key3[151]     M7     240.592        3759
probe_key3[152]     M5     240.684        5014
probe_key3[153]     M7     240.784        3762
probe_key3[154]     M5     240.876        5018
probe_key3[155]     M7     240.976        3765
probe_key3[156]     M5     241.068        5022
probe_key3[157]     M7     241.168        3768
probe_key3[158]     M5     241.260        5026
probe_key3[159]     M7     241.360        3771
probe_key3[160]     M5     241.452        5030
probe_key3[161]     M7     241.552        3774
probe_key3[162]     M5     241.644        5034
probe_key3[163]     M7     241.744        3777
probe_key3[164]     M5     241.836        5038
probe_key3[165]     M7     241.936        3780
probe_key3[166]     M5     242.028        5042
probe_key3[167]     M7     242.128        3783
probe_key3[168]     M5     242.220        5046
probe_key3[169]     M7     242.320        3786
probe_key3[170]     M5     242.412        5050
probe_key3[171]     M7     242.512        3789
probe_key3[172]     M5     242.604        5054
probe_key3[173]     M7     242.704        3792
probe_key3[174]     M5     242.796        5058
probe_key3[175]     M7     242.896        3795
probe_key3[176]     M5     242.988        5062
probe_key3[177]     M7     243.088        3798
probe_key3[178]     M5     243.180        5066
probe_key3[179]     M7     243.280        3801
probe_key3[180]     M5     243.372        5070
probe_key3[181]     M7     243.472        3804
probe_key3[182]     M5     243.564        5074
probe_key3[183]     M7     243.664        3807
probe_key3[184]     M5     243.756        5078
probe_key3[185]     M7     243.856        3810
probe_key3[186]     M5     243.948        5082
probe_key3[187]     M7     244.048        3813
probe_key3[188]     M5     244.140        5086
probe_key3[189]     M7     244.240        3816
probe_key3[190]     M5     244.332        5090
probe_key3[191]     M7     244.432        3819
probe_key3[192]     M5     244.524        5094
probe_key3[193]     M7     244.624        3822
probe_key3[194]     M5     244.716        5098
probe_key3[195]     M7     244.816        3825
probe_key3[196]     M5     244.908        5102
probe_key3[197]     M7     245.008        3828
probe_key3[198]     M5     245.100        5106
probe_key3[199]     M7     245.200        3831
probe_key3[200]     M5     245.292        5110
probe_key3[201]     M7     245.392        3834
probe_key3[202]     M5     245.484        5114
probe_key3[203]     M7     245.584        3837
probe_key3[204]     M5     245.676        5118
probe_key3[205]     M7     245.776        3840
probe_key3[206]     M5     245.868        5122
probe_key3[207]     M7     245.968        3843
probe_key3[208]     M5     246.060        5126
probe_key3[209]     M7     246.160        3846
probe_key3[210]     M5     246.252        5130
probe_key3[211]     M7     246.352        3849
probe_key3[212]     M5     246.444        5134
probe_key3[213]     M7     246.544        3852
probe_key3[214]     M5     246.636        5138
probe_key3[215]     M7     246.736        3855
probe_key3[216]     M5     246.828        5142
probe_key3[217]     M7     246.928        3858
probe_key3[218]     M5     247.020        5146
probe_key3[219]     M7     247.120        3861
probe_key3[220]     M5     247.212        5150
probe_key3[221]     M7     247.312        3864
probe_key3[222]     M5     247.404        5154
probe_key3[223]     M7     247.504        3867
probe_key3[224]     M5     247.596        5158
probe_key3[225]     M7     247.696        3870
probe_key3[226]     M5     247.788        5162
probe_key3[227]     M7     247.888        3873
probe_key3[228]     M5     247.980        5166
probe_key3[229]     M7     248.080        3876
probe_key3[230]     M5     248.172        5170
probe_key3[231]     M7     248.272        3879
probe_key3[232]     M5     248.364        5174
probe_key3[233]     M7     248.464        3882
probe_key3[234]     M5     248.556        5178
probe_key3[235]     M7     248.656        3885
probe_key3[236]     M5     248.748        5182
probe_key3[237]     M7     248.848        3888
probe_key3[238]     M5     248.940        5186
probe_key3[239]     M7     249.040        3891
probe_key3[240]     M5     249.132        5190
probe_key3[241]     M7     249.232        3894
probe_key3[242]     M5     249.324        5194
probe_key3[243]     M7     249.424        3897
probe_key3[244]     M5     249.516        5198
probe_key3[245]     M7     249.616        3900
probe_key3[246]     M5     249.708        5202
probe_key3[247]     M7     249.808        3903
probe_key3[248]     M5     249.900        5206
probe_key3[249]     M7     250.000        3906
probe_key3[250]     M5     250.092        5210
probe_key3[251]     M7     250.192        3909
probe_key3[252]     M5     250.284        5214
probe_key3[253]     M7     250.384        3912
probe_key3[254]     M5     250.476        5218
probe_key3[255]     M7     250.576        3915
probe_key2[0]       M5     250.668        5222
probe_key2[1]       M7     250.768        3918
probe_key2[2]       M5     250.860        5226
probe_key2[3]       M7     250.960        3921
probe_key2[4]       M5     251.052        5230
probe_key2[5]       M7     251.152        3924
probe_key2[6]       M5     251.244        5234
probe_key2[7]       M7     251.344        3927
probe_key2[8]       M5     251.436        5238
probe_key2[9]       M7     251.536        3930
probe_key2[10]      M5     251.628        5242
probe_key2[11]      M7     251.728        3933
probe_key2[12]      M5     251.820        5246
probe_key2[13]      M7     251.920        3936
probe_key2[14]      M5     252.012        5250
probe_key2[15]      M7     252.112        3939
probe_key2[16]      M5     252.204        5254
probe_key2[17]      M7     252.304        3942
probe_key2[18]      M5     252.396        5258
probe_key2[19]      M7     252.496        3945
probe_key2[20]      M5     252.588        5262
probe_key2[21]      M7     252.688        3948
probe_key2[22]      M5     252.780        5266
probe_key2[23]      M7     252.880        3951
probe_key2[24]      M5     252.972        5270
probe_key2[25]      M7     253.072        3954
probe_key2[26]      M5     253.164        5274
probe_key2[27]      M7     253.264        3957
probe_key2[28]      M5     253.356        5278
probe_key2[29]      M7     253.456        3960
probe_key2[30]      M5     253.548        5282
probe_key2[31]      M7     253.648        3963
probe_key2[32]      M5     253.740        5286
probe_key2[33]      M7     253.840        3966
probe_key2[34]      M5     253.932        5290
probe_key2[35]      M7     254.032        3969
probe_key2[36]      M5     254.124        5294
probe_key2[37]      M7     254.224        3972
probe_key2[38]      M5     254.316        5298
probe_key2[39]      M7     254.416        3975
probe_key2[40]      M5     254.508        5302
probe_key2[41]      M7     254.608        3978
probe_key2[42]      M5     254.700        5306
probe_key2[43]      M7     254.800        3981
probe_key2[44]      M5     254.892        5310
probe_key2[45]      M7     254.992        3984
probe_key2[46]      M5     255.084        5314
probe_key2[47]      M7     255.184        3987
probe_key2[48]      M5     255.276        5318
probe_key2[49]      M7     255.376        3990
probe_key2[50]      M5     255.468        5322
probe_key2[51]      M7     255.568        3993
probe_key2[52]      M5     255.660        5326
probe_key2[53]      M7     255.760        3996
probe_key2[54]      M5     255.852        5330
probe_key2[55]      M7     255.952        3999
probe_key2[56]      M5     256.044        5334
probe_key2[57]      M7     256.144        4002
probe_key2[58]      M5     256.236        5338
probe_key2[59]      M7     256.336        4005
probe_key2[60]      M5     256.428        5342
probe_key2[61]      M7     256.528        4008
probe_key2[62]      M5     256.620        5346
probe_key2[63]      M7     256.720        4011
probe_key2[64]      M5     256.812        5350
probe_key2[65]      M7     256.912        4014
probe_key2[66]      M5     257.004        5354
probe_key2[67]      M7     257.104        4017
probe_key2[68]      M5     257.196        5358
probe_key2[69]      M7     257.296        4020
probe_key2[70]      M5     257.388        5362
probe_key2[71]      M7     257.488        4023
probe_key2[72]      M5     257.580        5366
probe_key2[73]      M7     257.680        4026
probe_key2[74]      M5     257.772        5370
probe_key2[75]      M7     257.872        4029
probe_key2[76]      M5     257.964        5374
probe_key2[77]      M7     258.064        4032
probe_key2[78]      M5     258.156        5378
probe_key2[79]      M7     258.256        4035
probe_key2[80]      M5     258.348        5382
probe_key2[81]      M7     258.448        4038
probe_key2[82]      M5     258.540        5386
probe_key2[83]      M7     258.640        4041
probe_key2[84]      M5     258.732        5390
probe_key2[85]      M7     258.832        4044
probe_key2[86]      M5     258.924        5394
probe_key2[87]      M7     259.024        4047
probe_key2[88]      M5     259.116        5398
probe_key2[89]      M7     259.216        4050
probe_key2[90]      M5     259.308        5402
probe_key2[91]      M7     259.408        4053
probe_key2[92]      M5     259.500        5406
probe_key2[93]      M7     259.600        4056
probe_key2[94]      M5     259.692        5410
probe_key2[95]      M7     259.792        4059
probe_key2[96]      M5     259.884        5414
probe_key2[97]      M7     259.984        4062
probe_key2[98]      M5     260.076        5418
probe_key2[99]      M7     260.176        4065
probe_key2[100]     M5     260.268        5422
probe_key2[101]     M7     260.368        4068
probe_key2[102]     M5     260.460        5426
probe_key2[103]     M7     260.560        4071
probe_key2[104]     M5     260.652        5430
probe_key2[105]     M7     260.752        4074
probe_key2[106]     M5     260.844        5434
probe_key2[107]     M7     260.944        4077
probe_key2[108]     M5     261.036        5438
probe_key2[109]     M7     261.136        4080
probe_key2[110]     M5     261.228        5442
probe_key2[111]     M7     261.328        4083
probe_key2[112]     M5     261.420        5446
probe_key2[113]     M7     261.520        4086
probe_key2[114]     M5     261.612        5450
probe_key2[115]     M7     261.712        4089
probe_key2[116]     M5     261.804        5454
probe_key2[117]     M7     261.904        4092
probe_key2[118]     M5     261.996        5458
probe_key2[119]     M7     262.096        4095
probe_key2[120]     M5     262.188        5462
probe_key2[121]     M7     262.288        4098
probe_key2[122]     M5     262.380        5466
probe_key2[123]     M7     262.480        4101
probe_key2[124]     M5     262.572        5470
probe_key2[125]     M7     262.672        4104
probe_key2[126]     M5     262.764        5474
probe_key2[127]     M7     262.864        4107
probe_key2[128]     M5     262.956        5478
probe_key2[129]     M7     263.056        4110
probe_key2[130]     M5     263.148        5482
probe_key2[131]     M7     263.248        4113
probe_key2[132]     M5     263.340        5486
probe_key2[133]     M7     263.440        4116
probe_key2[134]     M5     263.532        5490
probe_key2[135]     M7     263.632        4119
probe_key2[136]     M5     263.724        5494
probe_key2[137]     M7     263.824        4122
probe_key2[138]     M5     263.916        5498
probe_key2[139]     M7     264.016        4125
probe_key2[140]     M5     264.108        5502
probe_key2[141]     M7     264.208        4128
probe_key2[142]     M5     264.300        5506
probe_key2[143]     M7     264.400        4131
probe_key2[144]     M5     264.492        5510
probe_key2[145]     M7     264.592        4134
probe_key2[146]     M5     264.684        5514
probe_key2[147]     M7     264.784        4137
probe_key2[148]     M5     264.876        5518
probe_key2[149]     M7     264.976        4140
probe_key2[150]     M5     265.068        5522
probe_key2[151]     M7     265.168        4143
probe_key2[152]     M5     265.260        5526
probe_key2[153]     M7     265.360        4146
probe_key2[154]     M5     265.452        5530
probe_key2[155]     M7     265.552        4149
probe_key2[156]     M5     265.644        5534
probe_key2[157]     M7     265.744        4152
probe_key2[158]     M5     265.836        5538
probe_key2[159]     M7     265.936        4155
probe_key2[160]     M5     266.028        5542
probe_key2[161]     M7     266.128        4158
probe_key2[162]     M5     266.220        5546
probe_key2[163]     M7     266.320        4161
probe_key2[164]     M5     266.412        5550
probe_key2[165]     M7     266.512        4164
probe_key2[166]     M5     266.604        5554
probe_key2[167]     M7     266.704        4167
probe_key2[168]     M5     266.796        5558
probe_key2[169]     M7     266.896        4170
probe_key2[170]     M5     266.988        5562
probe_key2[171]     M7     267.088        4173
probe_key2[172]     M5     267.180        5566
probe_key2[173]     M7     267.280        4176
probe_key2[174]     M5     267.372        5570
probe_key2[175]     M7     267.472        4179
probe_key2[176]     M5     267.564        5574
probe_key2[177]     M7     267.664        4182
probe_key2[178]     M5     267.756        5578
probe_key2[179]     M7     267.856        4185
probe_key2[180]     M5     267.948        5582
probe_key2[181]     M7     268.048        4188
probe_key2[182]     M5     268.140        5586
probe_key2[183]     M7     268.240        4191
probe_key2[184]     M5     268.332        5590
probe_key2[185]     M7     268.432        4194
probe_key2[186]     M5     268.524        5594
probe_key2[187]     M7     268.624        4197
probe_key2[188]     M5     268.716        5598
probe_key2[189]     M7     268.816        4200
probe_key2[190]     M5     268.908        5602
probe_key2[191]     M7     269.008        4203
probe_key2[192]     M5     269.100        5606
probe_key2[193]     M7     269.200        4206
probe_key2[194]     M5     269.292        5610
probe_key2[195]     M7     269.392        4209
probe_key2[196]     M5     269.484        5614
probe_key2[197]     M7     269.584        4212
probe_key2[198]     M5     269.676        5618
probe_key2[199]     M7     269.776        4215
probe_key2[200]     M5     269.868        5622
probe_key2[201]     M7     269.968        4218
probe_key2[202]     M5     270.060        5626
probe_key2[203]     M7     270.160        4221
probe_key2[204]     M5     270.252        5630
probe_key2[205]     M7     270.352        4224
probe_key2[206]     M5     270.444        5634
probe_key2[207]     M7     270.544        4227
probe_key2[208]     M5     270.636        5638
probe_key2[209]     M7     270.736        4230
probe_key2[210]     M5     270.828        5642
probe_key2[211]     M7     270.928        4233
probe_key2[212]     M5     271.020        5646
probe_key2[213]     M7     271.120        4236
probe_key2[214]     M5     271.212        5650
probe_key2[215]     M7     271.312        4239
probe_key2[216]     M5     271.404        5654
probe_key2[217]     M7     271.504        4242
probe_key2[218]     M5     271.596        5658
probe_key2[219]     M7     271.696        4245
probe_key2[220]     M5     271.788        5662
probe_key2[221]     M7     271.888        4248
probe_key2[222]     M5     271.980        5666
probe_key2[223]     M7     272.080        4251
probe_key2[224]     M5     272.172        5670
probe_key2[225]     M7     272.272        4254
probe_key2[226]     M5     272.364        5674
probe_key2[227]     M7     272.464        4257
probe_key2[228]     M5     272.556        5678
probe_key2[229]     M7     272.656        4260
probe_key2[230]     M5     272.748        5682
probe_key2[231]     M7     272.848        4263
probe_key2[232]     M5     272.940        5686
probe_key2[233]     M7     273.040        4266
probe_key2[234]     M5     273.132        5690
probe_key2[235]     M7     273.232        4269
probe_key2[236]     M5     273.324        5694
probe_key2[237]     M7     273.424        4272
probe_key2[238]     M5     273.516        5698
probe_key2[239]     M7     273.616        4275
probe_key2[240]     M5     273.708        5702
probe_key2[241]     M7     273.808        4278
probe_key2[242]     M5     273.900        5706
probe_key2[243]     M7     274.000        4281
probe_key2[244]     M5     274.092        5710
probe_key2[245]     M7     274.192        4284
probe_key2[246]     M5     274.284        5714
probe_key2[247]     M7     274.384        4287
probe_key2[248]     M5     274.476        5718
probe_key2[249]     M7     274.576        4290
probe_key2[250]     M5     274.668        5722
probe_key2[251]     M7     274.768        4293
probe_key2[252]     M5     274.860        5726
probe_key2[253]     M7     274.960        4296
probe_key2[254]     M5     275.052        5730
probe_key2[255]     M7     275.152        4299
build_valid         M5     277.260        5776
build_ready         M7     277.328        4333
build_data[0]       M5     277.452        5780
build_data[1]       M7     277.520        4336
build_data[2]       M5     277.644        5784
build_data[3]       M7     277.712        4339
build_data[4]       M5     277.836        5788
build_data[5]       M7     277.904        4342
build_data[6]       M5     278.028        5792
build_data[7]       M7     278.096        4345
build_data[8]       M5     278.220        5796
build_data[9]       M7     278.288        4348
build_data[10]      M5     278.412        5800
build_data[11]      M7     278.480        4351
build_data[12]      M5     278.604        5804
build_data[13]      M7     278.672        4354
build_data[14]      M5     278.796        5808
build_data[15]      M7     278.864        4357
build_data[16]      M5     278.988        5812
build_data[17]      M7     279.056        4360
build_data[18]      M5     279.180        5816
build_data[19]      M7     279.248        4363
build_data[20]      M5     279.372        5820
build_data[21]      M7     279.440        4366
build_data[22]      M5     279.564        5824
build_data[23]      M7     279.632        4369
build_data[24]      M5     279.756        5828
build_data[25]      M7     279.824        4372
build_data[26]      M5     279.948        5832
build_data[27]      M7     280.016        4375
build_data[28]      M5     280.140        5836
build_data[29]      M7     280.208        4378
build_data[30]      M5     280.332        5840
build_data[31]      M7     280.400        4381
build_data[32]      M5     280.524        5844
build_data[33]      M7     280.592        4384
build_data[34]      M5     280.716        5848
build_data[35]      M7     280.784        4387
build_data[36]      M5     280.908        5852
build_data[37]      M7     280.976        4390
build_data[38]      M5     281.100        5856
build_data[39]      M7     281.168        4393
build_data[40]      M5     281.292        5860
build_data[41]      M7     281.360        4396
build_data[42]      M5     281.484        5864
build_data[43]      M7     281.552        4399
build_data[44]      M5     281.676        5868
build_data[45]      M7     281.744        4402
build_data[46]      M5     281.868        5872
build_data[47]      M7     281.936        4405
build_data[48]      M5     282.060        5876
build_data[49]      M7     282.128        4408
build_data[50]      M5     282.252        5880
build_data[51]      M7     282.320        4411
build_data[52]      M5     282.444        5884
build_data[53]      M7     282.512        4414
build_data[54]      M5     282.636        5888
build_data[55]      M7     282.704        4417
build_data[56]      M5     282.828        5892
build_data[57]      M7     282.896        4420
build_data[58]      M5     283.020        5896
build_data[59]      M7     283.088        4423
build_data[60]      M5     283.212        5900
build_data[61]      M7     283.280        4426
build_data[62]      M5     283.404        5904
build_data[63]      M7     283.472        4429
build_data[64]      M5     283.596        5908
build_data[65]      M7     283.664        4432
build_data[66]      M5     283.788        5912
build_data[67]      M7     283.856        4435
build_data[68]      M5     283.980        5916
build_data[69]      M7     284.048        4438
build_data[70]      M5     284.172        5920
build_data[71]      M7     284.240        4441
build_data[72]      M5     284.364        5924
build_data[73]      M7     284.432        4444
build_data[74]      M5     284.556        5928
build_data[75]      M7     284.624        4447
build_data[76]      M5     284.748        5932
build_data[77]      M7     284.816        4450
build_data[78]      M5     284.940        5936
build_data[79]      M7     285.008        4453
build_data[80]      M5     285.132        5940
build_data[81]      M7     285.200        4456
build_data[82]      M5     285.324        5944
build_data[83]      M7     285.392        4459
build_data[84]      M5     285.516        5948
build_data[85]      M7     285.584        4462
build_data[86]      M5     285.708        5952
build_data[87]      M7     285.776        4465
build_data[88]      M5     285.900        5956
build_data[89]      M7     285.968        4468
build_data[90]      M5     286.092        5960
build_data[91]      M7     286.160        4471
build_data[92]      M5     286.284        5964
build_data[93]      M7     286.352        4474
build_data[94]      M5     286.476        5968
build_data[95]      M7     286.544        4477
build_data[96]      M5     286.668        5972
build_data[97]      M7     286.736        4480
build_data[98]      M5     286.860        5976
build_data[99]      M7     286.928        4483
build_data[100]     M5     287.052        5980
build_data[101]     M7     287.120        4486
build_data[102]     M5     287.244        5984
build_data[103]     M7     287.312        4489
build_data[104]     M5     287.436        5988
build_data[105]     M7     287.504        4492
build_data[106]     M5     287.628        5992
build_data[107]     M7     287.696        4495
build_data[108]     M5     287.820        5996
build_data[109]     M7     287.888        4498
build_data[110]     M5     288.012        6000
build_data[111]     M7     288.080        4501
build_data[112]     M5     288.204        6004
build_data[113]     M7     288.272        4504
build_data[114]     M5     288.396        6008
build_data[115]     M7     288.464        4507
build_data[116]     M5     288.588        6012
build_data[117]     M7     288.656        4510
build_data[118]     M5     288.780        6016
build_data[119]     M7     288.848        4513
build_data[120]     M5     288.972        6020
build_data[121]     M7     289.040        4516
build_data[122]     M5     289.164        6024
build_data[123]     M7     289.232        4519
build_data[124]     M5     289.356        6028
build_data[125]     M7     289.424        4522
build_data[126]     M5     289.548        6032
build_data[127]     M7     289.616        4525
==================  =====  =============  =====
