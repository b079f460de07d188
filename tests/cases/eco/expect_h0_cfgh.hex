0ae30a67
08590a56
0ac50a82
0a110a67
0a1b0a08
0a0108ac
09f10a6b
09f20a56
090e0a54
0b760a46
0b680b71
0b5f0b65
0b5c0b64
0b530b56
0b470b42
09f30b33
0b230b2d
0b0e0b16
0b080b0b
0af409dc
0ae80ae5
0ad40ae1
0af50ae0
0ab70ac4
0acd09d4
0b950a56
0adc0a6c
07a80a67
0a480a08
09d80a60
09f10a40
09f20878
0a100a6a
0b760a5b
0a5d0b71
0b5f0b68
0b560b5f
0b530b51
0b3f0b5a
0b370b36
0b230b2d
099f0b13
0b000b0b
0aee0af9
0ade0ae9
0acf09c4
0ac20ae0
0ab40abb
0b9b0a67
0b980a56
0adc0962
0a430a93
0a350a33
09b00a4a
0a060a40
09f20a77
0a100a54
0b70081f
0b6b0b71
0b5f0b65
0a430b59
0b4e0b56
0b420b4c
0b370b33
0b280a4b
0b0b0b16
0b030b0d
0afe0af9
0ae80ae5
0ad40ae8
0ac70ae2
0abc098f
08920a3c
0ade0a6b
0adc0a57
0a2e0a67
0a2408e8
0a010a4a
0a060a40
09660a61
09fb0a54
0b700a64
0b6d0b6e
0b610a03
0b560b59
0b530b56
0a160b49
0b2e0b3c
0b230b28
0b130b1c
0aff09f6
0aeb0afd
0ae80aef
0af50ae6
0ac40ade
0ab70ada
0b9d0a67
0b980a41
087b0a57
0a430a67
0a3b0a26
09d80a4a
09dc08b8
09dd0a77
0a100a54
0a7e0a79
0b680b71
0b5f0b68
0b590b5c
0b500b5f
0b430b41
0b2c0b3c
09f70b2a
0b0e0b13
0b000b0e
0af40af9
0ade09cc
0acc0ae1
0ac70ae4
0ae60ada
0ad60a3c
0b9809c4
0b910a6c
0a580a67
07c90a11
0a010a4a
09f10a6d
09dd0a77
0a100895
0b700a64
0b6b0b6b
0a600b65
0b560b5c
0b530b53
0b470b46
0b370b54
0b2a0b2c
0b160b1e
09cc0b0e
0af40b00
0ade0ae4
0acf0ae1
0ac709ca
0ab90ad3
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
0ae10ae1
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
0c140c14
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
0a9d0a9d
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
04530453
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
041c041c
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
0a4d0a54
0a730a50
0a4a0a51
0a420a4a
0a450a4d
0a460a48
0a430a3e
0a470a41
09420a42
0a310a2d
0a2f0a2b
0a340a25
0a1e0952
0a1a0a16
0a170a13
0a3b0a12
0a060a0e
0a080a0e
0a040a0d
0a020a0b
0a020a05
0a080a07
09310a09
09fa09f3
0a540953
0a500a50
0a450a51
09930a4b
0a420a4b
0a400a4a
0a3d0a44
0a420a4a
0a4a0a46
0a2f0a2d
09130a25
0a310a27
0a1e0a20
0a160a16
0a170924
0a120a16
0a060a10
0a3c0a0e
0a010a11
0a060a10
0a050a03
0a080a14
0a150a0b
09fa09f1
0a500a57
0a490a54
0a450953
0a480a4e
0a410a4c
09740a4e
0a3d0a42
0a420a42
0a4c0a42
0a320a57
0a340a2b
0a350a23
0a2a0a24
0a1a0a18
0a120a1e
0a0e0a16
0a0e0905
0a060a0d
0a030a10
094a0a11
0a050a05
0a080a05
0a0f0a09
0a010a13
0a6d0a5e
0a500a50
0a480a66
0a450a4a
0a410924
0a440a4a
0a430a42
095b0a42
0a490a42
0a2e0a2f
0a340a25
0a340978
0a230a20
0a130a1b
0a290a19
0a120a16
0a060a20
0a060a0b
0a040908
0a010a12
0a020a09
09390a05
0a0f0a0b
09fb09f3
0a4f0a57
0a4d0a54
0a750a66
0a480a4a
0a420a4f
0a3e0a4e
0a3d0a42
0a430a3d
0a4a0a48
09230a2b
0a340a2b
0a370a28
0a240a20
0a18093d
0a160a1e
0a0d0a15
0a3a0a24
0a030a0e
0a050a12
0a010a11
0a020a03
0a050a01
0a130a09
090609f4
0a540a58
0a4d095a
0a4c0a6c
0a420a4b
09920a4f
0a400a4c
0a420a47
0a400a43
0a490a47
0a430a28
0a340a25
092e0a28
0a250a24
0a160a1a
0a180a18
0a120930
0a060a1e
0a080a0d
0a3b0a12
0a010a16
0a020a05
0a050a01
0a150a0d
0a0809f3
0a570a5e
0a4d0a5c
0a4a0a68
0a480935
0a440a52
0a3e0a4d
09630a3e
0a420a3d
0a4c0a3f
0a430a2b
0a3d0a4a
0a310a28
0a250a24
0a1f0a1a
0a160a1c
0a0e0a1a
0a100a24
0a080911
0a010a12
0a010a10
09480a08
0a090a05
0a150a03
0a0609f1
0a4f0a5e
0a600a5f
0a480a6b
0a480a5f
0a440a51
0a3e0935
0a400a42
0a400a42
09640a43
0a420a2b
0a370a28
0a280a28
0a250a5b
0a160a1a
0a100a1c
0a240a1a
0a0d0a24
0a040a1b
0a060a17
0a060901
0a010a08
0a050a01
09310a0a
0a0c09f3
0a570990
0a4d0a56
0a450a6c
0a700a5f
0a430a4f
0a420a47
0a3c0a42
0a460a42
0a420a43
0a420a28
09350a25
0a2d0a24
0a220a1e
0a130a1d
0a100959
0a0e0a17
0a060a24
0a330a1b
0a060a17
0a010a0e
0a070a05
0a0b0a01
0a090a08
0a0c09f4
0a540a5a
0a500a5a
0a4a0978
0a420a5f
0a440a52
0a7a0a49
0a3d0a42
0a460a42
0a410a45
0a430a49
0a3b0a2b
0a2d0a28
09230a20
0a160a18
0a160a18
0a100a16
0a100944
0a040a1d
0a030a14
0a3b0a12
0a070a03
0a050a03
0a0e0a0a
0a060a02
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
07f407f4
04650462
04670462
046a0462
04630462
04620463
04640466
045c03fd
045b0460
045a045f
040a0460
0459045c
045a0457
045a0458
04590426
045a0456
045a0457
045a0456
04570456
04550454
04560457
044f03f8
044f0453
044f0454
04050453
04650462
0466041e
04660464
04630462
04420465
04630466
045c0465
045c045f
045c045d
045c045e
0459045b
03f60458
04580456
045a0456
045a0456
045a0413
04580457
04540457
04350456
04570459
044f0459
044d0454
044d0450
04500453
04670462
04650463
04650462
0462040c
04600465
04640464
041e0466
045c045f
045a045e
045b045e
04590461
045c0457
04580457
03f10456
04590455
045a0456
04580456
04560404
04570454
04560459
041f0459
044d0454
044d0454
044e0451
04650462
04650463
04670462
04650463
04610465
04640408
045d0465
045c0460
04110460
045a0460
0458045a
04590458
045b0430
04590458
04590456
04560454
04580456
04540455
04560456
045503fb
04500457
044f0452
04100453
044e0453
0465042c
04660462
04640462
04670463
04620465
04610464
045c0464
045c03f3
045a045e
045b0460
0402045b
04590458
04590457
045c0457
045a0425
04590455
04580456
045a0454
04560456
04560456
04510457
044f03ec
044d0454
04500453
04650462
04650463
0464041a
04630462
04600465
043d0466
045c0464
045c0461
045b045e
045c045c
045a045b
045b0458
03f80456
04590456
04590456
045a0456
04590412
04550456
04560456
04380457
044f0459
044d0456
044e0454
044f044f
03f50462
04660463
04650461
04610462
0460040e
04620465
045c0464
041e0461
045b045e
045a045d
045a045b
045a043a
045a0458
045c0456
03ee0455
04580456
04580455
04550455
04540407
04540457
044f0457
041c0455
044e0453
044f0453
04660462
04670462
04630463
04630462
04620464
04600464
045c0406
045b0460
045b045f
0414045f
0459045c
045b0458
045b0458
045b042d
045a0455
04590455
04560454
04560454
04560453
04550457
04500400
044f0455
044e0453
04100453
04660463
04660429
04660461
04640460
04670462
04620466
045c0463
045c0460
045c03f2
045a045d
0459045b
04080457
045a0457
04590456
045a0455
04580420
04590455
04570455
04590454
04530457
044f0454
044e0454
044e03ef
044f0453
