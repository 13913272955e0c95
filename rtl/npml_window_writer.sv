module npml_window_writer
  import npml_pkg::*;
#(
  localparam int PHASE_BITS = $clog2(8 * WORDS)
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                rst_n,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sample,
  input  logic [ENGINE_BITS-1:0]              next_block,
  input  logic [PHASE_BITS-1:0]               next_phase,
  output logic [ADDR_BITS-1:0]                swin0_waddr,
  output logic                                swin0_wen,
  output logic [ROW_BITS-1:0]                 swin0_wdata,
  output logic [ADDR_BITS-1:0]                swin1_waddr,
  output logic                                swin1_wen,
  output logic [ROW_BITS-1:0]                 swin1_wdata
);

  // rows 2p and 2p+1 are written together, one to each macro
  localparam int ROW_PAIRS = WINDOW_ROWS / 2;
  localparam int SOURCES = 3 + 3 * WORDS;

  // staging word of each block word, the warm-up sharing the last one
  function automatic int stage_of(int word);
    if (word == 0) begin
      return WORDS - 1;
    end
    return (word - 1) % WORDS;
  endfunction

  // a row waits in staging when its pair is written after its word has passed
  function automatic bit staged(int word, int position);
    int row;
    row = 6 * word - 3 + position;
    return row >= 0 && row < WINDOW_ROWS && row / 2 != word;
  endfunction

  // sources 0 to 2 are the word on the stream, 3s to 3s+2 are staging word s-1
  function automatic int source_of(int pair, int lane);
    int row;
    int word;
    int place;
    row = 2 * pair + lane;
    word = (row + 3) / 6;
    place = ((row + 3) % 6) / 2;
    if (word == pair) begin
      return place;
    end
    return 3 + 3 * stage_of(word) + place;
  endfunction

  logic [SOURCES-1:0]   source_select [2];
  logic [5:0]           capture [WORDS];
  logic                 pair_valid;
  logic                 swap;
  logic [ADDR_BITS-1:0] address;
  logic [WORDS-1:0][5:0][ROW_BITS-1:0] stage;
  logic [ROW_BITS-1:0]  lane_row [2];
  logic                 swin0_write_clk;
  logic                 swin1_write_clk;

  // controls of the next pair
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      source_select[lane] <= '0;
      for (int pair = 0; pair < ROW_PAIRS; pair++) begin
        if (next_phase == PHASE_BITS'(pair)) begin
          source_select[lane][source_of(pair, lane)] <= 1'b1;
        end
      end
    end

    for (int index = 0; index < WORDS; index++) begin
      capture[index] <= '0;
    end
    for (int word = 0; word < WORDS + 2; word++) begin
      for (int position = 0; position < 6; position++) begin
        if (next_phase == PHASE_BITS'(word) && staged(word, position)) begin
          capture[stage_of(word)][position] <= 1'b1;
        end
      end
    end

    pair_valid <= next_phase < PHASE_BITS'(ROW_PAIRS);
    swap <= SWAP_ODD && next_block[0];
    address <= ADDR_BITS'(next_block * WINDOW_BASE) + ADDR_BITS'(next_phase);
  end

  // staging, one gate per row
  for (genvar index = 0; index < WORDS; index++) begin : g_stage
    for (genvar position = 0; position < 6; position++) begin : g_position
      logic stage_clk;

      clock_gate u_gate_stage (
        .clk        (clk),
        .enable     (capture[index][position]),
        .test_enable(scan_en),
        .gated_clk  (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        stage[index][position] <= sample[ROW_BITS*position +: ROW_BITS];
      end
    end
  end

  // even rows sit at odd positions of a word, odd rows at even ones
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_row[lane] = '0;
      for (int place = 0; place < 3; place++) begin
        lane_row[lane] = lane_row[lane]
          | ({ROW_BITS{source_select[lane][place]}} & sample[ROW_BITS*(2*place+1-lane) +: ROW_BITS]);
        for (int index = 0; index < WORDS; index++) begin
          lane_row[lane] = lane_row[lane]
            | ({ROW_BITS{source_select[lane][3+3*index+place]}} & stage[index][2*place+1-lane]);
        end
      end
    end
  end

  // macro ports
  always_ff @(posedge clk) begin
    swin0_wen <= rst_n && pair_valid;
    swin1_wen <= rst_n && pair_valid;
  end

  clock_gate u_gate_swin0_write (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(scan_en),
    .gated_clk  (swin0_write_clk)
  );

  clock_gate u_gate_swin1_write (
    .clk        (clk),
    .enable     (pair_valid),
    .test_enable(scan_en),
    .gated_clk  (swin1_write_clk)
  );

  always_ff @(posedge swin0_write_clk) begin
    swin0_waddr <= address;
    swin0_wdata <= swap ? lane_row[1] : lane_row[0];
  end

  always_ff @(posedge swin1_write_clk) begin
    swin1_waddr <= address;
    swin1_wdata <= swap ? lane_row[0] : lane_row[1];
  end

endmodule
