module npml_feeder
  import npml_pkg::*;
(
  input  logic                                clk,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] word_sample,
  input  logic                                word_valid,
  input  logic                                word_rst_n,
  input  logic                                tap_valid,
  input  logic [TAP_SET_BITS-1:0]             tap_set,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sin_sample,
  output logic                                sin_valid,
  output logic [SLOT_BITS-1:0]                sin_slot,
  output logic [TAP_SET_BITS-1:0]             sin_tap,
  output logic                                sin_rst_n
);

  logic [SLOT_BITS-1:0] slot_next;
  logic                 block_start;
  logic                 accept;
  logic                 accepted;

  // the adaptation's 12 cycles and the eight return stages make up the
  // whole tap loop, so the feeder adds no delay of its own
  if (TAP_DELAY != LATENCY + 20) begin : g_tap_loop
    $error("TAP_DELAY %0d differs from the tap loop of %0d cycles", TAP_DELAY, LATENCY + 20);
  end

  // slot numbering
  always_comb begin
    if (!sin_rst_n || sin_slot == SLOT_BITS'(PERIOD - 1)) begin
      slot_next = '0;
    end else begin
      slot_next = sin_slot + 1'b1;
    end
  end

  // acceptance waits for a block start after the first tap set, because a
  // block keeps the tap set of its first payload word
  assign block_start = (slot_next % SLOT_BITS'(WORDS)) == '0;
  assign accept = accepted || (tap_valid && block_start);

  always_ff @(posedge clk) begin
    if (!word_rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  // stream into the first tile
  always_ff @(posedge clk) begin
    sin_rst_n <= word_rst_n;
    sin_slot <= slot_next;
    sin_valid <= word_valid && accept;
    sin_tap <= tap_set;
    if (word_valid && accept) begin
      sin_sample <= word_sample;
    end else begin
      sin_sample <= '0;
    end
  end

endmodule
