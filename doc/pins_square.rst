.. Written by scripts/pin_table.py from the final DEF of caracal_frm_square, commit 9fe2cc2; do not edit.

Pins of caracal_frm_square
==========================

Die 134.568 x 134.460 um, origin at the south-west corner. Each pin is given by the centre of its shape, on the die's edge; south pins run west to east and west pins south to north.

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
     - 3.180
     - 0.042
   * - ``line_data[126]``
     - S
     - M5
     - 3.660
     - 0.042
   * - ``line_data[125]``
     - S
     - M5
     - 4.140
     - 0.042
   * - ``line_data[124]``
     - S
     - M5
     - 4.620
     - 0.042
   * - ``line_data[123]``
     - S
     - M5
     - 5.100
     - 0.042
   * - ``line_data[122]``
     - S
     - M5
     - 5.580
     - 0.042
   * - ``line_data[121]``
     - S
     - M5
     - 6.060
     - 0.042
   * - ``line_data[120]``
     - S
     - M5
     - 6.540
     - 0.042
   * - ``client_data[127]``
     - S
     - M5
     - 7.020
     - 0.042
   * - ``client_data[126]``
     - S
     - M5
     - 7.500
     - 0.042
   * - ``client_data[125]``
     - S
     - M5
     - 7.980
     - 0.042
   * - ``client_data[124]``
     - S
     - M5
     - 8.460
     - 0.042
   * - ``client_data[123]``
     - S
     - M5
     - 8.940
     - 0.042
   * - ``client_data[122]``
     - S
     - M5
     - 9.420
     - 0.042
   * - ``client_data[121]``
     - S
     - M5
     - 9.900
     - 0.042
   * - ``client_data[120]``
     - S
     - M5
     - 10.380
     - 0.042
   * - ``line_data[119]``
     - S
     - M5
     - 10.860
     - 0.042
   * - ``line_data[118]``
     - S
     - M5
     - 11.340
     - 0.042
   * - ``line_data[117]``
     - S
     - M5
     - 11.820
     - 0.042
   * - ``line_data[116]``
     - S
     - M5
     - 12.300
     - 0.042
   * - ``line_data[115]``
     - S
     - M5
     - 12.780
     - 0.042
   * - ``line_data[114]``
     - S
     - M5
     - 13.260
     - 0.042
   * - ``line_data[113]``
     - S
     - M5
     - 13.740
     - 0.042
   * - ``line_data[112]``
     - S
     - M5
     - 14.220
     - 0.042
   * - ``client_data[119]``
     - S
     - M5
     - 14.700
     - 0.042
   * - ``client_data[118]``
     - S
     - M5
     - 15.180
     - 0.042
   * - ``client_data[117]``
     - S
     - M5
     - 15.660
     - 0.042
   * - ``client_data[116]``
     - S
     - M5
     - 16.140
     - 0.042
   * - ``client_data[115]``
     - S
     - M5
     - 16.620
     - 0.042
   * - ``client_data[114]``
     - S
     - M5
     - 17.100
     - 0.042
   * - ``client_data[113]``
     - S
     - M5
     - 17.580
     - 0.042
   * - ``client_data[112]``
     - S
     - M5
     - 18.060
     - 0.042
   * - ``line_data[111]``
     - S
     - M5
     - 18.540
     - 0.042
   * - ``line_data[110]``
     - S
     - M5
     - 19.020
     - 0.042
   * - ``line_data[109]``
     - S
     - M5
     - 19.500
     - 0.042
   * - ``line_data[108]``
     - S
     - M5
     - 19.980
     - 0.042
   * - ``line_data[107]``
     - S
     - M5
     - 20.460
     - 0.042
   * - ``line_data[106]``
     - S
     - M5
     - 20.940
     - 0.042
   * - ``line_data[105]``
     - S
     - M5
     - 21.420
     - 0.042
   * - ``line_data[104]``
     - S
     - M5
     - 21.900
     - 0.042
   * - ``client_data[111]``
     - S
     - M5
     - 22.380
     - 0.042
   * - ``client_data[110]``
     - S
     - M5
     - 22.860
     - 0.042
   * - ``client_data[109]``
     - S
     - M5
     - 23.340
     - 0.042
   * - ``client_data[108]``
     - S
     - M5
     - 23.820
     - 0.042
   * - ``client_data[107]``
     - S
     - M5
     - 24.300
     - 0.042
   * - ``client_data[106]``
     - S
     - M5
     - 24.780
     - 0.042
   * - ``client_data[105]``
     - S
     - M5
     - 25.260
     - 0.042
   * - ``client_data[104]``
     - S
     - M5
     - 25.740
     - 0.042
   * - ``line_data[103]``
     - S
     - M5
     - 26.220
     - 0.042
   * - ``line_data[102]``
     - S
     - M5
     - 26.700
     - 0.042
   * - ``line_data[101]``
     - S
     - M5
     - 27.180
     - 0.042
   * - ``line_data[100]``
     - S
     - M5
     - 27.660
     - 0.042
   * - ``line_data[99]``
     - S
     - M5
     - 28.140
     - 0.042
   * - ``line_data[98]``
     - S
     - M5
     - 28.620
     - 0.042
   * - ``line_data[97]``
     - S
     - M5
     - 29.100
     - 0.042
   * - ``line_data[96]``
     - S
     - M5
     - 29.580
     - 0.042
   * - ``client_data[103]``
     - S
     - M5
     - 30.060
     - 0.042
   * - ``client_data[102]``
     - S
     - M5
     - 30.540
     - 0.042
   * - ``client_data[101]``
     - S
     - M5
     - 31.020
     - 0.042
   * - ``client_data[100]``
     - S
     - M5
     - 31.500
     - 0.042
   * - ``client_data[99]``
     - S
     - M5
     - 31.980
     - 0.042
   * - ``client_data[98]``
     - S
     - M5
     - 32.460
     - 0.042
   * - ``client_data[97]``
     - S
     - M5
     - 32.940
     - 0.042
   * - ``client_data[96]``
     - S
     - M5
     - 33.420
     - 0.042
   * - ``line_data[95]``
     - S
     - M5
     - 33.900
     - 0.042
   * - ``line_data[94]``
     - S
     - M5
     - 34.380
     - 0.042
   * - ``line_data[93]``
     - S
     - M5
     - 34.860
     - 0.042
   * - ``line_data[92]``
     - S
     - M5
     - 35.340
     - 0.042
   * - ``line_data[91]``
     - S
     - M5
     - 35.820
     - 0.042
   * - ``line_data[90]``
     - S
     - M5
     - 36.300
     - 0.042
   * - ``line_data[89]``
     - S
     - M5
     - 36.780
     - 0.042
   * - ``line_data[88]``
     - S
     - M5
     - 37.260
     - 0.042
   * - ``client_data[95]``
     - S
     - M5
     - 37.740
     - 0.042
   * - ``client_data[94]``
     - S
     - M5
     - 38.220
     - 0.042
   * - ``client_data[93]``
     - S
     - M5
     - 38.700
     - 0.042
   * - ``client_data[92]``
     - S
     - M5
     - 39.180
     - 0.042
   * - ``client_data[91]``
     - S
     - M5
     - 39.660
     - 0.042
   * - ``client_data[90]``
     - S
     - M5
     - 40.140
     - 0.042
   * - ``client_data[89]``
     - S
     - M5
     - 40.620
     - 0.042
   * - ``client_data[88]``
     - S
     - M5
     - 41.100
     - 0.042
   * - ``line_data[87]``
     - S
     - M5
     - 41.580
     - 0.042
   * - ``line_data[86]``
     - S
     - M5
     - 42.060
     - 0.042
   * - ``line_data[85]``
     - S
     - M5
     - 42.540
     - 0.042
   * - ``line_data[84]``
     - S
     - M5
     - 43.020
     - 0.042
   * - ``line_data[83]``
     - S
     - M5
     - 43.500
     - 0.042
   * - ``line_data[82]``
     - S
     - M5
     - 43.980
     - 0.042
   * - ``line_data[81]``
     - S
     - M5
     - 44.460
     - 0.042
   * - ``line_data[80]``
     - S
     - M5
     - 44.940
     - 0.042
   * - ``client_data[87]``
     - S
     - M5
     - 45.420
     - 0.042
   * - ``client_data[86]``
     - S
     - M5
     - 45.900
     - 0.042
   * - ``client_data[85]``
     - S
     - M5
     - 46.380
     - 0.042
   * - ``client_data[84]``
     - S
     - M5
     - 46.860
     - 0.042
   * - ``client_data[83]``
     - S
     - M5
     - 47.340
     - 0.042
   * - ``client_data[82]``
     - S
     - M5
     - 47.820
     - 0.042
   * - ``client_data[81]``
     - S
     - M5
     - 48.300
     - 0.042
   * - ``client_data[80]``
     - S
     - M5
     - 48.780
     - 0.042
   * - ``line_data[79]``
     - S
     - M5
     - 49.260
     - 0.042
   * - ``line_data[78]``
     - S
     - M5
     - 49.740
     - 0.042
   * - ``line_data[77]``
     - S
     - M5
     - 50.220
     - 0.042
   * - ``line_data[76]``
     - S
     - M5
     - 50.700
     - 0.042
   * - ``line_data[75]``
     - S
     - M5
     - 51.180
     - 0.042
   * - ``line_data[74]``
     - S
     - M5
     - 51.660
     - 0.042
   * - ``line_data[73]``
     - S
     - M5
     - 52.140
     - 0.042
   * - ``line_data[72]``
     - S
     - M5
     - 52.620
     - 0.042
   * - ``client_data[79]``
     - S
     - M5
     - 53.100
     - 0.042
   * - ``client_data[78]``
     - S
     - M5
     - 53.580
     - 0.042
   * - ``client_data[77]``
     - S
     - M5
     - 54.060
     - 0.042
   * - ``client_data[76]``
     - S
     - M5
     - 54.540
     - 0.042
   * - ``client_data[75]``
     - S
     - M5
     - 55.020
     - 0.042
   * - ``client_data[74]``
     - S
     - M5
     - 55.500
     - 0.042
   * - ``client_data[73]``
     - S
     - M5
     - 55.980
     - 0.042
   * - ``client_data[72]``
     - S
     - M5
     - 56.460
     - 0.042
   * - ``line_data[71]``
     - S
     - M5
     - 56.940
     - 0.042
   * - ``line_data[70]``
     - S
     - M5
     - 57.420
     - 0.042
   * - ``line_data[69]``
     - S
     - M5
     - 57.900
     - 0.042
   * - ``line_data[68]``
     - S
     - M5
     - 58.380
     - 0.042
   * - ``line_data[67]``
     - S
     - M5
     - 58.860
     - 0.042
   * - ``line_data[66]``
     - S
     - M5
     - 59.340
     - 0.042
   * - ``line_data[65]``
     - S
     - M5
     - 59.820
     - 0.042
   * - ``line_data[64]``
     - S
     - M5
     - 60.300
     - 0.042
   * - ``client_data[71]``
     - S
     - M5
     - 60.780
     - 0.042
   * - ``client_data[70]``
     - S
     - M5
     - 61.260
     - 0.042
   * - ``client_data[69]``
     - S
     - M5
     - 61.740
     - 0.042
   * - ``client_data[68]``
     - S
     - M5
     - 62.220
     - 0.042
   * - ``client_data[67]``
     - S
     - M5
     - 62.700
     - 0.042
   * - ``client_data[66]``
     - S
     - M5
     - 63.180
     - 0.042
   * - ``client_data[65]``
     - S
     - M5
     - 63.660
     - 0.042
   * - ``client_data[64]``
     - S
     - M5
     - 64.140
     - 0.042
   * - ``line_valid``
     - S
     - M5
     - 64.620
     - 0.042
   * - ``line_slot[3]``
     - S
     - M5
     - 65.100
     - 0.042
   * - ``line_slot[2]``
     - S
     - M5
     - 65.580
     - 0.042
   * - ``line_slot[1]``
     - S
     - M5
     - 66.060
     - 0.042
   * - ``line_slot[0]``
     - S
     - M5
     - 66.540
     - 0.042
   * - ``client_valid``
     - S
     - M5
     - 67.020
     - 0.042
   * - ``client_port[3]``
     - S
     - M5
     - 67.500
     - 0.042
   * - ``client_port[2]``
     - S
     - M5
     - 67.980
     - 0.042
   * - ``client_port[1]``
     - S
     - M5
     - 68.460
     - 0.042
   * - ``client_port[0]``
     - S
     - M5
     - 68.940
     - 0.042
   * - ``rx_clk``
     - S
     - M5
     - 69.420
     - 0.042
   * - ``cl_clk``
     - S
     - M5
     - 69.900
     - 0.042
   * - ``line_data[63]``
     - S
     - M5
     - 70.380
     - 0.042
   * - ``line_data[62]``
     - S
     - M5
     - 70.860
     - 0.042
   * - ``line_data[61]``
     - S
     - M5
     - 71.340
     - 0.042
   * - ``line_data[60]``
     - S
     - M5
     - 71.820
     - 0.042
   * - ``line_data[59]``
     - S
     - M5
     - 72.300
     - 0.042
   * - ``line_data[58]``
     - S
     - M5
     - 72.780
     - 0.042
   * - ``line_data[57]``
     - S
     - M5
     - 73.260
     - 0.042
   * - ``line_data[56]``
     - S
     - M5
     - 73.740
     - 0.042
   * - ``client_data[63]``
     - S
     - M5
     - 74.220
     - 0.042
   * - ``client_data[62]``
     - S
     - M5
     - 74.700
     - 0.042
   * - ``client_data[61]``
     - S
     - M5
     - 75.180
     - 0.042
   * - ``client_data[60]``
     - S
     - M5
     - 75.660
     - 0.042
   * - ``client_data[59]``
     - S
     - M5
     - 76.140
     - 0.042
   * - ``client_data[58]``
     - S
     - M5
     - 76.620
     - 0.042
   * - ``client_data[57]``
     - S
     - M5
     - 77.100
     - 0.042
   * - ``client_data[56]``
     - S
     - M5
     - 77.580
     - 0.042
   * - ``line_data[55]``
     - S
     - M5
     - 78.060
     - 0.042
   * - ``line_data[54]``
     - S
     - M5
     - 78.540
     - 0.042
   * - ``line_data[53]``
     - S
     - M5
     - 79.020
     - 0.042
   * - ``line_data[52]``
     - S
     - M5
     - 79.500
     - 0.042
   * - ``line_data[51]``
     - S
     - M5
     - 79.980
     - 0.042
   * - ``line_data[50]``
     - S
     - M5
     - 80.460
     - 0.042
   * - ``line_data[49]``
     - S
     - M5
     - 80.940
     - 0.042
   * - ``line_data[48]``
     - S
     - M5
     - 81.420
     - 0.042
   * - ``client_data[55]``
     - S
     - M5
     - 81.900
     - 0.042
   * - ``client_data[54]``
     - S
     - M5
     - 82.380
     - 0.042
   * - ``client_data[53]``
     - S
     - M5
     - 82.860
     - 0.042
   * - ``client_data[52]``
     - S
     - M5
     - 83.340
     - 0.042
   * - ``client_data[51]``
     - S
     - M5
     - 83.820
     - 0.042
   * - ``client_data[50]``
     - S
     - M5
     - 84.300
     - 0.042
   * - ``client_data[49]``
     - S
     - M5
     - 84.780
     - 0.042
   * - ``client_data[48]``
     - S
     - M5
     - 85.260
     - 0.042
   * - ``line_data[47]``
     - S
     - M5
     - 85.740
     - 0.042
   * - ``line_data[46]``
     - S
     - M5
     - 86.220
     - 0.042
   * - ``line_data[45]``
     - S
     - M5
     - 86.700
     - 0.042
   * - ``line_data[44]``
     - S
     - M5
     - 87.180
     - 0.042
   * - ``line_data[43]``
     - S
     - M5
     - 87.660
     - 0.042
   * - ``line_data[42]``
     - S
     - M5
     - 88.140
     - 0.042
   * - ``line_data[41]``
     - S
     - M5
     - 88.620
     - 0.042
   * - ``line_data[40]``
     - S
     - M5
     - 89.100
     - 0.042
   * - ``client_data[47]``
     - S
     - M5
     - 89.580
     - 0.042
   * - ``client_data[46]``
     - S
     - M5
     - 90.060
     - 0.042
   * - ``client_data[45]``
     - S
     - M5
     - 90.540
     - 0.042
   * - ``client_data[44]``
     - S
     - M5
     - 91.020
     - 0.042
   * - ``client_data[43]``
     - S
     - M5
     - 91.500
     - 0.042
   * - ``client_data[42]``
     - S
     - M5
     - 91.980
     - 0.042
   * - ``client_data[41]``
     - S
     - M5
     - 92.460
     - 0.042
   * - ``client_data[40]``
     - S
     - M5
     - 92.940
     - 0.042
   * - ``line_data[39]``
     - S
     - M5
     - 93.420
     - 0.042
   * - ``line_data[38]``
     - S
     - M5
     - 93.900
     - 0.042
   * - ``line_data[37]``
     - S
     - M5
     - 94.380
     - 0.042
   * - ``line_data[36]``
     - S
     - M5
     - 94.860
     - 0.042
   * - ``line_data[35]``
     - S
     - M5
     - 95.340
     - 0.042
   * - ``line_data[34]``
     - S
     - M5
     - 95.820
     - 0.042
   * - ``line_data[33]``
     - S
     - M5
     - 96.300
     - 0.042
   * - ``line_data[32]``
     - S
     - M5
     - 96.780
     - 0.042
   * - ``client_data[39]``
     - S
     - M5
     - 97.260
     - 0.042
   * - ``client_data[38]``
     - S
     - M5
     - 97.740
     - 0.042
   * - ``client_data[37]``
     - S
     - M5
     - 98.220
     - 0.042
   * - ``client_data[36]``
     - S
     - M5
     - 98.700
     - 0.042
   * - ``client_data[35]``
     - S
     - M5
     - 99.180
     - 0.042
   * - ``client_data[34]``
     - S
     - M5
     - 99.660
     - 0.042
   * - ``client_data[33]``
     - S
     - M5
     - 100.140
     - 0.042
   * - ``client_data[32]``
     - S
     - M5
     - 100.620
     - 0.042
   * - ``line_data[31]``
     - S
     - M5
     - 101.100
     - 0.042
   * - ``line_data[30]``
     - S
     - M5
     - 101.580
     - 0.042
   * - ``line_data[29]``
     - S
     - M5
     - 102.060
     - 0.042
   * - ``line_data[28]``
     - S
     - M5
     - 102.540
     - 0.042
   * - ``line_data[27]``
     - S
     - M5
     - 103.020
     - 0.042
   * - ``line_data[26]``
     - S
     - M5
     - 103.500
     - 0.042
   * - ``line_data[25]``
     - S
     - M5
     - 103.980
     - 0.042
   * - ``line_data[24]``
     - S
     - M5
     - 104.460
     - 0.042
   * - ``client_data[31]``
     - S
     - M5
     - 104.940
     - 0.042
   * - ``client_data[30]``
     - S
     - M5
     - 105.420
     - 0.042
   * - ``client_data[29]``
     - S
     - M5
     - 105.900
     - 0.042
   * - ``client_data[28]``
     - S
     - M5
     - 106.380
     - 0.042
   * - ``client_data[27]``
     - S
     - M5
     - 106.860
     - 0.042
   * - ``client_data[26]``
     - S
     - M5
     - 107.340
     - 0.042
   * - ``client_data[25]``
     - S
     - M5
     - 107.820
     - 0.042
   * - ``client_data[24]``
     - S
     - M5
     - 108.300
     - 0.042
   * - ``line_data[23]``
     - S
     - M5
     - 108.780
     - 0.042
   * - ``line_data[22]``
     - S
     - M5
     - 109.260
     - 0.042
   * - ``line_data[21]``
     - S
     - M5
     - 109.740
     - 0.042
   * - ``line_data[20]``
     - S
     - M5
     - 110.220
     - 0.042
   * - ``line_data[19]``
     - S
     - M5
     - 110.700
     - 0.042
   * - ``line_data[18]``
     - S
     - M5
     - 111.180
     - 0.042
   * - ``line_data[17]``
     - S
     - M5
     - 111.660
     - 0.042
   * - ``line_data[16]``
     - S
     - M5
     - 112.140
     - 0.042
   * - ``client_data[23]``
     - S
     - M5
     - 112.620
     - 0.042
   * - ``client_data[22]``
     - S
     - M5
     - 113.100
     - 0.042
   * - ``client_data[21]``
     - S
     - M5
     - 113.580
     - 0.042
   * - ``client_data[20]``
     - S
     - M5
     - 114.060
     - 0.042
   * - ``client_data[19]``
     - S
     - M5
     - 114.540
     - 0.042
   * - ``client_data[18]``
     - S
     - M5
     - 115.020
     - 0.042
   * - ``client_data[17]``
     - S
     - M5
     - 115.500
     - 0.042
   * - ``client_data[16]``
     - S
     - M5
     - 115.980
     - 0.042
   * - ``line_data[15]``
     - S
     - M5
     - 116.460
     - 0.042
   * - ``line_data[14]``
     - S
     - M5
     - 116.940
     - 0.042
   * - ``line_data[13]``
     - S
     - M5
     - 117.420
     - 0.042
   * - ``line_data[12]``
     - S
     - M5
     - 117.900
     - 0.042
   * - ``line_data[11]``
     - S
     - M5
     - 118.380
     - 0.042
   * - ``line_data[10]``
     - S
     - M5
     - 118.860
     - 0.042
   * - ``line_data[9]``
     - S
     - M5
     - 119.340
     - 0.042
   * - ``line_data[8]``
     - S
     - M5
     - 119.820
     - 0.042
   * - ``client_data[15]``
     - S
     - M5
     - 120.300
     - 0.042
   * - ``client_data[14]``
     - S
     - M5
     - 120.780
     - 0.042
   * - ``client_data[13]``
     - S
     - M5
     - 121.260
     - 0.042
   * - ``client_data[12]``
     - S
     - M5
     - 121.740
     - 0.042
   * - ``client_data[11]``
     - S
     - M5
     - 122.220
     - 0.042
   * - ``client_data[10]``
     - S
     - M5
     - 122.700
     - 0.042
   * - ``client_data[9]``
     - S
     - M5
     - 123.180
     - 0.042
   * - ``client_data[8]``
     - S
     - M5
     - 123.660
     - 0.042
   * - ``line_data[7]``
     - S
     - M5
     - 124.140
     - 0.042
   * - ``line_data[6]``
     - S
     - M5
     - 124.620
     - 0.042
   * - ``line_data[5]``
     - S
     - M5
     - 125.100
     - 0.042
   * - ``line_data[4]``
     - S
     - M5
     - 125.580
     - 0.042
   * - ``line_data[3]``
     - S
     - M5
     - 126.060
     - 0.042
   * - ``line_data[2]``
     - S
     - M5
     - 126.540
     - 0.042
   * - ``line_data[1]``
     - S
     - M5
     - 127.020
     - 0.042
   * - ``line_data[0]``
     - S
     - M5
     - 127.500
     - 0.042
   * - ``client_data[7]``
     - S
     - M5
     - 127.980
     - 0.042
   * - ``client_data[6]``
     - S
     - M5
     - 128.460
     - 0.042
   * - ``client_data[5]``
     - S
     - M5
     - 128.940
     - 0.042
   * - ``client_data[4]``
     - S
     - M5
     - 129.420
     - 0.042
   * - ``client_data[3]``
     - S
     - M5
     - 129.900
     - 0.042
   * - ``client_data[2]``
     - S
     - M5
     - 130.380
     - 0.042
   * - ``client_data[1]``
     - S
     - M5
     - 130.860
     - 0.042
   * - ``client_data[0]``
     - S
     - M5
     - 131.340
     - 0.042
   * - ``scan_out[15]``
     - W
     - M4
     - 0.042
     - 7.308
   * - ``scan_in[15]``
     - W
     - M4
     - 0.042
     - 7.692
   * - ``scan_out[14]``
     - W
     - M4
     - 0.042
     - 8.076
   * - ``scan_in[14]``
     - W
     - M4
     - 0.042
     - 8.460
   * - ``scan_out[13]``
     - W
     - M4
     - 0.042
     - 8.844
   * - ``scan_in[13]``
     - W
     - M4
     - 0.042
     - 9.228
   * - ``scan_out[12]``
     - W
     - M4
     - 0.042
     - 9.612
   * - ``scan_in[12]``
     - W
     - M4
     - 0.042
     - 9.996
   * - ``scan_out[11]``
     - W
     - M4
     - 0.042
     - 10.380
   * - ``scan_in[11]``
     - W
     - M4
     - 0.042
     - 10.764
   * - ``scan_out[10]``
     - W
     - M4
     - 0.042
     - 11.148
   * - ``scan_in[10]``
     - W
     - M4
     - 0.042
     - 11.532
   * - ``scan_out[9]``
     - W
     - M4
     - 0.042
     - 11.916
   * - ``scan_in[9]``
     - W
     - M4
     - 0.042
     - 12.300
   * - ``scan_out[8]``
     - W
     - M4
     - 0.042
     - 12.684
   * - ``scan_in[8]``
     - W
     - M4
     - 0.042
     - 13.068
   * - ``scan_out[7]``
     - W
     - M4
     - 0.042
     - 13.452
   * - ``scan_in[7]``
     - W
     - M4
     - 0.042
     - 13.836
   * - ``scan_out[6]``
     - W
     - M4
     - 0.042
     - 14.220
   * - ``scan_in[6]``
     - W
     - M4
     - 0.042
     - 14.604
   * - ``scan_out[5]``
     - W
     - M4
     - 0.042
     - 14.988
   * - ``scan_in[5]``
     - W
     - M4
     - 0.042
     - 15.372
   * - ``scan_out[4]``
     - W
     - M4
     - 0.042
     - 15.756
   * - ``scan_in[4]``
     - W
     - M4
     - 0.042
     - 16.140
   * - ``scan_out[3]``
     - W
     - M4
     - 0.042
     - 16.524
   * - ``scan_in[3]``
     - W
     - M4
     - 0.042
     - 16.908
   * - ``scan_out[2]``
     - W
     - M4
     - 0.042
     - 17.292
   * - ``scan_in[2]``
     - W
     - M4
     - 0.042
     - 17.676
   * - ``scan_out[1]``
     - W
     - M4
     - 0.042
     - 18.060
   * - ``scan_in[1]``
     - W
     - M4
     - 0.042
     - 18.444
   * - ``scan_out[0]``
     - W
     - M4
     - 0.042
     - 18.828
   * - ``scan_in[0]``
     - W
     - M4
     - 0.042
     - 19.212
   * - ``scan_en``
     - W
     - M4
     - 0.042
     - 19.596
   * - ``scan_mode``
     - W
     - M4
     - 0.042
     - 19.980
   * - ``scan_clk``
     - W
     - M4
     - 0.042
     - 20.364
   * - ``cl_rst_n``
     - W
     - M4
     - 0.042
     - 20.748
   * - ``rx_rst_n``
     - W
     - M4
     - 0.042
     - 21.132
   * - ``reg_rst_n``
     - W
     - M4
     - 0.042
     - 21.516
   * - ``reg_clk``
     - W
     - M4
     - 0.042
     - 21.900
   * - ``csr_irq``
     - W
     - M4
     - 0.042
     - 22.284
   * - ``csr_rdata[0]``
     - W
     - M4
     - 0.042
     - 22.668
   * - ``csr_rdata[1]``
     - W
     - M4
     - 0.042
     - 23.052
   * - ``csr_rdata[2]``
     - W
     - M4
     - 0.042
     - 23.436
   * - ``csr_rdata[3]``
     - W
     - M4
     - 0.042
     - 23.820
   * - ``csr_rdata[4]``
     - W
     - M4
     - 0.042
     - 24.204
   * - ``csr_rdata[5]``
     - W
     - M4
     - 0.042
     - 24.588
   * - ``csr_rdata[6]``
     - W
     - M4
     - 0.042
     - 24.972
   * - ``csr_rdata[7]``
     - W
     - M4
     - 0.042
     - 25.356
   * - ``csr_rdata[8]``
     - W
     - M4
     - 0.042
     - 25.740
   * - ``csr_rdata[9]``
     - W
     - M4
     - 0.042
     - 26.124
   * - ``csr_rdata[10]``
     - W
     - M4
     - 0.042
     - 26.508
   * - ``csr_rdata[11]``
     - W
     - M4
     - 0.042
     - 26.892
   * - ``csr_rdata[12]``
     - W
     - M4
     - 0.042
     - 27.276
   * - ``csr_rdata[13]``
     - W
     - M4
     - 0.042
     - 27.660
   * - ``csr_rdata[14]``
     - W
     - M4
     - 0.042
     - 28.044
   * - ``csr_rdata[15]``
     - W
     - M4
     - 0.042
     - 28.428
   * - ``csr_rdata[16]``
     - W
     - M4
     - 0.042
     - 28.812
   * - ``csr_rdata[17]``
     - W
     - M4
     - 0.042
     - 29.196
   * - ``csr_rdata[18]``
     - W
     - M4
     - 0.042
     - 29.580
   * - ``csr_rdata[19]``
     - W
     - M4
     - 0.042
     - 29.964
   * - ``csr_rdata[20]``
     - W
     - M4
     - 0.042
     - 30.348
   * - ``csr_rdata[21]``
     - W
     - M4
     - 0.042
     - 30.732
   * - ``csr_rdata[22]``
     - W
     - M4
     - 0.042
     - 31.116
   * - ``csr_rdata[23]``
     - W
     - M4
     - 0.042
     - 31.500
   * - ``csr_rdata[24]``
     - W
     - M4
     - 0.042
     - 31.884
   * - ``csr_rdata[25]``
     - W
     - M4
     - 0.042
     - 32.268
   * - ``csr_rdata[26]``
     - W
     - M4
     - 0.042
     - 32.652
   * - ``csr_rdata[27]``
     - W
     - M4
     - 0.042
     - 33.036
   * - ``csr_rdata[28]``
     - W
     - M4
     - 0.042
     - 33.420
   * - ``csr_rdata[29]``
     - W
     - M4
     - 0.042
     - 33.804
   * - ``csr_rdata[30]``
     - W
     - M4
     - 0.042
     - 34.188
   * - ``csr_rdata[31]``
     - W
     - M4
     - 0.042
     - 34.572
   * - ``csr_ack``
     - W
     - M4
     - 0.042
     - 34.956
   * - ``csr_wdata[0]``
     - W
     - M4
     - 0.042
     - 35.340
   * - ``csr_wdata[1]``
     - W
     - M4
     - 0.042
     - 35.724
   * - ``csr_wdata[2]``
     - W
     - M4
     - 0.042
     - 36.108
   * - ``csr_wdata[3]``
     - W
     - M4
     - 0.042
     - 36.492
   * - ``csr_wdata[4]``
     - W
     - M4
     - 0.042
     - 36.876
   * - ``csr_wdata[5]``
     - W
     - M4
     - 0.042
     - 37.260
   * - ``csr_wdata[6]``
     - W
     - M4
     - 0.042
     - 37.644
   * - ``csr_wdata[7]``
     - W
     - M4
     - 0.042
     - 38.028
   * - ``csr_wdata[8]``
     - W
     - M4
     - 0.042
     - 38.412
   * - ``csr_wdata[9]``
     - W
     - M4
     - 0.042
     - 38.796
   * - ``csr_wdata[10]``
     - W
     - M4
     - 0.042
     - 39.180
   * - ``csr_wdata[11]``
     - W
     - M4
     - 0.042
     - 39.564
   * - ``csr_wdata[12]``
     - W
     - M4
     - 0.042
     - 39.948
   * - ``csr_wdata[13]``
     - W
     - M4
     - 0.042
     - 40.332
   * - ``csr_wdata[14]``
     - W
     - M4
     - 0.042
     - 40.716
   * - ``csr_wdata[15]``
     - W
     - M4
     - 0.042
     - 41.100
   * - ``csr_wdata[16]``
     - W
     - M4
     - 0.042
     - 41.484
   * - ``csr_wdata[17]``
     - W
     - M4
     - 0.042
     - 41.868
   * - ``csr_wdata[18]``
     - W
     - M4
     - 0.042
     - 42.252
   * - ``csr_wdata[19]``
     - W
     - M4
     - 0.042
     - 42.636
   * - ``csr_wdata[20]``
     - W
     - M4
     - 0.042
     - 43.020
   * - ``csr_wdata[21]``
     - W
     - M4
     - 0.042
     - 43.404
   * - ``csr_wdata[22]``
     - W
     - M4
     - 0.042
     - 43.788
   * - ``csr_wdata[23]``
     - W
     - M4
     - 0.042
     - 44.172
   * - ``csr_wdata[24]``
     - W
     - M4
     - 0.042
     - 44.556
   * - ``csr_wdata[25]``
     - W
     - M4
     - 0.042
     - 44.940
   * - ``csr_wdata[26]``
     - W
     - M4
     - 0.042
     - 45.324
   * - ``csr_wdata[27]``
     - W
     - M4
     - 0.042
     - 45.708
   * - ``csr_wdata[28]``
     - W
     - M4
     - 0.042
     - 46.092
   * - ``csr_wdata[29]``
     - W
     - M4
     - 0.042
     - 46.476
   * - ``csr_wdata[30]``
     - W
     - M4
     - 0.042
     - 46.860
   * - ``csr_wdata[31]``
     - W
     - M4
     - 0.042
     - 47.244
   * - ``csr_addr[0]``
     - W
     - M4
     - 0.042
     - 47.628
   * - ``csr_addr[1]``
     - W
     - M4
     - 0.042
     - 48.012
   * - ``csr_addr[2]``
     - W
     - M4
     - 0.042
     - 48.396
   * - ``csr_addr[3]``
     - W
     - M4
     - 0.042
     - 48.780
   * - ``csr_addr[4]``
     - W
     - M4
     - 0.042
     - 49.164
   * - ``csr_addr[5]``
     - W
     - M4
     - 0.042
     - 49.548
   * - ``csr_addr[6]``
     - W
     - M4
     - 0.042
     - 49.932
   * - ``csr_addr[7]``
     - W
     - M4
     - 0.042
     - 50.316
   * - ``csr_addr[8]``
     - W
     - M4
     - 0.042
     - 50.700
   * - ``csr_addr[9]``
     - W
     - M4
     - 0.042
     - 51.084
   * - ``csr_addr[10]``
     - W
     - M4
     - 0.042
     - 51.468
   * - ``csr_addr[11]``
     - W
     - M4
     - 0.042
     - 51.852
   * - ``csr_we``
     - W
     - M4
     - 0.042
     - 52.236
   * - ``csr_req``
     - W
     - M4
     - 0.042
     - 52.620
