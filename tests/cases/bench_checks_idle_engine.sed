s/(running || block_start\[engine\])/block_start[engine]/
