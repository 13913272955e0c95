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

  // a tap set leaves the adaptation 12 cycles after the decision word of its
  // latest update and then passes eight return stages. These stages and
  // sin_tap make up the rest of the adaptation loop.
  localparam int ADAPTATION_CYCLES = 12;
  localparam int RETURN_STAGES = 8;
  localparam int TAP_STAGES = TAP_DELAY - LATENCY - ADAPTATION_CYCLES - RETURN_STAGES;

  logic                    tap_delay_valid [TAP_STAGES];
  logic [TAP_SET_BITS-1:0] tap_delay_set [TAP_STAGES];
  logic [SLOT_BITS-1:0]    slot_next;
  logic                    block_start;
  logic                    accept;
  logic                    accepted;

  // tap delay
  always_ff @(posedge clk) begin
    if (!word_rst_n) begin
      for (int stage = 0; stage < TAP_STAGES; stage++) begin
        tap_delay_valid[stage] <= 1'b0;
      end
    end else begin
      tap_delay_valid[0] <= tap_valid;
      for (int stage = 1; stage < TAP_STAGES; stage++) begin
        tap_delay_valid[stage] <= tap_delay_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tap_delay_set[0] <= tap_set;
    for (int stage = 1; stage < TAP_STAGES; stage++) begin
      tap_delay_set[stage] <= tap_delay_set[stage-1];
    end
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
  assign accept = accepted || (tap_delay_valid[TAP_STAGES-1] && block_start);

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
    sin_tap <= tap_delay_set[TAP_STAGES-1];
    if (word_valid && accept) begin
      sin_sample <= word_sample;
    end else begin
      sin_sample <= '0;
    end
  end

endmodule
