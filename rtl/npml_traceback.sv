module npml_traceback
  import npml_pkg::*;
#(
  parameter int POSITION = 0
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      stream_rst_n,
  input  logic [SLOT_BITS-1:0]      stream_slot,
  input  logic                      tb_valid,
  input  logic [ENGINE_BITS-1:0]    tb_engine,
  input  logic [1:0]                tb_state,
  input  logic [SLOT_BITS-1:0]      tb_slot,
  input  logic [2:0]                tb_word_valid,
  output logic [ADDR_BITS-1:0]      surv_raddr,
  output logic                      surv0_ren,
  output logic                      surv1_ren,
  input  logic [ROW_BITS-1:0]       surv0_rdata,
  input  logic [ROW_BITS-1:0]       surv1_rdata,
  output logic                      insert,
  output logic                      insert_valid,
  output logic [2*WORD_SAMPLES-1:0] insert_data
);

  localparam int WORD_BITS = 2 * WORD_SAMPLES;
  localparam int SPACING = 8 * WORDS;
  localparam int TOP_PAIR = 3 * WORDS + 1;
  localparam int PAYLOAD_PAIRS = 3 * WORDS;
  localparam int PAIR_BITS = $clog2(TOP_PAIR + 1);
  localparam int FIRST_SLOT = POSITION * WORDS;

  // cycles after a block's first payload slot, in local time
  localparam int READ_AT = 3 + BLOCK + 20;
  localparam int INSERT_AT = LATENCY - 10;
  localparam int NOTICE_BY = READ_AT - 2;

  // the slot register and the decode register come before the read
  // address register, and the slot register before the insert decode
  localparam int READ_DECODE = (FIRST_SLOT + READ_AT - 3) % PERIOD;
  localparam int INSERT_DECODE = (FIRST_SLOT + INSERT_AT - 2) % PERIOD;

  // a block's words are held from its first payload pair until its last
  // word is inserted, which can overlap the next blocks of this position
  localparam int FIRST_WRITE = 7;
  localparam int LAST_INSERT = INSERT_AT - READ_AT + WORDS - 1;

  function automatic int held_blocks();
    for (int blocks = 1; blocks <= ENGINES; blocks++) begin
      if (ENGINES % blocks == 0 && blocks * SPACING + FIRST_WRITE > LAST_INSERT) begin
        return blocks;
      end
    end
    return ENGINES;
  endfunction

  localparam int HELD = held_blocks();
  localparam int HELD_BITS = (HELD > 1) ? $clog2(HELD) : 1;
  localparam int WORD_INDEX_BITS = (WORDS > 1) ? $clog2(WORDS) : 1;

  if (READ_AT + TOP_PAIR + 6 > INSERT_AT) begin : g_late
    $error("traceback finishes a block after its first bus slot");
  end

  // local time
  logic                   rst_q;
  logic [SLOT_BITS-1:0]   slot_q;

  always_ff @(posedge clk) begin
    rst_q <= stream_rst_n;
    slot_q <= stream_slot;
  end

  function automatic logic [SLOT_BITS-1:0] slot_distance(
    input logic [SLOT_BITS-1:0] slot,
    input int                   origin
  );
    if (slot >= SLOT_BITS'(origin)) begin
      return slot - SLOT_BITS'(origin);
    end
    return slot + SLOT_BITS'(PERIOD - origin);
  endfunction

  // schedule decode
  logic [SLOT_BITS-1:0]   read_distance;
  logic [SLOT_BITS-1:0]   insert_distance;
  logic                   read_start_q;
  logic [ENGINE_BITS-1:0] read_engine_q;
  logic                   insert_q;
  logic [WORD_INDEX_BITS-1:0] insert_word_q;
  logic [HELD_BITS-1:0]   insert_entry_q;

  assign read_distance = slot_distance(slot_q, READ_DECODE);
  assign insert_distance = slot_distance(slot_q, INSERT_DECODE);

  always_ff @(posedge clk) begin
    read_start_q <= rst_q && (read_distance % SLOT_BITS'(SPACING)) == '0;
    read_engine_q <= ENGINE_BITS'(read_distance / SLOT_BITS'(SPACING));
    insert_q <= rst_q && (insert_distance % SLOT_BITS'(SPACING)) < SLOT_BITS'(WORDS);
    insert_word_q <= WORD_INDEX_BITS'(insert_distance % SLOT_BITS'(SPACING));
    insert_entry_q <= HELD_BITS'((insert_distance / SLOT_BITS'(SPACING)) % SLOT_BITS'(HELD));
  end

  // notices
  logic [ENGINES-1:0]     pending;
  logic [1:0]             end_state [ENGINES];
  logic [WORDS-1:0]       word_valid [ENGINES];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pending <= '0;
    end else begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (tb_valid && tb_engine == ENGINE_BITS'(engine)) begin
          pending[engine] <= 1'b1;
        end else if (read_start_q && read_engine_q == ENGINE_BITS'(engine)) begin
          pending[engine] <= 1'b0;
        end
      end
    end
  end

  // One gate serves the entries of all engines. A gate for each engine would give the array a
  // write clock per entry, which the unit proofs and the mutant check cannot map to flops.
  logic notice_clk;

  clock_gate u_gate_notice (
    .clk        (clk),
    .enable     (tb_valid),
    .test_enable(scan_en),
    .gated_clk  (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (tb_engine == ENGINE_BITS'(engine)) begin
        end_state[engine] <= tb_state;
        word_valid[engine] <= tb_word_valid[WORDS-1:0];
      end
    end
  end

  // read sequencer
  logic                   read_run;
  logic                   read_first;
  logic [PAIR_BITS-1:0]   read_pair;
  logic [ENGINE_BITS-1:0] read_engine;
  logic                   next_run;
  logic                   start_swap;
  logic                   start_pending;

  always_comb begin
    start_pending = 1'b0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (read_engine_q == ENGINE_BITS'(engine)) begin
        start_pending = pending[engine];
      end
    end
  end

  assign next_run = read_start_q ? start_pending : read_run && read_pair != '0;
  assign start_swap = SWAP_ODD && read_engine_q[0];

  // the top row of a block has no partner, so only its own macro is read
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      read_run <= 1'b0;
      surv0_ren <= 1'b0;
      surv1_ren <= 1'b0;
    end else begin
      read_run <= next_run;
      surv0_ren <= next_run && !(read_start_q && start_swap);
      surv1_ren <= next_run && !(read_start_q && !start_swap);
    end
  end

  logic read_clk;
  logic read_engine_clk;

  clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_start_q || read_run),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_start_q) begin
      read_first <= 1'b1;
      read_pair <= PAIR_BITS'(TOP_PAIR);
      surv_raddr <= ADDR_BITS'(read_engine_q * SURVIVOR_BASE + SURVIVOR_BASE - 1);
    end else begin
      read_first <= 1'b0;
      read_pair <= read_pair - 1'b1;
      surv_raddr <= surv_raddr - 1'b1;
    end
  end

  clock_gate u_gate_read_engine (
    .clk        (clk),
    .enable     (read_start_q),
    .test_enable(scan_en),
    .gated_clk  (read_engine_clk)
  );

  always_ff @(posedge read_engine_clk) begin
    read_engine <= read_engine_q;
  end

  // macro read
  logic                   fetch_run;
  logic                   fetch_first;
  logic [PAIR_BITS-1:0]   fetch_pair;
  logic [ENGINE_BITS-1:0] fetch_engine;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      fetch_run <= 1'b0;
    end else begin
      fetch_run <= read_run;
    end
  end

  logic fetch_clk;

  clock_gate u_gate_fetch (
    .clk        (clk),
    .enable     (read_run),
    .test_enable(scan_en),
    .gated_clk  (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_first <= read_first;
    fetch_pair <= read_pair;
    fetch_engine <= read_engine;
  end

  // survivor rows
  logic                   row_run;
  logic                   row_first;
  logic [PAIR_BITS-1:0]   row_pair;
  logic [ENGINE_BITS-1:0] row_engine;
  logic [ROW_BITS-1:0]    even_row;
  logic [ROW_BITS-1:0]    odd_row;
  logic                   row_swap;

  assign row_swap = SWAP_ODD && fetch_engine[0];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      row_run <= 1'b0;
    end else begin
      row_run <= fetch_run;
    end
  end

  logic row_clk;

  clock_gate u_gate_row (
    .clk        (clk),
    .enable     (fetch_run),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_first <= fetch_first;
    row_pair <= fetch_pair;
    row_engine <= fetch_engine;
    even_row <= row_swap ? surv1_rdata : surv0_rdata;
    odd_row <= row_swap ? surv0_rdata : surv1_rdata;
  end

  // half maps: the upper half gives symbols 6 to 3 from the state at the
  // row's end, the lower half symbols 2 to 0 and the state before the row
  // from symbol 3, so that no stage chains more than three lookups
  function automatic logic [7:0] trace_upper(
    input logic [ROW_BITS-1:0] row,
    input logic [1:0]          last
  );
    logic [1:0] state;
    logic [7:0] half;
    state = last;
    for (int step = 7; step >= 4; step--) begin
      state = row[8*step+2*state +: 2];
      half[2*(step-4) +: 2] = state;
    end
    return half;
  endfunction

  function automatic logic [7:0] trace_lower(
    input logic [ROW_BITS-1:0] row,
    input logic [1:0]          middle
  );
    logic [1:0] state;
    logic [7:0] half;
    state = middle;
    for (int step = 3; step >= 0; step--) begin
      state = row[8*step+2*state +: 2];
      half[2*step +: 2] = state;
    end
    return half;
  endfunction

  logic                   map_run;
  logic                   map_first;
  logic [PAIR_BITS-1:0]   map_pair;
  logic [ENGINE_BITS-1:0] map_engine;
  logic [7:0]             even_upper [4];
  logic [7:0]             even_lower [4];
  logic [7:0]             odd_upper [4];
  logic [7:0]             odd_lower [4];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      map_run <= 1'b0;
    end else begin
      map_run <= row_run;
    end
  end

  logic map_clk;

  clock_gate u_gate_map (
    .clk        (clk),
    .enable     (row_run),
    .test_enable(scan_en),
    .gated_clk  (map_clk)
  );

  always_ff @(posedge map_clk) begin
    map_first <= row_first;
    map_pair <= row_pair;
    map_engine <= row_engine;
    for (int state = 0; state < 4; state++) begin
      even_upper[state] <= trace_upper(even_row, 2'(state));
      even_lower[state] <= trace_lower(even_row, 2'(state));
      odd_upper[state] <= trace_upper(odd_row, 2'(state));
      odd_lower[state] <= trace_lower(odd_row, 2'(state));
    end
  end

  // a pair map entry holds the start state at [1:0], the middle state at
  // [3:2], even row symbols 0 to 6 at [17:4] and odd row symbols 0 to 6 at
  // [31:18]. The top row has no odd partner and passes alone.
  logic                   pair_run;
  logic                   pair_first;
  logic                   pair_payload;
  logic [31:0]            pair_map [4];
  logic [31:0]            next_pair_map [4];
  logic [1:0]             block_end;
  logic [WORDS-1:0]       block_valid;
  logic [HELD_BITS-1:0]   pair_entry;
  logic [HELD*WORDS*3-1:0] pair_select;
  logic [HELD*WORDS*3-1:0] next_select;

  always_comb begin
    for (int state = 0; state < 4; state++) begin
      logic [7:0] high_upper;
      logic [7:0] high_lower;
      logic [1:0] middle;
      logic [7:0] low_upper;
      logic [7:0] low_lower;
      high_upper = odd_upper[state];
      high_lower = odd_lower[high_upper[1:0]];
      middle = map_first ? 2'(state) : high_lower[1:0];
      low_upper = even_upper[middle];
      low_lower = even_lower[low_upper[1:0]];
      next_pair_map[state] = {high_upper, high_lower[7:2], low_upper, low_lower[7:2], middle, low_lower[1:0]};
    end
  end

  // one write select for each third of a held word
  always_comb begin
    next_select = '0;
    for (int entry = 0; entry < HELD; entry++) begin
      for (int pair = 0; pair < PAYLOAD_PAIRS; pair++) begin
        if (map_engine % ENGINE_BITS'(HELD) == ENGINE_BITS'(entry) && map_pair == PAIR_BITS'(pair)) begin
          next_select[entry*WORDS*3+pair] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pair_run <= 1'b0;
    end else begin
      pair_run <= map_run;
    end
  end

  logic pair_clk;

  clock_gate u_gate_pair (
    .clk        (clk),
    .enable     (map_run),
    .test_enable(scan_en),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_first <= map_first;
    pair_payload <= map_pair == PAIR_BITS'(PAYLOAD_PAIRS - 1);
    pair_map <= next_pair_map;
    pair_entry <= HELD_BITS'(map_engine % ENGINE_BITS'(HELD));
    pair_select <= next_select;
    block_end <= '0;
    block_valid <= '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (map_engine == ENGINE_BITS'(engine)) begin
        block_end <= end_state[engine];
        block_valid <= word_valid[engine];
      end
    end
  end

  // chain resolution
  logic [1:0]             walk_state;
  logic [1:0]             pair_end;
  logic [31:0]            chosen;
  logic [31:0]            chunk;

  assign pair_end = pair_first ? block_end : walk_state;
  assign chosen = pair_map[pair_end];

  function automatic logic [1:0] gray(input logic [1:0] symbol);
    return {symbol[1], symbol[1] ^ symbol[0]};
  endfunction

  always_comb begin
    for (int step = 0; step < 7; step++) begin
      chunk[2*step +: 2] = gray(chosen[4+2*step +: 2]);
      chunk[16+2*step +: 2] = gray(chosen[18+2*step +: 2]);
    end
    chunk[15:14] = gray(chosen[3:2]);
    chunk[31:30] = gray(pair_end);
  end

  always_ff @(posedge clk) begin
    if (pair_run) begin
      walk_state <= chosen[1:0];
    end
  end

  // held words
  logic [HELD-1:0][WORDS-1:0][WORD_BITS-1:0] held_word;
  logic [HELD-1:0][WORDS-1:0] held_valid;
  logic [HELD-1:0]        held_run;

  for (genvar entry = 0; entry < HELD; entry++) begin : g_held
    logic held_valid_clk;

    for (genvar third = 0; third < 3 * WORDS; third++) begin : g_third
      logic held_word_clk;

      clock_gate u_gate_held_word (
        .clk        (clk),
        .enable     (pair_run && pair_select[entry*WORDS*3+third]),
        .test_enable(scan_en),
        .gated_clk  (held_word_clk)
      );

      always_ff @(posedge held_word_clk) begin
        held_word[entry][third/3][32*(third%3) +: 32] <= chunk;
      end
    end

    clock_gate u_gate_held_valid (
      .clk        (clk),
      .enable     (pair_run && pair_payload && pair_entry == HELD_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (held_valid_clk)
    );

    always_ff @(posedge held_valid_clk) begin
      held_valid[entry] <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held_run <= '0;
    end else begin
      for (int entry = 0; entry < HELD; entry++) begin
        if (pair_run && pair_payload && pair_entry == HELD_BITS'(entry)) begin
          held_run[entry] <= 1'b1;
        end else if (insert_q && insert_entry_q == HELD_BITS'(entry)
                     && insert_word_q == WORD_INDEX_BITS'(WORDS - 1)) begin
          held_run[entry] <= 1'b0;
        end
      end
    end
  end

  // bus insert
  always_comb begin
    insert = 1'b0;
    insert_valid = 1'b0;
    insert_data = '0;
    for (int entry = 0; entry < HELD; entry++) begin
      for (int word = 0; word < WORDS; word++) begin
        if (insert_entry_q == HELD_BITS'(entry) && insert_word_q == WORD_INDEX_BITS'(word)) begin
          insert = insert_q && held_run[entry];
          insert_valid = held_valid[entry][word];
          insert_data = held_valid[entry][word] ? held_word[entry][word] : '0;
        end
      end
    end
  end

  // notices in time, words ready before their bus slot
  function automatic logic [SLOT_BITS-1:0] first_slot_of(input logic [ENGINE_BITS-1:0] engine);
    return SLOT_BITS'(((8 * engine + POSITION) * WORDS) % PERIOD);
  endfunction

  function automatic logic [SLOT_BITS-1:0] cycles_until(input int event_slot);
    return slot_distance(SLOT_BITS'(event_slot % PERIOD), (32'(slot_q) + 1) % PERIOD);
  endfunction

  // Checks start once the local reset has been high for 20 cycles, longer
  // than the reset wave takes to reach the east end, so that a random start
  // ahead of the wave is never judged.
  // verilator lint_off TICKCOUNT
  always_ff @(posedge clk) begin
    if (rst_q && $past(rst_q, 20) && tb_valid) begin
      assert (tb_engine < ENGINE_BITS'(ENGINES));
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (tb_engine == ENGINE_BITS'(engine)) begin
          assert (!pending[engine]);
        end
      end
      assert (tb_slot == first_slot_of(tb_engine));
      assert (cycles_until(32'(tb_slot) + NOTICE_BY) < SLOT_BITS'(PERIOD / 2));
    end
    if (rst_q && $past(rst_q, 20) && map_run && map_pair == '0) begin
      assert (cycles_until(32'(first_slot_of(map_engine)) + INSERT_AT) > 8'd1);
      assert (cycles_until(32'(first_slot_of(map_engine)) + INSERT_AT) < SLOT_BITS'(PERIOD / 2));
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
