Pin order of revision A0
========================

The block is 348.192 um wide and 83.160 um tall, and its 335 signal pins are placed on its edges as
listed below. Positions are the centers of the pin shapes, in um from the lower left corner of the
die. Pins are counted from west to east along the north and south edges, and from south to north
along the west and east edges.

This file was written by scripts/pin_order.py from the routed DEF of revision A0
(build/flow/final/bfwc.def, SHA-256 3ad4c4722d58ee56). It is generated and is not edited by hand.

Edges
-----

=====  ====  =====  =========  =======
Edge   Pins  Layer  From (um)  To (um)
=====  ====  =====  =========  =======
north  67    M5     25.836     40.812
south  147   M5     12.108     42.060
west   121   M4     2.124      81.132
=====  ====  =====  =========  =======

No pin is placed on the east edge. The supply pins VDD (32 shapes on M7) and VSS (32 shapes on M7)
are not listed.

Pins
----

=====  =====  =============  =========  =====  ======  ======
Edge   Order  Pin            Direction  Layer  X (um)  Y (um)
=====  =====  =============  =========  =====  ======  ======
north  1      csi_data[0]    input      M5     25.836  83.118
north  2      csi_data[1]    input      M5     25.932  83.118
north  3      csi_data[2]    input      M5     26.028  83.118
north  4      csi_data[3]    input      M5     26.124  83.118
north  5      csi_data[4]    input      M5     27.372  83.118
north  6      csi_data[13]   input      M5     27.468  83.118
north  7      csi_data[14]   input      M5     27.564  83.118
north  8      csi_data[5]    input      M5     27.660  83.118
north  9      csi_data[51]   input      M5     27.756  83.118
north  10     csi_data[15]   input      M5     27.948  83.118
north  11     csi_data[12]   input      M5     28.044  83.118
north  12     csi_data[49]   input      M5     28.140  83.118
north  13     csi_data[50]   input      M5     28.236  83.118
north  14     csi_data[6]    input      M5     28.620  83.118
north  15     csi_data[7]    input      M5     28.812  83.118
north  16     csi_data[19]   input      M5     29.004  83.118
north  17     csi_data[48]   input      M5     29.100  83.118
north  18     csi_data[18]   input      M5     29.388  83.118
north  19     csi_data[52]   input      M5     29.676  83.118
north  20     csi_data[20]   input      M5     29.964  83.118
north  21     csi_data[17]   input      M5     30.444  83.118
north  22     csi_data[16]   input      M5     30.540  83.118
north  23     csi_data[21]   input      M5     31.020  83.118
north  24     csi_data[44]   input      M5     31.596  83.118
north  25     csi_data[45]   input      M5     32.076  83.118
north  26     csi_data[53]   input      M5     32.556  83.118
north  27     csi_data[46]   input      M5     32.652  83.118
north  28     csi_data[22]   input      M5     33.420  83.118
north  29     csi_data[47]   input      M5     33.516  83.118
north  30     csi_data[10]   input      M5     33.612  83.118
north  31     csi_data[54]   input      M5     33.708  83.118
north  32     csi_data[11]   input      M5     33.804  83.118
north  33     csi_data[43]   input      M5     33.900  83.118
north  34     csi_data[42]   input      M5     34.092  83.118
north  35     csi_data[55]   input      M5     34.284  83.118
north  36     csi_data[59]   input      M5     35.052  83.118
north  37     csi_data[58]   input      M5     35.148  83.118
north  38     csi_data[8]    input      M5     35.244  83.118
north  39     csi_data[56]   input      M5     35.340  83.118
north  40     csi_data[27]   input      M5     35.628  83.118
north  41     csi_data[61]   input      M5     36.012  83.118
north  42     csi_data[9]    input      M5     36.108  83.118
north  43     csi_data[26]   input      M5     36.492  83.118
north  44     csi_data[60]   input      M5     36.972  83.118
north  45     csi_data[63]   input      M5     37.068  83.118
north  46     csi_data[62]   input      M5     37.164  83.118
north  47     csi_data[23]   input      M5     37.548  83.118
north  48     csi_data[39]   input      M5     37.836  83.118
north  49     csi_data[57]   input      M5     37.932  83.118
north  50     csi_data[24]   input      M5     38.028  83.118
north  51     csi_data[31]   input      M5     38.316  83.118
north  52     csi_data[25]   input      M5     38.412  83.118
north  53     csi_data[38]   input      M5     38.508  83.118
north  54     csi_ready      output     M5     38.604  83.118
north  55     csi_data[40]   input      M5     38.700  83.118
north  56     csi_valid      input      M5     38.796  83.118
north  57     csi_data[30]   input      M5     38.892  83.118
north  58     csi_data[41]   input      M5     39.468  83.118
north  59     csi_data[28]   input      M5     39.660  83.118
north  60     csi_data[29]   input      M5     40.044  83.118
north  61     csi_data[34]   input      M5     40.236  83.118
north  62     csi_data[35]   input      M5     40.332  83.118
north  63     csi_data[32]   input      M5     40.428  83.118
north  64     csi_last       input      M5     40.524  83.118
north  65     csi_data[36]   input      M5     40.620  83.118
north  66     csi_data[33]   input      M5     40.716  83.118
north  67     csi_data[37]   input      M5     40.812  83.118
south  1      wgt_data[23]   output     M5     12.108  0.042
south  2      wgt_data[26]   output     M5     12.204  0.042
south  3      wgt_data[55]   output     M5     12.300  0.042
south  4      wgt_data[58]   output     M5     12.396  0.042
south  5      wgt_data[7]    output     M5     12.492  0.042
south  6      wgt_data[43]   output     M5     12.588  0.042
south  7      wgt_data[11]   output     M5     12.684  0.042
south  8      wgt_data[90]   output     M5     12.780  0.042
south  9      wgt_data[20]   output     M5     12.876  0.042
south  10     wgt_data[29]   output     M5     13.932  0.042
south  11     wgt_data[39]   output     M5     14.028  0.042
south  12     wgt_data[52]   output     M5     14.220  0.042
south  13     wgt_data[75]   output     M5     14.796  0.042
south  14     wgt_data[61]   output     M5     15.180  0.042
south  15     wgt_data[71]   output     M5     15.660  0.042
south  16     wgt_data[2]    output     M5     15.756  0.042
south  17     wgt_data[87]   output     M5     16.044  0.042
south  18     wgt_data[84]   output     M5     16.428  0.042
south  19     wgt_data[34]   output     M5     16.620  0.042
south  20     wgt_data[122]  output     M5     16.812  0.042
south  21     wgt_data[66]   output     M5     17.292  0.042
south  22     wgt_data[93]   output     M5     17.580  0.042
south  23     wgt_data[107]  output     M5     17.772  0.042
south  24     wgt_data[119]  output     M5     17.964  0.042
south  25     wgt_data[19]   output     M5     18.060  0.042
south  26     wgt_data[103]  output     M5     18.732  0.042
south  27     wgt_data[51]   output     M5     18.828  0.042
south  28     wgt_data[116]  output     M5     18.924  0.042
south  29     wgt_data[30]   output     M5     19.308  0.042
south  30     wgt_data[83]   output     M5     19.500  0.042
south  31     wgt_data[62]   output     M5     19.596  0.042
south  32     wgt_data[98]   output     M5     19.692  0.042
south  33     wgt_data[22]   output     M5     20.460  0.042
south  34     wgt_data[115]  output     M5     20.556  0.042
south  35     wgt_data[94]   output     M5     20.652  0.042
south  36     wgt_data[54]   output     M5     20.940  0.042
south  37     wgt_data[86]   output     M5     21.228  0.042
south  38     wgt_data[125]  output     M5     21.324  0.042
south  39     wgt_data[118]  output     M5     21.612  0.042
south  40     wgt_data[4]    output     M5     21.996  0.042
south  41     wgt_data[13]   output     M5     22.284  0.042
south  42     wgt_data[126]  output     M5     22.476  0.042
south  43     wgt_data[36]   output     M5     22.668  0.042
south  44     wgt_data[45]   output     M5     22.860  0.042
south  45     wgt_data[68]   output     M5     23.340  0.042
south  46     wgt_data[59]   output     M5     23.724  0.042
south  47     wgt_data[77]   output     M5     23.820  0.042
south  48     wgt_data[27]   output     M5     24.012  0.042
south  49     wgt_data[10]   output     M5     24.108  0.042
south  50     wgt_data[91]   output     M5     24.684  0.042
south  51     wgt_data[109]  output     M5     24.780  0.042
south  52     wgt_data[42]   output     M5     24.876  0.042
south  53     wgt_data[100]  output     M5     24.972  0.042
south  54     wgt_data[123]  output     M5     25.452  0.042
south  55     wgt_data[74]   output     M5     25.644  0.042
south  56     wgt_data[17]   output     M5     25.740  0.042
south  57     wgt_data[49]   output     M5     25.836  0.042
south  58     wgt_data[106]  output     M5     26.220  0.042
south  59     wgt_data[18]   output     M5     26.316  0.042
south  60     wgt_data[50]   output     M5     26.508  0.042
south  61     wgt_data[81]   output     M5     26.988  0.042
south  62     wgt_data[14]   output     M5     27.180  0.042
south  63     wgt_data[46]   output     M5     27.372  0.042
south  64     wgt_data[82]   output     M5     27.564  0.042
south  65     wgt_data[78]   output     M5     27.852  0.042
south  66     wgt_data[113]  output     M5     28.140  0.042
south  67     wgt_data[114]  output     M5     28.236  0.042
south  68     wgt_data[110]  output     M5     28.524  0.042
south  69     wgt_data[33]   output     M5     28.620  0.042
south  70     wgt_data[1]    output     M5     29.196  0.042
south  71     wgt_data[97]   output     M5     29.388  0.042
south  72     wgt_data[65]   output     M5     29.484  0.042
south  73     wgt_data[89]   output     M5     29.580  0.042
south  74     wgt_data[121]  output     M5     29.676  0.042
south  75     wgt_data[25]   output     M5     30.060  0.042
south  76     wgt_data[57]   output     M5     30.348  0.042
south  77     wgt_data[48]   output     M5     30.828  0.042
south  78     wgt_data[16]   output     M5     30.924  0.042
south  79     wgt_data[80]   output     M5     31.116  0.042
south  80     wgt_data[112]  output     M5     31.212  0.042
south  81     wgt_data[60]   output     M5     31.788  0.042
south  82     wgt_data[92]   output     M5     31.884  0.042
south  83     wgt_data[28]   output     M5     31.980  0.042
south  84     wgt_data[124]  output     M5     32.076  0.042
south  85     wgt_data[117]  output     M5     33.036  0.042
south  86     wgt_data[15]   output     M5     33.132  0.042
south  87     wgt_data[47]   output     M5     33.228  0.042
south  88     wgt_data[85]   output     M5     33.612  0.042
south  89     wgt_data[79]   output     M5     33.804  0.042
south  90     wgt_data[53]   output     M5     34.188  0.042
south  91     wgt_data[111]  output     M5     34.380  0.042
south  92     wgt_data[120]  output     M5     34.572  0.042
south  93     wgt_data[21]   output     M5     34.860  0.042
south  94     wgt_data[99]   output     M5     35.244  0.042
south  95     wgt_data[67]   output     M5     35.628  0.042
south  96     wgt_data[88]   output     M5     35.916  0.042
south  97     wgt_data[56]   output     M5     36.204  0.042
south  98     wgt_data[35]   output     M5     36.300  0.042
south  99     wgt_tag[14]    output     M5     36.588  0.042
south  100    wgt_tag[10]    output     M5     36.684  0.042
south  101    wgt_tag[9]     output     M5     36.780  0.042
south  102    wgt_tag[13]    output     M5     36.876  0.042
south  103    wgt_tag[11]    output     M5     36.972  0.042
south  104    wgt_data[96]   output     M5     37.068  0.042
south  105    wgt_data[3]    output     M5     37.164  0.042
south  106    wgt_data[24]   output     M5     37.260  0.042
south  107    wgt_tag[12]    output     M5     37.356  0.042
south  108    wgt_data[64]   output     M5     37.452  0.042
south  109    wgt_tag[6]     output     M5     38.028  0.042
south  110    wgt_data[32]   output     M5     38.124  0.042
south  111    wgt_tag[7]     output     M5     38.220  0.042
south  112    wgt_data[127]  output     M5     38.316  0.042
south  113    wgt_data[102]  output     M5     38.412  0.042
south  114    wgt_tag[8]     output     M5     38.604  0.042
south  115    wgt_data[0]    output     M5     38.700  0.042
south  116    wgt_valid      output     M5     38.796  0.042
south  117    wgt_tag[5]     output     M5     38.892  0.042
south  118    wgt_data[70]   output     M5     39.084  0.042
south  119    wgt_ready      input      M5     39.180  0.042
south  120    wgt_data[95]   output     M5     39.468  0.042
south  121    wgt_data[38]   output     M5     39.564  0.042
south  122    wgt_tag[1]     output     M5     39.660  0.042
south  123    wgt_data[63]   output     M5     39.756  0.042
south  124    wgt_tag[2]     output     M5     39.852  0.042
south  125    wgt_data[31]   output     M5     39.948  0.042
south  126    wgt_data[108]  output     M5     40.044  0.042
south  127    wgt_data[6]    output     M5     40.140  0.042
south  128    wgt_data[76]   output     M5     40.236  0.042
south  129    wgt_data[104]  output     M5     40.332  0.042
south  130    wgt_tag[3]     output     M5     40.428  0.042
south  131    wgt_tag[0]     output     M5     40.524  0.042
south  132    wgt_data[101]  output     M5     40.620  0.042
south  133    wgt_tag[4]     output     M5     40.716  0.042
south  134    wgt_data[44]   output     M5     40.812  0.042
south  135    wgt_data[69]   output     M5     40.908  0.042
south  136    wgt_data[105]  output     M5     41.004  0.042
south  137    wgt_data[12]   output     M5     41.100  0.042
south  138    wgt_data[72]   output     M5     41.196  0.042
south  139    wgt_data[73]   output     M5     41.292  0.042
south  140    wgt_data[37]   output     M5     41.388  0.042
south  141    wgt_data[40]   output     M5     41.484  0.042
south  142    wgt_data[5]    output     M5     41.580  0.042
south  143    wgt_data[41]   output     M5     41.676  0.042
south  144    wgt_data[8]    output     M5     41.772  0.042
south  145    wgt_data[9]    output     M5     41.868  0.042
south  146    wgt_tag[15]    output     M5     41.964  0.042
south  147    wgt_last       output     M5     42.060  0.042
west   1      scan_in[9]     input      M4     0.042   2.124
west   2      scan_in[8]     input      M4     0.042   2.220
west   3      scan_in[7]     input      M4     0.042   2.316
west   4      scan_in[6]     input      M4     0.042   2.412
west   5      scan_in[5]     input      M4     0.042   2.508
west   6      scan_in[4]     input      M4     0.042   2.604
west   7      scan_en        input      M4     0.042   35.436
west   8      scan_out[8]    output     M4     0.042   37.644
west   9      clk            input      M4     0.042   38.028
west   10     scan_out[14]   output     M4     0.042   38.124
west   11     scan_out[0]    output     M4     0.042   38.220
west   12     scan_out[15]   output     M4     0.042   38.412
west   13     scan_out[4]    output     M4     0.042   38.604
west   14     scan_out[7]    output     M4     0.042   38.700
west   15     scan_out[5]    output     M4     0.042   39.180
west   16     scan_out[10]   output     M4     0.042   39.276
west   17     scan_out[1]    output     M4     0.042   39.468
west   18     scan_out[2]    output     M4     0.042   39.660
west   19     scan_out[6]    output     M4     0.042   39.756
west   20     scan_out[9]    output     M4     0.042   40.332
west   21     scan_out[13]   output     M4     0.042   40.428
west   22     scan_out[11]   output     M4     0.042   40.524
west   23     scan_out[12]   output     M4     0.042   40.716
west   24     scan_out[3]    output     M4     0.042   40.812
west   25     reg_addr[15]   input      M4     0.042   41.484
west   26     reg_addr[12]   input      M4     0.042   41.580
west   27     reg_addr[13]   input      M4     0.042   41.676
west   28     reg_wdata[4]   input      M4     0.042   41.772
west   29     reg_addr[14]   input      M4     0.042   41.868
west   30     reg_wdata[1]   input      M4     0.042   41.964
west   31     reg_addr[10]   input      M4     0.042   42.060
west   32     reg_wdata[6]   input      M4     0.042   42.156
west   33     reg_wdata[3]   input      M4     0.042   42.252
west   34     reg_addr[9]    input      M4     0.042   42.732
west   35     reg_addr[11]   input      M4     0.042   42.828
west   36     reg_wdata[0]   input      M4     0.042   42.924
west   37     reg_addr[8]    input      M4     0.042   43.020
west   38     reg_wdata[5]   input      M4     0.042   43.308
west   39     reg_addr[4]    input      M4     0.042   43.788
west   40     reg_addr[5]    input      M4     0.042   43.884
west   41     reg_we         input      M4     0.042   44.076
west   42     reg_addr[3]    input      M4     0.042   44.556
west   43     reg_addr[2]    input      M4     0.042   44.652
west   44     reg_addr[6]    input      M4     0.042   44.748
west   45     test_mode      input      M4     0.042   44.844
west   46     reg_addr[7]    input      M4     0.042   45.036
west   47     reg_rst_n      input      M4     0.042   45.132
west   48     reg_ack        output     M4     0.042   45.516
west   49     reg_addr[1]    input      M4     0.042   45.900
west   50     reg_req        input      M4     0.042   45.996
west   51     reg_addr[0]    input      M4     0.042   46.188
west   52     reg_wdata[7]   input      M4     0.042   46.284
west   53     reg_rdata[5]   output     M4     0.042   46.860
west   54     reg_rdata[4]   output     M4     0.042   46.956
west   55     reg_rdata[16]  output     M4     0.042   47.052
west   56     reg_rdata[6]   output     M4     0.042   47.148
west   57     reg_rdata[0]   output     M4     0.042   47.244
west   58     rst_n          input      M4     0.042   47.532
west   59     reg_clk        input      M4     0.042   47.724
west   60     reg_rdata[24]  output     M4     0.042   47.820
west   61     reg_rdata[7]   output     M4     0.042   47.916
west   62     reg_wdata[2]   input      M4     0.042   48.012
west   63     reg_rdata[1]   output     M4     0.042   48.204
west   64     reg_rdata[28]  output     M4     0.042   48.492
west   65     reg_rdata[2]   output     M4     0.042   48.780
west   66     reg_rdata[29]  output     M4     0.042   48.876
west   67     reg_wdata[13]  input      M4     0.042   49.356
west   68     reg_rdata[3]   output     M4     0.042   49.452
west   69     reg_rdata[25]  output     M4     0.042   49.740
west   70     reg_rdata[19]  output     M4     0.042   49.932
west   71     reg_rdata[13]  output     M4     0.042   50.028
west   72     reg_wdata[10]  input      M4     0.042   50.220
west   73     reg_rdata[31]  output     M4     0.042   50.796
west   74     reg_rdata[15]  output     M4     0.042   50.892
west   75     reg_rdata[18]  output     M4     0.042   51.084
west   76     reg_wdata[14]  input      M4     0.042   51.372
west   77     reg_wdata[9]   input      M4     0.042   51.564
west   78     reg_wdata[12]  input      M4     0.042   51.660
west   79     reg_wdata[11]  input      M4     0.042   51.756
west   80     reg_wdata[8]   input      M4     0.042   51.852
west   81     reg_rdata[27]  output     M4     0.042   51.948
west   82     reg_rdata[10]  output     M4     0.042   52.044
west   83     reg_rdata[26]  output     M4     0.042   52.140
west   84     reg_rdata[12]  output     M4     0.042   52.524
west   85     reg_rdata[22]  output     M4     0.042   53.004
west   86     reg_rdata[30]  output     M4     0.042   53.100
west   87     reg_rdata[8]   output     M4     0.042   53.580
west   88     reg_rdata[17]  output     M4     0.042   54.156
west   89     reg_rdata[9]   output     M4     0.042   54.252
west   90     reg_rdata[20]  output     M4     0.042   54.348
west   91     reg_rdata[11]  output     M4     0.042   54.444
west   92     reg_rdata[14]  output     M4     0.042   54.540
west   93     reg_rdata[23]  output     M4     0.042   54.636
west   94     reg_rdata[21]  output     M4     0.042   54.732
west   95     scan_in[3]     input      M4     0.042   76.428
west   96     scan_in[2]     input      M4     0.042   76.524
west   97     scan_in[1]     input      M4     0.042   76.620
west   98     scan_in[15]    input      M4     0.042   76.716
west   99     scan_in[14]    input      M4     0.042   76.812
west   100    scan_in[13]    input      M4     0.042   76.908
west   101    scan_in[12]    input      M4     0.042   77.004
west   102    scan_in[11]    input      M4     0.042   77.100
west   103    scan_in[10]    input      M4     0.042   77.196
west   104    scan_in[0]     input      M4     0.042   79.500
west   105    reg_wdata[31]  input      M4     0.042   79.596
west   106    reg_wdata[30]  input      M4     0.042   79.692
west   107    reg_wdata[29]  input      M4     0.042   79.788
west   108    reg_wdata[28]  input      M4     0.042   79.884
west   109    reg_wdata[27]  input      M4     0.042   79.980
west   110    reg_wdata[26]  input      M4     0.042   80.076
west   111    reg_wdata[25]  input      M4     0.042   80.172
west   112    reg_wdata[24]  input      M4     0.042   80.268
west   113    reg_wdata[23]  input      M4     0.042   80.364
west   114    reg_wdata[22]  input      M4     0.042   80.460
west   115    reg_wdata[21]  input      M4     0.042   80.556
west   116    reg_wdata[20]  input      M4     0.042   80.652
west   117    reg_wdata[19]  input      M4     0.042   80.748
west   118    reg_wdata[18]  input      M4     0.042   80.844
west   119    reg_wdata[17]  input      M4     0.042   80.940
west   120    reg_wdata[16]  input      M4     0.042   81.036
west   121    reg_wdata[15]  input      M4     0.042   81.132
=====  =====  =============  =========  =====  ======  ======
