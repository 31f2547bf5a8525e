.. Written by scripts/pin_orders from the layout of commit f6f197d (run S16). Do not edit.

West edge pin order
===================

The west edge of ``sjp_top`` lies next to the clock block at the southwest corner. It holds 85 signal pins, listed from its south end as placed in the layout of commit f6f197d (run S16). A position is the pin's centre in um from the south end of the die, and a track is the index of the pin's track on its layer, counted from the origin of that layer's track grid (M4 from 0.012 um every 0.048 um, M6 from 0.070 um every 0.064 um).

==============  =====  =============  =====
Pin             Layer  Position (um)  Track
==============  =====  =============  =====
clk             M6     1.030          15
rst_n           M4     1.116          23
pclk            M6     1.222          18
presetn         M4     1.308          27
apb_psel        M6     1.606          24
apb_penable     M4     1.692          35
apb_pwrite      M6     1.798          27
apb_paddr[0]    M4     1.884          39
apb_paddr[1]    M6     1.990          30
apb_paddr[2]    M4     2.076          43
apb_paddr[3]    M6     2.182          33
apb_paddr[4]    M4     2.268          47
apb_paddr[5]    M6     2.374          36
apb_paddr[6]    M4     2.460          51
apb_paddr[7]    M6     2.566          39
apb_paddr[8]    M4     2.652          55
apb_paddr[9]    M6     2.758          42
apb_paddr[10]   M4     2.844          59
apb_paddr[11]   M6     2.950          45
apb_pwdata[0]   M4     3.036          63
apb_pwdata[1]   M6     3.142          48
apb_pwdata[2]   M4     3.228          67
apb_pwdata[3]   M6     3.334          51
apb_pwdata[4]   M4     3.420          71
apb_pwdata[5]   M6     3.526          54
apb_pwdata[6]   M4     3.612          75
apb_pwdata[7]   M6     3.718          57
apb_pwdata[8]   M4     3.804          79
apb_pwdata[9]   M6     3.910          60
apb_pwdata[10]  M4     3.996          83
apb_pwdata[11]  M6     4.102          63
apb_pwdata[12]  M4     4.188          87
apb_pwdata[13]  M6     4.294          66
apb_pwdata[14]  M4     4.380          91
apb_pwdata[15]  M6     4.486          69
apb_pwdata[16]  M4     4.572          95
apb_pwdata[17]  M6     4.678          72
apb_pwdata[18]  M4     4.764          99
apb_pwdata[19]  M6     4.870          75
apb_pwdata[20]  M4     4.956          103
apb_pwdata[21]  M6     5.062          78
apb_pwdata[22]  M4     5.148          107
apb_pwdata[23]  M6     5.254          81
apb_pwdata[24]  M4     5.340          111
apb_pwdata[25]  M6     5.446          84
apb_pwdata[26]  M4     5.532          115
apb_pwdata[27]  M6     5.638          87
apb_pwdata[28]  M4     5.724          119
apb_pwdata[29]  M6     5.830          90
apb_pwdata[30]  M4     5.916          123
apb_pwdata[31]  M6     6.022          93
apb_prdata[0]   M4     6.108          127
apb_prdata[1]   M6     6.214          96
apb_prdata[2]   M4     6.300          131
apb_prdata[3]   M6     6.406          99
apb_prdata[4]   M4     6.492          135
apb_prdata[5]   M6     6.598          102
apb_prdata[6]   M4     6.684          139
apb_prdata[7]   M6     6.790          105
apb_prdata[8]   M4     6.876          143
apb_prdata[9]   M6     6.982          108
apb_prdata[10]  M4     7.068          147
apb_prdata[11]  M6     7.174          111
apb_prdata[12]  M4     7.260          151
apb_prdata[13]  M6     7.366          114
apb_prdata[14]  M4     7.452          155
apb_prdata[15]  M6     7.558          117
apb_prdata[16]  M4     7.644          159
apb_prdata[17]  M6     7.750          120
apb_prdata[18]  M4     7.836          163
apb_prdata[19]  M6     7.942          123
apb_prdata[20]  M4     8.028          167
apb_prdata[21]  M6     8.134          126
apb_prdata[22]  M4     8.220          171
apb_prdata[23]  M6     8.326          129
apb_prdata[24]  M4     8.412          175
apb_prdata[25]  M6     8.518          132
apb_prdata[26]  M4     8.604          179
apb_prdata[27]  M6     8.710          135
apb_prdata[28]  M4     8.796          183
apb_prdata[29]  M6     8.902          138
apb_prdata[30]  M4     8.988          187
apb_prdata[31]  M6     9.094          141
apb_pready      M4     9.180          191
apb_pslverr     M6     9.286          144
==============  =====  =============  =====
