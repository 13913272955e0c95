module npml_input_stage
  import npml_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] in_sample,
  input  logic                                in_valid,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0] word_sample,
  output logic                                word_valid,
  output logic                                word_rst_n
);

  logic       core_rst_n;
  logic [2:0] reset_delay;

  reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  // three more stages align the release with the word sampled at the
  // sixth edge after rst_n is first seen high, which becomes slot 0
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[1:0], core_rst_n};
  end

  assign word_rst_n = reset_delay[2];

  always_ff @(posedge clk) begin
    word_sample <= in_sample;
    word_valid <= in_valid;
  end

endmodule
