module npml_control
  import npml_pkg::*;
(
  input  logic                pclk,
  input  logic                presetn,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]         paddr,
  input  logic [31:0]         pwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                psel,
  input  logic                penable,
  input  logic                pwrite,
  output logic [31:0]         prdata,
  output logic                pready,
  output logic                pslverr,

  output logic                cfg_req,
  output logic [TAP_BITS-1:0] cfg_alpha,
  output logic [3:0]          cfg_step,
  output logic                cfg_freeze,
  input  logic                cfg_ack,

  output logic                snap_req,
  input  logic                snap_ack,
  input  logic [TAP_BITS-1:0] snap_p1,
  input  logic [TAP_BITS-1:0] snap_p2
);

  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_CTRL = 10'h001;
  localparam logic [9:0] REG_ALPHA = 10'h002;
  localparam logic [9:0] REG_STEP = 10'h003;
  localparam logic [9:0] REG_TAPS = 10'h004;
  localparam logic [9:0] REG_STATUS = 10'h005;

  // read data is held as two 10-bit fields, and one flag drives the ID bits
  // outside them
  localparam logic [31:0] ID_VALUE = {16'h4E50, 8'(ENGINES), 8'h01};
  localparam logic [31:0] FIELD_MASK = 32'h03FF_03FF;
  localparam logic [31:0] ID_OUTSIDE = ID_VALUE & ~FIELD_MASK;

  typedef enum logic [2:0] {
    IDLE,
    RESPOND,
    CONFIG_BLOCKED,
    CONFIG_SENT,
    SNAP_BLOCKED,
    SNAP_SENT
  } state_t;

  logic ctrl_rst_n;
  logic core_rst_sync_n;
  logic core_in_reset;
  logic cfg_ack_sync;
  logic snap_ack_sync;
  logic cfg_pending;
  logic snap_pending;

  state_t state;
  state_t next_state;
  logic   read_error;
  logic   read_id;
  logic [TAP_BITS-1:0] read_low;
  logic [TAP_BITS-1:0] read_high;

  logic [9:0] register_index;
  logic       is_id;
  logic       is_ctrl;
  logic       is_alpha;
  logic       is_step;
  logic       is_taps;
  logic       is_status;
  logic       plain_read;
  logic       config_write;
  logic       taps_read;
  logic [TAP_BITS-1:0] plain_low;

  logic finish;
  logic finish_error;
  logic finish_id;
  logic [TAP_BITS-1:0] finish_low;
  logic [TAP_BITS-1:0] finish_high;
  logic config_start;
  logic config_take;
  logic snap_start;

  // resets and synchronizers
  reset_sync u_ctrl_reset (
    .clk      (pclk),
    .rst_n_in (presetn),
    .rst_n_out(ctrl_rst_n)
  );

  reset_sync u_core_reset (
    .clk      (pclk),
    .rst_n_in (core_rst_n),
    .rst_n_out(core_rst_sync_n)
  );

  sync_2ff u_cfg_ack_sync (
    .clk(pclk),
    .d  (cfg_ack),
    .q  (cfg_ack_sync)
  );

  sync_2ff u_snap_ack_sync (
    .clk(pclk),
    .d  (snap_ack),
    .q  (snap_ack_sync)
  );

  assign core_in_reset = !core_rst_sync_n;
  assign cfg_pending = cfg_req != cfg_ack_sync;
  assign snap_pending = snap_req != snap_ack_sync;

  // address decode
  assign register_index = paddr[11:2];
  assign is_id = register_index == REG_ID;
  assign is_ctrl = register_index == REG_CTRL;
  assign is_alpha = register_index == REG_ALPHA;
  assign is_step = register_index == REG_STEP;
  assign is_taps = register_index == REG_TAPS;
  assign is_status = register_index == REG_STATUS;

  assign plain_read = !pwrite && (is_id || is_ctrl || is_alpha || is_step || is_status);
  assign config_write = pwrite && (is_ctrl || is_alpha || is_step);
  assign taps_read = !pwrite && is_taps;

  always_comb begin
    plain_low = '0;
    if (is_id) begin
      plain_low = ID_VALUE[9:0];
    end
    if (is_ctrl) begin
      plain_low[0] = cfg_freeze;
    end
    if (is_alpha) begin
      plain_low = cfg_alpha;
    end
    if (is_step) begin
      plain_low[3:0] = cfg_step;
    end
    // The core loses its configuration in reset and takes the held one again
    // afterwards. With clk stopped its stale acknowledge can equal the forced
    // request, so the reset itself keeps bit 1 set.
    if (is_status) begin
      plain_low[1:0] = {cfg_pending || core_in_reset, core_in_reset};
    end
  end

  // transfer sequencing
  always_comb begin
    next_state = state;
    finish = 1'b0;
    finish_error = 1'b0;
    finish_id = 1'b0;
    finish_low = '0;
    finish_high = '0;
    config_start = 1'b0;
    snap_start = 1'b0;

    case (state)
      IDLE: begin
        if (psel) begin
          if (plain_read) begin
            finish = 1'b1;
            finish_id = is_id;
            finish_low = plain_low;
            finish_high = is_id ? ID_VALUE[25:16] : '0;
          end else if (config_write && !core_in_reset) begin
            config_start = !cfg_pending;
            next_state = cfg_pending ? CONFIG_BLOCKED : CONFIG_SENT;
          end else if (taps_read && !core_in_reset) begin
            snap_start = !snap_pending;
            next_state = snap_pending ? SNAP_BLOCKED : SNAP_SENT;
          end else begin
            finish = 1'b1;
            finish_error = 1'b1;
          end
        end
      end

      CONFIG_BLOCKED: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (!cfg_pending) begin
          config_start = 1'b1;
          next_state = CONFIG_SENT;
        end
      end

      CONFIG_SENT: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (!cfg_pending) begin
          finish = 1'b1;
        end
      end

      SNAP_BLOCKED: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (!snap_pending) begin
          snap_start = 1'b1;
          next_state = SNAP_SENT;
        end
      end

      SNAP_SENT: begin
        if (core_in_reset) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end else if (!snap_pending) begin
          finish = 1'b1;
          finish_low = snap_p1;
          finish_high = snap_p2;
        end
      end

      RESPOND: begin
        if (penable || !psel) begin
          next_state = IDLE;
        end
      end

      default: begin
        next_state = IDLE;
      end
    endcase

    if (finish) begin
      next_state = RESPOND;
    end
  end

  always_ff @(posedge pclk) begin
    if (!ctrl_rst_n) begin
      state <= IDLE;
      read_error <= 1'b0;
      read_id <= 1'b0;
      read_low <= '0;
      read_high <= '0;
    end else begin
      state <= next_state;
      if (finish) begin
        read_error <= finish_error;
        read_id <= finish_id;
        read_low <= finish_low;
        read_high <= finish_high;
      end
    end
  end

  assign pready = ctrl_rst_n && state == RESPOND;
  assign pslverr = pready && read_error;
  assign prdata = {6'b0, read_high, 6'b0, read_low} | (read_id ? ID_OUTSIDE : 32'b0);

  // held configuration
  // A write takes its data when its transfer starts, or when a core reset ends
  // it while it waits behind a pending transfer. The request is forced from
  // that cycle until the core reset ends, so the data is sent after it.
  logic cfg_alpha_clk;
  logic cfg_step_clk;

  assign config_take = config_start || (state == CONFIG_BLOCKED && core_in_reset);

  always_ff @(posedge pclk) begin
    if (!ctrl_rst_n) begin
      cfg_freeze <= 1'b0;
    end else if (config_take && is_ctrl) begin
      cfg_freeze <= pwdata[0];
    end
  end

  clock_gate u_gate_cfg_alpha (
    .clk        (pclk),
    .enable     (!ctrl_rst_n || (config_take && is_alpha)),
    .test_enable(scan_en),
    .gated_clk  (cfg_alpha_clk)
  );

  always_ff @(posedge cfg_alpha_clk) begin
    if (!ctrl_rst_n) begin
      cfg_alpha <= '0;
    end else begin
      cfg_alpha <= pwdata[TAP_BITS-1:0];
    end
  end

  clock_gate u_gate_cfg_step (
    .clk        (pclk),
    .enable     (!ctrl_rst_n || (config_take && is_step)),
    .test_enable(scan_en),
    .gated_clk  (cfg_step_clk)
  );

  always_ff @(posedge cfg_step_clk) begin
    if (!ctrl_rst_n) begin
      cfg_step <= '0;
    end else begin
      cfg_step <= pwdata[3:0];
    end
  end

  // configuration request
  // In either reset the request is forced away from the acknowledge that the
  // core will hold when it leaves reset (its own value, or zero after a core
  // reset), so the held configuration is sent again without a write.
  always_ff @(posedge pclk) begin
    if (!ctrl_rst_n) begin
      cfg_req <= !cfg_ack_sync;
    end else if (core_in_reset) begin
      cfg_req <= 1'b1;
    end else if (config_start) begin
      cfg_req <= !cfg_req;
    end
  end

  // snapshot request
  always_ff @(posedge pclk) begin
    if (!ctrl_rst_n) begin
      snap_req <= 1'b0;
    end else if (snap_start) begin
      snap_req <= !snap_req;
    end
  end

endmodule
