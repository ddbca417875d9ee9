VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ibf
  FOREIGN ibf 0 0 ;
  CLASS BLOCK ;
  SIZE 1948.32 BY 1228.5 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1066.94 0 1067.14 0.72 ;
    END
  END apb_paddr[0]
  PIN apb_paddr[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1064.54 0 1064.74 0.72 ;
    END
  END apb_paddr[10]
  PIN apb_paddr[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1023.74 0 1023.94 0.72 ;
    END
  END apb_paddr[11]
  PIN apb_paddr[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1059.74 0 1059.94 0.72 ;
    END
  END apb_paddr[12]
  PIN apb_paddr[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  906.14 0 906.34 0.72 ;
    END
  END apb_paddr[13]
  PIN apb_paddr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1069.34 0 1069.54 0.72 ;
    END
  END apb_paddr[1]
  PIN apb_paddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  963.74 0 963.94 0.72 ;
    END
  END apb_paddr[2]
  PIN apb_paddr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  922.94 0 923.14 0.72 ;
    END
  END apb_paddr[3]
  PIN apb_paddr[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1062.14 0 1062.34 0.72 ;
    END
  END apb_paddr[4]
  PIN apb_paddr[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  987.74 0 987.94 0.72 ;
    END
  END apb_paddr[5]
  PIN apb_paddr[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.34 0 913.54 0.72 ;
    END
  END apb_paddr[6]
  PIN apb_paddr[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  891.74 0 891.94 0.72 ;
    END
  END apb_paddr[7]
  PIN apb_paddr[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1028.54 0 1028.74 0.72 ;
    END
  END apb_paddr[8]
  PIN apb_paddr[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  927.74 0 927.94 0.72 ;
    END
  END apb_paddr[9]
  PIN apb_penable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  894.14 0 894.34 0.72 ;
    END
  END apb_penable
  PIN apb_pprot[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1071.74 0 1071.94 0.72 ;
    END
  END apb_pprot[0]
  PIN apb_pprot[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1074.14 0 1074.34 0.72 ;
    END
  END apb_pprot[1]
  PIN apb_pprot[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1076.54 0 1076.74 0.72 ;
    END
  END apb_pprot[2]
  PIN apb_prdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  970.94 0 971.14 0.72 ;
    END
  END apb_prdata[0]
  PIN apb_prdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1030.94 0 1031.14 0.72 ;
    END
  END apb_prdata[10]
  PIN apb_prdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  992.54 0 992.74 0.72 ;
    END
  END apb_prdata[11]
  PIN apb_prdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  973.34 0 973.54 0.72 ;
    END
  END apb_prdata[12]
  PIN apb_prdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  932.54 0 932.74 0.72 ;
    END
  END apb_prdata[13]
  PIN apb_prdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1033.34 0 1033.54 0.72 ;
    END
  END apb_prdata[14]
  PIN apb_prdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1052.54 0 1052.74 0.72 ;
    END
  END apb_prdata[15]
  PIN apb_prdata[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  867.74 0 867.94 0.72 ;
    END
  END apb_prdata[16]
  PIN apb_prdata[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  920.54 0 920.74 0.72 ;
    END
  END apb_prdata[17]
  PIN apb_prdata[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1035.74 0 1035.94 0.72 ;
    END
  END apb_prdata[18]
  PIN apb_prdata[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  937.34 0 937.54 0.72 ;
    END
  END apb_prdata[19]
  PIN apb_prdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  961.34 0 961.54 0.72 ;
    END
  END apb_prdata[1]
  PIN apb_prdata[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  980.54 0 980.74 0.72 ;
    END
  END apb_prdata[20]
  PIN apb_prdata[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  896.54 0 896.74 0.72 ;
    END
  END apb_prdata[21]
  PIN apb_prdata[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1038.14 0 1038.34 0.72 ;
    END
  END apb_prdata[22]
  PIN apb_prdata[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1040.54 0 1040.74 0.72 ;
    END
  END apb_prdata[23]
  PIN apb_prdata[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  942.14 0 942.34 0.72 ;
    END
  END apb_prdata[24]
  PIN apb_prdata[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  898.94 0 899.14 0.72 ;
    END
  END apb_prdata[25]
  PIN apb_prdata[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  985.34 0 985.54 0.72 ;
    END
  END apb_prdata[26]
  PIN apb_prdata[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  879.74 0 879.94 0.72 ;
    END
  END apb_prdata[27]
  PIN apb_prdata[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  901.34 0 901.54 0.72 ;
    END
  END apb_prdata[28]
  PIN apb_prdata[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1054.94 0 1055.14 0.72 ;
    END
  END apb_prdata[29]
  PIN apb_prdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  946.94 0 947.14 0.72 ;
    END
  END apb_prdata[2]
  PIN apb_prdata[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  860.54 0 860.74 0.72 ;
    END
  END apb_prdata[30]
  PIN apb_prdata[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  990.14 0 990.34 0.72 ;
    END
  END apb_prdata[31]
  PIN apb_prdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  886.94 0 887.14 0.72 ;
    END
  END apb_prdata[3]
  PIN apb_prdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  903.74 0 903.94 0.72 ;
    END
  END apb_prdata[4]
  PIN apb_prdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1042.94 0 1043.14 0.72 ;
    END
  END apb_prdata[5]
  PIN apb_prdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  951.74 0 951.94 0.72 ;
    END
  END apb_prdata[6]
  PIN apb_prdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  930.14 0 930.34 0.72 ;
    END
  END apb_prdata[7]
  PIN apb_prdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  994.94 0 995.14 0.72 ;
    END
  END apb_prdata[8]
  PIN apb_prdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  865.34 0 865.54 0.72 ;
    END
  END apb_prdata[9]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.94 0 911.14 0.72 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  997.34 0 997.54 0.72 ;
    END
  END apb_psel
  PIN apb_pslverr
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  949.34 0 949.54 0.72 ;
    END
  END apb_pslverr
  PIN apb_pstrb[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  877.34 0 877.54 0.72 ;
    END
  END apb_pstrb[0]
  PIN apb_pstrb[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  999.74 0 999.94 0.72 ;
    END
  END apb_pstrb[1]
  PIN apb_pstrb[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  862.94 0 863.14 0.72 ;
    END
  END apb_pstrb[2]
  PIN apb_pstrb[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.14 0 918.34 0.72 ;
    END
  END apb_pstrb[3]
  PIN apb_pwdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1002.14 0 1002.34 0.72 ;
    END
  END apb_pwdata[0]
  PIN apb_pwdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1011.74 0 1011.94 0.72 ;
    END
  END apb_pwdata[10]
  PIN apb_pwdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  884.54 0 884.74 0.72 ;
    END
  END apb_pwdata[11]
  PIN apb_pwdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1004.54 0 1004.74 0.72 ;
    END
  END apb_pwdata[12]
  PIN apb_pwdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  870.14 0 870.34 0.72 ;
    END
  END apb_pwdata[13]
  PIN apb_pwdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  925.34 0 925.54 0.72 ;
    END
  END apb_pwdata[14]
  PIN apb_pwdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  889.34 0 889.54 0.72 ;
    END
  END apb_pwdata[15]
  PIN apb_pwdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1006.94 0 1007.14 0.72 ;
    END
  END apb_pwdata[16]
  PIN apb_pwdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  968.54 0 968.74 0.72 ;
    END
  END apb_pwdata[17]
  PIN apb_pwdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  954.14 0 954.34 0.72 ;
    END
  END apb_pwdata[18]
  PIN apb_pwdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1057.34 0 1057.54 0.72 ;
    END
  END apb_pwdata[19]
  PIN apb_pwdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1009.34 0 1009.54 0.72 ;
    END
  END apb_pwdata[1]
  PIN apb_pwdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  975.74 0 975.94 0.72 ;
    END
  END apb_pwdata[20]
  PIN apb_pwdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  934.94 0 935.14 0.72 ;
    END
  END apb_pwdata[21]
  PIN apb_pwdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  874.94 0 875.14 0.72 ;
    END
  END apb_pwdata[22]
  PIN apb_pwdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1045.34 0 1045.54 0.72 ;
    END
  END apb_pwdata[23]
  PIN apb_pwdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  882.14 0 882.34 0.72 ;
    END
  END apb_pwdata[24]
  PIN apb_pwdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  939.74 0 939.94 0.72 ;
    END
  END apb_pwdata[25]
  PIN apb_pwdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  958.94 0 959.14 0.72 ;
    END
  END apb_pwdata[26]
  PIN apb_pwdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1014.14 0 1014.34 0.72 ;
    END
  END apb_pwdata[27]
  PIN apb_pwdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  908.54 0 908.74 0.72 ;
    END
  END apb_pwdata[28]
  PIN apb_pwdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  944.54 0 944.74 0.72 ;
    END
  END apb_pwdata[29]
  PIN apb_pwdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1026.14 0 1026.34 0.72 ;
    END
  END apb_pwdata[2]
  PIN apb_pwdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1016.54 0 1016.74 0.72 ;
    END
  END apb_pwdata[30]
  PIN apb_pwdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1047.74 0 1047.94 0.72 ;
    END
  END apb_pwdata[31]
  PIN apb_pwdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  978.14 0 978.34 0.72 ;
    END
  END apb_pwdata[3]
  PIN apb_pwdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  858.14 0 858.34 0.72 ;
    END
  END apb_pwdata[4]
  PIN apb_pwdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1018.94 0 1019.14 0.72 ;
    END
  END apb_pwdata[5]
  PIN apb_pwdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  966.14 0 966.34 0.72 ;
    END
  END apb_pwdata[6]
  PIN apb_pwdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1050.14 0 1050.34 0.72 ;
    END
  END apb_pwdata[7]
  PIN apb_pwdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  915.74 0 915.94 0.72 ;
    END
  END apb_pwdata[8]
  PIN apb_pwdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  956.54 0 956.74 0.72 ;
    END
  END apb_pwdata[9]
  PIN apb_pwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1021.34 0 1021.54 0.72 ;
    END
  END apb_pwrite
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.14 1226.5 30.34 1228.5 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  49.34 1227.78 49.54 1228.5 ;
    END
  END core_rst_n
  PIN pclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  982.94 0 983.14 0.72 ;
    END
  END pclk
  PIN presetn
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  872.54 0 872.74 0.72 ;
    END
  END presetn
  PIN rf_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 190.58 0.72 190.78 ;
    END
  END rf_clk
  PIN rf_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 192.68 0.72 192.88 ;
    END
  END rf_rst_n
  PIN rx_bunch[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 171.68 0.72 171.88 ;
    END
  END rx_bunch[0]
  PIN rx_bunch[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 173.78 0.72 173.98 ;
    END
  END rx_bunch[1]
  PIN rx_bunch[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 169.58 0.72 169.78 ;
    END
  END rx_bunch[2]
  PIN rx_bunch[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 186.38 0.72 186.58 ;
    END
  END rx_bunch[3]
  PIN rx_bunch[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 175.88 0.72 176.08 ;
    END
  END rx_bunch[4]
  PIN rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 180.08 0.72 180.28 ;
    END
  END rx_data[0]
  PIN rx_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 182.18 0.72 182.38 ;
    END
  END rx_data[10]
  PIN rx_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 184.28 0.72 184.48 ;
    END
  END rx_data[11]
  PIN rx_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 177.98 0.72 178.18 ;
    END
  END rx_data[12]
  PIN rx_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 188.48 0.72 188.68 ;
    END
  END rx_data[13]
  PIN rx_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 236.78 0.72 236.98 ;
    END
  END rx_data[14]
  PIN rx_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 194.78 0.72 194.98 ;
    END
  END rx_data[15]
  PIN rx_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 201.08 0.72 201.28 ;
    END
  END rx_data[16]
  PIN rx_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 207.38 0.72 207.58 ;
    END
  END rx_data[17]
  PIN rx_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 209.48 0.72 209.68 ;
    END
  END rx_data[18]
  PIN rx_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 211.58 0.72 211.78 ;
    END
  END rx_data[19]
  PIN rx_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 213.68 0.72 213.88 ;
    END
  END rx_data[1]
  PIN rx_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 196.88 0.72 197.08 ;
    END
  END rx_data[20]
  PIN rx_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 215.78 0.72 215.98 ;
    END
  END rx_data[21]
  PIN rx_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 217.88 0.72 218.08 ;
    END
  END rx_data[22]
  PIN rx_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 219.98 0.72 220.18 ;
    END
  END rx_data[23]
  PIN rx_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 222.08 0.72 222.28 ;
    END
  END rx_data[2]
  PIN rx_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 198.98 0.72 199.18 ;
    END
  END rx_data[3]
  PIN rx_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 224.18 0.72 224.38 ;
    END
  END rx_data[4]
  PIN rx_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 226.28 0.72 226.48 ;
    END
  END rx_data[5]
  PIN rx_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 228.38 0.72 228.58 ;
    END
  END rx_data[6]
  PIN rx_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 230.48 0.72 230.68 ;
    END
  END rx_data[7]
  PIN rx_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 232.58 0.72 232.78 ;
    END
  END rx_data[8]
  PIN rx_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 234.68 0.72 234.88 ;
    END
  END rx_data[9]
  PIN rx_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 205.28 0.72 205.48 ;
    END
  END rx_first
  PIN rx_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 203.18 0.72 203.38 ;
    END
  END rx_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  795.74 0 795.94 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  798.14 0 798.34 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  800.54 0 800.74 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  802.94 0 803.14 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  805.34 0 805.54 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  807.74 0 807.94 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  810.14 0 810.34 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  812.54 0 812.74 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  814.94 0 815.14 0.72 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  793.34 0 793.54 0.72 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  834.14 0 834.34 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  850.94 0 851.14 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  848.54 0 848.74 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  846.14 0 846.34 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  843.74 0 843.94 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  841.34 0 841.54 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  838.94 0 839.14 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  836.54 0 836.74 0.72 ;
    END
  END scan_out[7]
  PIN tx_bunch[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 249.38 1948.32 249.58 ;
    END
  END tx_bunch[0]
  PIN tx_bunch[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 228.38 1948.32 228.58 ;
    END
  END tx_bunch[1]
  PIN tx_bunch[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 222.08 1948.32 222.28 ;
    END
  END tx_bunch[2]
  PIN tx_bunch[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 247.28 1948.32 247.48 ;
    END
  END tx_bunch[3]
  PIN tx_bunch[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 230.48 1948.32 230.68 ;
    END
  END tx_bunch[4]
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 173.78 1948.32 173.98 ;
    END
  END tx_data[0]
  PIN tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 188.48 1948.32 188.68 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 190.58 1948.32 190.78 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 217.88 1948.32 218.08 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 192.68 1948.32 192.88 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 175.88 1948.32 176.08 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 184.28 1948.32 184.48 ;
    END
  END tx_data[15]
  PIN tx_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 186.38 1948.32 186.58 ;
    END
  END tx_data[16]
  PIN tx_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 201.08 1948.32 201.28 ;
    END
  END tx_data[17]
  PIN tx_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 211.58 1948.32 211.78 ;
    END
  END tx_data[18]
  PIN tx_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 215.78 1948.32 215.98 ;
    END
  END tx_data[19]
  PIN tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 171.68 1948.32 171.88 ;
    END
  END tx_data[1]
  PIN tx_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 203.18 1948.32 203.38 ;
    END
  END tx_data[20]
  PIN tx_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 232.58 1948.32 232.78 ;
    END
  END tx_data[21]
  PIN tx_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 209.48 1948.32 209.68 ;
    END
  END tx_data[22]
  PIN tx_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 198.98 1948.32 199.18 ;
    END
  END tx_data[23]
  PIN tx_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 243.08 1948.32 243.28 ;
    END
  END tx_data[24]
  PIN tx_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 234.68 1948.32 234.88 ;
    END
  END tx_data[25]
  PIN tx_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 207.38 1948.32 207.58 ;
    END
  END tx_data[26]
  PIN tx_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 236.78 1948.32 236.98 ;
    END
  END tx_data[27]
  PIN tx_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 194.78 1948.32 194.98 ;
    END
  END tx_data[28]
  PIN tx_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 196.88 1948.32 197.08 ;
    END
  END tx_data[29]
  PIN tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 169.58 1948.32 169.78 ;
    END
  END tx_data[2]
  PIN tx_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 180.08 1948.32 180.28 ;
    END
  END tx_data[30]
  PIN tx_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 205.28 1948.32 205.48 ;
    END
  END tx_data[31]
  PIN tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 177.98 1948.32 178.18 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 182.18 1948.32 182.38 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 238.88 1948.32 239.08 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 224.18 1948.32 224.38 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 226.28 1948.32 226.48 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 219.98 1948.32 220.18 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 245.18 1948.32 245.38 ;
    END
  END tx_data[9]
  PIN tx_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 213.68 1948.32 213.88 ;
    END
  END tx_first
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  1947.6 240.98 1948.32 241.18 ;
    END
  END tx_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1912.58 11.12 1914.78 1217.38 ;
        RECT  1836.98 11.12 1839.18 1217.38 ;
        RECT  1761.38 11.12 1763.58 1217.38 ;
        RECT  1685.78 11.12 1687.98 1217.38 ;
        RECT  1610.18 11.12 1612.38 1217.38 ;
        RECT  1534.58 11.12 1536.78 1217.38 ;
        RECT  1458.98 11.12 1461.18 1217.38 ;
        RECT  1383.38 11.12 1385.58 1217.38 ;
        RECT  1307.78 11.12 1309.98 1217.38 ;
        RECT  1232.18 11.12 1234.38 1217.38 ;
        RECT  1156.58 10.71 1158.78 1217.38 ;
        RECT  1080.98 10.71 1083.18 1217.38 ;
        RECT  1005.38 10.71 1007.58 1217.38 ;
        RECT  929.78 10.71 931.98 1217.38 ;
        RECT  854.18 10.71 856.38 1217.38 ;
        RECT  778.58 11.12 780.78 1217.38 ;
        RECT  702.98 11.12 705.18 1217.38 ;
        RECT  627.38 11.12 629.58 1217.38 ;
        RECT  551.78 11.12 553.98 1217.38 ;
        RECT  476.18 11.12 478.38 1217.38 ;
        RECT  400.58 11.12 402.78 1217.38 ;
        RECT  324.98 11.12 327.18 1217.38 ;
        RECT  249.38 11.12 251.58 1217.38 ;
        RECT  173.78 11.12 175.98 1217.38 ;
        RECT  98.18 11.12 100.38 1217.38 ;
        RECT  22.58 10.71 24.78 1217.38 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  30.06 1072.89 32.26 1217.79 ;
        RECT  30.06 384.93 32.26 552.51 ;
        RECT  30.06 11.12 32.26 174.51 ;
        RECT  1874.78 11.12 1876.98 1217.38 ;
        RECT  1799.18 11.12 1801.38 1217.38 ;
        RECT  1723.58 11.12 1725.78 1217.38 ;
        RECT  1647.98 11.12 1650.18 1217.38 ;
        RECT  1572.38 11.12 1574.58 1217.38 ;
        RECT  1496.78 11.12 1498.98 1217.79 ;
        RECT  1421.18 11.12 1423.38 1217.79 ;
        RECT  1345.58 11.12 1347.78 1217.79 ;
        RECT  1269.98 11.12 1272.18 1217.38 ;
        RECT  1194.38 11.12 1196.58 1217.38 ;
        RECT  1118.78 11.12 1120.98 1217.38 ;
        RECT  1043.18 11.12 1045.38 1217.38 ;
        RECT  967.58 11.12 969.78 1217.38 ;
        RECT  891.98 11.12 894.18 1217.38 ;
        RECT  816.38 11.12 818.58 1217.38 ;
        RECT  740.78 11.12 742.98 1217.38 ;
        RECT  665.18 11.12 667.38 1217.38 ;
        RECT  589.58 11.12 591.78 1217.38 ;
        RECT  513.98 11.12 516.18 1217.38 ;
        RECT  438.38 11.12 440.58 1217.38 ;
        RECT  362.78 11.12 364.98 1217.38 ;
        RECT  287.18 11.12 289.38 1217.38 ;
        RECT  211.58 11.12 213.78 1217.38 ;
        RECT  135.98 11.12 138.18 1217.38 ;
        RECT  60.38 11.12 62.58 1217.38 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 1948.32 1228.5 ;
    LAYER Metal2 ;
     RECT  0 0 793.13 0.93 ;
     RECT  793.75 0 795.53 0.93 ;
     RECT  796.15 0 797.93 0.93 ;
     RECT  798.55 0 800.33 0.93 ;
     RECT  800.95 0 802.73 0.93 ;
     RECT  803.35 0 805.13 0.93 ;
     RECT  805.75 0 807.53 0.93 ;
     RECT  808.15 0 809.93 0.93 ;
     RECT  810.55 0 812.33 0.93 ;
     RECT  812.95 0 814.73 0.93 ;
     RECT  815.35 0 833.93 0.93 ;
     RECT  834.55 0 836.33 0.93 ;
     RECT  836.95 0 838.73 0.93 ;
     RECT  839.35 0 841.13 0.93 ;
     RECT  841.75 0 843.53 0.93 ;
     RECT  844.15 0 845.93 0.93 ;
     RECT  846.55 0 848.33 0.93 ;
     RECT  848.95 0 850.73 0.93 ;
     RECT  851.35 0 857.93 0.93 ;
     RECT  858.55 0 860.33 0.93 ;
     RECT  860.95 0 862.73 0.93 ;
     RECT  863.35 0 865.13 0.93 ;
     RECT  865.75 0 867.53 0.93 ;
     RECT  868.15 0 869.93 0.93 ;
     RECT  870.55 0 872.33 0.93 ;
     RECT  872.95 0 874.73 0.93 ;
     RECT  875.35 0 877.13 0.93 ;
     RECT  877.75 0 879.53 0.93 ;
     RECT  880.15 0 881.93 0.93 ;
     RECT  882.55 0 884.33 0.93 ;
     RECT  884.95 0 886.73 0.93 ;
     RECT  887.35 0 889.13 0.93 ;
     RECT  889.75 0 891.53 0.93 ;
     RECT  892.15 0 893.93 0.93 ;
     RECT  894.55 0 896.33 0.93 ;
     RECT  896.95 0 898.73 0.93 ;
     RECT  899.35 0 901.13 0.93 ;
     RECT  901.75 0 903.53 0.93 ;
     RECT  904.15 0 905.93 0.93 ;
     RECT  906.55 0 908.33 0.93 ;
     RECT  908.95 0 910.73 0.93 ;
     RECT  911.35 0 913.13 0.93 ;
     RECT  913.75 0 915.53 0.93 ;
     RECT  916.15 0 917.93 0.93 ;
     RECT  918.55 0 920.33 0.93 ;
     RECT  920.95 0 922.73 0.93 ;
     RECT  923.35 0 925.13 0.93 ;
     RECT  925.75 0 927.53 0.93 ;
     RECT  928.15 0 929.93 0.93 ;
     RECT  930.55 0 932.33 0.93 ;
     RECT  932.95 0 934.73 0.93 ;
     RECT  935.35 0 937.13 0.93 ;
     RECT  937.75 0 939.53 0.93 ;
     RECT  940.15 0 941.93 0.93 ;
     RECT  942.55 0 944.33 0.93 ;
     RECT  944.95 0 946.73 0.93 ;
     RECT  947.35 0 949.13 0.93 ;
     RECT  949.75 0 951.53 0.93 ;
     RECT  952.15 0 953.93 0.93 ;
     RECT  954.55 0 956.33 0.93 ;
     RECT  956.95 0 958.73 0.93 ;
     RECT  959.35 0 961.13 0.93 ;
     RECT  961.75 0 963.53 0.93 ;
     RECT  964.15 0 965.93 0.93 ;
     RECT  966.55 0 968.33 0.93 ;
     RECT  968.95 0 970.73 0.93 ;
     RECT  971.35 0 973.13 0.93 ;
     RECT  973.75 0 975.53 0.93 ;
     RECT  976.15 0 977.93 0.93 ;
     RECT  978.55 0 980.33 0.93 ;
     RECT  980.95 0 982.73 0.93 ;
     RECT  983.35 0 985.13 0.93 ;
     RECT  985.75 0 987.53 0.93 ;
     RECT  988.15 0 989.93 0.93 ;
     RECT  990.55 0 992.33 0.93 ;
     RECT  992.95 0 994.73 0.93 ;
     RECT  995.35 0 997.13 0.93 ;
     RECT  997.75 0 999.53 0.93 ;
     RECT  1000.15 0 1001.93 0.93 ;
     RECT  1002.55 0 1004.33 0.93 ;
     RECT  1004.95 0 1006.73 0.93 ;
     RECT  1007.35 0 1009.13 0.93 ;
     RECT  1009.75 0 1011.53 0.93 ;
     RECT  1012.15 0 1013.93 0.93 ;
     RECT  1014.55 0 1016.33 0.93 ;
     RECT  1016.95 0 1018.73 0.93 ;
     RECT  1019.35 0 1021.13 0.93 ;
     RECT  1021.75 0 1023.53 0.93 ;
     RECT  1024.15 0 1025.93 0.93 ;
     RECT  1026.55 0 1028.33 0.93 ;
     RECT  1028.95 0 1030.73 0.93 ;
     RECT  1031.35 0 1033.13 0.93 ;
     RECT  1033.75 0 1035.53 0.93 ;
     RECT  1036.15 0 1037.93 0.93 ;
     RECT  1038.55 0 1040.33 0.93 ;
     RECT  1040.95 0 1042.73 0.93 ;
     RECT  1043.35 0 1045.13 0.93 ;
     RECT  1045.75 0 1047.53 0.93 ;
     RECT  1048.15 0 1049.93 0.93 ;
     RECT  1050.55 0 1052.33 0.93 ;
     RECT  1052.95 0 1054.73 0.93 ;
     RECT  1055.35 0 1057.13 0.93 ;
     RECT  1057.75 0 1059.53 0.93 ;
     RECT  1060.15 0 1061.93 0.93 ;
     RECT  1062.55 0 1064.33 0.93 ;
     RECT  1064.95 0 1066.73 0.93 ;
     RECT  1067.35 0 1069.13 0.93 ;
     RECT  1069.75 0 1071.53 0.93 ;
     RECT  1072.15 0 1073.93 0.93 ;
     RECT  1074.55 0 1076.33 0.93 ;
     RECT  1076.95 0 1948.32 0.93 ;
     RECT  0 0.93 1948.32 1226.29 ;
     RECT  0 1226.29 29.93 1228.5 ;
     RECT  30.55 1226.29 1948.32 1227.57 ;
     RECT  30.55 1227.57 49.13 1228.5 ;
     RECT  49.75 1227.57 1948.32 1228.5 ;
    LAYER Metal3 ;
     RECT  0 0 0.93 169.37 ;
     RECT  0.93 0 1947.39 1228.5 ;
     RECT  1947.39 0 1948.32 169.37 ;
     RECT  0 169.99 0.93 171.47 ;
     RECT  1947.39 169.99 1948.32 171.47 ;
     RECT  0 172.09 0.93 173.57 ;
     RECT  1947.39 172.09 1948.32 173.57 ;
     RECT  0 174.19 0.93 175.67 ;
     RECT  1947.39 174.19 1948.32 175.67 ;
     RECT  0 176.29 0.93 177.77 ;
     RECT  1947.39 176.29 1948.32 177.77 ;
     RECT  0 178.39 0.93 179.87 ;
     RECT  1947.39 178.39 1948.32 179.87 ;
     RECT  0 180.49 0.93 181.97 ;
     RECT  1947.39 180.49 1948.32 181.97 ;
     RECT  0 182.59 0.93 184.07 ;
     RECT  1947.39 182.59 1948.32 184.07 ;
     RECT  0 184.69 0.93 186.17 ;
     RECT  1947.39 184.69 1948.32 186.17 ;
     RECT  0 186.79 0.93 188.27 ;
     RECT  1947.39 186.79 1948.32 188.27 ;
     RECT  0 188.89 0.93 190.37 ;
     RECT  1947.39 188.89 1948.32 190.37 ;
     RECT  0 190.99 0.93 192.47 ;
     RECT  1947.39 190.99 1948.32 192.47 ;
     RECT  0 193.09 0.93 194.57 ;
     RECT  1947.39 193.09 1948.32 194.57 ;
     RECT  0 195.19 0.93 196.67 ;
     RECT  1947.39 195.19 1948.32 196.67 ;
     RECT  0 197.29 0.93 198.77 ;
     RECT  1947.39 197.29 1948.32 198.77 ;
     RECT  0 199.39 0.93 200.87 ;
     RECT  1947.39 199.39 1948.32 200.87 ;
     RECT  0 201.49 0.93 202.97 ;
     RECT  1947.39 201.49 1948.32 202.97 ;
     RECT  0 203.59 0.93 205.07 ;
     RECT  1947.39 203.59 1948.32 205.07 ;
     RECT  0 205.69 0.93 207.17 ;
     RECT  1947.39 205.69 1948.32 207.17 ;
     RECT  0 207.79 0.93 209.27 ;
     RECT  1947.39 207.79 1948.32 209.27 ;
     RECT  0 209.89 0.93 211.37 ;
     RECT  1947.39 209.89 1948.32 211.37 ;
     RECT  0 211.99 0.93 213.47 ;
     RECT  1947.39 211.99 1948.32 213.47 ;
     RECT  0 214.09 0.93 215.57 ;
     RECT  1947.39 214.09 1948.32 215.57 ;
     RECT  0 216.19 0.93 217.67 ;
     RECT  1947.39 216.19 1948.32 217.67 ;
     RECT  0 218.29 0.93 219.77 ;
     RECT  1947.39 218.29 1948.32 219.77 ;
     RECT  0 220.39 0.93 221.87 ;
     RECT  1947.39 220.39 1948.32 221.87 ;
     RECT  0 222.49 0.93 223.97 ;
     RECT  1947.39 222.49 1948.32 223.97 ;
     RECT  0 224.59 0.93 226.07 ;
     RECT  1947.39 224.59 1948.32 226.07 ;
     RECT  0 226.69 0.93 228.17 ;
     RECT  1947.39 226.69 1948.32 228.17 ;
     RECT  0 228.79 0.93 230.27 ;
     RECT  1947.39 228.79 1948.32 230.27 ;
     RECT  0 230.89 0.93 232.37 ;
     RECT  1947.39 230.89 1948.32 232.37 ;
     RECT  0 232.99 0.93 234.47 ;
     RECT  1947.39 232.99 1948.32 234.47 ;
     RECT  0 235.09 0.93 236.57 ;
     RECT  1947.39 235.09 1948.32 236.57 ;
     RECT  0 237.19 0.93 1228.5 ;
     RECT  1947.39 237.19 1948.32 238.67 ;
     RECT  1947.39 239.29 1948.32 240.77 ;
     RECT  1947.39 241.39 1948.32 242.87 ;
     RECT  1947.39 243.49 1948.32 244.97 ;
     RECT  1947.39 245.59 1948.32 247.07 ;
     RECT  1947.39 247.69 1948.32 249.17 ;
     RECT  1947.39 249.79 1948.32 1228.5 ;
    LAYER Metal4 ;
     RECT  0 0 1948.32 1228.5 ;
    LAYER Metal5 ;
     RECT  0 0 1948.32 1228.5 ;
    LAYER TopMetal1 ;
     RECT  0 0 1948.32 9.07 ;
     RECT  0 9.07 20.94 1219.02 ;
     RECT  26.42 9.07 852.54 9.48 ;
     RECT  858.02 9.07 928.14 9.48 ;
     RECT  933.62 9.07 1003.74 9.48 ;
     RECT  1009.22 9.07 1079.34 9.48 ;
     RECT  1084.82 9.07 1154.94 9.48 ;
     RECT  1160.42 9.07 1948.32 9.48 ;
     RECT  26.42 9.48 28.42 176.15 ;
     RECT  33.9 9.48 58.74 176.15 ;
     RECT  64.22 9.48 96.54 1219.02 ;
     RECT  102.02 9.48 134.34 1219.02 ;
     RECT  139.82 9.48 172.14 1219.02 ;
     RECT  177.62 9.48 209.94 1219.02 ;
     RECT  215.42 9.48 247.74 1219.02 ;
     RECT  253.22 9.48 285.54 1219.02 ;
     RECT  291.02 9.48 323.34 1219.02 ;
     RECT  328.82 9.48 361.14 1219.02 ;
     RECT  366.62 9.48 398.94 1219.02 ;
     RECT  404.42 9.48 436.74 1219.02 ;
     RECT  442.22 9.48 474.54 1219.02 ;
     RECT  480.02 9.48 512.34 1219.02 ;
     RECT  517.82 9.48 550.14 1219.02 ;
     RECT  555.62 9.48 587.94 1219.02 ;
     RECT  593.42 9.48 625.74 1219.02 ;
     RECT  631.22 9.48 663.54 1219.02 ;
     RECT  669.02 9.48 701.34 1219.02 ;
     RECT  706.82 9.48 739.14 1219.02 ;
     RECT  744.62 9.48 776.94 1219.02 ;
     RECT  782.42 9.48 814.74 1219.02 ;
     RECT  820.22 9.48 852.54 1219.02 ;
     RECT  858.02 9.48 890.34 1219.02 ;
     RECT  895.82 9.48 928.14 1219.02 ;
     RECT  933.62 9.48 965.94 1219.02 ;
     RECT  971.42 9.48 1003.74 1219.02 ;
     RECT  1009.22 9.48 1041.54 1219.02 ;
     RECT  1047.02 9.48 1079.34 1219.02 ;
     RECT  1084.82 9.48 1117.14 1219.02 ;
     RECT  1122.62 9.48 1154.94 1219.02 ;
     RECT  1160.42 9.48 1192.74 1219.02 ;
     RECT  1198.22 9.48 1230.54 1219.02 ;
     RECT  1236.02 9.48 1268.34 1219.02 ;
     RECT  1273.82 9.48 1306.14 1219.02 ;
     RECT  1311.62 9.48 1343.94 1219.02 ;
     RECT  1349.42 9.48 1381.74 1219.02 ;
     RECT  1387.22 9.48 1419.54 1219.02 ;
     RECT  1425.02 9.48 1457.34 1219.02 ;
     RECT  1462.82 9.48 1495.14 1219.02 ;
     RECT  1500.62 9.48 1532.94 1219.02 ;
     RECT  1538.42 9.48 1570.74 1219.02 ;
     RECT  1576.22 9.48 1608.54 1219.02 ;
     RECT  1614.02 9.48 1646.34 1219.02 ;
     RECT  1651.82 9.48 1684.14 1219.02 ;
     RECT  1689.62 9.48 1721.94 1219.02 ;
     RECT  1727.42 9.48 1759.74 1219.02 ;
     RECT  1765.22 9.48 1797.54 1219.02 ;
     RECT  1803.02 9.48 1835.34 1219.02 ;
     RECT  1840.82 9.48 1873.14 1219.02 ;
     RECT  1878.62 9.48 1910.94 1219.02 ;
     RECT  1916.42 9.48 1948.32 1219.02 ;
     RECT  26.42 176.15 58.74 383.29 ;
     RECT  26.42 383.29 28.42 554.15 ;
     RECT  33.9 383.29 58.74 554.15 ;
     RECT  26.42 554.15 58.74 1071.25 ;
     RECT  26.42 1071.25 28.42 1219.02 ;
     RECT  33.9 1071.25 58.74 1219.02 ;
     RECT  0 1219.02 28.42 1219.43 ;
     RECT  33.9 1219.02 1343.94 1219.43 ;
     RECT  1349.42 1219.02 1419.54 1219.43 ;
     RECT  1425.02 1219.02 1495.14 1219.43 ;
     RECT  1500.62 1219.02 1948.32 1219.43 ;
     RECT  0 1219.43 1948.32 1228.5 ;
  END
END ibf
END LIBRARY
