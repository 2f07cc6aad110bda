// Tag buffer of both tile slots in six tag macros, three a slot, with one
// block per word and 16 entries of (valid, tag). A block reads its word from
// the front's input register and writes it from its event EVENT_DELAY cycles
// later, so the old tags are merged with every write of the same slot and
// index that lands between the two. A block valid vector per slot gives the
// lazy clear: an unwritten block reads as empty and its first write fills
// the whole word.
module hsr_tag_store #(
  parameter int LANES = 16
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // read of the block in the input register
  input  logic              tag_read_valid,
  input  logic [5:0]        tag_read_index,
  input  logic              tag_read_slot,

  // block event
  input  logic              ev_valid,
  input  logic [1:0]        ev_type,
  input  logic              ev_slot,
  input  logic [9:0]        ev_tag,
  input  logic [5:0]        ev_index,
  input  logic [15:0]       ev_pass,
  input  logic              ev_tagwrite,

  // old tags of the event's block
  output logic [15:0]       old_valid,
  output logic [15:0][9:0]  old_tag,

  // flush side
  input  logic              flush_active,
  input  logic              flush_slot,
  input  logic              flush_read_valid,
  input  logic [5:0]        flush_read_index,
  output logic [1:0][175:0] slot_word,
  input  logic              clear_valid,
  input  logic              clear_slot,
  input  logic [63:0]       clear_mask,
  output logic [1:0][63:0]  block_valid,

  output logic              busy
);

  localparam int EVENT_DELAY = (LANES == 16) ? 3 : 4;

  // Merge one tag write into a word of 16 entries
  function automatic logic [175:0] merge_write(
    input logic [175:0] word,
    input logic         hit,
    input logic         first,
    input logic [15:0]  written,
    input logic [9:0]   tag
  );
    logic [175:0] merged;
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (hit && written[pixel]) begin
        merged[11 * pixel +: 11] = {1'b1, tag};
      end else if (hit && first) begin
        merged[11 * pixel +: 11] = {1'b0, word[11 * pixel +: 10]};
      end else begin
        merged[11 * pixel +: 11] = word[11 * pixel +: 11];
      end
    end
    return merged;
  endfunction

  // Tag write from the block event
  logic         write_valid;
  logic         write_first;
  logic [15:0]  write_pixels;
  logic [191:0] write_data;
  logic [191:0] write_mask;

  assign write_pixels = ev_pass & {16{ev_tagwrite}};
  assign write_valid = ev_valid && (ev_type == hsr_pkg::REC_BLOCK) && (|write_pixels);
  assign write_first = !block_valid[ev_slot][ev_index];

  always_comb begin
    write_data = '0;
    write_mask = '0;
    for (int pixel = 0; pixel < 16; pixel++) begin
      write_data[11 * pixel +: 11] = write_pixels[pixel] ? {1'b1, ev_tag} : 11'd0;
      write_mask[11 * pixel +: 11] = {11{write_pixels[pixel] || write_first}};
    end
  end

  // Macros. The flush owns the read port of the slot it works on, and the
  // address mux is switched by that registered state, not by the late issue.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic         flush_owns;
    logic         read_enable;
    logic [5:0]   read_address;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [191:0] read_word;
    /* verilator lint_on UNUSEDSIGNAL */

    assign flush_owns = flush_active && (flush_slot == slot);
    assign read_enable = flush_owns ? flush_read_valid : (tag_read_valid && (tag_read_slot == slot));
    assign read_address = flush_owns ? flush_read_index : tag_read_index;

    for (genvar part = 0; part < 3; part++) begin : g_macro
      hsr_sram_64x64 u_macro (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_word[64 * part +: 64]),
        .write_enable  (write_valid && (ev_slot == slot)),
        .write_address (ev_index),
        .write_data    (write_data[64 * part +: 64]),
        .write_mask    (write_mask[64 * part +: 64])
      );
    end

    assign slot_word[slot] = read_word[175:0];
  end

  // Block valid vectors
  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        block_valid[slot] <= (block_valid[slot] & ~({64{clear_valid && (clear_slot == slot[0])}} & clear_mask))
                           | ({64{write_valid && (ev_slot == slot[0])}} & (64'd1 << ev_index));
      end
    end
  end

  // Write of the previous cycle, which the read at the same edge missed
  logic        last_write_valid;
  logic        last_write_slot;
  logic [5:0]  last_write_index;
  logic        last_write_first;
  logic [15:0] last_write_pixels;
  logic [9:0]  last_write_tag;
  logic        last_write_clk;

  hsr_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (last_write_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_valid;
    end
  end

  always_ff @(posedge last_write_clk) begin
    last_write_slot <= ev_slot;
    last_write_index <= ev_index;
    last_write_first <= write_first;
    last_write_pixels <= write_pixels;
    last_write_tag <= ev_tag;
  end

  // Read pipeline, stage k holds the block k cycles after its read edge
  logic [EVENT_DELAY:1]             stage_valid;
  logic [EVENT_DELAY:1]             stage_slot;
  logic [EVENT_DELAY:1][5:0]        stage_index;
  logic [EVENT_DELAY:2][175:0]      stage_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[EVENT_DELAY-1:1], tag_read_valid};
    end
  end

  logic       stage1_clk;

  hsr_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (tag_read_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  logic       stage1_slot;
  logic [5:0] stage1_index;

  always_ff @(posedge stage1_clk) begin
    stage1_slot <= tag_read_slot;
    stage1_index <= tag_read_index;
  end

  assign stage_slot[1] = stage1_slot;
  assign stage_index[1] = stage1_index;

  for (genvar stage = 2; stage <= EVENT_DELAY; stage++) begin : g_stage
    logic         stage_clk;
    logic [175:0] merged;
    logic         write_hit;

    assign write_hit = write_valid && (ev_slot == stage_slot[stage-1]) && (ev_index == stage_index[stage-1]);

    if (stage == 2) begin : g_first
      logic last_write_hit;

      assign last_write_hit = last_write_valid && (last_write_slot == stage_slot[1]) && (last_write_index == stage_index[1]);
      assign merged = merge_write(
        merge_write(slot_word[stage_slot[1]], last_write_hit, last_write_first, last_write_pixels, last_write_tag),
        write_hit, write_first, write_pixels, ev_tag);
    end else begin : g_later
      assign merged = merge_write(stage_word[stage-1], write_hit, write_first, write_pixels, ev_tag);
    end

    hsr_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    logic         slot_q;
    logic [5:0]   index_q;
    logic [175:0] word_q;

    always_ff @(posedge stage_clk) begin
      slot_q <= stage_slot[stage-1];
      index_q <= stage_index[stage-1];
      word_q <= merged;
    end

    assign stage_slot[stage] = slot_q;
    assign stage_index[stage] = index_q;
    assign stage_word[stage] = word_q;
  end

  // Old tags, empty while the block has not been written in this tile
  logic current_block_valid;

  assign current_block_valid = block_valid[stage_slot[EVENT_DELAY]][stage_index[EVENT_DELAY]];

  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      old_valid[pixel] = stage_word[EVENT_DELAY][11 * pixel + 10] && current_block_valid;
      old_tag[pixel] = stage_word[EVENT_DELAY][11 * pixel +: 10];
    end
  end

  assign busy = |stage_valid;

endmodule
