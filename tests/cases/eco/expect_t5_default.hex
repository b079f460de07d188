0fc80fcc
0fdb0fd0
0fee0fe3
10080ffb
101c1010
10311024
10421039
1053104a
1064105b
1076106e
1086107d
1097108e
08d608d5
08dc08d9
08e308df
08e908e6
08f008ed
08fc08f6
09090902
0915090f
0923091c
0931092a
09280923
0931092c
0fd10fd1
0fe00fd7
0ff60fea
100e1002
10211019
1037102d
104a1042
105b1053
106c1064
107c1076
108e1086
08c51097
08d208cd
08d408d1
08db08d7
08e308df
08ed08e7
08f408ef
090108fa
090d0907
091a0914
09280920
0935092f
092c0928
0fd70fda
0fe70fdb
0ffd0ff2
10151009
102a101f
103f1034
10531048
1064105b
1075106c
1084107c
1097108e
08bd08b8
08ca08c5
08cd08cd
08d508d1
08de08d9
08e708e1
08ee08ed
08f908f3
090408fe
0911090b
091e0918
092c0925
093a0933
0fdc0fdf
0fee0fe0
10040ffa
101a100f
10321026
1046103b
10591050
106a1061
107b1072
108d1084
08b11097
08b808b2
08c208bd
08ca08c6
08cf08cb
08d808d4
08e108dc
08ec08e6
08f308ee
08fd08f8
09090903
0915090f
0924091c
0931092a
0fe20fe6
0ff30fe8
100b1000
10231016
1038102b
104f1043
10611057
1072106a
10831078
1095108d
08ab08a6
08b208af
08bb08b8
08c508c0
08ca08c8
08d208ce
08db08d5
08e608e1
08ed08ea
08f708f2
090108fd
090d0907
09190913
09280921
0feb0fea
0ff90fef
10101007
1029101d
10411034
1056104c
10681060
10781071
108b1080
08a01095
08a508a3
08af08a9
08b608b2
08be08bb
08c708c3
08cc08c8
08d508f7
08e008da
08ea08e5
08f108ec
08fb08f7
09060901
0911090b
091f0917
0fef0ff2
10000ff5
1018100c
10301024
1048103c
105d1052
10711067
10801076
10941089
089a0896
08a3089e
08a908a3
08b008af
08b808b4
08c108bc
08f008c5
08fa08f9
08da08fa
08e408df
08eb08e9
08f608f0
090008fa
090a0905
09150910
0ff50ffa
10070ffa
101f1015
1037102a
10501042
1065105a
1075106e
1089107f
088f1091
08940892
089d0898
08a308a1
08ae08a9
08b208af
08e308dc
08f008ea
08fb08fa
08fe08fc
08de0901
08e808e3
08f008eb
08fa08f5
090408ff
090e0909
0ffa1000
100e1000
1026101a
103e1031
1057104a
106e1061
107d1073
10911087
08890888
08b5088d
08c108bb
08a108c5
08a808a3
08d908ac
08e408de
08f108ed
08fd08fa
08ff08fe
09040902
09090906
090f08e8
08f308ef
08fe08f9
09080903
10011007
10131007
102b1021
10461039
105e1052
1071106a
1086107c
087e1090
08870881
08b708b1
08c308bb
08c608c8
08ca08a1
08d908d2
08e608e0
08f308ed
08fd08fb
09010900
09060904
090b0908
090f090e
09160913
08f80918
0d0e08fd
1008100c
101a100c
10321027
104f1041
1067105a
1079106e
108e1084
08790878
08ab08a7
08ba08b2
08c508be
08c808c9
08ca08c6
08da08d3
08e808e0
08f508ef
08fe08fd
09040900
09070906
090d090b
09120910
09180915
091d091c
0d130d0c
100f1015
10211013
10391030
10541048
106c1061
10821076
086f108d
089c0896
08ae08a9
08bb08b5
08c608c0
08c908ca
08cc08c8
08dc08d3
08e808e2
08f708f0
090008ff
09040901
090a0908
0910090d
09150912
091a0918
0d09091f
0d180d11
1015101a
1029101a
10411035
105d1050
10721065
108a107f
088f0867
089f0899
08b008ab
08be08b8
08c808c1
08ca08cc
08cd08c9
08dc08d5
08e908e3
08f808f1
09010901
09060904
090c0909
09120910
09180915
091d091b
0d0e0d07
0d450d14
101c1021
102e1021
1049103c
10611059
107b106e
085f1087
08910888
08a1089b
08b108ad
08c008b9
08c808c4
08cc08cf
08cf08c9
08dd08d7
08eb08e4
08f808f3
09040902
09070905
090d090b
09150911
091b0918
0d07091e
0d120d0d
0d3c0d45
10231027
10351027
10521045
106a105b
10831076
085b0859
0893088a
08a3089c
08b408af
08c208bb
08cb08c7
08cf08cf
08cf08cb
08df08d8
08ec08e5
08fa08f4
09060903
090b0907
0910090d
09180913
091e091a
0d0b0d04
0d450d10
0d2e0d3d
102a1030
103e102e
1054104c
10721064
0853107f
08810878
0896088b
08a5089e
08b708b2
08c408bd
08cf08c8
08cf08d1
08d108cc
08e008d8
08ed08e6
08fc08f5
09070904
090c090a
09130910
09180915
0d02091d
0d0e0d0a
0d3c0d46
0d260d30
10301038
10451035
105d1050
107b106c
084d084d
08830878
0897088e
08a808a1
08b808b4
08c708c0
08d008ca
08d108d4
08d208cc
08e108db
08f008e9
08fd08f7
09080907
090e090b
09150912
091c0918
0d080d01
0d460d0c
0d300d3d
0d1d0d26
1038103e
1049103c
10651059
08451075
086e0847
0884087b
08990891
08a908a2
08ba08b5
08c808c2
08d208cc
08d308d6
08d208cf
08e308dc
08f108e9
08ff08fa
090b0907
0910090e
09180915
0cff091c
0d0a0d05
0d3e0d11
0d260d31
0d140d1d
103f1046
10521042
106e1061
0863083f
08700867
0887087d
089c0891
08ab08a5
08bc08b8
08cb08c3
08d408cf
08d508d7
08d508d1
08e608dd
08f308ec
090108fb
090c090a
0912090f
091b0916
0d040cfd
0d0d0d09
0d310d3e
0d1d0d28
0d070d15
1045104d
105a104a
0838106a
0863085d
08710869
0888087e
089e0894
08ae08a8
08bf08ba
08cd08c6
08d708d2
08d708da
08d708d3
08e608df
08f408ed
090408fc
090e090d
09150911
0cfb0919
0d080d02
0d3e0d0b
0d280d31
0d140d1e
0d350d08
104c1053
10621050
08590831
0866085e
0873086a
088a0880
08a10895
08b108a9
08c108bd
08d008c9
08d908d3
08d908dd
08d908d3
08e808e2
08f708ef
090408fe
09110910
09160913
0d000cf8
0d0b0d07
0d310d40
0d1e0d28
0d080d15
0d380cff
1054195c
082f1059
085b0855
08670861
0875086d
088b0882
08a20898
08b208ac
08c40680
08d308cb
08db08d6
08dc08df
08d908d6
08eb08e3
08f808f0
09070901
09140910
0cf50916
0d030cfd
0d3e0d09
0d280d32
0d160d20
0cff0d09
0d3b0d34
19531969
08290829
085e0856
086a0862
0877086e
088e0884
062b089a
05e905d2
05eb05f6
062b05d2
08de08d9
08de08e0
08dc08d8
08ed08e4
08fa08f3
090a0902
09150913
0cfc0cfb
0d070d01
0d310d40
0d1e0d29
0d090d16
0d320d00
0d3d0d39
0d6c1976
08260d6e
085f0859
086b0865
08780870
088f0887
058105e4
057c056b
057405a6
05810569
08e105e5
08df08e3
08df08da
08ee08e7
08fd08f6
090b0905
0cfc0916
0cff0d00
0d400d03
0d290d32
0d160d20
0d000d09
0d350d31
0d420d3b
0d6f0d66
0d660d6e
0862085b
086e0867
087b0871
05e40888
051b0567
05620549
05450401
05200531
05e40567
08e208e6
08e108dc
08f108e9
090008f7
090e0908
0d020cfb
0d020d03
0d320d07
0d200d2a
0d090d18
0d2e0d00
0d390d33
0d440d3e
0d6f0d69
0d670d72
08640d5f
0870086a
087c0874
0581062b
0544051c
04010401
04010401
052f0401
05810520
08e5062b
08e208de
08f408ec
090108fa
0cf9090b
0d070d02
0d040d05
0d290d33
0d160d21
0d000d0a
0d330d2e
0d3c0d38
0d480d41
0da70d6a
0d6b0d73
0d530d61
0872086b
087f0875
056905d2
04010534
04010401
04010401
04010401
05630528
08e605d3
08e508e0
08f608ed
090408fd
0cff0cfb
0d090d07
0d340d0a
0d210d2a
0d090d18
0cf70d01
0d350d31
0d3e0d3a
0d4a0d45
0da40d9d
0d6c0da7
0d540d64
08740d4e
08810878
057d05ee
04010540
04010401
04010401
04010401
05770534
08e905ed
08e808e2
08f708f0
0cfd0900
0d030d00
0d3e0d09
0d2b0d33
0d180d21
0d010d0a
0d2e0cf8
0d390d34
0d420d3d
0d4e0d48
0d9a0d98
0d6e0da2
0d590d64
0d480d51
0680087a
058405f7
04010401
04010401
04010401
04010401
057e0401
068005f7
08e808e5
08fa08f3
0d030cff
0d070d04
0d320d40
0d220d2a
0d0a0d18
0cf80d02
0d320d2d
0d3b0d36
0d450d40
0d510d4b
0d950d8e
0da40d99
0d5b0d67
0d490d54
082b0d42
057d05f0
04010525
04010401
04010401
04010401
0577051a
085705f0
08eb08e6
0d0108f5
0d070d04
0d400d08
0d290d31
0d190d21
0d010d0b
0d2b0cf9
0d340d30
0d400d3b
0d490d44
0d540d4d
0d8c0d89
0d9b0d95
0d5d0d69
0d4d0d55
0d390d43
056d05d2
0401051f
04010401
04010401
04010401
05670514
085205d2
08ee08e8
0d080d01
0d0b0d09
0d320d40
0d200d29
0d0c0d19
0cf90d02
0d2e0d2a
0d380d33
0d420d3d
0d4b0d46
0d560d52
0d880d81
0d970d8c
0d5f0d9d
0d500d5a
0d3b0d48
0581062b
0537051f
04010401
04010401
05210401
05810528
084f062b
0cff08eb
0d0a0d08
0d400d0c
0d2a0d32
0d160d20
0d030d0b
0d280cf9
0d320d2c
0d3b0d35
0d450d41
0d4e0d4a
0d590d54
0d7f0d7c
0d8d0d87
0d630d98
0d520d5c
0d3e0d4a
05e50d29
051d0567
05560542
05360401
05250529
05e40568
0849084a
0d050cff
0d0e0d0c
0d310d3e
0d200d29
0d0a0d18
0cfa0d02
0d2a0cf0
0d350d31
0d3e0d3a
0d480d43
0d510d4c
0d5c0d56
0d7a0d78
0d880d7e
0d9a0d8e
0d540d5e
0d410d4c
0d260d2d
058105e4
05730566
056805a5
05810563
084305e4
0d010844
0d0a0d05
0d3d0d0e
0d290d31
0d180d20
0d010d0a
0cf10cf9
0d2d0d28
0d380d33
0d410d3c
0d4c0d48
0d530d4e
0d5e0d5a
0d750d6e
0d800d7a
0d910d8b
0d570d61
0d440d4e
0d2b0d30
062b0d24
05e705d2
05e905f4
062b05d1
083e083d
0d080d03
0d0e0d0a
0d310d3e
0d1e0d29
0d090d18
0cf80d01
0d260d28
0d310d2b
0d3b0d36
0d440d40
0d4e0d4a
0d560d52
0d610d5c
0d6d0d6b
0d7b0d75
0d8c0d81
0d5a0d91
0d450d52
0d2d0d34
0d260d29
082b0d24
08310680
083d0835
0d030837
0d0c0d0a
0d3d0d0e
0d280d30
0d160d1e
0d010d09
0d2a0cf8
0d290d2a
0d340d2d
0d3e0d39
0d480d42
0d520d4d
0d5a0d55
0d640d5f
0d690d62
0d760d6c
0d820d7e
0d930d8d
0d4a0d54
0d320d36
0d2b0d2b
0d200d26
082b082a
08350831
0d0a0d01
0d110d0e
0d310d3d
0d1e0d28
0d090d16
0cf80d01
0d2d0d2d
0d2c0d2d
0d360d31
0d420d3d
0d4b0d46
0d540d50
0d5d0d59
0d660d62
0d5f0d5d
0d6d0d67
0d7f0d78
0d8e0d83
0d4c0d57
0d340d3b
0d2d0d30
0d220d2b
08290d1e
0cff082b
0d0e0d08
0d3e0d46
0d280d30
0d150d1e
0d000d08
0d2d0cf7
0d310d30
0d2e0d30
0d3a0d34
0d440d40
0d4d0d49
0d590d54
0d5f0d5b
0d6b0d66
0d5b0d59
0d6a0d5f
0d790d6f
0d850d7f
0d4e0d8f
0d390d3d
0d320d32
0d260d2d
0cda0d21
0d050cfb
0d460d0c
0d310d3d
0d1e0d26
0d090d15
0d2e0d00
0d300d30
0d330d33
0d330d34
0d3d0d38
0d480d43
0d510d4c
0d5b0d56
0d630d5e
0d6d0d69
0d570d51
0d610d5b
0d710d6a
0d810d7a
0d510d86
0d3b0d42
0d340d36
0d290d32
16720d25
0d0a165b
0d3d0d46
0d280d30
0d150d1d
0cff0d08
0d330d30
0d340d33
0d360d35
0d350d36
0d410d3a
0d4b0d45
0d540d4e
0d5e0d5a
0d660d62
0d710d6c
0d8e0d85
0d5d0d56
0d6b0d62
0d7b0d72
0d880d82
0d400d44
0d390d39
0d2d0d34
165b1674
163e164c
0d300d3d
0d1e0d26
0d090d14
0d320d00
0d350d33
0d380d36
0d3a0d3a
0d390d3a
0d430d3d
0d4e0d4a
0d570d53
0d610d5c
0d6a0d65
0d710d6e
0d8e0d87
0d570d91
0d630d5d
0d730d6c
0d830d7c
0d420d49
0d3b0d3d
16740d39
164c165d
162f163d
0d26167a
0d150d1d
0d000d07
0d350d32
0d3a0d38
0d3c0d3b
0d3d0d3c
0d3b0d3c
0d460d41
0d510d4c
0d5a0d55
0d650d61
0d6c0d67
0d750d71
0d920d88
0d8c0d92
0d5e0d59
0d6d0d64
0d7f0d74
0d460d4b
0d400d40
165d1674
163d164e
1680162d
16861682
0d080d14
0d340cfd
0d3a0d36
0d3d0d3c
0d400d40
0d400d40
0d400d41
0d4a0d44
0d540d50
0d5d0d59
0d670d63
0d6d0d6b
0d780d73
0d930d89
0d8d0d95
0d5a0d88
0d650d5e
0d750d6f
0d490d81
16760d44
164e165d
162d163e
16881680
168d1689
0d351691
0d390d36
0d3d0d3b
0d420d3e
0d430d42
0d430d44
0d420d43
0d4d0d46
0d570d52
0d610d5b
0d6b0d66
0d710d6c
0d7b0d76
0d940d8d
0d920d98
0d510d8b
0d610d5b
0d710d66
0d4b0d78
165f1674
163e164e
1680162f
168b1688
16991691
16991699
0d3d0d3b
0d410d40
0d450d43
0d480d46
0d460d48
0d450d46
0d500d4a
0d5b0d56
0d640d5f
0d6b0d69
0d740d6f
0d7e0d79
0d990d8f
0d930d9a
0d850d8d
0d5c0d52
0d670d62
16780d73
1650165d
162f163e
16881680
1693168f
16a1169d
16a116a1
0d42169f
0d450d44
0d490d46
0d4c0d4a
0d4a0d4b
0d480d49
0d530d4d
0d5d0d59
0d660d62
0d6f0d6b
0d760d72
0d820d7e
0d9b0d92
0d940d9d
0d870d8f
0d530d4d
0d630d5d
16611678
1640164e
167c162f
168f1688
169f1697
16a916a5
16a916a9
16a516a7
0d4a0d49
0d4d0d4b
0d4e0d4e
0d4e0d50
0d4c0d4d
0d560d51
0d610d5c
0d670d65
0d720d6d
0d7a0d75
0d820d80
0d9e0d94
0d990d9f
0d890d91
0d4e0d85
167a0d54
16521661
1631163e
16841676
1697168f
16a716a3
16b116ad
16b116b1
16ad16af
0d4e16ab
0d520d50
0d530d52
0d530d54
0d4e0d50
0d5a0d53
0d640d5e
0d6b0d65
0d750d71
0d7e0d79
0d860d81
