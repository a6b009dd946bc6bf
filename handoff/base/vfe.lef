VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO vfe
  FOREIGN vfe 0 0 ;
  CLASS BLOCK ;
  SIZE 2325.3 BY 1561.28 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1125.78 0 1125.92 1 ;
    END
  END clk_core
  PIN haddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1041.14 0 1041.28 1 ;
    END
  END haddr[0]
  PIN haddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1059.54 0 1059.68 1 ;
    END
  END haddr[10]
  PIN haddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1061.38 0 1061.52 1 ;
    END
  END haddr[11]
  PIN haddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1042.98 0 1043.12 1 ;
    END
  END haddr[1]
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1044.82 0 1044.96 1 ;
    END
  END haddr[2]
  PIN haddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1046.66 0 1046.8 1 ;
    END
  END haddr[3]
  PIN haddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1048.5 0 1048.64 1 ;
    END
  END haddr[4]
  PIN haddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1050.34 0 1050.48 1 ;
    END
  END haddr[5]
  PIN haddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1052.18 0 1052.32 1 ;
    END
  END haddr[6]
  PIN haddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1054.02 0 1054.16 1 ;
    END
  END haddr[7]
  PIN haddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1055.86 0 1056 1 ;
    END
  END haddr[8]
  PIN haddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1057.7 0 1057.84 1 ;
    END
  END haddr[9]
  PIN hclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1122.1 0 1122.24 1 ;
    END
  END hclk
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1133.14 0 1133.28 1 ;
    END
  END hrdata[0]
  PIN hrdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1151.54 0 1151.68 1 ;
    END
  END hrdata[10]
  PIN hrdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1153.38 0 1153.52 1 ;
    END
  END hrdata[11]
  PIN hrdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1155.22 0 1155.36 1 ;
    END
  END hrdata[12]
  PIN hrdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1157.06 0 1157.2 1 ;
    END
  END hrdata[13]
  PIN hrdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1158.9 0 1159.04 1 ;
    END
  END hrdata[14]
  PIN hrdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1160.74 0 1160.88 1 ;
    END
  END hrdata[15]
  PIN hrdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1162.58 0 1162.72 1 ;
    END
  END hrdata[16]
  PIN hrdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1164.42 0 1164.56 1 ;
    END
  END hrdata[17]
  PIN hrdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1166.26 0 1166.4 1 ;
    END
  END hrdata[18]
  PIN hrdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1168.1 0 1168.24 1 ;
    END
  END hrdata[19]
  PIN hrdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1134.98 0 1135.12 1 ;
    END
  END hrdata[1]
  PIN hrdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1169.94 0 1170.08 1 ;
    END
  END hrdata[20]
  PIN hrdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1171.78 0 1171.92 1 ;
    END
  END hrdata[21]
  PIN hrdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1173.62 0 1173.76 1 ;
    END
  END hrdata[22]
  PIN hrdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1175.46 0 1175.6 1 ;
    END
  END hrdata[23]
  PIN hrdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1177.3 0 1177.44 1 ;
    END
  END hrdata[24]
  PIN hrdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1179.14 0 1179.28 1 ;
    END
  END hrdata[25]
  PIN hrdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1180.98 0 1181.12 1 ;
    END
  END hrdata[26]
  PIN hrdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1182.82 0 1182.96 1 ;
    END
  END hrdata[27]
  PIN hrdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1184.66 0 1184.8 1 ;
    END
  END hrdata[28]
  PIN hrdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1186.5 0 1186.64 1 ;
    END
  END hrdata[29]
  PIN hrdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1136.82 0 1136.96 1 ;
    END
  END hrdata[2]
  PIN hrdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1188.34 0 1188.48 1 ;
    END
  END hrdata[30]
  PIN hrdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1190.18 0 1190.32 1 ;
    END
  END hrdata[31]
  PIN hrdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1138.66 0 1138.8 1 ;
    END
  END hrdata[3]
  PIN hrdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1140.5 0 1140.64 1 ;
    END
  END hrdata[4]
  PIN hrdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1142.34 0 1142.48 1 ;
    END
  END hrdata[5]
  PIN hrdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1144.18 0 1144.32 1 ;
    END
  END hrdata[6]
  PIN hrdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1146.02 0 1146.16 1 ;
    END
  END hrdata[7]
  PIN hrdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1147.86 0 1148 1 ;
    END
  END hrdata[8]
  PIN hrdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1149.7 0 1149.84 1 ;
    END
  END hrdata[9]
  PIN hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1039.3 0 1039.44 1 ;
    END
  END hready
  PIN hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1129.46 0 1129.6 1 ;
    END
  END hreadyout
  PIN hresetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1123.94 0 1124.08 1 ;
    END
  END hresetn
  PIN hresp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1131.3 0 1131.44 1 ;
    END
  END hresp
  PIN hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1026.42 0 1026.56 1 ;
    END
  END hsel
  PIN hsize[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1033.78 0 1033.92 1 ;
    END
  END hsize[0]
  PIN hsize[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1035.62 0 1035.76 1 ;
    END
  END hsize[1]
  PIN hsize[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1037.46 0 1037.6 1 ;
    END
  END hsize[2]
  PIN htrans[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1028.26 0 1028.4 1 ;
    END
  END htrans[0]
  PIN htrans[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1030.1 0 1030.24 1 ;
    END
  END htrans[1]
  PIN hwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1063.22 0 1063.36 1 ;
    END
  END hwdata[0]
  PIN hwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1081.62 0 1081.76 1 ;
    END
  END hwdata[10]
  PIN hwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1083.46 0 1083.6 1 ;
    END
  END hwdata[11]
  PIN hwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1085.3 0 1085.44 1 ;
    END
  END hwdata[12]
  PIN hwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1087.14 0 1087.28 1 ;
    END
  END hwdata[13]
  PIN hwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1088.98 0 1089.12 1 ;
    END
  END hwdata[14]
  PIN hwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1090.82 0 1090.96 1 ;
    END
  END hwdata[15]
  PIN hwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1092.66 0 1092.8 1 ;
    END
  END hwdata[16]
  PIN hwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1094.5 0 1094.64 1 ;
    END
  END hwdata[17]
  PIN hwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1096.34 0 1096.48 1 ;
    END
  END hwdata[18]
  PIN hwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1098.18 0 1098.32 1 ;
    END
  END hwdata[19]
  PIN hwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1065.06 0 1065.2 1 ;
    END
  END hwdata[1]
  PIN hwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1100.02 0 1100.16 1 ;
    END
  END hwdata[20]
  PIN hwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1101.86 0 1102 1 ;
    END
  END hwdata[21]
  PIN hwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1103.7 0 1103.84 1 ;
    END
  END hwdata[22]
  PIN hwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1105.54 0 1105.68 1 ;
    END
  END hwdata[23]
  PIN hwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1107.38 0 1107.52 1 ;
    END
  END hwdata[24]
  PIN hwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1109.22 0 1109.36 1 ;
    END
  END hwdata[25]
  PIN hwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1111.06 0 1111.2 1 ;
    END
  END hwdata[26]
  PIN hwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1112.9 0 1113.04 1 ;
    END
  END hwdata[27]
  PIN hwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1114.74 0 1114.88 1 ;
    END
  END hwdata[28]
  PIN hwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1116.58 0 1116.72 1 ;
    END
  END hwdata[29]
  PIN hwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1066.9 0 1067.04 1 ;
    END
  END hwdata[2]
  PIN hwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1118.42 0 1118.56 1 ;
    END
  END hwdata[30]
  PIN hwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1120.26 0 1120.4 1 ;
    END
  END hwdata[31]
  PIN hwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1068.74 0 1068.88 1 ;
    END
  END hwdata[3]
  PIN hwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1070.58 0 1070.72 1 ;
    END
  END hwdata[4]
  PIN hwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1072.42 0 1072.56 1 ;
    END
  END hwdata[5]
  PIN hwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1074.26 0 1074.4 1 ;
    END
  END hwdata[6]
  PIN hwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1076.1 0 1076.24 1 ;
    END
  END hwdata[7]
  PIN hwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1077.94 0 1078.08 1 ;
    END
  END hwdata[8]
  PIN hwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1079.78 0 1079.92 1 ;
    END
  END hwdata[9]
  PIN hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1031.94 0 1032.08 1 ;
    END
  END hwrite
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1127.62 0 1127.76 1 ;
    END
  END rst_core_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1192.02 0 1192.16 1 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1195.7 0 1195.84 1 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1197.54 0 1197.68 1 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1199.38 0 1199.52 1 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1201.22 0 1201.36 1 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1203.06 0 1203.2 1 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1204.9 0 1205.04 1 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1206.74 0 1206.88 1 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1208.58 0 1208.72 1 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1210.42 0 1210.56 1 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1212.26 0 1212.4 1 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1214.1 0 1214.24 1 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1215.94 0 1216.08 1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1217.78 0 1217.92 1 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1219.62 0 1219.76 1 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1221.46 0 1221.6 1 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1223.3 0 1223.44 1 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  1193.86 0 1194 1 ;
    END
  END test_mode
  PIN tile_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 746.15 1 746.45 ;
    END
  END tile_data[0]
  PIN tile_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 759.75 1 760.05 ;
    END
  END tile_data[10]
  PIN tile_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 761.11 1 761.41 ;
    END
  END tile_data[11]
  PIN tile_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 762.47 1 762.77 ;
    END
  END tile_data[12]
  PIN tile_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 763.83 1 764.13 ;
    END
  END tile_data[13]
  PIN tile_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 765.19 1 765.49 ;
    END
  END tile_data[14]
  PIN tile_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 766.55 1 766.85 ;
    END
  END tile_data[15]
  PIN tile_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 767.91 1 768.21 ;
    END
  END tile_data[16]
  PIN tile_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 769.27 1 769.57 ;
    END
  END tile_data[17]
  PIN tile_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 770.63 1 770.93 ;
    END
  END tile_data[18]
  PIN tile_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 771.99 1 772.29 ;
    END
  END tile_data[19]
  PIN tile_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 747.51 1 747.81 ;
    END
  END tile_data[1]
  PIN tile_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 773.35 1 773.65 ;
    END
  END tile_data[20]
  PIN tile_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 774.71 1 775.01 ;
    END
  END tile_data[21]
  PIN tile_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 776.07 1 776.37 ;
    END
  END tile_data[22]
  PIN tile_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 777.43 1 777.73 ;
    END
  END tile_data[23]
  PIN tile_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 778.79 1 779.09 ;
    END
  END tile_data[24]
  PIN tile_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 780.15 1 780.45 ;
    END
  END tile_data[25]
  PIN tile_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 781.51 1 781.81 ;
    END
  END tile_data[26]
  PIN tile_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 782.87 1 783.17 ;
    END
  END tile_data[27]
  PIN tile_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 784.23 1 784.53 ;
    END
  END tile_data[28]
  PIN tile_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 785.59 1 785.89 ;
    END
  END tile_data[29]
  PIN tile_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 748.87 1 749.17 ;
    END
  END tile_data[2]
  PIN tile_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 786.95 1 787.25 ;
    END
  END tile_data[30]
  PIN tile_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 788.31 1 788.61 ;
    END
  END tile_data[31]
  PIN tile_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 750.23 1 750.53 ;
    END
  END tile_data[3]
  PIN tile_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 751.59 1 751.89 ;
    END
  END tile_data[4]
  PIN tile_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 752.95 1 753.25 ;
    END
  END tile_data[5]
  PIN tile_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 754.31 1 754.61 ;
    END
  END tile_data[6]
  PIN tile_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 755.67 1 755.97 ;
    END
  END tile_data[7]
  PIN tile_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 757.03 1 757.33 ;
    END
  END tile_data[8]
  PIN tile_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 758.39 1 758.69 ;
    END
  END tile_data[9]
  PIN tile_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 812.79 1 813.09 ;
    END
  END tile_ready
  PIN tile_tag[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 789.67 1 789.97 ;
    END
  END tile_tag[0]
  PIN tile_tag[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 803.27 1 803.57 ;
    END
  END tile_tag[10]
  PIN tile_tag[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 804.63 1 804.93 ;
    END
  END tile_tag[11]
  PIN tile_tag[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 805.99 1 806.29 ;
    END
  END tile_tag[12]
  PIN tile_tag[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 807.35 1 807.65 ;
    END
  END tile_tag[13]
  PIN tile_tag[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 808.71 1 809.01 ;
    END
  END tile_tag[14]
  PIN tile_tag[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 810.07 1 810.37 ;
    END
  END tile_tag[15]
  PIN tile_tag[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 791.03 1 791.33 ;
    END
  END tile_tag[1]
  PIN tile_tag[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 792.39 1 792.69 ;
    END
  END tile_tag[2]
  PIN tile_tag[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 793.75 1 794.05 ;
    END
  END tile_tag[3]
  PIN tile_tag[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 795.11 1 795.41 ;
    END
  END tile_tag[4]
  PIN tile_tag[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 796.47 1 796.77 ;
    END
  END tile_tag[5]
  PIN tile_tag[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 797.83 1 798.13 ;
    END
  END tile_tag[6]
  PIN tile_tag[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 799.19 1 799.49 ;
    END
  END tile_tag[7]
  PIN tile_tag[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 800.55 1 800.85 ;
    END
  END tile_tag[8]
  PIN tile_tag[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 801.91 1 802.21 ;
    END
  END tile_tag[9]
  PIN tile_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 811.43 1 811.73 ;
    END
  END tile_valid
  PIN vec_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 757.03 2325.3 757.33 ;
    END
  END vec_data[0]
  PIN vec_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 770.63 2325.3 770.93 ;
    END
  END vec_data[10]
  PIN vec_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 771.99 2325.3 772.29 ;
    END
  END vec_data[11]
  PIN vec_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 773.35 2325.3 773.65 ;
    END
  END vec_data[12]
  PIN vec_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 774.71 2325.3 775.01 ;
    END
  END vec_data[13]
  PIN vec_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 776.07 2325.3 776.37 ;
    END
  END vec_data[14]
  PIN vec_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 777.43 2325.3 777.73 ;
    END
  END vec_data[15]
  PIN vec_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 778.79 2325.3 779.09 ;
    END
  END vec_data[16]
  PIN vec_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 780.15 2325.3 780.45 ;
    END
  END vec_data[17]
  PIN vec_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 781.51 2325.3 781.81 ;
    END
  END vec_data[18]
  PIN vec_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 782.87 2325.3 783.17 ;
    END
  END vec_data[19]
  PIN vec_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 758.39 2325.3 758.69 ;
    END
  END vec_data[1]
  PIN vec_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 784.23 2325.3 784.53 ;
    END
  END vec_data[20]
  PIN vec_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 785.59 2325.3 785.89 ;
    END
  END vec_data[21]
  PIN vec_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 786.95 2325.3 787.25 ;
    END
  END vec_data[22]
  PIN vec_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 788.31 2325.3 788.61 ;
    END
  END vec_data[23]
  PIN vec_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 789.67 2325.3 789.97 ;
    END
  END vec_data[24]
  PIN vec_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 791.03 2325.3 791.33 ;
    END
  END vec_data[25]
  PIN vec_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 792.39 2325.3 792.69 ;
    END
  END vec_data[26]
  PIN vec_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 793.75 2325.3 794.05 ;
    END
  END vec_data[27]
  PIN vec_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 795.11 2325.3 795.41 ;
    END
  END vec_data[28]
  PIN vec_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 796.47 2325.3 796.77 ;
    END
  END vec_data[29]
  PIN vec_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 759.75 2325.3 760.05 ;
    END
  END vec_data[2]
  PIN vec_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 797.83 2325.3 798.13 ;
    END
  END vec_data[30]
  PIN vec_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 799.19 2325.3 799.49 ;
    END
  END vec_data[31]
  PIN vec_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 761.11 2325.3 761.41 ;
    END
  END vec_data[3]
  PIN vec_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 762.47 2325.3 762.77 ;
    END
  END vec_data[4]
  PIN vec_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 763.83 2325.3 764.13 ;
    END
  END vec_data[5]
  PIN vec_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 765.19 2325.3 765.49 ;
    END
  END vec_data[6]
  PIN vec_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 766.55 2325.3 766.85 ;
    END
  END vec_data[7]
  PIN vec_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 767.91 2325.3 768.21 ;
    END
  END vec_data[8]
  PIN vec_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 769.27 2325.3 769.57 ;
    END
  END vec_data[9]
  PIN vec_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 801.91 2325.3 802.21 ;
    END
  END vec_ready
  PIN vec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2324.3 800.55 2325.3 800.85 ;
    END
  END vec_valid
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  2323.3 15.86 2325.3 17.46 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 15.86 2 17.46 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 694.5 2325.3 696.1 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 694.5 2 696.1 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 863.14 2325.3 864.74 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 863.14 2 864.74 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1541.78 2325.3 1543.38 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1541.78 2 1543.38 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 54.2 2325.3 55.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 54.2 2 55.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 109.4 2325.3 111 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 109.4 2 111 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 164.6 2325.3 166.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 164.6 2 166.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 219.8 2325.3 221.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 219.8 2 221.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 275 2325.3 276.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 275 2 276.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 330.2 2325.3 331.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 330.2 2 331.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 385.4 2325.3 387 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 385.4 2 387 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 440.6 2325.3 442.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 440.6 2 442.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 495.8 2325.3 497.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 495.8 2 497.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 551 2325.3 552.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 551 2 552.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 606.2 2325.3 607.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 606.2 2 607.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 661.4 2325.3 663 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 661.4 2 663 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 716.6 2325.3 718.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 716.6 2 718.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 771.8 2325.3 773.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 771.8 2 773.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 827 2325.3 828.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 827 2 828.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 882.2 2325.3 883.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 882.2 2 883.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 937.4 2325.3 939 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 937.4 2 939 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 992.6 2325.3 994.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 992.6 2 994.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1047.8 2325.3 1049.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1047.8 2 1049.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1103 2325.3 1104.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1103 2 1104.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1158.2 2325.3 1159.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1158.2 2 1159.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1213.4 2325.3 1215 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1213.4 2 1215 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1268.6 2325.3 1270.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1268.6 2 1270.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1323.8 2325.3 1325.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1323.8 2 1325.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1379 2325.3 1380.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1379 2 1380.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1434.2 2325.3 1435.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1434.2 2 1435.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1489.4 2325.3 1491 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1489.4 2 1491 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.7 1489.4 2325.3 1491 ;
        RECT  0 1489.4 1.6 1491 ;
        RECT  2323.7 1434.2 2325.3 1435.8 ;
        RECT  0 1434.2 1.6 1435.8 ;
        RECT  2323.7 1379 2325.3 1380.6 ;
        RECT  0 1379 1.6 1380.6 ;
        RECT  2323.7 1323.8 2325.3 1325.4 ;
        RECT  0 1323.8 1.6 1325.4 ;
        RECT  2323.7 1268.6 2325.3 1270.2 ;
        RECT  0 1268.6 1.6 1270.2 ;
        RECT  2323.7 1213.4 2325.3 1215 ;
        RECT  0 1213.4 1.6 1215 ;
        RECT  2323.7 1158.2 2325.3 1159.8 ;
        RECT  0 1158.2 1.6 1159.8 ;
        RECT  2323.7 1103 2325.3 1104.6 ;
        RECT  0 1103 1.6 1104.6 ;
        RECT  2323.7 1047.8 2325.3 1049.4 ;
        RECT  0 1047.8 1.6 1049.4 ;
        RECT  2323.7 992.6 2325.3 994.2 ;
        RECT  0 992.6 1.6 994.2 ;
        RECT  2323.7 937.4 2325.3 939 ;
        RECT  0 937.4 1.6 939 ;
        RECT  2323.7 882.2 2325.3 883.8 ;
        RECT  0 882.2 1.6 883.8 ;
        RECT  2323.7 827 2325.3 828.6 ;
        RECT  0 827 1.6 828.6 ;
        RECT  2323.7 771.8 2325.3 773.4 ;
        RECT  0 771.8 1.6 773.4 ;
        RECT  2323.7 716.6 2325.3 718.2 ;
        RECT  0 716.6 1.6 718.2 ;
        RECT  2323.7 661.4 2325.3 663 ;
        RECT  0 661.4 1.6 663 ;
        RECT  2323.7 606.2 2325.3 607.8 ;
        RECT  0 606.2 1.6 607.8 ;
        RECT  2323.7 551 2325.3 552.6 ;
        RECT  0 551 1.6 552.6 ;
        RECT  2323.7 495.8 2325.3 497.4 ;
        RECT  0 495.8 1.6 497.4 ;
        RECT  2323.7 440.6 2325.3 442.2 ;
        RECT  0 440.6 1.6 442.2 ;
        RECT  2323.7 385.4 2325.3 387 ;
        RECT  0 385.4 1.6 387 ;
        RECT  2323.7 330.2 2325.3 331.8 ;
        RECT  0 330.2 1.6 331.8 ;
        RECT  2323.7 275 2325.3 276.6 ;
        RECT  0 275 1.6 276.6 ;
        RECT  2323.7 219.8 2325.3 221.4 ;
        RECT  0 219.8 1.6 221.4 ;
        RECT  2323.7 164.6 2325.3 166.2 ;
        RECT  0 164.6 1.6 166.2 ;
        RECT  2323.7 109.4 2325.3 111 ;
        RECT  0 109.4 1.6 111 ;
        RECT  2323.7 54.2 2325.3 55.8 ;
        RECT  0 54.2 1.6 55.8 ;
        RECT  2323.7 1541.78 2325.3 1543.38 ;
        RECT  0 1541.78 1.6 1543.38 ;
        RECT  2323.7 863.14 2325.3 864.74 ;
        RECT  0 863.14 1.6 864.74 ;
        RECT  2323.7 694.5 2325.3 696.1 ;
        RECT  0 694.5 1.6 696.1 ;
        RECT  2323.7 15.86 2325.3 17.46 ;
        RECT  0 15.86 1.6 17.46 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  2323.3 19.26 2325.3 20.86 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 19.26 2 20.86 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 691.1 2325.3 692.7 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 691.1 2 692.7 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 866.54 2325.3 868.14 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 866.54 2 868.14 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1538.38 2325.3 1539.98 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1538.38 2 1539.98 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 26.6 2325.3 28.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 26.6 2 28.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 81.8 2325.3 83.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 81.8 2 83.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 137 2325.3 138.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 137 2 138.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 192.2 2325.3 193.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 192.2 2 193.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 247.4 2325.3 249 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 247.4 2 249 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 302.6 2325.3 304.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 302.6 2 304.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 357.8 2325.3 359.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 357.8 2 359.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 413 2325.3 414.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 413 2 414.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 468.2 2325.3 469.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 468.2 2 469.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 523.4 2325.3 525 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 523.4 2 525 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 578.6 2325.3 580.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 578.6 2 580.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 633.8 2325.3 635.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 633.8 2 635.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 744.2 2325.3 745.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 744.2 2 745.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 799.4 2325.3 801 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 799.4 2 801 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 854.6 2325.3 856.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 854.6 2 856.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 909.8 2325.3 911.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 909.8 2 911.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 965 2325.3 966.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 965 2 966.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1020.2 2325.3 1021.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1020.2 2 1021.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1075.4 2325.3 1077 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1075.4 2 1077 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1130.6 2325.3 1132.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1130.6 2 1132.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1185.8 2325.3 1187.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1185.8 2 1187.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1241 2325.3 1242.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1241 2 1242.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1296.2 2325.3 1297.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1296.2 2 1297.8 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1351.4 2325.3 1353 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1351.4 2 1353 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1406.6 2325.3 1408.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1406.6 2 1408.2 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1461.8 2325.3 1463.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1461.8 2 1463.4 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.3 1517 2325.3 1518.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  0 1517 2 1518.6 ;
    END
    PORT
      LAYER met5 ;
        RECT  2323.7 1517 2325.3 1518.6 ;
        RECT  0 1517 1.6 1518.6 ;
        RECT  2323.7 1461.8 2325.3 1463.4 ;
        RECT  0 1461.8 1.6 1463.4 ;
        RECT  2323.7 1406.6 2325.3 1408.2 ;
        RECT  0 1406.6 1.6 1408.2 ;
        RECT  2323.7 1351.4 2325.3 1353 ;
        RECT  0 1351.4 1.6 1353 ;
        RECT  2323.7 1296.2 2325.3 1297.8 ;
        RECT  0 1296.2 1.6 1297.8 ;
        RECT  2323.7 1241 2325.3 1242.6 ;
        RECT  0 1241 1.6 1242.6 ;
        RECT  2323.7 1185.8 2325.3 1187.4 ;
        RECT  0 1185.8 1.6 1187.4 ;
        RECT  2323.7 1130.6 2325.3 1132.2 ;
        RECT  0 1130.6 1.6 1132.2 ;
        RECT  2323.7 1075.4 2325.3 1077 ;
        RECT  0 1075.4 1.6 1077 ;
        RECT  2323.7 1020.2 2325.3 1021.8 ;
        RECT  0 1020.2 1.6 1021.8 ;
        RECT  2323.7 965 2325.3 966.6 ;
        RECT  0 965 1.6 966.6 ;
        RECT  2323.7 909.8 2325.3 911.4 ;
        RECT  0 909.8 1.6 911.4 ;
        RECT  2323.7 854.6 2325.3 856.2 ;
        RECT  0 854.6 1.6 856.2 ;
        RECT  2323.7 799.4 2325.3 801 ;
        RECT  0 799.4 1.6 801 ;
        RECT  2323.7 744.2 2325.3 745.8 ;
        RECT  0 744.2 1.6 745.8 ;
        RECT  2323.7 633.8 2325.3 635.4 ;
        RECT  0 633.8 1.6 635.4 ;
        RECT  2323.7 578.6 2325.3 580.2 ;
        RECT  0 578.6 1.6 580.2 ;
        RECT  2323.7 523.4 2325.3 525 ;
        RECT  0 523.4 1.6 525 ;
        RECT  2323.7 468.2 2325.3 469.8 ;
        RECT  0 468.2 1.6 469.8 ;
        RECT  2323.7 413 2325.3 414.6 ;
        RECT  0 413 1.6 414.6 ;
        RECT  2323.7 357.8 2325.3 359.4 ;
        RECT  0 357.8 1.6 359.4 ;
        RECT  2323.7 302.6 2325.3 304.2 ;
        RECT  0 302.6 1.6 304.2 ;
        RECT  2323.7 247.4 2325.3 249 ;
        RECT  0 247.4 1.6 249 ;
        RECT  2323.7 192.2 2325.3 193.8 ;
        RECT  0 192.2 1.6 193.8 ;
        RECT  2323.7 137 2325.3 138.6 ;
        RECT  0 137 1.6 138.6 ;
        RECT  2323.7 81.8 2325.3 83.4 ;
        RECT  0 81.8 1.6 83.4 ;
        RECT  2323.7 26.6 2325.3 28.2 ;
        RECT  0 26.6 1.6 28.2 ;
        RECT  2323.7 1538.38 2325.3 1539.98 ;
        RECT  0 1538.38 1.6 1539.98 ;
        RECT  2323.7 866.54 2325.3 868.14 ;
        RECT  0 866.54 1.6 868.14 ;
        RECT  2323.7 691.1 2325.3 692.7 ;
        RECT  0 691.1 1.6 692.7 ;
        RECT  2323.7 19.26 2325.3 20.86 ;
        RECT  0 19.26 1.6 20.86 ;
    END
  END VPWR
  OBS
    LAYER nwell ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER pwell ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER li1 ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER met1 ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER met2 ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER met3 ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER met4 ;
     RECT  0 0 2325.3 1553.45 ;
    LAYER met5 ;
     RECT  0 0 2325.3 1553.45 ;
  END
END vfe
END LIBRARY
