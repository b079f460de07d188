ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
c568ffe8
19291929
190d193d
194a1918
19271925
19291946
1920192b
194e193d
18ec191c
19691962
19431a2b
196019c9
19481920
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8c568
c568a988
ffe8ffe8
18d618e1
18ba18fd
18d418c9
18df18dd
18b118e8
190618f7
19a6194a
18d81902
18f01978
19781a40
1731173b
16f71759
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
c568c568
ffe8ffe8
c568ffe8
a988a988
18a018aa
187a188f
189e1889
186a189c
189c1908
18f0190f
186a1902
18311889
18b5196b
16b31a39
16d716a9
17771709
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
c568c568
ffe8ffe8
ffe8ffe8
89d0c568
17ba17c4
182b17be
18241829
177d180f
182017ab
181417ff
174d1743
179517b5
17ab174b
16e116db
16f116fd
16ef1733
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
c568ffe8
ffe8c568
c568c568
ffe8c568
ffe8c568
8800c568
163b1657
16651670
1669168d
16891646
161c173b
15d71610
163d16a5
16c71691
16561703
165716db
171d15e6
14be1657
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8c568
ffe8ffe8
c568a988
c568c568
8bb8ffe8
89588c10
1537156e
15721510
15051524
15031539
15371509
15581533
159a1502
14a514ea
14461477
15101468
13821499
14211470
ffe8ffe8
ffe8ffe8
ffe8ffe8
ffe8c568
c568ffe8
ffe8ffe8
c568c568
ffe8c568
a988a988
a988a988
92888df8
ffe8a9a8
149c1485
14821489
148414a2
147414a0
14ef1477
14cc14e6
14c514f8
149014e1
147e13eb
14621427
13e213e2
13c213ca
c568c568
c568c568
c568c568
c568c568
c568c568
c568c568
c568c568
c568c568
a988a988
ffe8a988
8c38a988
85d085d0
144a13fb
13ed1400
13e2142c
13d3144a
142f1433
1410142e
13f5142a
13ac1374
14351423
14661348
13f7133e
13421343
c568c568
c568c568
c568c568
ffe8c568
c568c568
c568c568
a998a998
c568c568
a988c568
c568a988
c568a988
9810a9a8
139e13a0
13a913a3
13911382
13981393
136a1399
1378136a
141c137d
138f136a
140013dd
143f1388
140212d3
132512eb
c568c568
c568c568
c568c568
a9a8c568
a9a8c568
a998c568
a998a998
a9a8a998
a9888ba0
8c10ffe8
8c107b60
7dcc8940
12f812f1
1302134a
12e112f8
12f812db
129d12bf
138f12ed
13e012ae
12d1130d
13961316
14541253
14231285
11c61102
a9a8a9a8
a9a8a9a8
a988a9a8
a9a8ffe8
a9a8a9c8
a998a9b8
a998a998
a9a8a998
a9889570
a9888c10
798c7b60
7ee48598
11b31213
11a41182
12051187
120911f2
125511d7
11561213
1167124d
11fb1248
111c1125
10e110e8
103c129a
11c61091
a9a8a9a8
a9a8a9a8
a988a9a8
a9a8a9c8
a9a8a9c8
a998a9b8
9a509850
95c8a998
ffe89140
8598a998
a9a86334
7ee49868
10e710bd
10de10cf
10c910cf
10b0112a
10a210b0
10ab10b9
11141076
1119105b
10d5104a
103410b0
0fb6108d
0f920fe3
a9a8a9a8
a9a8a9a8
ffe8a9a8
a9a8a9c8
95489548
94c89860
a9c88bc8
92a89550
80209490
8c689878
64d0632c
95f08fe8
101a1005
100b100c
100f1007
103e1015
105e106e
10001018
102b101a
101c105a
10a8105d
10731007
0fc40f94
0f8a0fdb
96189618
98889890
95909810
95f095f0
95389538
94b89860
883089e8
94388be0
8010ffe8
7ee47e40
82c86340
6bdc6e80
0f970f9e
0f930f93
0f930f90
0f7d0f9e
0fd40fe6
0fda0f6c
0f750fc8
0f8e0f9d
0fa21002
107f1019
0fcd0f15
0f370e8a
96089608
98889630
9588ffe8
95f095d0
8bf88c00
88c89860
88188618
82988be0
800080c8
8c107eac
780462c4
64ac6360
0f190f5a
0f120f12
0f530f55
0f090f56
0f490f4a
0f4a0f46
0f4e0f55
0f410f12
0fa90f9d
0ec30f3d
0e6b0e85
0eeb0e58
88c888d8
8bf88998
88908678
87e887f8
8bf88c00
88a882b0
84b882a0
ffe880c0
7ff480c8
7b9872d0
779c568c
64ac695c
0ed90ed8
0eda0edc
0ed00ed5
0ecf0ecd
0ec60f1e
0eb30ebe
0ea80e60
0f400ede
0e710e43
0e5a0f07
0e580dba
0d8e0e2d
82d082d0
ffe885d0
82d88028
7f507f44
82d88300
82e882b8
84b88390
80387e98
7f046824
65e87f04
51c864d8
7ee48010
0e280e35
0e330e34
0dd00e31
0e350e24
0da00dba
0e050e1e
0e140dd0
0d8b0eb9
0db60e50
0d420d41
0e3e0d8b
0d3e0d41
82d882d8
7c6485d0
80787b4c
7f247f24
7e8c8300
80b07d28
77b07ed8
8038ffe8
7ef88010
7b986ddc
7b604c8c
67d05cb4
0d230d20
0d230d1c
0d2d0d7e
0d180d18
0d720d2c
0cf50d39
0d0c0dae
0ce40ccc
0d7a0c9e
0d220cc6
0c5d0cbe
0d2d0cf8
7d347dec
779cffe8
80607b54
77f877c4
7c247b08
80987b00
76187768
682c66a8
728064ac
7ba06c6c
56585f4c
68104d9c
0c8d0c8b
0c880c82
0c880c7a
0c840c7b
0cd70cd2
0c8f0c6e
0cae0cbd
0c590c4e
0bf90c8e
0c880c94
0c150ccc
0c230bc7
7d687dec
738071e8
80587560
73087260
7c0471e0
723877e4
ffe87804
68246690
5fb863ec
6ffc5f44
62f05134
7b605208
0c320c30
0c2e0c24
0c260c28
0c290c25
0c490c46
0c1f0c1c
0c540c3a
0c4f0c2b
0be40c46
0c540c11
0c200cd1
0c380b8b
ffe87070
6e206dd4
6e487068
70706df0
6be47174
72306bc0
665066f0
664066a0
67ec61a8
5f186c0c
627051d0
5ee8661c
0bf80c00
0c000bc5
0bf70bf4
0bf90bf3
0bd80be6
0bfc0bf8
0be80bd4
0be00bc3
0bfb0c30
0c5b0c1b
0b9b0ae4
0b2b0bbf
65d0705c
6c286c1c
68246be4
6db06c14
6afc7154
69ac6bc0
61d8ffe8
663061d0
682c53b0
5f185658
6c005118
48184850
0b950b9d
0b950b98
0b970b8e
0b930b95
0bb30b91
0b800b7b
0b950b84
0b7e0bd5
0bc10c1f
0c700bff
0b6c0b97
0b790a38
6504ffe8
681c67e4
682c69ec
62d467e4
691c67c0
660c6c60
63845ef8
639461e0
637c53a0
506861e0
4eec6824
ffe8415c
0b330b33
0b220b2b
0b290b28
0b2b0b26
0af90b47
0b020b5d
0b050b56
0b030b5e
0bca0ac5
0a580bf3
09fc0ac3
0a910a1f
65045fb8
64ac6214
5fc861f0
61f06204
617c6434
ffe8648c
5e7c6080
61f861c0
5c744d94
506851ac
54f05cf4
436c4a7c
0a940a9c
0a990a9c
0aad0a8e
0a9c0a8e
0a880a73
0a9d0a76
0a3d0ac6
0a6e0a55
0a540a22
0a580a19
0a100a29
0a590a26
5c045b94
5cd45f20
5f3c5ed4
5ef85ee0
615c64ac
5a94648c
5f005834
5e3c5f00
4c5c4d94
50f45b24
38fa4da8
3d2effe8
0a1b0a20
0a210a1e
0a130a18
0a200a13
09f609fb
0a100a20
0a0209d3
0a0009e9
098c0a1f
09db0a06
09f6097c
09a80952
5ae45aec
5cf45c9c
5cb45a3c
5e7c5fa0
603464a4
5508ffe8
54b05834
5cec532c
484c4d6c
57b85518
504c4778
3eaa4e94
09b409b6
09b609b6
09b409b6
09b609b6
09ca09ac
09cb09ba
09b1098e
09830982
098209f9
0990098d
093b095a
09ad0975
58bc5880
58785848
58505b5c
5b94567c
5e745474
54f85424
54bc55b8
4ecc4f00
49244d6c
49405028
ffe851c8
38924f7c
0967095d
095b095e
094e095d
094e0960
095b0944
094c095b
093a0941
09220947
0962092a
09840970
0957086f
08c90963
551c51ac
518451ac
51ec5338
51d0567c
ffe854a0
51e44e78
4da04ed0
4eb04d94
45304c5c
4ca05028
4f1c377e
4b783962
09170915
091c091b
0913090d
091c0903
0901091d
090108f8
08dc0926
09230906
09420907
094e096f
09570885
08bb0872
4ec45070
50805070
505c4f08
50684dc4
4a9c54b0
4ca84bd8
4d8c4b6c
48444d3c
489c4b70
4a484cc4
4cf8ffe8
39ca4eb0
08c908c2
08c108c4
08be08b9
08c508c4
08ed08e6
08b808e5
087208f6
089208d5
08280868
09460852
0881084c
082a088c
4cb04dd0
4dd84dd8
4c644e20
50784c58
480cffe8
49244a84
4c644868
48a049f4
3f9e4c0c
4b643ee0
315e3d64
4b8430aa
08520851
08560861
0859085b
08540863
083f0832
0842083f
0829081b
08320832
08300823
07e007da
07d007bc
083807a3
4a5c4a90
4a904a94
492c4d48
50bc4b10
47a4475c
492c4754
47984894
471c487c
400441bc
ffe84040
4a683e02
41bc4208
07f307ed
07ef07ed
07ed07e9
07e707ec
07df07f1
07fb07eb
07c507f3
082807f3
07e80809
07d30797
07b30789
075107c3
487c4858
476c485c
48a04a68
ffe84b44
47984888
45b4485c
467c4760
440c467c
465843ac
464c47ac
2ace2eb6
3dfc361e
079a0798
0798079a
078f0791
0798078f
07890780
0785079c
07640793
07620795
07ee075f
079c077d
07bb077e
07590748
466446e0
461444e4
488c4ab0
43204a84
45f44298
45b845f4
436c47a4
3f5c464c
3fea41bc
4710ffe8
2ba6377e
3e0c3f4c
07520753
07520752
07520752
075d074d
0742074f
0748074b
072b074f
072a0726
07f7077d
073a0780
0795077d
0730070e
437441a0
41744184
44ac4020
3dc6ffe8
45103ee0
412445d0
3b223c10
3f4c3b84
3dc0375c
34e83e74
39622d76
29a0327e
071c071b
0712071a
070f0718
071b0714
070706ff
07170716
071606ee
0717070d
071f06de
06c00770
06a6077e
064a06ff
3d943f0c
3ee63ef6
40683ee6
3bf23afe
3b663bc8
3f163bfc
3af23b26
3e6e39f2
ffe83766
39b23204
30d82932
3b8425a2
06d906d9
06d906dd
06d606d2
06d706d5
06c406ec
06d406d3
06f306db
06d806c4
072306a9
06a00692
069806ce
06d00611
3c0c3af2
3bdc3bfc
ffe83eba
3b263904
3b323c30
39ca3ae4
39363bf2
3a883a96
30be313c
3846318a
36822438
299229b6
0698068d
068e0690
06840690
06900689
06b20676
06af067a
066a06d2
06910667
064c065d
06910659
068b0601
06040615
3a1e3a42
3b2c3a0c
369a3ddc
395e38e6
3a243b56
36d83874
393a350c
39e83b12
3896ffe8
330e37fa
281833dc
38fe32f4
0640063a
063a063a
0642063e
0633063a
062b0630
06330635
061c060a
063e0613
064f066a
05df0610
05e8060b
060a0607
37c03838
3a9638c8
35f8ffe8
380c3846
3a023ab0
36f83706
3328345a
3a42352c
2ee62f56
31e6340e
288c21c6
28ac29be
05f705f4
05f405f7
05f605f5
05ec05f1
05ef05eb
05ef05e6
05d805fd
05ce05d2
05cb0604
05f205bb
05f00607
05f505ec
37443754
3af8382a
356c3380
37bc3744
33e834e4
348435b6
32bc3412
ffe83392
2e762ed2
2e62352c
367c21c2
28382520
05b905b9
05bc05b7
05b105b7
05b705c3
05b105ba
05b005aa
05aa05b0
059f059b
05c0056c
05d905ce
05420611
055c05a1
33a83540
ffe834c4
33bc338a
318030ce
338431a4
31ac357e
32de3234
2e0a33d6
2ec62ce4
2dc62ed2
2bc82698
22ac27b6
05840590
05870586
058a0584
0587058b
05870588
0576057c
05830572
057c0584
05620567
0576054d
05360572
0512057c
31443122
2e963476
2f7c2e7a
30be308c
31482ffe
310a3572
2f802c7a
2e86ffe8
2dd62fb2
27e42882
30ae1dfe
282223c8
0558055c
05570561
055c055f
055b0556
0555054c
05590552
054a056d
0556054f
056c055b
0578053b
05490558
05400555
30842f36
2ce8ffe8
2ed22e5a
2f122d7e
2f94300a
2e462cca
2e422d32
2e3e2be0
27c42c6a
2bd82a4c
2bb62b26
1d0824ac
052c052e
052c0530
05290524
052b0544
05270519
05230516
054104fb
0518051a
04ea053e
04d704eb
04c904f2
050104f3
2f9e2dd6
2bf22a92
2e422ce8
2ba22d9e
2b562f62
2e2e2bf6
ffe82be4
2e3e2bea
279c2c34
24a029f4
21301bdc
2c622c20
04f104ec
04e804e7
04e304e7
04e804e1
04e504dc
04f204e3
04d204f1
04c504da
04be04be
04db04d9
04be0492
04b504b0
ffe82d7a
2aca2a62
2adc2bd8
2baa2bb8
2aee2b64
29e62baa
2b2c2c30
2e062aba
285423a0
24c42370
1c461f29
1add20f2
04ad04ab
04af04ab
04b104ab
04ad04ab
04b404ac
04aa049f
04b2049a
04980497
04800498
049f04a1
048e0488
04c10479
27e82dda
2a96298a
2b382a1a
29f429f8
2b0c2a9a
2ab02966
29f8ffe8
248626a2
285e242e
235a23bc
1cc21e83
1b262148
04820481
04830483
047b047a
047a047c
0480047d
04820474
0475046e
04730472
04800474
048d04a3
04910459
041a0470
270affe8
290428b0
26942944
29cc27ce
29982ab4
28de289e
24e425ac
249626a2
23c224e4
2266239e
23061e83
ffe81f6a
0452044f
04500451
0452044e
044e0451
044f044e
044e045c
044b0464
043b045e
046a0453
04400479
04670457
04200450
25c02450
258825ca
25fa2588
24fa279e
25d0267a
ffe82874
240c24d0
246021c8
249a21e2
22362604
1f031e9d
25f41afc
04450446
04450448
04450448
04430446
0446044d
043f044b
044c0447
044c0452
04490450
0445043c
046a0451
04200434
253823e8
25382534
251824ac
249224b6
25f42326
226c28be
22bc251a
22aa2272
21982504
228c2116
22a421c6
1baeffe8
04480447
04480449
04470447
04450446
0447044a
0441044f
04490449
04510458
044d0452
044a043f
04690450
041f0434
