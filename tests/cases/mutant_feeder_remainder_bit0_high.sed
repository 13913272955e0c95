s/^  assign block_start = (slot_next % SLOT_BITS'(WORDS)) == '0;$/  assign block_start = ((slot_next % SLOT_BITS'(WORDS)) | SLOT_BITS'(1)) == '0;/
