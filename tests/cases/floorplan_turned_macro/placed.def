VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2026080 1266300 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4189 BY 1 STEP 480 0 ;
ROW ROW_321_3 CoreSite 1954080 1220940 FS DO 134 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - scan_out_gate_0 sg13g2_and2_1 + PLACED ( 838560 260820 ) FS ;
    - scan_out_gate_1 sg13g2_and2_1 + PLACED ( 917280 302400 ) N ;
    - scan_out_gate_2 sg13g2_and2_1 + PLACED ( 865440 491400 ) N ;
    - scan_out_gate_3 sg13g2_and2_1 + PLACED ( 871680 495180 ) FS ;
    - scan_out_gate_4 sg13g2_and2_1 + PLACED ( 902400 521640 ) N ;
    - scan_out_gate_5 sg13g2_and2_1 + PLACED ( 902880 642600 ) N ;
    - scan_out_gate_6 sg13g2_and2_1 + PLACED ( 845280 567000 ) N ;
    - scan_out_gate_7 sg13g2_and2_1 + PLACED ( 865920 729540 ) FS ;
    - u_acc_col0 bpr_acc_col + FIXED ( 7680 544320 ) N ;
    - u_acc_col1 bpr_acc_col + FIXED ( 7680 888300 ) N ;
    - u_acc_col2 bpr_acc_col + FIXED ( 1151040 544320 ) FN ;
    - u_acc_col3 bpr_acc_col + FIXED ( 1151040 888300 ) FN ;
    - u_tap_even.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10560 207900 ) N ;
    - u_tap_odd.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 10560 406680 ) N ;
END COMPONENTS
PINS 198 ;
    - adc_data[0] + NET adc_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 74880 ) N ;
    - adc_data[10] + NET adc_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 68160 ) N ;
    - adc_data[11] + NET adc_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 75840 ) N ;
    - adc_data[12] + NET adc_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 84480 ) N ;
    - adc_data[13] + NET adc_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 92160 ) N ;
    - adc_data[14] + NET adc_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 93120 ) N ;
    - adc_data[15] + NET adc_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 109440 ) N ;
    - adc_data[16] + NET adc_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 56640 ) N ;
    - adc_data[17] + NET adc_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 57600 ) N ;
    - adc_data[18] + NET adc_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 59520 ) N ;
    - adc_data[19] + NET adc_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 60480 ) N ;
    - adc_data[1] + NET adc_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 81600 ) N ;
    - adc_data[20] + NET adc_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 71040 ) N ;
    - adc_data[21] + NET adc_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 76800 ) N ;
    - adc_data[22] + NET adc_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 83520 ) N ;
    - adc_data[23] + NET adc_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 95040 ) N ;
    - adc_data[24] + NET adc_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 97920 ) N ;
    - adc_data[25] + NET adc_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 96960 ) N ;
    - adc_data[26] + NET adc_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 103680 ) N ;
    - adc_data[27] + NET adc_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 102720 ) N ;
    - adc_data[28] + NET adc_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 108480 ) N ;
    - adc_data[29] + NET adc_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 107520 ) N ;
    - adc_data[2] + NET adc_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 89280 ) N ;
    - adc_data[30] + NET adc_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 106560 ) N ;
    - adc_data[31] + NET adc_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 105600 ) N ;
    - adc_data[3] + NET adc_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 82560 ) N ;
    - adc_data[4] + NET adc_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 101760 ) N ;
    - adc_data[5] + NET adc_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 104640 ) N ;
    - adc_data[6] + NET adc_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 100800 ) N ;
    - adc_data[7] + NET adc_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 99840 ) N ;
    - adc_data[8] + NET adc_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 72000 ) N ;
    - adc_data[9] + NET adc_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 65280 ) N ;
    - adc_rev + NET adc_rev + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 98880 ) N ;
    - cclk + NET cclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 979860 1265940 ) N ;
    - m_axis_tdata[0] + NET m_axis_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1103760 1265940 ) N ;
    - m_axis_tdata[10] + NET m_axis_tdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1008840 1265940 ) N ;
    - m_axis_tdata[11] + NET m_axis_tdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1139880 1265940 ) N ;
    - m_axis_tdata[12] + NET m_axis_tdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1107960 1265940 ) N ;
    - m_axis_tdata[13] + NET m_axis_tdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1140720 1265940 ) N ;
    - m_axis_tdata[14] + NET m_axis_tdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 997080 1265940 ) N ;
    - m_axis_tdata[15] + NET m_axis_tdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 985320 1265940 ) N ;
    - m_axis_tdata[16] + NET m_axis_tdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1131480 1265940 ) N ;
    - m_axis_tdata[17] + NET m_axis_tdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1121400 1265940 ) N ;
    - m_axis_tdata[18] + NET m_axis_tdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1078560 1265940 ) N ;
    - m_axis_tdata[19] + NET m_axis_tdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 996240 1265940 ) N ;
    - m_axis_tdata[1] + NET m_axis_tdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1001280 1265940 ) N ;
    - m_axis_tdata[20] + NET m_axis_tdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1137360 1265940 ) N ;
    - m_axis_tdata[21] + NET m_axis_tdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1140720 1265940 ) N ;
    - m_axis_tdata[22] + NET m_axis_tdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1060920 1265940 ) N ;
    - m_axis_tdata[23] + NET m_axis_tdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 968520 1265940 ) N ;
    - m_axis_tdata[24] + NET m_axis_tdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1079400 1265940 ) N ;
    - m_axis_tdata[25] + NET m_axis_tdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1128960 1265940 ) N ;
    - m_axis_tdata[26] + NET m_axis_tdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1039080 1265940 ) N ;
    - m_axis_tdata[27] + NET m_axis_tdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1029840 1265940 ) N ;
    - m_axis_tdata[28] + NET m_axis_tdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1090320 1265940 ) N ;
    - m_axis_tdata[29] + NET m_axis_tdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1136520 1265940 ) N ;
    - m_axis_tdata[2] + NET m_axis_tdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1048320 1265940 ) N ;
    - m_axis_tdata[30] + NET m_axis_tdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1070160 1265940 ) N ;
    - m_axis_tdata[31] + NET m_axis_tdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1064280 1265940 ) N ;
    - m_axis_tdata[32] + NET m_axis_tdata[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1035720 1265940 ) N ;
    - m_axis_tdata[33] + NET m_axis_tdata[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1108800 1265940 ) N ;
    - m_axis_tdata[34] + NET m_axis_tdata[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1101240 1265940 ) N ;
    - m_axis_tdata[35] + NET m_axis_tdata[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1050840 1265940 ) N ;
    - m_axis_tdata[36] + NET m_axis_tdata[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1002960 1265940 ) N ;
    - m_axis_tdata[37] + NET m_axis_tdata[37] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1135680 1265940 ) N ;
    - m_axis_tdata[38] + NET m_axis_tdata[38] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1098720 1265940 ) N ;
    - m_axis_tdata[39] + NET m_axis_tdata[39] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1009680 1265940 ) N ;
    - m_axis_tdata[3] + NET m_axis_tdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 980280 1265940 ) N ;
    - m_axis_tdata[40] + NET m_axis_tdata[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1027320 1265940 ) N ;
    - m_axis_tdata[41] + NET m_axis_tdata[41] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1135680 1265940 ) N ;
    - m_axis_tdata[42] + NET m_axis_tdata[42] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1129800 1265940 ) N ;
    - m_axis_tdata[43] + NET m_axis_tdata[43] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1046640 1265940 ) N ;
    - m_axis_tdata[44] + NET m_axis_tdata[44] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1008000 1265940 ) N ;
    - m_axis_tdata[45] + NET m_axis_tdata[45] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1136520 1265940 ) N ;
    - m_axis_tdata[46] + NET m_axis_tdata[46] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1055040 1265940 ) N ;
    - m_axis_tdata[47] + NET m_axis_tdata[47] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1125600 1265940 ) N ;
    - m_axis_tdata[48] + NET m_axis_tdata[48] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1028160 1265940 ) N ;
    - m_axis_tdata[49] + NET m_axis_tdata[49] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1139040 1265940 ) N ;
    - m_axis_tdata[4] + NET m_axis_tdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1138200 1265940 ) N ;
    - m_axis_tdata[50] + NET m_axis_tdata[50] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1138200 1265940 ) N ;
    - m_axis_tdata[51] + NET m_axis_tdata[51] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1022280 1265940 ) N ;
    - m_axis_tdata[52] + NET m_axis_tdata[52] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 976920 1265940 ) N ;
    - m_axis_tdata[53] + NET m_axis_tdata[53] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1119720 1265940 ) N ;
    - m_axis_tdata[54] + NET m_axis_tdata[54] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1054200 1265940 ) N ;
    - m_axis_tdata[55] + NET m_axis_tdata[55] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1077720 1265940 ) N ;
    - m_axis_tdata[56] + NET m_axis_tdata[56] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1037400 1265940 ) N ;
    - m_axis_tdata[57] + NET m_axis_tdata[57] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1011360 1265940 ) N ;
    - m_axis_tdata[58] + NET m_axis_tdata[58] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1094520 1265940 ) N ;
    - m_axis_tdata[59] + NET m_axis_tdata[59] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 997920 1265940 ) N ;
    - m_axis_tdata[5] + NET m_axis_tdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1139040 1265940 ) N ;
    - m_axis_tdata[60] + NET m_axis_tdata[60] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1035720 1265940 ) N ;
    - m_axis_tdata[61] + NET m_axis_tdata[61] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1124760 1265940 ) N ;
    - m_axis_tdata[62] + NET m_axis_tdata[62] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1039920 1265940 ) N ;
    - m_axis_tdata[63] + NET m_axis_tdata[63] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1081080 1265940 ) N ;
    - m_axis_tdata[6] + NET m_axis_tdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1071840 1265940 ) N ;
    - m_axis_tdata[7] + NET m_axis_tdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1076880 1265940 ) N ;
    - m_axis_tdata[8] + NET m_axis_tdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1137360 1265940 ) N ;
    - m_axis_tdata[9] + NET m_axis_tdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1139880 1265940 ) N ;
    - m_axis_tlast + NET m_axis_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1024800 1265940 ) N ;
    - m_axis_tready + NET m_axis_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 979440 1265940 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 979440 1265940 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 821520 1265940 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 823200 1265940 ) N ;
    - reg_addr[1] + NET reg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 821520 1265940 ) N ;
    - reg_addr[2] + NET reg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 822360 1265940 ) N ;
    - reg_addr[3] + NET reg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 823200 1265940 ) N ;
    - reg_addr[4] + NET reg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 819840 1265940 ) N ;
    - reg_addr[5] + NET reg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 822360 1265940 ) N ;
    - reg_addr[6] + NET reg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 820680 1265940 ) N ;
    - reg_addr[7] + NET reg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 820680 1265940 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 855120 1265940 ) N ;
    - reg_rdata[10] + NET reg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 825720 1265940 ) N ;
    - reg_rdata[11] + NET reg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 881160 1265940 ) N ;
    - reg_rdata[12] + NET reg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 898800 1265940 ) N ;
    - reg_rdata[13] + NET reg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 887040 1265940 ) N ;
    - reg_rdata[14] + NET reg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 889560 1265940 ) N ;
    - reg_rdata[15] + NET reg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903840 1265940 ) N ;
    - reg_rdata[16] + NET reg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 964320 1265940 ) N ;
    - reg_rdata[17] + NET reg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 953400 1265940 ) N ;
    - reg_rdata[18] + NET reg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 987840 1265940 ) N ;
    - reg_rdata[19] + NET reg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 940800 1265940 ) N ;
    - reg_rdata[1] + NET reg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 864360 1265940 ) N ;
    - reg_rdata[20] + NET reg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 918120 1265940 ) N ;
    - reg_rdata[21] + NET reg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 987000 1265940 ) N ;
    - reg_rdata[22] + NET reg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 925680 1265940 ) N ;
    - reg_rdata[23] + NET reg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 987840 1265940 ) N ;
    - reg_rdata[24] + NET reg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 973560 1265940 ) N ;
    - reg_rdata[25] + NET reg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 916440 1265940 ) N ;
    - reg_rdata[26] + NET reg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 947520 1265940 ) N ;
    - reg_rdata[27] + NET reg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 940800 1265940 ) N ;
    - reg_rdata[28] + NET reg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 935760 1265940 ) N ;
    - reg_rdata[29] + NET reg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 928200 1265940 ) N ;
    - reg_rdata[2] + NET reg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 865200 1265940 ) N ;
    - reg_rdata[30] + NET reg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 905520 1265940 ) N ;
    - reg_rdata[31] + NET reg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 975240 1265940 ) N ;
    - reg_rdata[3] + NET reg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 855120 1265940 ) N ;
    - reg_rdata[4] + NET reg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 837480 1265940 ) N ;
    - reg_rdata[5] + NET reg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 826560 1265940 ) N ;
    - reg_rdata[6] + NET reg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 825720 1265940 ) N ;
    - reg_rdata[7] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 828240 1265940 ) N ;
    - reg_rdata[8] + NET reg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 846720 1265940 ) N ;
    - reg_rdata[9] + NET reg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 828240 1265940 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 819000 1265940 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 819840 1265940 ) N ;
    - reg_wdata[10] + NET reg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 824880 1265940 ) N ;
    - reg_wdata[11] + NET reg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 866880 1265940 ) N ;
    - reg_wdata[12] + NET reg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 884520 1265940 ) N ;
    - reg_wdata[13] + NET reg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 872760 1265940 ) N ;
    - reg_wdata[14] + NET reg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 873600 1265940 ) N ;
    - reg_wdata[15] + NET reg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 887880 1265940 ) N ;
    - reg_wdata[16] + NET reg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 944160 1265940 ) N ;
    - reg_wdata[17] + NET reg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 938280 1265940 ) N ;
    - reg_wdata[18] + NET reg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 971040 1265940 ) N ;
    - reg_wdata[19] + NET reg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 924840 1265940 ) N ;
    - reg_wdata[1] + NET reg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 853440 1265940 ) N ;
    - reg_wdata[20] + NET reg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 900480 1265940 ) N ;
    - reg_wdata[21] + NET reg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 971880 1265940 ) N ;
    - reg_wdata[22] + NET reg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 903840 1265940 ) N ;
    - reg_wdata[23] + NET reg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 961800 1265940 ) N ;
    - reg_wdata[24] + NET reg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 951720 1265940 ) N ;
    - reg_wdata[25] + NET reg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 897120 1265940 ) N ;
    - reg_wdata[26] + NET reg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 931560 1265940 ) N ;
    - reg_wdata[27] + NET reg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 915600 1265940 ) N ;
    - reg_wdata[28] + NET reg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 920640 1265940 ) N ;
    - reg_wdata[29] + NET reg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 911400 1265940 ) N ;
    - reg_wdata[2] + NET reg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 846720 1265940 ) N ;
    - reg_wdata[30] + NET reg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 880320 1265940 ) N ;
    - reg_wdata[31] + NET reg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 954240 1265940 ) N ;
    - reg_wdata[3] + NET reg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 844200 1265940 ) N ;
    - reg_wdata[4] + NET reg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 827400 1265940 ) N ;
    - reg_wdata[5] + NET reg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 824040 1265940 ) N ;
    - reg_wdata[6] + NET reg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 824040 1265940 ) N ;
    - reg_wdata[7] + NET reg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 824880 1265940 ) N ;
    - reg_wdata[8] + NET reg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 831600 1265940 ) N ;
    - reg_wdata[9] + NET reg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 826560 1265940 ) N ;
    - reg_we + NET reg_we + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 834960 1265940 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 819000 1265940 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 194880 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 121920 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 120960 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 120000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 119040 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 118080 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 117120 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 116160 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 115200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 181440 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 182400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 183360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 184320 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 185280 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 186240 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 187200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 188160 ) N ;
    - sclk + NET sclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + FIXED ( 360 19680 ) N ;
    - tclk + NET tclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 193920 ) N ;
    - test_dom + NET test_dom + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 192960 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 192000 ) N ;
END PINS
NETS 8 ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_gate_0 X ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_gate_1 X ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_gate_2 X ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_gate_3 X ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_gate_4 X ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_gate_5 X ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_gate_6 X ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_gate_7 X ) + USE SIGNAL ;
END NETS
END DESIGN
