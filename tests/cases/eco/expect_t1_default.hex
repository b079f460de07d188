1ac21aeb
1ac21ab4
1aeb1aed
1abf1af0
1ad21ab4
1af01adf
1add1aed
1ac91af0
1aed1aed
1abf1acb
06dc1af0
06d406d4
06d806df
06da06d3
06d806d1
06db06e1
06db06e1
06e306dd
06e506e7
06e306d8
06e506e7
06dd06e3
06d306d3
06d906e2
1ac21aed
1ac21ad2
1ab41ab6
1ac21ad4
1adb1ac9
1ae61acb
1af01ae2
1af01ad2
1aeb1ae6
1ae41af0
06d51af0
06e606e3
06d806d5
06e506de
06dc06d8
06e306d9
06e606d3
06d506dd
06e506e4
06e606df
06d706e3
06e106d6
06d306d2
06e506e2
1ac21acf
1acd1aeb
1aeb1aed
1af01acd
1abf1ae2
1ae91ac4
1add1adb
1abf1ac2
1aed1aed
1abf1ad6
06e01ac4
06dc06e6
06dc06d5
06e506e5
06e606d5
06e606d3
06d806d7
06e406e1
06db06da
06d806d8
06db06d6
06d906e1
06e606d3
06da06e6
1af01ac9
1ae61aed
1ad21adb
1af01a80
1ac21ac9
1a801acd
1ac41ae2
1acb1af0
1ad91ab9
1adb1ac2
06e01ad4
06e006dc
06dc06d9
06e506df
06d906dc
06e706e1
06df06e2
06da06e5
06d506dd
06d506dc
06e606dd
06e206e4
06dc06e1
06db06e6
1ae91ad2
1abb1acf
1ab41acb
1ab91adf
1ac91ac6
1a801acd
1ae61aed
1acb1add
1ab61add
1acb1a80
06e01adf
06dc06dc
06dc06d5
06db06d5
06d506e0
06e706db
06d506e5
06d906e5
06db06dd
06e306d2
06db06d9
06df06d6
06e606d3
06e206e3
1ad41ab6
1add1ad2
1aed1aed
1adf1ae6
1ab91aed
1acb1ad9
1ac41abf
1add1af0
1adb1acb
1ac91acb
06dd1ae6
06d906dc
06dc06e8
06d406db
06dc06e3
06e706d3
06e306d8
06d906db
06dc06e5
06e706d2
06d506d7
06dc06e5
06dc06d7
06d306d8
1abb1aed
1adf1ae4
1acf1af0
1add1abb
1aed1ab6
1adf1a74
1ad41ad2
1ab91adf
1ac91af0
1ae61ae9
06dd1a7d
06dd06dd
06d506da
06dc06e6
06dd06dc
06e806e5
06d506dc
06d906db
06e306db
06e706e3
06e606e5
06d906db
06e306e2
06d806dc
1a7d1ac2
1abb1ad2
1aed1adb
1ac41ae9
1ab91aed
1a791ac6
1ad61aed
1a841acb
1ae41ad6
1ac91abb
06da1ac4
06dd06d6
06e806d9
06e206dc
06da06d9
06e106e2
06dc06db
06db06e3
06e306df
06e806e4
06dc06e3
06d806de
06dc06e2
06e306e0
1aa01aad
1aa01a82
1a9d1a8d
1add1ab2
1a821a79
1ab41abd
1ab21a8b
1a861ac4
1a9d1a9d
1a7b1a7d
06ca1ad6
06d606e4
06cf06d3
06df06d2
06d206da
06cf06e6
06d206d8
06c406d8
06dc06dc
06d306c8
06c406d5
06d306ca
06c406c6
06e606cb
1ac61a82
1ad61a94
1ae91a8b
1a7d1a96
1a941a8b
1a741ab6
1a841acb
1a961ad4
1ac21aa0
1aa61a90
06db1ab2
06d606e5
06dd06c9
06e306d5
06d306d2
06de06e6
06e806d1
06d506cb
06e706dc
06d906db
06d706d2
06d806e7
06cc06d2
06e306c4
1aa21a80
1a891a8b
1aa61ab2
1abb1acf
1aaf1aaf
1a721aa4
1ad91ae9
1aa21aa9
1a7b1a9d
1ab21a90
06db1ad9
06cc06d3
06da06e3
06d906d2
06d606e1
06de06c9
06d306c9
06ce06dc
06dd06e4
06d306c4
06e206ce
06d706c9
06c906da
06c906c7
1ab41a7d
1ab61abb
1a841a84
1ae91aa0
1a7b1ab2
1abd1adb
1a721aaf
1a961ae9
1a841a76
1abb1aa2
06db1acd
06db06c9
06d906e3
06e006cb
06d006ca
06da06dd
06e006d9
06e006d9
06c706d9
06c406d9
06d906d8
06d006d9
06d906d2
06c906c6
1ab41a6d
1a6b1a9d
1adf1a70
1adf1ac6
1ab91ab9
1a9b1ac9
1a801ae9
1a701adf
1ad91a90
1ab21abf
06d81ab4
06d806e2
06de06ce
06d506dd
06d906d0
06e306c6
06d906c5
06d906e7
06da06cc
06d706ca
06c706e1
06d106dc
06e006d3
06e206c7
1ab41a69
1adb1ac4
1a741a72
1aab1abb
1ad61a8d
1a5d1a8b
1ab61a7d
1ab61a79
1a721a92
1a841a69
06c91ad9
06dc06d9
06e206d9
06d606d9
06e606cd
06e006cc
06ca06d2
06d606c9
06d806d3
06de06dc
06e006d3
06d406c5
06d306cf
06e206e3
1ab61ad2
1ab91ac2
1aa21ae2
1ab21a86
1a841ac2
1a5b1aaf
1a661aa2
1ab61aa2
1a801aa4
1a6d1a9d
06e41ad9
06d906c5
06d906d8
06e106c7
06db06c8
06d906c9
06d206da
06ca06d9
06d506cd
06d306d9
06d906e2
06d406c5
06d806d9
06d906d5
1ad21a99
1a6b1a7d
1a921a6d
1a741ac6
1ad91aa0
1aa91ad4
1a641a6d
1ac91a9b
1a571a9b
1aad1a94
06da1adb
06cc06dd
06d406d6
06e006d5
06c706db
06d606de
06dc06cd
06cb06c6
06d806d8
06e606d9
06ce06d5
06dc06da
06d806c5
06ca06ce
1aad1a76
1a961adf
1a6b1aa6
1a761a6d
1ab61a72
1a3d1a37
1a7b1a5d
1a921aab
1ab41ab9
1ab61aa9
06b71aad
06c406b7
06d906c5
06e106c3
06d206dc
06b806d6
06d006d5
06c106d5
06c706d8
06d506d2
06ca06c6
06d606d0
06b806d7
06cc06d6
1abf1ac4
1a721abf
1aad1ab2
1ac61aa4
1abd1ac9
1aaf1a64
1abb1aa0
1a641a89
1ab41ac2
1a791a7b
06d91ad2
06d806d4
06d806bd
06dd06c0
06e406dc
06b606d4
06d706ce
06bf06b9
06d106d9
06d806d6
06bd06c4
06bd06cf
06d206d6
06d806cf
1a721a50
1aad1aa6
1a821abf
1aab1a4b
1ac41abd
1a401aa2
1a861a66
1abd1ac6
1ac61ab2
1a891a96
06d31a54
06cd06c7
06dc06ce
06c406d2
06d806d3
06ce06b3
06d806cf
06d006dc
06d906e0
06c406bc
06cf06b6
06ad06c9
06d806ca
06c006d2
1a601a52
1a821a59
1ab41a49
1a7d1abb
1ab61a9d
1a4d1a4b
1a401ac2
1a601a7b
1aa41a76
1ab91a7b
06d01a79
06ce06c8
06d406b3
06c306d9
06bf06ca
06c206bf
06ce06cf
06d406dc
06ce06c6
06d406ca
06b706c4
06c906c9
06dd06d4
06d906bf
1a391aa6
1a271ab2
1a401a30
1abb1aa2
1a491a94
1a441a42
1a641aad
1ab41a42
1a421a89
1a9b1ab4
06b51a8b
06ce06d6
06d406cc
06e106d0
06d506d9
06b206d4
06d606cf
06d406af
06b506c3
06cb06cf
06d406d2
06c606cf
06cf06ca
06d306b9
1a341a29
1a341a42
1a491aa2
1a471ac4
1a321a22
1a021a40
1a401a8b
1a391ac6
1a691aa4
1ad41a47
06d91aab
06d506d8
06ca06c4
06d906cd
06d206c3
06d206cd
06da06cb
06bf06c7
06ca06cd
06bb06d6
06bf06c9
06b506ca
06ba06c0
06c706d6
1a371aab
1a991a5d
1a5d1a37
1a891a7d
1aab1a30
1a7d1a27
1a8d1a30
1a3b1a34
1a721aa4
1a4d1aa4
06d41a44
06cf06cd
06bb06d7
06cf06c9
06ca06d7
06ae06cf
06c106d2
06b506ad
06ca06cc
06b606d2
06c306b8
06b006cd
06d606cf
06b906d9
1a321a40
1a861a3d
1a491a34
1a541a52
1a271a29
19ee1a27
1aa01a29
1a691a84
1a291a70
1a391aab
06b51a84
06cc06c6
06a806d4
06cf06d6
06cf06dc
06cf06c1
06d006cf
06cf06d2
06c406cb
06d006d3
06d406cd
06ba06ca
06bd06d4
06cc06ae
1a7b1a6d
1a1b1a8d
1a441a64
1abb1a50
1a8b1a14
19fe1a89
1a891a24
1ab91a96
1a041ac6
1aaf1abd
06d11aa9
06c906d5
06c506ca
06cf06c4
06c406d9
06c506b1
06c906d9
06c906da
06d206c5
06d506c1
06c206d4
06cf06c7
06cb06bf
06cd06da
1a6d1a9d
1a5b1a00
1a371a09
1ad21ab2
1a101a07
19fe1a6d
1a101a89
1a6019f4
1a0919eb
1abd1a1b
06c31a50
06d506bf
06cf06c8
06d206c6
06c106c1
06d906d2
06d206a3
06d506ca
06d106c6
06cc06bd
06c606ba
06c006c1
06cf06cd
06d30695
19fe1ac4
1a761a74
1a441a02
1a6b19e9
19d21a12
19f91a1d
1aa91a32
19f91a42
19f41a0e
1a0b1a8d
06b91a24
06c406a5
06cf06aa
06c406c0
06d006d2
06d406c0
06da06c1
06bb06a0
069e06aa
06c006c7
06a906b2
069906c5
06b106d9
06b106c0
1a601a72
1a801aa9
1a4219e7
1a921a84
1a3b1a54
1a5b1a34
1ab61a19
19d719e9
1a8619f9
1a6b1a7d
06931a80
06c0069e
06a106d9
06d906cd
06d806b7
06cf06c3
06be06b9
06b906b7
06d206b6
06d906ba
06b206b6
06b506bc
06c406b2
06bb06b5
19f719d9
1a0e19cb
1aab1a1b
1a041a6d
1a301a0e
1a071aa4
1aaf1a76
19fb1a5b
1a241a59
1a701a96
06b119db
0696069d
06d206c6
06bd06a1
06dc06bd
06d006cd
06d806bf
06a206d3
06b206bf
06a206bc
06c406bd
06af06c1
06b106c1
06af06a6
19af1a1b
1a6b19b5
19e91a4d
1a171a89
1a2219f2
19e219e0
1aa01a2b
1a4019f4
19de1a42
19f21aaf
06ac1997
06c906a4
06ac06c7
06bd06b6
06b706cb
06c806c1
06c606d2
06be06bf
06bf06b2
06c6068c
06ab06aa
06b806b2
06bb06ab
069206aa
198e19c0
1a471a5d
1a74198c
1a6d19c2
1a2919d4
1a4419a4
1a5d1a39
1a2719db
1a541a54
1a9019ce
06cf19b5
06ab06aa
06d206c7
06c406c0
06b506d9
06c506b7
06860696
06ad06b0
06c706ad
068a06aa
06c806b7
06a606d9
06c606b6
06b206b2
198c1a00
1a0b1a20
19d019ba
19c21a60
199f1a40
198719c9
1a1d19c9
19f219c9
1a7219e2
198e1a1b
06b719d0
06af067c
069f06d0
06d6068f
06d406b9
06d2069d
069e0693
06d806ab
06a606b2
069806c6
06d906d9
06b406b7
06af06c0
068506c4
19481a3b
1a4919e2
1a0b19af
19e01a59
19d0198c
19ac1a4d
198719c2
1a2919b1
1a171a74
19ba1a19
064619e4
06cd06a5
06a90671
05f906a4
06aa06c2
06a606a6
06980689
06ab06a2
06da06ae
061106c0
061e06c4
06b106b2
06cf06b7
069c0650
1a201a84
19a819aa
19fe1a49
19231990
19be19aa
19a2193d
193f1a89
1a321a1b
1a66197f
1a321951
065f1939
065306ab
06c40681
06b706a2
06630634
067a065d
06990687
06bd0661
069806b1
06c30675
06660694
06a606c9
066406cb
06990655
194a197a
19ce19be
1920193f
194a1966
19921a14
19fb198c
19341989
19941a72
1a421a12
1a821906
065f196d
067e06af
063106c6
06410626
06b20656
064e064a
068d069a
068b066f
066906c4
06550676
067006a6
067206d9
066706c6
064706b7
198119e2
193b19d0
19601990
199d1955
18ea1946
197a18f3
198e1985
1a441a60
19971955
193b1946
06541989
066106d4
068a06b2
06270610
06530657
068d065f
06aa0660
06cf06c9
065f0632
064f06d4
06800678
06b90694
06bd05f3
065d069d
19eb193f
18cb19fb
18fd1983
191c1971
197f18d4
19f218b5
1a0b1987
19811964
1a271920
19531974
066218e3
06750663
06cb0684
067a0635
065e0679
064a0657
069d063a
06a3067d
0689065d
065e069e
06d20641
064d06a4
06490607
06d80686
1a0e19b7
193419ac
19c219a6
196f19ce
196f19ce
19341948
195c1957
195719c5
190b190d
1987199d
066b1893
06910685
06d40691
0685063e
06cf066a
067e066b
06cd063c
06570672
0690066c
065606a4
06520634
064806d9
064f06cc
068e0692
194c19f0
19391929
1a271920
198719ce
19b11994
19de1969
192e1983
195e1a0e
19291957
19c218cb
06cd1934
068906cf
060106bf
06180637
067606a3
06c406cd
0682069e
06600664
06ab06a5
06c906b6
068f06a0
06d30664
065e0665
06380699
1a321997
19e2190b
19f21a17
19e019b7
199d192b
19271948
18cd19c2
19b518c7
18f71936
19111916
069e1920
06bb066f
0600060a
06af06b7
069306c7
061706c4
067a066a
066706c6
066b06a3
062606b7
068506d0
0669063d
061c0690
06430608
1989193d
16351594
172b19c7
19db163b
14f318cb
19c51923
194318ec
198718cb
18ea1969
197818d4
057618ba
06c205b1
05e806a8
068906a2
05c305bc
05780649
05cb0589
0630060b
064f061d
061306d4
057006d4
05ad06b9
062a05bc
05bd0605
15f21593
1624158f
17911688
1503160b
14ec177b
180f18df
17d7176d
15bc17e4
15ff162f
17a71934
068d1908
06530591
05f205ab
067105df
05c905d2
062605b6
05db05d9
065e065c
06d60642
05ec05d0
058806cb
05fd05fd
062b059a
05e7066a
162219c2
15ae15f2
1a0219a6
16cf1614
1a041725
197818a2
190f19ee
19341906
166117a7
16eb158f
06ca15cf
059c06ac
065e06ca
05aa06ac
05d40592
06d105b4
05cf06aa
066c05bf
06130571
065005cd
06d30669
05cb0581
05a505a3
05e10686
161615ee
15c51a80
1a6919b7
18b715f5
19f716a7
190816fb
18e316e7
16d318e5
18d01867
170518b7
059e19fb
06480575
05a40591
06290595
05b906dd
05a705a1
063d0678
068d05ec
069c05ab
057106d0
06050654
0633061b
05b805a0
05f00616
16e51a6d
194a17f0
198e18e8
164a15b4
16d3173b
158d1755
156515b8
195e18f9
163e185b
199018cd
05c719cb
060205e6
069205e7
064c06a5
06ca0579
0587057c
067006c4
05ab06d9
060c06c6
05a00597
06d505b2
06ca06c0
06cd06d8
0635061d
19161a66
19b118a0
195e1549
1589197f
175d177b
19e21848
19ba19be
198519ac
1695190b
187818a6
06bb181a
068405c4
068c0671
06470695
05800576
06d306b7
06950582
05a30583
06c4069c
060305b7
06a106a2
059306c9
0575064e
06c70635
15581572
15541572
155619a8
165419ac
1803197c
15631898
16481978
16461a40
16ab1962
18a818af
062819de
05b20607
05b605c5
05b905b0
062005c0
05b205a3
06bd0623
05990616
057606a2
05f805b7
06a90567
068a0560
05b205e0
066306af
18f018c7
188f1893
156a199b
1747199f
184c194e
19251878
1934192e
1a2217f8
1627155f
1719165d
0690195c
05c00604
069605be
06aa06a7
05a206bf
065f05c2
06600667
063d060e
06570696
05f505bd
06c00642
0697060d
062c05db
06190566
