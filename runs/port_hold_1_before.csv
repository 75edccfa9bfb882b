# Written by flow/flat_timing.tcl (make flat-timing) on release 1.1's layout, top_route_8
startpoint,endpoint,shift_hold_fast_ns,func_setup_slow_ns
u_lane1/u_downlink.u_playout.phy_tx_data[6]$_DFF_PP0_/Q,phy1_tx_data[6],-0.097,1.966
u_lane1/u_downlink.u_playout.phy_tx_data[4]$_DFF_PP0_/Q,phy1_tx_data[4],-0.092,1.966
u_packetizer.u_output_slice.out_data[34]$_DFFE_PP_/Q,m_axis_tdata[34],-0.092,1.4
u_lane1/u_downlink.u_playout.phy_tx_data[7]$_DFF_PP0_/Q,phy1_tx_data[7],-0.091,1.98
u_packetizer.u_output_slice.out_data[51]$_DFFE_PP_/Q,m_axis_tdata[51],-0.090,1.407
u_lane1/u_downlink.u_playout.phy_tx_k$_DFF_PP0_/Q,phy1_tx_k,-0.087,1.923
u_lane1/u_downlink.u_playout.phy_tx_data[14]$_DFF_PP0_/Q,phy1_tx_data[14],-0.086,1.944
u_packetizer.u_output_slice.out_data[66]$_DFFE_PP_/Q,m_axis_tdata[66],-0.085,1.378
u_lane1/u_downlink.u_playout.phy_tx_data[11]$_DFF_PP0_/Q,phy1_tx_data[11],-0.085,1.858
u_lane1/u_downlink.u_playout.phy_tx_data[8]$_DFF_PP0_/Q,phy1_tx_data[8],-0.084,1.952
u_lane1/u_downlink.u_playout.phy_tx_data[13]$_DFF_PP0_/Q,phy1_tx_data[13],-0.083,1.821
u_lane1/u_downlink.u_playout.phy_tx_data[10]$_DFF_PP0_/Q,phy1_tx_data[10],-0.081,1.919
u_lane1/u_downlink.u_playout.phy_tx_data[1]$_DFF_PP0_/Q,phy1_tx_data[1],-0.080,1.919
u_packetizer.u_output_slice.out_data[17]$_DFFE_PP_/Q,m_axis_tdata[17],-0.079,1.345
u_lane1/u_downlink.u_playout.phy_tx_data[5]$_DFF_PP0_/Q,phy1_tx_data[5],-0.076,1.939
u_lane1/u_downlink.u_playout.phy_tx_data[0]$_DFF_PP0_/Q,phy1_tx_data[0],-0.076,1.902
u_packetizer.u_output_slice.out_data[23]$_DFFE_PP_/Q,m_axis_tdata[23],-0.076,1.337
u_packetizer.u_output_slice.out_data[67]$_DFFE_PP_/Q,m_axis_tdata[67],-0.073,1.328
u_lane1/u_downlink.u_playout.phy_tx_data[3]$_DFF_PP0_/Q,phy1_tx_data[3],-0.072,1.884
u_packetizer.u_output_slice.out_data[44]$_DFFE_PP_/Q,m_axis_tdata[44],-0.071,1.346
u_lane1/u_downlink.u_playout.phy_tx_data[9]$_DFF_PP0_/Q,phy1_tx_data[9],-0.070,1.85
u_packetizer.u_output_slice.out_data[125]$_DFFE_PP_/Q,m_axis_tdata[125],-0.070,1.331
u_packetizer.u_output_slice.out_data[114]$_DFFE_PP_/Q,m_axis_tdata[114],-0.068,1.334
u_packetizer.u_output_slice.out_data[80]$_DFFE_PP_/Q,m_axis_tdata[80],-0.068,1.357
u_packetizer.u_output_slice.out_data[56]$_DFFE_PP_/Q,m_axis_tdata[56],-0.067,1.341
u_lane1/u_downlink.u_playout.phy_tx_data[15]$_DFF_PP0_/Q,phy1_tx_data[15],-0.066,1.772
u_packetizer.u_output_slice.out_data[72]$_DFFE_PP_/Q,m_axis_tdata[72],-0.066,1.342
u_packetizer.u_output_slice.out_data[76]$_DFFE_PP_/Q,m_axis_tdata[76],-0.065,1.327
u_packetizer.u_output_slice.out_data[71]$_DFFE_PP_/Q,m_axis_tdata[71],-0.064,1.336
u_lane1/u_downlink.u_playout.phy_tx_data[2]$_DFF_PP0_/Q,phy1_tx_data[2],-0.063,1.825
u_packetizer.u_output_slice.out_data[119]$_DFFE_PP_/Q,m_axis_tdata[119],-0.061,1.324
u_packetizer.u_output_slice.out_data[126]$_DFFE_PP_/Q,m_axis_tdata[126],-0.060,1.312
u_packetizer.u_output_slice.out_data[74]$_DFFE_PP_/Q,m_axis_tdata[74],-0.060,1.337
u_packetizer.u_output_slice.out_data[46]$_DFFE_PP_/Q,m_axis_tdata[46],-0.059,1.318
u_packetizer.u_output_slice.out_data[81]$_DFFE_PP_/Q,m_axis_tdata[81],-0.059,1.308
u_packetizer.u_output_slice.out_data[62]$_DFFE_PP_/Q,m_axis_tdata[62],-0.058,1.286
u_packetizer.u_output_slice.out_data[55]$_DFFE_PP_/Q,m_axis_tdata[55],-0.057,1.329
u_packetizer.u_output_slice.out_data[86]$_DFFE_PP_/Q,m_axis_tdata[86],-0.055,1.324
u_packetizer.u_output_slice.out_data[18]$_DFFE_PP_/Q,m_axis_tdata[18],-0.054,1.317
u_packetizer.u_output_slice.out_data[35]$_DFFE_PP_/Q,m_axis_tdata[35],-0.052,1.306
u_packetizer.u_output_slice.out_data[87]$_DFFE_PP_/Q,m_axis_tdata[87],-0.051,1.304
u_packetizer.u_output_slice.out_data[95]$_DFFE_PP_/Q,m_axis_tdata[95],-0.051,1.264
u_packetizer.u_output_slice.out_data[133]$_DFFE_PP_/Q,m_axis_tkeep[5],-0.049,1.308
u_packetizer.u_output_slice.out_data[120]$_DFFE_PP_/Q,m_axis_tdata[120],-0.048,1.316
u_packetizer.u_output_slice.out_data[70]$_DFFE_PP_/Q,m_axis_tdata[70],-0.048,1.285
u_packetizer.u_output_slice.out_data[82]$_DFFE_PP_/Q,m_axis_tdata[82],-0.047,1.285
u_packetizer.u_output_slice.out_data[39]$_DFFE_PP_/Q,m_axis_tdata[39],-0.047,1.265
u_packetizer.u_output_slice.out_data[77]$_DFFE_PP_/Q,m_axis_tdata[77],-0.046,1.244
u_packetizer.u_output_slice.out_data[42]$_DFFE_PP_/Q,m_axis_tdata[42],-0.046,1.279
u_packetizer.u_output_slice.out_data[115]$_DFFE_PP_/Q,m_axis_tdata[115],-0.046,1.275
u_packetizer.u_output_slice.out_data[88]$_DFFE_PP_/Q,m_axis_tdata[88],-0.045,1.248
u_packetizer.u_output_slice.out_data[127]$_DFFE_PP_/Q,m_axis_tdata[127],-0.045,1.255
u_packetizer.u_output_slice.out_data[48]$_DFFE_PP_/Q,m_axis_tdata[48],-0.044,1.25
u_packetizer.u_output_slice.out_data[113]$_DFFE_PP_/Q,m_axis_tdata[113],-0.044,1.272
u_packetizer.u_output_slice.out_data[26]$_DFFE_PP_/Q,m_axis_tdata[26],-0.043,1.302
u_packetizer.u_output_slice.out_data[106]$_DFFE_PP_/Q,m_axis_tdata[106],-0.043,1.292
u_packetizer.u_output_slice.out_data[93]$_DFFE_PP_/Q,m_axis_tdata[93],-0.042,1.244
u_packetizer.u_output_slice.out_data[63]$_DFFE_PP_/Q,m_axis_tdata[63],-0.042,1.271
u_packetizer.u_output_slice.out_data[85]$_DFFE_PP_/Q,m_axis_tdata[85],-0.042,1.263
u_packetizer.u_output_slice.out_data[112]$_DFFE_PP_/Q,m_axis_tdata[112],-0.042,1.229
u_packetizer.u_output_slice.out_data[8]$_DFFE_PP_/Q,m_axis_tdata[8],-0.041,1.268
u_packetizer.u_output_slice.out_data[89]$_DFFE_PP_/Q,m_axis_tdata[89],-0.041,1.248
u_packetizer.u_output_slice.out_data[31]$_DFFE_PP_/Q,m_axis_tdata[31],-0.039,1.233
u_packetizer.u_output_slice.out_data[33]$_DFFE_PP_/Q,m_axis_tdata[33],-0.038,1.248
g_ul_slice[3].u_ul_slice.skid_data[48]$_DFFE_PP_/Q,scan_out[78],-0.038,4.358
u_packetizer.u_output_slice.out_data[50]$_DFFE_PP_/Q,m_axis_tdata[50],-0.038,1.248
u_packetizer.u_output_slice.out_data[68]$_DFFE_PP_/Q,m_axis_tdata[68],-0.038,1.24
u_packetizer.u_output_slice.out_data[105]$_DFFE_PP_/Q,m_axis_tdata[105],-0.037,1.262
u_packetizer.u_output_slice.out_data[99]$_DFFE_PP_/Q,m_axis_tdata[99],-0.037,1.264
u_packetizer.u_output_slice.out_data[12]$_DFFE_PP_/Q,m_axis_tdata[12],-0.036,1.286
u_packetizer.u_output_slice.out_data[41]$_DFFE_PP_/Q,m_axis_tdata[41],-0.036,1.322
u_packetizer.u_output_slice.out_data[21]$_DFFE_PP_/Q,m_axis_tdata[21],-0.035,1.226
u_packetizer.out_last_keep[7]$_DFFE_PP_/Q,scan_out[89],-0.034,4.392
u_packetizer.u_output_slice.out_data[37]$_DFFE_PP_/Q,m_axis_tdata[37],-0.034,1.272
u_packetizer.u_output_slice.out_data[3]$_DFFE_PP_/Q,m_axis_tdata[3],-0.034,1.222
u_packetizer.u_output_slice.out_data[32]$_DFFE_PP_/Q,m_axis_tdata[32],-0.032,1.233
u_packetizer.u_output_slice.out_data[122]$_DFFE_PP_/Q,m_axis_tdata[122],-0.032,1.245
u_packetizer.u_output_slice.out_data[61]$_DFFE_PP_/Q,m_axis_tdata[61],-0.031,1.254
u_packetizer.u_output_slice.out_data[40]$_DFFE_PP_/Q,m_axis_tdata[40],-0.029,1.17
u_packetizer.u_output_slice.out_data[49]$_DFFE_PP_/Q,m_axis_tdata[49],-0.029,1.189
u_packetizer.u_output_slice.out_data[27]$_DFFE_PP_/Q,m_axis_tdata[27],-0.028,1.254
u_lane1/u_downlink.u_playout.phy_tx_data[12]$_DFF_PP0_/Q,phy1_tx_data[12],-0.028,1.601
u_packetizer.u_output_slice.out_data[108]$_DFFE_PP_/Q,m_axis_tdata[108],-0.028,1.237
u_packetizer.u_output_slice.out_data[103]$_DFFE_PP_/Q,m_axis_tdata[103],-0.026,1.214
u_packetizer.u_output_slice.out_data[28]$_DFFE_PP_/Q,m_axis_tdata[28],-0.025,1.149
u_packetizer.u_output_slice.out_data[0]$_DFFE_PP_/Q,m_axis_tdata[0],-0.025,1.19
u_packetizer.u_output_slice.out_data[1]$_DFFE_PP_/Q,m_axis_tdata[1],-0.025,1.186
u_packetizer.u_output_slice.out_data[75]$_DFFE_PP_/Q,m_axis_tdata[75],-0.025,1.215
u_packetizer.u_output_slice.out_data[91]$_DFFE_PP_/Q,m_axis_tdata[91],-0.023,1.223
u_packetizer.u_output_slice.out_data[109]$_DFFE_PP_/Q,m_axis_tdata[109],-0.023,1.216
u_packetizer.u_output_slice.out_data[96]$_DFFE_PP_/Q,m_axis_tdata[96],-0.022,1.23
u_packetizer.u_output_slice.out_data[69]$_DFFE_PP_/Q,m_axis_tdata[69],-0.021,1.241
u_packetizer.u_output_slice.out_data[19]$_DFFE_PP_/Q,m_axis_tdata[19],-0.021,1.19
u_packetizer.u_output_slice.out_data[94]$_DFFE_PP_/Q,m_axis_tdata[94],-0.020,1.189
u_packetizer.u_output_slice.out_data[65]$_DFFE_PP_/Q,m_axis_tdata[65],-0.020,1.184
u_packetizer.u_output_slice.out_data[117]$_DFFE_PP_/Q,m_axis_tdata[117],-0.019,1.22
u_packetizer.u_output_slice.out_data[7]$_DFFE_PP_/Q,m_axis_tdata[7],-0.018,1.208
u_packetizer.u_output_slice.out_data[135]$_DFFE_PP_/Q,m_axis_tkeep[7],-0.017,1.231
u_packetizer.u_output_slice.out_data[121]$_DFFE_PP_/Q,m_axis_tdata[121],-0.017,1.194
u_packetizer.u_output_slice.out_data[137]$_DFFE_PP_/Q,m_axis_tkeep[9],-0.016,1.173
u_packetizer.u_output_slice.out_data[97]$_DFFE_PP_/Q,m_axis_tdata[97],-0.016,1.208
u_packetizer.u_beat_fifo.entry[1][35]$_DFFE_PP_/Q,scan_out[86],-0.016,4.327
u_packetizer.u_output_slice.out_data[54]$_DFFE_PP_/Q,m_axis_tdata[54],-0.015,1.156
u_packetizer.u_output_slice.out_data[116]$_DFFE_PP_/Q,m_axis_tdata[116],-0.014,1.162
u_packetizer.u_output_slice.out_data[16]$_DFFE_PP_/Q,m_axis_tdata[16],-0.013,1.074
u_packetizer.u_output_slice.out_data[13]$_DFFE_PP_/Q,m_axis_tdata[13],-0.013,1.151
u_packetizer.u_output_slice.out_data[130]$_DFFE_PP_/Q,m_axis_tkeep[2],-0.012,1.155
u_packetizer.u_output_slice.out_data[36]$_DFFE_PP_/Q,m_axis_tdata[36],-0.011,1.179
u_packetizer.u_output_slice.out_data[79]$_DFFE_PP_/Q,m_axis_tdata[79],-0.011,1.166
u_packetizer.u_output_slice.out_data[57]$_DFFE_PP_/Q,m_axis_tdata[57],-0.010,1.176
u_packetizer.u_output_slice.out_data[143]$_DFFE_PP_/Q,m_axis_tkeep[15],-0.010,1.151
u_packetizer.u_output_slice.out_data[11]$_DFFE_PP_/Q,m_axis_tdata[11],-0.008,1.163
u_packetizer.u_output_slice.out_data[131]$_DFFE_PP_/Q,m_axis_tkeep[3],-0.007,1.137
u_packetizer.u_output_slice.out_data[73]$_DFFE_PP_/Q,m_axis_tdata[73],-0.007,1.163
u_packetizer.u_output_slice.out_data[124]$_DFFE_PP_/Q,m_axis_tdata[124],-0.007,1.021
u_packetizer.u_output_slice.out_data[6]$_DFFE_PP_/Q,m_axis_tdata[6],-0.007,1.154
u_packetizer.u_output_slice.out_data[4]$_DFFE_PP_/Q,m_axis_tdata[4],-0.006,1.146
u_packetizer.u_output_slice.out_data[64]$_DFFE_PP_/Q,m_axis_tdata[64],-0.005,1.128
u_packetizer.u_output_slice.out_data[118]$_DFFE_PP_/Q,m_axis_tdata[118],-0.004,1.166
u_packetizer.u_output_slice.out_data[100]$_DFFE_PP_/Q,m_axis_tdata[100],-0.003,1.137
u_packetizer.u_output_slice.out_data[2]$_DFFE_PP_/Q,m_axis_tdata[2],-0.003,1.15
u_packetizer.u_output_slice.out_data[30]$_DFFE_PP_/Q,m_axis_tdata[30],-0.003,1.131
u_packetizer.u_output_slice.out_data[25]$_DFFE_PP_/Q,m_axis_tdata[25],-0.003,1.196
u_packetizer.u_output_slice.out_data[22]$_DFFE_PP_/Q,m_axis_tdata[22],-0.000,1.126
u_packetizer.u_output_slice.out_data[53]$_DFFE_PP_/Q,m_axis_tdata[53],0.000,1.14
u_packetizer.u_output_slice.out_data[43]$_DFFE_PP_/Q,m_axis_tdata[43],0.000,1.159
u_packetizer.u_output_slice.out_data[140]$_DFFE_PP_/Q,m_axis_tkeep[12],0.001,1.157
u_packetizer.u_output_slice.out_data[90]$_DFFE_PP_/Q,m_axis_tdata[90],0.002,1.133
u_packetizer.u_output_slice.out_data[107]$_DFFE_PP_/Q,m_axis_tdata[107],0.002,1.152
u_packetizer.u_output_slice.out_data[98]$_DFFE_PP_/Q,m_axis_tdata[98],0.005,1.103
u_packetizer.u_output_slice.out_valid$_DFFE_PP0P_/Q,m_axis_tvalid,0.006,1.139
u_packetizer.u_output_slice.out_data[60]$_DFFE_PP_/Q,m_axis_tdata[60],0.006,0.946
u_packetizer.u_output_slice.out_data[138]$_DFFE_PP_/Q,m_axis_tkeep[10],0.007,1.065
u_packetizer.u_output_slice.out_data[134]$_DFFE_PP_/Q,m_axis_tkeep[6],0.007,1.129
u_packetizer.u_output_slice.out_data[14]$_DFFE_PP_/Q,m_axis_tdata[14],0.008,1.136
u_packetizer.u_output_slice.out_data[110]$_DFFE_PP_/Q,m_axis_tdata[110],0.009,1.134
u_packetizer.u_output_slice.out_data[111]$_DFFE_PP_/Q,m_axis_tdata[111],0.010,1.082
u_packetizer.u_output_slice.out_data[144]$_DFFE_PP_/Q,m_axis_tlast,0.011,1.12
u_packetizer.u_output_slice.out_data[102]$_DFFE_PP_/Q,m_axis_tdata[102],0.013,1.072
u_packetizer.u_output_slice.out_data[104]$_DFFE_PP_/Q,m_axis_tdata[104],0.014,1.072
u_packetizer.u_output_slice.out_data[52]$_DFFE_PP_/Q,m_axis_tdata[52],0.014,1.074
u_packetizer.u_output_slice.out_data[20]$_DFFE_PP_/Q,m_axis_tdata[20],0.014,1.079
u_packetizer.u_output_slice.out_data[38]$_DFFE_PP_/Q,m_axis_tdata[38],0.015,1.076
u_packetizer.u_output_slice.out_data[128]$_DFFE_PP_/Q,m_axis_tkeep[0],0.016,1.091
u_packetizer.shift_data[108]$_DFFE_PP_/Q,scan_out[87],0.016,4.397
u_packetizer.u_output_slice.out_data[142]$_DFFE_PP_/Q,m_axis_tkeep[14],0.018,1.082
u_packetizer.u_output_slice.out_data[15]$_DFFE_PP_/Q,m_axis_tdata[15],0.020,1.088
u_packetizer.u_output_slice.out_data[129]$_DFFE_PP_/Q,m_axis_tkeep[1],0.020,1.044
u_packetizer.u_output_slice.out_data[10]$_DFFE_PP_/Q,m_axis_tdata[10],0.022,1.062
u_packetizer.u_output_slice.out_data[83]$_DFFE_PP_/Q,m_axis_tdata[83],0.022,1.041
u_packetizer.u_output_slice.out_data[58]$_DFFE_PP_/Q,m_axis_tdata[58],0.024,1.076
u_packetizer.u_output_slice.out_data[141]$_DFFE_PP_/Q,m_axis_tkeep[13],0.025,1.058
u_packetizer.u_output_slice.out_data[84]$_DFFE_PP_/Q,m_axis_tdata[84],0.025,1.039
u_packetizer.u_output_slice.out_data[136]$_DFFE_PP_/Q,m_axis_tkeep[8],0.026,1.05
u_packetizer.u_output_slice.out_data[29]$_DFFE_PP_/Q,m_axis_tdata[29],0.027,0.871
u_packetizer.u_output_slice.out_data[132]$_DFFE_PP_/Q,m_axis_tkeep[4],0.027,1.047
u_packetizer.u_output_slice.out_data[123]$_DFFE_PP_/Q,m_axis_tdata[123],0.029,1.06
u_packetizer.u_output_slice.skid_data[36]$_DFFE_PP_/Q,scan_out[88],0.030,4.273
