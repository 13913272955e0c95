module npml_tile_schedule
  import npml_pkg::*;
#(
  localparam int ENGINE_PAIRS = (ENGINES + 1) / 2,
  localparam int PHASE_BITS = $clog2(8 * WORDS)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             tile_id,
  input  logic [SLOT_BITS-1:0]   slot,
  output logic [SLOT_BITS-1:0]   tile_slot,
  output logic [ENGINE_BITS-1:0] next_block,
  output logic [PHASE_BITS-1:0]  next_phase,
  output logic [ENGINES-1:0]     block_select,
  output logic [WORDS+1:0]       word_capture,
  output logic [ENGINE_PAIRS-1:0] row_tick,
  output logic [ENGINES-1:0]     block_start
);

  logic [SLOT_BITS-1:0] ahead_offset;
  logic [SLOT_BITS-1:0] first_time;
  logic [SLOT_BITS-1:0] slot_now;
  logic [SLOT_BITS:0]   ahead_sum;
  logic [SLOT_BITS-1:0] ahead_next;
  logic [SLOT_BITS-1:0] ahead;
  logic [SLOT_BITS-1:0] ahead_now;
  logic [SLOT_BITS-4:0] ahead_row;
  logic [2:0]           age;

  // tile position, static but taken late, so the constants are registered
  always_ff @(posedge clk) begin
    tile_slot <= SLOT_BITS'(tile_id) * SLOT_BITS'(WORDS);
    if (tile_slot <= SLOT_BITS'(3)) begin
      ahead_offset <= SLOT_BITS'(3) - tile_slot;
    end else begin
      ahead_offset <= SLOT_BITS'(PERIOD + 3) - tile_slot;
    end
    if (tile_slot <= SLOT_BITS'(1)) begin
      first_time <= SLOT_BITS'(1) - tile_slot;
    end else begin
      first_time <= SLOT_BITS'(PERIOD + 1) - tile_slot;
    end
  end

  // local time of the next cycle, counted from the tile's first block
  always_comb begin
    slot_now = rst_n ? slot : SLOT_BITS'(PERIOD - 1);
    ahead_sum = {1'b0, slot_now} + {1'b0, ahead_offset};
    if (ahead_sum >= (SLOT_BITS+1)'(PERIOD)) begin
      ahead_next = SLOT_BITS'(ahead_sum - (SLOT_BITS+1)'(PERIOD));
    end else begin
      ahead_next = SLOT_BITS'(ahead_sum);
    end
  end

  // the end of reset is seen only as it happens, so in reset the time is held
  // at the first cycle after it, the one that carries slot 0
  always_ff @(posedge clk) begin
    ahead <= ahead_next;
  end

  assign ahead_now = rst_n ? ahead : first_time;

  // block of the window writer and its phase
  always_comb begin
    ahead_row = ahead_now[SLOT_BITS-1:3];
    next_block = ENGINE_BITS'(ahead_row / (SLOT_BITS-3)'(WORDS));
    next_phase = PHASE_BITS'({ahead_row % (SLOT_BITS-3)'(WORDS), ahead_now[2:0]});
  end

  // events of the current cycle
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      block_select[engine] <= next_block == ENGINE_BITS'(engine);
    end
    for (int word = 0; word < WORDS + 2; word++) begin
      word_capture[word] <= next_phase == PHASE_BITS'(word);
    end
    for (int pair = 0; pair < ENGINE_PAIRS; pair++) begin
      row_tick[pair] <= ahead_now[2:0] == 3'(2 + pair);
    end
  end

  // cycles out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= '0;
    end else if (age != '1) begin
      age <= age + 1'b1;
    end
  end

  // a block starts only if its first payload word, 1 + e div 2 cycles
  // earlier, came out of reset
  always_ff @(posedge clk) begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      block_start[engine] <= rst_n
        && age >= 3'(engine / 2)
        && ahead_now == SLOT_BITS'(8 * WORDS * engine + 2 + engine / 2);
    end
  end

  // slots must count modulo the period, one a cycle
  // Checks start once the local reset has been high for 20 cycles, longer
  // than the reset wave takes to reach the east end, so that a random start
  // ahead of the wave is never judged.
  // verilator lint_off TICKCOUNT
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 20)) begin
      assert (slot < SLOT_BITS'(PERIOD))
        else $error("slot %0d out of range", slot);
      assert (ahead_next == ((ahead == SLOT_BITS'(PERIOD - 1)) ? '0 : ahead + 1'b1))
        else $error("slot %0d does not follow the previous one", slot);
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
