# ============================================================================
# floorplan_bad.def
# Placed design with one fault per floorplan check
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN biwa_cac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2310000 1030000 ) ;
ROW ROW_0 CoreSite 300000 300000 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 300000 303780 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 300000 307560 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 300000 311340 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 300000 315120 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 300000 318900 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 300000 322680 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 300000 326460 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 300000 330240 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 300000 334020 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 300000 337800 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 300000 341580 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 300000 345360 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 300000 349140 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 300000 352920 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 300000 356700 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 300000 360480 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 300000 364260 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 300000 368040 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 300000 371820 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 300000 375600 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 300000 379380 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 300000 383160 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 300000 386940 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 300000 390720 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 300000 394500 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 300000 398280 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 300000 402060 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 300000 405840 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 300000 409620 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 300000 413400 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 300000 417180 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 300000 420960 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 300000 424740 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 300000 428520 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 300000 432300 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 300000 436080 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 300000 439860 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 300000 443640 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 300000 447420 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 300000 451200 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 300000 454980 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 300000 458760 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 300000 462540 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 300000 466320 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 300000 470100 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 300000 473880 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 300000 477660 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 300000 481440 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 300000 485220 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 300000 489000 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 300000 492780 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 300000 496560 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 300000 500340 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 300000 504120 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 300000 507900 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 300000 511680 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 300000 515460 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 300000 519240 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 300000 523020 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 300000 526800 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 300000 530580 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 300000 534360 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 300000 538140 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 300000 541920 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 300000 545700 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 300000 549480 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 300000 553260 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 300000 557040 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 300000 560820 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 300000 564600 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 300000 568380 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 300000 572160 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 300000 575940 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 300000 579720 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 300000 583500 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 300000 587280 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 300000 591060 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 300000 594840 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 300000 598620 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 300000 602400 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 300000 606180 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 300000 609960 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 300000 613740 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 300000 617520 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 300000 621300 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 300000 625080 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 300000 628860 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 300000 632640 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 300000 636420 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 300000 640200 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 300000 643980 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 300000 647760 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 300000 651540 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 300000 655320 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 300000 659100 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 300000 662880 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 300000 666660 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 300000 670440 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 300000 674220 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 300000 678000 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 300000 681780 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 300000 685560 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 300000 689340 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 300000 693120 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 300000 696900 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 300000 700680 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 300000 704460 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 300000 708240 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 300000 712020 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 300000 715800 N DO 3557 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 300000 719580 FS DO 3557 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 300000 723360 N DO 3557 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_core/u_datapath/u_lane0/acc_i0/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 310000 300000 ) FS ;
    - u_core/u_datapath/u_lane1/acc_i1/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1294530 300000 ) N ;
    - u_core/u_datapath/u_params/param/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 310000 608360 ) N ;
    - u_core/u_datapath/u_decoupler/coef/u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1212880 608360 ) N ;
    - u_pad_scan_in sg13g2_IOPadIn + FIXED ( 700000 850000 ) S ;
    - u_pad_scan_out sg13g2_IOPadOut30mA + FIXED ( 1500000 850000 ) S ;
    - u_pad_test_mode sg13g2_IOPadIn + FIXED ( 600000 850000 ) S ;
    - u_core/u_adc/frame_reg sg13g2_sdfrbp_1 + PLACED ( 900000 500000 ) N ;
    - u_core/u_heater/word_reg sg13g2_sdfrbp_1 + PLACED ( 1000000 500000 ) N ;
    - u_core/u_host_tx/byte_reg sg13g2_sdfrbp_1 + PLACED ( 1100000 500000 ) N ;
    - scan_buffer_0 sg13g2_buf_1 + PLACED ( 950000 438970 ) N ;
END COMPONENTS
PINS 11 ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 1150000 30000 ) N ;
    - adc0_data[0] + NET adc0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 600000 30000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 1150000 1000000 ) N ;
    - dac_data[0] + NET dac_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 1300000 1000000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 740000 1000000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 1540000 1000000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 640000 1000000 ) N ;
    - host_rx_data[0] + NET host_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 30000 500000 ) N ;
    - host_tx_data[0] + NET host_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 30000 600000 ) N ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 400000 30000 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT + LAYER Metal5 ( -500 -500 ) ( 500 500 ) + FIXED ( 500000 30000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 300000 300000 ) ( 2007360 * )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 700000 300000 ) ( * 727140 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 300000 500000 ) ( 2007360 * )
      NEW Metal5 2000 + SHAPE STRIPE ( 300000 520000 ) ( 2007360 * ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 300000 303780 ) ( 2007360 * )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 710000 300000 ) ( * 727140 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 300000 510000 ) ( 2007360 * ) ;
END SPECIALNETS
NETS 9 ;
    - scan_in ( PIN scan_in ) ( u_pad_scan_in pad ) + USE SIGNAL ;
    - scan_in_core ( u_pad_scan_in p2c ) ( u_core/u_adc/frame_reg SCD ) + USE SIGNAL
      + ROUTED Metal2 ( 740000 700000 ) ( * 500000 ) NEW Metal3 ( 740000 500000 ) ( 900000 * ) ;
    - frame ( u_core/u_adc/frame_reg Q ) ( scan_buffer_0 A ) + USE SIGNAL ;
    - frame_scan ( scan_buffer_0 X ) ( u_core/u_heater/word_reg SCD ) + USE SIGNAL
      + ROUTED TopMetal1 ( 950000 500000 ) ( 1000000 * ) ;
    - word ( u_core/u_heater/word_reg Q ) ( u_pad_scan_out c2p ) + USE SIGNAL ;
    - byte_scan ( u_core/u_host_tx/byte_reg SCD ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( u_pad_scan_out pad ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_pad_test_mode pad ) + USE SIGNAL ;
    - test_mode_core ( u_pad_test_mode p2c ) + USE SIGNAL ;
END NETS
END DESIGN
