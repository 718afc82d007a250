689f1d6b28189e567b493603516ceb5d522762bcf8dd7320521384f522dc488b  build/tile/final/assens_tile.def
9b74d0e5af22d3030c186b0f3ed253b0a00e3d470f1cc5c03c3919c5c6b03a18  build/top/final/assens_tx.def
