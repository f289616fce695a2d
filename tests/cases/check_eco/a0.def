# Written by make_cases.py: the A0 layout of the ECO check cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 1100 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 1100 BY 1 STEP 54 0 ;
COMPONENTS 120 ;
    - u_sram\[0\].u_macro fakeram_256x64 + FIXED ( 5000 12000 ) N ;
    - u_sram\[1\].u_macro fakeram_256x64 + FIXED ( 30000 12000 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 540 ) N ;
    - u_logic_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_logic_1 INVx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - u_logic_2 NAND2x1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - u_logic_3 AO21x1_ASAP7_75t_R + PLACED ( 5940 540 ) N ;
    - u_logic_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 540 ) N ;
    - u_logic_5 BUFx2_ASAP7_75t_R + PLACED ( 9180 540 ) N ;
    - u_logic_6 INVx1_ASAP7_75t_R + PLACED ( 10800 540 ) N ;
    - u_logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 12420 540 ) N ;
    - u_logic_8 AO21x1_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
    - u_logic_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 540 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 540 810 ) FS ;
    - u_logic_10 BUFx2_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_logic_11 INVx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - u_logic_12 NAND2x1_ASAP7_75t_R + PLACED ( 4320 810 ) FS ;
    - u_logic_13 AO21x1_ASAP7_75t_R + PLACED ( 5940 810 ) FS ;
    - u_logic_14 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 810 ) FS ;
    - u_logic_15 BUFx2_ASAP7_75t_R + PLACED ( 9180 810 ) FS ;
    - u_logic_16 INVx1_ASAP7_75t_R + PLACED ( 10800 810 ) FS ;
    - u_logic_17 NAND2x1_ASAP7_75t_R + PLACED ( 12420 810 ) FS ;
    - u_logic_18 AO21x1_ASAP7_75t_R + PLACED ( 14040 810 ) FS ;
    - u_logic_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 810 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
    - u_logic_20 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic_21 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_logic_22 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - u_logic_23 AO21x1_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
    - u_logic_24 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1080 ) N ;
    - u_logic_25 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - u_logic_26 INVx1_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
    - u_logic_27 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - u_logic_28 AO21x1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
    - u_logic_29 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1080 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 540 1350 ) FS ;
    - u_logic_30 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_logic_31 INVx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - u_logic_32 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
    - u_logic_33 AO21x1_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
    - u_logic_34 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1350 ) FS ;
    - u_logic_35 BUFx2_ASAP7_75t_R + PLACED ( 9180 1350 ) FS ;
    - u_logic_36 INVx1_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
    - u_logic_37 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1350 ) FS ;
    - u_logic_38 AO21x1_ASAP7_75t_R + PLACED ( 14040 1350 ) FS ;
    - u_logic_39 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1350 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 540 1620 ) N ;
    - u_logic_40 BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_logic_41 INVx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
    - u_logic_42 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
    - u_logic_43 AO21x1_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
    - u_logic_44 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1620 ) N ;
    - u_logic_45 BUFx2_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
    - u_logic_46 INVx1_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
    - u_logic_47 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1620 ) N ;
    - u_logic_48 AO21x1_ASAP7_75t_R + PLACED ( 14040 1620 ) N ;
    - u_logic_49 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1620 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 540 1890 ) FS ;
    - u_logic_50 BUFx2_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_logic_51 INVx1_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
    - u_logic_52 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
    - u_logic_53 AO21x1_ASAP7_75t_R + PLACED ( 5940 1890 ) FS ;
    - u_logic_54 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 1890 ) FS ;
    - u_logic_55 BUFx2_ASAP7_75t_R + PLACED ( 9180 1890 ) FS ;
    - u_logic_56 INVx1_ASAP7_75t_R + PLACED ( 10800 1890 ) FS ;
    - u_logic_57 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1890 ) FS ;
    - u_logic_58 AO21x1_ASAP7_75t_R + PLACED ( 14040 1890 ) FS ;
    - u_logic_59 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 1890 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 540 2160 ) N ;
    - u_logic_60 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_logic_61 INVx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - u_logic_62 NAND2x1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_logic_63 AO21x1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - u_logic_64 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2160 ) N ;
    - u_logic_65 BUFx2_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
    - u_logic_66 INVx1_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
    - u_logic_67 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - u_logic_68 AO21x1_ASAP7_75t_R + PLACED ( 14040 2160 ) N ;
    - u_logic_69 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 2160 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 540 2430 ) FS ;
    - u_logic_70 BUFx2_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_logic_71 INVx1_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
    - u_logic_72 NAND2x1_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
    - u_logic_73 AO21x1_ASAP7_75t_R + PLACED ( 5940 2430 ) FS ;
    - u_logic_74 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2430 ) FS ;
    - u_logic_75 BUFx2_ASAP7_75t_R + PLACED ( 9180 2430 ) FS ;
    - u_logic_76 INVx1_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
    - u_logic_77 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2430 ) FS ;
    - u_logic_78 AO21x1_ASAP7_75t_R + PLACED ( 14040 2430 ) FS ;
    - u_logic_79 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 2430 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_L + FIXED ( 540 2700 ) N ;
    - u_logic_80 BUFx2_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_logic_81 INVx1_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
    - u_logic_82 NAND2x1_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
    - u_logic_83 AO21x1_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
    - u_logic_84 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2700 ) N ;
    - u_logic_85 BUFx2_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
    - u_logic_86 INVx1_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
    - u_logic_87 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
    - u_logic_88 AO21x1_ASAP7_75t_R + PLACED ( 14040 2700 ) N ;
    - u_logic_89 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 2700 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_L + FIXED ( 540 2970 ) FS ;
    - u_logic_90 BUFx2_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - u_logic_91 INVx1_ASAP7_75t_R + PLACED ( 2700 2970 ) FS ;
    - u_logic_92 NAND2x1_ASAP7_75t_R + PLACED ( 4320 2970 ) FS ;
    - u_logic_93 AO21x1_ASAP7_75t_R + PLACED ( 5940 2970 ) FS ;
    - u_logic_94 DFFHQNx1_ASAP7_75t_L + PLACED ( 7560 2970 ) FS ;
    - u_logic_95 BUFx2_ASAP7_75t_R + PLACED ( 9180 2970 ) FS ;
    - u_logic_96 INVx1_ASAP7_75t_R + PLACED ( 10800 2970 ) FS ;
    - u_logic_97 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2970 ) FS ;
    - u_logic_98 AO21x1_ASAP7_75t_R + PLACED ( 14040 2970 ) FS ;
    - u_logic_99 DFFHQNx1_ASAP7_75t_L + PLACED ( 15660 2970 ) FS ;
    - FILLER_10_0 FILLER_ASAP7_75t_R + PLACED ( 540 3240 ) N ;
    - FILLER_10_30 DECAPx2_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
    - FILLER_10_60 FILLER_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
    - FILLER_10_90 DECAPx2_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
    - FILLER_11_0 FILLER_ASAP7_75t_R + PLACED ( 540 3510 ) FS ;
    - FILLER_11_30 DECAPx2_ASAP7_75t_R + PLACED ( 2160 3510 ) FS ;
    - FILLER_11_60 FILLER_ASAP7_75t_R + PLACED ( 3780 3510 ) FS ;
    - FILLER_11_90 DECAPx2_ASAP7_75t_R + PLACED ( 5400 3510 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 810 ) ( 59460 810 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1350 ) ( 59460 1350 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1890 ) ( 59460 1890 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2430 ) ( 59460 2430 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2970 ) ( 59460 2970 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3510 ) ( 59460 3510 )
      NEW M3 936 + SHAPE STRIPE ( 20000 540 ) ( 20000 59460 )
      NEW M3 936 + SHAPE STRIPE ( 44000 540 ) ( 44000 59460 )
      ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 59460 540 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1080 ) ( 59460 1080 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 1620 ) ( 59460 1620 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2160 ) ( 59460 2160 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 2700 ) ( 59460 2700 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3240 ) ( 59460 3240 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 540 3780 ) ( 59460 3780 )
      NEW M3 936 + SHAPE STRIPE ( 24000 540 ) ( 24000 59460 )
      NEW M3 936 + SHAPE STRIPE ( 48000 540 ) ( 48000 59460 )
      ;
END SPECIALNETS
END DESIGN
