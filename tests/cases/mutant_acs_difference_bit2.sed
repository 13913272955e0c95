/^    assign high_pick = less(sum\[3\], sum\[2\]);$/c\
    if (a == 1) begin : g_mutant\
      logic signed [9:0] difference;\
      assign difference = (sum[3] - sum[2]) & ~10'd4;\
      assign high_pick = difference < 0;\
    end else begin : g_plain\
      assign high_pick = less(sum[3], sum[2]);\
    end
