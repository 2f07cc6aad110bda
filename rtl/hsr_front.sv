// Front end of the core, from the rasterizer port to the depth/stencil write-back.
// Every record that is not dropped moves down a fixed pipeline of EVENT_DELAY stages
// and leaves it as one event, in order and with the spacing it was taken in. A block
// reads the depth macros from the input register, gets its depth in stage 1, is tested
// in stage 2 (stages 2 and 3 with 8 lanes) and writes back from the last stage, where
// its event is presented.
module hsr_front
  import hsr_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // rasterizer port
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [143:0] rast_data,

  // tag slots
  input  logic [1:0]   slot_busy,
  output logic         claim_valid,
  output logic         claim_slot,
  input  logic         queue_stall,

  // tag read request, for the block in the input register
  output logic         tag_read_valid,
  output logic [5:0]   tag_read_index,
  output logic         tag_read_slot,

  // events
  output logic         ev_valid,
  output logic [1:0]   ev_type,
  output logic         ev_slot,
  output logic [9:0]   ev_tag,
  output logic [5:0]   ev_index,
  output logic [15:0]  ev_pass,
  output logic         ev_tagwrite,
  output logic         ev_last,
  output logic [15:0]  ev_tile,
  output logic         ev_end,

  // status
  output logic         stat_block,
  output logic         stat_drop,
  output logic [2:0]   stat_drop_code,
  output logic [1:0]   stat_drop_type,
  output logic         tile_open,
  output logic         front_busy
);

  localparam int EVENT_DELAY = (LANES == 16) ? 3 : 4;

  // input queue
  logic              issue_valid;
  logic              issue_block;
  logic              open_slot;
  logic [1:0]        issue_type;
  logic              issue_slot;
  logic [22:0]       issue_payload;
  logic              issue_end;
  logic [9:0]        issue_tag;
  logic              issue_tagwrite;
  logic [31:0]       claim_clear;
  logic [23:0]       plane_a;
  logic [23:0]       plane_b;
  logic [31:0]       plane_c;
  logic [15:0][27:0] pixel_offset;
  logic [2:0]        zfunc;
  logic              zwrite;
  logic [2:0]        sfunc;
  logic [7:0]        sref;
  logic [7:0]        sref_masked;
  logic [7:0]        smask;
  logic [7:0]        swmask;
  logic [2:0]        sfail;
  logic [2:0]        zfail;
  logic [2:0]        zpass;
  logic              input_busy;

  hsr_input_queue #(
    .LANES (LANES)
  ) u_input_queue (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_data      (rast_data),
    .slot_busy      (slot_busy),
    .queue_stall    (queue_stall),
    .claim_valid    (claim_valid),
    .claim_slot     (claim_slot),
    .claim_clear    (claim_clear),
    .issue_valid    (issue_valid),
    .issue_block    (issue_block),
    .open_slot      (open_slot),
    .issue_type     (issue_type),
    .issue_slot     (issue_slot),
    .issue_payload  (issue_payload),
    .issue_end      (issue_end),
    .issue_tag      (issue_tag),
    .issue_tagwrite (issue_tagwrite),
    .plane_a        (plane_a),
    .plane_b        (plane_b),
    .plane_c        (plane_c),
    .pixel_offset   (pixel_offset),
    .zfunc          (zfunc),
    .zwrite         (zwrite),
    .sfunc          (sfunc),
    .sref           (sref),
    .sref_masked    (sref_masked),
    .smask          (smask),
    .swmask         (swmask),
    .sfail          (sfail),
    .zfail          (zfail),
    .zpass          (zpass),
    .stat_block     (stat_block),
    .stat_drop      (stat_drop),
    .stat_drop_code (stat_drop_code),
    .stat_drop_type (stat_drop_type),
    .tile_open      (tile_open),
    .input_busy     (input_busy)
  );

  assign tag_read_valid = issue_block;
  assign tag_read_index = issue_payload[BK_BX_LO +: 6];
  assign tag_read_slot = open_slot;

  // Stage k holds the record that left the input register k cycles ago. The payload
  // keeps the record's low bits: index, coverage and last flag of a block, or the
  // tile number of a tile-start.
  logic [EVENT_DELAY:1]        stage_valid;
  logic [EVENT_DELAY:1][1:0]   stage_type;
  logic [EVENT_DELAY:1]        stage_slot;
  logic [EVENT_DELAY:1][22:0]  stage_payload;
  logic [EVENT_DELAY:1]        stage_end;
  logic [EVENT_DELAY:1][9:0]   stage_tag;
  logic [EVENT_DELAY:1]        stage_tagwrite;
  logic [EVENT_DELAY:1]        stage_block;
  logic [EVENT_DELAY:1][5:0]   stage_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[EVENT_DELAY-1:1], issue_valid};
    end
  end

  for (genvar stage = 1; stage <= EVENT_DELAY; stage++) begin : g_stage
    logic        load;
    logic        stage_clk;
    logic [1:0]  type_in;
    logic        slot_in;
    logic [22:0] payload_in;
    logic        end_in;
    logic [9:0]  tag_in;
    logic        tagwrite_in;
    logic [1:0]  type_q;
    logic        slot_q;
    logic [22:0] payload_q;
    logic        end_q;
    logic [9:0]  tag_q;
    logic        tagwrite_q;

    if (stage == 1) begin : g_first
      assign load = issue_valid;
      assign type_in = issue_type;
      assign slot_in = issue_slot;
      assign payload_in = issue_payload;
      assign end_in = issue_end;
      assign tag_in = issue_tag;
      assign tagwrite_in = issue_tagwrite;
    end else begin : g_later
      assign load = stage_valid[stage - 1];
      assign type_in = stage_type[stage - 1];
      assign slot_in = stage_slot[stage - 1];
      assign payload_in = stage_payload[stage - 1];
      assign end_in = stage_end[stage - 1];
      assign tag_in = stage_tag[stage - 1];
      assign tagwrite_in = stage_tagwrite[stage - 1];
    end

    hsr_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      type_q <= type_in;
      slot_q <= slot_in;
      payload_q <= payload_in;
      end_q <= end_in;
      tag_q <= tag_in;
      tagwrite_q <= tagwrite_in;
    end

    assign stage_type[stage] = type_q;
    assign stage_slot[stage] = slot_q;
    assign stage_payload[stage] = payload_q;
    assign stage_end[stage] = end_q;
    assign stage_tag[stage] = tag_q;
    assign stage_tagwrite[stage] = tagwrite_q;
    assign stage_block[stage] = stage_valid[stage] && type_q == REC_BLOCK;
    assign stage_index[stage] = payload_q[BK_BX_LO +: 6];
  end

  // interpolation
  logic [LANES-1:0][23:0] lane_depth;

  hsr_interp #(
    .LANES (LANES)
  ) u_interp (
    .clk          (clk),
    .scan_en      (scan_en),
    .issue_block  (issue_block),
    .block_x      (issue_payload[BK_BX_LO +: 3]),
    .block_y      (issue_payload[BK_BY_LO +: 3]),
    .plane_a      (plane_a),
    .plane_b      (plane_b),
    .plane_c      (plane_c),
    .stage1_block (stage_block[1]),
    .stage2_block (stage_block[2]),
    .pixel_offset (pixel_offset),
    .lane_depth   (lane_depth)
  );

  // depth store
  logic [LANES-1:0][31:0] lane_old;
  logic [LANES-1:0][31:0] lane_new;
  logic [LANES-1:0]       lane_pass;
  logic                   stage3_block;

  if (LANES == 16) begin : g_no_second_pixel
    assign stage3_block = 1'b0;
  end else begin : g_second_pixel
    assign stage3_block = stage_block[3];
  end

  hsr_depth_store #(
    .LANES (LANES)
  ) u_depth_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .claim_clear      (claim_clear),
    .read_valid       (issue_block),
    .read_index       (tag_read_index),
    .stage1_block     (stage_block[1]),
    .stage1_slot      (stage_slot[1]),
    .stage1_index     (stage_index[1]),
    .next_write_block (stage_block[EVENT_DELAY - 1]),
    .next_write_slot  (stage_slot[EVENT_DELAY - 1]),
    .next_write_index (stage_index[EVENT_DELAY - 1]),
    .stage2_block     (stage_block[2]),
    .stage3_block     (stage3_block),
    .lane_old         (lane_old),
    .lane_new         (lane_new),
    .write_block      (stage_block[EVENT_DELAY]),
    .write_slot       (stage_slot[EVENT_DELAY]),
    .write_index      (stage_index[EVENT_DELAY])
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic covered;

    if (LANES == 16) begin : g_one_pixel
      assign covered = stage_payload[2][BK_COVER_LO + lane];
    end else begin : g_two_pixels
      assign covered = stage3_block ? stage_payload[3][BK_COVER_LO + 2 * lane + 1] : stage_payload[2][BK_COVER_LO + 2 * lane];
    end

    hsr_ds_lane u_lane (
      .covered     (covered),
      .new_depth   (lane_depth[lane]),
      .old_pixel   (lane_old[lane]),
      .zfunc       (zfunc),
      .zwrite      (zwrite),
      .sfunc       (sfunc),
      .sref        (sref),
      .sref_masked (sref_masked),
      .smask       (smask),
      .swmask      (swmask),
      .sfail       (sfail),
      .zfail       (zfail),
      .zpass       (zpass),
      .new_pixel   (lane_new[lane]),
      .pass        (lane_pass[lane])
    );
  end

  // pass mask, loaded with the write data
  if (LANES == 16) begin : g_pass_full
    logic pass_clk;

    hsr_clock_gate u_pass_gate (
      .clk         (clk),
      .enable      (stage_block[2]),
      .test_enable (scan_en),
      .gated_clk   (pass_clk)
    );

    always_ff @(posedge pass_clk) begin
      ev_pass <= lane_pass;
    end

  end else begin : g_pass_half
    // even pixels from stage 2, odd pixels from stage 3
    logic             even_clk;
    logic             odd_clk;
    logic [LANES-1:0] pass_even;
    logic [LANES-1:0] pass_odd;

    hsr_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (stage_block[2]),
      .test_enable (scan_en),
      .gated_clk   (even_clk)
    );

    hsr_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (stage_block[3]),
      .test_enable (scan_en),
      .gated_clk   (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      pass_even <= lane_pass;
    end

    always_ff @(posedge odd_clk) begin
      pass_odd <= lane_pass;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_bit
      assign ev_pass[2 * lane] = pass_even[lane];
      assign ev_pass[2 * lane + 1] = pass_odd[lane];
    end

  end

  // events, from the last stage
  assign ev_valid = stage_valid[EVENT_DELAY];
  assign ev_type = stage_type[EVENT_DELAY];
  assign ev_slot = stage_slot[EVENT_DELAY];
  assign ev_tag = stage_tag[EVENT_DELAY];
  assign ev_index = stage_index[EVENT_DELAY];
  assign ev_tagwrite = stage_tagwrite[EVENT_DELAY];
  assign ev_last = stage_payload[EVENT_DELAY][BK_LAST];
  assign ev_tile = stage_payload[EVENT_DELAY][TS_TILE_LO +: 16];
  assign ev_end = stage_end[EVENT_DELAY];

  assign front_busy = input_busy | (|stage_valid);

  // commit bound
  logic [EVENT_DELAY:1] commit_watch;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_watch <= '0;
    end else begin
      commit_watch <= {commit_watch[EVENT_DELAY-1:1], issue_block};
    end
  end

  // A block sits in the input register one cycle after acceptance and
  // writes the depth macros on the edge after stage EVENT_DELAY.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (EVENT_DELAY + 1 <= 7);
      assert (commit_watch[EVENT_DELAY] == stage_block[EVENT_DELAY]);
    end
  end

endmodule
