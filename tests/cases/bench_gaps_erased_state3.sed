s/if (next_erased) begin/if (next_erased \&\& a != 3) begin/
