// ============================================================================
// rast_commit.sv
// Core side of the configuration commit
// ============================================================================

module rast_commit
  import rast_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   reset_n,

  // From the fabric domain
  input  logic                   commit_request,
  input  config_t                holding_config,
  output logic                   commit_ack,

  // Core state
  input  logic                   core_idle,
  output logic                   commit_hold_next,

  // Active configuration
  output setup_config_t          setup_config,
  output logic [TILES-1:0][1:0]  cfg_mode,
  output logic [TILES-1:0][2:0]  cfg_slot,
  output logic [TILES-1:0][1:0]  cfg_layer,
  output logic [TILES-1:0][15:0] cfg_offset_x,
  output logic [TILES-1:0][15:0] cfg_offset_y,
  output logic [TILES-1:0][1:0]  cfg_scale
);
  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------
  logic request_sync;

  rast_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (commit_request),
    .data_out (request_sync)
  );

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------
  // The holding register is captured once the core is idle and applied three
  // cycles later only if the request stayed high in every one of them. A
  // fabric reset that changes the holding register near the capture edge
  // drops the request at the same time, and the synchronizer shows that
  // within the three cycles.
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_CHECK,
    STATE_ACK
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [1:0] check_count;
  logic       capture;
  logic       apply;

  always_comb begin
    state_next = state;
    capture    = 1'b0;
    apply      = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (request_sync) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (!request_sync) begin
          state_next = STATE_IDLE;
        end else if (core_idle) begin
          capture    = 1'b1;
          state_next = STATE_CHECK;
        end
      end
      STATE_CHECK: begin
        if (!request_sync) begin
          state_next = STATE_IDLE;
        end else if (check_count == 2'd2) begin
          apply      = 1'b1;
          state_next = STATE_ACK;
        end
      end
      default: begin
        if (!request_sync) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= STATE_IDLE;
      check_count <= 2'd0;
      commit_ack  <= 1'b0;
    end else begin
      state       <= state_next;
      check_count <= (state == STATE_CHECK) ? check_count + 2'd1 : 2'd0;
      commit_ack  <= (state_next == STATE_ACK);
    end
  end

  assign commit_hold_next = (state_next == STATE_DRAIN) || (state_next == STATE_CHECK);

  // --------------------------------------------------------------------------
  // Capture register
  // --------------------------------------------------------------------------
  config_t captured_config;
  logic    capture_clk;

  rast_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    captured_config <= holding_config;
  end

  // --------------------------------------------------------------------------
  // Active configuration
  // --------------------------------------------------------------------------
  // The active configuration is held as the setup form below and as the
  // registered tile settings, both loaded on the apply edge.
  config_t next_config;
  logic    active_clk;

  assign next_config = reset_n ? captured_config : CONFIG_RESET;

  rast_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (apply || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // First view pixel offset ceil((offset - 8) / 16) and last pixel offset,
  // one block of the view less one pixel further
  function automatic logic [12:0] first_offset(input logic [15:0] offset);
    logic [16:0] sum;
    sum = {offset[15], offset} + 17'd7;
    return sum[16:4];
  endfunction

  function automatic logic [12:0] last_offset(input logic [15:0] offset, input logic [1:0] scale);
    logic [16:0] sum;
    case (scale)
      2'd1:    sum = {offset[15], offset} + 17'd55;
      2'd2:    sum = {offset[15], offset} + 17'd23;
      default: sum = {offset[15], offset} + 17'd119;
    endcase
    return sum[16:4];
  endfunction

  logic [3:0][15:0] next_offset_x;
  logic [3:0][15:0] next_offset_y;
  logic [3:0][1:0]  next_scale;
  logic [3:0][12:0] next_first_x;
  logic [3:0][12:0] next_first_y;
  logic [3:0][12:0] next_last_x;
  logic [3:0][12:0] next_last_y;
  setup_config_t    next_setup;

  assign next_offset_x = next_config.offset_x;
  assign next_offset_y = next_config.offset_y;
  assign next_scale    = next_config.scale;

  for (genvar v = 0; v < VIEWS; v++) begin : g_view_offset
    assign next_first_x[v] = first_offset(next_offset_x[v]);
    assign next_first_y[v] = first_offset(next_offset_y[v]);
    assign next_last_x[v]  = last_offset(next_offset_x[v], next_scale[v]);
    assign next_last_y[v]  = last_offset(next_offset_y[v], next_scale[v]);
  end

  assign next_setup = {next_last_y, next_first_y, next_last_x, next_first_x, next_scale, next_config.cull, next_config.views};

  always_ff @(posedge active_clk) begin
    setup_config <= next_setup;
  end

  // Tile t serves view 0 as slot t with one view, view t/4 as slot t mod 4
  // with two, and view t/2 as slot t mod 2 with three or four.
  logic [1:0] next_views;

  assign next_views = next_config.views;

  for (genvar t = 0; t < TILES; t++) begin : g_tile_config
    logic [1:0] mode;
    logic [2:0] slot;
    logic [1:0] view;

    always_comb begin
      case (next_views)
        2'd0: begin
          mode = 2'd0;
          slot = 3'(t);
          view = 2'd0;
        end
        2'd1: begin
          mode = 2'd1;
          slot = 3'(t % 4);
          view = 2'(t / 4);
        end
        default: begin
          mode = 2'd2;
          slot = 3'(t % 2);
          view = 2'(t / 2);
        end
      endcase
    end

    always_ff @(posedge active_clk) begin
      cfg_mode[t]     <= mode;
      cfg_slot[t]     <= slot;
      cfg_layer[t]    <= view;
      cfg_offset_x[t] <= next_offset_x[view];
      cfg_offset_y[t] <= next_offset_y[view];
      cfg_scale[t]    <= next_scale[view];
    end
  end

endmodule
