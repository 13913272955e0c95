s/^    if (ahead_sum >= (SLOT_BITS+1)'(PERIOD)) begin$/    if ((ahead_sum | (SLOT_BITS+1)'(2)) >= (SLOT_BITS+1)'(PERIOD)) begin/
