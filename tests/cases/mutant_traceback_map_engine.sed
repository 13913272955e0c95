/^    map_engine <= row_engine;$/d
/^  always_ff @(posedge map_clk) begin$/i\
  always_ff @(posedge clk) begin\
    map_engine <= row_engine;\
  end\

