3f3849b3a94a491681ebdd532edc5036a54d057a5f2a4e21d95456161c429780  build/eco/top/final/assens_tx.def
