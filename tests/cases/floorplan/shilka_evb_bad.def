# Written by write_shilka_evb_bad.py in this folder; edit that script instead.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN shilka_evb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2651040 1945440 ) ;
TRACKS X 0 DO 5524 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 4633 STEP 420 LAYER Metal1 ;
TRACKS X 0 DO 5524 STEP 480 LAYER Metal2 ;
TRACKS Y 0 DO 4633 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 5524 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 4633 STEP 420 LAYER Metal3 ;
TRACKS X 0 DO 5524 STEP 480 LAYER Metal4 ;
TRACKS Y 0 DO 4633 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 5524 STEP 480 LAYER Metal5 ;
TRACKS Y 0 DO 4633 STEP 420 LAYER Metal5 ;
TRACKS X 1460 DO 1163 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 853 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 663 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 486 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 374 ;
- u_group0 evb_group + FIXED ( 29760 1140720 ) N ;
- u_group1 evb_group + FIXED ( 29760 14700 ) FS ;
- u_group2 evb_group + FIXED ( 1370400 1140720 ) FN ;
- u_group3 evb_group + FIXED ( 1370400 14700 ) S ;
- band_buffer_0 sg13g2_buf_1 + PLACED ( 1200960 1134000 ) N ;
- band_buffer_1 sg13g2_buf_1 + PLACED ( 1202880 1134000 ) N ;
- band_buffer_2 sg13g2_buf_1 + PLACED ( 1204800 1134000 ) N ;
- band_buffer_3 sg13g2_buf_1 + PLACED ( 1206720 1134000 ) N ;
- band_buffer_4 sg13g2_buf_1 + PLACED ( 1208640 1134000 ) N ;
- band_buffer_5 sg13g2_buf_1 + PLACED ( 1210560 1134000 ) N ;
- band_buffer_6 sg13g2_buf_1 + PLACED ( 1212480 1134000 ) N ;
- band_buffer_7 sg13g2_buf_1 + PLACED ( 1214400 1134000 ) N ;
- band_buffer_8 sg13g2_buf_1 + PLACED ( 1216320 1134000 ) N ;
- band_buffer_9 sg13g2_buf_1 + PLACED ( 1218240 1134000 ) N ;
- band_buffer_10 sg13g2_buf_1 + PLACED ( 1220160 1134000 ) N ;
- band_buffer_11 sg13g2_buf_1 + PLACED ( 1222080 1134000 ) N ;
- band_buffer_12 sg13g2_buf_1 + PLACED ( 1224000 1134000 ) N ;
- band_buffer_13 sg13g2_buf_1 + PLACED ( 1225920 1134000 ) N ;
- band_buffer_14 sg13g2_buf_1 + PLACED ( 1227840 1134000 ) N ;
- band_buffer_15 sg13g2_buf_1 + PLACED ( 1229760 1134000 ) N ;
- band_buffer_16 sg13g2_buf_1 + PLACED ( 1231680 1134000 ) N ;
- band_buffer_17 sg13g2_buf_1 + PLACED ( 1233600 1134000 ) N ;
- band_buffer_18 sg13g2_buf_1 + PLACED ( 1235520 1134000 ) N ;
- band_buffer_19 sg13g2_buf_1 + PLACED ( 1237440 1134000 ) N ;
- band_buffer_20 sg13g2_buf_1 + PLACED ( 1239360 1134000 ) N ;
- band_buffer_21 sg13g2_buf_1 + PLACED ( 1241280 1134000 ) N ;
- band_buffer_22 sg13g2_buf_1 + PLACED ( 1243200 1134000 ) N ;
- band_buffer_23 sg13g2_buf_1 + PLACED ( 1245120 1134000 ) N ;
- band_buffer_24 sg13g2_buf_1 + PLACED ( 1247040 1134000 ) N ;
- band_buffer_25 sg13g2_buf_1 + PLACED ( 1248960 1134000 ) N ;
- band_buffer_26 sg13g2_buf_1 + PLACED ( 1250880 1134000 ) N ;
- band_buffer_27 sg13g2_buf_1 + PLACED ( 1252800 1134000 ) N ;
- band_buffer_28 sg13g2_buf_1 + PLACED ( 1254720 1134000 ) N ;
- band_buffer_29 sg13g2_buf_1 + PLACED ( 1256640 1134000 ) N ;
- band_buffer_30 sg13g2_buf_1 + PLACED ( 1258560 1134000 ) N ;
- band_buffer_31 sg13g2_buf_1 + PLACED ( 1260480 1134000 ) N ;
- band_buffer_32 sg13g2_buf_1 + PLACED ( 1262400 1134000 ) N ;
- band_buffer_33 sg13g2_buf_1 + PLACED ( 1264320 1134000 ) N ;
- band_buffer_34 sg13g2_buf_1 + PLACED ( 1266240 1134000 ) N ;
- band_buffer_35 sg13g2_buf_1 + PLACED ( 1268160 1134000 ) N ;
- band_buffer_36 sg13g2_buf_1 + PLACED ( 1270080 1134000 ) N ;
- band_buffer_37 sg13g2_buf_1 + PLACED ( 1272000 1134000 ) N ;
- band_buffer_38 sg13g2_buf_1 + PLACED ( 1273920 1134000 ) N ;
- band_buffer_39 sg13g2_buf_1 + PLACED ( 1275840 1134000 ) N ;
- band_buffer_40 sg13g2_buf_1 + PLACED ( 1277760 1134000 ) N ;
- band_buffer_41 sg13g2_buf_1 + PLACED ( 1279680 1134000 ) N ;
- band_buffer_42 sg13g2_buf_1 + PLACED ( 1281600 1134000 ) N ;
- band_buffer_43 sg13g2_buf_1 + PLACED ( 1283520 1134000 ) N ;
- band_buffer_44 sg13g2_buf_1 + PLACED ( 1285440 1134000 ) N ;
- band_buffer_45 sg13g2_buf_1 + PLACED ( 1287360 1134000 ) N ;
- band_buffer_46 sg13g2_buf_1 + PLACED ( 1289280 1134000 ) N ;
- band_buffer_47 sg13g2_buf_1 + PLACED ( 1291200 1134000 ) N ;
- band_buffer_48 sg13g2_buf_1 + PLACED ( 1293120 1134000 ) N ;
- band_buffer_49 sg13g2_buf_1 + PLACED ( 1295040 1134000 ) N ;
- band_buffer_50 sg13g2_buf_1 + PLACED ( 1296960 1134000 ) N ;
- band_buffer_51 sg13g2_buf_1 + PLACED ( 1298880 1134000 ) N ;
- band_buffer_52 sg13g2_buf_1 + PLACED ( 1300800 1134000 ) N ;
- band_buffer_53 sg13g2_buf_1 + PLACED ( 1302720 1134000 ) N ;
- band_buffer_54 sg13g2_buf_1 + PLACED ( 1304640 1134000 ) N ;
- band_buffer_55 sg13g2_buf_1 + PLACED ( 1306560 1134000 ) N ;
- band_buffer_56 sg13g2_buf_1 + PLACED ( 1308480 1134000 ) N ;
- band_buffer_57 sg13g2_buf_1 + PLACED ( 1310400 1134000 ) N ;
- band_buffer_58 sg13g2_buf_1 + PLACED ( 1312320 1134000 ) N ;
- band_buffer_59 sg13g2_buf_1 + PLACED ( 1314240 1134000 ) N ;
- band_buffer_60 sg13g2_buf_1 + PLACED ( 1316160 1134000 ) N ;
- band_buffer_61 sg13g2_buf_1 + PLACED ( 1318080 1134000 ) N ;
- band_buffer_62 sg13g2_buf_1 + PLACED ( 1320000 1134000 ) N ;
- band_buffer_63 sg13g2_buf_1 + PLACED ( 1321920 1134000 ) N ;
- band_buffer_64 sg13g2_buf_1 + PLACED ( 1323840 1134000 ) N ;
- band_buffer_65 sg13g2_buf_1 + PLACED ( 1325760 1134000 ) N ;
- band_buffer_66 sg13g2_buf_1 + PLACED ( 1327680 1134000 ) N ;
- band_buffer_67 sg13g2_buf_1 + PLACED ( 1329600 1134000 ) N ;
- band_buffer_68 sg13g2_buf_1 + PLACED ( 1331520 1134000 ) N ;
- band_buffer_69 sg13g2_buf_1 + PLACED ( 1333440 1134000 ) N ;
- band_buffer_70 sg13g2_buf_1 + PLACED ( 1335360 1134000 ) N ;
- band_buffer_71 sg13g2_buf_1 + PLACED ( 1337280 1134000 ) N ;
- band_buffer_72 sg13g2_buf_1 + PLACED ( 1339200 1134000 ) N ;
- band_buffer_73 sg13g2_buf_1 + PLACED ( 1341120 1134000 ) N ;
- band_buffer_74 sg13g2_buf_1 + PLACED ( 1343040 1134000 ) N ;
- band_buffer_75 sg13g2_buf_1 + PLACED ( 1344960 1134000 ) N ;
- band_buffer_76 sg13g2_buf_1 + PLACED ( 1346880 1134000 ) N ;
- band_buffer_77 sg13g2_buf_1 + PLACED ( 1348800 1134000 ) N ;
- band_buffer_78 sg13g2_buf_1 + PLACED ( 1350720 1134000 ) N ;
- band_buffer_79 sg13g2_buf_1 + PLACED ( 1352640 1134000 ) N ;
- band_buffer_80 sg13g2_buf_1 + PLACED ( 1354560 1134000 ) N ;
- band_buffer_81 sg13g2_buf_1 + PLACED ( 1356480 1134000 ) N ;
- band_buffer_82 sg13g2_buf_1 + PLACED ( 1358400 1134000 ) N ;
- band_buffer_83 sg13g2_buf_1 + PLACED ( 1360320 1134000 ) N ;
- band_buffer_84 sg13g2_buf_1 + PLACED ( 1362240 1134000 ) N ;
- band_buffer_85 sg13g2_buf_1 + PLACED ( 1364160 1134000 ) N ;
- band_buffer_86 sg13g2_buf_1 + PLACED ( 1366080 1134000 ) N ;
- band_buffer_87 sg13g2_buf_1 + PLACED ( 1368000 1134000 ) N ;
- band_buffer_88 sg13g2_buf_1 + PLACED ( 1369920 1134000 ) N ;
- band_buffer_89 sg13g2_buf_1 + PLACED ( 1371840 1134000 ) N ;
- band_buffer_90 sg13g2_buf_1 + PLACED ( 1373760 1134000 ) N ;
- band_buffer_91 sg13g2_buf_1 + PLACED ( 1375680 1134000 ) N ;
- band_buffer_92 sg13g2_buf_1 + PLACED ( 1377600 1134000 ) N ;
- band_buffer_93 sg13g2_buf_1 + PLACED ( 1379520 1134000 ) N ;
- band_buffer_94 sg13g2_buf_1 + PLACED ( 1381440 1134000 ) N ;
- band_buffer_95 sg13g2_buf_1 + PLACED ( 1383360 1134000 ) N ;
- band_buffer_96 sg13g2_buf_1 + PLACED ( 1385280 1134000 ) N ;
- band_buffer_97 sg13g2_buf_1 + PLACED ( 1387200 1134000 ) N ;
- band_buffer_98 sg13g2_buf_1 + PLACED ( 1389120 1134000 ) N ;
- band_buffer_99 sg13g2_buf_1 + PLACED ( 1391040 1134000 ) N ;
- band_buffer_100 sg13g2_buf_1 + PLACED ( 1392960 1134000 ) N ;
- band_buffer_101 sg13g2_buf_1 + PLACED ( 1394880 1134000 ) N ;
- band_buffer_102 sg13g2_buf_1 + PLACED ( 1396800 1134000 ) N ;
- band_buffer_103 sg13g2_buf_1 + PLACED ( 1398720 1134000 ) N ;
- band_buffer_104 sg13g2_buf_1 + PLACED ( 1400640 1134000 ) N ;
- band_buffer_105 sg13g2_buf_1 + PLACED ( 1402560 1134000 ) N ;
- band_buffer_106 sg13g2_buf_1 + PLACED ( 1404480 1134000 ) N ;
- band_buffer_107 sg13g2_buf_1 + PLACED ( 1406400 1134000 ) N ;
- band_buffer_108 sg13g2_buf_1 + PLACED ( 1408320 1134000 ) N ;
- band_buffer_109 sg13g2_buf_1 + PLACED ( 1410240 1134000 ) N ;
- band_buffer_110 sg13g2_buf_1 + PLACED ( 1412160 1134000 ) N ;
- band_buffer_111 sg13g2_buf_1 + PLACED ( 1414080 1134000 ) N ;
- band_buffer_112 sg13g2_buf_1 + PLACED ( 1416000 1134000 ) N ;
- band_buffer_113 sg13g2_buf_1 + PLACED ( 1417920 1134000 ) N ;
- band_buffer_114 sg13g2_buf_1 + PLACED ( 1419840 1134000 ) N ;
- band_buffer_115 sg13g2_buf_1 + PLACED ( 1421760 1134000 ) N ;
- band_buffer_116 sg13g2_buf_1 + PLACED ( 1423680 1134000 ) N ;
- band_buffer_117 sg13g2_buf_1 + PLACED ( 1425600 1134000 ) N ;
- band_buffer_118 sg13g2_buf_1 + PLACED ( 1427520 1134000 ) N ;
- band_buffer_119 sg13g2_buf_1 + PLACED ( 1429440 1134000 ) N ;
- band_buffer_120 sg13g2_buf_1 + PLACED ( 1431360 1134000 ) N ;
- band_buffer_121 sg13g2_buf_1 + PLACED ( 1433280 1134000 ) N ;
- band_buffer_122 sg13g2_buf_1 + PLACED ( 1435200 1134000 ) N ;
- band_buffer_123 sg13g2_buf_1 + PLACED ( 1437120 1134000 ) N ;
- band_buffer_124 sg13g2_buf_1 + PLACED ( 1439040 1134000 ) N ;
- band_buffer_125 sg13g2_buf_1 + PLACED ( 1440960 1134000 ) N ;
- band_buffer_126 sg13g2_buf_1 + PLACED ( 1442880 1134000 ) N ;
- band_buffer_127 sg13g2_buf_1 + PLACED ( 1444800 1134000 ) N ;
- band_buffer_128 sg13g2_buf_1 + PLACED ( 1446720 1134000 ) N ;
- band_buffer_129 sg13g2_buf_1 + PLACED ( 1448640 1134000 ) N ;
- band_buffer_130 sg13g2_buf_1 + PLACED ( 1200960 1130220 ) N ;
- band_buffer_131 sg13g2_buf_1 + PLACED ( 1202880 1130220 ) N ;
- band_buffer_132 sg13g2_buf_1 + PLACED ( 1204800 1130220 ) N ;
- band_buffer_133 sg13g2_buf_1 + PLACED ( 1206720 1130220 ) N ;
- band_buffer_134 sg13g2_buf_1 + PLACED ( 1208640 1130220 ) N ;
- band_buffer_135 sg13g2_buf_1 + PLACED ( 1210560 1130220 ) N ;
- band_buffer_136 sg13g2_buf_1 + PLACED ( 1212480 1130220 ) N ;
- band_buffer_137 sg13g2_buf_1 + PLACED ( 1214400 1130220 ) N ;
- band_buffer_138 sg13g2_buf_1 + PLACED ( 1216320 1130220 ) N ;
- band_buffer_139 sg13g2_buf_1 + PLACED ( 1218240 1130220 ) N ;
- band_buffer_140 sg13g2_buf_1 + PLACED ( 1220160 1130220 ) N ;
- band_buffer_141 sg13g2_buf_1 + PLACED ( 1222080 1130220 ) N ;
- band_buffer_142 sg13g2_buf_1 + PLACED ( 1224000 1130220 ) N ;
- band_buffer_143 sg13g2_buf_1 + PLACED ( 1225920 1130220 ) N ;
- band_buffer_144 sg13g2_buf_1 + PLACED ( 1227840 1130220 ) N ;
- band_buffer_145 sg13g2_buf_1 + PLACED ( 1229760 1130220 ) N ;
- band_buffer_146 sg13g2_buf_1 + PLACED ( 1231680 1130220 ) N ;
- band_buffer_147 sg13g2_buf_1 + PLACED ( 1233600 1130220 ) N ;
- band_buffer_148 sg13g2_buf_1 + PLACED ( 1235520 1130220 ) N ;
- band_buffer_149 sg13g2_buf_1 + PLACED ( 1237440 1130220 ) N ;
- band_buffer_150 sg13g2_buf_1 + PLACED ( 1239360 1130220 ) N ;
- band_buffer_151 sg13g2_buf_1 + PLACED ( 1241280 1130220 ) N ;
- band_buffer_152 sg13g2_buf_1 + PLACED ( 1243200 1130220 ) N ;
- band_buffer_153 sg13g2_buf_1 + PLACED ( 1245120 1130220 ) N ;
- band_buffer_154 sg13g2_buf_1 + PLACED ( 1247040 1130220 ) N ;
- band_buffer_155 sg13g2_buf_1 + PLACED ( 1248960 1130220 ) N ;
- band_buffer_156 sg13g2_buf_1 + PLACED ( 1250880 1130220 ) N ;
- band_buffer_157 sg13g2_buf_1 + PLACED ( 1252800 1130220 ) N ;
- band_buffer_158 sg13g2_buf_1 + PLACED ( 1254720 1130220 ) N ;
- band_buffer_159 sg13g2_buf_1 + PLACED ( 1256640 1130220 ) N ;
- band_buffer_160 sg13g2_buf_1 + PLACED ( 1258560 1130220 ) N ;
- band_buffer_161 sg13g2_buf_1 + PLACED ( 1260480 1130220 ) N ;
- band_buffer_162 sg13g2_buf_1 + PLACED ( 1262400 1130220 ) N ;
- band_buffer_163 sg13g2_buf_1 + PLACED ( 1264320 1130220 ) N ;
- band_buffer_164 sg13g2_buf_1 + PLACED ( 1266240 1130220 ) N ;
- band_buffer_165 sg13g2_buf_1 + PLACED ( 1268160 1130220 ) N ;
- band_buffer_166 sg13g2_buf_1 + PLACED ( 1270080 1130220 ) N ;
- band_buffer_167 sg13g2_buf_1 + PLACED ( 1272000 1130220 ) N ;
- band_buffer_168 sg13g2_buf_1 + PLACED ( 1273920 1130220 ) N ;
- band_buffer_169 sg13g2_buf_1 + PLACED ( 1275840 1130220 ) N ;
- band_buffer_170 sg13g2_buf_1 + PLACED ( 1277760 1130220 ) N ;
- band_buffer_171 sg13g2_buf_1 + PLACED ( 1279680 1130220 ) N ;
- band_buffer_172 sg13g2_buf_1 + PLACED ( 1281600 1130220 ) N ;
- band_buffer_173 sg13g2_buf_1 + PLACED ( 1283520 1130220 ) N ;
- band_buffer_174 sg13g2_buf_1 + PLACED ( 1285440 1130220 ) N ;
- band_buffer_175 sg13g2_buf_1 + PLACED ( 1287360 1130220 ) N ;
- band_buffer_176 sg13g2_buf_1 + PLACED ( 1289280 1130220 ) N ;
- band_buffer_177 sg13g2_buf_1 + PLACED ( 1291200 1130220 ) N ;
- band_buffer_178 sg13g2_buf_1 + PLACED ( 1293120 1130220 ) N ;
- band_buffer_179 sg13g2_buf_1 + PLACED ( 1295040 1130220 ) N ;
- band_buffer_180 sg13g2_buf_1 + PLACED ( 1296960 1130220 ) N ;
- band_buffer_181 sg13g2_buf_1 + PLACED ( 1298880 1130220 ) N ;
- band_buffer_182 sg13g2_buf_1 + PLACED ( 1300800 1130220 ) N ;
- band_buffer_183 sg13g2_buf_1 + PLACED ( 1302720 1130220 ) N ;
- band_buffer_184 sg13g2_buf_1 + PLACED ( 1304640 1130220 ) N ;
- band_buffer_185 sg13g2_buf_1 + PLACED ( 1306560 1130220 ) N ;
- band_buffer_186 sg13g2_buf_1 + PLACED ( 1308480 1130220 ) N ;
- band_buffer_187 sg13g2_buf_1 + PLACED ( 1310400 1130220 ) N ;
- band_buffer_188 sg13g2_buf_1 + PLACED ( 1312320 1130220 ) N ;
- band_buffer_189 sg13g2_buf_1 + PLACED ( 1314240 1130220 ) N ;
- band_buffer_190 sg13g2_buf_1 + PLACED ( 1316160 1130220 ) N ;
- band_buffer_191 sg13g2_buf_1 + PLACED ( 1318080 1130220 ) N ;
- band_buffer_192 sg13g2_buf_1 + PLACED ( 1320000 1130220 ) N ;
- band_buffer_193 sg13g2_buf_1 + PLACED ( 1321920 1130220 ) N ;
- band_buffer_194 sg13g2_buf_1 + PLACED ( 1323840 1130220 ) N ;
- band_buffer_195 sg13g2_buf_1 + PLACED ( 1325760 1130220 ) N ;
- band_buffer_196 sg13g2_buf_1 + PLACED ( 1327680 1130220 ) N ;
- band_buffer_197 sg13g2_buf_1 + PLACED ( 1329600 1130220 ) N ;
- band_buffer_198 sg13g2_buf_1 + PLACED ( 1331520 1130220 ) N ;
- band_buffer_199 sg13g2_buf_1 + PLACED ( 1333440 1130220 ) N ;
- spine_buffer_0 sg13g2_buf_1 + PLACED ( 1282560 1288980 ) N ;
- spine_buffer_1 sg13g2_buf_1 + PLACED ( 1284480 1288980 ) N ;
- spine_buffer_2 sg13g2_buf_1 + PLACED ( 1286400 1288980 ) N ;
- spine_buffer_3 sg13g2_buf_1 + PLACED ( 1288320 1288980 ) N ;
- spine_buffer_4 sg13g2_buf_1 + PLACED ( 1290240 1288980 ) N ;
- spine_buffer_5 sg13g2_buf_1 + PLACED ( 1292160 1288980 ) N ;
- spine_buffer_6 sg13g2_buf_1 + PLACED ( 1294080 1288980 ) N ;
- spine_buffer_7 sg13g2_buf_1 + PLACED ( 1296000 1288980 ) N ;
- spine_buffer_8 sg13g2_buf_1 + PLACED ( 1297920 1288980 ) N ;
- spine_buffer_9 sg13g2_buf_1 + PLACED ( 1299840 1288980 ) N ;
- spine_buffer_10 sg13g2_buf_1 + PLACED ( 1301760 1288980 ) N ;
- spine_buffer_11 sg13g2_buf_1 + PLACED ( 1303680 1288980 ) N ;
- spine_buffer_12 sg13g2_buf_1 + PLACED ( 1305600 1288980 ) N ;
- spine_buffer_13 sg13g2_buf_1 + PLACED ( 1307520 1288980 ) N ;
- spine_buffer_14 sg13g2_buf_1 + PLACED ( 1309440 1288980 ) N ;
- spine_buffer_15 sg13g2_buf_1 + PLACED ( 1311360 1288980 ) N ;
- spine_buffer_16 sg13g2_buf_1 + PLACED ( 1313280 1288980 ) N ;
- spine_buffer_17 sg13g2_buf_1 + PLACED ( 1315200 1288980 ) N ;
- spine_buffer_18 sg13g2_buf_1 + PLACED ( 1317120 1288980 ) N ;
- spine_buffer_19 sg13g2_buf_1 + PLACED ( 1319040 1288980 ) N ;
- spine_buffer_20 sg13g2_buf_1 + PLACED ( 1320960 1288980 ) N ;
- spine_buffer_21 sg13g2_buf_1 + PLACED ( 1322880 1288980 ) N ;
- spine_buffer_22 sg13g2_buf_1 + PLACED ( 1324800 1288980 ) N ;
- spine_buffer_23 sg13g2_buf_1 + PLACED ( 1326720 1288980 ) N ;
- spine_buffer_24 sg13g2_buf_1 + PLACED ( 1328640 1288980 ) N ;
- spine_buffer_25 sg13g2_buf_1 + PLACED ( 1330560 1288980 ) N ;
- spine_buffer_26 sg13g2_buf_1 + PLACED ( 1332480 1288980 ) N ;
- spine_buffer_27 sg13g2_buf_1 + PLACED ( 1334400 1288980 ) N ;
- spine_buffer_28 sg13g2_buf_1 + PLACED ( 1336320 1288980 ) N ;
- spine_buffer_29 sg13g2_buf_1 + PLACED ( 1338240 1288980 ) N ;
- spine_buffer_30 sg13g2_buf_1 + PLACED ( 1340160 1288980 ) N ;
- spine_buffer_31 sg13g2_buf_1 + PLACED ( 1342080 1288980 ) N ;
- spine_buffer_32 sg13g2_buf_1 + PLACED ( 1344000 1288980 ) N ;
- spine_buffer_33 sg13g2_buf_1 + PLACED ( 1345920 1288980 ) N ;
- spine_buffer_34 sg13g2_buf_1 + PLACED ( 1347840 1288980 ) N ;
- spine_buffer_35 sg13g2_buf_1 + PLACED ( 1349760 1288980 ) N ;
- spine_buffer_36 sg13g2_buf_1 + PLACED ( 1351680 1288980 ) N ;
- spine_buffer_37 sg13g2_buf_1 + PLACED ( 1353600 1288980 ) N ;
- spine_buffer_38 sg13g2_buf_1 + PLACED ( 1355520 1288980 ) N ;
- spine_buffer_39 sg13g2_buf_1 + PLACED ( 1357440 1288980 ) N ;
- spine_buffer_40 sg13g2_buf_1 + PLACED ( 1359360 1288980 ) N ;
- spine_buffer_41 sg13g2_buf_1 + PLACED ( 1361280 1288980 ) N ;
- spine_buffer_42 sg13g2_buf_1 + PLACED ( 1363200 1288980 ) N ;
- spine_buffer_43 sg13g2_buf_1 + PLACED ( 1365120 1288980 ) N ;
- spine_buffer_44 sg13g2_buf_1 + PLACED ( 1282560 1292760 ) N ;
- spine_buffer_45 sg13g2_buf_1 + PLACED ( 1284480 1292760 ) N ;
- spine_buffer_46 sg13g2_buf_1 + PLACED ( 1286400 1292760 ) N ;
- spine_buffer_47 sg13g2_buf_1 + PLACED ( 1288320 1292760 ) N ;
- spine_buffer_48 sg13g2_buf_1 + PLACED ( 1290240 1292760 ) N ;
- spine_buffer_49 sg13g2_buf_1 + PLACED ( 1292160 1292760 ) N ;
- spine_buffer_50 sg13g2_buf_1 + PLACED ( 1294080 1292760 ) N ;
- spine_buffer_51 sg13g2_buf_1 + PLACED ( 1296000 1292760 ) N ;
- spine_buffer_52 sg13g2_buf_1 + PLACED ( 1297920 1292760 ) N ;
- spine_buffer_53 sg13g2_buf_1 + PLACED ( 1299840 1292760 ) N ;
- spine_buffer_54 sg13g2_buf_1 + PLACED ( 1301760 1292760 ) N ;
- spine_buffer_55 sg13g2_buf_1 + PLACED ( 1303680 1292760 ) N ;
- spine_buffer_56 sg13g2_buf_1 + PLACED ( 1305600 1292760 ) N ;
- spine_buffer_57 sg13g2_buf_1 + PLACED ( 1307520 1292760 ) N ;
- spine_buffer_58 sg13g2_buf_1 + PLACED ( 1309440 1292760 ) N ;
- spine_buffer_59 sg13g2_buf_1 + PLACED ( 1311360 1292760 ) N ;
- spine_buffer_60 sg13g2_buf_1 + PLACED ( 1313280 1292760 ) N ;
- spine_buffer_61 sg13g2_buf_1 + PLACED ( 1315200 1292760 ) N ;
- spine_buffer_62 sg13g2_buf_1 + PLACED ( 1317120 1292760 ) N ;
- spine_buffer_63 sg13g2_buf_1 + PLACED ( 1319040 1292760 ) N ;
- spine_buffer_64 sg13g2_buf_1 + PLACED ( 1320960 1292760 ) N ;
- spine_buffer_65 sg13g2_buf_1 + PLACED ( 1322880 1292760 ) N ;
- spine_buffer_66 sg13g2_buf_1 + PLACED ( 1324800 1292760 ) N ;
- spine_buffer_67 sg13g2_buf_1 + PLACED ( 1326720 1292760 ) N ;
- spine_buffer_68 sg13g2_buf_1 + PLACED ( 1328640 1292760 ) N ;
- spine_buffer_69 sg13g2_buf_1 + PLACED ( 1330560 1292760 ) N ;
- spine_buffer_70 sg13g2_buf_1 + PLACED ( 1332480 1292760 ) N ;
- spine_buffer_71 sg13g2_buf_1 + PLACED ( 1334400 1292760 ) N ;
- spine_buffer_72 sg13g2_buf_1 + PLACED ( 1336320 1292760 ) N ;
- spine_buffer_73 sg13g2_buf_1 + PLACED ( 1338240 1292760 ) N ;
- spine_buffer_74 sg13g2_buf_1 + PLACED ( 1340160 1292760 ) N ;
- spine_buffer_75 sg13g2_buf_1 + PLACED ( 1342080 1292760 ) N ;
- spine_buffer_76 sg13g2_buf_1 + PLACED ( 1344000 1292760 ) N ;
- spine_buffer_77 sg13g2_buf_1 + PLACED ( 1345920 1292760 ) N ;
- spine_buffer_78 sg13g2_buf_1 + PLACED ( 1347840 1292760 ) N ;
- spine_buffer_79 sg13g2_buf_1 + PLACED ( 1349760 1292760 ) N ;
- spine_buffer_80 sg13g2_buf_1 + PLACED ( 1351680 1292760 ) N ;
- spine_buffer_81 sg13g2_buf_1 + PLACED ( 1353600 1292760 ) N ;
- spine_buffer_82 sg13g2_buf_1 + PLACED ( 1355520 1292760 ) N ;
- spine_buffer_83 sg13g2_buf_1 + PLACED ( 1357440 1292760 ) N ;
- spine_buffer_84 sg13g2_buf_1 + PLACED ( 1359360 1292760 ) N ;
- spine_buffer_85 sg13g2_buf_1 + PLACED ( 1361280 1292760 ) N ;
- spine_buffer_86 sg13g2_buf_1 + PLACED ( 1363200 1292760 ) N ;
- spine_buffer_87 sg13g2_buf_1 + PLACED ( 1365120 1292760 ) N ;
- spine_buffer_88 sg13g2_buf_1 + PLACED ( 1282560 1296540 ) N ;
- spine_buffer_89 sg13g2_buf_1 + PLACED ( 1284480 1296540 ) N ;
- spine_buffer_90 sg13g2_buf_1 + PLACED ( 1286400 1296540 ) N ;
- spine_buffer_91 sg13g2_buf_1 + PLACED ( 1288320 1296540 ) N ;
- spine_buffer_92 sg13g2_buf_1 + PLACED ( 1290240 1296540 ) N ;
- spine_buffer_93 sg13g2_buf_1 + PLACED ( 1292160 1296540 ) N ;
- spine_buffer_94 sg13g2_buf_1 + PLACED ( 1294080 1296540 ) N ;
- spine_buffer_95 sg13g2_buf_1 + PLACED ( 1296000 1296540 ) N ;
- spine_buffer_96 sg13g2_buf_1 + PLACED ( 1297920 1296540 ) N ;
- spine_buffer_97 sg13g2_buf_1 + PLACED ( 1299840 1296540 ) N ;
- spine_buffer_98 sg13g2_buf_1 + PLACED ( 1301760 1296540 ) N ;
- spine_buffer_99 sg13g2_buf_1 + PLACED ( 1303680 1296540 ) N ;
- spine_buffer_100 sg13g2_buf_1 + PLACED ( 1305600 1296540 ) N ;
- spine_buffer_101 sg13g2_buf_1 + PLACED ( 1307520 1296540 ) N ;
- spine_buffer_102 sg13g2_buf_1 + PLACED ( 1309440 1296540 ) N ;
- spine_buffer_103 sg13g2_buf_1 + PLACED ( 1311360 1296540 ) N ;
- spine_buffer_104 sg13g2_buf_1 + PLACED ( 1313280 1296540 ) N ;
- spine_buffer_105 sg13g2_buf_1 + PLACED ( 1315200 1296540 ) N ;
- spine_buffer_106 sg13g2_buf_1 + PLACED ( 1317120 1296540 ) N ;
- spine_buffer_107 sg13g2_buf_1 + PLACED ( 1319040 1296540 ) N ;
- spine_buffer_108 sg13g2_buf_1 + PLACED ( 1320960 1296540 ) N ;
- spine_buffer_109 sg13g2_buf_1 + PLACED ( 1322880 1296540 ) N ;
- spine_buffer_110 sg13g2_buf_1 + PLACED ( 1324800 1296540 ) N ;
- spine_buffer_111 sg13g2_buf_1 + PLACED ( 1326720 1296540 ) N ;
- spine_buffer_112 sg13g2_buf_1 + PLACED ( 1328640 1296540 ) N ;
- spine_buffer_113 sg13g2_buf_1 + PLACED ( 1330560 1296540 ) N ;
- spine_buffer_114 sg13g2_buf_1 + PLACED ( 1332480 1296540 ) N ;
- spine_buffer_115 sg13g2_buf_1 + PLACED ( 1334400 1296540 ) N ;
- spine_buffer_116 sg13g2_buf_1 + PLACED ( 1336320 1296540 ) N ;
- spine_buffer_117 sg13g2_buf_1 + PLACED ( 1338240 1296540 ) N ;
- spine_buffer_118 sg13g2_buf_1 + PLACED ( 1340160 1296540 ) N ;
- spine_buffer_119 sg13g2_buf_1 + PLACED ( 1342080 1296540 ) N ;
- spine_buffer_120 sg13g2_buf_1 + PLACED ( 1344000 1296540 ) N ;
- spine_buffer_121 sg13g2_buf_1 + PLACED ( 1345920 1296540 ) N ;
- spine_buffer_122 sg13g2_buf_1 + PLACED ( 1347840 1296540 ) N ;
- spine_buffer_123 sg13g2_buf_1 + PLACED ( 1349760 1296540 ) N ;
- spine_buffer_124 sg13g2_buf_1 + PLACED ( 1351680 1296540 ) N ;
- spine_buffer_125 sg13g2_buf_1 + PLACED ( 1353600 1296540 ) N ;
- spine_buffer_126 sg13g2_buf_1 + PLACED ( 1355520 1296540 ) N ;
- spine_buffer_127 sg13g2_buf_1 + PLACED ( 1357440 1296540 ) N ;
- spine_buffer_128 sg13g2_buf_1 + PLACED ( 1359360 1296540 ) N ;
- spine_buffer_129 sg13g2_buf_1 + PLACED ( 1361280 1296540 ) N ;
- spine_buffer_130 sg13g2_buf_1 + PLACED ( 1363200 1296540 ) N ;
- spine_buffer_131 sg13g2_buf_1 + PLACED ( 1365120 1296540 ) N ;
- spine_buffer_132 sg13g2_buf_1 + PLACED ( 1282560 1300320 ) N ;
- spine_buffer_133 sg13g2_buf_1 + PLACED ( 1284480 1300320 ) N ;
- spine_buffer_134 sg13g2_buf_1 + PLACED ( 1286400 1300320 ) N ;
- spine_buffer_135 sg13g2_buf_1 + PLACED ( 1288320 1300320 ) N ;
- spine_buffer_136 sg13g2_buf_1 + PLACED ( 1290240 1300320 ) N ;
- spine_buffer_137 sg13g2_buf_1 + PLACED ( 1292160 1300320 ) N ;
- spine_buffer_138 sg13g2_buf_1 + PLACED ( 1294080 1300320 ) N ;
- spine_buffer_139 sg13g2_buf_1 + PLACED ( 1296000 1300320 ) N ;
- spine_buffer_140 sg13g2_buf_1 + PLACED ( 1297920 1300320 ) N ;
- spine_buffer_141 sg13g2_buf_1 + PLACED ( 1299840 1300320 ) N ;
- spine_buffer_142 sg13g2_buf_1 + PLACED ( 1301760 1300320 ) N ;
- spine_buffer_143 sg13g2_buf_1 + PLACED ( 1303680 1300320 ) N ;
- spine_buffer_144 sg13g2_buf_1 + PLACED ( 1305600 1300320 ) N ;
- spine_buffer_145 sg13g2_buf_1 + PLACED ( 1307520 1300320 ) N ;
- spine_buffer_146 sg13g2_buf_1 + PLACED ( 1309440 1300320 ) N ;
- spine_buffer_147 sg13g2_buf_1 + PLACED ( 1311360 1300320 ) N ;
- spine_buffer_148 sg13g2_buf_1 + PLACED ( 1313280 1300320 ) N ;
- spine_buffer_149 sg13g2_buf_1 + PLACED ( 1315200 1300320 ) N ;
- spine_buffer_150 sg13g2_buf_1 + PLACED ( 1317120 1300320 ) N ;
- spine_buffer_151 sg13g2_buf_1 + PLACED ( 1319040 1300320 ) N ;
- spine_buffer_152 sg13g2_buf_1 + PLACED ( 1320960 1300320 ) N ;
- spine_buffer_153 sg13g2_buf_1 + PLACED ( 1322880 1300320 ) N ;
- spine_buffer_154 sg13g2_buf_1 + PLACED ( 1324800 1300320 ) N ;
- spine_buffer_155 sg13g2_buf_1 + PLACED ( 1326720 1300320 ) N ;
- spine_buffer_156 sg13g2_buf_1 + PLACED ( 1328640 1300320 ) N ;
- spine_buffer_157 sg13g2_buf_1 + PLACED ( 1330560 1300320 ) N ;
- spine_buffer_158 sg13g2_buf_1 + PLACED ( 1332480 1300320 ) N ;
- spine_buffer_159 sg13g2_buf_1 + PLACED ( 1334400 1300320 ) N ;
- spine_buffer_160 sg13g2_buf_1 + PLACED ( 1336320 1300320 ) N ;
- spine_buffer_161 sg13g2_buf_1 + PLACED ( 1338240 1300320 ) N ;
- spine_buffer_162 sg13g2_buf_1 + PLACED ( 1340160 1300320 ) N ;
- spine_buffer_163 sg13g2_buf_1 + PLACED ( 1342080 1300320 ) N ;
- spine_buffer_164 sg13g2_buf_1 + PLACED ( 1344000 1300320 ) N ;
- spine_buffer_165 sg13g2_buf_1 + PLACED ( 1345920 1300320 ) N ;
- spine_buffer_166 sg13g2_buf_1 + PLACED ( 1347840 1300320 ) N ;
- spine_buffer_167 sg13g2_buf_1 + PLACED ( 1349760 1300320 ) N ;
- mouth_buffer sg13g2_buf_1 + PLACED ( 1325760 1160460 ) N ;
- chain_tail sg13g2_sdfrbpq_1 + PLACED ( 1290240 990360 ) N ;
END COMPONENTS
PINS 35 ;
- evt_data[0] + NET evt_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1290720 1945080 ) N ;
- evt_data[1] + NET evt_data[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1291680 1945080 ) N ;
- evt_data[2] + NET evt_data[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1292640 1945080 ) N ;
- evt_data[3] + NET evt_data[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1293600 1945080 ) N ;
- evt_data[4] + NET evt_data[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1294560 1945080 ) N ;
- evt_data[5] + NET evt_data[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1295520 1945080 ) N ;
- evt_data[6] + NET evt_data[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1296480 1945080 ) N ;
- evt_data[7] + NET evt_data[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1297440 1945080 ) N ;
- evt_data[8] + NET evt_data[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1298400 1945080 ) N ;
- evt_data[9] + NET evt_data[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1299360 1945080 ) N ;
- evt_data[10] + NET evt_data[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1300320 1945080 ) N ;
- evt_data[11] + NET evt_data[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1301280 1945080 ) N ;
- evt_data[12] + NET evt_data[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1302240 1945080 ) N ;
- evt_data[13] + NET evt_data[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1303200 1945080 ) N ;
- evt_data[14] + NET evt_data[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1304160 1945080 ) N ;
- evt_data[15] + NET evt_data[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1305120 1945080 ) N ;
- evt_data[16] + NET evt_data[16] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1306080 1945080 ) N ;
- evt_data[17] + NET evt_data[17] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1307040 1945080 ) N ;
- evt_data[18] + NET evt_data[18] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1308000 1945080 ) N ;
- evt_data[19] + NET evt_data[19] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1308960 1945080 ) N ;
- evt_data[20] + NET evt_data[20] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1309920 1945080 ) N ;
- evt_data[21] + NET evt_data[21] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1310880 1945080 ) N ;
- evt_data[22] + NET evt_data[22] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1311840 1945080 ) N ;
- evt_data[23] + NET evt_data[23] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1312800 1945080 ) N ;
- evt_data[24] + NET evt_data[24] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1313760 1945080 ) N ;
- evt_data[25] + NET evt_data[25] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1314720 1945080 ) N ;
- evt_data[26] + NET evt_data[26] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1315680 1945080 ) N ;
- evt_data[27] + NET evt_data[27] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1316640 1945080 ) N ;
- evt_data[28] + NET evt_data[28] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1317600 1945080 ) N ;
- evt_data[29] + NET evt_data[29] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1318560 1945080 ) N ;
- evt_data[30] + NET evt_data[30] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1319520 1945080 ) N ;
- evt_data[31] + NET evt_data[31] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1320480 1945080 ) N ;
- scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1300800 360 ) N ;
- scan_out[16] + NET chain_tail_q + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1302720 360 ) N ;
- spill_gate + NET chain_tail_q + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 1304640 360 ) N ;
END PINS
NETS 202 ;
- scan_in[16] ( PIN scan_in[16] ) ( chain_tail SCD ) ;
- chain_tail_q ( chain_tail Q ) ( PIN scan_out[16] ) ( PIN spill_gate ) ;
- evt_data[0] ( PIN evt_data[0] ) ( band_buffer_0 X ) ;
- evt_data[1] ( PIN evt_data[1] ) ( band_buffer_1 X ) ;
- evt_data[2] ( PIN evt_data[2] ) ( band_buffer_2 X ) ;
- evt_data[3] ( PIN evt_data[3] ) ( band_buffer_3 X ) ;
- evt_data[4] ( PIN evt_data[4] ) ( band_buffer_4 X ) ;
- evt_data[5] ( PIN evt_data[5] ) ( band_buffer_5 X ) ;
- evt_data[6] ( PIN evt_data[6] ) ( band_buffer_6 X ) ;
- evt_data[7] ( PIN evt_data[7] ) ( band_buffer_7 X ) ;
- evt_data[8] ( PIN evt_data[8] ) ( band_buffer_8 X ) ;
- evt_data[9] ( PIN evt_data[9] ) ( band_buffer_9 X ) ;
- evt_data[10] ( PIN evt_data[10] ) ( band_buffer_10 X ) ;
- evt_data[11] ( PIN evt_data[11] ) ( band_buffer_11 X ) ;
- evt_data[12] ( PIN evt_data[12] ) ( band_buffer_12 X ) ;
- evt_data[13] ( PIN evt_data[13] ) ( band_buffer_13 X ) ;
- evt_data[14] ( PIN evt_data[14] ) ( band_buffer_14 X ) ;
- evt_data[15] ( PIN evt_data[15] ) ( band_buffer_15 X ) ;
- evt_data[16] ( PIN evt_data[16] ) ( band_buffer_16 X ) ;
- evt_data[17] ( PIN evt_data[17] ) ( band_buffer_17 X ) ;
- evt_data[18] ( PIN evt_data[18] ) ( band_buffer_18 X ) ;
- evt_data[19] ( PIN evt_data[19] ) ( band_buffer_19 X ) ;
- evt_data[20] ( PIN evt_data[20] ) ( band_buffer_20 X ) ;
- evt_data[21] ( PIN evt_data[21] ) ( band_buffer_21 X ) ;
- evt_data[22] ( PIN evt_data[22] ) ( band_buffer_22 X ) ;
- evt_data[23] ( PIN evt_data[23] ) ( band_buffer_23 X ) ;
- evt_data[24] ( PIN evt_data[24] ) ( band_buffer_24 X ) ;
- evt_data[25] ( PIN evt_data[25] ) ( band_buffer_25 X ) ;
- evt_data[26] ( PIN evt_data[26] ) ( band_buffer_26 X ) ;
- evt_data[27] ( PIN evt_data[27] ) ( band_buffer_27 X ) ;
- evt_data[28] ( PIN evt_data[28] ) ( band_buffer_28 X ) ;
- evt_data[29] ( PIN evt_data[29] ) ( band_buffer_29 X ) ;
- evt_data[30] ( PIN evt_data[30] ) ( band_buffer_30 X ) ;
- evt_data[31] ( PIN evt_data[31] ) ( band_buffer_31 X ) ;
- spine_net_0 ( spine_buffer_0 X ) ( band_buffer_32 A ) ;
- spine_net_1 ( spine_buffer_1 X ) ( band_buffer_33 A ) ;
- spine_net_2 ( spine_buffer_2 X ) ( band_buffer_34 A ) ;
- spine_net_3 ( spine_buffer_3 X ) ( band_buffer_35 A ) ;
- spine_net_4 ( spine_buffer_4 X ) ( band_buffer_36 A ) ;
- spine_net_5 ( spine_buffer_5 X ) ( band_buffer_37 A ) ;
- spine_net_6 ( spine_buffer_6 X ) ( band_buffer_38 A ) ;
- spine_net_7 ( spine_buffer_7 X ) ( band_buffer_39 A ) ;
- spine_net_8 ( spine_buffer_8 X ) ( band_buffer_40 A ) ;
- spine_net_9 ( spine_buffer_9 X ) ( band_buffer_41 A ) ;
- spine_net_10 ( spine_buffer_10 X ) ( band_buffer_42 A ) ;
- spine_net_11 ( spine_buffer_11 X ) ( band_buffer_43 A ) ;
- spine_net_12 ( spine_buffer_12 X ) ( band_buffer_44 A ) ;
- spine_net_13 ( spine_buffer_13 X ) ( band_buffer_45 A ) ;
- spine_net_14 ( spine_buffer_14 X ) ( band_buffer_46 A ) ;
- spine_net_15 ( spine_buffer_15 X ) ( band_buffer_47 A ) ;
- spine_net_16 ( spine_buffer_16 X ) ( band_buffer_48 A ) ;
- spine_net_17 ( spine_buffer_17 X ) ( band_buffer_49 A ) ;
- spine_net_18 ( spine_buffer_18 X ) ( band_buffer_50 A ) ;
- spine_net_19 ( spine_buffer_19 X ) ( band_buffer_51 A ) ;
- spine_net_20 ( spine_buffer_20 X ) ( band_buffer_52 A ) ;
- spine_net_21 ( spine_buffer_21 X ) ( band_buffer_53 A ) ;
- spine_net_22 ( spine_buffer_22 X ) ( band_buffer_54 A ) ;
- spine_net_23 ( spine_buffer_23 X ) ( band_buffer_55 A ) ;
- spine_net_24 ( spine_buffer_24 X ) ( band_buffer_56 A ) ;
- spine_net_25 ( spine_buffer_25 X ) ( band_buffer_57 A ) ;
- spine_net_26 ( spine_buffer_26 X ) ( band_buffer_58 A ) ;
- spine_net_27 ( spine_buffer_27 X ) ( band_buffer_59 A ) ;
- spine_net_28 ( spine_buffer_28 X ) ( band_buffer_60 A ) ;
- spine_net_29 ( spine_buffer_29 X ) ( band_buffer_61 A ) ;
- spine_net_30 ( spine_buffer_30 X ) ( band_buffer_62 A ) ;
- spine_net_31 ( spine_buffer_31 X ) ( band_buffer_63 A ) ;
- spine_net_32 ( spine_buffer_32 X ) ( band_buffer_64 A ) ;
- spine_net_33 ( spine_buffer_33 X ) ( band_buffer_65 A ) ;
- spine_net_34 ( spine_buffer_34 X ) ( band_buffer_66 A ) ;
- spine_net_35 ( spine_buffer_35 X ) ( band_buffer_67 A ) ;
- spine_net_36 ( spine_buffer_36 X ) ( band_buffer_68 A ) ;
- spine_net_37 ( spine_buffer_37 X ) ( band_buffer_69 A ) ;
- spine_net_38 ( spine_buffer_38 X ) ( band_buffer_70 A ) ;
- spine_net_39 ( spine_buffer_39 X ) ( band_buffer_71 A ) ;
- spine_net_40 ( spine_buffer_40 X ) ( band_buffer_72 A ) ;
- spine_net_41 ( spine_buffer_41 X ) ( band_buffer_73 A ) ;
- spine_net_42 ( spine_buffer_42 X ) ( band_buffer_74 A ) ;
- spine_net_43 ( spine_buffer_43 X ) ( band_buffer_75 A ) ;
- spine_net_44 ( spine_buffer_44 X ) ( band_buffer_76 A ) ;
- spine_net_45 ( spine_buffer_45 X ) ( band_buffer_77 A ) ;
- spine_net_46 ( spine_buffer_46 X ) ( band_buffer_78 A ) ;
- spine_net_47 ( spine_buffer_47 X ) ( band_buffer_79 A ) ;
- spine_net_48 ( spine_buffer_48 X ) ( band_buffer_80 A ) ;
- spine_net_49 ( spine_buffer_49 X ) ( band_buffer_81 A ) ;
- spine_net_50 ( spine_buffer_50 X ) ( band_buffer_82 A ) ;
- spine_net_51 ( spine_buffer_51 X ) ( band_buffer_83 A ) ;
- spine_net_52 ( spine_buffer_52 X ) ( band_buffer_84 A ) ;
- spine_net_53 ( spine_buffer_53 X ) ( band_buffer_85 A ) ;
- spine_net_54 ( spine_buffer_54 X ) ( band_buffer_86 A ) ;
- spine_net_55 ( spine_buffer_55 X ) ( band_buffer_87 A ) ;
- spine_net_56 ( spine_buffer_56 X ) ( band_buffer_88 A ) ;
- spine_net_57 ( spine_buffer_57 X ) ( band_buffer_89 A ) ;
- spine_net_58 ( spine_buffer_58 X ) ( band_buffer_90 A ) ;
- spine_net_59 ( spine_buffer_59 X ) ( band_buffer_91 A ) ;
- spine_net_60 ( spine_buffer_60 X ) ( band_buffer_92 A ) ;
- spine_net_61 ( spine_buffer_61 X ) ( band_buffer_93 A ) ;
- spine_net_62 ( spine_buffer_62 X ) ( band_buffer_94 A ) ;
- spine_net_63 ( spine_buffer_63 X ) ( band_buffer_95 A ) ;
- spine_net_64 ( spine_buffer_64 X ) ( band_buffer_96 A ) ;
- spine_net_65 ( spine_buffer_65 X ) ( band_buffer_97 A ) ;
- spine_net_66 ( spine_buffer_66 X ) ( band_buffer_98 A ) ;
- spine_net_67 ( spine_buffer_67 X ) ( band_buffer_99 A ) ;
- spine_net_68 ( spine_buffer_68 X ) ( band_buffer_100 A ) ;
- spine_net_69 ( spine_buffer_69 X ) ( band_buffer_101 A ) ;
- spine_net_70 ( spine_buffer_70 X ) ( band_buffer_102 A ) ;
- spine_net_71 ( spine_buffer_71 X ) ( band_buffer_103 A ) ;
- spine_net_72 ( spine_buffer_72 X ) ( band_buffer_104 A ) ;
- spine_net_73 ( spine_buffer_73 X ) ( band_buffer_105 A ) ;
- spine_net_74 ( spine_buffer_74 X ) ( band_buffer_106 A ) ;
- spine_net_75 ( spine_buffer_75 X ) ( band_buffer_107 A ) ;
- spine_net_76 ( spine_buffer_76 X ) ( band_buffer_108 A ) ;
- spine_net_77 ( spine_buffer_77 X ) ( band_buffer_109 A ) ;
- spine_net_78 ( spine_buffer_78 X ) ( band_buffer_110 A ) ;
- spine_net_79 ( spine_buffer_79 X ) ( band_buffer_111 A ) ;
- spine_net_80 ( spine_buffer_80 X ) ( band_buffer_112 A ) ;
- spine_net_81 ( spine_buffer_81 X ) ( band_buffer_113 A ) ;
- spine_net_82 ( spine_buffer_82 X ) ( band_buffer_114 A ) ;
- spine_net_83 ( spine_buffer_83 X ) ( band_buffer_115 A ) ;
- spine_net_84 ( spine_buffer_84 X ) ( band_buffer_116 A ) ;
- spine_net_85 ( spine_buffer_85 X ) ( band_buffer_117 A ) ;
- spine_net_86 ( spine_buffer_86 X ) ( band_buffer_118 A ) ;
- spine_net_87 ( spine_buffer_87 X ) ( band_buffer_119 A ) ;
- spine_net_88 ( spine_buffer_88 X ) ( band_buffer_120 A ) ;
- spine_net_89 ( spine_buffer_89 X ) ( band_buffer_121 A ) ;
- spine_net_90 ( spine_buffer_90 X ) ( band_buffer_122 A ) ;
- spine_net_91 ( spine_buffer_91 X ) ( band_buffer_123 A ) ;
- spine_net_92 ( spine_buffer_92 X ) ( band_buffer_124 A ) ;
- spine_net_93 ( spine_buffer_93 X ) ( band_buffer_125 A ) ;
- spine_net_94 ( spine_buffer_94 X ) ( band_buffer_126 A ) ;
- spine_net_95 ( spine_buffer_95 X ) ( band_buffer_127 A ) ;
- spine_net_96 ( spine_buffer_96 X ) ( band_buffer_128 A ) ;
- spine_net_97 ( spine_buffer_97 X ) ( band_buffer_129 A ) ;
- spine_net_98 ( spine_buffer_98 X ) ( band_buffer_130 A ) ;
- spine_net_99 ( spine_buffer_99 X ) ( band_buffer_131 A ) ;
- spine_net_100 ( spine_buffer_100 X ) ( band_buffer_132 A ) ;
- spine_net_101 ( spine_buffer_101 X ) ( band_buffer_133 A ) ;
- spine_net_102 ( spine_buffer_102 X ) ( band_buffer_134 A ) ;
- spine_net_103 ( spine_buffer_103 X ) ( band_buffer_135 A ) ;
- spine_net_104 ( spine_buffer_104 X ) ( band_buffer_136 A ) ;
- spine_net_105 ( spine_buffer_105 X ) ( band_buffer_137 A ) ;
- spine_net_106 ( spine_buffer_106 X ) ( band_buffer_138 A ) ;
- spine_net_107 ( spine_buffer_107 X ) ( band_buffer_139 A ) ;
- spine_net_108 ( spine_buffer_108 X ) ( band_buffer_140 A ) ;
- spine_net_109 ( spine_buffer_109 X ) ( band_buffer_141 A ) ;
- spine_net_110 ( spine_buffer_110 X ) ( band_buffer_142 A ) ;
- spine_net_111 ( spine_buffer_111 X ) ( band_buffer_143 A ) ;
- spine_net_112 ( spine_buffer_112 X ) ( band_buffer_144 A ) ;
- spine_net_113 ( spine_buffer_113 X ) ( band_buffer_145 A ) ;
- spine_net_114 ( spine_buffer_114 X ) ( band_buffer_146 A ) ;
- spine_net_115 ( spine_buffer_115 X ) ( band_buffer_147 A ) ;
- spine_net_116 ( spine_buffer_116 X ) ( band_buffer_148 A ) ;
- spine_net_117 ( spine_buffer_117 X ) ( band_buffer_149 A ) ;
- spine_net_118 ( spine_buffer_118 X ) ( band_buffer_150 A ) ;
- spine_net_119 ( spine_buffer_119 X ) ( band_buffer_151 A ) ;
- spine_net_120 ( spine_buffer_120 X ) ( band_buffer_152 A ) ;
- spine_net_121 ( spine_buffer_121 X ) ( band_buffer_153 A ) ;
- spine_net_122 ( spine_buffer_122 X ) ( band_buffer_154 A ) ;
- spine_net_123 ( spine_buffer_123 X ) ( band_buffer_155 A ) ;
- spine_net_124 ( spine_buffer_124 X ) ( band_buffer_156 A ) ;
- spine_net_125 ( spine_buffer_125 X ) ( band_buffer_157 A ) ;
- spine_net_126 ( spine_buffer_126 X ) ( band_buffer_158 A ) ;
- spine_net_127 ( spine_buffer_127 X ) ( band_buffer_159 A ) ;
- spine_net_128 ( spine_buffer_128 X ) ( band_buffer_160 A ) ;
- spine_net_129 ( spine_buffer_129 X ) ( band_buffer_161 A ) ;
- spine_net_130 ( spine_buffer_130 X ) ( band_buffer_162 A ) ;
- spine_net_131 ( spine_buffer_131 X ) ( band_buffer_163 A ) ;
- spine_net_132 ( spine_buffer_132 X ) ( band_buffer_164 A ) ;
- spine_net_133 ( spine_buffer_133 X ) ( band_buffer_165 A ) ;
- spine_net_134 ( spine_buffer_134 X ) ( band_buffer_166 A ) ;
- spine_net_135 ( spine_buffer_135 X ) ( band_buffer_167 A ) ;
- spine_net_136 ( spine_buffer_136 X ) ( band_buffer_168 A ) ;
- spine_net_137 ( spine_buffer_137 X ) ( band_buffer_169 A ) ;
- spine_net_138 ( spine_buffer_138 X ) ( band_buffer_170 A ) ;
- spine_net_139 ( spine_buffer_139 X ) ( band_buffer_171 A ) ;
- spine_net_140 ( spine_buffer_140 X ) ( band_buffer_172 A ) ;
- spine_net_141 ( spine_buffer_141 X ) ( band_buffer_173 A ) ;
- spine_net_142 ( spine_buffer_142 X ) ( band_buffer_174 A ) ;
- spine_net_143 ( spine_buffer_143 X ) ( band_buffer_175 A ) ;
- spine_net_144 ( spine_buffer_144 X ) ( band_buffer_176 A ) ;
- spine_net_145 ( spine_buffer_145 X ) ( band_buffer_177 A ) ;
- spine_net_146 ( spine_buffer_146 X ) ( band_buffer_178 A ) ;
- spine_net_147 ( spine_buffer_147 X ) ( band_buffer_179 A ) ;
- spine_net_148 ( spine_buffer_148 X ) ( band_buffer_180 A ) ;
- spine_net_149 ( spine_buffer_149 X ) ( band_buffer_181 A ) ;
- spine_net_150 ( spine_buffer_150 X ) ( band_buffer_182 A ) ;
- spine_net_151 ( spine_buffer_151 X ) ( band_buffer_183 A ) ;
- spine_net_152 ( spine_buffer_152 X ) ( band_buffer_184 A ) ;
- spine_net_153 ( spine_buffer_153 X ) ( band_buffer_185 A ) ;
- spine_net_154 ( spine_buffer_154 X ) ( band_buffer_186 A ) ;
- spine_net_155 ( spine_buffer_155 X ) ( band_buffer_187 A ) ;
- spine_net_156 ( spine_buffer_156 X ) ( band_buffer_188 A ) ;
- spine_net_157 ( spine_buffer_157 X ) ( band_buffer_189 A ) ;
- spine_net_158 ( spine_buffer_158 X ) ( band_buffer_190 A ) ;
- spine_net_159 ( spine_buffer_159 X ) ( band_buffer_191 A ) ;
- spine_net_160 ( spine_buffer_160 X ) ( band_buffer_192 A ) ;
- spine_net_161 ( spine_buffer_161 X ) ( band_buffer_193 A ) ;
- spine_net_162 ( spine_buffer_162 X ) ( band_buffer_194 A ) ;
- spine_net_163 ( spine_buffer_163 X ) ( band_buffer_195 A ) ;
- spine_net_164 ( spine_buffer_164 X ) ( band_buffer_196 A ) ;
- spine_net_165 ( spine_buffer_165 X ) ( band_buffer_197 A ) ;
- spine_net_166 ( spine_buffer_166 X ) ( band_buffer_198 A ) ;
- spine_net_167 ( spine_buffer_167 X ) ( band_buffer_199 A ) ;
END NETS
END DESIGN
