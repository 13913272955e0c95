module npml_window_reader
  import npml_pkg::*;
#(
  localparam int ENGINE_PAIRS = (ENGINES + 1) / 2
) (
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic [ENGINES-1:0]      block_select,
  input  logic [WORDS+1:0]        word_capture,
  input  logic [ENGINE_PAIRS-1:0] row_tick,
  input  logic [ENGINES-1:0]      block_start,
  input  logic                    sample_valid,
  input  logic [TAP_SET_BITS-1:0] sample_tap,
  output logic [ADDR_BITS-1:0]    swin0_raddr,
  output logic                    swin0_ren,
  input  logic [ROW_BITS-1:0]     swin0_rdata,
  output logic [ADDR_BITS-1:0]    swin1_raddr,
  output logic                    swin1_ren,
  input  logic [ROW_BITS-1:0]     swin1_rdata,
  output logic [ENGINES-1:0]      row_load,
  output logic [ROW_BITS-1:0]     row_data [ENGINES],
  output logic [ENGINES-1:0]      row_erased,
  output logic [ENGINES-1:0]      row_first,
  output logic [TAP_SET_BITS-1:0] row_tap [ENGINES],
  output logic [WORDS-1:0]        payload_valid [ENGINES]
);

  localparam int ROW_INDEX_BITS = $clog2(WINDOW_ROWS);

  // read address to engine input
  localparam int DELAY = 3;

  logic [ENGINES-1:0]   active;
  logic [ENGINES-1:0]   request;
  logic [ENGINES-1:0]   first;
  logic [ENGINES-1:0]   macro;
  logic [ADDR_BITS-1:0] address [ENGINES];

  logic [ENGINES-1:0]   port_request [2];
  logic [1:0]           read_enable;
  logic [ADDR_BITS-1:0] read_address [2];
  logic [1:0]           lane_first;
  logic [1:0]           lane_erased;
  logic [1:0]           lane_source [2];

  logic [ENGINES-1:0]   load_delay [DELAY];
  logic [1:0]           first_delay [DELAY];
  logic [1:0]           erased_delay [DELAY];
  logic [1:0]           source_delay [DELAY][2];

  logic [ROW_BITS-1:0]  read_row [2];
  logic [ROW_BITS-1:0]  lane_row [2];

  logic                 odd_block;
  logic [1:0][TAP_SET_BITS-1:0] tap;
  logic                 swin0_raddr_clk;
  logic                 swin1_raddr_clk;

  // engine contexts
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam int PAIR = engine / 2;
    localparam bit SWAPPED = SWAP_ODD && (engine % 2 == 1);

    logic                      running;
    logic [ROW_INDEX_BITS-1:0] row;
    logic [ROW_INDEX_BITS-1:0] row_now;
    logic                      row_valid;
    logic                      block_end;
    logic [WORDS+1:0]          word_valid;
    logic                      row_clk;
    logic                      payload_clk;

    always_comb begin
      active[engine] = row_tick[PAIR] && (running || block_start[engine]);
      row_now = block_start[engine] ? '0 : row;
      row_valid = 1'b0;
      for (int index = 0; index < WINDOW_ROWS; index++) begin
        if (row_now == ROW_INDEX_BITS'(index)) begin
          row_valid = word_valid[(index + 3) / 6];
        end
      end
      request[engine] = active[engine] && row_valid;
      first[engine] = row_now == '0;
      macro[engine] = row_now[0] ^ SWAPPED;
      address[engine] = ADDR_BITS'(engine * WINDOW_BASE) + ADDR_BITS'(row_now[ROW_INDEX_BITS-1:1]);
      block_end = active[engine] && row_now == ROW_INDEX_BITS'(WINDOW_ROWS - 1);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        running <= 1'b0;
        word_valid <= '0;
      end else begin
        if (active[engine]) begin
          running <= 1'b1;
        end
        for (int word = 0; word < WORDS + 2; word++) begin
          if (block_select[engine] && word_capture[word]) begin
            word_valid[word] <= sample_valid;
          end
        end
      end
    end

    clock_gate u_gate_row (
      .clk        (clk),
      .enable     (active[engine]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= (row_now == ROW_INDEX_BITS'(WINDOW_ROWS - 1)) ? '0 : row_now + 1'b1;
    end

    // the next block's payload words arrive before this block's notice,
    // so its valid bits move on when its last row is read
    clock_gate u_gate_payload_valid (
      .clk        (clk),
      .enable     (block_end),
      .test_enable(scan_en),
      .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      payload_valid[engine] <= word_valid[WORDS:1];
    end

    // blocks of one engine follow back to back
    // Checks start once the local reset has been high for 20 cycles, longer
    // than the reset wave takes to reach the east end, so that a random start
    // ahead of the wave is never judged.
    // verilator lint_off TICKCOUNT
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n, 20) && block_start[engine]) begin
        assert (!running || row == '0)
          else $error("engine %0d given a block at row %0d", engine, row);
      end
      if (rst_n && $past(rst_n, 20) && row_tick[PAIR] && running && row == '0) begin
        assert (block_start[engine])
          else $error("engine %0d has no next block", engine);
      end
    end
    // verilator lint_on TICKCOUNT
  end

  // read ports
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      read_address[port] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        port_request[port][engine] = request[engine] && macro[engine] == port[0];
        if (port_request[port][engine]) begin
          read_address[port] = read_address[port] | address[engine];
        end
      end
      read_enable[port] = |port_request[port];
    end
  end

  always_ff @(posedge clk) begin
    swin0_ren <= read_enable[0];
    swin1_ren <= read_enable[1];
  end

  clock_gate u_gate_swin0_raddr (
    .clk        (clk),
    .enable     (read_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (swin0_raddr_clk)
  );

  clock_gate u_gate_swin1_raddr (
    .clk        (clk),
    .enable     (read_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (swin1_raddr_clk)
  );

  always_ff @(posedge swin0_raddr_clk) begin
    swin0_raddr <= read_address[0];
  end

  always_ff @(posedge swin1_raddr_clk) begin
    swin1_raddr <= read_address[1];
  end

  // verilator lint_off TICKCOUNT
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 20)) begin
      for (int port = 0; port < 2; port++) begin
        assert ((port_request[port] & (port_request[port] - 1'b1)) == '0)
          else $error("two reads on window macro %0d", port);
      end
    end
  end
  // verilator lint_on TICKCOUNT

  // even and odd engines of the reading pair
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_first[lane] = 1'b0;
      lane_erased[lane] = 1'b0;
      lane_source[lane] = '0;
      for (int engine = lane; engine < ENGINES; engine += 2) begin
        lane_first[lane] = lane_first[lane] | (active[engine] && first[engine]);
        lane_erased[lane] = lane_erased[lane] | (active[engine] && !request[engine]);
        lane_source[lane][macro[engine]] = lane_source[lane][macro[engine]] | request[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    load_delay[0] <= active;
    first_delay[0] <= lane_first;
    erased_delay[0] <= lane_erased;
    source_delay[0] <= lane_source;
    for (int stage = 1; stage < DELAY; stage++) begin
      load_delay[stage] <= load_delay[stage-1];
      first_delay[stage] <= first_delay[stage-1];
      erased_delay[stage] <= erased_delay[stage-1];
      source_delay[stage] <= source_delay[stage-1];
    end
  end

  // read data, zero for an erased row
  always_ff @(posedge clk) begin
    read_row[0] <= swin0_rdata;
    read_row[1] <= swin1_rdata;
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_row[lane] = ({ROW_BITS{source_delay[DELAY-1][lane][0]}} & read_row[0])
        | ({ROW_BITS{source_delay[DELAY-1][lane][1]}} & read_row[1]);
    end
  end

  // tap set of each block, taken with its first payload word
  always_comb begin
    odd_block = 1'b0;
    for (int engine = 1; engine < ENGINES; engine += 2) begin
      odd_block = odd_block | block_select[engine];
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_tap
    logic tap_clk;

    clock_gate u_gate_tap (
      .clk        (clk),
      .enable     (word_capture[1] && odd_block == 1'(index)),
      .test_enable(scan_en),
      .gated_clk  (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap[index] <= sample_tap;
    end
  end

  // engine inputs
  always_comb begin
    row_load = load_delay[DELAY-1];
    for (int engine = 0; engine < ENGINES; engine++) begin
      row_first[engine] = row_load[engine] && first_delay[DELAY-1][engine%2];
      row_erased[engine] = row_load[engine] && erased_delay[DELAY-1][engine%2];
      row_data[engine] = lane_row[engine%2];
      row_tap[engine] = tap[engine%2];
    end
  end

endmodule
