5479a7b14d4ba076b83d7213270e4152fd83a70f1155e07bd3813ce0627a0f0e  build/metal/top/final/assens_tx.def
