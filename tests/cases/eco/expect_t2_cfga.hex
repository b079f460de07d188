36f83716
36c836e6
368a36a8
36523694
3630362c
35d235f8
359a35c8
35843576
34e4350c
34a834b2
33e433f6
422433c0
17451745
17611755
17651753
176f174f
17711771
170f1741
16911699
173b16c5
16fd1793
174916ab
15cd14dd
17571705
36f83716
36c836e6
368a36a8
36523694
3630362c
35d235f8
359a35c8
35843576
34e4350c
34a84944
3b2c50d8
378233c0
16161607
16221627
1603160b
1640160e
15f415e4
160115f0
15cd1614
163515be
151915d3
15c91551
13081270
1336145b
36f83716
36c836e6
368a36a8
36523694
3630362c
35d235f8
359a35c8
35843576
39de39bc
34a83210
3b2c31a8
3cac3c50
1514150e
15191523
15161516
1528151b
153514f3
14fe1510
1464150b
14c31476
14d91547
139e155a
1334135e
12e5122d
36f83716
36c836e6
368a36a8
36523694
3630362c
35d235f8
359a35c8
35843576
39de39bc
34a83210
320031a8
3a42325c
13e413e9
13f71400
13f513fc
13fc13d9
140a1394
140e13dd
13371387
1385138c
13ac136c
12b912ba
122d12c4
142011ab
36f83716
36c836e6
368a36a8
36523694
3630362c
35d235f8
47c435c8
358447e8
39de39bc
34a846d4
32004638
3644325c
12b912bc
12c112d4
12d812c4
12c912a9
128d12a7
12b4127a
12231272
129f124e
12381263
1223131e
11741155
11c3127d
36f83716
36c836e6
368a36a8
36523694
3630362c
35d235f8
43ac4838
358443b4
39de52e8
39fc46d4
3c7e42d4
3c303c92
11be11b6
11bb11e4
11e611c7
11da11bf
119f11aa
11d81185
11741173
117c114a
113410ea
10ed1133
0fc8100b
106b100b
36f83716
36c836e6
368a36a8
365246ac
4628362c
35d235f8
47484838
35844688
39e452e8
39de3940
3f684bc0
360e340e
10e310e4
10e81116
110610eb
10f610f4
10dd10f4
10d110d4
10a810f0
10e010af
109e100f
0fe01185
0f7c1116
10a6118a
41c441b8
41e441d4
41fc41f0
41f046ac
462842b0
42b042e8
47484838
43084688
39e452e8
37623940
38f42e6a
360a362c
102e1038
10481060
10611037
10391043
10261034
10241026
0ff51027
10000fee
104d0fae
0fa6102a
0f000f96
0fab0e7e
41c441b8
41e441d4
41fc41f0
32d646ac
462842b0
42b042e8
4a484a84
43084688
39e435da
30f83940
2c0e2e6a
3c3041b8
0f840f93
0f9f0faa
0fa50f8e
0f8a0f96
0f6c0f92
0f840f74
0f800f75
0f8a0f6c
0fa20f0c
0ed50feb
0e530eb3
100710e1
41c441b8
41e441d4
41fc41f0
38a646ac
467c42b0
3b4c42e8
4a484a84
3b50392c
39e44ef4
3f724350
2d66357e
362c30f4
0ed80eef
0eff0efa
0ef80ef8
0ee30ee0
0eae0ebe
0ee20eee
0ec60eaf
0ecc0ebc
0ec80e3e
0eaf0eb5
0dfe0e14
0ea70da1
37fa37f6
37f037f6
375c37e2
38a63842
467c3d6e
3b4c3da0
4a484a84
3b50392c
39e43740
2d1034a4
33bc357e
3c403a9c
0e140e35
0e250e1d
0e240e14
0e220e1b
0df50dff
0e1a0e38
0dc00de3
0e050dec
0d790d52
0d500dd9
0c9a0dbd
0e4c0c9f
37fa37f6
37f037f6
375c37e2
38a64098
467c3d6e
3b4c3da0
4d644da0
4518392c
37024b10
2f702f62
2af23166
3c402e5e
0d5d0d9b
0d750d71
0d800d6b
0d860d75
0d5e0d6a
0d790d97
0d6a0d3e
0d3c0d45
0cbd0ccb
0cbf0d40
0bcb0ca0
0d450d7f
37fa37f6
37f037f6
37b837e2
38a64098
480036e6
4390377e
413c51f4
48b8369e
35483ae8
2d103f4c
2f5e3166
2aee3be2
0ccd0cff
0ce50cd8
0cdd0cd9
0cf30cec
0cda0cf2
0cc90cea
0ca70caf
0c900cc3
0cf40c7b
0c760caf
0bad0b92
0cc80d8b
43a043a8
43904390
3e2244f4
36ba3a46
480036e6
4390377e
36ba5550
3be84620
3548440c
38123ad8
2b7c3d9a
3324359a
0c540c74
0c630c58
0c5e0c58
0c680c6e
0c6a0c78
0c540c56
0c090c56
0c200c2d
0be20bff
0c280c16
0b951327
0c030c49
43a043a8
43904390
3e22436c
36ba3a46
47483440
3484377e
36ba34ba
34284620
354832c8
2dae34fa
3be83246
305e30f0
0bd30bfe
0be60be2
0be30bda
0be70bee
0bf30bf2
0bd70bdc
0bdc0bb3
0bd10bb8
0bcc0b54
0b760b4c
0af00c69
0b420b66
45284534
466c4524
38083a96
443035f8
47483440
3484443c
440047ac
446c4e08
354832c8
3af2409c
29cc3b80
305e37d8
0b570b85
0b620b5f
0b6b0b5c
0b6b0b71
0b770b71
0b4b0b64
0b450b23
0b580b3e
0b060ab3
0acf0b94
0a840af4
0a310a84
47484748
442448d8
356c3706
42c0345a
456c3344
4288443c
44004978
2f7c33e8
33ee2f52
380827c8
2bc43618
39a22d82
131c0aec
0acb0acc
0ae212e9
0add0ad8
0ad00ad0
0ab30acf
0abb0aa5
0ac20acf
0a2f0a5b
0a380ab2
11c30a81
099b0985
47484748
3a2448d8
41fc332e
42c0345a
485c3344
45dc46c0
49643568
2f7c4494
33ee2fb2
2d863038
2c1a2c30
37ae311e
0a3d0a58
0a480a46
0a4a0a40
0a540a5a
0a4b0a40
0a3a0a4f
0a3f0a30
0a2c0a07
0a9e099f
0a1709e6
091709a3
09b40b14
4a004978
368a447c
41fc332e
4330327e
48684360
45dc46c0
33c0328c
33e434d2
316a2f88
2d863416
2f1e3724
2b7c4064
09c709e3
09d609d0
09d609e2
09d809ea
09ce09bc
09d209ea
09db09c0
09b6098b
09a7093d
098b09b5
089e0935
0911097f
4e144978
32f83404
41fc42e4
45b84414
4868482c
4a9049a0
453c43a0
33e434d2
42e84130
37ae3fc8
28662c28
2a162c56
0964097e
0974096a
0971097d
09760978
09570943
096c0986
095f0954
095f092c
093b0963
08ed090d
0ff9092d
08df0a41
45184938
312a31f6
3fce4390
4658447c
42b04978
4a904270
3a42440c
30a43252
2a5c2e5a
31be3ab4
35042ad4
356c25d6
0909091c
09140907
090b091c
0916090a
08f908ed
09070922
09010904
08fe08d1
090908f7
08de08a6
0e9a07f7
0809098f
34884d44
40ec2fdc
43a04554
492c462c
449c4978
4ca04270
337438fe
30a42ff6
38923f42
31be2f6a
29403d6a
2f702e46
08b408c6
08b508a9
08af08c3
08be08af
089e0fd4
089908b2
088408b8
08a10fcd
087c0881
08ae082d
084f0972
093707cd
3264394e
4190415c
43a04688
4384473c
45e84594
4dd04390
2f80328c
2e1a2ff6
34163f42
2a4c38e0
31062970
31be26fa
08580860
0851084c
084e0863
085e0845
08330f6c
082d084f
0812085f
08360f73
086607d8
07e2083e
075c0887
085807b6
30123260
43fc4318
44d84780
457c47c8
46d44718
38aa48c0
356c3098
30ba2e42
30f03cc6
2a4c2f90
22ac37a4
284e2e2e
07d807e8
07e207da
07dc07df
07ea07d3
07c20de4
07cf07c4
079a07d8
07c207a1
07a70751
07e2077e
07310791
07da07bc
2e622fdc
41ac44a8
46344958
46d84960
46d44904
347648c0
333e2c1c
2e0e2c98
2a783cc6
3b942400
24f62fe4
259635e8
076e0777
0776076a
07770778
077a0769
075f0745
0770076d
0750074c
074d0742
070d0751
075f0762
079106ab
06d60704
3d642e16
440846f8
487c4868
49184c1c
49404904
3016382e
2e6e2c1c
32d23be2
3cb83a2e
249a3378
21522ace
2a962082
0717071a
071c0715
071f0720
071b071a
071e0d1b
071c0713
07070704
06e906eb
070406fc
072406db
06e20714
07a2072d
3ec43c5e
456c4814
49604a9c
49d44494
4bd4409c
30163516
30063012
2bb23b94
3e323a2e
39442f22
370231ac
25a032f0
06ca06cc
06ce06ca
06c506d2
06c006c4
06c906a0
06bf06c7
06a106b9
069e06aa
06b20687
06c90675
06970606
06a106db
41403e1c
44b44690
480c4aa4
478c46cc
37b843c0
2d4a2ff6
2c7c2c9c
2ece3cd2
40f02ab8
2d262f22
3144233e
30a423dc
0686067f
06860680
0679067c
067d0679
067b0c2e
06730670
064a0679
06720673
0661063c
06530675
06940653
069805ec
40ac3e9e
442c45b8
483046c0
48204278
2f8c48d8
2a2c2cb2
2c7c2896
281c3ee6
27ce3a92
27722af2
2ca43660
28ac22d4
06400637
063a0636
06300633
0634063a
062d0c1b
06300638
05f00628
06150623
05bf05b4
066105dc
05f005e6
05f6065c
41f43fc8
44dc4644
493448e0
4b4444f4
2c94371e
28702a7c
2a8e2b0c
38dc3f16
37023c20
2eba2596
21442b96
30a4235a
05e205da
05e205da
05d305d6
05d905dd
05c905b3
05d105cd
0abe05b4
05c705bd
057e055a
059c056f
053e055c
05af056a
433c4024
44a045f0
48c04abc
4f24459c
2adc2a80
2870285c
27b62a1c
3c0c4074
380440c8
366a2504
2284285c
2a2c2a9e
0589057f
058d0589
057e057e
05840588
05720aea
05840584
0a75057c
05830578
052b056d
058e053d
04e30504
0517058c
43c04240
4528483c
49784978
36ee474c
29662b64
37a42794
38602826
36c83eb4
2e96265e
2b3c2d66
2d9e2090
2822249a
053e0537
05410543
052d0535
05400538
052a051e
0532053f
0507052d
051a0531
0504050e
054904fd
04d504d1
051d0515
44a0439c
464c4920
4afc4b10
2b0c4b8c
279c26f6
37a43874
3bae38c8
38b440f8
39ca3a1a
29e635ac
2e6a28d6
2e162bea
04fe04fa
05040503
04f204fe
050104fc
04eb04e9
04f104f8
04d404f4
04e304d3
04f404f9
04f904f3
050604d1
04c1048d
4640422c
438c4590
49444420
284a3626
356c2544
358c3a82
35722468
39b63374
34e4322c
27281ba7
189a1f78
1f7526ac
04c004be
04c704c8
04b304bd
04c704bf
04b804ab
04c304be
049e04a7
04c204bc
04800497
048c04bb
045b04cb
042204de
42184224
43604524
4628430c
262428ec
347223c6
37bc37c0
36ea2874
3c0c2680
3536242e
1cc02248
25f41c35
2ab81ca0
048a0488
048e0493
04820487
048e048b
047e047a
048b0487
08f6046e
048f047b
0478046b
043e0458
0400045f
04d903fc
41d43f52
40dc4210
359644a0
24bc272c
347634d6
355e3930
33f626d8
39362490
1f0c3134
28501f73
199b19ac
22562148
04470445
0449044e
0440044d
044c0446
044a0434
044e043a
0426043b
044a0424
03f40427
04110421
047403c3
03dc03d5
432c4038
409c4384
25d2485c
237c25e2
35ac366e
357a3a02
33f6319a
3aa023bc
28ac34cc
22881d35
1bd92854
1be3257c
04030403
0406040a
03fc040a
04000407
03f803f6
040003fc
03df03de
040603dd
03ef0404
03c103df
03b303ad
037903a1
425c4060
424c4320
245a3536
228c245c
372c3842
36183904
3080329c
3cc621d0
1f422100
25e624b6
1f651941
221820f2
03c503c9
03cb03cf
03c503ca
03c603c9
03c403ba
03c503c0
03a703ca
03ae03ad
038b03ba
03d3039e
03a803b2
040603df
43cc4268
469044fc
231023ae
33d62274
364438be
37c638aa
33e434a0
3476360a
2094237c
21e82a32
27f21a30
1f5d1bd4
03920397
039a0399
038e0396
03980398
03900391
038e038c
0387038d
03800380
03a1035e
039e0385
03230399
0361039c
40e44320
349a42b4
21802254
20a62152
351a34c8
32e83968
353a32a6
22aa372c
1f651e06
24c4250e
17111ee0
1a70206e
0367036b
036e036e
0365036a
036f036c
03690368
035e035f
03630358
0365036a
03570359
033f033e
03360320
031e0376
3cd23d6e
2310462c
1fd12004
2f702062
360e3556
344e3b50
368633b2
21a2339c
20c4173d
1e6e1fed
175f17d1
21c61ad6
033f0341
03440347
033e0342
03440342
033a033a
033b0340
03330333
0344033d
0341033a
033c0309
0340035a
03500351
3d6a3dd6
2184341c
1ec51f65
310a1f88
32da35b6
30b62d66
30a033e4
1fd4231c
1cfc2222
1594239a
238e12fd
18611e8a
0319031d
031b0320
03170314
031e0319
0315030f
0311030c
030d02f2
030b030c
02eb030b
02dd02d1
02bc02d3
030d02f6
3f0c3a7e
20102042
2eea1e15
2f621e35
31b437fa
327a2e5a
33662fa2
1fd420b6
1d53228c
1d6c2462
1974216c
22362432
02e202e2
02e402e5
02de02df
02e602de
02df02d6
02e202de
02ce02d4
02c702d1
02c402c5
02b302b1
029e027e
02c602b6
33923bb4
1ee81eee
2c9c2c28
30242bea
325c32fe
2d102f46
20042fc8
20342378
1fef1c53
1baa1eaf
152618d8
16df1d8c
02b202b1
02b302b4
02ae02ae
02b502b0
02ae02ac
02b002a7
02ac029b
029d029b
029002a2
0277028a
026a029e
02b40271
1ebd3fde
1db31da0
2d9e2d04
30a02d6a
33dc3416
2d9a2fbe
219c3312
1b861e42
237e1c3a
1d9b1cea
14e6197a
14f71d0d
02870287
0288028c
02840284
02850288
02850289
02890281
0280027c
02820282
027b0286
02870285
025d0273
022f0286
1d19332e
1c871c35
1b452d72
322c2ae4
30903496
2f2a2fd4
1baa1ead
1a2b1e42
1c58204e
1ab61a6b
1c58197a
2d00189a
02660265
02650268
02650262
02650265
02630264
0264025c
0252025f
0256025c
02590252
0249025c
022d024d
0244026b
1b601c9b
28e02862
2a5c2cf0
2f222c6e
301e3276
32a63272
19891c93
18a21aa4
1f8618aa
1a8920c0
178b1848
1eb22462
02460246
02470247
02460242
02470244
02430243
0240023f
023f023a
0241023b
022e0230
022c0228
02260227
02280227
1a341b16
29c4294a
2b002cd2
2ef22bb8
30b22d5e
1c063528
1c6e1ac9
1cc7192e
19661db3
180919b7
1a701b5d
17413106
022b022d
022c022d
022c022c
022d022c
022a0226
022a022d
0223022c
02260228
0225022d
02260224
02260227
02280227
