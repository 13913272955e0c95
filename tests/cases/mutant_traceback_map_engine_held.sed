/^    map_engine <= row_engine;$/d
