d7670874303ad10951a7f0a14f0a5cbf  build/fno_tile/final/fno_tile.def
