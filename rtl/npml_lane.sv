module npml_lane
  import npml_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] in_sample,
  input  logic                                in_valid,
  input  logic [LANE_CHAINS-1:0]              scan_in,
  output logic [2*WORD_SAMPLES-1:0]           out_decision,
  output logic                                out_valid,
  input  logic                                pclk,
  input  logic                                presetn,
  input  logic [11:0]                         paddr,
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [31:0]                         pwdata,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,
  input  logic                                scan_en,
  output logic [LANE_CHAINS-1:0]              scan_out
);

  localparam int SAMPLE_WIDTH = WORD_SAMPLES * SAMPLE_BITS;
  localparam int DECISION_WIDTH = 2 * WORD_SAMPLES;
  localparam int TILES = 8;

  // input and feeder
  logic [SAMPLE_WIDTH-1:0]   word_sample;
  logic                      word_valid;
  logic                      word_rst_n;

  // stream, entry k feeds u_tile<k> and entry 8 leaves u_tile7
  logic [SAMPLE_WIDTH-1:0]   stream_sample [TILES+1];
  logic [TILES:0]            stream_valid;
  logic [SLOT_BITS-1:0]      stream_slot [TILES+1];
  logic [TAP_SET_BITS-1:0]   stream_tap [TILES+1];
  logic [TILES:0]            stream_rst_n;
  logic [TILE_CHAINS-1:0]    chain [TILES+1];

  // macro ports
  logic [ADDR_BITS-1:0]      swin0_waddr [TILES];
  logic [TILES-1:0]          swin0_wen;
  logic [ROW_BITS-1:0]       swin0_wdata [TILES];
  logic [ADDR_BITS-1:0]      swin0_raddr [TILES];
  logic [TILES-1:0]          swin0_ren;
  logic [ROW_BITS-1:0]       swin0_rdata [TILES];
  logic [ADDR_BITS-1:0]      swin1_waddr [TILES];
  logic [TILES-1:0]          swin1_wen;
  logic [ROW_BITS-1:0]       swin1_wdata [TILES];
  logic [ADDR_BITS-1:0]      swin1_raddr [TILES];
  logic [TILES-1:0]          swin1_ren;
  logic [ROW_BITS-1:0]       swin1_rdata [TILES];
  logic [ADDR_BITS-1:0]      surv0_waddr [TILES];
  logic [TILES-1:0]          surv0_wen;
  logic [ROW_BITS-1:0]       surv0_wdata [TILES];
  logic [ADDR_BITS-1:0]      surv1_waddr [TILES];
  logic [TILES-1:0]          surv1_wen;
  logic [ROW_BITS-1:0]       surv1_wdata [TILES];

  // block-done notices
  logic [TILES-1:0]          tb_valid;
  logic [ENGINE_BITS-1:0]    tb_engine [TILES];
  logic [1:0]                tb_state [TILES];
  logic [SLOT_BITS-1:0]      tb_slot [TILES];
  logic [2:0]                tb_word_valid [TILES];

  // decision bus, entry k enters the stage at position k
  logic [TILES:0]            bus_valid;
  logic [DECISION_WIDTH-1:0] bus_data [TILES+1];

  // tap return, entry k leaves the stage at position k
  logic [TILES:0]            return_valid;
  logic [TAP_SET_BITS-1:0]   return_tap [TILES+1];

  // east end
  logic                      east_rst_n;
  logic                      cfg_req;
  logic [TAP_BITS-1:0]       cfg_alpha;
  logic [3:0]                cfg_step;
  logic                      cfg_freeze;
  logic                      cfg_ack;
  logic                      snap_req;
  logic                      snap_ack;
  logic [TAP_BITS-1:0]       snap_p1;
  logic [TAP_BITS-1:0]       snap_p2;
  logic [TAP_BITS-1:0]       alpha;
  logic [3:0]                step;
  logic                      freeze;
  logic                      cfg_valid;
  logic [TAP_BITS-1:0]       tap_p1;
  logic [TAP_BITS-1:0]       tap_p2;

  npml_input_stage u_input_stage (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_sample  (in_sample),
    .in_valid   (in_valid),
    .word_sample(word_sample),
    .word_valid (word_valid),
    .word_rst_n (word_rst_n)
  );

  npml_feeder u_feeder (
    .clk        (clk),
    .word_sample(word_sample),
    .word_valid (word_valid),
    .word_rst_n (word_rst_n),
    .tap_valid  (return_valid[0]),
    .tap_set    (return_tap[0]),
    .sin_sample (stream_sample[0]),
    .sin_valid  (stream_valid[0]),
    .sin_slot   (stream_slot[0]),
    .sin_tap    (stream_tap[0]),
    .sin_rst_n  (stream_rst_n[0])
  );

  // tiles, west to east
  npml_tile u_tile0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd0),
    .sin_sample   (stream_sample[0]),
    .sin_valid    (stream_valid[0]),
    .sin_slot     (stream_slot[0]),
    .sin_tap      (stream_tap[0]),
    .sin_rst_n    (stream_rst_n[0]),
    .scan_in      (chain[0]),
    .sout_sample  (stream_sample[1]),
    .sout_valid   (stream_valid[1]),
    .sout_slot    (stream_slot[1]),
    .sout_tap     (stream_tap[1]),
    .sout_rst_n   (stream_rst_n[1]),
    .scan_out     (chain[1]),
    .swin0_waddr  (swin0_waddr[0]),
    .swin0_wen    (swin0_wen[0]),
    .swin0_wdata  (swin0_wdata[0]),
    .swin0_raddr  (swin0_raddr[0]),
    .swin0_ren    (swin0_ren[0]),
    .swin0_rdata  (swin0_rdata[0]),
    .swin1_waddr  (swin1_waddr[0]),
    .swin1_wen    (swin1_wen[0]),
    .swin1_wdata  (swin1_wdata[0]),
    .swin1_raddr  (swin1_raddr[0]),
    .swin1_ren    (swin1_ren[0]),
    .swin1_rdata  (swin1_rdata[0]),
    .surv0_waddr  (surv0_waddr[0]),
    .surv0_wen    (surv0_wen[0]),
    .surv0_wdata  (surv0_wdata[0]),
    .surv1_waddr  (surv1_waddr[0]),
    .surv1_wen    (surv1_wen[0]),
    .surv1_wdata  (surv1_wdata[0]),
    .tb_valid     (tb_valid[0]),
    .tb_engine    (tb_engine[0]),
    .tb_state     (tb_state[0]),
    .tb_slot      (tb_slot[0]),
    .tb_word_valid(tb_word_valid[0])
  );

  npml_tile u_tile1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd1),
    .sin_sample   (stream_sample[1]),
    .sin_valid    (stream_valid[1]),
    .sin_slot     (stream_slot[1]),
    .sin_tap      (stream_tap[1]),
    .sin_rst_n    (stream_rst_n[1]),
    .scan_in      (chain[1]),
    .sout_sample  (stream_sample[2]),
    .sout_valid   (stream_valid[2]),
    .sout_slot    (stream_slot[2]),
    .sout_tap     (stream_tap[2]),
    .sout_rst_n   (stream_rst_n[2]),
    .scan_out     (chain[2]),
    .swin0_waddr  (swin0_waddr[1]),
    .swin0_wen    (swin0_wen[1]),
    .swin0_wdata  (swin0_wdata[1]),
    .swin0_raddr  (swin0_raddr[1]),
    .swin0_ren    (swin0_ren[1]),
    .swin0_rdata  (swin0_rdata[1]),
    .swin1_waddr  (swin1_waddr[1]),
    .swin1_wen    (swin1_wen[1]),
    .swin1_wdata  (swin1_wdata[1]),
    .swin1_raddr  (swin1_raddr[1]),
    .swin1_ren    (swin1_ren[1]),
    .swin1_rdata  (swin1_rdata[1]),
    .surv0_waddr  (surv0_waddr[1]),
    .surv0_wen    (surv0_wen[1]),
    .surv0_wdata  (surv0_wdata[1]),
    .surv1_waddr  (surv1_waddr[1]),
    .surv1_wen    (surv1_wen[1]),
    .surv1_wdata  (surv1_wdata[1]),
    .tb_valid     (tb_valid[1]),
    .tb_engine    (tb_engine[1]),
    .tb_state     (tb_state[1]),
    .tb_slot      (tb_slot[1]),
    .tb_word_valid(tb_word_valid[1])
  );

  npml_tile u_tile2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd2),
    .sin_sample   (stream_sample[2]),
    .sin_valid    (stream_valid[2]),
    .sin_slot     (stream_slot[2]),
    .sin_tap      (stream_tap[2]),
    .sin_rst_n    (stream_rst_n[2]),
    .scan_in      (chain[2]),
    .sout_sample  (stream_sample[3]),
    .sout_valid   (stream_valid[3]),
    .sout_slot    (stream_slot[3]),
    .sout_tap     (stream_tap[3]),
    .sout_rst_n   (stream_rst_n[3]),
    .scan_out     (chain[3]),
    .swin0_waddr  (swin0_waddr[2]),
    .swin0_wen    (swin0_wen[2]),
    .swin0_wdata  (swin0_wdata[2]),
    .swin0_raddr  (swin0_raddr[2]),
    .swin0_ren    (swin0_ren[2]),
    .swin0_rdata  (swin0_rdata[2]),
    .swin1_waddr  (swin1_waddr[2]),
    .swin1_wen    (swin1_wen[2]),
    .swin1_wdata  (swin1_wdata[2]),
    .swin1_raddr  (swin1_raddr[2]),
    .swin1_ren    (swin1_ren[2]),
    .swin1_rdata  (swin1_rdata[2]),
    .surv0_waddr  (surv0_waddr[2]),
    .surv0_wen    (surv0_wen[2]),
    .surv0_wdata  (surv0_wdata[2]),
    .surv1_waddr  (surv1_waddr[2]),
    .surv1_wen    (surv1_wen[2]),
    .surv1_wdata  (surv1_wdata[2]),
    .tb_valid     (tb_valid[2]),
    .tb_engine    (tb_engine[2]),
    .tb_state     (tb_state[2]),
    .tb_slot      (tb_slot[2]),
    .tb_word_valid(tb_word_valid[2])
  );

  npml_tile u_tile3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd3),
    .sin_sample   (stream_sample[3]),
    .sin_valid    (stream_valid[3]),
    .sin_slot     (stream_slot[3]),
    .sin_tap      (stream_tap[3]),
    .sin_rst_n    (stream_rst_n[3]),
    .scan_in      (chain[3]),
    .sout_sample  (stream_sample[4]),
    .sout_valid   (stream_valid[4]),
    .sout_slot    (stream_slot[4]),
    .sout_tap     (stream_tap[4]),
    .sout_rst_n   (stream_rst_n[4]),
    .scan_out     (chain[4]),
    .swin0_waddr  (swin0_waddr[3]),
    .swin0_wen    (swin0_wen[3]),
    .swin0_wdata  (swin0_wdata[3]),
    .swin0_raddr  (swin0_raddr[3]),
    .swin0_ren    (swin0_ren[3]),
    .swin0_rdata  (swin0_rdata[3]),
    .swin1_waddr  (swin1_waddr[3]),
    .swin1_wen    (swin1_wen[3]),
    .swin1_wdata  (swin1_wdata[3]),
    .swin1_raddr  (swin1_raddr[3]),
    .swin1_ren    (swin1_ren[3]),
    .swin1_rdata  (swin1_rdata[3]),
    .surv0_waddr  (surv0_waddr[3]),
    .surv0_wen    (surv0_wen[3]),
    .surv0_wdata  (surv0_wdata[3]),
    .surv1_waddr  (surv1_waddr[3]),
    .surv1_wen    (surv1_wen[3]),
    .surv1_wdata  (surv1_wdata[3]),
    .tb_valid     (tb_valid[3]),
    .tb_engine    (tb_engine[3]),
    .tb_state     (tb_state[3]),
    .tb_slot      (tb_slot[3]),
    .tb_word_valid(tb_word_valid[3])
  );

  npml_tile u_tile4 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd4),
    .sin_sample   (stream_sample[4]),
    .sin_valid    (stream_valid[4]),
    .sin_slot     (stream_slot[4]),
    .sin_tap      (stream_tap[4]),
    .sin_rst_n    (stream_rst_n[4]),
    .scan_in      (chain[4]),
    .sout_sample  (stream_sample[5]),
    .sout_valid   (stream_valid[5]),
    .sout_slot    (stream_slot[5]),
    .sout_tap     (stream_tap[5]),
    .sout_rst_n   (stream_rst_n[5]),
    .scan_out     (chain[5]),
    .swin0_waddr  (swin0_waddr[4]),
    .swin0_wen    (swin0_wen[4]),
    .swin0_wdata  (swin0_wdata[4]),
    .swin0_raddr  (swin0_raddr[4]),
    .swin0_ren    (swin0_ren[4]),
    .swin0_rdata  (swin0_rdata[4]),
    .swin1_waddr  (swin1_waddr[4]),
    .swin1_wen    (swin1_wen[4]),
    .swin1_wdata  (swin1_wdata[4]),
    .swin1_raddr  (swin1_raddr[4]),
    .swin1_ren    (swin1_ren[4]),
    .swin1_rdata  (swin1_rdata[4]),
    .surv0_waddr  (surv0_waddr[4]),
    .surv0_wen    (surv0_wen[4]),
    .surv0_wdata  (surv0_wdata[4]),
    .surv1_waddr  (surv1_waddr[4]),
    .surv1_wen    (surv1_wen[4]),
    .surv1_wdata  (surv1_wdata[4]),
    .tb_valid     (tb_valid[4]),
    .tb_engine    (tb_engine[4]),
    .tb_state     (tb_state[4]),
    .tb_slot      (tb_slot[4]),
    .tb_word_valid(tb_word_valid[4])
  );

  npml_tile u_tile5 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd5),
    .sin_sample   (stream_sample[5]),
    .sin_valid    (stream_valid[5]),
    .sin_slot     (stream_slot[5]),
    .sin_tap      (stream_tap[5]),
    .sin_rst_n    (stream_rst_n[5]),
    .scan_in      (chain[5]),
    .sout_sample  (stream_sample[6]),
    .sout_valid   (stream_valid[6]),
    .sout_slot    (stream_slot[6]),
    .sout_tap     (stream_tap[6]),
    .sout_rst_n   (stream_rst_n[6]),
    .scan_out     (chain[6]),
    .swin0_waddr  (swin0_waddr[5]),
    .swin0_wen    (swin0_wen[5]),
    .swin0_wdata  (swin0_wdata[5]),
    .swin0_raddr  (swin0_raddr[5]),
    .swin0_ren    (swin0_ren[5]),
    .swin0_rdata  (swin0_rdata[5]),
    .swin1_waddr  (swin1_waddr[5]),
    .swin1_wen    (swin1_wen[5]),
    .swin1_wdata  (swin1_wdata[5]),
    .swin1_raddr  (swin1_raddr[5]),
    .swin1_ren    (swin1_ren[5]),
    .swin1_rdata  (swin1_rdata[5]),
    .surv0_waddr  (surv0_waddr[5]),
    .surv0_wen    (surv0_wen[5]),
    .surv0_wdata  (surv0_wdata[5]),
    .surv1_waddr  (surv1_waddr[5]),
    .surv1_wen    (surv1_wen[5]),
    .surv1_wdata  (surv1_wdata[5]),
    .tb_valid     (tb_valid[5]),
    .tb_engine    (tb_engine[5]),
    .tb_state     (tb_state[5]),
    .tb_slot      (tb_slot[5]),
    .tb_word_valid(tb_word_valid[5])
  );

  npml_tile u_tile6 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd6),
    .sin_sample   (stream_sample[6]),
    .sin_valid    (stream_valid[6]),
    .sin_slot     (stream_slot[6]),
    .sin_tap      (stream_tap[6]),
    .sin_rst_n    (stream_rst_n[6]),
    .scan_in      (chain[6]),
    .sout_sample  (stream_sample[7]),
    .sout_valid   (stream_valid[7]),
    .sout_slot    (stream_slot[7]),
    .sout_tap     (stream_tap[7]),
    .sout_rst_n   (stream_rst_n[7]),
    .scan_out     (chain[7]),
    .swin0_waddr  (swin0_waddr[6]),
    .swin0_wen    (swin0_wen[6]),
    .swin0_wdata  (swin0_wdata[6]),
    .swin0_raddr  (swin0_raddr[6]),
    .swin0_ren    (swin0_ren[6]),
    .swin0_rdata  (swin0_rdata[6]),
    .swin1_waddr  (swin1_waddr[6]),
    .swin1_wen    (swin1_wen[6]),
    .swin1_wdata  (swin1_wdata[6]),
    .swin1_raddr  (swin1_raddr[6]),
    .swin1_ren    (swin1_ren[6]),
    .swin1_rdata  (swin1_rdata[6]),
    .surv0_waddr  (surv0_waddr[6]),
    .surv0_wen    (surv0_wen[6]),
    .surv0_wdata  (surv0_wdata[6]),
    .surv1_waddr  (surv1_waddr[6]),
    .surv1_wen    (surv1_wen[6]),
    .surv1_wdata  (surv1_wdata[6]),
    .tb_valid     (tb_valid[6]),
    .tb_engine    (tb_engine[6]),
    .tb_state     (tb_state[6]),
    .tb_slot      (tb_slot[6]),
    .tb_word_valid(tb_word_valid[6])
  );

  npml_tile u_tile7 (
    .clk          (clk),
    .scan_en      (scan_en),
    .tile_id      (3'd7),
    .sin_sample   (stream_sample[7]),
    .sin_valid    (stream_valid[7]),
    .sin_slot     (stream_slot[7]),
    .sin_tap      (stream_tap[7]),
    .sin_rst_n    (stream_rst_n[7]),
    .scan_in      (chain[7]),
    .sout_sample  (stream_sample[8]),
    .sout_valid   (stream_valid[8]),
    .sout_slot    (stream_slot[8]),
    .sout_tap     (stream_tap[8]),
    .sout_rst_n   (stream_rst_n[8]),
    .scan_out     (chain[8]),
    .swin0_waddr  (swin0_waddr[7]),
    .swin0_wen    (swin0_wen[7]),
    .swin0_wdata  (swin0_wdata[7]),
    .swin0_raddr  (swin0_raddr[7]),
    .swin0_ren    (swin0_ren[7]),
    .swin0_rdata  (swin0_rdata[7]),
    .swin1_waddr  (swin1_waddr[7]),
    .swin1_wen    (swin1_wen[7]),
    .swin1_wdata  (swin1_wdata[7]),
    .swin1_raddr  (swin1_raddr[7]),
    .swin1_ren    (swin1_ren[7]),
    .swin1_rdata  (swin1_rdata[7]),
    .surv0_waddr  (surv0_waddr[7]),
    .surv0_wen    (surv0_wen[7]),
    .surv0_wdata  (surv0_wdata[7]),
    .surv1_waddr  (surv1_waddr[7]),
    .surv1_wen    (surv1_wen[7]),
    .surv1_wdata  (surv1_wdata[7]),
    .tb_valid     (tb_valid[7]),
    .tb_engine    (tb_engine[7]),
    .tb_state     (tb_state[7]),
    .tb_slot      (tb_slot[7]),
    .tb_word_valid(tb_word_valid[7])
  );

  // chains are stitched in the layout
  assign chain[0] = scan_in[TILE_CHAINS-1:0];
  assign scan_out = {1'b0, chain[TILES]};

  // north band, one group per tile position
  assign bus_valid[0] = 1'b0;
  assign bus_data[0] = '0;

  for (genvar k = 0; k < TILES; k++) begin : g_position

    sram_1r1w_128x64 u_swin0 (
      .clk    (clk),
      .scan_en(scan_en),
      .wen    (swin0_wen[k]),
      .waddr  (swin0_waddr[k]),
      .wdata  (swin0_wdata[k]),
      .ren    (swin0_ren[k]),
      .raddr  (swin0_raddr[k]),
      .rdata  (swin0_rdata[k])
    );

    sram_1r1w_128x64 u_swin1 (
      .clk    (clk),
      .scan_en(scan_en),
      .wen    (swin1_wen[k]),
      .waddr  (swin1_waddr[k]),
      .wdata  (swin1_wdata[k]),
      .ren    (swin1_ren[k]),
      .raddr  (swin1_raddr[k]),
      .rdata  (swin1_rdata[k])
    );

    logic [ADDR_BITS-1:0]      surv_raddr;
    logic                      surv0_ren;
    logic                      surv1_ren;
    logic [ROW_BITS-1:0]       surv0_rdata;
    logic [ROW_BITS-1:0]       surv1_rdata;
    logic                      insert;
    logic                      insert_valid;
    logic [DECISION_WIDTH-1:0] insert_data;

    sram_1r1w_128x64 u_surv0 (
      .clk    (clk),
      .scan_en(scan_en),
      .wen    (surv0_wen[k]),
      .waddr  (surv0_waddr[k]),
      .wdata  (surv0_wdata[k]),
      .ren    (surv0_ren),
      .raddr  (surv_raddr),
      .rdata  (surv0_rdata)
    );

    sram_1r1w_128x64 u_surv1 (
      .clk    (clk),
      .scan_en(scan_en),
      .wen    (surv1_wen[k]),
      .waddr  (surv1_waddr[k]),
      .wdata  (surv1_wdata[k]),
      .ren    (surv1_ren),
      .raddr  (surv_raddr),
      .rdata  (surv1_rdata)
    );

    // no survivor row is read in the cycle in which it is written
    // Checks start once the stream reset has been high for 20 cycles, longer
    // than the reset wave takes to reach the east end, so that a random start
    // ahead of the wave is never judged.
    // verilator lint_off TICKCOUNT
    always_ff @(posedge clk) begin
      if (stream_rst_n[k] && $past(stream_rst_n[k], 20)) begin
        if (surv0_wen[k] && surv0_ren) begin
          assert (surv0_waddr[k] != surv_raddr);
        end
        if (surv1_wen[k] && surv1_ren) begin
          assert (surv1_waddr[k] != surv_raddr);
        end
      end
    end
    // verilator lint_on TICKCOUNT

    npml_traceback #(
      .POSITION(k)
    ) u_traceback (
      .clk          (clk),
      .scan_en      (scan_en),
      .stream_rst_n (stream_rst_n[k]),
      .stream_slot  (stream_slot[k]),
      .tb_valid     (tb_valid[k]),
      .tb_engine    (tb_engine[k]),
      .tb_state     (tb_state[k]),
      .tb_slot      (tb_slot[k]),
      .tb_word_valid(tb_word_valid[k]),
      .surv_raddr   (surv_raddr),
      .surv0_ren    (surv0_ren),
      .surv1_ren    (surv1_ren),
      .surv0_rdata  (surv0_rdata),
      .surv1_rdata  (surv1_rdata),
      .insert       (insert),
      .insert_valid (insert_valid),
      .insert_data  (insert_data)
    );

    npml_decision_stage u_decision (
      .clk         (clk),
      .west_valid  (bus_valid[k]),
      .west_data   (bus_data[k]),
      .insert      (insert),
      .insert_valid(insert_valid),
      .insert_data (insert_data),
      .east_valid  (bus_valid[k+1]),
      .east_data   (bus_data[k+1])
    );

    npml_tap_return u_tap_return (
      .clk       (clk),
      .rst_n     (stream_rst_n[k]),
      .east_valid(return_valid[k+1]),
      .east_tap  (return_tap[k+1]),
      .west_valid(return_valid[k]),
      .west_tap  (return_tap[k])
    );

  end

  // east end
  npml_output_stage u_output_stage (
    .clk         (clk),
    .stream_rst_n(stream_rst_n[TILES]),
    .bus_valid   (bus_valid[TILES]),
    .bus_data    (bus_data[TILES]),
    .east_rst_n  (east_rst_n),
    .out_valid   (out_valid),
    .out_decision(out_decision)
  );

  npml_adaptation u_adaptation (
    .clk          (clk),
    .rst_n        (east_rst_n),
    .scan_en      (scan_en),
    .stream_sample(stream_sample[TILES]),
    .stream_valid (stream_valid[TILES]),
    .stream_slot  (stream_slot[TILES]),
    .dec_data     (out_decision),
    .dec_valid    (out_valid),
    .alpha        (alpha),
    .step         (step),
    .freeze       (freeze),
    .cfg_valid    (cfg_valid),
    .tap_set      (return_tap[TILES]),
    .tap_valid    (return_valid[TILES]),
    .tap_p1       (tap_p1),
    .tap_p2       (tap_p2)
  );

  npml_control_core u_control_core (
    .clk       (clk),
    .rst_n     (east_rst_n),
    .scan_en   (scan_en),
    .cfg_req   (cfg_req),
    .cfg_alpha (cfg_alpha),
    .cfg_step  (cfg_step),
    .cfg_freeze(cfg_freeze),
    .cfg_ack   (cfg_ack),
    .alpha     (alpha),
    .step      (step),
    .freeze    (freeze),
    .cfg_valid (cfg_valid),
    .snap_req  (snap_req),
    .snap_ack  (snap_ack),
    .snap_p1   (snap_p1),
    .snap_p2   (snap_p2),
    .tap_p1    (tap_p1),
    .tap_p2    (tap_p2)
  );

  npml_control u_control (
    .pclk      (pclk),
    .presetn   (presetn),
    .core_rst_n(rst_n),
    .scan_en   (scan_en),
    .paddr     (paddr),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .cfg_req   (cfg_req),
    .cfg_alpha (cfg_alpha),
    .cfg_step  (cfg_step),
    .cfg_freeze(cfg_freeze),
    .cfg_ack   (cfg_ack),
    .snap_req  (snap_req),
    .snap_ack  (snap_ack),
    .snap_p1   (snap_p1),
    .snap_p2   (snap_p2)
  );

endmodule
