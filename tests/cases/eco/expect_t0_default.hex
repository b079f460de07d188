0910094d
08ab08dc
0850087c
0804082b
07c007e1
078307a0
074f0768
071e0736
06f10706
06c906dd
06a306b6
06810692
0661066e
064d0652
0626063a
06090618
06100615
0608060d
06050606
06070602
06070604
060e060a
06180613
0623061e
08ed0923
088c08b9
0837085d
07ee0810
07aa07cb
0772078d
073e0756
070d0726
06e406f8
06bb06cf
069906aa
06750686
06600673
063c064f
061c062a
061c060c
06120618
060b0610
06080608
06080605
06090606
0611060c
061b0616
0624061f
08cb08fd
086d089b
082d0843
07d707f9
079707b4
0760077b
072e0745
06ff0715
06d606e9
06af06c2
068d069e
06750687
064f0662
062e063e
062c061e
061f0624
0614061b
060d0612
0609060a
060b0607
060c0608
0614060e
061d0618
06250621
08ab08db
085f087c
08100839
07cf07f0
079207b0
074f0768
071e0736
06f10706
06c906dd
06a406b6
06810692
06640672
06420652
06220632
062e0633
06200628
0616061c
06100614
060c060c
060d060a
060e060b
06150611
061f061a
06270623
088c08b8
0843086d
07f7081c
07b507d6
0780079a
073e0756
070d0726
06e406f8
06bb06cf
069906aa
067a0690
06550665
06360646
063c0644
06300636
0622062a
0618061e
06130616
060d060f
060f060b
0611060c
06180613
0620061c
06290624
087c089b
0826084f
07de0803
07a007be
076e0788
072d0745
06ff0715
06d606ea
06af06c2
069a069e
066a067b
0649065a
06500658
063e0646
06320637
0624062c
061b0620
06140618
06100611
0612060d
0613060f
061a0616
0621061e
062b0626
085a087c
08090833
07c607e8
078a07a8
075d0773
071e0736
06f10706
06c906dd
06a306b6
0685069d
065f066c
0662066a
06520659
06410648
0634063a
0626062d
061d0622
0616061a
06120613
06140610
06150612
061c0617
06230620
062c0628
083e086b
07f10818
07ad07cf
07790794
074b0761
070d0726
06e406f8
06bb06cf
069906aa
06740688
06700662
0663066c
0652065b
06420649
0635063c
06280630
061f0624
0618061c
06130615
06160613
06180613
061e0619
06260621
062d062a
0823084f
07da07ff
079907b7
07680782
073a0751
06ff0716
06d606e9
06af06c2
069206aa
06670678
0671067b
0664066d
0654065d
0644064a
0636063d
062a0631
06210625
061b061e
06160616
06190614
06190616
061f061c
06270622
0630062b
08070832
07c307e4
078407a3
0756076e
071e0744
06f10706
06c906dd
06a306b6
06800695
067e0688
0673067c
0666066f
0656065e
0645064d
0638063e
062c0632
06230627
061c0620
06170619
061b0617
061c0618
0620061d
06280625
0632062c
07ef0818
07ab07cc
0773078f
0746075d
070d0733
06e406f8
06bc06cf
06a106b7
06710684
067f0688
0675067d
06660670
0657065f
0647064f
063a0640
062e0634
06240629
061d0621
061a061b
061d0618
061e061a
0623061e
062a0627
0632062f
07d80800
079707b5
0763077e
0736074c
06ff0723
06d606e9
06af06c2
068d06a2
06890675
06800689
0676067e
06680672
06590660
0648064f
063c0641
062f0635
0627062a
061f0622
061c061c
061f061b
061e061c
06240620
062c0627
06350630
07c107e4
078307a0
0752076a
0729073f
06f10706
06d606dd
06a906c4
067e0691
068a0692
0681068a
06780680
066a0672
065a0661
06490650
063d0643
06310637
0628062c
06200624
061d061f
0620061d
0620061e
06250622
062d0629
06360632
07aa07cd
0771078d
07420759
07190730
06f006f8
06bc06cf
069906af
06930682
068c0692
0682068c
06780681
066b0674
065b0664
064a0652
06400644
06320638
0629062d
06230626
06200620
0622061e
0622061f
06270624
062f062b
06370634
079707b6
0761077d
07310748
070d071f
06d606e9
06b706c2
068a069d
0694069e
068d0694
0684068d
067a0683
066c0674
065c0664
064c0653
06400644
0634063a
062b062e
06240627
06210623
06220620
06240621
06290624
0630062d
06380634
078307a2
07500768
0724073b
06f10713
06d006eb
06a306bd
069e068e
069506a0
068e0695
0685068e
067b0683
066d0676
065d0665
064d0654
06410646
0635063c
062c0631
06260629
06230624
06240621
06250622
062b0627
0632062e
063a0636
0771078e
07400757
0714072c
06eb06f8
06c606cf
069606a9
06a006a9
069606a0
068f0696
0686068f
067b0685
066e0677
065e0666
064f0656
06420648
0636063d
062f0632
0629062b
06240626
06260622
06270624
062c0629
06340630
063c0637
0761077e
072f0747
0708071b
06e006e9
06b106cc
06a8069a
06a106ab
069806a1
06900697
06870690
067d0685
066f0678
065f0667
064f0656
06440649
0638063d
06310633
062a062d
06250628
06270623
06290626
062d062a
06340631
063d0638
07500769
0723073a
06fc070f
06cb06e6
06a106b6
06aa06b2
06a206ad
069906a2
06920698
06890690
067e0687
06700679
06600668
06520658
0645064a
06390640
06310636
062c062e
06270629
06280625
062b0627
062f062b
06360633
063e063a
073f0758
07120729
06e60703
06c106dc
06b006a8
06ad06b4
06a406ad
069a06a4
06920699
06890692
067f0688
0671067a
06610669
06520659
0646064b
063c0641
06340637
062d0630
0628062a
06290627
062b0629
0631062d
06370634
063f063b
072e0748
07050719
06db06f7
06ae06c6
06b306bb
06ae06b7
06a606ae
069d06a5
0694069c
068b0692
067f0689
0672067a
06620669
06530659
0648064c
063d0642
0635063a
062e0631
062a062b
062b0628
062d062b
0631062f
06390635
0641063d
0721073b
06f9070c
06c806e0
069f06b4
06b606bd
06b106ba
06a706af
069e06a6
0695069c
068c0694
06800689
0672067c
0663066b
0654065b
0649064e
063e0643
0637063b
06300633
062a062d
062d062a
062e062c
06340630
063a0637
0642063e
07100729
06e306ff
06bb06d5
06ba06c3
06b806c0
06b206ba
06a906b1
069e06a8
0696069d
068c0695
0681068a
0674067d
0664066c
0655065b
064b064f
06410645
0638063c
06310634
062c062f
062e062b
0631062e
06350631
063b0637
06440640
07020718
06d706f3
06ac06c1
06be06c6
06ba06c3
06b306bc
06aa06b2
06a006a9
0698069d
068d0696
0682068b
0674067d
0665066c
0657065d
064c0650
06420647
0639063d
06330635
062f062f
0630062d
0631062f
06360632
063d063a
06440641
06f6070a
06c706dd
06c306b2
06c006c9
06bb06c6
06b506bd
06ac06b4
06a106aa
0699069f
068e0697
0683068c
0676067e
0666066d
0658065e
064d0652
06430649
063b063f
06340637
06300631
0631062e
06330631
06370634
063e063a
06460642
06e206fe
06b906d0
06c606cd
06c406cc
06bd06c6
06b606bf
06ac06b5
06a206ab
069906a1
068f0698
0685068e
06760680
0667066e
065a065f
064f0653
0645064a
063c0640
06350638
06310633
06320631
06340632
06380635
0640063d
06470643
06d506f0
06c906bf
06c906d0
06c606cf
06bf06c7
06b806c0
06ae06b7
06a406ab
069a06a2
06900699
0685068d
06780680
0668066f
065b0660
06500655
0644064b
063e0641
06370639
06330635
06340631
06360632
063b0637
0641063d
06470644
06c506dc
06cc06d4
06cc06d3
06c806d2
06c106ca
06ba06c1
06b006b8
06a506ad
069c06a2
0691069a
0686068e
06790681
06690671
065b0661
06520657
0646064d
063e0643
0639063b
06350636
06360633
06370635
063b0637
0642063e
06480645
06b706ce
06cf06d7
06d006d8
06c906d3
06c306cc
06ba06c4
06b106b9
06a606af
069c06a4
0693069b
06860690
06790682
066b0671
065e0663
06530658
0648064d
06400644
063a063d
06360638
06360634
06380635
063d063a
06420640
06490647
06d306be
06d306db
06d306db
06cc06d5
06c506cd
06bd06c6
06b306ba
06a706b0
069d06a5
0693069b
06880690
067c0682
066c0672
06600665
06530659
0649064f
06420645
063c063f
06370638
06380635
063a0638
063e063b
06430641
064a0647
06d706db
06d606de
06d506de
06cd06d7
06c706cf
06bf06c7
06b406bc
06a806b1
069f06a6
0695069d
06890692
067c0684
066d0674
06600666
0655065a
064a0650
06430647
063d0640
0639063b
063a0637
063b0638
0640063c
06450642
064b0648
06d906de
06db06e2
06d706df
06d006d9
06c806d2
06c006c9
06b506bf
06aa06b3
06a006a8
0695069e
068a0693
067f0685
06700675
06620667
0657065b
064c0652
06440648
063e0642
063a063c
063b0638
063d063b
0641063e
06460644
064d0649
06dd06e3
06dd06e6
06d906e2
06d206db
06ca06d4
06c206ca
06b606c0
06ab06b4
06a106a8
0697069e
068c0694
06800686
06710678
06630669
0658065d
064e0653
0646064a
06400643
063c063c
063d063b
063e063c
06420640
06470645
064e0649
06e206e7
06e006ea
06dc06e5
06d506dd
06cd06d6
06c406cc
06b806c1
06ad06b6
06a306a9
069806a1
068d0696
06810688
06720679
0664066a
0659065e
06500654
0648064b
06420644
063e063f
063e063c
0640063e
06430641
06480646
064f064b
06e606eb
06e206eb
06df06e7
06d606e0
06cf06d8
06c506cf
06ba06c3
06ae06b7
06a406ab
069906a1
068f0696
0684068a
0674067b
0666066a
065a0660
06500657
0649064d
06430646
063e0640
0641063e
06410640
06440642
064a0647
0650064c
06e906ef
06e506ee
06e106ea
06d906e3
06d206da
06c706d0
06bc06c4
06af06b7
06a606ac
069b06a3
06900698
0685068c
0674067c
0667066c
065d0661
06530659
064a064e
06460647
06410643
0642063f
06420641
06460643
064a0648
0652064d
06ec06f4
06e806f2
06e406ec
06dc06e5
06d306dc
06c906d2
06be06c6
06b106ba
06a606ae
069d06a5
0692069a
0686068d
0676067d
0668066d
065f0663
06540659
064d0650
06460649
06420643
06430641
06430642
06470645
064c0649
0653064e
06f006f6
06eb06f5
06e606ef
06dd06e8
06d606df
06cb06d4
06c006c9
06b306bc
06a806af
069f06a6
0694069c
0688068f
0678067e
066b0670
065f0665
0656065b
064e0652
0648064a
06450646
06440643
06460644
06480646
064d064a
06540650
06f306f9
06ef06f8
06e906f2
06e006e9
06d806e1
06cd06d6
06c106ca
06b506bd
06ab06b1
06a006a8
0696069e
06890691
06790680
066c0671
06610667
0658065d
06500653
064a064d
06460647
06460644
06470646
064a0647
064f064c
06550652
06f706fc
06f206fb
06ec06f5
06e306ed
06da06e3
06d006d8
06c306cc
06b606c0
06ab06b3
06a206aa
069806a0
068b0692
067a0682
066e0672
06630669
0659065f
06520655
064c064e
06480649
06480646
06480647
064c0648
0650064e
06570654
06fb0701
06f406fe
06ef06f8
06e506f0
06dc06e5
06d206db
06c406cf
06b806c1
06ae06b5
06a506ac
069a06a2
068d0694
067d0684
06700675
0665066a
065b0660
06530656
064e0651
0649064c
06490648
064a0648
064d064a
0653064f
06580655
06fe0705
06f80702
06f206fb
06e806f2
06df06e8
06d306dc
06c706d0
06bb06c3
06b006b6
06a706af
069a06a4
068f0696
067f0685
06720678
0666066c
065d0661
06560659
064f0652
064b064e
064a0649
064c0649
064f064b
06530650
06590657
07020708
06fb0705
06f506fe
06eb06f5
06e206eb
06d606df
06c906d3
06bd06c6
06b306ba
06a906b1
069d06a6
06910698
06820688
06740679
066a066e
065f0664
0658065a
06510654
064d064f
064c064b
064e064b
0650064d
06540653
065b0657
0705070c
06fe0708
06f80702
06ee06f8
06e506ee
06d806e2
06cc06d5
06c106c8
06b606bc
06ab06b3
06a006a7
0692069b
0682068a
0676067c
066b0670
06600666
065a065e
06530657
064f0650
064e064d
064f064d
0653064f
06570654
065c0659
07090711
0702070c
06fb0705
06f106fb
06e606f0
06db06e4
06cf06d8
06c306ca
06b806c0
06ac06b6
06a106aa
0695069c
0685068d
0678067d
066d0671
06640669
065c065f
06550659
06510653
0650064e
0652064f
06530651
06580657
065e065b
070e0715
07060711
06fe0708
06f406fe
06e906f3
06de06e8
06d206db
06c506ce
06ba06c2
06af06b7
06a306ac
0698069e
0688068e
067a0680
066f0675
0665066b
065e0661
0657065b
06530654
0652064f
06530650
06550653
065a0657
0660065d
07120719
070a0716
0702070c
06f70701
06ec06f7
06e006eb
06d606dd
06c906d1
06be06c4
06b206b9
06a606af
069906a2
068a0691
067c0682
06710676
0669066e
06600664
0659065d
06550657
06540652
06550653
06580655
065c0659
0662065f
0717071d
070d0719
0705070f
06f90704
06f006f9
06e406ec
06d806e0
06cc06d5
06bf06c7
06b406bd
06a906b1
069d06a5
068d0693
06800684
0674067a
066a0670
06630666
065b065f
06570658
06570654
06570655
065a0658
065e065c
06650662
