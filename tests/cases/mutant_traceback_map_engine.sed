/^      map_engine <= row_engine;$/d
/^    if (row_run) begin$/i\
    map_engine <= row_engine;
