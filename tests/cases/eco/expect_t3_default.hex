0d020bf9
09a80ca1
0efd0c06
12d6095b
0c370dc4
092b17c4
11f10d20
11db0c3b
0dab13e2
0b7c13bd
12510b6c
095e0c82
15630abb
0b7d0b03
0fdc187a
1539153b
0a290f2e
0a5811a8
18030c10
0b9c0903
0e3e0b80
0eb90b56
0b100ab9
0fa10ac5
0b2d1573
0f190d18
0d16109b
12bf0d25
16a91327
13990a11
17d91039
14c91797
142e1057
15031787
127814b1
15c213a7
12d91134
16cd0c06
0fd412c7
08ee1358
169d1661
16a711dd
0e850e62
148b144a
0e2e0d5c
0e8408d5
106408cb
12d414ea
1112092b
0a1e09c3
15de0981
0c3c0fba
12ee09ff
09f21238
10271531
0bd41038
146209f7
0cff0b9e
0d1908d5
0f790aa3
15841127
11090947
15310f2c
0c020be8
0ed30bc9
16ab11ec
13580be4
094d12e9
15d30c1d
091314ba
09780e6c
107d0b22
173b0b58
0a8e174b
0c93139e
08e30fe0
08ee0d3b
15100bd1
185b1586
14510911
0aee1420
0a661343
10c617c4
095213b3
0ca40e23
09420969
0c2610c6
16740f57
0ccb08f3
166f0a07
10ea0ea5
16240bff
0f6c11d5
0c471399
0f090d16
0c900ede
09a70ada
0efd09f3
10cc08c2
0b300985
0b420f12
18741371
10570def
0cb40e61
0db21721
12cc1064
0dbd107d
129f0bd1
0eeb1584
16a5109c
090e15b8
0a170d61
096c0910
158b0eda
10e80e94
0d9a0b8b
0a4e0e6d
10e713c5
09030a14
13a20f31
0edc0ef3
0bbf14b3
10f61579
09ba145f
111e0eee
12d81874
0de00b5b
09910953
1417132a
0a0108fd
0a290be4
129d0e01
1547184e
09060e61
104609d2
08f10be2
0c93090a
0c3c10f1
173116e1
09050dfd
0f530eaf
109f1093
11590a65
147b09a8
0ca712d1
093b092e
16570cc8
14740a34
09fe0f4f
12b21248
0a300b65
0fd70fe7
151d1398
08e610c2
13b41542
13111387
0c3d0da0
0b760b0a
134308eb
094d0ec3
0eb915e2
10791116
17370c6c
0aac15b6
0974176f
09ce144a
0ea40cf3
166f1646
097d0ea7
18a61348
0ac50a3f
18220a24
08e81037
0be51255
14101078
0ba70fdc
0ce909dd
0d4c10cb
0cc11211
13400a04
092d0d52
1669092d
090608f7
0f241646
14b31733
0fe00b11
155a0aa8
0ad6175b
099109ff
0c4c0cd1
15680a58
11240c32
0b560dd9
0d870f78
0a95109f
11e711cd
0aa40bc8
0c880972
0ec80eb5
102915ab
0a4a09db
0a0216d3
0b051244
18351057
0ada0d45
0a010f7d
12f30c64
0d0e10e7
0eef109e
0ae80bd2
15e00ce0
12fa1757
137b0ee0
11061709
1874115f
0a390c5a
14211589
1549109b
155808bd
11cd11d3
0ffa0bc4
0cdd0b6e
14851155
0b980930
0f0917a7
0a33092c
162d13a2
0f680f75
095e0af1
0f6c0f52
0a340d67
0ecf140c
0c891842
09b31367
0bb30d38
1328179d
08de0eae
10c90cf3
0b6b09d6
14d90d9d
0af61689
13ce09d2
0f2409ca
13f91650
1193163e
09510f09
16d7095c
1115113d
11051711
0b661260
16270f80
11f1171f
154d0dd9
13c20da8
0d140d9a
09a81458
0c850ffa
0d990d59
180310ea
09d209a0
0dd212ee
09ec1046
15d90ca0
09cb09b6
096c0d23
137e149c
0c5508c4
09500fae
0cfa0a58
092809f3
0ee60c2c
0c33159f
11490c88
0dcf10ac
0dc4166f
0f900bb3
0e6b164c
0ca70e5c
107d1500
10241441
146b0d12
0f9d1410
0c231757
14ef17af
0a010e0e
0d4209ec
15fb1167
11a70fa6
0e01138a
137b0b26
0ae01116
0ac60fb9
0d1e185b
0ea50e7f
09e00eb6
0c360ca8
0ebf0c64
114c09e5
0bc80dcf
1867120c
0e441650
0acb13d6
0a8f0c26
0c76094a
142a117d
0b5d0c3c
17550a17
08ce1809
10a80dff
17b80d5d
0bb80d2d
17250baf
162618aa
0eed0bcb
184e0a17
12fd0a8a
0ede09a3
0fde0bfa
11991589
11b50b4d
10cf1763
0e7615c7
0bc50e22
12660d8c
158d1635
157311a8
0fcb0c26
0c950901
0db70b8d
0fdf0c5a
17990fd1
0c8209d8
08d51680
0df60b74
165d104a
16e509ad
0fd40f6d
0edc0fa2
0c221657
098b1551
095217b8
16bd16c7
0c160cca
0dfd093c
13730dd8
0ba70d50
158909b5
0c9d1549
0fbd0afa
0bce0d28
105210a1
16400b74
0c38106c
0fe40f4d
11c311bb
0c7e0d2e
0f6c09ec
0ff31425
13081407
0cec0e71
13761787
0eee135d
0bfc0ce8
09f9155d
104d106f
0fee0c6f
12aa1558
0ddc0c69
148e0b3f
090a094e
090b0e31
09b11570
17d10b2e
08de0d2b
0ad010cc
0ead0a25
13fb1763
0fd0096f
0ffa1060
10290b36
0a3414be
116d1023
12620ad7
0a071691
137d09af
16781109
0a82168f
09b40aa4
15730bd1
15161182
0fb009fc
09ab0fbc
0ac41579
0e3f1105
093415a5
0f9f0f8f
0d920bdc
14b00f70
17450dc1
0fbd0a35
137417a9
0feb134f
0efb0eda
12e90fbc
093d1097
0aae0ea7
134c1374
08fa168b
0aab146f
08cb1415
16671134
0a990ea8
0b4d0a8f
13220974
148412de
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
13830b6c
0bf913af
13370b80
143f0cd2
11651153
0aae092b
16461146
0d130a04
0ec70d34
0f3409b4
1499135b
0bf4134f
0b14109b
103e0c38
0d800bb6
10390b90
0f5b0bea
13120932
12ee08bb
13bd094d
10d20f4b
13990de0
13340f90
0dc50b86
13f21378
0a761382
0e0f0fb6
0dc010ee
0e710e84
0ed60ed3
16611749
16241639
0bb90a13
0c9514f3
18a00c77
145f099d
14d90a36
1612101c
0a2d0918
15730d04
0caa0fb9
09f51568
09650b41
0e440bd7
10af08de
18a01091
0915132f
0e7c15b6
0a1d0f51
0e8f0a6d
134709e2
11e30eda
11740e77
0b9b1787
095a0ebf
0bb909a7
090d09d7
0a231477
0a130a65
126a0989
0e2215e4
095e1385
09160d15
0f231179
0c8b094a
0bd70fcd
0d54120c
0e030e4b
097d0a33
0f840978
0bc41721
0bbc09fc
0da21479
0e770dc7
11800d72
0b2e0b4c
08c00aab
09810f60
0d8e1179
09951456
09c609bc
0a241721
0c1c1316
14ed0f0d
0ade10a4
10b90cf7
0fda0a3d
0f140985
0a991568
109b1454
16120937
0a760e5a
11620c7c
0a790969
0bd30c1d
12b90f15
098f0b05
14971785
0ae51466
15db159e
13fe11dd
09c112dc
17890c26
0ca71785
099110c2
0a78137b
09560d4c
15070f08
0c421763
145114f5
0ae40a76
0ac60ae5
0a9a0b71
0bd70dab
167c0ede
16351609
15bc119c
0c3b0950
0ab40be6
0917146f
126209a7
09001556
092008e8
0cfd12e0
0a1913d8
18870c93
12cc0a19
129c1739
0fa91312
09cc0c42
09370eae
0b8f09ee
116b12c1
0d1c1394
0e9a1479
0d550f5d
0cc70b5a
127f156c
161a0c5b
0af70c5d
0b4911b3
09390b3b
0ac20bd0
16f10d87
0cb20c2e
0c770ecf
094c0a56
17690926
0c140c3d
0ae50cb1
0a04135d
0f8f0cdb
12af1147
09e41575
09cc0c48
142a13f4
111b0f8c
12e90cce
0b560b9a
0a4b0ef0
0b911787
185b146f
0cfd110f
0f520c1d
0b5709e5
15ee13f4
108e08f5
13ae171b
14840c14
0c6a124b
0b860e7f
0934091e
15520c7c
163e0cf5
108e0b41
099608e8
118b1469
09b3159a
138f181c
0b4a16c1
1125144a
0edd0f04
0b9d11ab
0fc5124e
15e20947
090514b3
08d01182
0f8a0a19
13620f42
127f0aa8
16740f24
08ce16df
0d53155f
0d180d79
12dc0e24
0b0b17d1
0aab1469
15e80f8c
0a360a7a
0eb315f0
10de0a11
09e11080
08e71018
0a6a0aed
14460bbf
0b770d79
0cc811ab
14480f90
0f3c091a
0ae01563
0dd50c95
18480fc1
097812a5
0a761307
0a6310f0
0fad14b3
164c1311
0ffa0bae
13f50c8e
10b20f03
0cd81733
0b7113db
0de41425
119c09b7
0cd811d5
15cd0b63
0f2c18a0
115e0c6f
11b30be2
134f0903
17451387
140a1433
12fd0b05
097b10ba
09c809ac
0f6617ea
104f0c36
14d412d3
0c2714e1
0f9a0bef
0c3b1008
140a0ba4
0fa909ba
0a2511ff
11671697
08c00a81
13760d2a
15771500
0e9412a4
0fef14ea
0c5b1116
0f9b093c
11970cbd
0c580f98
0cd613a0
13f90e31
0a38175d
127a1299
0bde1057
0f7d11b6
18a60f16
0cc40e90
0bfe15ae
09e00f2c
14ce0af8
0ee20e4d
0acf1745
09970982
15f00c6c
167a0a7d
0b8108e3
15210f80
0e8c0d15
18030cbe
100b0b42
0be71001
11910cdd
10a80f8f
12021396
184808e3
0a65176b
0cbd108b
0bfb0bbd
092e12b9
0a92138f
0cc01012
0be00eee
0bc5119e
0a1e10c6
13eb090e
09a809bc
14c3143a
136f137b
0d040a73
0cce0b3f
0ed613ae
093c095b
0b340b48
09cc0c9e
111b09c8
11d814b8
104114ae
0ede0d19
1407144a
0bd90f15
08f00c00
102415c3
09a215e4
0e380cc9
165708c9
0f150a34
0ffa0d42
10670dc7
1394106a
124e0c86
0f3814cc
133d0c8d
094d0e65
0cd414ea
0c4909ee
141110f3
09150b2f
1288098e
09f40b6b
0a8711d0
145b1075
0d0e15fb
14540905
12531627
0cb71516
0d3c15f9
10ac0d4b
0fc708e6
0c090bc0
15e40ecb
093d0a63
0f960d5f
140a0b86
0c791593
17be0aee
0e950918
165b1380
10f30b74
0c4309bf
16540cc4
0d670d63
0ab20aa1
0ce81307
144b090c
149b14b1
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
17dd1398
0c8e17a1
09f40d0e
16990cf9
0af1106a
0ecf0990
0f381887
17f00a95
0e3708e3
0cfd0e66
0c57131b
123b0c3e
0dd90bc9
0fe7090c
0e9b13ae
0f0a0d56
15cd099e
0f2a0e91
128816a9
110b0ef2
0a040a25
142a0a13
0a7f123e
14d014f5
08e9169d
0ee60c4f
105a106c
09740ba5
0eb1103c
0b710be5
15c20fb9
0aff0f3c
0e431757
128415fb
17450b76
0b591199
08fe12c1
11880b2b
09df08e7
0d0b0c07
0e340c8f
0f040e20
0c5f0c3f
0aa80ec3
0d9d0f16
0d650d71
0bfd159a
0c8b14b1
0de8113f
0a840925
109109ee
0cfb0d3e
0f8e0d0d
09431607
12b90deb
16af0d53
09d008dd
17be08e4
0ac30b52
0d2d1494
13c013a9
11d0138e
0db20918
0a000b87
0901184e
0d4c090a
14051112
0fea0f15
0d9e0f38
12a40d69
1100129c
0cc20c63
098e0ca3
0fc909e2
08be13f5
17810a49
165d0f68
09800ad5
096a0a50
08c70f44
1297125b
0ba70f38
0bb70f8c
0b300d5e
0ebc0eb1
11c70c55
137e0b98
138e13d8
0ab60e8f
0bcc0ca5
09250a0b
17a51240
132f0c03
14850d98
0b6510b5
13f50f05
185b0cd3
0d5a097b
17930e9d
0cd21535
08e714fa
160d0b52
0c490c52
100b140a
0fda0af1
16970d85
0de0094d
17570d71
16461292
176f1266
0f0d134f
101815e4
14610dfe
09480db9
09580e5d
0bfd15b0
0b1114fa
0d991213
14b309d8
08bb1468
131b0a7e
184e14e1
13b913df
0afa0fd4
0b221057
11701410
0eb7145f
100709c9
0c130fdf
09531018
0b370c7d
108a1080
09731057
0baa0907
146b1144
0e050a11
133b1272
0bd70e84
10041010
10a80d12
17c417ff
0c4a1020
14871216
148d1763
13200ad9
100208fe
0bfd1415
15ab0e35
09ee166f
16a90d53
0cbb09b2
0fe20b7b
12490967
09ea0d9b
18160b34
158414fa
0aeb152c
12b60ccb
12ba0f8f
0e1a12de
0aa71248
0a190a31
18030c10
0b0210c6
0d200ff6
0a56150b
104c1052
14a5090a
12051733
14e410d5
17e61579
15c91109
0a5a137b
0f090d31
09d61646
14890f40
0a920991
0d5b0f0a
0e100b38
15fd0fb0
09521554
12780aa3
18740b5c
0f610c55
0c1d0ec4
0c361635
139e0e1e
0f941640
09c40c26
0a911275
107b0c29
0a43119e
0b800fa9
151d0db6
11cd0a79
0cb11709
0ec313a7
0aa30c8e
16cd0ebb
17e60b2e
0bd010b3
0ffa0948
105b1669
13a30fc3
0c140ab2
0ef20bdc
09880f27
09711594
0c1512e0
113a09cc
101d0b11
09470fa2
15720dd7
0ca415de
17270fba
12400999
0f4e0921
0eee1405
11e10de4
09990f61
18460f11
093c175b
13cc118d
17c80c9a
0a9410e1
12a11607
0b0c0b5e
18090af1
0be709dc
0a5813c7
09bc15ab
159e154b
0c0412fa
090c0c09
0f031646
09640f28
0d790db4
0907169b
144a10c9
0a29111f
0f491009
13390c10
0e0f10b5
0f571039
0b620f88
0eb708dc
0ee61563
0f30095e
0abd13fb
12970f15
0e220bf0
09540952
0ab90ad9
08e31125
0b570eb7
0bb013b6
0b3c1848
0c231874
0aba0a8c
100b0afe
08fc13c2
09451053
10021084
0e3f0d71
0d5009db
0e7f187a
10680b45
145a08bb
15260fc9
13990aae
1233101c
0be00bbf
0eb213c5
15b60f19
0b0915d7
16881385
0acc17d7
10eb10da
0b390ec0
13aa13d6
0d5d0fe0
1150145f
16610df9
187a11ec
14070a9d
0cf716af
0bbc163b
08d70f2c
11670e0f
10781872
0cdf1111
0fcd1544
13fb0a58
1380091f
0c690fcd
099f0fb5
11d00ade
0a081484
0c500a06
137b16b3
0bed0bc6
10e40fad
102a0fa1
0bb01054
10781010
0b9817d7
157e0a03
0c9009e0
14a313c0
14ed0a87
14e6145b
1052092b
0fc01531
10160d9d
0ebf1111
098a178d
0f2c0cae
0bc81311
09c910d5
177b0c3f
0c790adf
0a0e11b0
14ba0f10
0be716d1
132a11da
091518a2
0a310fdb
09180a24
092116f1
091c0e01
11360969
08f5113f
14b0127d
0e90137d
0a470e8a
10f615d5
0cf40cb4
0bfa0a84
0a6d0d22
0d5d0a83
129c0b19
11cc0ed3
17d70a17
09d614d9
16861663
0f170f2b
146b0ed6
101812e3
0e4714df
16101676
0b5b09a3
0bde11cc
13f21470
0a8a0dde
0f241420
17a50b2d
113a0bd7
09110ab9
0a550a0d
0bf3158d
11c70c14
0fd51727
