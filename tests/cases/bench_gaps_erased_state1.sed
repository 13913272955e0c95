s/if (next_erased) begin/if (next_erased \&\& a != 1) begin/
