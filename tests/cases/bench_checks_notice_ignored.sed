s/^      if (tb_engine == ENGINE_BITS'(engine)) begin$/      if (tb_valid) begin/
