VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arbroath_sic ;
UNITS DISTANCE MICRONS 1000 ;
VIAS 5 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1  ;
    - via5_6_1740_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 470 400 310 400  + ROWCOL 2 1  ;
END VIAS
VIAS 5 ;
    - via2_3_1600_480_1_5_320_320 + VIARULE M1M2_PR + CUTSIZE 150 150  + LAYERS met1 via met2  + CUTSPACING 170 170  + ENCLOSURE 85 165 55 85  + ROWCOL 1 5  ;
    - via3_4_1600_480_1_4_400_400 + VIARULE M2M3_PR + CUTSIZE 200 200  + LAYERS met2 via2 met3  + CUTSPACING 200 200  + ENCLOSURE 40 85 65 65  + ROWCOL 1 4  ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  + ROWCOL 2 1  ;
    - via5_6_1740_3200_2_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 470 400 310 400  + ROWCOL 2 1  ;
END VIAS
NETS 20 ;
    - _00005_ ( _25312_ Y ) ( _42662_ D ) + USE SIGNAL
      + ROUTED met2 ( 1434510 160990 ) ( * 196350 )
      NEW met2 ( 1434510 160990 ) ( 1435430 * )
      NEW met1 ( 1426690 196350 ) ( 1434510 * )
      NEW met1 ( 1435430 160990 ) ( 1436350 * )
      NEW met1 ( 1434510 196350 ) M1M2_PR
      NEW met1 ( 1435430 160990 ) M1M2_PR
      NEW li1 ( 1426690 196350 ) L1M1_PR
      NEW li1 ( 1436350 160990 ) L1M1_PR ;
    - _00007_ ( _25295_ Y ) ( _42664_ D ) + USE SIGNAL
      + ROUTED met2 ( 1562390 96900 ) ( * 109310 )
      NEW met2 ( 1561930 96390 ) ( * 96900 )
      NEW met2 ( 1561470 26010 ) ( * 96390 )
      NEW met2 ( 1561010 13090 ) ( * 26010 )
      NEW met2 ( 1561930 96900 ) ( 1562390 * )
      NEW met2 ( 1561470 96390 ) ( 1561930 * )
      NEW met2 ( 1561010 26010 ) ( 1561470 * )
      NEW met1 ( 1562390 109310 ) ( 1562850 * )
      NEW met1 ( 1559170 13090 ) ( 1561010 * )
      NEW met1 ( 1562390 109310 ) M1M2_PR
      NEW met1 ( 1561010 13090 ) M1M2_PR
      NEW li1 ( 1562850 109310 ) L1M1_PR
      NEW li1 ( 1559170 13090 ) L1M1_PR ;
    - _00009_ ( _25278_ Y ) ( _42666_ D ) + USE SIGNAL
      + ROUTED met2 ( 1532950 14450 ) ( * 23970 )
      NEW met2 ( 1532490 23970 ) ( * 106930 )
      NEW met2 ( 1532490 23970 ) ( 1532950 * )
      NEW met1 ( 1536630 14450 ) ( * 14790 )
      NEW met1 ( 1536630 14790 ) ( 1538930 * )
      NEW met1 ( 1532950 14450 ) ( 1536630 * )
      NEW met1 ( 1532490 106930 ) M1M2_PR
      NEW met1 ( 1532950 14450 ) M1M2_PR
      NEW li1 ( 1532490 106930 ) L1M1_PR
      NEW li1 ( 1538930 14790 ) L1M1_PR ;
    - _00014_ ( _25241_ Y ) ( _42670_ D ) + USE SIGNAL
      + ROUTED met2 ( 1475450 23290 ) ( * 55420 )
      NEW met2 ( 1474990 55420 ) ( * 75140 )
      NEW met2 ( 1474530 75140 ) ( * 109310 )
      NEW met2 ( 1474530 75140 ) ( 1474990 * )
      NEW met2 ( 1474990 55420 ) ( 1475450 * )
      NEW met1 ( 1463950 109310 ) ( 1474530 * )
      NEW met1 ( 1474530 109310 ) M1M2_PR
      NEW met1 ( 1475450 23290 ) M1M2_PR
      NEW li1 ( 1463950 109310 ) L1M1_PR
      NEW li1 ( 1475450 23290 ) L1M1_PR ;
    - _00015_ ( _25233_ Y ) ( _42671_ D ) + USE SIGNAL
      + ROUTED met2 ( 1550890 18530 ) ( * 51340 )
      NEW met2 ( 1550430 51340 ) ( * 95710 )
      NEW met2 ( 1550430 51340 ) ( 1550890 * )
      NEW met1 ( 1550430 95710 ) ( 1551350 * )
      NEW met1 ( 1550430 18530 ) ( 1550890 * )
      NEW met1 ( 1550430 95710 ) M1M2_PR
      NEW met1 ( 1550890 18530 ) M1M2_PR
      NEW li1 ( 1551350 95710 ) L1M1_PR
      NEW li1 ( 1550430 18530 ) L1M1_PR ;
    - _00034_ ( _25711_ X ) ( _42527_ D ) + USE SIGNAL
      + ROUTED met2 ( 413310 791010 ) ( * 792030 )
      NEW met2 ( 386170 785570 ) ( * 791010 )
      NEW met1 ( 413310 792030 ) ( 414230 * )
      NEW met1 ( 386170 791010 ) ( 413310 * )
      NEW met1 ( 362250 785570 ) ( 386170 * )
      NEW met1 ( 413310 792030 ) M1M2_PR
      NEW met1 ( 413310 791010 ) M1M2_PR
      NEW met1 ( 386170 791010 ) M1M2_PR
      NEW met1 ( 386170 785570 ) M1M2_PR
      NEW li1 ( 414230 792030 ) L1M1_PR
      NEW li1 ( 362250 785570 ) L1M1_PR ;
    - _00042_ ( _25703_ X ) ( _42535_ D ) + USE SIGNAL
      + ROUTED met3 ( 449190 793220 ) ( 541650 * )
      NEW met2 ( 541650 784550 ) ( * 793220 )
      NEW met2 ( 449190 793220 ) ( * 812090 )
      NEW met2 ( 541650 793220 ) M2M3_PR
      NEW met2 ( 449190 793220 ) M2M3_PR
      NEW met1 ( 449190 812090 ) M1M2_PR
      NEW met1 ( 541650 784550 ) M1M2_PR
      NEW li1 ( 449190 812090 ) L1M1_PR
      NEW li1 ( 541650 784550 ) L1M1_PR ;
    - _00045_ ( _25701_ X ) ( _42537_ D ) + USE SIGNAL
      + ROUTED met2 ( 532910 784550 ) ( * 786590 )
      NEW met1 ( 491510 786590 ) ( * 786930 )
      NEW met1 ( 488750 786590 ) ( * 786930 )
      NEW met1 ( 488750 786930 ) ( 491510 * )
      NEW met1 ( 491510 786590 ) ( 532910 * )
      NEW met1 ( 482770 786590 ) ( 488750 * )
      NEW met1 ( 532910 784550 ) ( 533890 * )
      NEW met1 ( 532910 786590 ) M1M2_PR
      NEW met1 ( 532910 784550 ) M1M2_PR
      NEW li1 ( 482770 786590 ) L1M1_PR
      NEW li1 ( 533890 784550 ) L1M1_PR ;
    - _00052_ ( _25694_ X ) ( _42544_ D ) + USE SIGNAL
      + ROUTED met2 ( 647450 785230 ) ( * 819230 )
      NEW met2 ( 609730 819230 ) ( * 825690 )
      NEW met2 ( 578910 819230 ) ( * 825350 )
      NEW met1 ( 605130 825350 ) ( * 825690 )
      NEW met1 ( 605130 825690 ) ( 609730 * )
      NEW met1 ( 578910 825350 ) ( 605130 * )
      NEW met1 ( 609730 819230 ) ( 647450 * )
      NEW met1 ( 567410 819230 ) ( 578910 * )
      NEW met1 ( 647450 785230 ) ( 650530 * )
      NEW met1 ( 609730 825690 ) M1M2_PR
      NEW met1 ( 578910 825350 ) M1M2_PR
      NEW met1 ( 647450 819230 ) M1M2_PR
      NEW met1 ( 609730 819230 ) M1M2_PR
      NEW met1 ( 578910 819230 ) M1M2_PR
      NEW met1 ( 647450 785230 ) M1M2_PR
      NEW li1 ( 567410 819230 ) L1M1_PR
      NEW li1 ( 650530 785230 ) L1M1_PR ;
    - _00061_ ( _25715_ X ) ( rebuffer2247 A ) + USE SIGNAL
      + ROUTED met3 ( 362250 785060 ) ( 389850 * )
      NEW met2 ( 389850 784550 ) ( * 785060 )
      NEW met2 ( 362250 783870 ) ( * 785060 )
      NEW met1 ( 389850 784550 ) ( 392150 * )
      NEW met1 ( 304350 783870 ) ( 362250 * )
      NEW met2 ( 389850 785060 ) M2M3_PR
      NEW met2 ( 362250 785060 ) M2M3_PR
      NEW met1 ( 389850 784550 ) M1M2_PR
      NEW met1 ( 362250 783870 ) M1M2_PR
      NEW li1 ( 392150 784550 ) L1M1_PR
      NEW li1 ( 304350 783870 ) L1M1_PR ;
    - _00062_ ( _25714_ X ) ( _42524_ D ) + USE SIGNAL
      + ROUTED met3 ( 324990 791860 ) ( 353510 * )
      NEW met2 ( 353510 791860 ) ( * 792030 )
      NEW met2 ( 324990 785570 ) ( * 791860 )
      NEW met1 ( 399970 792370 ) ( * 792710 )
      NEW met1 ( 371450 792030 ) ( * 792370 )
      NEW met1 ( 399970 792710 ) ( 402270 * )
      NEW met1 ( 371450 792370 ) ( 399970 * )
      NEW met1 ( 353510 792030 ) ( 371450 * )
      NEW met1 ( 320850 785570 ) ( 324990 * )
      NEW met2 ( 353510 791860 ) M2M3_PR
      NEW met2 ( 324990 791860 ) M2M3_PR
      NEW met1 ( 353510 792030 ) M1M2_PR
      NEW met1 ( 324990 785570 ) M1M2_PR
      NEW li1 ( 402270 792710 ) L1M1_PR
      NEW li1 ( 320850 785570 ) L1M1_PR ;
    - _00106_ ( _25641_ X ) ( _42599_ D ) + USE SIGNAL
      + ROUTED met4 ( 510140 927180 ) ( * 929220 )
      NEW met3 ( 520260 928540 ) ( * 929220 )
      NEW met3 ( 510140 929220 ) ( 520260 * )
      NEW met3 ( 520260 928540 ) ( 544870 * )
      NEW met3 ( 468050 927180 ) ( 468675 * )
      NEW met3 ( 469305 927180 ) ( 510140 * )
      NEW met2 ( 544870 928540 ) ( * 930750 )
      NEW met2 ( 468050 927180 ) ( * 928030 )
      NEW met1 ( 544870 930750 ) ( 547690 * )
      NEW met1 ( 461610 928030 ) ( 468050 * )
      NEW met3 ( 510140 929220 ) M3M4_PR
      NEW met3 ( 510140 927180 ) M3M4_PR
      NEW met2 ( 544870 928540 ) M2M3_PR
      NEW met2 ( 468050 927180 ) M2M3_PR
      NEW met1 ( 544870 930750 ) M1M2_PR
      NEW met1 ( 468050 928030 ) M1M2_PR
      NEW li1 ( 547690 930750 ) L1M1_PR
      NEW li1 ( 461610 928030 ) L1M1_PR
      NEW met3 ( 468675 927180 ) M3M4_PR_R
      NEW met3 ( 469305 927180 ) M3M4_PR_R
      NEW met4 ( 468675 927180 ) ( 469305 * ) ;
    - _00145_ ( _25604_ X ) ( _42637_ D ) + USE SIGNAL
      + ROUTED met4 ( 1239700 925140 ) ( * 927860 )
      NEW met3 ( 1233030 925140 ) ( * 925820 )
      NEW met3 ( 1239700 927860 ) ( 1273050 * )
      NEW met3 ( 1214630 925820 ) ( 1233030 * )
      NEW met3 ( 1233030 925140 ) ( 1239700 * )
      NEW met2 ( 1273050 927860 ) ( * 931090 )
      NEW met2 ( 1214630 917150 ) ( * 925820 )
      NEW met1 ( 1279490 930750 ) ( * 931090 )
      NEW met1 ( 1273050 931090 ) ( 1279490 * )
      NEW met1 ( 1279490 930750 ) ( 1292890 * )
      NEW met1 ( 1213250 917150 ) ( 1214630 * )
      NEW met3 ( 1239700 927860 ) M3M4_PR
      NEW met3 ( 1239700 925140 ) M3M4_PR
      NEW met2 ( 1273050 927860 ) M2M3_PR
      NEW met2 ( 1214630 925820 ) M2M3_PR
      NEW met1 ( 1273050 931090 ) M1M2_PR
      NEW met1 ( 1214630 917150 ) M1M2_PR
      NEW li1 ( 1292890 930750 ) L1M1_PR
      NEW li1 ( 1213250 917150 ) L1M1_PR ;
    - _00149_ ( _25600_ X ) ( _42641_ D ) + USE SIGNAL
      + ROUTED met4 ( 1294900 925140 ) ( * 927860 )
      NEW met3 ( 1267300 925140 ) ( * 925820 )
      NEW met3 ( 1264540 925140 ) ( * 925820 )
      NEW met3 ( 1294900 927860 ) ( 1315830 * )
      NEW met3 ( 1264540 925820 ) ( 1267300 * )
      NEW met3 ( 1267300 925140 ) ( 1294900 * )
      NEW met3 ( 1248210 925140 ) ( 1248835 * )
      NEW met3 ( 1249465 925140 ) ( 1264540 * )
      NEW met2 ( 1315830 927860 ) ( * 930750 )
      NEW met2 ( 1248210 910010 ) ( * 925140 )
      NEW met1 ( 1315830 930750 ) ( 1319570 * )
      NEW met3 ( 1294900 927860 ) M3M4_PR
      NEW met3 ( 1294900 925140 ) M3M4_PR
      NEW met2 ( 1315830 927860 ) M2M3_PR
      NEW met2 ( 1248210 925140 ) M2M3_PR
      NEW met1 ( 1315830 930750 ) M1M2_PR
      NEW met1 ( 1248210 910010 ) M1M2_PR
      NEW li1 ( 1319570 930750 ) L1M1_PR
      NEW li1 ( 1248210 910010 ) L1M1_PR
      NEW met3 ( 1248835 925140 ) M3M4_PR_R
      NEW met3 ( 1249465 925140 ) M3M4_PR_R
      NEW met4 ( 1248835 925140 ) ( 1249465 * ) ;
    - _00153_ ( _26125_ X ) ( _42644_ D ) + USE SIGNAL
      + ROUTED met3 ( 1255570 923780 ) ( 1343890 * )
      NEW met2 ( 1343890 923780 ) ( * 931090 )
      NEW met2 ( 1255570 923270 ) ( * 923780 )
      NEW met1 ( 1343890 931090 ) ( 1360910 * )
      NEW met2 ( 1343890 923780 ) M2M3_PR
      NEW met2 ( 1255570 923780 ) M2M3_PR
      NEW met1 ( 1343890 931090 ) M1M2_PR
      NEW met1 ( 1255570 923270 ) M1M2_PR
      NEW li1 ( 1360910 931090 ) L1M1_PR
      NEW li1 ( 1255570 923270 ) L1M1_PR ;
    - _00889_ ( u_dec0.u_sram web0 ) ( _27167_ Y ) ( _42087_ D ) ( rebuffer567 A ) ( rebuffer566 A ) + USE SIGNAL
      + ROUTED met4 ( 1860700 417180 ) ( * 566780 )
      NEW met3 ( 1860700 416500 ) ( * 417180 )
      NEW met3 ( 1860700 566780 ) ( 1865990 * )
      NEW met3 ( 1860700 416500 ) ( 1860930 * )
      NEW met3 ( 1869670 385220 ) ( 1871050 * )
      NEW met2 ( 1869670 385220 ) ( * 415650 )
      NEW met2 ( 1869670 379610 ) ( * 385220 )
      NEW met2 ( 1865990 566780 ) ( * 566950 )
      NEW met2 ( 1860930 416500 ) ( * 416670 )
      NEW met2 ( 1860930 415650 ) ( * 416500 )
      NEW met1 ( 1859550 416670 ) ( 1860930 * )
      NEW met1 ( 1868025 415650 ) ( 1869670 * )
      NEW met1 ( 1860930 415650 ) ( 1868025 * )
      NEW met1 ( 1867625 379610 ) ( 1869670 * )
      NEW met3 ( 1860700 566780 ) M3M4_PR
      NEW met3 ( 1860700 417180 ) M3M4_PR
      NEW met2 ( 1865990 566780 ) M2M3_PR
      NEW met2 ( 1860930 416500 ) M2M3_PR
      NEW met2 ( 1869670 385220 ) M2M3_PR
      NEW met1 ( 1865990 566950 ) M1M2_PR
      NEW met1 ( 1860930 416670 ) M1M2_PR
      NEW met1 ( 1869670 415650 ) M1M2_PR
      NEW met1 ( 1860930 415650 ) M1M2_PR
      NEW met1 ( 1869670 379610 ) M1M2_PR
      NEW li1 ( 1865990 566950 ) L1M1_PR
      NEW li1 ( 1859550 416670 ) L1M1_PR
      NEW li1 ( 1868025 415650 ) L1M1_PR
      NEW li1 ( 1867625 379610 ) L1M1_PR ;
    - _01008_ ( _31527_ Y ) ( _42793_ D ) + USE SIGNAL
      + ROUTED met3 ( 1561010 556580 ) RECT ( 15 -150 330 150 ) 
      NEW met3 ( 1560780 634100 ) RECT ( 40 -150 355 150 ) 
      NEW met4 ( 1560780 556580 ) ( * 634100 )
      NEW met3 ( 1560550 634100 ) ( 1560780 * )
      NEW met3 ( 1560780 556580 ) ( 1561010 * )
      NEW met2 ( 1561010 551650 ) ( * 556580 )
      NEW met2 ( 1560550 634100 ) ( * 634270 )
      NEW met3 ( 1560780 634100 ) M3M4_PR
      NEW met3 ( 1560780 556580 ) M3M4_PR
      NEW met2 ( 1560550 634100 ) M2M3_PR
      NEW met2 ( 1561010 556580 ) M2M3_PR
      NEW met1 ( 1560550 634270 ) M1M2_PR
      NEW met1 ( 1561010 551650 ) M1M2_PR
      NEW li1 ( 1560550 634270 ) L1M1_PR
      NEW li1 ( 1561010 551650 ) L1M1_PR ;
    - _01037_ ( _39734_ X ) ( _43450_ D ) + USE SIGNAL
      + ROUTED met4 ( 1592060 704140 ) ( * 802740 )
      NEW met3 ( 1590450 802740 ) ( 1592060 * )
      NEW met3 ( 1592060 704140 ) ( 1594130 * )
      NEW met2 ( 1594130 703290 ) ( * 704140 )
      NEW met2 ( 1590450 802740 ) ( * 802910 )
      NEW met3 ( 1592060 802740 ) M3M4_PR
      NEW met3 ( 1592060 704140 ) M3M4_PR
      NEW met2 ( 1590450 802740 ) M2M3_PR
      NEW met2 ( 1594130 704140 ) M2M3_PR
      NEW met1 ( 1590450 802910 ) M1M2_PR
      NEW met1 ( 1594130 703290 ) M1M2_PR
      NEW li1 ( 1590450 802910 ) L1M1_PR
      NEW li1 ( 1594130 703290 ) L1M1_PR ;
    - _01048_ ( _38403_ A3 ) ( _29628_ A ) ( _29548_ Y ) ( _43792_ D ) + USE SIGNAL
      + ROUTED met4 ( 1773300 447100 ) ( * 585140 )
      NEW met3 ( 1773300 585140 ) ( 1776290 * )
      NEW met3 ( 1772610 447100 ) ( 1773300 * )
      NEW met2 ( 1776290 585140 ) ( * 585310 )
      NEW met2 ( 1772610 443870 ) ( * 447100 )
      NEW met2 ( 1772610 441830 ) ( * 443870 )
      NEW met1 ( 1772610 441490 ) ( * 441830 )
      NEW met1 ( 1768470 441490 ) ( * 441830 )
      NEW met1 ( 1772610 443870 ) ( 1774185 * )
      NEW met1 ( 1768470 441490 ) ( 1772610 * )
      NEW met3 ( 1773300 585140 ) M3M4_PR
      NEW met3 ( 1773300 447100 ) M3M4_PR
      NEW met2 ( 1776290 585140 ) M2M3_PR
      NEW met2 ( 1772610 447100 ) M2M3_PR
      NEW met1 ( 1776290 585310 ) M1M2_PR
      NEW met1 ( 1772610 443870 ) M1M2_PR
      NEW met1 ( 1772610 441830 ) M1M2_PR
      NEW li1 ( 1776290 585310 ) L1M1_PR
      NEW li1 ( 1774185 443870 ) L1M1_PR
      NEW li1 ( 1772610 441830 ) L1M1_PR
      NEW li1 ( 1768470 441830 ) L1M1_PR ;
    - _01054_ ( _32619_ A ) ( _32614_ Y ) ( _24657_ A3 ) ( _43376_ D ) + USE SIGNAL
      + ROUTED met3 ( 1619890 572220 ) RECT ( 15 -150 330 150 ) 
      NEW met3 ( 1619660 439620 ) RECT ( 40 -150 355 150 ) 
      NEW met4 ( 1619660 439620 ) ( * 572220 )
      NEW met3 ( 1619660 572220 ) ( 1619890 * )
      NEW met3 ( 1619430 439620 ) ( 1619660 * )
      NEW met2 ( 1624490 438430 ) ( * 439450 )
      NEW met2 ( 1619890 572220 ) ( * 572730 )
      NEW met2 ( 1619430 439450 ) ( * 439620 )
      NEW met2 ( 1619430 438430 ) ( * 439450 )
      NEW met1 ( 1619430 439450 ) ( 1619890 * )
      NEW met1 ( 1622895 438430 ) ( 1624490 * )
      NEW met1 ( 1619430 438430 ) ( 1622895 * )
      NEW met3 ( 1619660 572220 ) M3M4_PR
      NEW met3 ( 1619660 439620 ) M3M4_PR
      NEW met2 ( 1619890 572220 ) M2M3_PR
      NEW met2 ( 1619430 439620 ) M2M3_PR
      NEW met1 ( 1619890 572730 ) M1M2_PR
      NEW met1 ( 1624490 439450 ) M1M2_PR
      NEW met1 ( 1619430 439450 ) M1M2_PR
      NEW met1 ( 1624490 438430 ) M1M2_PR
      NEW met1 ( 1619430 438430 ) M1M2_PR
      NEW li1 ( 1619890 572730 ) L1M1_PR
      NEW li1 ( 1624490 439450 ) L1M1_PR
      NEW li1 ( 1619890 439450 ) L1M1_PR
      NEW li1 ( 1622895 438430 ) L1M1_PR ;
END NETS
END DESIGN
