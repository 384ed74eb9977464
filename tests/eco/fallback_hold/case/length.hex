00000591
00000710
