.. Written by scripts/pin_table.py from the final DEF of caracal_frm, commit 939ddb0; do not edit.

Pins of caracal_frm
===================

Die 189.000 x 95.580 um, origin at the south-west corner. Each pin is given by the centre of its shape, on the die's edge; south pins run west to east and west pins south to north.

.. list-table::
   :header-rows: 1

   * - Pin
     - Edge
     - Layer
     - x (um)
     - y (um)
   * - ``line_data[127]``
     - S
     - M5
     - 4.764
     - 0.042
   * - ``line_data[126]``
     - S
     - M5
     - 5.436
     - 0.042
   * - ``line_data[125]``
     - S
     - M5
     - 6.108
     - 0.042
   * - ``line_data[124]``
     - S
     - M5
     - 6.780
     - 0.042
   * - ``line_data[123]``
     - S
     - M5
     - 7.452
     - 0.042
   * - ``line_data[122]``
     - S
     - M5
     - 8.124
     - 0.042
   * - ``line_data[121]``
     - S
     - M5
     - 8.796
     - 0.042
   * - ``line_data[120]``
     - S
     - M5
     - 9.468
     - 0.042
   * - ``client_data[127]``
     - S
     - M5
     - 10.140
     - 0.042
   * - ``client_data[126]``
     - S
     - M5
     - 10.812
     - 0.042
   * - ``client_data[125]``
     - S
     - M5
     - 11.484
     - 0.042
   * - ``client_data[124]``
     - S
     - M5
     - 12.156
     - 0.042
   * - ``client_data[123]``
     - S
     - M5
     - 12.828
     - 0.042
   * - ``client_data[122]``
     - S
     - M5
     - 13.500
     - 0.042
   * - ``client_data[121]``
     - S
     - M5
     - 14.172
     - 0.042
   * - ``client_data[120]``
     - S
     - M5
     - 14.844
     - 0.042
   * - ``line_data[119]``
     - S
     - M5
     - 15.516
     - 0.042
   * - ``line_data[118]``
     - S
     - M5
     - 16.188
     - 0.042
   * - ``line_data[117]``
     - S
     - M5
     - 16.860
     - 0.042
   * - ``line_data[116]``
     - S
     - M5
     - 17.532
     - 0.042
   * - ``line_data[115]``
     - S
     - M5
     - 18.204
     - 0.042
   * - ``line_data[114]``
     - S
     - M5
     - 18.876
     - 0.042
   * - ``line_data[113]``
     - S
     - M5
     - 19.548
     - 0.042
   * - ``line_data[112]``
     - S
     - M5
     - 20.220
     - 0.042
   * - ``client_data[119]``
     - S
     - M5
     - 20.892
     - 0.042
   * - ``client_data[118]``
     - S
     - M5
     - 21.564
     - 0.042
   * - ``client_data[117]``
     - S
     - M5
     - 22.236
     - 0.042
   * - ``client_data[116]``
     - S
     - M5
     - 22.908
     - 0.042
   * - ``client_data[115]``
     - S
     - M5
     - 23.580
     - 0.042
   * - ``client_data[114]``
     - S
     - M5
     - 24.252
     - 0.042
   * - ``client_data[113]``
     - S
     - M5
     - 24.924
     - 0.042
   * - ``client_data[112]``
     - S
     - M5
     - 25.596
     - 0.042
   * - ``line_data[111]``
     - S
     - M5
     - 26.268
     - 0.042
   * - ``line_data[110]``
     - S
     - M5
     - 26.940
     - 0.042
   * - ``line_data[109]``
     - S
     - M5
     - 27.612
     - 0.042
   * - ``line_data[108]``
     - S
     - M5
     - 28.284
     - 0.042
   * - ``line_data[107]``
     - S
     - M5
     - 28.956
     - 0.042
   * - ``line_data[106]``
     - S
     - M5
     - 29.628
     - 0.042
   * - ``line_data[105]``
     - S
     - M5
     - 30.300
     - 0.042
   * - ``line_data[104]``
     - S
     - M5
     - 30.972
     - 0.042
   * - ``client_data[111]``
     - S
     - M5
     - 31.644
     - 0.042
   * - ``client_data[110]``
     - S
     - M5
     - 32.316
     - 0.042
   * - ``client_data[109]``
     - S
     - M5
     - 32.988
     - 0.042
   * - ``client_data[108]``
     - S
     - M5
     - 33.660
     - 0.042
   * - ``client_data[107]``
     - S
     - M5
     - 34.332
     - 0.042
   * - ``client_data[106]``
     - S
     - M5
     - 35.004
     - 0.042
   * - ``client_data[105]``
     - S
     - M5
     - 35.676
     - 0.042
   * - ``client_data[104]``
     - S
     - M5
     - 36.348
     - 0.042
   * - ``line_data[103]``
     - S
     - M5
     - 37.020
     - 0.042
   * - ``line_data[102]``
     - S
     - M5
     - 37.692
     - 0.042
   * - ``line_data[101]``
     - S
     - M5
     - 38.364
     - 0.042
   * - ``line_data[100]``
     - S
     - M5
     - 39.036
     - 0.042
   * - ``line_data[99]``
     - S
     - M5
     - 39.708
     - 0.042
   * - ``line_data[98]``
     - S
     - M5
     - 40.380
     - 0.042
   * - ``line_data[97]``
     - S
     - M5
     - 41.052
     - 0.042
   * - ``line_data[96]``
     - S
     - M5
     - 41.724
     - 0.042
   * - ``client_data[103]``
     - S
     - M5
     - 42.396
     - 0.042
   * - ``client_data[102]``
     - S
     - M5
     - 43.068
     - 0.042
   * - ``client_data[101]``
     - S
     - M5
     - 43.740
     - 0.042
   * - ``client_data[100]``
     - S
     - M5
     - 44.412
     - 0.042
   * - ``client_data[99]``
     - S
     - M5
     - 45.084
     - 0.042
   * - ``client_data[98]``
     - S
     - M5
     - 45.756
     - 0.042
   * - ``client_data[97]``
     - S
     - M5
     - 46.428
     - 0.042
   * - ``client_data[96]``
     - S
     - M5
     - 47.100
     - 0.042
   * - ``line_data[95]``
     - S
     - M5
     - 47.772
     - 0.042
   * - ``line_data[94]``
     - S
     - M5
     - 48.444
     - 0.042
   * - ``line_data[93]``
     - S
     - M5
     - 49.116
     - 0.042
   * - ``line_data[92]``
     - S
     - M5
     - 49.788
     - 0.042
   * - ``line_data[91]``
     - S
     - M5
     - 50.460
     - 0.042
   * - ``line_data[90]``
     - S
     - M5
     - 51.132
     - 0.042
   * - ``line_data[89]``
     - S
     - M5
     - 51.804
     - 0.042
   * - ``line_data[88]``
     - S
     - M5
     - 52.476
     - 0.042
   * - ``client_data[95]``
     - S
     - M5
     - 53.148
     - 0.042
   * - ``client_data[94]``
     - S
     - M5
     - 53.820
     - 0.042
   * - ``client_data[93]``
     - S
     - M5
     - 54.492
     - 0.042
   * - ``client_data[92]``
     - S
     - M5
     - 55.164
     - 0.042
   * - ``client_data[91]``
     - S
     - M5
     - 55.836
     - 0.042
   * - ``client_data[90]``
     - S
     - M5
     - 56.508
     - 0.042
   * - ``client_data[89]``
     - S
     - M5
     - 57.180
     - 0.042
   * - ``client_data[88]``
     - S
     - M5
     - 57.852
     - 0.042
   * - ``line_data[87]``
     - S
     - M5
     - 58.524
     - 0.042
   * - ``line_data[86]``
     - S
     - M5
     - 59.196
     - 0.042
   * - ``line_data[85]``
     - S
     - M5
     - 59.868
     - 0.042
   * - ``line_data[84]``
     - S
     - M5
     - 60.540
     - 0.042
   * - ``line_data[83]``
     - S
     - M5
     - 61.212
     - 0.042
   * - ``line_data[82]``
     - S
     - M5
     - 61.884
     - 0.042
   * - ``line_data[81]``
     - S
     - M5
     - 62.556
     - 0.042
   * - ``line_data[80]``
     - S
     - M5
     - 63.228
     - 0.042
   * - ``client_data[87]``
     - S
     - M5
     - 63.900
     - 0.042
   * - ``client_data[86]``
     - S
     - M5
     - 64.572
     - 0.042
   * - ``client_data[85]``
     - S
     - M5
     - 65.244
     - 0.042
   * - ``client_data[84]``
     - S
     - M5
     - 65.916
     - 0.042
   * - ``client_data[83]``
     - S
     - M5
     - 66.588
     - 0.042
   * - ``client_data[82]``
     - S
     - M5
     - 67.260
     - 0.042
   * - ``client_data[81]``
     - S
     - M5
     - 67.932
     - 0.042
   * - ``client_data[80]``
     - S
     - M5
     - 68.604
     - 0.042
   * - ``line_data[79]``
     - S
     - M5
     - 69.276
     - 0.042
   * - ``line_data[78]``
     - S
     - M5
     - 69.948
     - 0.042
   * - ``line_data[77]``
     - S
     - M5
     - 70.620
     - 0.042
   * - ``line_data[76]``
     - S
     - M5
     - 71.292
     - 0.042
   * - ``line_data[75]``
     - S
     - M5
     - 71.964
     - 0.042
   * - ``line_data[74]``
     - S
     - M5
     - 72.636
     - 0.042
   * - ``line_data[73]``
     - S
     - M5
     - 73.308
     - 0.042
   * - ``line_data[72]``
     - S
     - M5
     - 73.980
     - 0.042
   * - ``client_data[79]``
     - S
     - M5
     - 74.652
     - 0.042
   * - ``client_data[78]``
     - S
     - M5
     - 75.324
     - 0.042
   * - ``client_data[77]``
     - S
     - M5
     - 75.996
     - 0.042
   * - ``client_data[76]``
     - S
     - M5
     - 76.668
     - 0.042
   * - ``client_data[75]``
     - S
     - M5
     - 77.340
     - 0.042
   * - ``client_data[74]``
     - S
     - M5
     - 78.012
     - 0.042
   * - ``client_data[73]``
     - S
     - M5
     - 78.684
     - 0.042
   * - ``client_data[72]``
     - S
     - M5
     - 79.356
     - 0.042
   * - ``line_data[71]``
     - S
     - M5
     - 80.028
     - 0.042
   * - ``line_data[70]``
     - S
     - M5
     - 80.700
     - 0.042
   * - ``line_data[69]``
     - S
     - M5
     - 81.372
     - 0.042
   * - ``line_data[68]``
     - S
     - M5
     - 82.044
     - 0.042
   * - ``line_data[67]``
     - S
     - M5
     - 82.716
     - 0.042
   * - ``line_data[66]``
     - S
     - M5
     - 83.388
     - 0.042
   * - ``line_data[65]``
     - S
     - M5
     - 84.060
     - 0.042
   * - ``line_data[64]``
     - S
     - M5
     - 84.732
     - 0.042
   * - ``client_data[71]``
     - S
     - M5
     - 85.404
     - 0.042
   * - ``client_data[70]``
     - S
     - M5
     - 86.076
     - 0.042
   * - ``client_data[69]``
     - S
     - M5
     - 86.748
     - 0.042
   * - ``client_data[68]``
     - S
     - M5
     - 87.420
     - 0.042
   * - ``client_data[67]``
     - S
     - M5
     - 88.092
     - 0.042
   * - ``client_data[66]``
     - S
     - M5
     - 88.764
     - 0.042
   * - ``client_data[65]``
     - S
     - M5
     - 89.436
     - 0.042
   * - ``client_data[64]``
     - S
     - M5
     - 90.108
     - 0.042
   * - ``line_valid``
     - S
     - M5
     - 90.780
     - 0.042
   * - ``line_slot[3]``
     - S
     - M5
     - 91.452
     - 0.042
   * - ``line_slot[2]``
     - S
     - M5
     - 92.124
     - 0.042
   * - ``line_slot[1]``
     - S
     - M5
     - 92.796
     - 0.042
   * - ``line_slot[0]``
     - S
     - M5
     - 93.468
     - 0.042
   * - ``client_valid``
     - S
     - M5
     - 94.140
     - 0.042
   * - ``client_port[3]``
     - S
     - M5
     - 94.812
     - 0.042
   * - ``client_port[2]``
     - S
     - M5
     - 95.484
     - 0.042
   * - ``client_port[1]``
     - S
     - M5
     - 96.156
     - 0.042
   * - ``client_port[0]``
     - S
     - M5
     - 96.828
     - 0.042
   * - ``rx_clk``
     - S
     - M5
     - 97.500
     - 0.042
   * - ``cl_clk``
     - S
     - M5
     - 98.172
     - 0.042
   * - ``line_data[63]``
     - S
     - M5
     - 98.844
     - 0.042
   * - ``line_data[62]``
     - S
     - M5
     - 99.516
     - 0.042
   * - ``line_data[61]``
     - S
     - M5
     - 100.188
     - 0.042
   * - ``line_data[60]``
     - S
     - M5
     - 100.860
     - 0.042
   * - ``line_data[59]``
     - S
     - M5
     - 101.532
     - 0.042
   * - ``line_data[58]``
     - S
     - M5
     - 102.204
     - 0.042
   * - ``line_data[57]``
     - S
     - M5
     - 102.876
     - 0.042
   * - ``line_data[56]``
     - S
     - M5
     - 103.548
     - 0.042
   * - ``client_data[63]``
     - S
     - M5
     - 104.220
     - 0.042
   * - ``client_data[62]``
     - S
     - M5
     - 104.892
     - 0.042
   * - ``client_data[61]``
     - S
     - M5
     - 105.564
     - 0.042
   * - ``client_data[60]``
     - S
     - M5
     - 106.236
     - 0.042
   * - ``client_data[59]``
     - S
     - M5
     - 106.908
     - 0.042
   * - ``client_data[58]``
     - S
     - M5
     - 107.580
     - 0.042
   * - ``client_data[57]``
     - S
     - M5
     - 108.252
     - 0.042
   * - ``client_data[56]``
     - S
     - M5
     - 108.924
     - 0.042
   * - ``line_data[55]``
     - S
     - M5
     - 109.596
     - 0.042
   * - ``line_data[54]``
     - S
     - M5
     - 110.268
     - 0.042
   * - ``line_data[53]``
     - S
     - M5
     - 110.940
     - 0.042
   * - ``line_data[52]``
     - S
     - M5
     - 111.612
     - 0.042
   * - ``line_data[51]``
     - S
     - M5
     - 112.284
     - 0.042
   * - ``line_data[50]``
     - S
     - M5
     - 112.956
     - 0.042
   * - ``line_data[49]``
     - S
     - M5
     - 113.628
     - 0.042
   * - ``line_data[48]``
     - S
     - M5
     - 114.300
     - 0.042
   * - ``client_data[55]``
     - S
     - M5
     - 114.972
     - 0.042
   * - ``client_data[54]``
     - S
     - M5
     - 115.644
     - 0.042
   * - ``client_data[53]``
     - S
     - M5
     - 116.316
     - 0.042
   * - ``client_data[52]``
     - S
     - M5
     - 116.988
     - 0.042
   * - ``client_data[51]``
     - S
     - M5
     - 117.660
     - 0.042
   * - ``client_data[50]``
     - S
     - M5
     - 118.332
     - 0.042
   * - ``client_data[49]``
     - S
     - M5
     - 119.004
     - 0.042
   * - ``client_data[48]``
     - S
     - M5
     - 119.676
     - 0.042
   * - ``line_data[47]``
     - S
     - M5
     - 120.348
     - 0.042
   * - ``line_data[46]``
     - S
     - M5
     - 121.020
     - 0.042
   * - ``line_data[45]``
     - S
     - M5
     - 121.692
     - 0.042
   * - ``line_data[44]``
     - S
     - M5
     - 122.364
     - 0.042
   * - ``line_data[43]``
     - S
     - M5
     - 123.036
     - 0.042
   * - ``line_data[42]``
     - S
     - M5
     - 123.708
     - 0.042
   * - ``line_data[41]``
     - S
     - M5
     - 124.380
     - 0.042
   * - ``line_data[40]``
     - S
     - M5
     - 125.052
     - 0.042
   * - ``client_data[47]``
     - S
     - M5
     - 125.724
     - 0.042
   * - ``client_data[46]``
     - S
     - M5
     - 126.396
     - 0.042
   * - ``client_data[45]``
     - S
     - M5
     - 127.068
     - 0.042
   * - ``client_data[44]``
     - S
     - M5
     - 127.740
     - 0.042
   * - ``client_data[43]``
     - S
     - M5
     - 128.412
     - 0.042
   * - ``client_data[42]``
     - S
     - M5
     - 129.084
     - 0.042
   * - ``client_data[41]``
     - S
     - M5
     - 129.756
     - 0.042
   * - ``client_data[40]``
     - S
     - M5
     - 130.428
     - 0.042
   * - ``line_data[39]``
     - S
     - M5
     - 131.100
     - 0.042
   * - ``line_data[38]``
     - S
     - M5
     - 131.772
     - 0.042
   * - ``line_data[37]``
     - S
     - M5
     - 132.444
     - 0.042
   * - ``line_data[36]``
     - S
     - M5
     - 133.116
     - 0.042
   * - ``line_data[35]``
     - S
     - M5
     - 133.788
     - 0.042
   * - ``line_data[34]``
     - S
     - M5
     - 134.460
     - 0.042
   * - ``line_data[33]``
     - S
     - M5
     - 135.132
     - 0.042
   * - ``line_data[32]``
     - S
     - M5
     - 135.804
     - 0.042
   * - ``client_data[39]``
     - S
     - M5
     - 136.476
     - 0.042
   * - ``client_data[38]``
     - S
     - M5
     - 137.148
     - 0.042
   * - ``client_data[37]``
     - S
     - M5
     - 137.820
     - 0.042
   * - ``client_data[36]``
     - S
     - M5
     - 138.492
     - 0.042
   * - ``client_data[35]``
     - S
     - M5
     - 139.164
     - 0.042
   * - ``client_data[34]``
     - S
     - M5
     - 139.836
     - 0.042
   * - ``client_data[33]``
     - S
     - M5
     - 140.508
     - 0.042
   * - ``client_data[32]``
     - S
     - M5
     - 141.180
     - 0.042
   * - ``line_data[31]``
     - S
     - M5
     - 141.852
     - 0.042
   * - ``line_data[30]``
     - S
     - M5
     - 142.524
     - 0.042
   * - ``line_data[29]``
     - S
     - M5
     - 143.196
     - 0.042
   * - ``line_data[28]``
     - S
     - M5
     - 143.868
     - 0.042
   * - ``line_data[27]``
     - S
     - M5
     - 144.540
     - 0.042
   * - ``line_data[26]``
     - S
     - M5
     - 145.212
     - 0.042
   * - ``line_data[25]``
     - S
     - M5
     - 145.884
     - 0.042
   * - ``line_data[24]``
     - S
     - M5
     - 146.556
     - 0.042
   * - ``client_data[31]``
     - S
     - M5
     - 147.228
     - 0.042
   * - ``client_data[30]``
     - S
     - M5
     - 147.900
     - 0.042
   * - ``client_data[29]``
     - S
     - M5
     - 148.572
     - 0.042
   * - ``client_data[28]``
     - S
     - M5
     - 149.244
     - 0.042
   * - ``client_data[27]``
     - S
     - M5
     - 149.916
     - 0.042
   * - ``client_data[26]``
     - S
     - M5
     - 150.588
     - 0.042
   * - ``client_data[25]``
     - S
     - M5
     - 151.260
     - 0.042
   * - ``client_data[24]``
     - S
     - M5
     - 151.932
     - 0.042
   * - ``line_data[23]``
     - S
     - M5
     - 152.604
     - 0.042
   * - ``line_data[22]``
     - S
     - M5
     - 153.276
     - 0.042
   * - ``line_data[21]``
     - S
     - M5
     - 153.948
     - 0.042
   * - ``line_data[20]``
     - S
     - M5
     - 154.620
     - 0.042
   * - ``line_data[19]``
     - S
     - M5
     - 155.292
     - 0.042
   * - ``line_data[18]``
     - S
     - M5
     - 155.964
     - 0.042
   * - ``line_data[17]``
     - S
     - M5
     - 156.636
     - 0.042
   * - ``line_data[16]``
     - S
     - M5
     - 157.308
     - 0.042
   * - ``client_data[23]``
     - S
     - M5
     - 157.980
     - 0.042
   * - ``client_data[22]``
     - S
     - M5
     - 158.652
     - 0.042
   * - ``client_data[21]``
     - S
     - M5
     - 159.324
     - 0.042
   * - ``client_data[20]``
     - S
     - M5
     - 159.996
     - 0.042
   * - ``client_data[19]``
     - S
     - M5
     - 160.668
     - 0.042
   * - ``client_data[18]``
     - S
     - M5
     - 161.340
     - 0.042
   * - ``client_data[17]``
     - S
     - M5
     - 162.012
     - 0.042
   * - ``client_data[16]``
     - S
     - M5
     - 162.684
     - 0.042
   * - ``line_data[15]``
     - S
     - M5
     - 163.356
     - 0.042
   * - ``line_data[14]``
     - S
     - M5
     - 164.028
     - 0.042
   * - ``line_data[13]``
     - S
     - M5
     - 164.700
     - 0.042
   * - ``line_data[12]``
     - S
     - M5
     - 165.372
     - 0.042
   * - ``line_data[11]``
     - S
     - M5
     - 166.044
     - 0.042
   * - ``line_data[10]``
     - S
     - M5
     - 166.716
     - 0.042
   * - ``line_data[9]``
     - S
     - M5
     - 167.388
     - 0.042
   * - ``line_data[8]``
     - S
     - M5
     - 168.060
     - 0.042
   * - ``client_data[15]``
     - S
     - M5
     - 168.732
     - 0.042
   * - ``client_data[14]``
     - S
     - M5
     - 169.404
     - 0.042
   * - ``client_data[13]``
     - S
     - M5
     - 170.076
     - 0.042
   * - ``client_data[12]``
     - S
     - M5
     - 170.748
     - 0.042
   * - ``client_data[11]``
     - S
     - M5
     - 171.420
     - 0.042
   * - ``client_data[10]``
     - S
     - M5
     - 172.092
     - 0.042
   * - ``client_data[9]``
     - S
     - M5
     - 172.764
     - 0.042
   * - ``client_data[8]``
     - S
     - M5
     - 173.436
     - 0.042
   * - ``line_data[7]``
     - S
     - M5
     - 174.108
     - 0.042
   * - ``line_data[6]``
     - S
     - M5
     - 174.780
     - 0.042
   * - ``line_data[5]``
     - S
     - M5
     - 175.452
     - 0.042
   * - ``line_data[4]``
     - S
     - M5
     - 176.124
     - 0.042
   * - ``line_data[3]``
     - S
     - M5
     - 176.796
     - 0.042
   * - ``line_data[2]``
     - S
     - M5
     - 177.468
     - 0.042
   * - ``line_data[1]``
     - S
     - M5
     - 178.140
     - 0.042
   * - ``line_data[0]``
     - S
     - M5
     - 178.812
     - 0.042
   * - ``client_data[7]``
     - S
     - M5
     - 179.484
     - 0.042
   * - ``client_data[6]``
     - S
     - M5
     - 180.156
     - 0.042
   * - ``client_data[5]``
     - S
     - M5
     - 180.828
     - 0.042
   * - ``client_data[4]``
     - S
     - M5
     - 181.500
     - 0.042
   * - ``client_data[3]``
     - S
     - M5
     - 182.172
     - 0.042
   * - ``client_data[2]``
     - S
     - M5
     - 182.844
     - 0.042
   * - ``client_data[1]``
     - S
     - M5
     - 183.516
     - 0.042
   * - ``client_data[0]``
     - S
     - M5
     - 184.188
     - 0.042
   * - ``scan_out[15]``
     - W
     - M4
     - 0.042
     - 3.132
   * - ``scan_in[15]``
     - W
     - M4
     - 0.042
     - 3.516
   * - ``scan_out[14]``
     - W
     - M4
     - 0.042
     - 3.900
   * - ``scan_in[14]``
     - W
     - M4
     - 0.042
     - 4.284
   * - ``scan_out[13]``
     - W
     - M4
     - 0.042
     - 4.668
   * - ``scan_in[13]``
     - W
     - M4
     - 0.042
     - 5.052
   * - ``scan_out[12]``
     - W
     - M4
     - 0.042
     - 5.436
   * - ``scan_in[12]``
     - W
     - M4
     - 0.042
     - 5.820
   * - ``scan_out[11]``
     - W
     - M4
     - 0.042
     - 6.204
   * - ``scan_in[11]``
     - W
     - M4
     - 0.042
     - 6.588
   * - ``scan_out[10]``
     - W
     - M4
     - 0.042
     - 6.972
   * - ``scan_in[10]``
     - W
     - M4
     - 0.042
     - 7.356
   * - ``scan_out[9]``
     - W
     - M4
     - 0.042
     - 7.740
   * - ``scan_in[9]``
     - W
     - M4
     - 0.042
     - 8.124
   * - ``scan_out[8]``
     - W
     - M4
     - 0.042
     - 8.508
   * - ``scan_in[8]``
     - W
     - M4
     - 0.042
     - 8.892
   * - ``scan_out[7]``
     - W
     - M4
     - 0.042
     - 9.276
   * - ``scan_in[7]``
     - W
     - M4
     - 0.042
     - 9.660
   * - ``scan_out[6]``
     - W
     - M4
     - 0.042
     - 10.044
   * - ``scan_in[6]``
     - W
     - M4
     - 0.042
     - 10.428
   * - ``scan_out[5]``
     - W
     - M4
     - 0.042
     - 10.812
   * - ``scan_in[5]``
     - W
     - M4
     - 0.042
     - 11.196
   * - ``scan_out[4]``
     - W
     - M4
     - 0.042
     - 11.580
   * - ``scan_in[4]``
     - W
     - M4
     - 0.042
     - 11.964
   * - ``scan_out[3]``
     - W
     - M4
     - 0.042
     - 12.348
   * - ``scan_in[3]``
     - W
     - M4
     - 0.042
     - 12.732
   * - ``scan_out[2]``
     - W
     - M4
     - 0.042
     - 13.116
   * - ``scan_in[2]``
     - W
     - M4
     - 0.042
     - 13.500
   * - ``scan_out[1]``
     - W
     - M4
     - 0.042
     - 13.884
   * - ``scan_in[1]``
     - W
     - M4
     - 0.042
     - 14.268
   * - ``scan_out[0]``
     - W
     - M4
     - 0.042
     - 14.652
   * - ``scan_in[0]``
     - W
     - M4
     - 0.042
     - 15.036
   * - ``scan_en``
     - W
     - M4
     - 0.042
     - 15.420
   * - ``scan_mode``
     - W
     - M4
     - 0.042
     - 15.804
   * - ``scan_clk``
     - W
     - M4
     - 0.042
     - 16.188
   * - ``cl_rst_n``
     - W
     - M4
     - 0.042
     - 16.572
   * - ``rx_rst_n``
     - W
     - M4
     - 0.042
     - 16.956
   * - ``reg_rst_n``
     - W
     - M4
     - 0.042
     - 17.340
   * - ``reg_clk``
     - W
     - M4
     - 0.042
     - 17.724
   * - ``csr_irq``
     - W
     - M4
     - 0.042
     - 18.108
   * - ``csr_rdata[0]``
     - W
     - M4
     - 0.042
     - 18.492
   * - ``csr_rdata[1]``
     - W
     - M4
     - 0.042
     - 18.876
   * - ``csr_rdata[2]``
     - W
     - M4
     - 0.042
     - 19.260
   * - ``csr_rdata[3]``
     - W
     - M4
     - 0.042
     - 19.644
   * - ``csr_rdata[4]``
     - W
     - M4
     - 0.042
     - 20.028
   * - ``csr_rdata[5]``
     - W
     - M4
     - 0.042
     - 20.412
   * - ``csr_rdata[6]``
     - W
     - M4
     - 0.042
     - 20.796
   * - ``csr_rdata[7]``
     - W
     - M4
     - 0.042
     - 21.180
   * - ``csr_rdata[8]``
     - W
     - M4
     - 0.042
     - 21.564
   * - ``csr_rdata[9]``
     - W
     - M4
     - 0.042
     - 21.948
   * - ``csr_rdata[10]``
     - W
     - M4
     - 0.042
     - 22.332
   * - ``csr_rdata[11]``
     - W
     - M4
     - 0.042
     - 22.716
   * - ``csr_rdata[12]``
     - W
     - M4
     - 0.042
     - 23.100
   * - ``csr_rdata[13]``
     - W
     - M4
     - 0.042
     - 23.484
   * - ``csr_rdata[14]``
     - W
     - M4
     - 0.042
     - 23.868
   * - ``csr_rdata[15]``
     - W
     - M4
     - 0.042
     - 24.252
   * - ``csr_rdata[16]``
     - W
     - M4
     - 0.042
     - 24.636
   * - ``csr_rdata[17]``
     - W
     - M4
     - 0.042
     - 25.020
   * - ``csr_rdata[18]``
     - W
     - M4
     - 0.042
     - 25.404
   * - ``csr_rdata[19]``
     - W
     - M4
     - 0.042
     - 25.788
   * - ``csr_rdata[20]``
     - W
     - M4
     - 0.042
     - 26.172
   * - ``csr_rdata[21]``
     - W
     - M4
     - 0.042
     - 26.556
   * - ``csr_rdata[22]``
     - W
     - M4
     - 0.042
     - 26.940
   * - ``csr_rdata[23]``
     - W
     - M4
     - 0.042
     - 27.324
   * - ``csr_rdata[24]``
     - W
     - M4
     - 0.042
     - 27.708
   * - ``csr_rdata[25]``
     - W
     - M4
     - 0.042
     - 28.092
   * - ``csr_rdata[26]``
     - W
     - M4
     - 0.042
     - 28.476
   * - ``csr_rdata[27]``
     - W
     - M4
     - 0.042
     - 28.860
   * - ``csr_rdata[28]``
     - W
     - M4
     - 0.042
     - 29.244
   * - ``csr_rdata[29]``
     - W
     - M4
     - 0.042
     - 29.628
   * - ``csr_rdata[30]``
     - W
     - M4
     - 0.042
     - 30.012
   * - ``csr_rdata[31]``
     - W
     - M4
     - 0.042
     - 30.396
   * - ``csr_ack``
     - W
     - M4
     - 0.042
     - 30.780
   * - ``csr_wdata[0]``
     - W
     - M4
     - 0.042
     - 31.164
   * - ``csr_wdata[1]``
     - W
     - M4
     - 0.042
     - 31.548
   * - ``csr_wdata[2]``
     - W
     - M4
     - 0.042
     - 31.932
   * - ``csr_wdata[3]``
     - W
     - M4
     - 0.042
     - 32.316
   * - ``csr_wdata[4]``
     - W
     - M4
     - 0.042
     - 32.700
   * - ``csr_wdata[5]``
     - W
     - M4
     - 0.042
     - 33.084
   * - ``csr_wdata[6]``
     - W
     - M4
     - 0.042
     - 33.468
   * - ``csr_wdata[7]``
     - W
     - M4
     - 0.042
     - 33.852
   * - ``csr_wdata[8]``
     - W
     - M4
     - 0.042
     - 34.236
   * - ``csr_wdata[9]``
     - W
     - M4
     - 0.042
     - 34.620
   * - ``csr_wdata[10]``
     - W
     - M4
     - 0.042
     - 35.004
   * - ``csr_wdata[11]``
     - W
     - M4
     - 0.042
     - 35.388
   * - ``csr_wdata[12]``
     - W
     - M4
     - 0.042
     - 35.772
   * - ``csr_wdata[13]``
     - W
     - M4
     - 0.042
     - 36.156
   * - ``csr_wdata[14]``
     - W
     - M4
     - 0.042
     - 36.540
   * - ``csr_wdata[15]``
     - W
     - M4
     - 0.042
     - 36.924
   * - ``csr_wdata[16]``
     - W
     - M4
     - 0.042
     - 37.308
   * - ``csr_wdata[17]``
     - W
     - M4
     - 0.042
     - 37.692
   * - ``csr_wdata[18]``
     - W
     - M4
     - 0.042
     - 38.076
   * - ``csr_wdata[19]``
     - W
     - M4
     - 0.042
     - 38.460
   * - ``csr_wdata[20]``
     - W
     - M4
     - 0.042
     - 38.844
   * - ``csr_wdata[21]``
     - W
     - M4
     - 0.042
     - 39.228
   * - ``csr_wdata[22]``
     - W
     - M4
     - 0.042
     - 39.612
   * - ``csr_wdata[23]``
     - W
     - M4
     - 0.042
     - 39.996
   * - ``csr_wdata[24]``
     - W
     - M4
     - 0.042
     - 40.380
   * - ``csr_wdata[25]``
     - W
     - M4
     - 0.042
     - 40.764
   * - ``csr_wdata[26]``
     - W
     - M4
     - 0.042
     - 41.148
   * - ``csr_wdata[27]``
     - W
     - M4
     - 0.042
     - 41.532
   * - ``csr_wdata[28]``
     - W
     - M4
     - 0.042
     - 41.916
   * - ``csr_wdata[29]``
     - W
     - M4
     - 0.042
     - 42.300
   * - ``csr_wdata[30]``
     - W
     - M4
     - 0.042
     - 42.684
   * - ``csr_wdata[31]``
     - W
     - M4
     - 0.042
     - 43.068
   * - ``csr_addr[0]``
     - W
     - M4
     - 0.042
     - 43.452
   * - ``csr_addr[1]``
     - W
     - M4
     - 0.042
     - 43.836
   * - ``csr_addr[2]``
     - W
     - M4
     - 0.042
     - 44.220
   * - ``csr_addr[3]``
     - W
     - M4
     - 0.042
     - 44.604
   * - ``csr_addr[4]``
     - W
     - M4
     - 0.042
     - 44.988
   * - ``csr_addr[5]``
     - W
     - M4
     - 0.042
     - 45.372
   * - ``csr_addr[6]``
     - W
     - M4
     - 0.042
     - 45.756
   * - ``csr_addr[7]``
     - W
     - M4
     - 0.042
     - 46.140
   * - ``csr_addr[8]``
     - W
     - M4
     - 0.042
     - 46.524
   * - ``csr_addr[9]``
     - W
     - M4
     - 0.042
     - 46.908
   * - ``csr_addr[10]``
     - W
     - M4
     - 0.042
     - 47.292
   * - ``csr_addr[11]``
     - W
     - M4
     - 0.042
     - 47.676
   * - ``csr_we``
     - W
     - M4
     - 0.042
     - 48.060
   * - ``csr_req``
     - W
     - M4
     - 0.042
     - 48.444
