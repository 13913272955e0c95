/ \\engine_rst_n\[0\]\$_DFF_P_ /,/;$/s/\.SE([^)]*)/.SE(1'b0)/
