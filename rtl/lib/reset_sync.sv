module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] reset_stage;
  logic [1:0] reset_hold;

  // assertion is asynchronous only here, so no scan flop needs a reset pin
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      reset_stage <= 2'b00;
    end else begin
      reset_stage <= {reset_stage[0], 1'b1};
    end
  end

  // two plain stages make assertion synchronous as well
  always_ff @(posedge clk) begin
    reset_hold <= {reset_hold[0], reset_stage[1]};
  end

  assign rst_n_out = reset_hold[1];

endmodule
