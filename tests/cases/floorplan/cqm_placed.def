VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90288 56430 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 18360 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 18630 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18900 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 19170 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 19440 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 19710 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19980 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 20250 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 20520 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 20790 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 21060 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 21330 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 21600 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21870 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 22140 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 22410 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 22680 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22950 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 23220 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 23490 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 23760 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 24030 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 24300 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 24570 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24840 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 25110 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 25380 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 25650 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25920 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 26190 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 26460 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 26730 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 27000 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 27270 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 27540 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27810 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 28080 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 28350 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 28620 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28890 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 29160 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 29430 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 29700 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29970 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 2160 30240 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 2160 30510 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 2160 30780 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 2160 31050 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 2160 31320 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 2160 31590 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 2160 31860 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 2160 32130 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 2160 32400 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 2160 32670 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 2160 32940 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 2160 33210 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 2160 33480 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 2160 33750 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 2160 34020 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 2160 34290 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 2160 34560 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 2160 34830 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 2160 35100 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 2160 35370 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 2160 35640 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 2160 35910 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 2160 36180 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 2160 36450 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 2160 36720 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 2160 36990 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 2160 37260 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 2160 37530 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 2160 37800 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 2160 38070 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 2160 38340 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 2160 38610 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 2160 38880 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 2160 39150 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 2160 39420 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 2160 39690 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 2160 39960 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 2160 40230 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 2160 40500 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 2160 40770 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 2160 41040 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 2160 41310 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 2160 41580 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 2160 41850 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 2160 42120 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 2160 42390 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 2160 42660 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 2160 42930 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 2160 43200 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 2160 43470 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 2160 43740 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 2160 44010 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 2160 44280 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 2160 44550 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 2160 44820 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 2160 45090 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 2160 45360 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 2160 45630 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 2160 45900 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 2160 46170 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 2160 46440 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 2160 46710 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 2160 46980 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 2160 47250 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 2160 47520 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 2160 47790 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 2160 48060 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 2160 48330 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 2160 48600 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 2160 48870 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 2160 49140 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 2160 49410 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 2160 49680 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 2160 49950 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 2160 50220 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 2160 50490 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 2160 50760 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 2160 51030 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 2160 51570 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 2160 51840 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 2160 52110 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 2160 52380 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 2160 52650 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 2160 52920 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 2160 53190 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 2160 53460 N DO 1544 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 2160 53730 FS DO 1544 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 2160 54000 N DO 1544 BY 1 STEP 54 0 ;
TRACKS Y 16 DO 882 STEP 64 LAYER M6 ;
TRACKS X 12 DO 1881 STEP 48 LAYER M6 ;
TRACKS X 16 DO 1411 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 882 STEP 64 LAYER M7 ;
COMPONENTS 60 ;
    - u_history.u_bank0.u_regfile fakeregfile_128x64 + FIXED ( 2160 2160 ) FN ;
    - u_history.u_bank1.u_regfile fakeregfile_128x64 + FIXED ( 12520 2160 ) N ;
    - u_history.u_bank2.u_regfile fakeregfile_128x64 + FIXED ( 22880 2160 ) FN ;
    - u_history.u_bank3.u_regfile fakeregfile_128x64 + FIXED ( 33240 2160 ) FN ;
    - u_history.u_bank4.u_regfile fakeregfile_128x64 + FIXED ( 46096 2160 ) N ;
    - u_history.u_bank5.u_regfile fakeregfile_128x64 + FIXED ( 56456 2160 ) N ;
    - u_history.u_bank6.u_regfile fakeregfile_128x64 + FIXED ( 66816 2160 ) FN ;
    - u_history.u_bank7.u_regfile fakeregfile_128x64 + FIXED ( 77176 2160 ) N ;
    - u_counter_bank.count\[0\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10260 38070 ) N ;
    - u_counter_bank.count\[1\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14580 38070 ) N ;
    - u_counter_bank.count\[2\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18900 38070 ) N ;
    - u_counter_bank.count\[3\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 23220 38070 ) N ;
    - u_counter_bank.count\[4\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 27540 38070 ) N ;
    - u_counter_bank.count\[5\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 31860 38070 ) N ;
    - u_counter_bank.count\[6\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10260 40770 ) N ;
    - u_counter_bank.count\[7\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14580 40770 ) N ;
    - u_counter_bank.count\[8\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18900 40770 ) N ;
    - u_counter_bank.count\[9\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 23220 40770 ) N ;
    - u_counter_bank.count\[10\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 27540 40770 ) N ;
    - u_counter_bank.count\[11\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 31860 40770 ) N ;
    - u_counter_bank.count\[12\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10260 43470 ) N ;
    - u_counter_bank.count\[13\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14580 43470 ) N ;
    - u_counter_bank.count\[14\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18900 43470 ) N ;
    - u_counter_bank.count\[15\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 23220 43470 ) N ;
    - u_counter_bank.count\[16\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 27540 43470 ) N ;
    - u_counter_bank.count\[17\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 31860 43470 ) N ;
    - u_counter_bank.count\[18\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 10260 46170 ) N ;
    - u_counter_bank.count\[19\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 14580 46170 ) N ;
    - u_counter_bank.count\[20\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 18900 46170 ) N ;
    - u_counter_bank.count\[21\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 23220 46170 ) N ;
    - u_counter_bank.count\[22\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 27540 46170 ) N ;
    - u_counter_bank.count\[23\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 31860 46170 ) N ;
    - u_counter_bank.count\[24\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 48060 38070 ) N ;
    - u_counter_bank.count\[25\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 52380 38070 ) N ;
    - u_counter_bank.count\[26\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 56700 38070 ) N ;
    - u_counter_bank.count\[27\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 61020 38070 ) N ;
    - u_counter_bank.count\[28\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65340 38070 ) N ;
    - u_counter_bank.count\[29\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 69660 38070 ) N ;
    - u_counter_bank.count\[30\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 48060 40770 ) N ;
    - u_counter_bank.count\[31\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 52380 40770 ) N ;
    - u_counter_bank.count\[32\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 56700 40770 ) N ;
    - u_counter_bank.count\[33\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 61020 40770 ) N ;
    - u_counter_bank.count\[34\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65340 40770 ) N ;
    - u_counter_bank.count\[35\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 69660 40770 ) N ;
    - u_counter_bank.count\[36\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 48060 43470 ) N ;
    - u_counter_bank.count\[37\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 52380 43470 ) N ;
    - u_counter_bank.count\[38\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 56700 43470 ) N ;
    - u_counter_bank.count\[39\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 61020 43470 ) N ;
    - u_counter_bank.count\[40\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65340 43470 ) N ;
    - u_counter_bank.count\[41\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 69660 43470 ) N ;
    - u_counter_bank.count\[42\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 48060 46170 ) N ;
    - u_counter_bank.count\[43\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 52380 46170 ) N ;
    - u_counter_bank.count\[44\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 56700 46170 ) N ;
    - u_counter_bank.count\[45\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 61020 46170 ) N ;
    - u_counter_bank.count\[46\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 65340 46170 ) N ;
    - u_counter_bank.count\[47\]\[0\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_R + PLACED ( 69660 46170 ) N ;
    - u_core_reset_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2322 40770 ) N ;
    - u_core_reset_sync.rst_n_out$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3942 40770 ) N ;
    - u_cfg_reset_sync.first_stage$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2322 43470 ) N ;
    - u_cfg_reset_sync.rst_n_out$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3942 43470 ) N ;
END COMPONENTS
PINS 50 ;
    - grant_valid + NET grant_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 56388 ) N ;
    - grant_ready + NET grant_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 15840 56388 ) N ;
    - grant_data[0] + NET grant_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 19680 56388 ) N ;
    - grant_data[1] + NET grant_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23520 56388 ) N ;
    - grant_data[2] + NET grant_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27360 56388 ) N ;
    - grant_data[3] + NET grant_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31200 56388 ) N ;
    - elig_queue[0] + NET elig_queue[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35040 56388 ) N ;
    - elig_queue[1] + NET elig_queue[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 38880 56388 ) N ;
    - elig_queue[2] + NET elig_queue[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 42720 56388 ) N ;
    - elig_queue[3] + NET elig_queue[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 46560 56388 ) N ;
    - elig_port[0] + NET elig_port[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50400 56388 ) N ;
    - elig_port[1] + NET elig_port[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 54240 56388 ) N ;
    - release_valid + NET release_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 58080 56388 ) N ;
    - release_ready + NET release_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 61920 56388 ) N ;
    - release_data[0] + NET release_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 65760 56388 ) N ;
    - release_data[1] + NET release_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 69600 56388 ) N ;
    - cpl_valid + NET cpl_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - cpl_ready + NET cpl_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41920 42 ) N ;
    - cpl_port[0] + NET cpl_port[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 43840 42 ) N ;
    - cpl_port[1] + NET cpl_port[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45760 42 ) N ;
    - credit_valid + NET credit_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 47680 42 ) N ;
    - credit_ready + NET credit_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49600 42 ) N ;
    - credit_pool[0] + NET credit_pool[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 51520 42 ) N ;
    - credit_pool[1] + NET credit_pool[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 53440 42 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 36768 ) N ;
    - cfg_rst_n + NET cfg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 37536 ) N ;
    - cfg_phase + NET cfg_phase + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 38304 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39072 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 39840 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40608 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 41376 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 42144 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 42912 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 43680 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 44448 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 45216 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 45984 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 46752 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 47520 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 48288 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49056 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 49824 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 50592 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 51360 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 52128 ) N ;
    - s_axi_rdata[0] + NET s_axi_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 52896 ) N ;
    - s_axi_rdata[1] + NET s_axi_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 53664 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
BLOCKAGES 14 ;
    - LAYER M6 RECT ( 0 3824 ) ( 90288 6384 ) ;
    - LAYER M6 RECT ( 0 14064 ) ( 90288 16624 ) ;
    - LAYER M6 RECT ( 0 24304 ) ( 90288 26864 ) ;
    - LAYER M6 RECT ( 0 34544 ) ( 90288 37104 ) ;
    - LAYER M6 RECT ( 0 44784 ) ( 90288 47344 ) ;
    - LAYER M7 RECT ( 4080 0 ) ( 6640 56430 ) ;
    - LAYER M7 RECT ( 14320 0 ) ( 16880 56430 ) ;
    - LAYER M7 RECT ( 24560 0 ) ( 27120 56430 ) ;
    - LAYER M7 RECT ( 34800 0 ) ( 37360 56430 ) ;
    - LAYER M7 RECT ( 45040 0 ) ( 47600 56430 ) ;
    - LAYER M7 RECT ( 55280 0 ) ( 57840 56430 ) ;
    - LAYER M7 RECT ( 65520 0 ) ( 68080 56430 ) ;
    - LAYER M7 RECT ( 75760 0 ) ( 78320 56430 ) ;
    - LAYER M7 RECT ( 86000 0 ) ( 88560 56430 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 90288 20000 )
      NEW M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 56430 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 90288 30000 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 56430 ) ;
END SPECIALNETS
NETS 90 ;
    - core_clk ( PIN core_clk ) ( u_counter_bank.count\[0\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[1\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[2\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[3\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[4\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[5\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[6\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[7\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[8\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[9\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[10\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[11\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[12\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[13\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[14\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[15\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[16\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[17\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[18\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[19\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[20\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[21\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[22\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[23\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[24\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[25\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[26\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[27\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[28\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[29\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[30\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[31\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[32\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[33\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[34\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[35\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[36\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[37\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[38\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[39\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[40\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[41\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[42\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[43\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[44\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[45\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[46\]\[0\]$_SDFF_PP0_ CLK ) ( u_counter_bank.count\[47\]\[0\]$_SDFF_PP0_ CLK ) ( u_core_reset_sync.first_stage$_DFF_P_ CLK ) ( u_core_reset_sync.rst_n_out$_DFF_P_ CLK ) ( u_cfg_reset_sync.first_stage$_DFF_P_ CLK ) ( u_cfg_reset_sync.rst_n_out$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_counter_bank.count\[0\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[1\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[2\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[3\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[4\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[5\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[6\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[7\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[8\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[9\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[10\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[11\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[12\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[13\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[14\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[15\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[16\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[17\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[18\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[19\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[20\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[21\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[22\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[23\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[24\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[25\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[26\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[27\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[28\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[29\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[30\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[31\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[32\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[33\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[34\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[35\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[36\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[37\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[38\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[39\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[40\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[41\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[42\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[43\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[44\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[45\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[46\]\[0\]$_SDFF_PP0_ SE ) ( u_counter_bank.count\[47\]\[0\]$_SDFF_PP0_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_counter_bank.count\[0\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _100_ ( u_counter_bank.count\[0\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[1\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _101_ ( u_counter_bank.count\[1\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[2\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _102_ ( u_counter_bank.count\[2\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[3\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _103_ ( u_counter_bank.count\[3\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[4\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _104_ ( u_counter_bank.count\[4\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[5\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _105_ ( u_counter_bank.count\[5\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_counter_bank.count\[6\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _106_ ( u_counter_bank.count\[6\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[7\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _107_ ( u_counter_bank.count\[7\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[8\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _108_ ( u_counter_bank.count\[8\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[9\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _109_ ( u_counter_bank.count\[9\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[10\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _110_ ( u_counter_bank.count\[10\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[11\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _111_ ( u_counter_bank.count\[11\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_counter_bank.count\[12\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _112_ ( u_counter_bank.count\[12\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[13\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _113_ ( u_counter_bank.count\[13\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[14\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _114_ ( u_counter_bank.count\[14\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[15\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _115_ ( u_counter_bank.count\[15\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[16\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _116_ ( u_counter_bank.count\[16\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[17\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _117_ ( u_counter_bank.count\[17\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_counter_bank.count\[18\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _118_ ( u_counter_bank.count\[18\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[19\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _119_ ( u_counter_bank.count\[19\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[20\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _120_ ( u_counter_bank.count\[20\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[21\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _121_ ( u_counter_bank.count\[21\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[22\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _122_ ( u_counter_bank.count\[22\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[23\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _123_ ( u_counter_bank.count\[23\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_counter_bank.count\[24\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _124_ ( u_counter_bank.count\[24\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[25\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _125_ ( u_counter_bank.count\[25\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[26\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _126_ ( u_counter_bank.count\[26\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[27\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _127_ ( u_counter_bank.count\[27\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[28\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _128_ ( u_counter_bank.count\[28\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[29\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _129_ ( u_counter_bank.count\[29\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_counter_bank.count\[30\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _130_ ( u_counter_bank.count\[30\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[31\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _131_ ( u_counter_bank.count\[31\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[32\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _132_ ( u_counter_bank.count\[32\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[33\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _133_ ( u_counter_bank.count\[33\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[34\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _134_ ( u_counter_bank.count\[34\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[35\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _135_ ( u_counter_bank.count\[35\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_counter_bank.count\[36\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _136_ ( u_counter_bank.count\[36\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[37\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _137_ ( u_counter_bank.count\[37\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[38\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _138_ ( u_counter_bank.count\[38\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[39\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _139_ ( u_counter_bank.count\[39\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[40\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _140_ ( u_counter_bank.count\[40\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[41\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _141_ ( u_counter_bank.count\[41\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_counter_bank.count\[42\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _142_ ( u_counter_bank.count\[42\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[43\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _143_ ( u_counter_bank.count\[43\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[44\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _144_ ( u_counter_bank.count\[44\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[45\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _145_ ( u_counter_bank.count\[45\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[46\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _146_ ( u_counter_bank.count\[46\]\[0\]$_SDFF_PP0_ QN ) ( u_counter_bank.count\[47\]\[0\]$_SDFF_PP0_ SI ) + USE SIGNAL ;
    - _147_ ( u_counter_bank.count\[47\]\[0\]$_SDFF_PP0_ QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) ( u_core_reset_sync.first_stage$_DFF_P_ D ) + USE SIGNAL ;
    - _148_ ( u_core_reset_sync.first_stage$_DFF_P_ QN ) ( u_core_reset_sync.rst_n_out$_DFF_P_ D ) + USE SIGNAL ;
    - cfg_rst_n ( PIN cfg_rst_n ) ( u_cfg_reset_sync.first_stage$_DFF_P_ D ) + USE SIGNAL ;
    - _149_ ( u_cfg_reset_sync.first_stage$_DFF_P_ QN ) ( u_cfg_reset_sync.rst_n_out$_DFF_P_ D ) + USE SIGNAL ;
    - grant_valid ( PIN grant_valid ) + USE SIGNAL ;
    - grant_ready ( PIN grant_ready ) + USE SIGNAL ;
    - grant_data[0] ( PIN grant_data[0] ) + USE SIGNAL ;
    - grant_data[1] ( PIN grant_data[1] ) + USE SIGNAL ;
    - grant_data[2] ( PIN grant_data[2] ) + USE SIGNAL ;
    - grant_data[3] ( PIN grant_data[3] ) + USE SIGNAL ;
    - elig_queue[0] ( PIN elig_queue[0] ) + USE SIGNAL ;
    - elig_queue[1] ( PIN elig_queue[1] ) + USE SIGNAL ;
    - elig_queue[2] ( PIN elig_queue[2] ) + USE SIGNAL ;
    - elig_queue[3] ( PIN elig_queue[3] ) + USE SIGNAL ;
    - elig_port[0] ( PIN elig_port[0] ) + USE SIGNAL ;
    - elig_port[1] ( PIN elig_port[1] ) + USE SIGNAL ;
    - release_valid ( PIN release_valid ) + USE SIGNAL ;
    - release_ready ( PIN release_ready ) + USE SIGNAL ;
    - release_data[0] ( PIN release_data[0] ) + USE SIGNAL ;
    - release_data[1] ( PIN release_data[1] ) + USE SIGNAL ;
    - cpl_valid ( PIN cpl_valid ) + USE SIGNAL ;
    - cpl_ready ( PIN cpl_ready ) + USE SIGNAL ;
    - cpl_port[0] ( PIN cpl_port[0] ) + USE SIGNAL ;
    - cpl_port[1] ( PIN cpl_port[1] ) + USE SIGNAL ;
    - credit_valid ( PIN credit_valid ) + USE SIGNAL ;
    - credit_ready ( PIN credit_ready ) + USE SIGNAL ;
    - credit_pool[0] ( PIN credit_pool[0] ) + USE SIGNAL ;
    - credit_pool[1] ( PIN credit_pool[1] ) + USE SIGNAL ;
    - cfg_phase ( PIN cfg_phase ) + USE SIGNAL ;
    - s_axi_awvalid ( PIN s_axi_awvalid ) + USE SIGNAL ;
    - s_axi_rdata[0] ( PIN s_axi_rdata[0] ) + USE SIGNAL ;
    - s_axi_rdata[1] ( PIN s_axi_rdata[1] ) + USE SIGNAL ;
END NETS
END DESIGN
