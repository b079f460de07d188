169716bd
16991688
16cb16c7
169916cb
16b1168f
16db16c7
16c716d9
16b316df
16e116df
16b116c3
04c316eb
04be04bd
04bf04c4
04c204be
04c004bd
04c304c5
04c104c6
04c504c4
04c804c8
04c504c1
04c804c8
04c004c8
04bd04bd
04c104c5
169716bd
169916a5
168f168d
169916ad
16bb16a3
16d116b3
16db16cf
16dd16c1
16e116d5
16db16e9
04bf16eb
04c804c5
04bf04be
04c804c4
04c204c1
04c704c1
04c804bd
04bd04c4
04c804c5
04c704c5
04bf04c5
04c304bf
04bd04bd
04c704c5
1697169f
16a316c3
16cd16c9
16cd16a3
169d16c1
16d116a9
16c716c5
16ad16ad
16e116df
16b316cb
04c516bb
04c204c8
04c104be
04c804c8
04c804bf
04c904bd
04bf04bf
04c504c6
04c104c8
04bf04c1
04c104bd
04c904c5
04c804bd
04c104c8
16cb1695
16c116c3
16af16b5
16cd16cd
169d16a3
16db16b3
16a916cf
16b716e1
16cd16a3
16d116b7
04c516cf
04c404c1
04c104c0
04c804c4
04c004c3
04c904c5
04c304c5
04bf04c8
04bd04c1
04bd04c3
04c804c1
04c304c8
04c204c5
04c104c8
16c1169f
169116a5
169116a1
168f16b9
16a716a3
16db16b3
16d316d9
16b716cd
16a516cb
16bd16eb
04c516d9
04c204c1
04c104be
04c204be
04be04c5
04c904c1
04bd04c8
04bf04c8
04c104c1
04c504bd
04c104c8
04c004bf
04c804bd
04c504c5
16ad1682
16b716a5
16cb16c9
16b916c3
169316cb
16b516bd
16a916a7
16cb16e1
16cf16b7
16bd16c5
04c316e3
04c004c1
04c104c8
04be04c2
04c204c7
04c904bd
04c504c0
04c804c2
04c104c5
04c704bd
04bd04bd
04be04c8
04c204bf
04bd04bf
168f16bf
16b716b9
16ad16c9
16b9168f
16d11691
16c916db
16bd16bb
16a116cd
16bb16e1
16db16e3
04c316ed
04c204c1
04bd04c8
04c204c8
04c204c3
04c904c8
04bd04c2
04c804c2
04c504bf
04c704c7
04c804c5
04c904c1
04c604c5
04bf04c1
16cb168b
169116a5
16cb16b5
169b16c3
169316cb
16dd16ab
16bd16d9
16df16b9
16d916c3
16bd16af
04c116bb
04c204bd
04c804c8
04c604c2
04c004c1
04c504c5
04c104c2
04bf04c6
04c504c1
04c704c7
04c104c3
04c704c3
04c204c5
04c504c3
16721678
16741650
1676165f
16b91689
165b1650
169516a1
1697166f
166b16af
16891688
1667166d
04b716cf
04be04c5
04ba04bc
04c404bc
04bc04c1
04ba04c8
04bb04c0
04b104c0
04c104bf
04bb04b5
04b104bb
04b904b7
04b104b3
04c804b7
169b164a
16b11663
16c5165f
16cd166d
166f1663
16dd1697
166916b1
167e16c3
16b11688
16971680
04c116a7
04be04c5
04c104b6
04c604be
04bc04bd
04c304c8
04c804bc
04bb04b8
04c804bf
04c704c1
04bd04b9
04c704c8
04b704bb
04c504b1
167616c3
165b1659
16821686
169316a5
168b168b
16dd1684
16c116cf
16881691
16651688
16a11680
04c116d1
04b804bb
04bf04c4
04c004bc
04be04c5
04c304b5
04bb04b6
04b704c2
04c104c3
04bb04b1
04c304b7
04bb04b5
04b504c8
04b504b3
16891644
16891689
16591657
16c31676
1652168b
16a316bd
16d51695
167e16d7
166f16d9
16ab1693
04c116c7
04c004b5
04c804c4
04c404b8
04ba04b7
04c904c2
04c304c8
04c104c0
04b304bd
04b104c8
04c804c5
04b704c8
04c804bb
04b504b3
168916c7
16c7166d
16bd16cf
16b9169f
16951695
167a16a9
166316d3
16cf16cd
16c91676
16a116b1
04bf16a9
04be04c3
04c204b8
04be04c2
04c804bb
04c504b3
04c804b1
04c804c9
04c804b6
04bd04b5
04b304c1
04b704c0
04c204bb
04c304b3
168916c7
16b31695
16d116c5
16801695
16b31663
16df1667
169d16dd
169d16e1
16dd1676
167016ed
04b516d1
04c004c8
04c404c8
04be04c8
04c604b9
04c304b7
04b504ba
04c304b6
04bd04ba
04c104bf
04c204b9
04c304b1
04ba04b9
04c304c3
1689169f
168b1695
167a16bb
16891659
165d169f
16df168f
16c51684
169d1689
16691689
16eb168b
04c516d1
04c804b1
04c804c6
04c404b4
04c004b5
04c904b5
04b904c8
04b304c9
04bb04b6
04bb04bd
04c804c1
04c304b1
04c604c7
04c804bb
16a71665
16b316c7
166716cf
16d1169f
16b51678
168816b5
16c516d3
16b11680
16eb1680
169b1682
04c816d1
04b604bf
04bb04c4
04c404bc
04b404c1
04bd04c2
04bf04b6
04b304b2
04bd04bc
04c504c8
04b604ba
04bc04be
04bc04b1
04b504b7
167e163e
166716b3
16b51676
16c7163e
168f16d1
1618160d
165b163d
16781693
169d169d
16a51695
04a5169f
04af04a5
04c804b0
04c404b0
04ba04c1
04a70498
04a104ba
04ad04bb
04b304c5
04bb0491
04b404b1
04b80498
04a60497
04b50491
169115fd
16421610
1686160e
15cf167a
160915dc
168d163e
169f1680
1648166d
169d15e2
16631665
04c816c9
04bc04c2
04be04aa
04c204ae
04c40497
04a504c3
049304b6
04ab04a7
04a104c8
049104c5
04a904af
04a904bc
04c004c4
04c504bc
163e16cf
15ec1670
165615f2
160b161a
169b1695
16b715fb
16671646
15fd1605
16b115ff
16761682
04b81642
049804af
04c00494
04b104a1
04c604a5
04a104a1
04910492
04b604bd
04c804c0
04af04a7
04b604a3
049a04b1
04c604b1
04ab04b6
162b161a
164e16cb
15ff16c3
164e168f
15d715f5
16991622
161a15de
1640165b
15f01656
16a51665
04b61669
049404af
049804a0
04af0494
04ac04b5
04af04ab
04b404bd
04c104bd
04b404af
04c204af
04a304af
04930492
04bc04c2
04c804a9
16c915ea
16cf15dc
16dd15fb
16911672
169b166b
16201618
1642168d
16071624
16271669
168816a1
04a2167c
04b204c4
04c304b8
04c104b6
049204c8
04a104c4
04b804bd
04c1049d
04a104ad
049404bd
04b60491
049504be
04bc04af
04b504a5
16c916cd
16a716b5
16bf15de
16161699
16cf16e3
16d516a3
161a1669
16d915ea
16501686
16c3162f
04c8161e
04b604c6
049504ad
04c80492
04c104af
04b704b2
04c804b9
04a90495
04970491
04a604c5
04aa04af
04a104b8
04a604a9
049104c4
16bf1676
16651626
162d1699
1659164c
16801601
165916d3
166b1609
16cf16db
16591686
16331609
04c216c7
04bc04af
04a704b6
0498049a
04b10491
049d04be
04aa04b3
04a1049b
049704af
04a204c1
04ac04a3
049c04bc
04c504b1
04a304c8
16bf1605
16521699
16991699
169d161c
16c51680
16b316c9
167e16bb
16481667
160d164c
16ef15f5
04a0166f
04b104ab
049504c3
04bc04b7
04b404bb
04be04aa
04b204bd
04b104c2
04ac04b8
04be04b3
04c204ba
04a504ad
04a704c2
04ad049a
159a1633
15de15d3
16a31631
15231691
158216a7
16841661
159f16c5
154b15d9
16eb1580
169715c5
04bf159a
048504b4
048f04b7
04760486
04ad0451
04ac049e
046404ca
045b04cb
045b04ab
04b4047e
046a04c2
04b104b6
047a0472
04540442
15b6157b
162416d5
16b716c5
14f71568
165716bb
167a1644
15e41665
164016e9
16d716f9
152616b5
04a71635
046a044d
0471047a
04c304b4
04ab0474
04cb04b2
04510490
044704ad
04c4044a
044c04aa
04620460
046d047a
04bf0459
044b0482
16701516
16401594
169915c5
15b416d7
16bb15e2
167a168f
152e1682
167c1624
170115e8
15f01672
044c1678
04b30492
04c00496
047204a4
046b04c6
04c504a8
04440479
04ab048d
048c048f
045f0459
0492046d
04870474
048104d3
049e04b1
16261637
164a1521
1699169f
15581542
15581626
162d1601
150b16b3
16c315c3
166f167a
15a515a3
047e156c
044d0485
048f04cc
04d5044c
045d0451
04be0479
046a04a7
044f0489
04ce0454
04d5049e
04a00465
04750482
04b604a2
04ab0450
15b216af
15cd16af
155d15e2
15d31642
156a1669
15cf1503
1514152a
164e15b0
1605156e
159c155c
044f168f
04830463
04c804b5
0450048c
045604b4
04c004bf
04d40466
0475044e
04a404b1
04710456
04b404ae
047d0478
04540447
04510469
16a715dc
162f16e1
16b3158d
15e61535
15f01699
15a915a1
152f15fb
15841659
16cb1594
15d51512
049b1713
04c20454
047f04a7
0450045f
04a804c9
04b60473
04b904cd
044904b0
04b2044b
04bf047d
04760467
046c049c
04b1049d
047e049a
16ed16ab
16091629
155816cb
15a31705
152616d5
160b16a1
162f1570
160315ae
156e1570
15391676
04c716cd
04940448
04cf045e
04c0044e
049e04e0
045f04a9
04750482
0468046e
04bf0454
04780492
044504ab
048f04d0
04c00465
04a50449
16ed15c0
167215e6
1676161e
16f31573
15ff1526
169d1588
15ec1596
15c9159c
151b15ba
170915f0
04a91691
04a10469
048d04c7
04db047e
04cd04af
04cd048c
04620480
04dc049c
0495044b
046b04bf
04dd04e0
045a044e
04a204be
047204c0
14e11547
145b1648
14701567
1421157d
151b163b
15e21405
1374158d
16051672
15f714db
167013f7
04111456
04ca0426
04720410
03e30479
049304bd
04960494
04690478
043a048e
04df0452
03d704b7
03db04c0
04a30499
04d004b1
043203ff
1356148b
166f16b3
148b1419
172b16dd
1577144f
15561596
16bd1474
14d014d7
14991699
15181523
03e0171f
03f504a7
04c20476
04d5048c
040f0422
046803d2
04080476
04cc03f3
048904a7
04db0414
0456047b
048b0440
044a04cf
048a03f8
170f16d9
143a140a
168915c5
16b31436
137e1348
140714b8
16d116c7
156813e7
14e114d2
14691644
0450168b
0479044d
03e704e2
03d903e7
04c00416
03da03fb
041e046a
044d03de
03fa04c5
043d0412
0417049b
041204f4
03fd04c7
03d504d3
164a151d
158d13e7
160d1342
14c0145a
159f1586
1531161c
14c316d1
141e140a
167816cf
175b1523
040c158b
045704f3
047b04c4
041903fa
03fd0446
048c03e2
04ad03e2
04f504ea
040e0420
03f804f8
03fb0461
04ce0461
04d703dc
0454043a
15d716e1
170f139d
170f1567
14ed141c
13ca1680
13f716a3
138a13c0
15721624
150b1733
17211551
03f21382
044103ff
04f60476
048203d2
04530403
043f03f6
04930428
04b20479
048603e7
03dc045c
04f903df
03dd0443
03f203e7
0504045c
144d144d
15cb1444
159e158b
15401328
1761145b
15001512
17631709
15441518
1711175b
160b13d9
03e11654
040e0491
05040445
0491042d
04fd043a
03ec0455
04e4042a
044903f9
04900462
03e70453
044a03fe
03e40506
03e704e4
0487049d
163d13fe
15c214dd
14871727
146b1721
166f14e2
144d1444
14b7166b
15c0136d
16461551
14871558
04e71552
041b0501
03ed04db
03e103e3
047804ae
04e804f1
044404a0
042d0419
04bb04b6
04f204d3
041804aa
04ff045b
04510416
040904a7
14511580
144d15be
173d147e
13471753
15c2160b
16d71482
15681417
14bc177b
14db152e
150e1509
044b1462
04df0475
03ed03dc
04d504dc
043d04e8
03de04e3
0451043a
041804f4
046004b3
040a04d6
048d04f8
046503dd
03e704a1
043503df
15a3176f
106c116e
134816c1
162210db
10a21727
15e81339
143a1624
1588159c
137113b4
14fc14c0
034b14d2
04ea03a4
03b00493
04900490
03ac039c
03420441
03b9034c
03ab0403
041703e7
03dd0504
035404fe
03a404ef
03b703b3
03b00399
116710eb
131710e7
121a1388
10cc139e
114c13f5
12fa13d6
11b31270
10e51345
116210e3
12d91409
04bb1400
04530368
0366039d
043f03d3
037b03cb
0415036e
03ca03b8
046c0474
051d0442
037b03b8
038204f0
03fc03fd
0421035b
03dd0494
112b15be
10971147
15c917f0
13e011a8
179711a4
15471567
15c31840
160e15b6
1091134c
1111113f
051310cb
03890486
04340505
039e04ee
0368033e
051d03a6
037604f0
0450039d
0412034a
043d03b7
0555046e
03ae034c
039a039c
038304c2
114910d7
106c1749
14ba1650
166d1052
17b512d4
16461288
168412a1
120c1661
15511565
12c61689
03941701
04560341
038c0387
042c035a
038d0537
039e0392
03fc0457
04b703e9
04e003a5
03450532
041b041c
045703da
03740362
03eb03e4
1305174d
176513f5
161813cf
132810cb
12c911a1
10481179
10911002
14d6163b
11491589
17c41659
03c2176f
03dd03e3
04d703e1
045f04f9
05010352
035c033f
048e0513
039d0530
0405050f
03970386
0531035b
05280510
050f051b
044903da
16f91620
15441667
176d1097
104815fb
123e136a
17f0147d
15ae1598
174b152f
13521850
13f716bb
04ff12b1
04ba0386
049c04a3
045804cd
03750358
050f04f6
0446037c
038b0361
051704ce
04110365
048e04e3
038b051c
0348045a
05270448
11dd10bc
1202119e
10b716cf
122b15a7
13e7163e
10ce14d6
11c91633
11ec17f2
1182164a
15b416a7
042f1596
03840404
03520361
036103a9
043703bc
03a30364
05140439
034a041c
0372047b
03f40366
043e0362
04bc0356
03a903b6
04870503
15cd14e2
161615d5
10941596
14211411
157e1833
15ac1719
15ac16d1
17211317
139b10f6
11eb121f
04c2170d
03ac0402
04d203b2
04c804e6
03750519
049803bf
043804a8
045f03af
048704bf
03fc035e
0522046a
04d20415
044503cb
03fd0360
