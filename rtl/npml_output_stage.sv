module npml_output_stage
  import npml_pkg::*;
(
  input  logic                      clk,
  input  logic                      stream_rst_n,
  input  logic                      bus_valid,
  input  logic [2*WORD_SAMPLES-1:0] bus_data,
  output logic                      east_rst_n,
  output logic                      out_valid,
  output logic [2*WORD_SAMPLES-1:0] out_decision
);

  always_ff @(posedge clk) begin
    east_rst_n <= stream_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!east_rst_n) begin
      out_valid <= 1'b0;
      out_decision <= '0;
    end else begin
      out_valid <= bus_valid;
      out_decision <= bus_data;
    end
  end

endmodule
