ece015c116621aa2973f0314c32d506a  build/fno_tile_1g6/final/fno_tile.def
