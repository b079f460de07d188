7fc88308
7d347f04
790878e8
76f475bc
72247700
707871cc
69986d74
68106a08
68506840
625464ec
639463c0
634862e8
617c60b4
08c660b4
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d6
06f20667
079c0732
7fbc8300
7d1c7ef0
78f078c8
76e875a8
72107300
70846fec
69806d58
682469ec
66406840
624464fc
638c63b8
634062cc
615c609c
08c66088
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d5
06f20667
079c0732
7fa88308
78b47ee4
78e878b4
76e07594
71f47138
6eb06ff4
69646d44
682c69d8
64806850
622464fc
64a463a0
632462bc
61406080
08c66070
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d5
06f20667
079c0732
7f888308
78947ed8
78c87894
771c7574
71e07118
6ea86da4
69406bc8
682c69c0
648c6850
620c6504
61c8638c
639462a0
61286060
08c66050
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d4
06f20667
079c0732
7f7080e0
78807ed0
78b47880
73307560
71c070fc
6e946d74
69246bd0
683867dc
648c685c
61d0650c
6350637c
60ec6290
61186048
08c66034
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d4
06f20667
079c0732
7f5080d0
78607eb8
78a07860
731c7540
71ac70e8
6e806d60
69086bd0
683867e4
649c685c
61d8650c
62146374
61406278
60f8602c
08c6600c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d4
06f20667
079c0732
7f3c80c8
784c7dec
7894784c
7168752c
703870c0
6f786d44
68f46bdc
684067e4
649c6494
61e0619c
61746360
61286268
60dc601c
08c65ff4
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d3
06f20667
079c0732
7f1c80c0
782c7b00
7880782c
714c7510
703870a0
6bdc6d34
68246bdc
684867ec
64a46494
61e061a8
616c63f4
6118624c
60c45ffc
08c65fd0
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d3
06f20667
079c0732
7f0480a8
78187838
786c7818
712c74fc
70407084
6bc06d14
68246be4
684867ec
64a4649c
61e861a8
61546204
6100623c
60505fd8
08c65fd8
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d3
06f20667
079c0732
7ee48098
77f87820
785477f8
711874dc
70406ec4
695c6d04
682c6be4
685067f8
64ac649c
61f061b0
6140615c
60ec624c
60345fb8
08c65fb0
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d2
06f20667
079c0732
7ed08080
77e47804
784c77e4
70f071e8
70486e9c
69ac6ce8
68386bf0
666c67f8
64ac64a4
61f861b8
61306148
60d45f10
601c5fa0
08c65f98
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d2
06f20667
079c0732
7eac8080
77c477ec
782c77c4
70d471cc
70486e80
69886bc8
68406bf0
665c6800
659864a4
61f861c0
61286130
60c45f4c
600c5f7c
08c65f6c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d2
06f20667
079c0732
791c8060
77b077d0
779c77b0
70b471ac
70546e64
696c6bd0
68406c14
66406800
621c64b8
620461c0
616c6120
60ac5f30
60345ecc
08c65f54
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d2
06f20667
079c0732
78fc8048
779077b8
736c7790
70987190
70546e48
69506bd0
68486c00
66306808
61c864b8
609c61c8
5f306108
609c5f20
601c5eac
08c65f28
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d1
06f20667
079c0732
78e87e58
777c779c
7364777c
70707168
705c6e20
69346bdc
68506800
6480685c
61c864c0
608061d0
5f3c60f8
60b45f00
60045e94
08c65f00
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d1
06f20667
079c0732
78c87b20
775c7784
71cc775c
7054714c
70686e04
69106bdc
685c6810
648c64c0
61d06528
5ee061d8
5ecc60dc
5e045ee8
5fec5e74
08c65ee0
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d1
06f20667
079c0732
78b47880
77487768
71ac7748
7038712c
6ff46de8
68f46be4
685c681c
648c64d0
61d0619c
5ee861d8
5eb460cc
5e2c5ecc
602c5e8c
08c65ebc
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d1
06f20667
079c0732
7894786c
77287750
719c7728
6e6c7118
6c0c6dd4
68dc6be4
66a8681c
649464d0
61e06184
5ee861e0
5ea460b4
5e1c5eb4
5da45e64
08c65e5c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605d0
06f20667
079c0732
78807860
77147734
717c7714
6e5070f0
6bb46db0
681c6bf0
66906824
649464d8
61e061f0
5ef06130
5e8c60a4
5e045e94
5d8c5e4c
08c65e3c
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605d0
06f20667
079c0732
7860784c
76f4771c
71687594
6e3470d4
695c6d90
681c6bf0
666c682c
663864d8
61e861f0
5ef86118
5e7c60c4
5e8c5e7c
5dd45e2c
08c65e24
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605cf
06f20667
079c0732
784c7838
76e07700
714c759c
6e1870b4
69906bc8
68246bf8
64c8682c
633464e4
61e861f8
5f0060ec
5e645dcc
5c745e1c
5dc45e14
08c65dfc
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605cf
06f20667
079c0732
782c7820
76c076e8
7138759c
6df07098
69806bc8
68246c74
64d0682c
641064e4
61f061f8
5f0060d4
5e545c8c
5d0c5e04
5dfc5e1c
08c65de4
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605cf
06f20667
079c0732
78187818
76ac76cc
711875a8
6dd46e64
695c6bd0
683868e4
64d86838
614864ec
61f0620c
5f0860b4
5e3c5c94
5a645de4
5bc45b7c
08c65dc4
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
77f877f8
732876b4
704875a8
6db86e34
69406bd0
683868dc
64d867c0
61d86494
6140620c
5f10609c
5e2c5c94
5b545e2c
5ba45b74
08c65d8c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
77e477e4
73087698
705473bc
6da46e18
69246bdc
684069d0
64e46444
61d86480
61286214
5f186070
5e1c5c9c
5bcc5bec
5bb45b54
08c65d74
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
77c477c4
72f47680
705473a0
6bc86df0
69086bdc
68406630
64ec6434
61e06174
61086214
5e645ee0
5b245c9c
58485c4c
5ba45b3c
08c65d5c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
77b077b0
72d87664
705c738c
6bc86dd4
68e46be4
68486640
64f464ec
61e0615c
60ec5ed4
5e445ee8
5a745ca4
58505c3c
5b845b14
08c65d3c
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
77907790
72c47314
705c7378
6bd06da4
68c86be4
68486624
64f464ec
61e861e8
60d45ee0
5e2c5ef0
5a7c5ca4
58505a9c
5ba45afc
08c65b1c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
777c777c
72a872f4
7068736c
6bd06d88
681c6bf0
68506614
64fc64f4
61e861e8
60c45ee0
5e0c5f64
5a845cb4
59e85a54
5b945acc
08c65b24
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
775c775c
728872d8
70687328
6bdc6d60
68246bf0
663065fc
650464fc
621461f0
60a45ef0
5c7c5f4c
5a945cb4
59d85aa4
5b745ab4
08c65b0c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
77487748
726072bc
70706ea8
6bdc6d44
68246bf0
648065e0
650c64f4
5f2861f0
60885ef0
5c845f30
5a7c5c9c
59c05a8c
5b5c5a8c
08c65afc
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
77287728
724472a8
70706eb0
6be46d14
682c6be4
648c65c4
633464fc
5f0061f8
60705ef8
5c8c5f10
5a5c5c7c
59b45a74
5b445a74
08c65adc
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
77147714
72247280
70786e9c
6be46bf8
682c6bd0
648c65b4
619c64fc
5f0861f8
5ed45ef8
5c945ef8
5a3c5c64
59d85a5c
5b5c5a44
08c65ac4
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
76e876f4
72107260
70786e94
6bf06c00
683867e4
649464c0
619c6504
5f086204
60485f00
5c945ee0
5a205c4c
59bc5a4c
59485a2c
08c65aac
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
76cc76e0
71e87244
70846e78
6bf06c00
683867c8
649464c8
61a8643c
5f106204
5d545f00
5c8c5ecc
5a085c3c
59a45a2c
59505a10
08c65abc
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
76ac76c0
702c7224
70846e64
6bf86c0c
6848681c
649c64c8
61a86148
5f10620c
5ca45f08
5c745eac
5a185c24
598c5a4c
593859f0
08c658b4
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
7308759c
703871fc
6f2c6e50
6bf06c0c
68486824
649c64d0
61b861e0
5f186140
5ca45f08
5c545e94
5a005c84
59bc5840
591859d0
08c658cc
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
72e4759c
7038702c
6b106e48
6be46c1c
68506824
660c64d0
61b861e0
5f186128
5cac5ef8
5c3c5e7c
59e85a8c
57a05860
590059a4
08c658ac
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
72c475a8
70407038
6c006e34
67f86c1c
6850682c
631c64d8
61c061e8
5f206118
5cac5ed4
5c145e64
59d85aa4
57dc5848
58ec598c
08c65898
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
72a875a8
70407038
6c0c6e20
68106c28
685c682c
630864d8
61c061e8
5f206100
5cb45ebc
5c245e0c
59bc5a8c
57c85834
58f85974
08c65890
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
728873bc
70487040
6c0c6e0c
68106c28
66306838
63f464e4
61c861f0
5f2860ec
5cb45ea4
5c0c5b44
59a45af4
57b85814
5700595c
08c65880
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
726073a8
70547040
6c146ecc
681c6c30
648c6838
615464e4
61c861e8
5f2860dc
5cbc5e8c
5bf45a5c
59a45870
57a05838
572c5940
08c65868
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
701073a0
70487048
6c146aec
681c6a24
64946840
61d064ec
620461f0
5f3060d4
5cbc5e7c
5be45a64
598c5878
57c05824
571c5948
08c65858
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
70187380
70547048
6c1c6c00
68246a08
649467ac
61c864ec
61f061f0
5f3060c4
5c9c5e64
5bc45a64
597c5930
57b05814
573c574c
08c65868
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
7018736c
70547054
6c146c0c
682469f4
649c648c
61d064f4
61d861f8
5eac60b4
5c8c5e54
5c045b5c
59645918
579857fc
572c5788
08c65858
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
70247358
705c7048
6c1c6c0c
682c69d8
649c64c0
61d8644c
61c861c0
5ea460a4
5c745e3c
59c85b4c
59a45964
578857ec
57245778
08c65848
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
70247350
705c7054
6c1c6c14
684869c8
64a464c0
61d8643c
61b061b0
5e8c609c
5c645e2c
59bc5b34
57d45958
57705824
570c5770
08c65840
079c0836
06f70731
05f60666
05c905c5
05c9059e
05c9059b
05c905a0
05f605ce
06f20667
079c0732
702c733c
70187048
6bf86c14
657869ac
663064c8
61d8642c
619c61a8
5e7c6100
5c4c5e14
5a245b24
58605948
57645670
570057b0
08c6582c
079c0836
06f70731
05f60666
05bc05c5
059b05c9
059b05c9
05b605c9
05f605ce
06f20667
079c0732
