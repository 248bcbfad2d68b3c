a5baae73004cd4ca8884ae2f176395ce  build/fno_tile_eco/final/fno_tile.def
