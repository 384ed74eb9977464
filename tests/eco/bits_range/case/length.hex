00000316
0000098c
