module npml_engine_branch
  import npml_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          terms_load,
  input  logic signed [CONST_BITS-1:0]  c2,
  input  logic signed [CONST_BITS-1:0]  c3,
  input  logic [3:0][12:0]              base,
  input  logic [3:0][1:0]               history,
  output logic [3:0][3:0][3:0][4:0]     candidate_high,
  output logic [3:0][3:0][3:0]          candidate_in_range,
  output logic [3:0][3:0][2:0]          candidate_low
);

  localparam logic [5:0] QUARTER_SQUARE [16] = '{
    6'd0,  6'd0,  6'd1,  6'd2,  6'd4,  6'd6,  6'd9,  6'd12,
    6'd16, 6'd20, 6'd25, 6'd30, 6'd36, 6'd42, 6'd49, 6'd56
  };

  logic signed [11:0] c2_triple;
  logic signed [11:0] c3_triple;
  logic [3:0][11:0] c3_term;
  logic [1:0][3:0][11:0] survivor_term;
  logic [3:0][11:0] offset;
  logic survivor_term_clk;

  // survivor terms c2 lambda(u) + c3 lambda(v) for u = 0 and 1
  assign c2_triple = (12'(c2) <<< 1) + 12'(c2);
  assign c3_triple = (12'(c3) <<< 1) + 12'(c3);
  assign c3_term[0] = -c3_triple;
  assign c3_term[1] = -12'(c3);
  assign c3_term[2] = 12'(c3);
  assign c3_term[3] = c3_triple;

  clock_gate u_gate_survivor_term (
    .clk        (clk),
    .enable     (terms_load),
    .test_enable(scan_en),
    .gated_clk  (survivor_term_clk)
  );

  always_ff @(posedge survivor_term_clk) begin
    for (int v = 0; v < 4; v++) begin
      survivor_term[0][v] <= c3_term[v] - c2_triple;
      survivor_term[1][v] <= c3_term[v] - 12'(c2);
    end
  end

  // only u = 0 and 1 are stored, because lambda(3 - i) = -lambda(i), so
  // u = 3 - i adds the term of u = i taken at 3 - v
  assign offset[0] = survivor_term[0][history[0]];
  assign offset[1] = survivor_term[1][history[1]];
  assign offset[2] = survivor_term[1][~history[2]];
  assign offset[3] = survivor_term[0][~history[3]];

  for (genvar s = 0; s < 4; s++) begin : g_state
    for (genvar u = 0; u < 4; u++) begin : g_older
      logic signed [12:0] difference;
      logic signed [9:0] scaled;
      logic signed [5:0] level;
      logic [3:0] fraction;
      logic [5:0] fraction_square;
      logic [3:0][4:0] square_high;
      logic [2:0] low_stored;

      // rnd(E / 8) + 8 without the symbol term, whose +4 and +8 come in with
      // the state term
      if (u < 2) begin : g_subtract
        assign difference = signed'(base[s]) - 13'(signed'(offset[u]));
      end else begin : g_add
        assign difference = signed'(base[s]) + 13'(signed'(offset[u]));
      end

      assign scaled = 10'(difference >>> 3);
      assign level = scaled[9:4];
      assign fraction = scaled[3:0];

      // d = 16 j + fraction with j = level + 1 - a, and floor(d^2 / 4) is
      // 64 j^2 + 8 j fraction + floor(fraction^2 / 4), so the four symbols
      // share three low bits and differ in five high bits. d = -32 is
      // clamped to -31, which gives 30 at j = -2.
      assign fraction_square = QUARTER_SQUARE[fraction];
      assign square_high[0] = (fraction == 4'd0) ? 5'd30 : 5'(fraction_square[5:3]) - {fraction, 1'b0};
      assign square_high[1] = 5'd8 - 5'(fraction) + 5'(fraction_square[5:3]);
      assign square_high[2] = 5'(fraction_square[5:3]);
      assign square_high[3] = 5'd8 + 5'(fraction) + 5'(fraction_square[5:3]);

      // the flip-flops hold every candidate inverted, because the kit's
      // flip-flop has only an inverted output and the flow keeps polarity
      always_ff @(posedge clk) begin
        low_stored <= ~fraction_square[2:0];
      end

      assign candidate_low[s][u] = ~low_stored;

      // symbol a saturates to 240 outside j = -2 .. 1, where the high bits
      // give 30 and the low bits are cleared
      for (genvar a = 0; a < 4; a++) begin : g_symbol
        logic signed [6:0] index;
        logic in_range;
        logic [4:0] high;
        logic [4:0] high_stored;
        logic in_range_stored;

        assign index = 7'(level) + 7'(3 - a);
        assign in_range = (index >= 0) && (index <= 3);
        assign high = in_range ? square_high[index[1:0]] : 5'd30;

        always_ff @(posedge clk) begin
          high_stored <= ~high;
          in_range_stored <= ~in_range;
        end

        assign candidate_high[a][s][u] = ~high_stored;
        assign candidate_in_range[a][s][u] = ~in_range_stored;
      end
    end
  end

endmodule
