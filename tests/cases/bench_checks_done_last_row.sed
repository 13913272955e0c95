s/^  assign sample_last = (row_index == ROW_INDEX_BITS'(WINDOW_ROWS - 1)) \&\& (phase == 3'd7);$/  assign sample_last = (row_index == ROW_INDEX_BITS'(WINDOW_ROWS - 1)) \&\& 1'b1;/
