2ef1b3bfca16bd9ee06ec13e8b41530d  build/fno_tile_eco13/final/fno_tile.def
