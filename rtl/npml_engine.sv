module npml_engine
  import npml_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    rst_n,
  input  logic                    row_load,
  input  logic [ROW_BITS-1:0]     row_data,
  input  logic                    row_erased,
  input  logic                    row_first,
  input  logic [TAP_SET_BITS-1:0] row_tap,
  output logic                    surv_valid,
  output logic [ROW_BITS-1:0]     surv_data,
  output logic                    surv_last,
  output logic                    done_valid,
  output logic [1:0]              done_state
);

  localparam int ROW_INDEX_BITS = 5;

  logic block_start;
  logic sample_valid;
  logic [2:0] phase;
  logic [ROW_INDEX_BITS-1:0] row_index;
  logic sample_erased;
  logic sample_first;
  logic sample_second;
  logic sample_last;
  logic sample_survivor_end;

  logic branch_valid;
  logic branch_first;
  logic branch_erased;
  logic branch_last;
  logic branch_survivor_end;

  logic acs_valid;
  logic acs_first;
  logic acs_last;
  logic acs_survivor_end;

  logic [TAP_SET_BITS-1:TAP_C2_LSB] held_tap;
  logic [3:0][12:0] base;
  logic [3:0][1:0] history;
  logic [3:0][3:0][3:0][4:0] candidate_high;
  logic [3:0][3:0][3:0] candidate_in_range;
  logic [3:0][3:0][2:0] candidate_low;

  assign block_start = row_load & row_first;

  // row sequencing, one step a cycle for eight cycles after each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= row_load | (sample_valid & (phase != 3'd7));
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  clock_gate u_gate_row (
    .clk        (clk),
    .enable     (row_load),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_index <= row_first ? '0 : row_index + 1'b1;
    sample_erased <= row_erased;
  end

  assign sample_first = (row_index == 0) && (phase == 3'd0);
  assign sample_second = (row_index == 0) && (phase == 3'd1);
  assign sample_last = (row_index == ROW_INDEX_BITS'(WINDOW_ROWS - 1)) && (phase == 3'd7);
  assign sample_survivor_end = (row_index >= ROW_INDEX_BITS'(3)) && (phase == 3'd7);

  // step flags follow the step down the pipeline
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      branch_valid <= 1'b0;
      acs_valid <= 1'b0;
    end else begin
      branch_valid <= sample_valid;
      acs_valid <= branch_valid;
    end
  end

  always_ff @(posedge clk) begin
    branch_first <= sample_valid & sample_first;
    branch_erased <= sample_erased;
    branch_last <= sample_last;
    branch_survivor_end <= sample_survivor_end;

    acs_first <= branch_first;
    acs_last <= branch_last;
    acs_survivor_end <= branch_survivor_end;
  end

  // block tap set, here and in the whitening
  clock_gate u_gate_tap (
    .clk        (clk),
    .enable     (block_start),
    .test_enable(scan_en),
    .gated_clk  (tap_clk)
  );

  // c2 and c3 wait here until the block's first step reaches their stage,
  // while the previous block drains with its own taps
  always_ff @(posedge tap_clk) begin
    held_tap <= row_tap[TAP_SET_BITS-1:TAP_C2_LSB];
  end

  npml_engine_whiten u_whiten (
    .clk          (clk),
    .tap_clk      (tap_clk),
    .row_load     (row_load),
    .block_start  (block_start),
    .row_data     (row_data),
    .p1_next      (row_tap[TAP_P1_LSB +: TAP_BITS]),
    .p2_next      (row_tap[TAP_P2_LSB +: TAP_BITS]),
    .sample_erased(sample_erased),
    .c1_next      (row_tap[TAP_C1_LSB +: CONST_BITS]),
    .base         (base)
  );

  npml_engine_branch u_branch (
    .clk               (clk),
    .scan_en           (scan_en),
    .terms_load        (sample_valid & sample_first),
    .c2                (held_tap[TAP_C2_LSB +: CONST_BITS]),
    .c3                (held_tap[TAP_C3_LSB +: CONST_BITS]),
    .base              (base),
    .history           (history),
    .candidate_high    (candidate_high),
    .candidate_in_range(candidate_in_range),
    .candidate_low     (candidate_low)
  );

  npml_engine_acs u_acs (
    .clk               (clk),
    .rst_n             (rst_n),
    .candidate_high    (candidate_high),
    .candidate_in_range(candidate_in_range),
    .candidate_low     (candidate_low),
    .step_first        (acs_first),
    .step_valid        (acs_valid),
    .next_first        (branch_first),
    .next_erased       (branch_erased),
    .history_start     (sample_first | sample_second),
    .history           (history),
    .decisions         (surv_data),
    .end_state         (done_state)
  );

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surv_valid <= 1'b0;
      surv_last <= 1'b0;
    end else begin
      surv_valid <= acs_valid & acs_survivor_end;
      surv_last <= acs_valid & acs_last;
    end
  end

  assign done_valid = surv_last;

endmodule
