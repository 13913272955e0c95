module npml_tap_return
  import npml_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    east_valid,
  input  logic [TAP_SET_BITS-1:0] east_tap,
  output logic                    west_valid,
  output logic [TAP_SET_BITS-1:0] west_tap
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= east_valid;
    end
  end

  always_ff @(posedge clk) begin
    west_tap <= east_tap;
  end

endmodule
