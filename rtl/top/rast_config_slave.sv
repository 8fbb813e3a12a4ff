// ============================================================================
// rast_config_slave.sv
// AHB-Lite configuration registers and commit request
// ============================================================================

module rast_config_slave
  import rast_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Commit handshake
  output config_t     holding_config,
  output logic        commit_request,
  input  logic        commit_ack,

  // Core status
  input  logic        core_reset_n,
  input  logic        core_idle
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [2:0] INDEX_CONTROL    = 3'd0;
  localparam logic [2:0] INDEX_VIEW_SCALE = 3'd1;
  localparam logic [2:0] INDEX_VIEW0      = 3'd2;
  localparam logic [2:0] INDEX_COMMIT     = 3'd6;
  localparam logic [2:0] INDEX_STATUS     = 3'd7;

  // --------------------------------------------------------------------------
  // Core status synchronizers
  // --------------------------------------------------------------------------
  logic ack_sync;
  logic core_reset_sync_n;
  logic core_idle_sync;

  rast_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (clk),
    .data_in  (commit_ack),
    .data_out (ack_sync)
  );

  // One bit per synchronizer, so that every stage flop keeps its stage name
  rast_sync #(
    .WIDTH (1)
  ) u_reset_status_sync (
    .clk      (clk),
    .data_in  (core_reset_n),
    .data_out (core_reset_sync_n)
  );

  rast_sync #(
    .WIDTH (1)
  ) u_idle_status_sync (
    .clk      (clk),
    .data_in  (core_idle),
    .data_out (core_idle_sync)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  logic       address_phase;
  logic       address_mapped;
  logic       commit_busy;
  logic       request_error;
  logic       data_valid;
  logic       data_write;
  logic [2:0] data_index;
  logic       error_first;
  logic       error_second;
  logic       commit_write;
  logic       commit_waiting;

  assign address_phase  = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_mapped = (ahb_haddr[11:5] == 7'd0) && (ahb_haddr[1:0] == 2'd0);

  // A COMMIT in its data phase counts as busy, so that a second one right
  // behind it is refused before the first one has raised the request.
  assign commit_busy = commit_request || commit_waiting || ack_sync || commit_write;

  assign request_error = !address_mapped
                      || (ahb_hsize != 3'b010)
                      || (ahb_hwrite && (ahb_haddr[4:2] == INDEX_STATUS))
                      || (ahb_hwrite && (ahb_haddr[4:2] == INDEX_COMMIT) && commit_busy);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_valid   <= 1'b0;
      data_write   <= 1'b0;
      data_index   <= 3'd0;
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
      if (ahb_hready) begin
        data_valid  <= address_phase && !request_error;
        data_write  <= ahb_hwrite;
        data_index  <= ahb_haddr[4:2];
        error_first <= address_phase && request_error;
      end else begin
        data_valid  <= 1'b0;
        error_first <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  assign ahb_hreadyout = !error_first;
  assign ahb_hresp     = error_first || error_second;

  // --------------------------------------------------------------------------
  // Staging registers
  // --------------------------------------------------------------------------
  config_t     staging_config;
  logic        data_phase_write;
  logic [1:0]  data_view;
  logic [1:0]  staging_views;
  logic [1:0]  staging_cull;
  logic [7:0]  staging_scale;
  logic [31:0] staging_view [VIEWS];

  assign data_phase_write = data_valid && data_write;
  assign commit_write     = data_phase_write && (data_index == INDEX_COMMIT);
  assign data_view        = 2'(data_index - INDEX_VIEW0);

  // A scale field written 3 stores 2
  function automatic logic [7:0] scale_fields(input logic [7:0] written);
    logic [7:0] stored;
    for (int v = 0; v < VIEWS; v++) begin
      stored[2*v +: 2] = (written[2*v +: 2] == 2'd3) ? 2'd2 : written[2*v +: 2];
    end
    return stored;
  endfunction

  // CONTROL
  logic control_clk;

  rast_clock_gate u_control_gate (
    .clk         (clk),
    .enable      ((data_phase_write && (data_index == INDEX_CONTROL)) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      staging_views <= VIEWS_RESET;
      staging_cull  <= CULL_RESET;
    end else begin
      staging_views <= ahb_hwdata[1:0];
      staging_cull  <= ahb_hwdata[5:4];
    end
  end

  // VIEW_SCALE
  logic scale_clk;

  rast_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      ((data_phase_write && (data_index == INDEX_VIEW_SCALE)) || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    if (!reset_n) begin
      staging_scale <= SCALE_RESET;
    end else begin
      staging_scale <= scale_fields(ahb_hwdata[7:0]);
    end
  end

  // VIEW0 to VIEW3
  for (genvar v = 0; v < VIEWS; v++) begin : g_view
    logic        view_clk;
    logic [31:0] view_word;

    rast_clock_gate u_view_gate (
      .clk         (clk),
      .enable      ((data_phase_write && (data_index == INDEX_VIEW0 + 3'(v))) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (view_clk)
    );

    always_ff @(posedge view_clk) begin
      if (!reset_n) begin
        view_word <= OFFSET_RESET;
      end else begin
        view_word <= ahb_hwdata;
      end
    end

    assign staging_view[v] = view_word;
  end

  assign staging_config = {staging_view[3][31:16], staging_view[2][31:16], staging_view[1][31:16], staging_view[0][31:16],
                           staging_view[3][15:0], staging_view[2][15:0], staging_view[1][15:0], staging_view[0][15:0],
                           staging_scale, staging_cull, staging_views};

  // --------------------------------------------------------------------------
  // Holding register and request
  // --------------------------------------------------------------------------
  // After a fabric reset the core may still raise an acknowledge for the
  // request that the reset dropped, and its synchronized copy arrives late.
  // A COMMIT written in that window keeps its request back until the window
  // has passed, so that the stale acknowledge cannot retire it.
  logic [2:0] reset_guard;
  logic       guard_active;
  logic       commit_pending;
  logic       commit_launch;

  assign guard_active   = (reset_guard != 3'd0);
  assign commit_pending = commit_write || commit_waiting;
  assign commit_launch  = commit_pending && !guard_active && !ack_sync;

  logic holding_clk;

  rast_clock_gate u_holding_gate (
    .clk         (clk),
    .enable      (commit_write || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding_config <= reset_n ? staging_config : CONFIG_RESET;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      commit_request <= 1'b0;
      commit_waiting <= 1'b0;
      reset_guard    <= 3'd7;
    end else begin
      reset_guard <= guard_active ? reset_guard - 3'd1 : 3'd0;
      if (ack_sync) begin
        commit_request <= 1'b0;
      end else if (commit_launch) begin
        commit_request <= 1'b1;
      end
      commit_waiting <= commit_pending && !commit_launch;
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (data_index)
      INDEX_CONTROL: begin
        read_word[1:0] = staging_views;
        read_word[5:4] = staging_cull;
      end
      INDEX_VIEW_SCALE: begin
        read_word[7:0] = staging_scale;
      end
      INDEX_COMMIT: begin
        read_word = 32'd0;
      end
      INDEX_STATUS: begin
        read_word[0] = commit_request || commit_waiting || ack_sync;
        read_word[1] = !core_reset_sync_n;
        read_word[2] = core_idle_sync;
      end
      default: begin
        read_word = staging_view[data_view];
      end
    endcase
  end

  assign ahb_hrdata = (data_valid && !data_write) ? read_word : 32'd0;

endmodule
