0df80df00dd80db8
0d100e380e200e18
0e800e780e600e50
0ec80dd00ea80e80
0ef00ef00ed00ed8
0f380f200e980f18
0f780f600f680f48
0fb00fb00f900f78
0ec00fe00fe00fc0
1090107010201010
11100f8810b010b0
1180114011201130
11e011c010c011a0
1260127012501200
131012c012d01250
10f0137013201330
0df00df80dd80dc8
0e400e300e280dc8
0d200e780e500e40
0ec80eb80e900e90
0ef00de00ed80ed8
0f480f200f180f08
0f780f600eb00f40
0fc00fb00fa80f88
10000ff00fe00f78
0ed0105010201010
110010d010b010b0
11700fa011201110
11f011c011a011a0
1290124011001230
12f012f012b012a0
1370137013401270
0e080df00d000dc8
0e400e200e180e00
0e880e780e600dc8
0e980eb80e900e80
0ef80ef80ee80ed8
0f480df00f200f08
0f780f780f580f50
0fc80fb00ec80f80
0ff80ff80fd80fd8
1090107010300f88
10d010d010a01080
1160117011301120
12000fc011b01190
1280125012201220
131012c011001290
1380134013401300
0df80df80dd80dd0
0e300e200d180e00
0e880e700e600e58
0ec00ea00e900de0
0eb00ef80ed80ed0
0f300f280f200f08
0f800e100f680f40
0fb80fa80fa80f80
10100fe00ec80fd8
1060107010401020
10f010f010d00fa8
10e0115011201100
11f011f011a01180
12900fc012201210
12e012f012c012b0
1390135011301330
0df80dd80de00dc8
0e380e280e180e08
0e700e600d300e48
0ec00eb80ea80e88
0f080ef00ed00e00
0eb80f280f280f08
0f800f680f580f40
0fc00fa00fa00f98
10100ff80fd00fc8
108010600ee01030
10f010f010a010a0
1180116011400fb0
110011d011d01190
1280126012501230
12f012c012d01290
1390136013201320
0e080df00dd80dc0
0e380de80e180e08
0e800e780e580e48
0eb80eb80d380e90
0ef80ef00ed80ec8
0f380f380f280e08
0ec80f780f680f48
0fb80fb00fa80f98
0ff80fb00fd80fd8
1090106010201020
10f010f00ee81080
1170115011501130
120011e011a00fc8
1130124012301220
130012e012d012b0
137012c013501320
0d300df80de00dd0
0e480e300e180e10
0e800de80e500e40
0eb00eb00ea00e88
0ef00ef00ed00ec0
0f480f200f200f10
0f700f600f680e10
0ed80fa00fa80f80
0ff80fe00fe80fc8
10700fa810401000
110010d010b01090
1160116010f01120
11f011f011c01180
1290125012300fc8
116012d012d01290
1380137013401300
0e000de00de80c60
0d300e200e180e10
0e880e680e600e50
0eb80e100e980e90
0ef80ee80ed00ed8
0f400f300ed80f18
0f700f600f580f48
0fb80fb00f980e28
0ee80ff80fd00fd8
1090105010201020
10f00fb810c010b0
1190116011301100
11f011c0113011a0
1280127012501220
131012d012b00fe0
1160135013301300
0df80de80de00dd8
0e300e380e280e00
0d480e680e600e50
0eb80ea80e980e98
0f080e100ed00ec8
0f480f280f180f18
0f700f680ed80f48
0fc80fb00fa00f80
0ff00fe80fd00fb0
0f00107010201030
110010e010b01080
11700fe011201110
11f011c011a011b0
1280124011601210
12f012d012b012b0
13801350135012f0
0e080df00d400dd0
0e300e200e280e10
0e780e680e500e10
0d580ea80ea00e90
0ef00ef00ee00ec8
0f400e200f180f08
0f700f700f680f50
0fc00fa80ee80f80
0ff00ff80fe00fc8
1060106010400fd0
0f2010f010b01080
1180116011401110
12000fe811d011a0
1290127012501210
130012d011601290
1390134013401330
0e080df80dd80dc8
0e300e380d400e00
0e800e680e680e50
0eb80eb80ea00e10
0ed80ee00ed80ed8
0f480f300f200f08
0f800e300f680f48
0fc00fb00f980f80
10000fe00ef80fd8
1060107010301000
111010e010a00fe0
1140116011301100
11f011f011a011b0
12600fe812301220
130012c012a012b0
1360137011a01320
0e080c780de80dd0
0e380e380e200e08
0e700e700d480e40
0eb00ea00ea80e88
0f000ee00ed00e28
0ef80f280f200f00
0f800f600f580f40
0fb80e480f900f90
0ff00fe00fe00fd8
108010500f081010
10f010d010b010a0
1190115011400ff0
116011e011a01180
1280126012401200
1310102012b012a0
1360136013401320
0df00df00dd00dc8
0e380e200e280e08
0e880e600e680e50
0eb80ea80d700e80
0ef00ee00ed80ed0
0f380f300f100e38
0ef80f700f600f40
0fc00fa00fa80f80
0ff80fc80fd80fd0
1090105010301030
110010f00f181090
1170116011401100
121011c011d00fe8
11a0126012301230
12e012c012c01280
1370133013501330
0d580de00dd00dd8
0e480e280e180e10
0e880e200e580e40
0ec80ea80ea00e90
0f000ee00d700ec8
0f380f300f180f18
0f880f680f600e50
0f080fb00f980f98
0ff00ff00fe80fd0
10600fe010201020
10e010c010a01080
117011400f281100
120011d011d011b0
1270124012301020
11c012f012b01290
1370135013501320
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
1200120012001200
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
1200120012001200
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
1200120012001200
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
1200120012001200
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
11c011c011c011c0
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
0d900d900d900d90
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d900d900d900d90
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d900d900d900d90
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
0d700d700d700d70
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
12c012c012c012c0
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
12c012c012c012c0
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
12c012c012c012c0
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
1300130013001300
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
d000d000d000d000
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
f000f000f000f000
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
f000f000f000f000
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
f000f000f000f000
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
ee00ee00ee00ee00
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
1420141014101410
1450144014501280
13c0148014901470
14d014a014a014c0
151014b014c014d0
15301510152014f0
1570154012b01520
15a0159015601550
15a015c0159013e0
14f015e015b015d0
16001620161015f0
1640161016401610
1660167016501650
1690168014301690
16e016b016c016a0
171016e016f01520
1440144011601410
1450145014501440
1480148014701260
137014c014c014b0
14e014d014f014c0
151014a014f01510
1560154015401540
1580156012901580
15c015c015901580
15d015c015b013b0
14e0162016101600
1660163016301630
166015c016601640
1690169016a016a0
16e016b013e016d0
170016e016f016d0
1420141014301410
1460145014301440
14b0147014801470
14b014d014c01220
135014f014e014c0
1510152014f01500
1570145015501520
15a0158015501550
15a015b0155015b0
15f015c015d015e0
1610161015f01370
14b0164016201620
1660167016601650
16c015c016701690
16f016c016c016b0
171016e016d01700
143012d014001400
1460147014601430
1480148013e01490
14c014a014b01490
151014d014e011f0
1320152015201500
1550153015301520
1590141015501570
15d015a015b01580
15d015c0155015c0
16101600161015f0
1630164016401370
1480167016501670
169016a0167016a0
16e0159016a016b0
16f01710170016f0
1430143014001420
148012c014301440
1490147014801470
14b014a013b01490
14f014f014d014d0
1530150014f014d0
12d0155015401550
15a0156015501550
15b013f015b01580
160015f015c015e0
162015f014f01600
1630163016101620
1660165016501620
142016b016901690
16d016b016d016c0
1710153016f016f0
1180142014001420
1460147014401460
1490127014701460
14d014b0149014c0
14e014e0137014d0
1510153015101520
15501560153014b0
12a0156015501570
15c015a015b015b0
15d013e015b015b0
16001610161015e0
1640165014e01620
1660165016501650
16a0168016a015f0
142016c016c016c0
170016e017001700
1450141014301320
1450147014501460
1490149014601490
14b0123014a014a0
14f014e014c014f0
15201500134014f0
1550155015501520
15a0156015801490
158015a015b015b0
15f015f015c015d0
160013b015e01600
1630162016301620
1680167014b01660
1690169016a01670
16e016b016c015c0
16e016f016f016e0
1440143014201410
14801470144012f0
142014a014801490
14b014c014b014b0
14f0123014c014e0
1510152015201500
1540155013401540
1570156015601560
15c015a015b01430
157015f015e015d0
1630160015f01600
1660136016101640
1660165016401660
16c016a0146016a0
16d016e016b016d0
17201710170015a0
1440143011b01420
1450146014401430
14901470146012e0
13d014c014c014c0
150014d014f014d0
154014d015001500
1540156015401540
1580158013001580
15d0159015901590
15f015e015e01420
1510160016101600
1640162016101640
1690163016701650
16c016b016701690
16d016d0143016a0
171016e016d01700
1440143014201400
1470147011801460
1480148014701480
14d014c014a01290
13a014e014c014f0
1540152014f01500
155014a015301550
1580156015501550
15c015b012d015a0
15e015c015c015b0
1630161015e013f0
14e0164016201630
1660166016701640
16901620169016a0
16d016e016a016b0
17201710141016f0
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
2900290029002900
c780c780c780c600
c900bd80c880c880
c980c880c800c800
ca00c980c480c900
cc00cb80ca80ca00
cc00cd00cc00b480
bd80ce00cc80cd00
cf00ce80cd00ce80
cf80c580cf00cf80
d100d100d080d000
d200d080cc00d000
d200d180d100d100
d400d300d200bc00
c480d480d480d400
d600d500d400d400
d580cb80d580d600
b480c780c780c600
c780c880c700c780
c900bc80c880c880
ca00c980ca00ca80
cb80cb80c400cb80
cd00cb80cb00cb80
ce00cd00cd80cb00
ba80cf00cd00ce00
d000cf00ce00ce80
d100c300d000cf80
d080d180d000d180
d300d200ca00d180
d300d380d200d380
d500d400d300d180
c200d580d480d400
d700d600d500d500
c700c700c700c180
b280c880c700c880
c880ca00c980c880
c980b980c980c900
cc00ca80ca00cb80
cd00cc00c080cc80
cd80cd00cc00cc00
cf00ce00ce80c900
b980ce80ce00cf00
d100d100cf00cf00
d180c080d000d080
d280d200d280d100
d300d380c900d380
d380d380d300d400
d580d600d580d000
c080d680d680d580
c780c780c700c780
c780c780c800c080
c800ca00c880c800
cb00cb00ca80c980
cc00b880ca80cb80
cd00cd00cb00cb80
cd00ce00be80cd80
cd80cf00cd80cd00
ce80d000cf80c700
ce80cf80cf80d080
d080d100d000d080
d180be80d180d180
d400d280d300d300
d380d400c700d300
d480d500d500d400
d580d700d580cf00
c780c680b680c600
c800c900c780c880
c900c880c880be80
c580cb00c900c900
ca80ca80cb00cb80
cb80b580cc80cb00
cd80ce00cc00cc80
cd80cf00bd00cd80
d000cf80ce80ce00
d080d080d080c600
cc00d080d080d000
d200d200d180d200
d380bc80d380d280
d500d500d380d400
d480d580c500d400
d580d680d500d580
c680c680c680c700
c780c880b480c780
c880ca00c800c800
ca80ca80c900bc00
c380cc00ca00cb00
cb80cc80cc80cb00
ce00cb80cd00cc00
ce80cd80ce80cd80
ce80cf00bb00ce80
d100d100cf00d000
d100d180d100c300
cb00d300d200d200
d300d400d280d380
d480d200d480d380
d580d480d500d580
d580d680c180d580
c680c280c700c700
c900c800c800c880
c900ca00b200c900
c980ca00c980c900
cb80cb80ca00ba00
c100cc00cc00cb00
cc80cc80cd00cc00
ce00c900ce80cd80
d000cf00ce80cf80
cf80d100b900cf80
d100d100d000d100
d200d280d100c200
c980d380d200d280
d480d400d400d300
d600d080d580d580
d680d580d680d680
c800c680c700c600
c780c100c780c800
c980c880c880c800
ca80ca00c880ca80
ca80ca80cb00cb80
cc00cb80cb80b880
bf80cd80cd00cd00
ce80cd80ce00ce00
cf80c700cf00cf80
d080d080d000cf00
d180d080ce80d000
d280d280d180d180
d400d380d300c000
c700d480d480d300
d500d480d480d580
d600ce80d580d680
b780c680c680c680
c880c880c780c880
c900be80c880c980
cb00c980ca00c900
cb80cc00c600ca80
cb80cb80cb80cb00
cd80cc80cd80b600
be00ce80cd80cd80
ce80ce80ce80cf00
cf80c580d080cf00
d200d100d100d100
d180d300cd00d200
d380d300d280d200
d500d480d400bd00
c400d580d400d580
d680d600d500d600
c700c800c680c600
b400c780c800c780
ca00c900c880c880
ca00bc80ca00ca80
ca80cb80cb00cb00
cc80cb80c500cc80
cc80cd00cc00cd80
ce00ce80ce80cb80
bb00cf80cf80cf80
d080d100d080cf00
d100c400d000d080
d180d200d280d200
d400d300cc00d280
d400d380d380d300
d600d500d480d380
c200d580d580d680
c680c680c600c680
c880c900c700c400
b280c980c980c980
c980ca00c980c900
cc00ba00ca80ca00
cc80cc00cc00cc00
cd00cd80c280cc00
cd80cf00cd80ce80
ce80ce80ce80ca00
ba00cf80cf00d080
d180d080d000d100
d200c200d200d280
d300d300d200d280
d500d500c900d400
d600d480d400d480
d580d700d680d180
c680c780b980c680
c900c800c700c880
c880c980c900c200
c980c980c980c900
cb00cb00cb00cb80
cd00b980cc00cb80
cd00cd80cd00cd00
ce80ce80bf80cd80
cf00cf00ce80ce80
cf80d080d000c900
cf80d080d100d000
d300d280d280d200
d280c080d280d200
d480d380d300d300
d500d500c780d400
d680d700d580d600
c700c780c780c600
c900c880b700c700
c980c900c900c880
ca80ca80ca00be80
c600cc00ca00ca00
cc00cc80cc00cb80
ce00b680cd80cd00
ce80cf00ce00ce80
ce80cf00be80ce80
d080cf80cf80d080
d100d100d080c600
cd80d180d280d280
d400d400d200d300
d400bd00d300d400
d600d500d400d580
d600d680c500d680
c780c680c780c680
c900c800c780c800
c900c980b580c900
cb00ca80ca00ca00
cb80ca80ca00be00
c500cb80cc00cb80
cd00ce00cc80cd80
cd80cc00cd80ce80
d000cf00ce00cf00
cf80cf80bc80cf00
d180d200d000d180
d200d300d200c380
cb80d300d200d300
d480d380d480d400
d480d300d580d480
d580d680d500d600
c700c780c780c700
c780c380c800c780
c980c900c800c900
cb00cb00b380ca00
cb80cb80cb80ca80
cc80cc00cc80ba80
c280cc80cc00cd80
cd80cd80cd80cd00
ce80ca00ce00cf80
d100d000d080cf80
d100d100ba00d180
d300d180d100d200
d380d400d300c300
ca00d500d380d400
d600d580d500d500
d580d200d680d680
b980c800c700c600
c900c780c800c880
c880c180c900c800
cb00ca00ca00c900
cb00ca80c880ca00
cb80cc00cb00cb00
ce00cd80cc00b900
c180cd80cd80cd80
cf00d000ce00cf80
cf80c800cf00d000
d080d100d180d080
d200d180d100d180
d280d400d300d280
d500d500d400c080
c700d600d480d500
d600d700d500d680
c800c700c780b100
b800c880c880c800
c980c980c980c980
c980bf00ca00c980
cb80cb00cb00ca80
cb80cd00c800cc00
ce00cd80cd80cc00
ce80ce00cd00b800
be80cf80cf00ce00
d080cf80d080cf80
d180c600d000d080
d300d200d200d100
d380d280ce80d200
d500d500d380d400
d580d500d580bf00
c580d580d680d680
