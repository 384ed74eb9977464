00000111
00000350
