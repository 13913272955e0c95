module npml_engine_acs
  import npml_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0][3:0][3:0][4:0] candidate_high,
  input  logic [3:0][3:0][3:0]      candidate_in_range,
  input  logic [3:0][3:0][2:0]      candidate_low,
  input  logic                      step_first,
  input  logic                      step_valid,
  input  logic                      next_first,
  input  logic                      next_erased,
  input  logic                      history_start,
  output logic [3:0][1:0]           history,
  output logic [ROW_BITS-1:0]       decisions,
  output logic [1:0]                end_state
);

  logic [3:0][3:0] pick;
  logic [3:0][9:0] metric;
  logic [3:0][9:0] start_metric;
  logic [3:0][9:0] metric_next;
  logic [3:0][1:0] winner;

  function automatic logic less(input logic [9:0] x, input logic [9:0] y);
    logic signed [9:0] difference;
    difference = x - y;
    return difference < 0;
  endfunction

  function automatic logic difference_bounded(input logic [9:0] x, input logic [9:0] y);
    logic signed [9:0] difference;
    difference = x - y;
    return (difference >= -10'sd480) && (difference <= 10'sd480);
  endfunction

  // every path starts at zero
  for (genvar s = 0; s < 4; s++) begin : g_start
    assign start_metric[s] = step_first ? '0 : metric[s];
  end

  for (genvar a = 0; a < 4; a++) begin : g_new_state
    logic [3:0][7:0] picked;
    logic [3:0][9:0] sum;
    logic [1:0][1:0] final_below;
    logic low_pick;
    logic high_pick;
    logic upper;

    for (genvar s = 0; s < 4; s++) begin : g_old_state
      logic [3:0][7:0] branch_metric;

      for (genvar u = 0; u < 4; u++) begin : g_older
        assign branch_metric[u] = {candidate_high[a][s][u], candidate_low[s][u] & {3{candidate_in_range[a][s][u]}}};
      end

      always_comb begin
        picked[s] = '0;
        for (int u = 0; u < 4; u++) begin
          picked[s] = picked[s] | (branch_metric[u] & {8{pick[s][u]}});
        end
      end

      assign sum[s] = start_metric[s] + 10'(picked[s]);
    end

    // both possible finals are compared beside the first round, to keep a
    // select out of the compare path
    assign low_pick = less(sum[1], sum[0]);
    assign high_pick = less(sum[3], sum[2]);

    for (genvar high = 0; high < 2; high++) begin : g_high
      for (genvar low = 0; low < 2; low++) begin : g_low
        assign final_below[high][low] = less(sum[2 + high], sum[low]);
      end
    end

    assign upper = final_below[high_pick][low_pick];
    assign winner[a] = upper ? {1'b1, high_pick} : {1'b0, low_pick};
    assign metric_next[a] = sum[winner[a]];

    // The modulo compare is exact only while the sums lie within 480 of
    // each other. rst_n serves only this check, which waits until the reset
    // has been high for 20 cycles, so that a random start is never judged.
    for (genvar x = 1; x < 4; x++) begin : g_left
      for (genvar y = 0; y < x; y++) begin : g_right
        // verilator lint_off TICKCOUNT
        always_ff @(posedge clk) begin
          if (rst_n && $past(rst_n, 20) && step_valid) begin
            assert (difference_bounded(sum[x], sum[y]))
              else $error("sums from states %0d and %0d into state %0d differ by more than 480", x, y, a);
          end
        end
        // verilator lint_on TICKCOUNT
      end
    end
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

  // the next step picks by the decision just made, or by 1 at a block start.
  // An erased step picks nothing and adds zero branch metrics.
  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (next_erased) begin
        pick[a] <= '0;
      end else if (next_first) begin
        pick[a] <= 4'b0010;
      end else begin
        pick[a] <= 4'b0001 << winner[a];
      end
    end
  end

  // older decisions, 1 before the block
  always_ff @(posedge clk) begin
    for (int u = 0; u < 4; u++) begin
      history[u] <= history_start ? 2'd1 : winner[u];
    end
  end

  // survivor row, newest step at the top
  always_ff @(posedge clk) begin
    decisions <= {winner, decisions[ROW_BITS-1:8]};
  end

  // end state from the final metrics
  always_comb begin
    logic low_end;
    logic high_end;
    low_end = less(metric[1], metric[0]);
    high_end = less(metric[3], metric[2]);
    if (less(high_end ? metric[3] : metric[2], low_end ? metric[1] : metric[0])) begin
      end_state = {1'b1, high_end};
    end else begin
      end_state = {1'b0, low_end};
    end
  end

endmodule
