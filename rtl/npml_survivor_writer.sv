module npml_survivor_writer
  import npml_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   rst_n,
  input  logic [SLOT_BITS-1:0]   tile_slot,
  input  logic [ENGINES-1:0]     surv_valid,
  input  logic [ROW_BITS-1:0]    surv_data [ENGINES],
  input  logic [ENGINES-1:0]     surv_last,
  input  logic [ENGINES-1:0]     done_valid,
  input  logic [1:0]             done_state [ENGINES],
  input  logic [WORDS-1:0]       payload_valid [ENGINES],
  output logic [ADDR_BITS-1:0]   surv0_waddr,
  output logic                   surv0_wen,
  output logic [ROW_BITS-1:0]    surv0_wdata,
  output logic [ADDR_BITS-1:0]   surv1_waddr,
  output logic                   surv1_wen,
  output logic [ROW_BITS-1:0]    surv1_wdata,
  output logic                   tb_valid,
  output logic [ENGINE_BITS-1:0] tb_engine,
  output logic [1:0]             tb_state,
  output logic [SLOT_BITS-1:0]   tb_slot,
  output logic [2:0]             tb_word_valid
);

  localparam int ROW_INDEX_BITS = $clog2(SURVIVOR_ROWS);

  logic [ENGINES-1:0]     macro;
  logic [ADDR_BITS-1:0]   address [ENGINES];
  logic [ENGINES-1:0]     port_request [2];
  logic [1:0]             write_enable;
  logic [ADDR_BITS-1:0]   write_address [2];
  logic [ROW_BITS-1:0]    write_data [2];
  logic                   notice;
  logic [ENGINE_BITS-1:0] notice_engine;
  logic [1:0]             notice_state;
  logic [SLOT_BITS-1:0]   notice_slot;
  logic [WORDS-1:0]       notice_valid;
  logic                   notice_clk;

  // survivor row of each engine
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    localparam bit SWAPPED = SWAP_ODD && (engine % 2 == 1);

    logic [ROW_INDEX_BITS-1:0] row;
    logic                      row_clk;

    clock_gate u_gate_row (
      .clk        (clk),
      .enable     (!rst_n || surv_valid[engine]),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n || surv_last[engine]) begin
        row <= '0;
      end else begin
        row <= row + 1'b1;
      end
    end

    always_comb begin
      macro[engine] = row[0] ^ SWAPPED;
      address[engine] = ADDR_BITS'(engine * SURVIVOR_BASE) + ADDR_BITS'(row[ROW_INDEX_BITS-1:1]);
    end

    // Checks start once the local reset has been high for 20 cycles, longer
    // than the reset wave takes to reach the east end, so that a random start
    // ahead of the wave is never judged.
    // verilator lint_off TICKCOUNT
    always_ff @(posedge clk) begin
      if (rst_n && $past(rst_n, 20) && surv_valid[engine]) begin
        assert (surv_last[engine] == (row == ROW_INDEX_BITS'(SURVIVOR_ROWS - 1)))
          else $error("engine %0d ends its block at survivor row %0d", engine, row);
      end
      if (rst_n && $past(rst_n, 20) && done_valid[engine]) begin
        assert (surv_valid[engine] && surv_last[engine])
          else $error("engine %0d is done without its last row", engine);
      end
    end
    // verilator lint_on TICKCOUNT
  end

  // write ports
  always_comb begin
    for (int port = 0; port < 2; port++) begin
      write_address[port] = '0;
      write_data[port] = '0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        port_request[port][engine] = surv_valid[engine] && macro[engine] == port[0];
        if (port_request[port][engine]) begin
          write_address[port] = write_address[port] | address[engine];
          write_data[port] = write_data[port] | surv_data[engine];
        end
      end
      write_enable[port] = |port_request[port];
    end
  end

  always_ff @(posedge clk) begin
    surv0_wen <= rst_n && write_enable[0];
    surv1_wen <= rst_n && write_enable[1];
    surv0_waddr <= write_address[0];
    surv1_waddr <= write_address[1];
    surv0_wdata <= write_data[0];
    surv1_wdata <= write_data[1];
  end

  // block-done notice, in the cycle that writes the last row
  always_comb begin
    notice = |done_valid;
    notice_engine = '0;
    notice_state = '0;
    notice_slot = '0;
    notice_valid = '0;
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (done_valid[engine]) begin
        notice_engine = notice_engine | ENGINE_BITS'(engine);
        notice_state = notice_state | done_state[engine];
        notice_slot = notice_slot | SLOT_BITS'(8 * WORDS * engine);
        notice_valid = notice_valid | payload_valid[engine];
      end
    end
  end

  always_ff @(posedge clk) begin
    tb_valid <= rst_n && notice;
  end

  clock_gate u_gate_notice (
    .clk        (clk),
    .enable     (notice),
    .test_enable(scan_en),
    .gated_clk  (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    tb_engine <= notice_engine;
    tb_state <= notice_state;
    tb_slot <= notice_slot + tile_slot;
    tb_word_valid <= 3'(notice_valid);
  end

  // verilator lint_off TICKCOUNT
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 20)) begin
      for (int port = 0; port < 2; port++) begin
        assert ((port_request[port] & (port_request[port] - 1'b1)) == '0)
          else $error("two writes on survivor macro %0d", port);
      end
      assert ((done_valid & (done_valid - 1'b1)) == '0)
        else $error("two engines done in one cycle");
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
