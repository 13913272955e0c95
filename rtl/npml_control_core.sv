module npml_control_core
  import npml_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cfg_req,
  input  logic [TAP_BITS-1:0] cfg_alpha,
  input  logic [3:0]          cfg_step,
  input  logic                cfg_freeze,
  output logic                cfg_ack,

  output logic [TAP_BITS-1:0] alpha,
  output logic [3:0]          step,
  output logic                freeze,
  output logic                cfg_valid,

  input  logic                snap_req,
  output logic                snap_ack,
  output logic [TAP_BITS-1:0] snap_p1,
  output logic [TAP_BITS-1:0] snap_p2,

  input  logic [TAP_BITS-1:0] tap_p1,
  input  logic [TAP_BITS-1:0] tap_p2
);

  logic cfg_req_sync;
  logic snap_req_sync;
  logic cfg_take;
  logic snap_take;

  sync_2ff u_cfg_req_sync (
    .clk(clk),
    .d  (cfg_req),
    .q  (cfg_req_sync)
  );

  sync_2ff u_snap_req_sync (
    .clk(clk),
    .d  (snap_req),
    .q  (snap_req_sync)
  );

  assign cfg_take = cfg_req_sync != cfg_ack;
  assign snap_take = snap_req_sync != snap_ack;

  // configuration
  // alpha, step and freeze are cleared so that the tap set carries no unknown
  // before the first configuration arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_valid <= 1'b0;
      alpha <= '0;
      step <= '0;
      freeze <= 1'b0;
    end else if (cfg_take) begin
      cfg_ack <= cfg_req_sync;
      cfg_valid <= 1'b1;
      alpha <= cfg_alpha;
      step <= cfg_step;
      freeze <= cfg_freeze;
    end
  end

  // tap snapshot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= snap_req_sync;
    end
  end

  logic snap_clk;

  clock_gate u_gate_snap (
    .clk        (clk),
    .enable     (rst_n && snap_take),
    .test_enable(scan_en),
    .gated_clk  (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_p1 <= tap_p1;
    snap_p2 <= tap_p2;
  end

endmodule
