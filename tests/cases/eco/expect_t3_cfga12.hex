0d180bfa
09a80c9b
0efd0c06
12d6095b
0c370dc4
092b17c4
11f10cfa
11db0c3b
0dab13e2
0b7d13bd
12510b6d
095e0c65
15630abb
0b7c0b06
0fdc187a
1539153b
0a290f31
0a5c11a8
18030c10
0bab0903
0e3e0bb4
0eb90b56
0b100a8c
0fa10abe
0b2d1573
0f1a0d21
0d15102d
12bc0d2b
16a912f6
13990a11
17531039
14c9173f
142e1057
14a31787
12781474
15c3134c
125d10eb
16cd0c06
0fd412c7
08ee1358
16ed16d9
16a711dd
0e440e50
14d7146f
0e2e0d5c
0e8408d5
106408cb
12d414ea
1112092b
0a1e09c5
15de099b
0c3c0fba
134a09ff
09f2128d
10291531
0bd41039
146209f7
0cff0b9e
0d1908d5
0f390aa3
15841105
11090947
15310f2c
0c0f0be6
0ed30bc4
16ab11ec
136d0be4
094d1348
15ec0c1d
0913150b
09780e6d
107d0b22
17630b58
0a8e17af
0c93139e
08e30fe0
08ee0d3b
156c0bd1
185b1598
146b0911
0aee147b
0a661343
10c617c4
095213b3
0ca40e23
09420969
0c2610c6
16740f57
0ccb08ce
166f0a07
10ea0ea5
16240bff
0f6c11d5
0c3f13aa
0f1a0cbb
0c900f22
09980ada
0efd09f3
10cc08c2
0b300985
0b420f11
18741371
10570def
0cb40e61
0db21721
12cc1064
0dbd107d
129a0bd1
0eeb1584
16b7109c
090e1626
0a170d61
096c0910
158b0eda
10e80e94
0d9b0b8b
0a4e0e3e
10ed13d6
09030a14
13a20f78
0ed40ef4
0bbf14b3
10f61579
09ba145f
10a80eed
12d41874
0de00b5b
09910922
138e1331
0a0108fd
0a290be4
12920e01
1547184e
09070e61
104609d3
091a0be2
0c93090c
0c3c10f4
16d516c7
09050dfd
0f620e8f
10711020
11590a65
147b09a8
0ca712d1
0940092c
16570cc8
14740a35
09fe0f4f
12ee1262
0a730b65
0fd00fe7
1512137e
08e610c2
13911542
12db1339
0c3c0da0
0b430b02
134308ec
094c0ec3
0eb915e2
1041110c
17430c6c
0aad15fd
0982176f
09ce144a
0ea40cf3
16031627
097d0ea7
18a61348
0ac60a34
18220a23
08e81037
0be5124e
14101076
0ba70fd8
0ce909dc
0d4c10cb
0cc11211
130a0a04
092d0d52
1669092d
090f08f8
0f241646
14b31733
0fe20b11
155a0aa8
0ad6175b
09910a1e
0c890cda
15680a58
11240c32
0b560dd9
0d870f78
0a58109f
122d11e7
0aa40bc8
0c880972
0ed80eb1
102915ab
0a4a09d9
0a0216d3
0b051244
18351057
0ada0d45
0a010f7c
12f30c65
0d0e10e7
0eef109e
0ae80bd2
15e00ce0
12fa1757
137b0ee0
10f71709
18741106
0a390c5a
14771588
1549109b
155808bd
11c1122e
0ffa0bc4
0cdd0b6e
14851155
0b980930
0f0917a7
0a33092c
162b13a2
0f1f0f61
095e0af1
0fa90f57
0a340d63
0ecf140c
0c891842
09b31367
0bb30d38
1328179d
08de0eae
10ba0cf3
0b6b09d6
14d90d9d
0af61689
13d309d2
0f2409ca
13fb1650
1193163e
09510f09
16d7095f
10db10e8
11061711
0b661223
16310f80
11f1174b
154d0dd9
13c20dab
0cef0d8e
09a81458
0c840ffa
0d480d26
180310ea
09d209a1
0dd212ee
09ec1046
15d90ca0
09cc09b7
096c0d23
13871499
0c5508c4
09500fae
0cfa0a58
092909f3
0ee60c2c
0c71159f
11430cb3
0dcf10a1
0dc4166f
0f900bb3
0e5c164c
0ca70e18
107d1500
10241441
141a0d12
0f9d13ed
0c231757
14ef17ad
0a120e0e
0d420a0e
15fb1167
11a70fa6
0e01138a
137d0b26
0ae01116
0ac60fb9
0d1e185b
0ecb0ebb
09e00e99
0c6d0cdd
0ebf0c5d
114c09e5
0bc80dd9
1867120c
0e3e1654
0acb13d6
0a8f0c26
0c76094a
1415117d
0bbc0c70
17b50a17
08ce1818
10a80dff
17b80d5d
0bb90d2d
17030ba4
162618aa
0eee0bcb
184e0a17
12fd0a8a
0ede09a3
0fde0bfa
11991589
11b50b4d
10cf1763
0ec315c7
0bc50e1a
12660d8c
15db1639
157311a8
0fcb0c26
0c950901
0db70b8d
0fdc0c5a
17b10ffa
0c8109d8
08d51680
0df60b74
165d104a
16ed09ad
0fa20f2e
0edc0fc7
0c221657
098b1551
095217b8
169716cb
0c480cff
0dfd093c
13730dd6
0ba70d50
153109b5
0c9d1518
0fbd0afa
0bce0d28
103910a4
16400b74
0c38106c
0ff30f4e
119411bf
0cb40d42
0f6c09ec
0ff51425
136c1420
0cec0e71
13781787
0ef01347
0bfc0ce8
09f9155d
104f1071
0fee0c6f
12aa1558
0ddc0c69
148e0b3f
0933094e
090b0e31
09b1153e
17d10b2e
08de0d2b
0ae410bd
0ead0a47
13f71763
0fde096f
10051078
10290b36
0a3414be
11311026
12750ad7
0a07168f
136d09dc
16741109
0a8316a3
09b60aa5
15730bd1
15161182
0fcb09fc
09ab1001
0ac41579
0e3f1105
093415a5
0fad0f8c
0d920bdc
14b00f70
17450dc1
0fbd0a47
135e17a9
0fe812f1
0f050ec0
12e90f4f
093d1097
0aae0ea7
130d1352
08fa168b
0aab146f
08cb1415
166b1134
0a900ea8
0b4d0aaa
131c0974
14841325
110509b7
0b490ca7
0ccd09d3
0bed0963
092617c4
17151469
12ed0aeb
136c0d9b
0cce1848
0b92173b
163b093c
0b5d0cca
0a310d50
138a0b6c
0c021373
12fa0bb7
143f0cd2
11741150
0aae092b
16461146
0d560a04
0ec70d5f
0f3409b4
1499135b
0bf4137d
0b14109b
103e0be6
0d800bb6
10390b90
0f5b0bea
13120932
12ee08bb
13bd094d
10670f4b
13990de0
13340f90
0dc30b86
13d3135e
0a761343
0e0f0fb6
0dc010ee
0e570e86
0ea20ec9
16781749
15bc1642
0bb90a13
0c9714f3
18a00c78
145f099d
14d90a36
1612101c
0a2d0918
15730d04
0caa0fb9
09f51568
09650b41
0e480bd7
10ba08de
18a01089
0915132f
0e3e15b6
0a0d0f07
0e8f0a6d
134709e2
11e30eda
11740e6f
0b9b1787
094a0ebf
0bb909a8
08e709d7
0a211477
0a0d0a65
126a0989
0e2215e4
095e1385
09160d15
0f231179
0c8b094a
0bd70fcd
0d1a120c
0de90dfb
09c20a33
0f8409ae
0bce1721
0bbc09fc
0da21479
0e770dc7
11800d72
0b660b5d
08c00aab
09810f60
0d8e1179
098f1456
09c609cf
0a241721
0c1c1316
14ed0f0d
0ade10a4
10b90cf7
0fda0a3e
0f140985
0a991568
109b1454
16180937
0a760df3
11620c7c
0a790974
0be70c1b
12b90f15
098f0b05
14991785
0ae51468
162d1618
145611dd
09c11331
17850c26
0ca717a9
098710c2
0a78137b
09560d4c
15070f08
0c421763
14b11502
0ae40a76
0ada0aa7
0a990b6a
0bd70dab
167c0ede
16a3166b
15bc119c
0c3c0966
0ab40bf3
090f146f
126209a8
08fa1556
092c08e6
0cfd12e0
0a1913d8
18870c5e
12cc0a19
12851735
0fa912b1
09cc0c42
09370eae
0b8f09ee
119412c1
0d1c1393
0e8a1479
0d550ee1
0c920b31
127f156c
161c0c5b
0af70c5d
0b3b11b3
09390b9a
0ac40bdd
16f10d87
0c740c26
0c750ecf
094d0a55
1769094e
0be20c28
0ae50c75
0a04135d
0f8f0cdb
12ae1147
09e41575
09cc0c48
13c713d6
11360f8c
12e90cce
0b540b99
0a4b0eb3
0b901787
185b146f
0cfd110f
0f530c1d
0b4409e5
156113f5
108e08f5
13ae16bb
14840c16
0c6b124b
0b860e6c
09340946
15520c78
163e0cab
108e0b41
099608c3
118d1469
09b3159a
138f181c
0b4a16c1
1183144a
0f220f55
0ba511ab
0fc5124e
15e20947
090514b3
08d01182
0f930a19
13620f8b
127f0aa8
16630f24
08ce1699
0d52155f
0d080d88
12dc0e2e
0b0b17d1
0aab1469
15e80f8c
0a630a7d
0eb315f0
10c80a11
09e1103e
08e71018
0a970b04
14460bbf
0b770d79
0cc811ab
144a0f90
0f3c091a
0ae01563
0d7b0c97
18480fc1
097812a5
0a761307
0a6310f0
0fab14b3
164c1311
0ffa0bb3
13f50c8e
10b20f03
0cd81733
0b7113db
0de41425
119709b7
0cd811f1
15cd0b63
0f2c18a0
115e0c6f
11b60be2
13360903
17451347
13fb13cf
12fd0b05
094710ba
09c909ac
0f6817ea
104f0c36
144412d3
0c1a14ed
0f9a0bc1
0c39100e
140a0baf
0fa909ba
0a2611ff
11671697
08c00a81
13780d2a
155214cb
0e9412a4
0ff114ea
0c5b10d1
0f9b093c
119c0cac
0c580f90
0cd613ac
13e90e31
0a38175d
1262129d
0bdd1057
0f7311b6
18a60ed9
0cc40e90
0bf5159f
09e00f2c
14ce0ae4
0e9b0e41
0acf1745
09a6097c
15f00c91
167a0a7d
0b8108e3
15050f80
0e8c0d15
18030cbe
0ff20b42
0bd70fc0
11940cc0
10a80fb0
12021360
184808e3
0a65176b
0cbe108b
0bfa0bad
092e12b9
0a92138f
0cc01012
0bd60eee
0bc5119e
0a1e10c6
13eb090e
09ca09cd
145f142c
13cf1368
0d040a73
0cce0b3f
0ed613ae
09650959
0b430b50
09d80c9e
111b09e4
11db14b8
104114ae
0ede0d19
13e9144f
0c070f15
08f00c1f
102415c3
09a215e4
0e380cc9
165708c9
0f150a34
0ffa0d42
107f0dc7
139410ba
124e0c86
0f3814c9
132d0c94
094d0e65
0cd414ea
0c4809ee
141110f3
090c0b35
1288098e
09f40b6b
0a8711d0
14441075
0d0e1567
14460905
12531627
0cb71516
0d3b15f9
10ac0d51
0fc708e6
0bcc0bb3
15e40ecb
093d0a63
0f940d5f
140a0b86
0c791593
17be0aee
0e95093e
165b1380
10f30b74
0c4a09bf
16540ce3
0d7e0d5f
0ab20aa3
0ce81307
1420090c
1407142a
11ab0bc0
09fa0bc8
16a90b32
0a710c07
09780c10
0d310b25
0b8c098b
0fe61809
11b9092c
09390ecb
08e90df1
0be4116b
17fd1398
0c7a180f
09f40d0e
16990cf9
0af1106a
0ecf0990
0f381887
17f00a95
0e4908e3
0cfd0ea2
0c58131b
123b0c3f
0dd90bc9
0fe7090c
0e9b13ae
0f0c0d4e
15cd099e
0ef30e93
128816a9
110b0ef2
0a2d0a25
14270a3c
0a7f12be
147b14d9
08e91614
0ee60c4f
101d1057
09740ba5
0eb1103c
0ba70bed
15c20fb9
0aff0f3c
0e491757
128415fb
17450b75
0b591199
08fe12ba
11880b2b
09df08e7
0d140c07
0e440cca
0ecf0e5b
0c250c2f
0aa80ec3
0dd10f55
0dc90dc6
0bfd159a
0c8914a5
0de8113f
0a840926
107309ed
0cf50d40
0f8e0d31
09431607
12b90deb
16af0d53
09d008dd
17be0920
0af70b51
0d2d1494
13821347
11d01347
0db20918
0a000b87
0901184e
0d4c090a
14051112
0fd00f15
0df10f3d
12870d95
11001250
0cc30c64
097d0c81
0fc909e2
08be13f5
17810a49
165d0f68
097f0ad5
099c0a50
08c70f44
12c612a2
0ba70f38
0bb70f8c
0b300d61
0e990eb5
11c70c55
13800b98
136c13d1
0ab60e8f
0bff0ca4
09680a08
17a51240
132f0c03
14850db6
0b6510b5
13f50f05
185b0cbd
0d5a097f
17930e38
0cd21535
08e714fa
160d0b52
0c150c3d
100e140a
0fda0af1
16970d85
0da4094d
17570d57
16461292
176f1266
0f0d134f
101815e4
14560dfe
09480db9
097a0e5d
0bfd15b0
0b1114fa
0d991213
149c09d8
08bb1415
131b0a7e
184e14e1
13a213e0
0afa0fd4
0b221057
11701410
0eb7145f
100709c9
0c13101a
09531018
0b370c7d
10a5107d
09731052
0baa0938
146b1144
0e050a11
13481266
0bd70e84
0fe41015
10a80d12
1831181e
0c4a1020
14791216
148d1765
13200ad9
100208fe
0bfd1407
15c20e35
09ee169f
16a90d54
0cbb09b2
0fe40b7b
12490966
09ea0d9b
18160b34
15ac1556
0aeb152a
12b60ccb
13080f8f
0e1a12e6
0aa81243
0a4a0a64
18030c10
0b0210c6
0d200ff6
0a56150b
103e1054
14a5090a
12031733
14e4111b
17e61579
15d51109
0a5a137b
0ea30d2e
09d61646
14890f40
0a830991
0d5b0f0a
0e100b38
16010fae
09521542
12780aa3
18740b5c
0f6c0c55
0c1c0f0e
0c361635
139e0e1e
0f941640
09c40c26
0a911275
107d0c29
0a431156
0b800fa9
151d0db6
11cd0a79
0cb11709
0ec313a7
0aa30c8e
16cd0ebb
17e60b2e
0bd110b3
0ffa0948
10a91669
13a50fcc
0c030ab3
0f330bb1
09880f52
09711591
0c1512e0
113a09cc
101f0b11
09470f9a
15730dd6
0ca415de
17270fba
12400999
0f4d0921
0eee1405
11e10de4
09990f61
18590f0a
093c17c8
13cc118d
17c80c9a
0a9410e1
12a11607
0b350b4f
18090b39
0bd909dc
0a5813c7
09bc15ab
15f91551
0c0a12fa
090c0c44
0eed1646
09640f2e
0dc40db8
0907169b
144a10c8
0a29111f
0f48101a
13390c10
0e0f10b5
0f401039
0b620f64
0eb708dc
0ee61563
0f30095e
0abd13fb
12970f19
0e220bf6
09540952
0ad70ad9
08e31125
0b570eb6
0bb013b6
0b3c1848
0c231874
0aba0a73
100b0afe
08fc13c2
09451053
0ff5107c
0e020d39
0d5009db
0e7f187a
10680b46
145a08bb
15260fb5
13990aae
1233101c
0c0b0c00
0eaf13c5
15b60f23
0b0915e2
162d1385
0aec1771
10ed10da
0b390ec0
13c413d6
0d5d0fe0
1150145f
16610df9
187a11ec
13fc0a9d
0cf716af
0bbc163b
08d70f2c
11670e0f
10781872
0cdf10c0
0fcd1544
13fb0a58
1380091f
0c690fcd
099f0fb5
11d00ade
0a161484
0c500a23
137b16b3
0c120bfc
10e40faa
10130f9b
0bb01068
1072100c
0b9817d7
157e0a03
0c9009e0
146913c5
15490a87
14ac14a5
1052092b
0fc01531
10160d9d
0ebf10c0
098a178d
0f2c0cae
0bc81311
09c910d5
177b0c3f
0c790adf
0a2011b0
14b80f14
0be716c7
12db11db
091518a2
0a320fef
09180a23
092116f1
090d0e01
11310976
08f51161
148b127a
0e94137d
0a470e71
10f615d5
0d240cca
0bfa0a84
0a6e0d23
0d5d0a84
129c0b19
11cc0ed3
17d70a17
09d614d9
169f165f
0ed60f16
14680ebc
101812e3
0e4714df
15e8161e
0b5b09a3
0bde11cc
13aa1453
0a8a0dde
0f241420
17a70b2d
113a0bd7
09110ab9
0a550a0f
0bf4158d
11c70c16
0fea1727
