module npml_adaptation
  import npml_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [SAMPLE_BITS*WORD_SAMPLES-1:0]  stream_sample,
  input  logic                                 stream_valid,
  input  logic [SLOT_BITS-1:0]                 stream_slot,
  input  logic [2*WORD_SAMPLES-1:0]            dec_data,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                                 dec_valid,

  input  logic [TAP_BITS-1:0]                  alpha,
  input  logic [3:0]                           step,
  input  logic                                 freeze,
  input  logic                                 cfg_valid,

  output logic [TAP_SET_BITS-1:0]              tap_set,
  output logic                                 tap_valid,
  output logic [TAP_BITS-1:0]                  tap_p1,
  output logic [TAP_BITS-1:0]                  tap_p2
);

  // One entry is written every eight slots and must still be present when
  // the decisions of its word are registered, LATENCY - 8 cycles later.
  localparam int DELAY_ENTRIES = (LATENCY - 8) / 8;
  localparam int HELD_BITS = 3 * SAMPLE_BITS;
  localparam int HELD_LSB = (WORD_SAMPLES - 3) * SAMPLE_BITS;
  localparam int DECISION_LSB = 2 * (WORD_SAMPLES - 4);

  function automatic logic signed [10:0] symbol_error(
    input logic [SAMPLE_BITS-1:0] sample,
    input logic [1:0]             symbol,
    input logic signed [8:0]      alpha_part
  );
    logic signed [9:0]  scaled;
    logic signed [10:0] level_part;
    scaled = signed'({sample, 2'b00});
    case (symbol)
      2'b00:   level_part = 11'sd192;
      2'b01:   level_part = 11'sd64;
      2'b11:   level_part = -11'sd64;
      default: level_part = -11'sd192;
    endcase
    return 11'(scaled) + level_part + 11'(alpha_part);
  endfunction

  function automatic logic signed [8:0] round_eighth(input logic signed [10:0] value);
    return 9'((12'(value) + 12'sd4) >>> 3);
  endfunction

  logic signed [TAP_BITS-1:0] p1;
  logic signed [TAP_BITS-1:0] p2;
  logic signed [TAP_BITS-1:0] alpha_signed;

  assign alpha_signed = signed'(alpha);
  assign tap_p1 = p1;
  assign tap_p2 = p2;

  // slot phase
  logic capture;
  logic capture_next;

  assign capture_next = stream_slot[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    capture <= capture_next;
  end

  // samples 45 to 47 of every eighth word
  logic [HELD_BITS-1:0] held [DELAY_ENTRIES];
  logic                 capture_clk;

  clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held[0] <= stream_sample[HELD_LSB +: HELD_BITS];
    for (int i = 1; i < DELAY_ENTRIES; i++) begin
      held[i] <= held[i-1];
    end
  end

  // decisions 44 to 47
  logic [7:0] decisions;
  logic       decisions_valid;

  always_ff @(posedge clk) begin
    decisions <= dec_data[DECISION_LSB +: 8];
    decisions_valid <= dec_valid;
  end

  // alpha terms by gray code
  // each entry is -rnd(alpha x / 8), formed as (3 - alpha x) >>> 3
  logic signed [11:0] alpha_triple;
  logic signed [8:0]  alpha_term [4];

  assign alpha_triple = 12'(alpha_signed) + (12'(alpha_signed) <<< 1);

  always_ff @(posedge clk) begin
    alpha_term[2'b00] <= 9'((12'sd3 + alpha_triple) >>> 3);
    alpha_term[2'b01] <= 9'((12'sd3 + 12'(alpha_signed)) >>> 3);
    alpha_term[2'b11] <= 9'((12'sd3 - 12'(alpha_signed)) >>> 3);
    alpha_term[2'b10] <= 9'((12'sd3 - alpha_triple) >>> 3);
  end

  // symbol errors, held for the eight cycles of an update
  logic signed [10:0] error45;
  logic signed [10:0] error46;
  logic signed [10:0] error47;
  logic [HELD_BITS-1:0] oldest;

  assign oldest = held[DELAY_ENTRIES-1];

  always_ff @(posedge capture_clk) begin
    error45 <= symbol_error(oldest[7:0], decisions[3:2], alpha_term[decisions[1:0]]);
    error46 <= symbol_error(oldest[15:8], decisions[5:4], alpha_term[decisions[3:2]]);
    error47 <= symbol_error(oldest[23:16], decisions[7:6], alpha_term[decisions[5:4]]);
  end

  // update window
  logic update_start;
  logic update_pending;
  logic tap_write;

  assign update_start = capture && decisions_valid && cfg_valid && !freeze;
  assign tap_write = update_pending && capture_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else if (capture) begin
      update_pending <= update_start;
    end else if (capture_next) begin
      update_pending <= 1'b0;
    end
  end

  // The stages below load every cycle. Their inputs (the errors and the taps)
  // change only at the start and end of an update, so the value in each stage
  // is settled by the time the next stage needs it.

  // prediction products
  logic signed [20:0] predict1;
  logic signed [20:0] predict2;

  always_ff @(posedge clk) begin
    predict1 <= p1 * error46;
    predict2 <= p2 * error45;
  end

  // prediction, half up
  logic signed [12:0] prediction;

  always_ff @(posedge clk) begin
    prediction <= 13'((22'(predict1) + 22'(predict2) + 22'sd256) >>> 9);
  end

  // whitened error
  logic signed [12:0] whitened;

  always_ff @(posedge clk) begin
    whitened <= 13'(error47) - prediction;
  end

  // gradient partial products
  logic signed [4:0]  error46_high;
  logic signed [6:0]  error46_low;
  logic signed [4:0]  error45_high;
  logic signed [6:0]  error45_low;
  logic signed [17:0] gradient1_high;
  logic signed [19:0] gradient1_low;
  logic signed [17:0] gradient2_high;
  logic signed [19:0] gradient2_low;

  assign error46_high = error46[10:6];
  assign error46_low = signed'({1'b0, error46[5:0]});
  assign error45_high = error45[10:6];
  assign error45_low = signed'({1'b0, error45[5:0]});

  always_ff @(posedge clk) begin
    gradient1_high <= whitened * error46_high;
    gradient1_low <= whitened * error46_low;
    gradient2_high <= whitened * error45_high;
    gradient2_low <= whitened * error45_low;
  end

  // gradients over 16
  logic signed [19:0] gradient1;
  logic signed [19:0] gradient2;

  always_ff @(posedge clk) begin
    gradient1 <= 20'(((24'(gradient1_high) <<< 6) + 24'(gradient1_low)) >>> 4);
    gradient2 <= 20'(((24'(gradient2_high) <<< 6) + 24'(gradient2_low)) >>> 4);
  end

  // step scaling
  // The shift is by 19 - STEP, one bit short, so that the half-up rounding
  // becomes a carry-in of the tap adder. A step beyond 12 bits saturates the
  // tap whatever its value, so only 12 bits and two flags go on to the adder.
  logic signed [19:0] shifted1;
  logic signed [19:0] shifted2;
  logic signed [11:0] scaled1;
  logic signed [11:0] scaled2;
  logic above1;
  logic below1;
  logic above2;
  logic below2;

  assign shifted1 = gradient1 >>> ~step;
  assign shifted2 = gradient2 >>> ~step;

  always_ff @(posedge clk) begin
    scaled1 <= shifted1[11:0];
    above1 <= shifted1 > 20'sd2047;
    below1 <= shifted1 < -20'sd2048;
    scaled2 <= shifted2[11:0];
    above2 <= shifted2 > 20'sd2047;
    below2 <= shifted2 < -20'sd2048;
  end

  // tap update
  logic signed [12:0] tap_sum1;
  logic signed [12:0] tap_sum2;

  assign tap_sum1 = (13'(p1) <<< 1) + 13'(scaled1) + 13'sd1;
  assign tap_sum2 = (13'(p2) <<< 1) + 13'(scaled2) + 13'sd1;

  function automatic logic signed [TAP_BITS-1:0] saturate(
    input logic signed [12:0] sum,
    input logic               above,
    input logic               below
  );
    logic signed [11:0] value;
    value = 12'(sum >>> 1);
    if (above) begin
      return 10'sd511;
    end
    if (below) begin
      return -10'sd512;
    end
    if (value > 12'sd511) begin
      return 10'sd511;
    end
    if (value < -12'sd512) begin
      return -10'sd512;
    end
    return value[TAP_BITS-1:0];
  endfunction

  logic taps_clk;

  clock_gate u_gate_taps (
    .clk        (clk),
    .enable     (!rst_n || tap_write),
    .test_enable(scan_en),
    .gated_clk  (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    if (!rst_n) begin
      p1 <= '0;
      p2 <= '0;
    end else begin
      p1 <= saturate(tap_sum1, above1, below1);
      p2 <= saturate(tap_sum2, above2, below2);
    end
  end

  // tap set products
  logic signed [19:0] alpha_p1;
  logic signed [19:0] alpha_p2;
  logic signed [10:0] form_q1;
  logic signed [TAP_BITS-1:0] form_p1;
  logic signed [TAP_BITS-1:0] form_p2;
  logic form_valid;

  always_ff @(posedge clk) begin
    alpha_p1 <= alpha_signed * p1;
    alpha_p2 <= alpha_signed * p2;
    form_q1 <= 11'(alpha_signed) - 11'(p1);
    form_p1 <= p1;
    form_p2 <= p2;
  end

  // predictor constants
  // -rnd(v / 512) is formed as (255 - v) >>> 9
  logic signed [10:0] form_q2;
  logic signed [10:0] form_q3;
  logic signed [8:0]  form_c1;
  logic signed [TAP_BITS-1:0] round_p1;
  logic signed [TAP_BITS-1:0] round_p2;
  logic round_valid;

  always_ff @(posedge clk) begin
    form_q2 <= 11'((20'sd255 - alpha_p1) >>> 9) - 11'(form_p2);
    form_q3 <= 11'((20'sd255 - alpha_p2) >>> 9);
    form_c1 <= round_eighth(form_q1);
    round_p1 <= form_p1;
    round_p2 <= form_p2;
  end

  // tap set
  always_ff @(posedge clk) begin
    tap_set <= {round_eighth(form_q3), round_eighth(form_q2), form_c1, round_p2, round_p1};
  end

  // tap set valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
      round_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      form_valid <= cfg_valid;
      round_valid <= form_valid;
      tap_valid <= round_valid;
    end
  end

  // the taps are written exactly seven cycles after each update starts
  // The check waits until the reset has been high for 20 cycles. Before the
  // reset wave arrives rst_n itself is unknown or random, and a disable
  // condition that is unknown does not disable.
  // verilator lint_off TICKCOUNT
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 20)) begin
      assert (tap_write == $past(update_start, 7));
    end
  end
  // verilator lint_on TICKCOUNT

endmodule
