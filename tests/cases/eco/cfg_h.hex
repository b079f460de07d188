0000000000000258
00cc0000000000c8
00d000000000014d
00d10000000003fd
