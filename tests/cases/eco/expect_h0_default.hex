0bc00bc7
0ba20bc1
0bad0baf
0ba80bac
0ba20ba6
0b910b96
0b8c0bbf
0b7e0bbc
0ba80bb5
0b720bb0
0b9d0ba4
0b9c0ba7
0b960b9c
0b920ba5
0b880b80
0b450b80
0b840b71
0b520b69
0b530b51
0b450b59
0b360b5c
0b2d0b5b
0af70b55
0b1c0b39
0bc40be4
0be80bc1
0bdf0bb3
0b7f0bac
0b990ba6
0b990b96
0b8c0b90
0b7e0b8a
0ba50bb7
0b720bb2
0b790ba4
0b9c0ba5
0b9a0ba0
0b920ba9
0b8e0b5b
0b890b7e
0b840b71
0b8e0b6b
0b5a0b51
0b490b5c
0b3e0b58
0b310b58
0b280b55
0b1e0b41
0bbc0bc7
0bea0bc1
0bdf0be8
0ba70ba4
0b9d0b9e
0ba10b9a
0b880b90
0b7e0bc0
0ba50bb5
0ba10b76
0b990ba4
0b9c0ba7
0b6b0ba4
0b960ba5
0b8c0b78
0b890b80
0b800b59
0b6a0b69
0b590b4f
0b3e0b5c
0b360b5c
0b2d0b68
0b240b57
0b180b58
0bad0bcf
0bba0bbd
0bdf0bb7
0bab0bac
0ba10b9e
0b910b9a
0b880b90
0b9a0bbe
0b780bb5
0ba10bb4
0b690ba6
0b9a0b65
0b950ba4
0b920ba5
0b540b7a
0b8f0b7a
0b840b74
0b640b65
0b5b0b55
0b4b0b58
0b360b54
0af30b66
0b260b53
0b1c0b54
0bbc0bc7
0bea0bc5
0ba20bb7
0ba70bac
0b9d0ba2
0b990b9a
0b900b93
0b820bc0
0ba50bb5
0b9e0bb6
0b9b0ba4
0b9c0ba3
0b930ba2
0b940b9f
0b8f0b80
0b910b7a
0b430b72
0b680b6b
0b5c0b51
0b450b5c
0b3e0b58
0b330b60
0b240b59
0ae80b54
0bc40bcf
0bea0bde
0be60bb3
0ba30bac
0b7e0ba6
0b910b9a
0b8c0bbf
0b820bc0
0ba50b87
0ba10bb4
0b990ba8
0b9e0ba5
0b950ba2
0b920ba7
0b8b0b7c
0b890b55
0b8b0b70
0b620b63
0b8e0b51
0b450b56
0b3e0b50
0b310b62
0b240b49
0b160b4e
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
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
0ae90ae9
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
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
0c180c18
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
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
0a990a99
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
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
041f041f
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
0a7b0a7c
0a840a81
0a740a82
0a790a7d
0a760a82
0a7e0a7d
0a7e0a78
0a800a7b
0aad0a7b
0a6f0a60
0a6c0a5f
0a720a66
0a580a71
0a4a0a50
0a4a0a52
0a4a0a51
0a440a4a
0a410a4f
0a420a4b
0a420a49
0a410a45
0a440a46
0a600a48
0a310a2a
0a500abe
0a770a81
0a770a81
0a860a81
0a7b0a81
0a760a81
0a760a7e
0a7c0a44
0a810a7f
0a6d0a60
0ab50a66
0a6e0a5f
0a580a5a
0a4d0a50
0a4a0a78
0a460a4d
0a440a4e
0a400a4f
0a410a4f
0a450a4c
0a420a43
0a440a11
0a490a4a
0a310a2c
0a790a83
0a7d0a7f
0a770acb
0a760a83
0a790a81
0a8e0a84
0a760a7c
0a7c0a7b
0a830a7b
0a6f0a69
0a6c0a5f
0a720a64
0a4f0a60
0a4a0a4e
0a4d0a59
0a4a0a4d
0a3f0a86
0a420a4d
0a3f0a4d
0a480a4e
0a420a45
0a440a44
0a430a48
0a360a17
0a780a89
0a770a82
0a760a90
0a770a7f
0a790ad6
0a7c0a81
0a7e0a7c
0a970a7b
0a800a7b
0a6b0a60
0a6c0a62
0a700a65
0a5c0a5a
0a4f0a4c
0a280a56
0a460a4d
0a440a58
0a420a4b
0a420a86
0a3c0a4e
0a410a49
0a500a44
0a430a4a
0a310a2d
0a790a83
0a790a7f
0a8d0a90
0a760a7f
0a770a84
0a760a84
0a760a75
0a7e0a77
0a810a81
0aa70a63
0a6c0a5f
0a720a5e
0a5d0a5a
0a4b0a6d
0a4b0a59
0a4d0a52
0a500a5b
0a430a48
0a3d0a4c
0a3c0a4c
0a410a40
0a420a41
0a470a48
0a620a2f
0a4f0a81
0a790aba
0a740a96
0a790a81
0a870a84
0a750a82
0a7c0a80
0a7a0a7d
0a800a6c
0a7c0a65
0a6c0a62
0ab20a5e
0a5d0a60
0a4d0a4e
0a4a0a54
0a460a70
0a440a56
0a400a4d
0a400a4c
0a3e0a50
0a410a45
0a420a41
0a490a34
0a3a0a2a
0a520a89
0a790a95
0a760a92
0a760ac8
0a770a88
0a760a82
0a910a78
0a7c0a77
0a830a79
0a7c0a63
0a740a51
0a6b0a5e
0a5e0a60
0a460a4e
0a4b0a58
0a4a0a55
0a3d0a5b
0a400a78
0a3f0a4c
0a3c0a4a
0a480a47
0a450a44
0a490a42
0a380a2c
0a790a89
0a600a97
0a770a94
0a760a8e
0a770a86
0a760ac8
0a7b0a7c
0a7a0a7b
0a920a7d
0a7a0a63
0a6e0a60
0a640a5e
0a5e0a60
0a4d0a4e
0a4f0a58
0a220a55
0a3f0a5b
0a450a54
0a3b0a50
0a420a89
0a3c0a47
0a420a41
0a580a48
0a3d0a2d
0a520aa4
0a790a8f
0a790a96
0a840a8e
0a7d0a84
0a7a0a7e
0a770a7c
0a800a70
0a7c0a7d
0a7a0a65
0a9c0a66
0a680a63
0a5c0a59
0a4f0a4c
0a4f0a62
0a4a0a53
0a440a5b
0a420a54
0a3b0a50
0a3e0a48
0a420a45
0a470a3d
0a420a46
0a3d0a2f
0a4f0a87
0a770a93
0a760ab5
0a790a8e
0a770a88
0a7e0a80
0a740a7c
0a800a7b
0a7a0a7f
0a7c0a4a
0a730a5f
0a680a5e
0aa70a5b
0a4d0a50
0a4b0a53
0a480a50
0a3d0a6d
0a450a56
0a3d0a4e
0a400a4b
0a420a43
0a420a42
0a450a48
0a3809fe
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
04730460
04740460
046a045e
04720472
04720473
04740475
046f048f
046f0473
046e0473
04790473
046a0470
046e046b
046d046c
046c046f
046d046a
046c046a
04580469
046b0469
04690469
0469046a
0463047d
04640466
04640467
046a0465
04730460
0473047c
04740473
04720472
046e0475
04730475
046e0475
046f0471
046f0470
046f0471
046a046f
0480046c
046c046a
046d046a
046d0469
046c046e
046b046a
0469046a
045f0469
046a046b
0463046a
04620467
04620464
04630465
04740460
04720473
0474045e
04710483
04710475
04740473
04740476
046f0472
046e0472
046e0471
046c0460
046f046a
046c046b
04830469
046b0469
046c046a
046b0469
046a0474
046a0469
046a046b
0468046a
04620467
04620467
04610465
04730460
04720473
04750471
04730473
04720475
04740485
046e0475
046f0473
04780473
046e0473
046b046e
046d046c
046e0468
046c046c
046c046a
04690468
046b0469
04690469
04690469
04680477
0465046a
04640465
04650466
04610465
04730477
04730460
0473045e
04680473
04730475
04710473
046f0474
046e048c
046e0472
046e0473
047b046f
046d046c
046c0469
046e046b
046d046e
046c0469
046b0469
04590468
0469046a
04690469
04650469
0463047c
04620467
04630466
04730460
04720473
0473047d
04730473
04710474
04700476
046f0474
046e0473
046f0472
046f0470
046e046f
046e046a
047f046a
046c046a
046b046a
046c046a
046c046e
04690469
0469046a
045c046a
0464046a
04620468
04630467
04620462
0494045e
04730473
0474045e
04710472
04710482
04730475
046f0474
04730473
046f0472
046d0471
046e046f
046e0461
046e046c
046e046a
04840469
046b046a
046b0469
04690469
04680470
0468046a
04630469
04670467
04630466
04620465
04730460
04740460
04720473
04730472
04730474
04710473
046e0485
046f0472
046f0473
04750472
046d046f
046e046a
046e046c
046e0468
046d0469
046c0469
04690468
046a0468
04690467
0469046a
04650474
04630467
04630466
04650465
04730471
04730477
0474045e
04730471
04660472
04730476
046e0473
046e0472
046f048b
046e0471
046c046f
0478046b
046e046b
046c0469
046d0469
046b0471
046c0469
046b0469
04570468
0467046a
04640467
04620467
0463047b
04620465
