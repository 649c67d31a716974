VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO knn_part
  FOREIGN knn_part 0 0 ;
  CLASS BLOCK ;
  SIZE 188.784 BY 127.44 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.368 0 94.392 0.24 ;
    END
  END core_clk
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.568 0 83.592 0.24 ;
    END
  END mbist_done
  PIN mbist_fail[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.336 0 84.36 0.24 ;
    END
  END mbist_fail[0]
  PIN mbist_fail[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.152 0 85.176 0.24 ;
    END
  END mbist_fail[1]
  PIN mbist_fail[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 0 85.944 0.24 ;
    END
  END mbist_fail[2]
  PIN mbist_fail[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  86.688 0 86.712 0.24 ;
    END
  END mbist_fail[3]
  PIN mbist_fail[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.504 0 87.528 0.24 ;
    END
  END mbist_fail[4]
  PIN mbist_fail[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.272 0 88.296 0.24 ;
    END
  END mbist_fail[5]
  PIN mbist_fail[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.04 0 89.064 0.24 ;
    END
  END mbist_fail[6]
  PIN mbist_fail[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.856 0 89.88 0.24 ;
    END
  END mbist_fail[7]
  PIN mbist_fail[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.624 0 90.648 0.24 ;
    END
  END mbist_fail[8]
  PIN mbist_fail[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.44 0 91.464 0.24 ;
    END
  END mbist_fail[9]
  PIN mbist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.208 0 92.232 0.24 ;
    END
  END mbist_start
  PIN order_error
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.976 0 93 0.24 ;
    END
  END order_error
  PIN pq_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 0 37.896 0.24 ;
    END
  END pq_data[0]
  PIN pq_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.384 0 42.408 0.24 ;
    END
  END pq_data[10]
  PIN pq_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 0 42.84 0.24 ;
    END
  END pq_data[11]
  PIN pq_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.248 0 43.272 0.24 ;
    END
  END pq_data[12]
  PIN pq_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.728 0 43.752 0.24 ;
    END
  END pq_data[13]
  PIN pq_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.16 0 44.184 0.24 ;
    END
  END pq_data[14]
  PIN pq_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.592 0 44.616 0.24 ;
    END
  END pq_data[15]
  PIN pq_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.072 0 45.096 0.24 ;
    END
  END pq_data[16]
  PIN pq_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.504 0 45.528 0.24 ;
    END
  END pq_data[17]
  PIN pq_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 0 46.008 0.24 ;
    END
  END pq_data[18]
  PIN pq_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.416 0 46.44 0.24 ;
    END
  END pq_data[19]
  PIN pq_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.304 0 38.328 0.24 ;
    END
  END pq_data[1]
  PIN pq_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.848 0 46.872 0.24 ;
    END
  END pq_data[20]
  PIN pq_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.328 0 47.352 0.24 ;
    END
  END pq_data[21]
  PIN pq_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 0 47.784 0.24 ;
    END
  END pq_data[22]
  PIN pq_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.192 0 48.216 0.24 ;
    END
  END pq_data[23]
  PIN pq_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.672 0 48.696 0.24 ;
    END
  END pq_data[24]
  PIN pq_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.104 0 49.128 0.24 ;
    END
  END pq_data[25]
  PIN pq_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.584 0 49.608 0.24 ;
    END
  END pq_data[26]
  PIN pq_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.24 ;
    END
  END pq_data[27]
  PIN pq_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 0 50.472 0.24 ;
    END
  END pq_data[28]
  PIN pq_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.928 0 50.952 0.24 ;
    END
  END pq_data[29]
  PIN pq_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.784 0 38.808 0.24 ;
    END
  END pq_data[2]
  PIN pq_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.36 0 51.384 0.24 ;
    END
  END pq_data[30]
  PIN pq_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.792 0 51.816 0.24 ;
    END
  END pq_data[31]
  PIN pq_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.272 0 52.296 0.24 ;
    END
  END pq_data[32]
  PIN pq_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.704 0 52.728 0.24 ;
    END
  END pq_data[33]
  PIN pq_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.184 0 53.208 0.24 ;
    END
  END pq_data[34]
  PIN pq_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.616 0 53.64 0.24 ;
    END
  END pq_data[35]
  PIN pq_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.048 0 54.072 0.24 ;
    END
  END pq_data[36]
  PIN pq_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.528 0 54.552 0.24 ;
    END
  END pq_data[37]
  PIN pq_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.96 0 54.984 0.24 ;
    END
  END pq_data[38]
  PIN pq_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 0 55.416 0.24 ;
    END
  END pq_data[39]
  PIN pq_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.216 0 39.24 0.24 ;
    END
  END pq_data[3]
  PIN pq_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.872 0 55.896 0.24 ;
    END
  END pq_data[40]
  PIN pq_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.304 0 56.328 0.24 ;
    END
  END pq_data[41]
  PIN pq_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.784 0 56.808 0.24 ;
    END
  END pq_data[42]
  PIN pq_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 0 57.24 0.24 ;
    END
  END pq_data[43]
  PIN pq_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.648 0 57.672 0.24 ;
    END
  END pq_data[44]
  PIN pq_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.128 0 58.152 0.24 ;
    END
  END pq_data[45]
  PIN pq_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.56 0 58.584 0.24 ;
    END
  END pq_data[46]
  PIN pq_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.992 0 59.016 0.24 ;
    END
  END pq_data[47]
  PIN pq_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.472 0 59.496 0.24 ;
    END
  END pq_data[48]
  PIN pq_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.904 0 59.928 0.24 ;
    END
  END pq_data[49]
  PIN pq_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 0 39.672 0.24 ;
    END
  END pq_data[4]
  PIN pq_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 0 60.408 0.24 ;
    END
  END pq_data[50]
  PIN pq_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.816 0 60.84 0.24 ;
    END
  END pq_data[51]
  PIN pq_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.248 0 61.272 0.24 ;
    END
  END pq_data[52]
  PIN pq_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 0 61.752 0.24 ;
    END
  END pq_data[53]
  PIN pq_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.16 0 62.184 0.24 ;
    END
  END pq_data[54]
  PIN pq_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.592 0 62.616 0.24 ;
    END
  END pq_data[55]
  PIN pq_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 0 63.096 0.24 ;
    END
  END pq_data[56]
  PIN pq_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.504 0 63.528 0.24 ;
    END
  END pq_data[57]
  PIN pq_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.936 0 63.96 0.24 ;
    END
  END pq_data[58]
  PIN pq_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.416 0 64.44 0.24 ;
    END
  END pq_data[59]
  PIN pq_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 0 40.152 0.24 ;
    END
  END pq_data[5]
  PIN pq_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.848 0 64.872 0.24 ;
    END
  END pq_data[60]
  PIN pq_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.328 0 65.352 0.24 ;
    END
  END pq_data[61]
  PIN pq_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.76 0 65.784 0.24 ;
    END
  END pq_data[62]
  PIN pq_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.192 0 66.216 0.24 ;
    END
  END pq_data[63]
  PIN pq_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.672 0 66.696 0.24 ;
    END
  END pq_data[64]
  PIN pq_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.104 0 67.128 0.24 ;
    END
  END pq_data[65]
  PIN pq_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.536 0 67.56 0.24 ;
    END
  END pq_data[66]
  PIN pq_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.016 0 68.04 0.24 ;
    END
  END pq_data[67]
  PIN pq_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.448 0 68.472 0.24 ;
    END
  END pq_data[68]
  PIN pq_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.928 0 68.952 0.24 ;
    END
  END pq_data[69]
  PIN pq_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.56 0 40.584 0.24 ;
    END
  END pq_data[6]
  PIN pq_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.36 0 69.384 0.24 ;
    END
  END pq_data[70]
  PIN pq_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.792 0 69.816 0.24 ;
    END
  END pq_data[71]
  PIN pq_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.272 0 70.296 0.24 ;
    END
  END pq_data[72]
  PIN pq_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.704 0 70.728 0.24 ;
    END
  END pq_data[73]
  PIN pq_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.136 0 71.16 0.24 ;
    END
  END pq_data[74]
  PIN pq_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.616 0 71.64 0.24 ;
    END
  END pq_data[75]
  PIN pq_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.048 0 72.072 0.24 ;
    END
  END pq_data[76]
  PIN pq_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.528 0 72.552 0.24 ;
    END
  END pq_data[77]
  PIN pq_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.96 0 72.984 0.24 ;
    END
  END pq_data[78]
  PIN pq_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.392 0 73.416 0.24 ;
    END
  END pq_data[79]
  PIN pq_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.992 0 41.016 0.24 ;
    END
  END pq_data[7]
  PIN pq_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.872 0 73.896 0.24 ;
    END
  END pq_data[80]
  PIN pq_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 0 74.328 0.24 ;
    END
  END pq_data[81]
  PIN pq_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.736 0 74.76 0.24 ;
    END
  END pq_data[82]
  PIN pq_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.216 0 75.24 0.24 ;
    END
  END pq_data[83]
  PIN pq_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.648 0 75.672 0.24 ;
    END
  END pq_data[84]
  PIN pq_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.128 0 76.152 0.24 ;
    END
  END pq_data[85]
  PIN pq_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.56 0 76.584 0.24 ;
    END
  END pq_data[86]
  PIN pq_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.992 0 77.016 0.24 ;
    END
  END pq_data[87]
  PIN pq_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.472 0 77.496 0.24 ;
    END
  END pq_data[88]
  PIN pq_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.904 0 77.928 0.24 ;
    END
  END pq_data[89]
  PIN pq_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.472 0 41.496 0.24 ;
    END
  END pq_data[8]
  PIN pq_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.336 0 78.36 0.24 ;
    END
  END pq_data[90]
  PIN pq_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.816 0 78.84 0.24 ;
    END
  END pq_data[91]
  PIN pq_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.248 0 79.272 0.24 ;
    END
  END pq_data[92]
  PIN pq_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 0 41.928 0.24 ;
    END
  END pq_data[9]
  PIN pq_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.728 0 79.752 0.24 ;
    END
  END pq_ready
  PIN pq_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  80.16 0 80.184 0.24 ;
    END
  END pq_valid
  PIN pr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.104 0 109.128 0.24 ;
    END
  END pr_data[0]
  PIN pr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.648 0 123.672 0.24 ;
    END
  END pr_data[10]
  PIN pr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.136 0 125.16 0.24 ;
    END
  END pr_data[11]
  PIN pr_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.576 0 126.6 0.24 ;
    END
  END pr_data[12]
  PIN pr_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.016 0 128.04 0.24 ;
    END
  END pr_data[13]
  PIN pr_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.504 0 129.528 0.24 ;
    END
  END pr_data[14]
  PIN pr_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.944 0 130.968 0.24 ;
    END
  END pr_data[15]
  PIN pr_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.384 0 132.408 0.24 ;
    END
  END pr_data[16]
  PIN pr_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.872 0 133.896 0.24 ;
    END
  END pr_data[17]
  PIN pr_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.312 0 135.336 0.24 ;
    END
  END pr_data[18]
  PIN pr_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.752 0 136.776 0.24 ;
    END
  END pr_data[19]
  PIN pr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  110.544 0 110.568 0.24 ;
    END
  END pr_data[1]
  PIN pr_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.24 0 138.264 0.24 ;
    END
  END pr_data[20]
  PIN pr_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.68 0 139.704 0.24 ;
    END
  END pr_data[21]
  PIN pr_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.24 ;
    END
  END pr_data[22]
  PIN pr_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.608 0 142.632 0.24 ;
    END
  END pr_data[23]
  PIN pr_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.048 0 144.072 0.24 ;
    END
  END pr_data[24]
  PIN pr_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.488 0 145.512 0.24 ;
    END
  END pr_data[25]
  PIN pr_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 0 147 0.24 ;
    END
  END pr_data[26]
  PIN pr_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.416 0 148.44 0.24 ;
    END
  END pr_data[27]
  PIN pr_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.856 0 149.88 0.24 ;
    END
  END pr_data[28]
  PIN pr_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.296 0 151.32 0.24 ;
    END
  END pr_data[29]
  PIN pr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.032 0 112.056 0.24 ;
    END
  END pr_data[2]
  PIN pr_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  152.784 0 152.808 0.24 ;
    END
  END pr_data[30]
  PIN pr_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.224 0 154.248 0.24 ;
    END
  END pr_data[31]
  PIN pr_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.664 0 155.688 0.24 ;
    END
  END pr_data[32]
  PIN pr_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 0 157.176 0.24 ;
    END
  END pr_data[33]
  PIN pr_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.592 0 158.616 0.24 ;
    END
  END pr_data[34]
  PIN pr_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.032 0 160.056 0.24 ;
    END
  END pr_data[35]
  PIN pr_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.52 0 161.544 0.24 ;
    END
  END pr_data[36]
  PIN pr_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.96 0 162.984 0.24 ;
    END
  END pr_data[37]
  PIN pr_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.4 0 164.424 0.24 ;
    END
  END pr_data[38]
  PIN pr_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.888 0 165.912 0.24 ;
    END
  END pr_data[39]
  PIN pr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.472 0 113.496 0.24 ;
    END
  END pr_data[3]
  PIN pr_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.328 0 167.352 0.24 ;
    END
  END pr_data[40]
  PIN pr_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.768 0 168.792 0.24 ;
    END
  END pr_data[41]
  PIN pr_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  170.256 0 170.28 0.24 ;
    END
  END pr_data[42]
  PIN pr_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.696 0 171.72 0.24 ;
    END
  END pr_data[43]
  PIN pr_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.136 0 173.16 0.24 ;
    END
  END pr_data[44]
  PIN pr_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.624 0 174.648 0.24 ;
    END
  END pr_data[45]
  PIN pr_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  176.064 0 176.088 0.24 ;
    END
  END pr_data[46]
  PIN pr_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.504 0 177.528 0.24 ;
    END
  END pr_data[47]
  PIN pr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.912 0 114.936 0.24 ;
    END
  END pr_data[4]
  PIN pr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.4 0 116.424 0.24 ;
    END
  END pr_data[5]
  PIN pr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.84 0 117.864 0.24 ;
    END
  END pr_data[6]
  PIN pr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.28 0 119.304 0.24 ;
    END
  END pr_data[7]
  PIN pr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.768 0 120.792 0.24 ;
    END
  END pr_data[8]
  PIN pr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  122.208 0 122.232 0.24 ;
    END
  END pr_data[9]
  PIN pr_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.992 0 179.016 0.24 ;
    END
  END pr_last
  PIN pr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.432 0 180.456 0.24 ;
    END
  END pr_ready
  PIN pr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.872 0 181.896 0.24 ;
    END
  END pr_valid
  PIN pw_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.384 0 6.408 0.24 ;
    END
  END pw_data[0]
  PIN pw_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 0 10.92 0.24 ;
    END
  END pw_data[10]
  PIN pw_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.328 0 11.352 0.24 ;
    END
  END pw_data[11]
  PIN pw_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.76 0 11.784 0.24 ;
    END
  END pw_data[12]
  PIN pw_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.24 0 12.264 0.24 ;
    END
  END pw_data[13]
  PIN pw_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.672 0 12.696 0.24 ;
    END
  END pw_data[14]
  PIN pw_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.104 0 13.128 0.24 ;
    END
  END pw_data[15]
  PIN pw_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.584 0 13.608 0.24 ;
    END
  END pw_data[16]
  PIN pw_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.016 0 14.04 0.24 ;
    END
  END pw_data[17]
  PIN pw_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.448 0 14.472 0.24 ;
    END
  END pw_data[18]
  PIN pw_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.928 0 14.952 0.24 ;
    END
  END pw_data[19]
  PIN pw_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.816 0 6.84 0.24 ;
    END
  END pw_data[1]
  PIN pw_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.36 0 15.384 0.24 ;
    END
  END pw_data[20]
  PIN pw_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.84 0 15.864 0.24 ;
    END
  END pw_data[21]
  PIN pw_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.272 0 16.296 0.24 ;
    END
  END pw_data[22]
  PIN pw_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.704 0 16.728 0.24 ;
    END
  END pw_data[23]
  PIN pw_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 0 17.208 0.24 ;
    END
  END pw_data[24]
  PIN pw_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.616 0 17.64 0.24 ;
    END
  END pw_data[25]
  PIN pw_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.048 0 18.072 0.24 ;
    END
  END pw_data[26]
  PIN pw_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.528 0 18.552 0.24 ;
    END
  END pw_data[27]
  PIN pw_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.96 0 18.984 0.24 ;
    END
  END pw_data[28]
  PIN pw_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.44 0 19.464 0.24 ;
    END
  END pw_data[29]
  PIN pw_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.296 0 7.32 0.24 ;
    END
  END pw_data[2]
  PIN pw_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.872 0 19.896 0.24 ;
    END
  END pw_data[30]
  PIN pw_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.304 0 20.328 0.24 ;
    END
  END pw_data[31]
  PIN pw_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.784 0 20.808 0.24 ;
    END
  END pw_data[32]
  PIN pw_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.216 0 21.24 0.24 ;
    END
  END pw_data[33]
  PIN pw_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.648 0 21.672 0.24 ;
    END
  END pw_data[34]
  PIN pw_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.128 0 22.152 0.24 ;
    END
  END pw_data[35]
  PIN pw_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.56 0 22.584 0.24 ;
    END
  END pw_data[36]
  PIN pw_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.04 0 23.064 0.24 ;
    END
  END pw_data[37]
  PIN pw_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.472 0 23.496 0.24 ;
    END
  END pw_data[38]
  PIN pw_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.904 0 23.928 0.24 ;
    END
  END pw_data[39]
  PIN pw_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.728 0 7.752 0.24 ;
    END
  END pw_data[3]
  PIN pw_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.384 0 24.408 0.24 ;
    END
  END pw_data[40]
  PIN pw_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.816 0 24.84 0.24 ;
    END
  END pw_data[41]
  PIN pw_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 0 25.272 0.24 ;
    END
  END pw_data[42]
  PIN pw_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.728 0 25.752 0.24 ;
    END
  END pw_data[43]
  PIN pw_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 0 26.184 0.24 ;
    END
  END pw_data[44]
  PIN pw_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.64 0 26.664 0.24 ;
    END
  END pw_data[45]
  PIN pw_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.072 0 27.096 0.24 ;
    END
  END pw_data[46]
  PIN pw_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.504 0 27.528 0.24 ;
    END
  END pw_data[47]
  PIN pw_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.984 0 28.008 0.24 ;
    END
  END pw_data[48]
  PIN pw_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 0 28.44 0.24 ;
    END
  END pw_data[49]
  PIN pw_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.16 0 8.184 0.24 ;
    END
  END pw_data[4]
  PIN pw_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.848 0 28.872 0.24 ;
    END
  END pw_data[50]
  PIN pw_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.328 0 29.352 0.24 ;
    END
  END pw_data[51]
  PIN pw_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.76 0 29.784 0.24 ;
    END
  END pw_data[52]
  PIN pw_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 0 30.264 0.24 ;
    END
  END pw_data[53]
  PIN pw_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 0 30.696 0.24 ;
    END
  END pw_data[54]
  PIN pw_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.104 0 31.128 0.24 ;
    END
  END pw_data[55]
  PIN pw_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.584 0 31.608 0.24 ;
    END
  END pw_data[56]
  PIN pw_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.016 0 32.04 0.24 ;
    END
  END pw_data[57]
  PIN pw_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.448 0 32.472 0.24 ;
    END
  END pw_data[58]
  PIN pw_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 0 32.952 0.24 ;
    END
  END pw_data[59]
  PIN pw_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.64 0 8.664 0.24 ;
    END
  END pw_data[5]
  PIN pw_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.36 0 33.384 0.24 ;
    END
  END pw_data[60]
  PIN pw_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.84 0 33.864 0.24 ;
    END
  END pw_data[61]
  PIN pw_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.272 0 34.296 0.24 ;
    END
  END pw_data[62]
  PIN pw_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.704 0 34.728 0.24 ;
    END
  END pw_data[63]
  PIN pw_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.072 0 9.096 0.24 ;
    END
  END pw_data[6]
  PIN pw_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.504 0 9.528 0.24 ;
    END
  END pw_data[7]
  PIN pw_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 0 10.008 0.24 ;
    END
  END pw_data[8]
  PIN pw_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.416 0 10.44 0.24 ;
    END
  END pw_data[9]
  PIN pw_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.184 0 35.208 0.24 ;
    END
  END pw_ready
  PIN pw_ring[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.616 0 35.64 0.24 ;
    END
  END pw_ring[0]
  PIN pw_ring[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.048 0 36.072 0.24 ;
    END
  END pw_ring[1]
  PIN pw_ring[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.528 0 36.552 0.24 ;
    END
  END pw_ring[2]
  PIN pw_ring[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.96 0 36.984 0.24 ;
    END
  END pw_ring[3]
  PIN pw_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 0 37.416 0.24 ;
    END
  END pw_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.752 0 82.776 0.24 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.952 0 95.976 0.24 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.008 0 97.032 0.24 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.112 0 98.136 0.24 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.216 0 99.24 0.24 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 0 100.344 0.24 ;
    END
  END scan_in[3]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.424 0 101.448 0.24 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.528 0 102.552 0.24 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.632 0 103.656 0.24 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  104.736 0 104.76 0.24 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.84 0 105.864 0.24 ;
    END
  END scan_out[3]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.16 121.329 186.624 121.617 ;
        RECT  2.16 115.929 186.624 116.217 ;
        RECT  2.16 110.529 186.624 110.817 ;
        RECT  2.16 105.129 186.624 105.417 ;
        RECT  2.16 99.729 186.624 100.017 ;
        RECT  2.16 94.329 186.624 94.617 ;
        RECT  2.16 88.929 186.624 89.217 ;
        RECT  2.16 83.529 186.624 83.817 ;
        RECT  2.16 78.129 186.624 78.417 ;
        RECT  2.16 72.729 186.624 73.017 ;
        RECT  2.16 67.329 186.624 67.617 ;
        RECT  2.16 61.929 186.624 62.217 ;
        RECT  2.16 56.529 186.624 56.817 ;
        RECT  2.16 51.129 186.624 51.417 ;
        RECT  2.16 45.729 186.624 46.017 ;
        RECT  2.16 40.329 186.624 40.617 ;
        RECT  2.16 34.929 186.624 35.217 ;
        RECT  2.16 29.529 186.624 29.817 ;
        RECT  2.16 24.129 186.624 24.417 ;
        RECT  2.16 18.729 186.624 19.017 ;
        RECT  2.16 13.329 186.624 13.617 ;
        RECT  2.16 7.929 186.624 8.217 ;
        RECT  2.16 2.529 186.624 2.817 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 121.713 186.624 122.001 ;
        RECT  2.16 116.313 186.624 116.601 ;
        RECT  2.16 110.913 186.624 111.201 ;
        RECT  2.16 105.513 186.624 105.801 ;
        RECT  2.16 100.113 186.624 100.401 ;
        RECT  2.16 94.713 186.624 95.001 ;
        RECT  2.16 89.313 186.624 89.601 ;
        RECT  2.16 83.913 186.624 84.201 ;
        RECT  2.16 78.513 186.624 78.801 ;
        RECT  2.16 73.113 186.624 73.401 ;
        RECT  2.16 67.713 186.624 68.001 ;
        RECT  2.16 62.313 186.624 62.601 ;
        RECT  2.16 56.913 186.624 57.201 ;
        RECT  2.16 51.513 186.624 51.801 ;
        RECT  2.16 46.113 186.624 46.401 ;
        RECT  2.16 40.713 186.624 41.001 ;
        RECT  2.16 35.313 186.624 35.601 ;
        RECT  2.16 29.913 186.624 30.201 ;
        RECT  2.16 24.513 186.624 24.801 ;
        RECT  2.16 19.113 186.624 19.401 ;
        RECT  2.16 13.713 186.624 14.001 ;
        RECT  2.16 8.313 186.624 8.601 ;
        RECT  2.16 2.913 186.624 3.201 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER LVTP ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER RVTN ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER RVTP ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER SLVTN ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER SLVTP ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER M1 ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER M2 ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER M3 ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER M4 ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER M5 ;
     RECT  2.16 0 186.624 126.131 ;
    LAYER M6 ;
     RECT  2.16 0 186.624 126.131 ;
  END
END knn_part
END LIBRARY
