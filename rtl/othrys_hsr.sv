// Othrys-HSR top level.

// A bench cannot override a parameter, so the lane count comes from a define
`ifndef HSR_LANES
`define HSR_LANES 8
`endif

module othrys_hsr #(
  parameter int LANES = `HSR_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [143:0] rast_data,
  output logic         shd_valid,
  input  logic         shd_ready,
  output logic [39:0]  shd_data,
  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [15:0]  rel_data,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  logic         rst;
  logic         prst;
  logic [1:0]   slot_busy;
  logic         claim_valid;
  logic         claim_slot;
  logic         queue_stall;
  logic         tag_read_valid;
  logic [5:0]   tag_read_index;
  logic         tag_read_slot;
  logic         ev_valid;
  logic [1:0]   ev_type;
  logic         ev_slot;
  logic [9:0]   ev_tag;
  logic [5:0]   ev_index;
  logic [15:0]  ev_pass;
  logic         ev_tagwrite;
  logic         ev_last;
  logic [15:0]  ev_tile;
  logic         ev_end;
  logic         stat_block;
  logic         stat_drop;
  logic [2:0]   stat_drop_code;
  logic [1:0]   stat_drop_type;
  logic         tile_open;
  logic         front_busy;

  hsr_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (rst)
  );

  hsr_reset_sync u_apb_reset (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset_out  (prst)
  );

  hsr_front #(
    .LANES (LANES)
  ) u_front (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_data      (rast_data),
    .slot_busy      (slot_busy),
    .claim_valid    (claim_valid),
    .claim_slot     (claim_slot),
    .queue_stall    (queue_stall),
    .tag_read_valid (tag_read_valid),
    .tag_read_index (tag_read_index),
    .tag_read_slot  (tag_read_slot),
    .ev_valid       (ev_valid),
    .ev_type        (ev_type),
    .ev_slot        (ev_slot),
    .ev_tag         (ev_tag),
    .ev_index       (ev_index),
    .ev_pass        (ev_pass),
    .ev_tagwrite    (ev_tagwrite),
    .ev_last        (ev_last),
    .ev_tile        (ev_tile),
    .ev_end         (ev_end),
    .stat_block     (stat_block),
    .stat_drop      (stat_drop),
    .stat_drop_code (stat_drop_code),
    .stat_drop_type (stat_drop_type),
    .tile_open      (tile_open),
    .front_busy     (front_busy)
  );

  hsr_back #(
    .LANES (LANES)
  ) u_back (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .slot_busy      (slot_busy),
    .claim_valid    (claim_valid),
    .claim_slot     (claim_slot),
    .queue_stall    (queue_stall),
    .tag_read_valid (tag_read_valid),
    .tag_read_index (tag_read_index),
    .tag_read_slot  (tag_read_slot),
    .ev_valid       (ev_valid),
    .ev_type        (ev_type),
    .ev_slot        (ev_slot),
    .ev_tag         (ev_tag),
    .ev_index       (ev_index),
    .ev_pass        (ev_pass),
    .ev_tagwrite    (ev_tagwrite),
    .ev_last        (ev_last),
    .ev_tile        (ev_tile),
    .ev_end         (ev_end),
    .stat_block     (stat_block),
    .stat_drop      (stat_drop),
    .stat_drop_code (stat_drop_code),
    .stat_drop_type (stat_drop_type),
    .tile_open      (tile_open),
    .front_busy     (front_busy),
    .shd_valid      (shd_valid),
    .shd_ready      (shd_ready),
    .shd_data       (shd_data),
    .rel_valid      (rel_valid),
    .rel_ready      (rel_ready),
    .rel_data       (rel_data),
    .pclk           (pclk),
    .prst           (prst),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
