module npml_decision_stage
  import npml_pkg::*;
(
  input  logic                      clk,
  input  logic                      west_valid,
  input  logic [2*WORD_SAMPLES-1:0] west_data,
  input  logic                      insert,
  input  logic                      insert_valid,
  input  logic [2*WORD_SAMPLES-1:0] insert_data,
  output logic                      east_valid,
  output logic [2*WORD_SAMPLES-1:0] east_data
);

  always_ff @(posedge clk) begin
    if (insert) begin
      east_valid <= insert_valid;
      east_data <= insert_data;
    end else begin
      east_valid <= west_valid;
      east_data <= west_data;
    end
  end

endmodule
