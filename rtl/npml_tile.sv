module npml_tile
  import npml_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic [2:0]                          tile_id,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sin_sample,
  input  logic                                sin_valid,
  input  logic [SLOT_BITS-1:0]                sin_slot,
  input  logic [TAP_SET_BITS-1:0]             sin_tap,
  input  logic                                sin_rst_n,
  input  logic [TILE_CHAINS-1:0]              scan_in,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sout_sample,
  output logic                                sout_valid,
  output logic [SLOT_BITS-1:0]                sout_slot,
  output logic [TAP_SET_BITS-1:0]             sout_tap,
  output logic                                sout_rst_n,
  output logic [TILE_CHAINS-1:0]              scan_out,
  output logic [ADDR_BITS-1:0]                swin0_waddr,
  output logic                                swin0_wen,
  output logic [ROW_BITS-1:0]                 swin0_wdata,
  output logic [ADDR_BITS-1:0]                swin0_raddr,
  output logic                                swin0_ren,
  input  logic [ROW_BITS-1:0]                 swin0_rdata,
  output logic [ADDR_BITS-1:0]                swin1_waddr,
  output logic                                swin1_wen,
  output logic [ROW_BITS-1:0]                 swin1_wdata,
  output logic [ADDR_BITS-1:0]                swin1_raddr,
  output logic                                swin1_ren,
  input  logic [ROW_BITS-1:0]                 swin1_rdata,
  output logic [ADDR_BITS-1:0]                surv0_waddr,
  output logic                                surv0_wen,
  output logic [ROW_BITS-1:0]                 surv0_wdata,
  output logic [ADDR_BITS-1:0]                surv1_waddr,
  output logic                                surv1_wen,
  output logic [ROW_BITS-1:0]                 surv1_wdata,
  output logic                                tb_valid,
  output logic [ENGINE_BITS-1:0]              tb_engine,
  output logic [1:0]                          tb_state,
  output logic [SLOT_BITS-1:0]                tb_slot,
  output logic [2:0]                          tb_word_valid
);

  localparam int ENGINE_PAIRS = (ENGINES + 1) / 2;
  localparam int PHASE_BITS = $clog2(8 * WORDS);

  if (ENGINES != 8 && ENGINES != 9 && ENGINES != 12) begin : g_unsupported
    $fatal(1, "ENGINES is %0d, but only 8, 9 and 12 give whole payload words", ENGINES);
  end

  logic                    rst_n;
  logic [ENGINES-1:0]      engine_rst_n;
  logic [SLOT_BITS-1:0]    tile_slot;
  logic [ENGINE_BITS-1:0]  next_block;
  logic [PHASE_BITS-1:0]   next_phase;
  logic [ENGINES-1:0]      block_select;
  logic [WORDS+1:0]        word_capture;
  logic [ENGINE_PAIRS-1:0] row_tick;
  logic [ENGINES-1:0]      block_start;

  logic [ENGINES-1:0]      row_load;
  logic [ROW_BITS-1:0]     row_data [ENGINES];
  logic [ENGINES-1:0]      row_erased;
  logic [ENGINES-1:0]      row_first;
  logic [TAP_SET_BITS-1:0] row_tap [ENGINES];
  logic [WORDS-1:0]        payload_valid [ENGINES];

  logic [ENGINES-1:0]      surv_valid;
  logic [ROW_BITS-1:0]     surv_data [ENGINES];
  logic [ENGINES-1:0]      surv_last;
  logic [ENGINES-1:0]      done_valid;
  logic [1:0]              done_state [ENGINES];

  // chains are stitched in the layout
  assign scan_out = '0;

  // stream feedthrough
  npml_stream_reg u_stream (
    .clk        (clk),
    .sin_sample (sin_sample),
    .sin_valid  (sin_valid),
    .sin_slot   (sin_slot),
    .sin_tap    (sin_tap),
    .sin_rst_n  (sin_rst_n),
    .sout_sample(sout_sample),
    .sout_valid (sout_valid),
    .sout_slot  (sout_slot),
    .sout_tap   (sout_tap),
    .sout_rst_n (sout_rst_n)
  );

  // the stream reset is registered apart from sout_rst_n, once for the tile's
  // own logic and once per engine, so that no register drives the whole tile
  always_ff @(posedge clk) begin
    rst_n <= sin_rst_n;
    engine_rst_n <= {ENGINES{sin_rst_n}};
  end

  // block scheduler
  npml_tile_schedule u_schedule (
    .clk         (clk),
    .rst_n       (rst_n),
    .tile_id     (tile_id),
    .slot        (sout_slot),
    .tile_slot   (tile_slot),
    .next_block  (next_block),
    .next_phase  (next_phase),
    .block_select(block_select),
    .word_capture(word_capture),
    .row_tick    (row_tick),
    .block_start (block_start)
  );

  // sample windows
  npml_window_writer u_window_writer (
    .clk        (clk),
    .scan_en    (scan_en),
    .rst_n      (rst_n),
    .sample     (sout_sample),
    .next_block (next_block),
    .next_phase (next_phase),
    .swin0_waddr(swin0_waddr),
    .swin0_wen  (swin0_wen),
    .swin0_wdata(swin0_wdata),
    .swin1_waddr(swin1_waddr),
    .swin1_wen  (swin1_wen),
    .swin1_wdata(swin1_wdata)
  );

  npml_window_reader u_window_reader (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .block_select (block_select),
    .word_capture (word_capture),
    .row_tick     (row_tick),
    .block_start  (block_start),
    .sample_valid (sout_valid),
    .sample_tap   (sout_tap),
    .swin0_raddr  (swin0_raddr),
    .swin0_ren    (swin0_ren),
    .swin0_rdata  (swin0_rdata),
    .swin1_raddr  (swin1_raddr),
    .swin1_ren    (swin1_ren),
    .swin1_rdata  (swin1_rdata),
    .row_load     (row_load),
    .row_data     (row_data),
    .row_erased   (row_erased),
    .row_first    (row_first),
    .row_tap      (row_tap),
    .payload_valid(payload_valid)
  );

  // engines
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    npml_engine u_engine (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_n     (engine_rst_n[engine]),
      .row_load  (row_load[engine]),
      .row_data  (row_data[engine]),
      .row_erased(row_erased[engine]),
      .row_first (row_first[engine]),
      .row_tap   (row_tap[engine]),
      .surv_valid(surv_valid[engine]),
      .surv_data (surv_data[engine]),
      .surv_last (surv_last[engine]),
      .done_valid(done_valid[engine]),
      .done_state(done_state[engine])
    );
  end

  // survivor rows and block-done notice
  npml_survivor_writer u_survivor_writer (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .tile_slot    (tile_slot),
    .surv_valid   (surv_valid),
    .surv_data    (surv_data),
    .surv_last    (surv_last),
    .done_valid   (done_valid),
    .done_state   (done_state),
    .payload_valid(payload_valid),
    .surv0_waddr  (surv0_waddr),
    .surv0_wen    (surv0_wen),
    .surv0_wdata  (surv0_wdata),
    .surv1_waddr  (surv1_waddr),
    .surv1_wen    (surv1_wen),
    .surv1_wdata  (surv1_wdata),
    .tb_valid     (tb_valid),
    .tb_engine    (tb_engine),
    .tb_state     (tb_state),
    .tb_slot      (tb_slot),
    .tb_word_valid(tb_word_valid)
  );

  // window rows are read only after this block wrote them; the marks
  // below feed nothing but the assertions and leave no cells
  logic [(1<<ADDR_BITS)-1:0] window_written [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_written[0] <= '0;
      window_written[1] <= '0;
    end else begin
      if (swin0_ren) begin
        window_written[0][swin0_raddr] <= 1'b0;
      end
      if (swin1_ren) begin
        window_written[1][swin1_raddr] <= 1'b0;
      end
      if (swin0_wen) begin
        window_written[0][swin0_waddr] <= 1'b1;
      end
      if (swin1_wen) begin
        window_written[1][swin1_waddr] <= 1'b1;
      end
    end
  end

  // Checks start once the local reset has been high for 20 cycles, longer
  // than the reset wave takes to reach the east end, so that a random start
  // ahead of the wave is never judged.
  // verilator lint_off TICKCOUNT
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 20)) begin
      if (swin0_ren) begin
        assert (window_written[0][swin0_raddr] && !(swin0_wen && swin0_waddr == swin0_raddr))
          else $error("window macro 0 row %0d read before its write", swin0_raddr);
      end
      if (swin1_ren) begin
        assert (window_written[1][swin1_raddr] && !(swin1_wen && swin1_waddr == swin1_raddr))
          else $error("window macro 1 row %0d read before its write", swin1_raddr);
      end
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
