// Old-tag grouping of the event stream. For a block it finds the distinct
// old tags that its written pixels overwrite, with the number of pixels each
// loses, and the pixels its own primitive gains. The own count builds up
// here and is pushed as a close write when the primitive closes (last block,
// next header or tile-start), in the same queue entry order as the
// decrements. Compare results are registered in the first stage, the
// grouping and the push happen in the second.
module hsr_tag_group (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // event with the old tags of its block
  input  logic             ev_valid,
  input  logic [1:0]       ev_type,
  input  logic             ev_slot,
  input  logic [9:0]       ev_tag,
  input  logic [15:0]      ev_pass,
  input  logic             ev_tagwrite,
  input  logic             ev_last,
  input  logic             ev_end,
  input  logic [15:0]      old_valid,
  input  logic [15:0][9:0] old_tag,

  // queue entry
  output logic             push_valid,
  output logic             push_slot,
  output logic [15:0]      push_first,
  output logic [15:0][9:0] push_tag,
  output logic [15:0][4:0] push_count,
  output logic             push_close,
  output logic [9:0]       push_close_tag,
  output logic [10:0]      push_close_count,

  // tile closed, its slot goes to the flush
  output logic             tile_close,
  output logic             tile_close_slot,

  output logic             busy
);

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    logic [1:0][3:0] octets;
    for (int index = 0; index < 8; index++) begin
      pairs[index] = {1'b0, bits[2 * index]} + {1'b0, bits[2 * index + 1]};
    end
    for (int index = 0; index < 4; index++) begin
      quads[index] = {1'b0, pairs[2 * index]} + {1'b0, pairs[2 * index + 1]};
    end
    for (int index = 0; index < 2; index++) begin
      octets[index] = {1'b0, quads[2 * index]} + {1'b0, quads[2 * index + 1]};
    end
    return {1'b0, octets[0]} + {1'b0, octets[1]};
  endfunction

  // Compare stage
  logic [15:0]       written;
  logic [15:0]       overwritten;
  logic [15:0]       gained;
  logic [15:0][15:0] same_tag;
  logic              compare_clk;

  always_comb begin
    written = ev_pass & {16{ev_tagwrite && (ev_type == hsr_pkg::REC_BLOCK)}};
    for (int pixel = 0; pixel < 16; pixel++) begin
      overwritten[pixel] = written[pixel] && old_valid[pixel] && (old_tag[pixel] != ev_tag);
      gained[pixel] = written[pixel] && !(old_valid[pixel] && (old_tag[pixel] == ev_tag));
    end
  end

  always_comb begin
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        if (row == column) begin
          same_tag[row][column] = 1'b1;
        end else begin
          same_tag[row][column] = (old_tag[row] == old_tag[column]);
        end
      end
    end
  end

  logic              group_valid;
  logic [1:0]        group_type;
  logic              group_slot;
  logic [9:0]        group_tag;
  logic              group_last;
  logic              group_end;
  logic [15:0]       group_overwritten;
  logic [15:0]       group_gained;
  logic [15:0][15:0] group_same;
  logic [15:0][9:0]  group_old_tag;

  hsr_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (ev_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= ev_valid;
    end
  end

  always_ff @(posedge compare_clk) begin
    group_type <= ev_type;
    group_slot <= ev_slot;
    group_tag <= ev_tag;
    group_last <= ev_last;
    group_end <= ev_end;
    group_overwritten <= overwritten;
    group_gained <= gained;
    group_same <= same_tag;
    group_old_tag <= old_tag;
  end

  // Grouping stage
  logic [15:0] first;
  logic [4:0]  gain;

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      first[pixel] = group_overwritten[pixel];
      for (int earlier = 0; earlier < pixel; earlier++) begin
        if (group_overwritten[earlier] && group_same[pixel][earlier]) begin
          first[pixel] = 1'b0;
        end
      end
      push_count[pixel] = count_ones(group_overwritten & group_same[pixel]);
    end
  end

  assign gain = count_ones(group_gained);

  // Open primitive and open tile
  logic        prim_open;
  logic [9:0]  prim_tag;
  logic        prim_slot;
  logic [10:0] prim_count;
  logic        tile_open;
  logic        tile_slot;
  logic [10:0] prim_sum;
  logic        is_block;
  logic        is_header;
  logic        is_tile;

  assign is_block = group_valid && (group_type == hsr_pkg::REC_BLOCK);
  assign is_header = group_valid && (group_type == hsr_pkg::REC_HEADER);
  assign is_tile = group_valid && (group_type == hsr_pkg::REC_TILE);
  assign prim_sum = prim_count + {6'd0, gain};

  always_ff @(posedge clk) begin
    if (rst) begin
      prim_open <= 1'b0;
      tile_open <= 1'b0;
    end else begin
      if (is_header) begin
        prim_open <= 1'b1;
      end else if ((is_block && group_last) || is_tile) begin
        prim_open <= 1'b0;
      end
      if (is_tile) begin
        tile_open <= !group_end;
      end
    end
  end

  logic header_clk;

  hsr_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (is_header || is_tile),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (is_header) begin
      prim_tag <= group_tag;
      prim_slot <= group_slot;
    end else begin
      tile_slot <= group_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      prim_count <= 11'd0;
    end else if (is_block) begin
      prim_count <= prim_sum;
    end
  end

  // Queue entry
  always_comb begin
    push_first = first & {16{is_block}};
    push_tag = group_old_tag;
    push_slot = prim_slot;
    push_close_tag = prim_tag;
    push_close = (is_block && group_last) || ((is_header || is_tile) && prim_open);
    push_close_count = is_block ? prim_sum : prim_count;
  end

  assign push_valid = (|push_first) || push_close;
  assign tile_close = is_tile && tile_open;
  assign tile_close_slot = tile_slot;
  assign busy = group_valid;

endmodule
