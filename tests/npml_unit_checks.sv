// The state terms of every step follow the specification's whitening from the unit's own samples
// and taps. The taps change at the block start, where both older samples are zero, so the
// registered taps can stand for those that the prediction was formed with.
module npml_whiten_checks
  import npml_pkg::*;
(
  input logic                          clk,
  input logic                          block_start,
  input logic signed [SAMPLE_BITS-1:0] sample,
  input logic signed [TAP_BITS-1:0]    p1,
  input logic signed [TAP_BITS-1:0]    p2,
  input logic signed [CONST_BITS-1:0]  c1,
  input logic [3:0][12:0]              base
);

  int cycles = 0;
  logic started = 1'b0;
  logic judged = 1'b0;
  logic signed [SAMPLE_BITS-1:0] older [2];
  logic [3:0][12:0] expected;

  // z + 68 - c1 lambda(s)
  always @(posedge clk) begin
    int z;
    z = (512 * int'(sample) - int'(p1) * int'(older[0]) - int'(p2) * int'(older[1]) + 64) >>> 7;
    if (cycles < 32) cycles <= cycles + 1;
    started <= started || (cycles == 32 && block_start);
    judged <= started;
    older[0] <= block_start ? '0 : sample;
    older[1] <= block_start ? '0 : older[0];
    for (int s = 0; s < 4; s++) begin
      expected[s] <= 13'(z + 68 - int'(c1) * (2 * s - 3));
    end
  end

  assert property (@(posedge clk) judged |-> base == expected)
    else $error("state terms %h differ from the specification's whitening, %h", $sampled(base),
                $sampled(expected));

endmodule

// Step B - 1 leaves the sample stage B cycles after its block start, and two pipeline stages and
// the output register follow, so done comes B + 3 cycles after the start and in no other cycle.
module npml_engine_done_checks
  import npml_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic block_start,
  input logic done_valid
);

  localparam int DONE_AFTER = BLOCK + 3;

  int cycle = 0;
  int starts [$];

  always @(posedge clk) begin
    logic block_end;
    block_end = starts.size() > 0 && cycle - starts[0] == DONE_AFTER;
    if (rst_n && cycle >= 32 + DONE_AFTER) begin
      assert (done_valid == block_end)
        else $error("engine done is %0b where its block end is %0b", done_valid, block_end);
    end

    if (block_end) begin
      void'(starts.pop_front());
    end
    if (!rst_n) begin
      starts.delete();
    end else if (block_start && cycle >= 32) begin
      starts.push_back(cycle);
    end
    cycle <= cycle + 1;
  end

endmodule

// Every row pair written holds the block's samples at the place that the window map gives. A
// block word passes one cycle after its phase, and the pair of a phase is written two cycles
// after it. Rows whose word passed before a reset are not judged.
module npml_window_writer_checks
  import npml_pkg::*;
#(
  localparam int PHASE_BITS = $clog2(8 * WORDS)
) (
  input logic                                clk,
  input logic                                rst_n,
  input logic [WORD_SAMPLES*SAMPLE_BITS-1:0] sample,
  input logic [ENGINE_BITS-1:0]              next_block,
  input logic [PHASE_BITS-1:0]               next_phase,
  input logic [ADDR_BITS-1:0]                swin0_waddr,
  input logic                                swin0_wen,
  input logic [ROW_BITS-1:0]                 swin0_wdata,
  input logic [ADDR_BITS-1:0]                swin1_waddr,
  input logic                                swin1_wen,
  input logic [ROW_BITS-1:0]                 swin1_wdata
);

  int cycles = 0;
  logic [PHASE_BITS-1:0] phase [2];
  logic [ENGINE_BITS-1:0] block [2];
  logic [WORD_SAMPLES*SAMPLE_BITS-1:0] word [WORDS+2];
  logic [WORDS+1:0] word_seen = '0;

  // block words as they pass
  always @(posedge clk) begin
    if (cycles < 32) cycles <= cycles + 1;
    phase[0] <= next_phase;
    phase[1] <= phase[0];
    block[0] <= next_block;
    block[1] <= block[0];
    if (!rst_n || cycles < 32) begin
      word_seen <= '0;
    end else if (phase[0] == '0) begin
      word_seen <= (WORDS+2)'(1);
      word[0] <= sample;
    end else if (int'(phase[0]) < WORDS + 2) begin
      word_seen[phase[0]] <= 1'b1;
      word[phase[0]] <= sample;
    end
  end

  // rows 2p and 2p + 1
  always @(posedge clk) begin
    for (int port = 0; port < 2; port++) begin
      logic                 wen;
      logic [ADDR_BITS-1:0] waddr;
      logic [ROW_BITS-1:0]  wdata;
      int                   row;
      int                   index;
      int                   place;
      logic                 known;
      wen = (port == 0) ? swin0_wen : swin1_wen;
      waddr = (port == 0) ? swin0_waddr : swin1_waddr;
      wdata = (port == 0) ? swin0_wdata : swin1_wdata;
      row = 2 * int'(phase[1]) + (port + (SWAP_ODD ? int'(block[1]) : 0)) % 2;
      index = (row + 3) / 6;
      place = (row + 3) % 6;
      known = row < WINDOW_ROWS && word_seen[index];
      if (cycles == 32 && wen) begin
        assert (waddr == ADDR_BITS'(int'(block[1]) * WINDOW_BASE + int'(phase[1]))
                && (!known || wdata == word[index][ROW_BITS*place +: ROW_BITS]))
          else $error("window row %0d of engine %0d differs from its block's samples or address",
                      row, block[1]);
      end
    end
  end

endmodule

// The core takes the held configuration at an unknown cycle while a transfer is pending, so
// the held registers may change then only once the control block sees the core reset.
module npml_control_hold_checks
  import npml_pkg::*;
(
  input logic                pclk,
  input logic                ctrl_rst_n,
  input logic                cfg_pending,
  input logic                core_in_reset,
  input logic [TAP_BITS-1:0] cfg_alpha,
  input logic [3:0]          cfg_step,
  input logic                cfg_freeze
);

  int cycles = 0;

  always @(posedge pclk) begin
    if (cycles < 2) cycles <= cycles + 1;
  end

  assert property (@(posedge pclk) cycles == 2 && $changed({cfg_alpha, cfg_step, cfg_freeze})
                   |-> $past(!ctrl_rst_n || !cfg_pending || core_in_reset))
    else $error("held configuration changes while a transfer is pending, out of core reset");

endmodule

bind npml_engine_whiten npml_whiten_checks u_unit_checks (.*);
bind npml_engine npml_engine_done_checks u_done_checks (.*);
bind npml_window_writer npml_window_writer_checks u_unit_checks (.*);
bind npml_control npml_control_hold_checks u_hold_checks (.*);
