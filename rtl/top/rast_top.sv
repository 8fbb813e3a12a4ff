// ============================================================================
// rast_top.sv
// Multiview rasterizer top level
// ============================================================================

module rast_top
  import rast_pkg::*;
(
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  // Triangle link
  input  logic         tri_valid,
  output logic         tri_ready,
  input  logic [15:0]  tri_x0,
  input  logic [15:0]  tri_y0,
  input  logic [15:0]  tri_x1,
  input  logic [15:0]  tri_y1,
  input  logic [15:0]  tri_x2,
  input  logic [15:0]  tri_y2,
  input  logic [9:0]   tri_tag,
  input  logic [3:0]   tri_view_mask,

  // AHB-Lite configuration
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // Stamp streams
  output logic [7:0]   stamp_valid,
  input  logic [7:0]   stamp_ready,
  output logic [127:0] stamp_mask,
  output logic [79:0]  stamp_x,
  output logic [79:0]  stamp_y,
  output logic [79:0]  stamp_tag,
  output logic [15:0]  stamp_layer,

  // Scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // Both edges of core_rst_n pass two flops, so tri_ready falls and rises
  // only on a core_clk edge. The registered copies below are the synchronous
  // reset of the top's core logic and of every tile.
  logic reset_sync_n;
  logic reset_stage_n;
  logic core_reset_n;
  logic stream_reset_sync_n;

  rast_reset_sync u_core_reset_sync (
    .clk           (core_clk),
    .reset_in_n    (core_rst_n),
    .reset_n       (reset_sync_n)
  );

  // A second synchronizer at the east edge gates stamp_valid, so that no
  // wire across the die lies in the output budget of the stamp streams. Either
  // edge may differ from the first synchronizer by a cycle, which is harmless
  // because the stream registers enter and leave the pipelined reset two
  // cycles after the first one.
  rast_reset_sync u_stream_reset_sync (
    .clk           (core_clk),
    .reset_in_n    (core_rst_n),
    .reset_n       (stream_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    reset_stage_n <= reset_sync_n;
    core_reset_n  <= reset_stage_n;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================
  config_t                holding_config;
  setup_config_t          setup_config;
  logic                   commit_request;
  logic                   commit_ack;
  logic                   commit_hold_next;
  logic                   core_idle;
  logic [TILES-1:0][1:0]  cfg_mode;
  logic [TILES-1:0][2:0]  cfg_slot;
  logic [TILES-1:0][1:0]  cfg_layer;
  logic [TILES-1:0][15:0] cfg_offset_x;
  logic [TILES-1:0][15:0] cfg_offset_y;
  logic [TILES-1:0][1:0]  cfg_scale;

  rast_config_slave u_config_slave (
    .clk            (fabric_clk),
    .scan_en        (scan_en),
    .reset_n        (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .holding_config (holding_config),
    .commit_request (commit_request),
    .commit_ack     (commit_ack),
    .core_reset_n   (reset_sync_n),
    .core_idle      (core_idle)
  );

  rast_commit u_commit (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .reset_n          (core_reset_n),
    .commit_request   (commit_request),
    .holding_config   (holding_config),
    .commit_ack       (commit_ack),
    .core_idle        (core_idle),
    .commit_hold_next (commit_hold_next),
    .setup_config     (setup_config),
    .cfg_mode         (cfg_mode),
    .cfg_slot         (cfg_slot),
    .cfg_layer        (cfg_layer),
    .cfg_offset_x     (cfg_offset_x),
    .cfg_offset_y     (cfg_offset_y),
    .cfg_scale        (cfg_scale)
  );

  // ==========================================================================
  // Link input and setup
  // ==========================================================================
  link_triangle_t         tri_triangle;
  link_triangle_t         link_triangle;
  logic                   link_valid;
  logic                   reservations_clear;
  logic                   cull_release;
  logic                   read_release;
  logic                   entry_valid;
  logic [ENTRY_WIDTH-1:0] entry;

  assign tri_triangle = {tri_view_mask, tri_tag, tri_y2, tri_x2, tri_y1, tri_x1, tri_y0, tri_x0};

  rast_link_input u_link_input (
    .clk                (core_clk),
    .scan_en            (scan_en),
    .reset_n            (core_reset_n),
    .reset_sync_n       (reset_sync_n),
    .tri_valid          (tri_valid),
    .tri_ready          (tri_ready),
    .tri_triangle       (tri_triangle),
    .cull_release       (cull_release),
    .read_release       (read_release),
    .commit_hold_next   (commit_hold_next),
    .link_valid         (link_valid),
    .link_triangle      (link_triangle),
    .reservations_clear (reservations_clear)
  );

  rast_setup u_setup (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .reset_n       (core_reset_n),
    .setup_config  (setup_config),
    .link_valid    (link_valid),
    .link_triangle (link_triangle),
    .cull_release  (cull_release),
    .entry_valid   (entry_valid),
    .entry         (entry)
  );

  // ==========================================================================
  // Triangle buffer and dispatch
  // ==========================================================================
  logic                   buffer_valid;
  logic [ENTRY_WIDTH-1:0] buffer_entry;
  logic                   buffer_ready;
  logic [TILES-1:0]       bc_valid;
  logic [BC_WIDTH-1:0]    bc_data;
  logic [TILES-1:0]       bc_credit;
  logic [TILES-1:0]       bc_idle;
  logic                   dispatch_empty;
  logic                   credits_full;

  rast_triangle_buffer u_triangle_buffer (
    .clk          (core_clk),
    .reset_n      (core_reset_n),
    .write_valid  (entry_valid),
    .write_entry  (entry),
    .read_valid   (buffer_valid),
    .read_entry   (buffer_entry),
    .read_ready   (buffer_ready),
    .read_release (read_release)
  );

  rast_dispatch u_dispatch (
    .clk            (core_clk),
    .scan_en        (scan_en),
    .reset_n        (core_reset_n),
    .entry_valid    (buffer_valid),
    .entry          (buffer_entry),
    .entry_ready    (buffer_ready),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .bc_credit      (bc_credit),
    .dispatch_empty (dispatch_empty),
    .credits_full   (credits_full)
  );

  // ==========================================================================
  // Core idle
  // ==========================================================================
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= reservations_clear && !buffer_valid && dispatch_empty && credits_full && (&bc_idle);
    end
  end

  // ==========================================================================
  // Tiles and stamp streams
  // ==========================================================================
  logic [TILES-1:0] tile_scan_out;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                   st_valid;
    logic [15:0]            st_mask;
    logic [9:0]             st_x;
    logic [9:0]             st_y;
    logic [9:0]             st_tag;
    logic [1:0]             st_layer;
    logic                   st_credit;
    logic                   stream_valid;
    logic [STAMP_WIDTH-1:0] stream_stamp;
    logic                   slot_return;
    logic [STAMP_WIDTH-1:0] stamp;

    rast_tile u_tile (
      .core_clk     (core_clk),
      .core_rst_n   (core_reset_n),
      .bc_valid     (bc_valid[t]),
      .bc_data      (bc_data),
      .bc_credit    (bc_credit[t]),
      .bc_idle      (bc_idle[t]),
      .cfg_mode     (cfg_mode[t]),
      .cfg_slot     (cfg_slot[t]),
      .cfg_layer    (cfg_layer[t]),
      .cfg_offset_x (cfg_offset_x[t]),
      .cfg_offset_y (cfg_offset_y[t]),
      .cfg_scale    (cfg_scale[t]),
      .st_valid     (st_valid),
      .st_mask      (st_mask),
      .st_x         (st_x),
      .st_y         (st_y),
      .st_tag       (st_tag),
      .st_layer     (st_layer),
      .st_credit    (st_credit),
      .scan_en      (scan_en),
      .scan_in      (scan_in[t]),
      .scan_out     (tile_scan_out[t])
    );

    rast_stamp_queue u_stamp_queue (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .reset_n      (core_reset_n),
      .st_valid     (st_valid),
      .st_stamp     ({st_layer, st_tag, st_y, st_x, st_mask}),
      .st_credit    (st_credit),
      .stream_valid (stream_valid),
      .stream_stamp (stream_stamp),
      .slot_return  (slot_return)
    );

    rast_stream_output u_stream_output (
      .clk          (core_clk),
      .scan_en      (scan_en),
      .reset_n      (core_reset_n),
      .reset_sync_n (stream_reset_sync_n),
      .stream_valid (stream_valid),
      .stream_stamp (stream_stamp),
      .slot_return  (slot_return),
      .stamp_valid  (stamp_valid[t]),
      .stamp_ready  (stamp_ready[t]),
      .stamp        (stamp)
    );

    assign stamp_mask[16*t +: 16] = stamp[15:0];
    assign stamp_x[10*t +: 10]    = stamp[25:16];
    assign stamp_y[10*t +: 10]    = stamp[35:26];
    assign stamp_tag[10*t +: 10]  = stamp[45:36];
    assign stamp_layer[2*t +: 2]  = stamp[47:46];
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement, where scan_out is reconnected to
  // the tile chains and to the top's core and fabric chains.
  assign scan_out = '0;

endmodule
