e69d95d785aaf1723f119be1d06d101a  build/fno_tile_eco12/final/fno_tile.def
