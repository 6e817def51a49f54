# Generated file, written by make views (flow/views/write_views.tcl) from the routed block.
pin                      edge   layer   offset_um
ring_out_update          east   M4        269.868
ring_out_shift           east   M6        270.032
ring_out_data            east   M4        270.252
he_in_valid              east   M6        270.416
he_in_sol                east   M4        270.636
he_in_sof                east   M6        270.800
he_in_ref                east   M4        271.020
he_in_ready              east   M6        271.184
he_in_fid[1]             east   M4        271.404
he_in_fid[0]             east   M6        271.568
he_in_data[79]           east   M4        271.788
he_in_data[78]           east   M6        271.952
he_in_data[77]           east   M4        272.172
he_in_data[76]           east   M6        272.336
he_in_data[75]           east   M4        272.556
he_in_data[74]           east   M6        272.720
he_in_data[73]           east   M4        272.940
he_in_data[72]           east   M6        273.104
he_in_data[71]           east   M4        273.324
he_in_data[70]           east   M6        273.488
he_in_data[69]           east   M4        273.708
he_in_data[68]           east   M6        273.872
he_in_data[67]           east   M4        274.092
he_in_data[66]           east   M6        274.256
he_in_data[65]           east   M4        274.476
he_in_data[64]           east   M6        274.640
he_in_data[63]           east   M4        274.860
he_in_data[62]           east   M6        275.024
he_in_data[61]           east   M4        275.244
he_in_data[60]           east   M6        275.408
he_in_data[59]           east   M4        275.628
he_in_data[58]           east   M6        275.792
he_in_data[57]           east   M4        276.012
he_in_data[56]           east   M6        276.176
he_in_data[55]           east   M4        276.396
he_in_data[54]           east   M6        276.560
he_in_data[53]           east   M4        276.780
he_in_data[52]           east   M6        276.944
he_in_data[51]           east   M4        277.164
he_in_data[50]           east   M6        277.328
he_in_data[49]           east   M4        277.548
he_in_data[48]           east   M6        277.712
he_in_data[47]           east   M4        277.932
he_in_data[46]           east   M6        278.096
he_in_data[45]           east   M4        278.316
he_in_data[44]           east   M6        278.480
he_in_data[43]           east   M4        278.700
he_in_data[42]           east   M6        278.864
he_in_data[41]           east   M4        279.084
he_in_data[40]           east   M6        279.248
he_in_data[39]           east   M4        279.468
he_in_data[38]           east   M6        279.632
he_in_data[37]           east   M4        279.852
he_in_data[36]           east   M6        280.016
he_in_data[35]           east   M4        280.236
he_in_data[34]           east   M6        280.400
he_in_data[33]           east   M4        280.620
he_in_data[32]           east   M6        280.784
he_in_data[31]           east   M4        281.004
he_in_data[30]           east   M6        281.168
he_in_data[29]           east   M4        281.388
he_in_data[28]           east   M6        281.552
he_in_data[27]           east   M4        281.772
he_in_data[26]           east   M6        281.936
he_in_data[25]           east   M4        282.156
he_in_data[24]           east   M6        282.320
he_in_data[23]           east   M4        282.540
he_in_data[22]           east   M6        282.704
he_in_data[21]           east   M4        282.924
he_in_data[20]           east   M6        283.088
he_in_data[19]           east   M4        283.308
he_in_data[18]           east   M6        283.472
he_in_data[17]           east   M4        283.692
he_in_data[16]           east   M6        283.856
he_in_data[15]           east   M4        284.076
he_in_data[14]           east   M6        284.240
he_in_data[13]           east   M4        284.460
he_in_data[12]           east   M6        284.624
he_in_data[11]           east   M4        284.844
he_in_data[10]           east   M6        285.008
he_in_data[9]            east   M4        285.228
he_in_data[8]            east   M6        285.392
he_in_data[7]            east   M4        285.612
he_in_data[6]            east   M6        285.776
he_in_data[5]            east   M4        285.996
he_in_data[4]            east   M6        286.160
he_in_data[3]            east   M4        286.380
he_in_data[2]            east   M6        286.544
he_in_data[1]            east   M4        286.764
he_in_data[0]            east   M6        286.928
he_out_valid             east   M4        287.148
he_out_sol               east   M6        287.312
he_out_sof               east   M4        287.532
he_out_ref               east   M6        287.696
he_out_ready             east   M4        287.916
he_out_fid[1]            east   M6        288.080
he_out_fid[0]            east   M4        288.300
he_out_data[79]          east   M6        288.464
he_out_data[78]          east   M4        288.684
he_out_data[77]          east   M6        288.848
he_out_data[76]          east   M4        289.068
he_out_data[75]          east   M6        289.232
he_out_data[74]          east   M4        289.452
he_out_data[73]          east   M6        289.616
he_out_data[72]          east   M4        289.836
he_out_data[71]          east   M6        290.000
he_out_data[70]          east   M4        290.220
he_out_data[69]          east   M6        290.384
he_out_data[68]          east   M4        290.604
he_out_data[67]          east   M6        290.768
he_out_data[66]          east   M4        290.988
he_out_data[65]          east   M6        291.152
he_out_data[64]          east   M4        291.372
he_out_data[63]          east   M6        291.536
he_out_data[62]          east   M4        291.756
he_out_data[61]          east   M6        291.920
he_out_data[60]          east   M4        292.140
he_out_data[59]          east   M6        292.304
he_out_data[58]          east   M4        292.524
he_out_data[57]          east   M6        292.688
he_out_data[56]          east   M4        292.908
he_out_data[55]          east   M6        293.072
he_out_data[54]          east   M4        293.292
he_out_data[53]          east   M6        293.456
he_out_data[52]          east   M4        293.676
he_out_data[51]          east   M6        293.840
he_out_data[50]          east   M4        294.060
he_out_data[49]          east   M6        294.224
he_out_data[48]          east   M4        294.444
he_out_data[47]          east   M6        294.608
he_out_data[46]          east   M4        294.828
he_out_data[45]          east   M6        294.992
he_out_data[44]          east   M4        295.212
he_out_data[43]          east   M6        295.376
he_out_data[42]          east   M4        295.596
he_out_data[41]          east   M6        295.760
he_out_data[40]          east   M4        295.980
he_out_data[39]          east   M6        296.144
he_out_data[38]          east   M4        296.364
he_out_data[37]          east   M6        296.528
he_out_data[36]          east   M4        296.748
he_out_data[35]          east   M6        296.912
he_out_data[34]          east   M4        297.132
he_out_data[33]          east   M6        297.296
he_out_data[32]          east   M4        297.516
he_out_data[31]          east   M6        297.680
he_out_data[30]          east   M4        297.900
he_out_data[29]          east   M6        298.064
he_out_data[28]          east   M4        298.284
he_out_data[27]          east   M6        298.448
he_out_data[26]          east   M4        298.668
he_out_data[25]          east   M6        298.832
he_out_data[24]          east   M4        299.052
he_out_data[23]          east   M6        299.216
he_out_data[22]          east   M4        299.436
he_out_data[21]          east   M6        299.600
he_out_data[20]          east   M4        299.820
he_out_data[19]          east   M6        299.984
he_out_data[18]          east   M4        300.204
he_out_data[17]          east   M6        300.368
he_out_data[16]          east   M4        300.588
he_out_data[15]          east   M6        300.752
he_out_data[14]          east   M4        300.972
he_out_data[13]          east   M6        301.136
he_out_data[12]          east   M4        301.356
he_out_data[11]          east   M6        301.520
he_out_data[10]          east   M4        301.740
he_out_data[9]           east   M6        301.904
he_out_data[8]           east   M4        302.124
he_out_data[7]           east   M6        302.288
he_out_data[6]           east   M4        302.508
he_out_data[5]           east   M6        302.672
he_out_data[4]           east   M4        302.892
he_out_data[3]           east   M6        303.056
he_out_data[2]           east   M4        303.276
he_out_data[1]           east   M6        303.440
he_out_data[0]           east   M4        303.660
n_refa_data[0]           north  M5         35.916
n_refa_data[1]           north  M7         36.112
n_refa_data[2]           north  M5         36.300
n_refa_data[3]           north  M7         36.496
n_refa_data[4]           north  M5         36.684
n_refa_data[5]           north  M7         36.880
n_refa_data[6]           north  M5         37.068
n_refa_data[7]           north  M7         37.264
n_refa_data[8]           north  M5         37.452
n_refa_data[9]           north  M7         37.648
n_refa_data[10]          north  M5         37.836
n_refa_data[11]          north  M7         38.032
n_refa_data[12]          north  M5         38.220
n_refa_data[13]          north  M7         38.416
n_refa_data[14]          north  M5         38.604
n_refa_data[15]          north  M7         38.800
n_refa_data[16]          north  M5         38.988
n_refa_data[17]          north  M7         39.184
n_refa_data[18]          north  M5         39.372
n_refa_data[19]          north  M7         39.568
n_refa_data[20]          north  M5         39.756
n_refa_data[21]          north  M7         39.952
n_refa_data[22]          north  M5         40.140
n_refa_data[23]          north  M7         40.336
n_refa_data[24]          north  M5         40.524
n_refa_data[25]          north  M7         40.720
n_refa_data[26]          north  M5         40.908
n_refa_data[27]          north  M7         41.104
n_refa_data[28]          north  M5         41.292
n_refa_data[29]          north  M7         41.488
n_refa_data[30]          north  M5         41.676
n_refa_data[31]          north  M7         41.872
n_refa_data[32]          north  M5         42.060
n_refa_data[33]          north  M7         42.256
n_refa_data[34]          north  M5         42.444
n_refa_data[35]          north  M7         42.640
n_refa_data[36]          north  M5         42.828
n_refa_data[37]          north  M7         43.024
n_refa_data[38]          north  M5         43.212
n_refa_data[39]          north  M7         43.408
n_refa_data[40]          north  M5         43.596
n_refa_data[41]          north  M7         43.792
n_refa_data[42]          north  M5         43.980
n_refa_data[43]          north  M7         44.176
n_refa_data[44]          north  M5         44.364
n_refa_data[45]          north  M7         44.560
n_refa_data[46]          north  M5         44.748
n_refa_data[47]          north  M7         44.944
n_refa_data[48]          north  M5         45.132
n_refa_data[49]          north  M7         45.328
n_refa_data[50]          north  M5         45.516
n_refa_data[51]          north  M7         45.712
n_refa_data[52]          north  M5         45.900
n_refa_data[53]          north  M7         46.096
n_refa_data[54]          north  M5         46.284
n_refa_data[55]          north  M7         46.480
n_refa_data[56]          north  M5         46.668
n_refa_data[57]          north  M7         46.864
n_refa_data[58]          north  M5         47.052
n_refa_data[59]          north  M7         47.248
n_refa_data[60]          north  M5         47.436
n_refa_data[61]          north  M7         47.632
n_refa_data[62]          north  M5         47.820
n_refa_data[63]          north  M7         48.016
n_refa_data[64]          north  M5         48.204
n_refa_data[65]          north  M7         48.400
n_refa_data[66]          north  M5         48.588
n_refa_data[67]          north  M7         48.784
n_refa_data[68]          north  M5         48.972
n_refa_data[69]          north  M7         49.168
n_refa_data[70]          north  M5         49.356
n_refa_data[71]          north  M7         49.552
n_refa_data[72]          north  M5         49.740
n_refa_data[73]          north  M7         49.936
n_refa_data[74]          north  M5         50.124
n_refa_data[75]          north  M7         50.320
n_refa_data[76]          north  M5         50.508
n_refa_data[77]          north  M7         50.704
n_refa_data[78]          north  M5         50.892
n_refa_data[79]          north  M7         51.088
n_refa_data[80]          north  M5         51.276
n_refa_data[81]          north  M7         51.472
n_refa_data[82]          north  M5         51.660
n_refa_data[83]          north  M7         51.856
n_refa_data[84]          north  M5         52.044
n_refa_data[85]          north  M7         52.240
n_refa_data[86]          north  M5         52.428
n_refa_data[87]          north  M7         52.624
n_refa_data[88]          north  M5         52.812
n_refa_data[89]          north  M7         53.008
n_refa_data[90]          north  M5         53.196
n_refa_data[91]          north  M7         53.392
n_refa_data[92]          north  M5         53.580
n_refa_data[93]          north  M7         53.776
n_refa_data[94]          north  M5         53.964
n_refa_data[95]          north  M7         54.160
n_refa_data[96]          north  M5         54.348
n_refa_data[97]          north  M7         54.544
n_refa_data[98]          north  M5         54.732
n_refa_data[99]          north  M7         54.928
n_refa_data[100]         north  M5         55.116
n_refa_data[101]         north  M7         55.312
n_refa_data[102]         north  M5         55.500
n_refa_data[103]         north  M7         55.696
n_refa_data[104]         north  M5         55.884
n_refa_data[105]         north  M7         56.080
n_refa_data[106]         north  M5         56.268
n_refa_data[107]         north  M7         56.464
n_refa_data[108]         north  M5         56.652
n_refa_data[109]         north  M7         56.848
n_refa_data[110]         north  M5         57.036
n_refa_data[111]         north  M7         57.232
n_refa_data[112]         north  M5         57.420
n_refa_data[113]         north  M7         57.616
n_refa_data[114]         north  M5         57.804
n_refa_data[115]         north  M7         58.000
n_refa_data[116]         north  M5         58.188
n_refa_data[117]         north  M7         58.384
n_refa_data[118]         north  M5         58.572
n_refa_data[119]         north  M7         58.768
n_refa_data[120]         north  M5         58.956
n_refa_data[121]         north  M7         59.152
n_refa_data[122]         north  M5         59.340
n_refa_data[123]         north  M7         59.536
n_refa_data[124]         north  M5         59.724
n_refa_data[125]         north  M7         59.920
n_refa_data[126]         north  M5         60.108
n_refa_data[127]         north  M7         60.304
n_refa_data[128]         north  M5         60.492
n_refa_data[129]         north  M7         60.688
n_refa_data[130]         north  M5         60.876
n_refa_data[131]         north  M7         61.072
n_refa_data[132]         north  M5         61.260
n_refa_data[133]         north  M7         61.456
n_refa_data[134]         north  M5         61.644
n_refa_data[135]         north  M7         61.840
n_refa_data[136]         north  M5         62.028
n_refa_data[137]         north  M7         62.224
n_refa_data[138]         north  M5         62.412
n_refa_data[139]         north  M7         62.608
n_refa_data[140]         north  M5         62.796
n_refa_data[141]         north  M7         62.992
n_refa_data[142]         north  M5         63.180
n_refa_data[143]         north  M7         63.376
n_refa_data[144]         north  M5         63.564
n_refa_data[145]         north  M7         63.760
n_refa_data[146]         north  M5         63.948
n_refa_data[147]         north  M7         64.144
n_refa_data[148]         north  M5         64.332
n_refa_data[149]         north  M7         64.528
n_refa_data[150]         north  M5         64.716
n_refa_data[151]         north  M7         64.912
n_refa_data[152]         north  M5         65.100
n_refa_data[153]         north  M7         65.296
n_refa_data[154]         north  M5         65.484
n_refa_data[155]         north  M7         65.680
n_refa_data[156]         north  M5         65.868
n_refa_data[157]         north  M7         66.064
n_refa_data[158]         north  M5         66.252
n_refa_data[159]         north  M7         66.448
n_refa_fid[0]            north  M5         66.636
n_refa_fid[1]            north  M7         66.832
n_refa_ready             north  M5         67.020
n_refa_sof               north  M7         67.216
n_refa_sol               north  M5         67.404
n_refa_valid             north  M7         67.600
ring_clk                 north  M5         90.060
ring_rst_n               north  M7         90.256
rst_n                    north  M5         90.444
scan_en                  north  M7         90.640
test_mode                north  M5         90.828
scan_in[0]               north  M7         91.024
scan_in[1]               north  M5         91.212
scan_in[2]               north  M7         91.408
scan_in[3]               north  M5         91.596
scan_in[4]               north  M7         91.792
scan_in[5]               north  M5         91.980
scan_in[6]               north  M7         92.176
scan_in[7]               north  M5         92.364
n_vec_conf[0]            north  M7         92.560
n_vec_conf[1]            north  M5         92.748
n_vec_conf[2]            north  M7         92.944
n_vec_conf[3]            north  M5         93.132
n_vec_conf[4]            north  M7         93.328
n_vec_conf[5]            north  M5         93.516
n_vec_conf[6]            north  M7         93.712
n_vec_conf[7]            north  M5         93.900
n_vec_fid[0]             north  M7         94.096
n_vec_fid[1]             north  M5         94.284
n_vec_mvx[0]             north  M7         94.480
n_vec_mvx[1]             north  M5         94.668
n_vec_mvx[2]             north  M7         94.864
n_vec_mvx[3]             north  M5         95.052
n_vec_mvx[4]             north  M7         95.248
n_vec_mvx[5]             north  M5         95.436
n_vec_mvx[6]             north  M7         95.632
n_vec_mvx[7]             north  M5         95.820
n_vec_mvx[8]             north  M7         96.016
n_vec_mvx[9]             north  M5         96.204
n_vec_mvx[10]            north  M7         96.400
n_vec_mvy[0]             north  M5         96.588
n_vec_mvy[1]             north  M7         96.784
n_vec_mvy[2]             north  M5         96.972
n_vec_mvy[3]             north  M7         97.168
n_vec_mvy[4]             north  M5         97.356
n_vec_mvy[5]             north  M7         97.552
n_vec_mvy[6]             north  M5         97.740
n_vec_mvy[7]             north  M7         97.936
n_vec_mvy[8]             north  M5         98.124
n_vec_mvy[9]             north  M7         98.320
n_vec_mvy[10]            north  M5         98.508
n_vec_pix[0]             north  M7         98.704
n_vec_pix[1]             north  M5         98.892
n_vec_pix[2]             north  M7         99.088
n_vec_pix[3]             north  M5         99.276
n_vec_pix[4]             north  M7         99.472
n_vec_pix[5]             north  M5         99.660
n_vec_pix[6]             north  M7         99.856
n_vec_pix[7]             north  M5        100.044
n_vec_pix[8]             north  M7        100.240
n_vec_pix[9]             north  M5        100.428
n_vec_pix[10]            north  M7        100.624
n_vec_pix[11]            north  M5        100.812
n_vec_pix[12]            north  M7        101.008
n_vec_pix[13]            north  M5        101.196
n_vec_pix[14]            north  M7        101.392
n_vec_pix[15]            north  M5        101.580
n_vec_pix[16]            north  M7        101.776
n_vec_pix[17]            north  M5        101.964
n_vec_pix[18]            north  M7        102.160
n_vec_pix[19]            north  M5        102.348
n_vec_pix[20]            north  M7        102.544
n_vec_pix[21]            north  M5        102.732
n_vec_pix[22]            north  M7        102.928
n_vec_pix[23]            north  M5        103.116
n_vec_pix[24]            north  M7        103.312
n_vec_pix[25]            north  M5        103.500
clk                      north  M7        103.696
n_vec_pix[26]            north  M5        103.884
n_vec_pix[27]            north  M7        104.080
n_vec_pix[28]            north  M5        104.268
n_vec_pix[29]            north  M7        104.464
n_vec_pix[30]            north  M5        104.652
n_vec_pix[31]            north  M7        104.848
n_vec_pix[32]            north  M5        105.036
n_vec_pix[33]            north  M7        105.232
n_vec_pix[34]            north  M5        105.420
n_vec_pix[35]            north  M7        105.616
n_vec_pix[36]            north  M5        105.804
n_vec_pix[37]            north  M7        106.000
n_vec_pix[38]            north  M5        106.188
n_vec_pix[39]            north  M7        106.384
n_vec_pix[40]            north  M5        106.572
n_vec_pix[41]            north  M7        106.768
n_vec_pix[42]            north  M5        106.956
n_vec_pix[43]            north  M7        107.152
n_vec_pix[44]            north  M5        107.340
n_vec_pix[45]            north  M7        107.536
n_vec_pix[46]            north  M5        107.724
n_vec_pix[47]            north  M7        107.920
n_vec_pix[48]            north  M5        108.108
n_vec_pix[49]            north  M7        108.304
n_vec_pix[50]            north  M5        108.492
n_vec_pix[51]            north  M7        108.688
n_vec_pix[52]            north  M5        108.876
n_vec_pix[53]            north  M7        109.072
n_vec_pix[54]            north  M5        109.260
n_vec_pix[55]            north  M7        109.456
n_vec_pix[56]            north  M5        109.644
n_vec_pix[57]            north  M7        109.840
n_vec_pix[58]            north  M5        110.028
n_vec_pix[59]            north  M7        110.224
n_vec_pix[60]            north  M5        110.412
n_vec_pix[61]            north  M7        110.608
n_vec_pix[62]            north  M5        110.796
n_vec_pix[63]            north  M7        110.992
n_vec_pix[64]            north  M5        111.180
n_vec_pix[65]            north  M7        111.376
n_vec_pix[66]            north  M5        111.564
n_vec_pix[67]            north  M7        111.760
n_vec_pix[68]            north  M5        111.948
n_vec_pix[69]            north  M7        112.144
n_vec_pix[70]            north  M5        112.332
n_vec_pix[71]            north  M7        112.528
n_vec_pix[72]            north  M5        112.716
n_vec_pix[73]            north  M7        112.912
n_vec_pix[74]            north  M5        113.100
n_vec_pix[75]            north  M7        113.296
n_vec_pix[76]            north  M5        113.484
n_vec_pix[77]            north  M7        113.680
n_vec_pix[78]            north  M5        113.868
n_vec_pix[79]            north  M7        114.064
n_vec_ready              north  M5        114.252
n_vec_sof                north  M7        114.448
n_vec_sol                north  M5        114.636
n_vec_valid              north  M7        114.832
scan_in[8]               north  M5        115.020
scan_in[9]               north  M7        115.216
scan_in[10]              north  M5        115.404
scan_in[11]              north  M7        115.600
scan_in[12]              north  M5        115.788
scan_in[13]              north  M7        115.984
scan_in[14]              north  M5        116.172
scan_in[15]              north  M7        116.368
n_refb_data[0]           north  M5        139.596
n_refb_data[1]           north  M7        139.792
n_refb_data[2]           north  M5        139.980
n_refb_data[3]           north  M7        140.176
n_refb_data[4]           north  M5        140.364
n_refb_data[5]           north  M7        140.560
n_refb_data[6]           north  M5        140.748
n_refb_data[7]           north  M7        140.944
n_refb_data[8]           north  M5        141.132
n_refb_data[9]           north  M7        141.328
n_refb_data[10]          north  M5        141.516
n_refb_data[11]          north  M7        141.712
n_refb_data[12]          north  M5        141.900
n_refb_data[13]          north  M7        142.096
n_refb_data[14]          north  M5        142.284
n_refb_data[15]          north  M7        142.480
n_refb_data[16]          north  M5        142.668
n_refb_data[17]          north  M7        142.864
n_refb_data[18]          north  M5        143.052
n_refb_data[19]          north  M7        143.248
n_refb_data[20]          north  M5        143.436
n_refb_data[21]          north  M7        143.632
n_refb_data[22]          north  M5        143.820
n_refb_data[23]          north  M7        144.016
n_refb_data[24]          north  M5        144.204
n_refb_data[25]          north  M7        144.400
n_refb_data[26]          north  M5        144.588
n_refb_data[27]          north  M7        144.784
n_refb_data[28]          north  M5        144.972
n_refb_data[29]          north  M7        145.168
n_refb_data[30]          north  M5        145.356
n_refb_data[31]          north  M7        145.552
n_refb_data[32]          north  M5        145.740
n_refb_data[33]          north  M7        145.936
n_refb_data[34]          north  M5        146.124
n_refb_data[35]          north  M7        146.320
n_refb_data[36]          north  M5        146.508
n_refb_data[37]          north  M7        146.704
n_refb_data[38]          north  M5        146.892
n_refb_data[39]          north  M7        147.088
n_refb_data[40]          north  M5        147.276
n_refb_data[41]          north  M7        147.472
n_refb_data[42]          north  M5        147.660
n_refb_data[43]          north  M7        147.856
n_refb_data[44]          north  M5        148.044
n_refb_data[45]          north  M7        148.240
n_refb_data[46]          north  M5        148.428
n_refb_data[47]          north  M7        148.624
n_refb_data[48]          north  M5        148.812
n_refb_data[49]          north  M7        149.008
n_refb_data[50]          north  M5        149.196
n_refb_data[51]          north  M7        149.392
n_refb_data[52]          north  M5        149.580
n_refb_data[53]          north  M7        149.776
n_refb_data[54]          north  M5        149.964
n_refb_data[55]          north  M7        150.160
n_refb_data[56]          north  M5        150.348
n_refb_data[57]          north  M7        150.544
n_refb_data[58]          north  M5        150.732
n_refb_data[59]          north  M7        150.928
n_refb_data[60]          north  M5        151.116
n_refb_data[61]          north  M7        151.312
n_refb_data[62]          north  M5        151.500
n_refb_data[63]          north  M7        151.696
n_refb_data[64]          north  M5        151.884
n_refb_data[65]          north  M7        152.080
n_refb_data[66]          north  M5        152.268
n_refb_data[67]          north  M7        152.464
n_refb_data[68]          north  M5        152.652
n_refb_data[69]          north  M7        152.848
n_refb_data[70]          north  M5        153.036
n_refb_data[71]          north  M7        153.232
n_refb_data[72]          north  M5        153.420
n_refb_data[73]          north  M7        153.616
n_refb_data[74]          north  M5        153.804
n_refb_data[75]          north  M7        154.000
n_refb_data[76]          north  M5        154.188
n_refb_data[77]          north  M7        154.384
n_refb_data[78]          north  M5        154.572
n_refb_data[79]          north  M7        154.768
n_refb_data[80]          north  M5        154.956
n_refb_data[81]          north  M7        155.152
n_refb_data[82]          north  M5        155.340
n_refb_data[83]          north  M7        155.536
n_refb_data[84]          north  M5        155.724
n_refb_data[85]          north  M7        155.920
n_refb_data[86]          north  M5        156.108
n_refb_data[87]          north  M7        156.304
n_refb_data[88]          north  M5        156.492
n_refb_data[89]          north  M7        156.688
n_refb_data[90]          north  M5        156.876
n_refb_data[91]          north  M7        157.072
n_refb_data[92]          north  M5        157.260
n_refb_data[93]          north  M7        157.456
n_refb_data[94]          north  M5        157.644
n_refb_data[95]          north  M7        157.840
n_refb_data[96]          north  M5        158.028
n_refb_data[97]          north  M7        158.224
n_refb_data[98]          north  M5        158.412
n_refb_data[99]          north  M7        158.608
n_refb_data[100]         north  M5        158.796
n_refb_data[101]         north  M7        158.992
n_refb_data[102]         north  M5        159.180
n_refb_data[103]         north  M7        159.376
n_refb_data[104]         north  M5        159.564
n_refb_data[105]         north  M7        159.760
n_refb_data[106]         north  M5        159.948
n_refb_data[107]         north  M7        160.144
n_refb_data[108]         north  M5        160.332
n_refb_data[109]         north  M7        160.528
n_refb_data[110]         north  M5        160.716
n_refb_data[111]         north  M7        160.912
n_refb_data[112]         north  M5        161.100
n_refb_data[113]         north  M7        161.296
n_refb_data[114]         north  M5        161.484
n_refb_data[115]         north  M7        161.680
n_refb_data[116]         north  M5        161.868
n_refb_data[117]         north  M7        162.064
n_refb_data[118]         north  M5        162.252
n_refb_data[119]         north  M7        162.448
n_refb_data[120]         north  M5        162.636
n_refb_data[121]         north  M7        162.832
n_refb_data[122]         north  M5        163.020
n_refb_data[123]         north  M7        163.216
n_refb_data[124]         north  M5        163.404
n_refb_data[125]         north  M7        163.600
n_refb_data[126]         north  M5        163.788
n_refb_data[127]         north  M7        163.984
n_refb_data[128]         north  M5        164.172
n_refb_data[129]         north  M7        164.368
n_refb_data[130]         north  M5        164.556
n_refb_data[131]         north  M7        164.752
n_refb_data[132]         north  M5        164.940
n_refb_data[133]         north  M7        165.136
n_refb_data[134]         north  M5        165.324
n_refb_data[135]         north  M7        165.520
n_refb_data[136]         north  M5        165.708
n_refb_data[137]         north  M7        165.904
n_refb_data[138]         north  M5        166.092
n_refb_data[139]         north  M7        166.288
n_refb_data[140]         north  M5        166.476
n_refb_data[141]         north  M7        166.672
n_refb_data[142]         north  M5        166.860
n_refb_data[143]         north  M7        167.056
n_refb_data[144]         north  M5        167.244
n_refb_data[145]         north  M7        167.440
n_refb_data[146]         north  M5        167.628
n_refb_data[147]         north  M7        167.824
n_refb_data[148]         north  M5        168.012
n_refb_data[149]         north  M7        168.208
n_refb_data[150]         north  M5        168.396
n_refb_data[151]         north  M7        168.592
n_refb_data[152]         north  M5        168.780
n_refb_data[153]         north  M7        168.976
n_refb_data[154]         north  M5        169.164
n_refb_data[155]         north  M7        169.360
n_refb_data[156]         north  M5        169.548
n_refb_data[157]         north  M7        169.744
n_refb_data[158]         north  M5        169.932
n_refb_data[159]         north  M7        170.128
n_refb_fid[0]            north  M5        170.316
n_refb_fid[1]            north  M7        170.512
n_refb_ready             north  M5        170.700
n_refb_sof               north  M7        170.896
n_refb_sol               north  M5        171.084
n_refb_valid             north  M7        171.280
scan_out[0]              south  M5         93.900
scan_out[1]              south  M7         94.096
scan_out[2]              south  M5         94.284
scan_out[3]              south  M7         94.480
scan_out[4]              south  M5         94.668
scan_out[5]              south  M7         94.864
scan_out[6]              south  M5         95.052
scan_out[7]              south  M7         95.248
s_fid[0]                 south  M5         95.436
s_fid[1]                 south  M7         95.632
s_pix[0]                 south  M5         95.820
s_pix[1]                 south  M7         96.016
s_pix[2]                 south  M5         96.204
s_pix[3]                 south  M7         96.400
s_pix[4]                 south  M5         96.588
s_pix[5]                 south  M7         96.784
s_pix[6]                 south  M5         96.972
s_pix[7]                 south  M7         97.168
s_pix[8]                 south  M5         97.356
s_pix[9]                 south  M7         97.552
s_pix[10]                south  M5         97.740
s_pix[11]                south  M7         97.936
s_pix[12]                south  M5         98.124
s_pix[13]                south  M7         98.320
s_pix[14]                south  M5         98.508
s_pix[15]                south  M7         98.704
s_pix[16]                south  M5         98.892
s_pix[17]                south  M7         99.088
s_pix[18]                south  M5         99.276
s_pix[19]                south  M7         99.472
s_pix[20]                south  M5         99.660
s_pix[21]                south  M7         99.856
s_pix[22]                south  M5        100.044
s_pix[23]                south  M7        100.240
s_pix[24]                south  M5        100.428
s_pix[25]                south  M7        100.624
s_pix[26]                south  M5        100.812
s_pix[27]                south  M7        101.008
s_pix[28]                south  M5        101.196
s_pix[29]                south  M7        101.392
s_pix[30]                south  M5        101.580
s_pix[31]                south  M7        101.776
s_pix[32]                south  M5        101.964
s_pix[33]                south  M7        102.160
s_pix[34]                south  M5        102.348
s_pix[35]                south  M7        102.544
s_pix[36]                south  M5        102.732
s_pix[37]                south  M7        102.928
s_pix[38]                south  M5        103.116
s_pix[39]                south  M7        103.312
s_pix[40]                south  M5        103.500
s_pix[41]                south  M7        103.696
s_pix[42]                south  M5        103.884
s_pix[43]                south  M7        104.080
s_pix[44]                south  M5        104.268
s_pix[45]                south  M7        104.464
s_pix[46]                south  M5        104.652
s_pix[47]                south  M7        104.848
s_pix[48]                south  M5        105.036
s_pix[49]                south  M7        105.232
s_pix[50]                south  M5        105.420
s_pix[51]                south  M7        105.616
s_pix[52]                south  M5        105.804
s_pix[53]                south  M7        106.000
s_pix[54]                south  M5        106.188
s_pix[55]                south  M7        106.384
s_pix[56]                south  M5        106.572
s_pix[57]                south  M7        106.768
s_pix[58]                south  M5        106.956
s_pix[59]                south  M7        107.152
s_pix[60]                south  M5        107.340
s_pix[61]                south  M7        107.536
s_pix[62]                south  M5        107.724
s_pix[63]                south  M7        107.920
s_pix[64]                south  M5        108.108
s_pix[65]                south  M7        108.304
s_pix[66]                south  M5        108.492
s_pix[67]                south  M7        108.688
s_pix[68]                south  M5        108.876
s_pix[69]                south  M7        109.072
s_pix[70]                south  M5        109.260
s_pix[71]                south  M7        109.456
s_pix[72]                south  M5        109.644
s_pix[73]                south  M7        109.840
s_pix[74]                south  M5        110.028
s_pix[75]                south  M7        110.224
s_pix[76]                south  M5        110.412
s_pix[77]                south  M7        110.608
s_pix[78]                south  M5        110.796
s_pix[79]                south  M7        110.992
s_ready                  south  M5        111.180
s_sof                    south  M7        111.376
s_sol                    south  M5        111.564
s_valid                  south  M7        111.760
scan_out[8]              south  M5        111.948
scan_out[9]              south  M7        112.144
scan_out[10]             south  M5        112.332
scan_out[11]             south  M7        112.528
scan_out[12]             south  M5        112.716
scan_out[13]             south  M7        112.912
scan_out[14]             south  M5        113.100
scan_out[15]             south  M7        113.296
ring_in_update           west   M4        269.868
ring_in_shift            west   M6        270.032
ring_in_data             west   M4        270.252
hw_out_valid             west   M6        270.416
hw_out_sol               west   M4        270.636
hw_out_sof               west   M6        270.800
hw_out_ref               west   M4        271.020
hw_out_ready             west   M6        271.184
hw_out_fid[1]            west   M4        271.404
hw_out_fid[0]            west   M6        271.568
hw_out_data[79]          west   M4        271.788
hw_out_data[78]          west   M6        271.952
hw_out_data[77]          west   M4        272.172
hw_out_data[76]          west   M6        272.336
hw_out_data[75]          west   M4        272.556
hw_out_data[74]          west   M6        272.720
hw_out_data[73]          west   M4        272.940
hw_out_data[72]          west   M6        273.104
hw_out_data[71]          west   M4        273.324
hw_out_data[70]          west   M6        273.488
hw_out_data[69]          west   M4        273.708
hw_out_data[68]          west   M6        273.872
hw_out_data[67]          west   M4        274.092
hw_out_data[66]          west   M6        274.256
hw_out_data[65]          west   M4        274.476
hw_out_data[64]          west   M6        274.640
hw_out_data[63]          west   M4        274.860
hw_out_data[62]          west   M6        275.024
hw_out_data[61]          west   M4        275.244
hw_out_data[60]          west   M6        275.408
hw_out_data[59]          west   M4        275.628
hw_out_data[58]          west   M6        275.792
hw_out_data[57]          west   M4        276.012
hw_out_data[56]          west   M6        276.176
hw_out_data[55]          west   M4        276.396
hw_out_data[54]          west   M6        276.560
hw_out_data[53]          west   M4        276.780
hw_out_data[52]          west   M6        276.944
hw_out_data[51]          west   M4        277.164
hw_out_data[50]          west   M6        277.328
hw_out_data[49]          west   M4        277.548
hw_out_data[48]          west   M6        277.712
hw_out_data[47]          west   M4        277.932
hw_out_data[46]          west   M6        278.096
hw_out_data[45]          west   M4        278.316
hw_out_data[44]          west   M6        278.480
hw_out_data[43]          west   M4        278.700
hw_out_data[42]          west   M6        278.864
hw_out_data[41]          west   M4        279.084
hw_out_data[40]          west   M6        279.248
hw_out_data[39]          west   M4        279.468
hw_out_data[38]          west   M6        279.632
hw_out_data[37]          west   M4        279.852
hw_out_data[36]          west   M6        280.016
hw_out_data[35]          west   M4        280.236
hw_out_data[34]          west   M6        280.400
hw_out_data[33]          west   M4        280.620
hw_out_data[32]          west   M6        280.784
hw_out_data[31]          west   M4        281.004
hw_out_data[30]          west   M6        281.168
hw_out_data[29]          west   M4        281.388
hw_out_data[28]          west   M6        281.552
hw_out_data[27]          west   M4        281.772
hw_out_data[26]          west   M6        281.936
hw_out_data[25]          west   M4        282.156
hw_out_data[24]          west   M6        282.320
hw_out_data[23]          west   M4        282.540
hw_out_data[22]          west   M6        282.704
hw_out_data[21]          west   M4        282.924
hw_out_data[20]          west   M6        283.088
hw_out_data[19]          west   M4        283.308
hw_out_data[18]          west   M6        283.472
hw_out_data[17]          west   M4        283.692
hw_out_data[16]          west   M6        283.856
hw_out_data[15]          west   M4        284.076
hw_out_data[14]          west   M6        284.240
hw_out_data[13]          west   M4        284.460
hw_out_data[12]          west   M6        284.624
hw_out_data[11]          west   M4        284.844
hw_out_data[10]          west   M6        285.008
hw_out_data[9]           west   M4        285.228
hw_out_data[8]           west   M6        285.392
hw_out_data[7]           west   M4        285.612
hw_out_data[6]           west   M6        285.776
hw_out_data[5]           west   M4        285.996
hw_out_data[4]           west   M6        286.160
hw_out_data[3]           west   M4        286.380
hw_out_data[2]           west   M6        286.544
hw_out_data[1]           west   M4        286.764
hw_out_data[0]           west   M6        286.928
hw_in_valid              west   M4        287.148
hw_in_sol                west   M6        287.312
hw_in_sof                west   M4        287.532
hw_in_ref                west   M6        287.696
hw_in_ready              west   M4        287.916
hw_in_fid[1]             west   M6        288.080
hw_in_fid[0]             west   M4        288.300
hw_in_data[79]           west   M6        288.464
hw_in_data[78]           west   M4        288.684
hw_in_data[77]           west   M6        288.848
hw_in_data[76]           west   M4        289.068
hw_in_data[75]           west   M6        289.232
hw_in_data[74]           west   M4        289.452
hw_in_data[73]           west   M6        289.616
hw_in_data[72]           west   M4        289.836
hw_in_data[71]           west   M6        290.000
hw_in_data[70]           west   M4        290.220
hw_in_data[69]           west   M6        290.384
hw_in_data[68]           west   M4        290.604
hw_in_data[67]           west   M6        290.768
hw_in_data[66]           west   M4        290.988
hw_in_data[65]           west   M6        291.152
hw_in_data[64]           west   M4        291.372
hw_in_data[63]           west   M6        291.536
hw_in_data[62]           west   M4        291.756
hw_in_data[61]           west   M6        291.920
hw_in_data[60]           west   M4        292.140
hw_in_data[59]           west   M6        292.304
hw_in_data[58]           west   M4        292.524
hw_in_data[57]           west   M6        292.688
hw_in_data[56]           west   M4        292.908
hw_in_data[55]           west   M6        293.072
hw_in_data[54]           west   M4        293.292
hw_in_data[53]           west   M6        293.456
hw_in_data[52]           west   M4        293.676
hw_in_data[51]           west   M6        293.840
hw_in_data[50]           west   M4        294.060
hw_in_data[49]           west   M6        294.224
hw_in_data[48]           west   M4        294.444
hw_in_data[47]           west   M6        294.608
hw_in_data[46]           west   M4        294.828
hw_in_data[45]           west   M6        294.992
hw_in_data[44]           west   M4        295.212
hw_in_data[43]           west   M6        295.376
hw_in_data[42]           west   M4        295.596
hw_in_data[41]           west   M6        295.760
hw_in_data[40]           west   M4        295.980
hw_in_data[39]           west   M6        296.144
hw_in_data[38]           west   M4        296.364
hw_in_data[37]           west   M6        296.528
hw_in_data[36]           west   M4        296.748
hw_in_data[35]           west   M6        296.912
hw_in_data[34]           west   M4        297.132
hw_in_data[33]           west   M6        297.296
hw_in_data[32]           west   M4        297.516
hw_in_data[31]           west   M6        297.680
hw_in_data[30]           west   M4        297.900
hw_in_data[29]           west   M6        298.064
hw_in_data[28]           west   M4        298.284
hw_in_data[27]           west   M6        298.448
hw_in_data[26]           west   M4        298.668
hw_in_data[25]           west   M6        298.832
hw_in_data[24]           west   M4        299.052
hw_in_data[23]           west   M6        299.216
hw_in_data[22]           west   M4        299.436
hw_in_data[21]           west   M6        299.600
hw_in_data[20]           west   M4        299.820
hw_in_data[19]           west   M6        299.984
hw_in_data[18]           west   M4        300.204
hw_in_data[17]           west   M6        300.368
hw_in_data[16]           west   M4        300.588
hw_in_data[15]           west   M6        300.752
hw_in_data[14]           west   M4        300.972
hw_in_data[13]           west   M6        301.136
hw_in_data[12]           west   M4        301.356
hw_in_data[11]           west   M6        301.520
hw_in_data[10]           west   M4        301.740
hw_in_data[9]            west   M6        301.904
hw_in_data[8]            west   M4        302.124
hw_in_data[7]            west   M6        302.288
hw_in_data[6]            west   M4        302.508
hw_in_data[5]            west   M6        302.672
hw_in_data[4]            west   M4        302.892
hw_in_data[3]            west   M6        303.056
hw_in_data[2]            west   M4        303.276
hw_in_data[1]            west   M6        303.440
hw_in_data[0]            west   M4        303.660
