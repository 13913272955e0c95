module npml_engine_whiten
  import npml_pkg::*;
(
  input  logic                        clk,
  input  logic                        tap_clk,
  input  logic                        row_load,
  input  logic                        block_start,
  input  logic [ROW_BITS-1:0]         row_data,
  input  logic signed [TAP_BITS-1:0]  p1_next,
  input  logic signed [TAP_BITS-1:0]  p2_next,
  input  logic                        sample_erased,
  input  logic signed [CONST_BITS-1:0] c1_next,
  output logic [3:0][12:0]            base
);

  logic [ROW_BITS-1:0] row_samples;
  logic signed [SAMPLE_BITS-1:0] sample;
  logic signed [17:0] p2_product;
  logic signed [18:0] prediction;
  logic signed [TAP_BITS-1:0] p1;
  logic signed [TAP_BITS-1:0] p2;
  logic signed [17:0] scaled_sample;
  logic signed [18:0] prediction_sum;
  logic signed [11:0] z_offset;
  logic signed [CONST_BITS-1:0] c1;
  logic signed [10:0] c1_triple;

  // one sample a cycle from the row
  always_ff @(posedge clk) begin
    if (row_load) begin
      row_samples <= row_data;
    end else begin
      row_samples <= {8'd0, row_samples[ROW_BITS-1:8]};
    end
  end

  assign sample = sample_erased ? '0 : row_samples[7:0];

  // the prediction p1 y(n-1) + p2 y(n-2) is summed one step ahead, and
  // samples before the block enter as zero
  always_ff @(posedge clk) begin
    if (block_start) begin
      p2_product <= '0;
      prediction <= '0;
    end else begin
      p2_product <= p2 * sample;
      prediction <= 19'(p1 * sample) + 19'(p2_product);
    end
  end

  // block taps
  always_ff @(posedge tap_clk) begin
    p1 <= p1_next;
    p2 <= p2_next;
    c1 <= c1_next;
  end

  // 8768 adds the rounding half of z and 68 more units of z, which carry the
  // +4 of the later rounding by 8 and the +8 that centres the square tables
  assign scaled_sample = {sample[SAMPLE_BITS-1], sample, 9'd0};
  assign prediction_sum = 19'(scaled_sample) - prediction + 19'sd8768;

  assign z_offset = 12'(prediction_sum >>> 7);

  assign c1_triple = (11'(c1) <<< 1) + 11'(c1);

  // state terms z + 68 - c1 lambda(s)
  always_ff @(posedge clk) begin
    base[0] <= 13'(z_offset) + 13'(c1_triple);
    base[1] <= 13'(z_offset) + 13'(c1);
    base[2] <= 13'(z_offset) - 13'(c1);
    base[3] <= 13'(z_offset) - 13'(c1_triple);
  end

endmodule
