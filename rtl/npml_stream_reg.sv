module npml_stream_reg
  import npml_pkg::*;
(
  input  logic                                clk,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sin_sample,
  input  logic                                sin_valid,
  input  logic [SLOT_BITS-1:0]                sin_slot,
  input  logic [TAP_SET_BITS-1:0]             sin_tap,
  input  logic                                sin_rst_n,
  output logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sout_sample,
  output logic                                sout_valid,
  output logic [SLOT_BITS-1:0]                sout_slot,
  output logic [TAP_SET_BITS-1:0]             sout_tap,
  output logic                                sout_rst_n
);

  always_ff @(posedge clk) begin
    sout_sample <= sin_sample;
    sout_valid <= sin_valid;
    sout_slot <= sin_slot;
    sout_tap <= sin_tap;
    sout_rst_n <= sin_rst_n;
  end

endmodule
