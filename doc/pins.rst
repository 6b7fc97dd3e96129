.. Written by scripts/pin_table.py from views/herse_henc.lef.

=====  ====  =====  ==========  =========
edge   pins  layer  first (um)  last (um)
=====  ====  =====  ==========  =========
west   38    M4     57.948      65.052
south  43    M5     97.116      145.500
east   75    M4     112.284     126.492
=====  ====  =====  ==========  =========

==============  ======  =====  =====  ==================  ====  =============
port            dir     edge   layer  position (um)       bits  shape (um)
==============  ======  =====  =====  ==================  ====  =============
tok_data[35:0]  input   west   M4     57.948 to 65.052    36    0.084 x 0.024
tok_valid       input   west   M4     61.596                    0.084 x 0.024
tok_ready       output  west   M4     62.364                    0.084 x 0.024
ring_capture    input   south  M5     97.116                    0.024 x 0.084
ring_update     input   south  M5     97.308                    0.024 x 0.084
ring_shift      input   south  M5     97.500                    0.024 x 0.084
ring_rst_n      input   south  M5     97.692                    0.024 x 0.084
ring_out        output  south  M5     97.884                    0.024 x 0.084
ring_in         input   south  M5     98.076                    0.024 x 0.084
ring_clk        input   south  M5     98.268                    0.024 x 0.084
clk             input   south  M5     100.380                   0.024 x 0.084
rst_n           input   south  M5     103.260                   0.024 x 0.084
scan_out[15:0]  output  south  M5     139.164 to 142.236  16    0.024 x 0.084
scan_mode       input   south  M5     140.124                   0.024 x 0.084
scan_en         input   south  M5     142.428                   0.024 x 0.084
scan_in[15:0]   input   south  M5     142.620 to 145.500  16    0.024 x 0.084
out_data[63:0]  output  east   M4     112.284 to 126.492  64    0.084 x 0.024
out_valid       output  east   M4     112.476                   0.084 x 0.024
out_last        output  east   M4     114.588                   0.084 x 0.024
out_keep[7:0]   output  east   M4     115.548 to 122.844  8     0.084 x 0.024
out_ready       input   east   M4     124.956                   0.084 x 0.024
==============  ======  =====  =====  ==================  ====  =============

============  =================
pin           west edge, y (um)
============  =================
tok_data[0]   57.948
tok_data[11]  58.140
tok_data[20]  58.332
tok_data[8]   58.524
tok_data[3]   58.716
tok_data[28]  58.908
tok_data[16]  59.100
tok_data[12]  59.292
tok_data[9]   59.484
tok_data[5]   59.676
tok_data[34]  59.868
tok_data[30]  60.060
tok_data[21]  60.252
tok_data[25]  60.444
tok_data[22]  60.636
tok_data[1]   60.828
tok_data[17]  61.020
tok_data[14]  61.212
tok_data[24]  61.404
tok_valid     61.596
tok_data[27]  61.788
tok_data[7]   61.980
tok_data[6]   62.172
tok_ready     62.364
tok_data[29]  62.556
tok_data[32]  62.748
tok_data[10]  62.940
tok_data[23]  63.132
tok_data[13]  63.324
tok_data[35]  63.516
tok_data[18]  63.708
tok_data[19]  63.900
tok_data[26]  64.092
tok_data[2]   64.284
tok_data[33]  64.476
tok_data[31]  64.668
tok_data[4]   64.860
tok_data[15]  65.052
============  =================

============  ==================
pin           south edge, x (um)
============  ==================
ring_capture  97.116
ring_update   97.308
ring_shift    97.500
ring_rst_n    97.692
ring_out      97.884
ring_in       98.076
ring_clk      98.268
clk           100.380
rst_n         103.260
scan_out[4]   139.164
scan_out[13]  139.356
scan_out[2]   139.548
scan_out[8]   139.740
scan_out[11]  139.932
scan_mode     140.124
scan_out[6]   140.316
scan_out[14]  140.508
scan_out[9]   140.700
scan_out[5]   140.892
scan_out[12]  141.084
scan_out[10]  141.276
scan_out[3]   141.468
scan_out[7]   141.660
scan_out[0]   141.852
scan_out[1]   142.044
scan_out[15]  142.236
scan_en       142.428
scan_in[0]    142.620
scan_in[10]   142.812
scan_in[11]   143.004
scan_in[12]   143.196
scan_in[13]   143.388
scan_in[14]   143.580
scan_in[15]   143.772
scan_in[1]    143.964
scan_in[2]    144.156
scan_in[3]    144.348
scan_in[4]    144.540
scan_in[5]    144.732
scan_in[6]    144.924
scan_in[7]    145.116
scan_in[8]    145.308
scan_in[9]    145.500
============  ==================

============  =================
pin           east edge, y (um)
============  =================
out_data[0]   112.284
out_valid     112.476
out_data[6]   112.668
out_data[62]  112.860
out_data[7]   113.052
out_data[59]  113.244
out_data[54]  113.436
out_data[51]  113.628
out_data[50]  113.820
out_data[46]  114.012
out_data[43]  114.204
out_data[60]  114.396
out_last      114.588
out_data[3]   114.780
out_data[58]  114.972
out_data[37]  115.164
out_data[36]  115.356
out_keep[0]   115.548
out_keep[6]   115.740
out_data[32]  115.932
out_data[31]  116.124
out_data[2]   116.316
out_data[42]  116.508
out_keep[4]   116.700
out_data[26]  116.892
out_data[25]  117.084
out_data[35]  117.276
out_data[22]  117.468
out_data[21]  117.660
out_data[28]  117.852
out_keep[1]   118.044
out_data[18]  118.236
out_data[17]  118.428
out_data[53]  118.620
out_data[14]  118.812
out_data[13]  119.004
out_data[4]   119.196
out_data[55]  119.388
out_data[12]  119.580
out_keep[5]   119.772
out_data[39]  119.964
out_data[23]  120.156
out_keep[2]   120.348
out_data[30]  120.540
out_data[34]  120.732
out_data[19]  120.924
out_data[16]  121.116
out_data[45]  121.308
out_data[49]  121.500
out_data[52]  121.692
out_data[56]  121.884
out_data[40]  122.076
out_data[63]  122.268
out_data[61]  122.460
out_keep[3]   122.652
out_keep[7]   122.844
out_data[10]  123.036
out_data[15]  123.228
out_data[9]   123.420
out_data[24]  123.612
out_data[29]  123.804
out_data[27]  123.996
out_data[38]  124.188
out_data[48]  124.380
out_data[57]  124.572
out_data[8]   124.764
out_ready     124.956
out_data[1]   125.148
out_data[33]  125.340
out_data[41]  125.532
out_data[5]   125.724
out_data[11]  125.916
out_data[47]  126.108
out_data[20]  126.300
out_data[44]  126.492
============  =================

======  =====  ======  ==========  ============  ==========  ================
supply  layer  straps  width (um)  first x (um)  pitch (um)  y (um)
======  =====  ======  ==========  ============  ==========  ================
VDD     M9     26      1.600       8.528         7.680       2.151 to 236.799
VSS     M9     26      1.600       4.688         7.680       2.151 to 236.799
======  =====  ======  ==========  ============  ==========  ================
