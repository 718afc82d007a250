cb58a0978829d4378153774ffa78683ba1be0c402c27ea745c9926889761146b  build/tile-1100/final/assens_tile.def
fefc9cf858d3067af3ff5c9f163eb36b8c3142652a7abf0bfaa2df63adb0eeaa  build/top-1100/final/assens_tx.def
