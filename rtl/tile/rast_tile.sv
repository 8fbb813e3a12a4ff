// ============================================================================
// rast_tile.sv
// Rasterizer tile: view adjust, bin walk, reject and cover
// ============================================================================

module rast_tile #(
  parameter int RF_ENTRIES = rast_pkg::RF_ENTRIES
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          bc_valid,
  input  logic [246:0]  bc_data,
  output logic          bc_credit,
  output logic          bc_idle,
  input  logic [1:0]    cfg_mode,
  input  logic [2:0]    cfg_slot,
  input  logic [1:0]    cfg_layer,
  input  logic [15:0]   cfg_offset_x,
  input  logic [15:0]   cfg_offset_y,
  input  logic [1:0]    cfg_scale,
  output logic          st_valid,
  output logic [15:0]   st_mask,
  output logic [9:0]    st_x,
  output logic [9:0]    st_y,
  output logic [9:0]    st_tag,
  output logic [1:0]    st_layer,
  input  logic          st_credit,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after placement
  input  logic          scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic          scan_out
);

  localparam int INDEX_BITS = $clog2(RF_ENTRIES);

  // ---- Configuration ---------------------------------------------------------

  logic [1:0]         mode;
  logic [2:0]         slot;
  logic [1:0]         layer;
  logic [1:0]         scale;
  logic signed [12:0] pixel_offset_x;
  logic signed [12:0] pixel_offset_y;
  logic signed [16:0] centre_offset_x;
  logic signed [16:0] centre_offset_y;

  rast_tile_config u_config (
    .core_clk        (core_clk),
    .cfg_mode        (cfg_mode),
    .cfg_slot        (cfg_slot),
    .cfg_layer       (cfg_layer),
    .cfg_offset_x    (cfg_offset_x),
    .cfg_offset_y    (cfg_offset_y),
    .cfg_scale       (cfg_scale),
    .mode            (mode),
    .slot            (slot),
    .layer           (layer),
    .scale           (scale),
    .pixel_offset_x  (pixel_offset_x),
    .pixel_offset_y  (pixel_offset_y),
    .centre_offset_x (centre_offset_x),
    .centre_offset_y (centre_offset_y)
  );

  // ---- Entries ---------------------------------------------------------------

  logic                    arrival;
  logic [1:0]              free_count;
  logic                    evaluator_busy;
  logic [INDEX_BITS-1:0]   alloc_index;

  rast_tile_entry_control #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_entry_control (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .arrival     (arrival),
    .free_count  (free_count),
    .busy        (evaluator_busy || st_valid),
    .alloc_index (alloc_index),
    .bc_credit   (bc_credit),
    .bc_idle     (bc_idle)
  );

  // ---- Ingress and view adjust -----------------------------------------------

  logic                    place_write;
  logic [INDEX_BITS-1:0]   place_index;
  logic [47:0]             place_data;
  logic                    box_valid;
  logic [INDEX_BITS-1:0]   box_index;
  logic [8:0]              box_col_first;
  logic [8:0]              box_row_first;
  logic [1:0]              box_col_reach;
  logic [2:0][16:0]        box_a;
  logic [2:0][16:0]        box_b;
  logic [2:0][32:0]        box_c;
  logic                    edge_write;
  logic [INDEX_BITS-1:0]   edge_index;
  logic [181:0]            edge_data;

  rast_tile_ingress #(
    .INDEX_BITS (INDEX_BITS)
  ) u_ingress (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .scale          (scale),
    .pixel_offset_x (pixel_offset_x),
    .pixel_offset_y (pixel_offset_y),
    .alloc_index    (alloc_index),
    .arrival        (arrival),
    .place_write    (place_write),
    .place_index    (place_index),
    .place_data     (place_data),
    .box_valid      (box_valid),
    .box_index      (box_index),
    .box_col_first  (box_col_first),
    .box_row_first  (box_row_first),
    .box_col_reach  (box_col_reach),
    .box_a          (box_a),
    .box_b          (box_b),
    .box_c          (box_c)
  );

  rast_tile_view_adjust #(
    .INDEX_BITS (INDEX_BITS)
  ) u_view_adjust (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .mode            (mode),
    .slot            (slot),
    .scale           (scale),
    .centre_offset_x (centre_offset_x),
    .centre_offset_y (centre_offset_y),
    .box_valid       (box_valid),
    .box_index       (box_index),
    .box_col_first   (box_col_first),
    .box_row_first   (box_row_first),
    .box_col_reach   (box_col_reach),
    .box_a           (box_a),
    .box_b           (box_b),
    .box_c           (box_c),
    .edge_write      (edge_write),
    .edge_index      (edge_index),
    .edge_data       (edge_data)
  );

  // ---- Register file ---------------------------------------------------------

  logic [RF_ENTRIES-1:0][229:0] entries;
  logic [RF_ENTRIES-1:0][207:0] walker_fields;
  logic [RF_ENTRIES-1:0][69:0]  step_fields;
  logic [RF_ENTRIES-1:0][9:0]   tag_fields;

  rast_tile_rf_storage #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_storage (
    .core_clk    (core_clk),
    .scan_en     (scan_en),
    .edge_write  (edge_write),
    .edge_index  (edge_index),
    .edge_data   (edge_data),
    .place_write (place_write),
    .place_index (place_index),
    .place_data  (place_data),
    .entries     (entries)
  );

  // The low four bits of each edge value are never read. Every step is a
  // multiple of 16, so they cannot change the sign of any sample.
  for (genvar entry = 0; entry < RF_ENTRIES; entry++) begin : g_fields
    assign walker_fields[entry] = {entries[entry][229:228],
                                   entries[entry][217:182],
                                   entries[entry][181:148],
                                   entries[entry][143:110],
                                   entries[entry][105:72],
                                   entries[entry][67:0]};
    assign step_fields[entry]   = {entries[entry][229:228], entries[entry][67:0]};
    assign tag_fields[entry]    = entries[entry][227:218];
  end

  logic                    walker_load;
  logic [INDEX_BITS-1:0]   walker_index;
  logic [207:0]            walker_data;
  logic [69:0]             rejecter_steps;
  logic [69:0]             evaluator_steps;
  logic [9:0]              output_tag;
  logic [INDEX_BITS-1:0]   accept_next_index;

  rast_tile_rf_read #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS),
    .WIDTH      (208)
  ) u_read_walker (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (walker_load),
    .index      (walker_index),
    .fields     (walker_fields),
    .data       (walker_data)
  );

  rast_tile_rf_read #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS),
    .WIDTH      (70)
  ) u_read_rejecter (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (walker_load),
    .index      (walker_index),
    .fields     (step_fields),
    .data       (rejecter_steps)
  );

  rast_tile_rf_read #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS),
    .WIDTH      (70)
  ) u_read_evaluator (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (1'b1),
    .index      (accept_next_index),
    .fields     (step_fields),
    .data       (evaluator_steps)
  );

  rast_tile_rf_read #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS),
    .WIDTH      (10)
  ) u_read_tag (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .load       (1'b1),
    .index      (accept_next_index),
    .fields     (tag_fields),
    .data       (output_tag)
  );

  // ---- Bin walker ------------------------------------------------------------

  logic                    block_load;
  logic                    block_valid;
  logic                    block_token;
  logic                    block_last;
  logic [INDEX_BITS-1:0]   block_index;
  logic [8:0]              block_col;
  logic [8:0]              block_row;
  logic [2:0][27:0]        block_sum;
  logic [2:0][27:0]        block_carry;
  logic [2:0]              block_inside;
  logic [2:0]              block_outside;
  logic                    block_taken;

  rast_tile_walker #(
    .ENTRIES    (RF_ENTRIES),
    .INDEX_BITS (INDEX_BITS)
  ) u_walker (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .mode          (mode),
    .slot          (slot),
    .edge_write    (edge_write),
    .read_load     (walker_load),
    .read_index    (walker_index),
    .read_data     (walker_data),
    .block_taken   (block_taken),
    .block_load    (block_load),
    .block_valid   (block_valid),
    .block_token   (block_token),
    .block_last    (block_last),
    .block_index   (block_index),
    .block_col     (block_col),
    .block_row     (block_row),
    .block_sum     (block_sum),
    .block_carry   (block_carry),
    .block_inside  (block_inside),
    .block_outside (block_outside)
  );

  // ---- Block rejecter --------------------------------------------------------

  logic                    accept_ready;
  logic                    accept_valid;
  logic [2:0][27:0]        accept_centre;
  logic [2:0]              accept_inside;
  logic [8:0]              accept_col;
  logic [8:0]              accept_row;

  rast_tile_rejecter #(
    .INDEX_BITS (INDEX_BITS)
  ) u_rejecter (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .block_load        (block_load),
    .block_valid       (block_valid),
    .block_token       (block_token),
    .block_last        (block_last),
    .block_index       (block_index),
    .block_col         (block_col),
    .block_row         (block_row),
    .block_sum         (block_sum),
    .block_carry       (block_carry),
    .block_inside      (block_inside),
    .block_outside     (block_outside),
    .block_taken       (block_taken),
    .step_data         (rejecter_steps),
    .accept_ready      (accept_ready),
    .accept_valid      (accept_valid),
    .accept_centre     (accept_centre),
    .accept_inside     (accept_inside),
    .accept_col        (accept_col),
    .accept_row        (accept_row),
    .accept_next_index (accept_next_index),
    .free_count        (free_count)
  );

  // ---- Stamp evaluator and output --------------------------------------------

  logic        stall;
  logic        stamp_valid;
  logic [15:0] stamp_mask;
  logic [9:0]  stamp_x;
  logic [9:0]  stamp_y;
  logic [9:0]  stamp_tag;

  rast_tile_evaluator u_evaluator (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .accept_valid  (accept_valid),
    .accept_centre (accept_centre),
    .accept_inside (accept_inside),
    .accept_col    (accept_col),
    .accept_row    (accept_row),
    .accept_ready  (accept_ready),
    .step_data     (evaluator_steps),
    .tag_data      (output_tag),
    .stall         (stall),
    .busy          (evaluator_busy),
    .stamp_valid   (stamp_valid),
    .stamp_mask    (stamp_mask),
    .stamp_x       (stamp_x),
    .stamp_y       (stamp_y),
    .stamp_tag     (stamp_tag)
  );

  rast_tile_stamp_output u_output (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .layer       (layer),
    .stamp_valid (stamp_valid),
    .stamp_mask  (stamp_mask),
    .stamp_x     (stamp_x),
    .stamp_y     (stamp_y),
    .stamp_tag   (stamp_tag),
    .stall       (stall),
    .st_credit   (st_credit),
    .st_valid    (st_valid),
    .st_mask     (st_mask),
    .st_x        (st_x),
    .st_y        (st_y),
    .st_tag      (st_tag),
    .st_layer    (st_layer)
  );

  assign scan_out = 1'b0;

  // The top's reset synchronizers have no asynchronous clear, so the tile
  // can run from its power-up state for a few cycles before reset arrives.
  // The checks start at the first reset.
  bit reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) reset_seen <= 1'b1;
  end

  // An entry is placed again only after the last block of its triangle has
  // left the walker
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
                   !(place_write && block_valid && (block_index == place_index)));

endmodule
