013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a0
0001000f
d6d80204
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013e05c2
0001000f
d1a00205
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290554
0001000f
e44826d8
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f60455
0001000d
ffe83098
ffe8ffe8
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db700204
ffe8ffe8
013d05ad
00010010
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d6100205
ffe8ffe8
014405cf
00010010
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e930273a
ffe8ffe8
012e0560
0001000f
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83112
ffe8ffe8
00fb045f
0001000d
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a0
0001000f
d6d80204
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013e05c2
0001000f
d1a00205
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290554
0001000f
e44826d8
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f60455
0001000d
ffe83098
ffe8ffe8
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db700204
ffe8ffe8
013d05ad
00010010
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d6100205
ffe8ffe8
014405cf
00010010
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e930273a
ffe8ffe8
012e0560
0001000f
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83112
ffe8ffe8
00fb045f
0001000d
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a0
0001000f
d6d80204
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013e05c2
0001000f
d1a00205
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290554
0001000f
e44826d8
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f60455
0001000d
ffe83098
ffe8ffe8
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db700204
ffe8ffe8
013d05ad
00010010
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d6100205
ffe8ffe8
014405cf
00010010
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e930273a
ffe8ffe8
012e0560
0001000f
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83112
ffe8ffe8
00fb045f
0001000d
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a0
0001000f
d6d80204
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013e05c2
0001000f
d1a00205
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290554
0001000f
e44826d8
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f60455
0001000d
ffe83098
ffe8ffe8
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db700204
ffe8ffe8
013d05ad
00010010
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d6100205
ffe8ffe8
014405cf
00010010
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e930273a
ffe8ffe8
012e0560
0001000f
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83112
ffe8ffe8
00fb045f
0001000d
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a0
0001000f
d6d80204
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013e05c2
0001000f
d1a00205
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290554
0001000f
e44826d8
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f60455
0001000d
ffe83098
ffe8ffe8
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db700204
ffe8ffe8
013d05ad
00010010
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d6100205
ffe8ffe8
014405cf
00010010
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e930273a
ffe8ffe8
012e0560
0001000f
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83112
ffe8ffe8
00fb045f
0001000d
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a0
0001000f
d6d80204
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013e05c2
0001000f
d1a00205
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290554
0001000f
e44826d8
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f60455
0001000d
ffe83098
ffe8ffe8
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db000204
ffe8ffe8
013805a2
0001000f
db700204
ffe8ffe8
013d05ad
00010010
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d5900205
ffe8ffe8
013f05c3
0001000f
d6100205
ffe8ffe8
014405cf
00010010
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e8902730
ffe8ffe8
01290555
0001000f
e930273a
ffe8ffe8
012e0560
0001000f
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83102
ffe8ffe8
00f70456
0001000d
ffe83112
ffe8ffe8
00fb045f
0001000d
