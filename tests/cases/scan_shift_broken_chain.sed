/ \\engine_rst_n\[1\]\$_DFF_P_ /,/;$/s/\.SI([^)]*)/.SI(1'b0)/
