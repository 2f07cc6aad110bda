// Depth/stencil tile in eight macros, with lazy clear and the bypass from blocks in flight.
// Macro m holds pixels 2 m (bits 31:0) and 2 m + 1 (bits 63:32) of every block, each
// as stencil in the top byte and depth below it. Every block writes whole words, so
// a write in flight is a plain replacement and the bypass needs no mask. A block reads
// the macros in the input register stage and sees the writes of up to three older
// blocks only through the bypass, which is merged into its stored word in the first
// stage. The newest of them is still in the lanes then, so its lane results go
// straight into the stored word and the test stage has no bypass mux in front of it.
module hsr_depth_store #(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // tile-start claiming a slot
  input  logic                   claim_valid,
  input  logic                   claim_slot,
  input  logic [31:0]            claim_clear,

  // block in the input register
  input  logic                   read_valid,
  input  logic [5:0]             read_index,

  // block one stage later
  input  logic                   stage1_block,
  input  logic                   stage1_slot,
  input  logic [5:0]             stage1_index,

  // record whose write is presented in the next cycle
  input  logic                   next_write_block,
  input  logic                   next_write_slot,
  input  logic [5:0]             next_write_index,

  // test stage: stage 2, and with 8 lanes stage 3 for the second pixel of each word
  input  logic                   stage2_block,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   stage3_block,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0][31:0] lane_old,
  input  logic [LANES-1:0][31:0] lane_new,

  // record whose write is presented now
  input  logic                   write_block,
  input  logic                   write_slot,
  input  logic [5:0]             write_index
);

  localparam int MACROS = 8;

  // per-slot clear values
  logic [1:0][31:0] clear_pixel;

  for (genvar slot = 0; slot < 2; slot++) begin : g_clear
    logic        clear_clk;
    logic [31:0] clear_q;

    hsr_clock_gate u_clear_gate (
      .clk         (clk),
      .enable      (claim_valid && claim_slot == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (clear_clk)
    );

    always_ff @(posedge clear_clk) begin
      clear_q <= claim_clear;
    end

    assign clear_pixel[slot] = clear_q;
  end

  // Valid vectors are kept per slot, so that writes of the last blocks of one tile
  // never mark a block written for the next. A claim empties its slot's vector,
  // which makes a reset of the vectors unnecessary.
  logic [1:0] block_written_in_slot;

  for (genvar slot = 0; slot < 2; slot++) begin : g_valid
    logic [63:0] depth_valid;

    always_ff @(posedge clk) begin
      if (claim_valid && claim_slot == 1'(slot)) begin
        depth_valid <= '0;
      end else if (write_block && write_slot == 1'(slot)) begin
        depth_valid[write_index] <= 1'b1;
      end
    end

    assign block_written_in_slot[slot] = depth_valid[stage1_index];
  end

  // macros
  logic [MACROS-1:0][63:0] read_word;
  logic [MACROS-1:0][63:0] write_word;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    hsr_sram_64x64 u_sram (
      .clk           (clk),
      .read_enable   (read_valid),
      .read_address  (read_index),
      .read_data     (read_word[macro]),
      .write_enable  (write_block),
      .write_address (write_index),
      .write_data    (write_word[macro]),
      .write_mask    ({64{1'b1}})
    );
  end

  // last write, kept one more cycle for the block that read on its edge
  logic                    last_write_valid;
  logic                    last_write_slot;
  logic [5:0]              last_write_index;
  logic [MACROS-1:0][63:0] last_write_word;
  logic                    last_write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_block;
    end
  end

  hsr_clock_gate u_last_write_gate (
    .clk         (clk),
    .enable      (write_block),
    .test_enable (scan_en),
    .gated_clk   (last_write_clk)
  );

  always_ff @(posedge last_write_clk) begin
    last_write_slot <= write_slot;
    last_write_index <= write_index;
    last_write_word <= write_word;
  end

  // newest write in flight, straight from the lanes
  logic [MACROS-1:0][63:0] lane_word;

  // first stage: merge of the writes in flight, or lazy clear
  logic                    hit_next;
  logic                    hit_now;
  logic                    hit_last;
  logic                    block_written;
  logic [MACROS-1:0][63:0] merged_word;

  assign hit_next = next_write_block && next_write_slot == stage1_slot && next_write_index == stage1_index;
  assign hit_now = write_block && write_slot == stage1_slot && write_index == stage1_index;
  assign hit_last = last_write_valid && last_write_slot == stage1_slot && last_write_index == stage1_index;
  assign block_written = block_written_in_slot[stage1_slot];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (hit_next) begin
        merged_word[macro] = lane_word[macro];
      end else if (hit_now) begin
        merged_word[macro] = write_word[macro];
      end else if (hit_last) begin
        merged_word[macro] = last_write_word[macro];
      end else if (block_written) begin
        merged_word[macro] = read_word[macro];
      end else begin
        merged_word[macro] = {clear_pixel[stage1_slot], clear_pixel[stage1_slot]};
      end
    end
  end

  logic                    stored_clk;
  logic [MACROS-1:0][63:0] stored_word;

  hsr_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (stage1_block),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_word <= merged_word;
  end

  // write data
  if (LANES == 16) begin : g_full
    logic write_clk;

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_word
      assign lane_old[2 * macro] = stored_word[macro][31:0];
      assign lane_old[2 * macro + 1] = stored_word[macro][63:32];
      assign lane_word[macro] = {lane_new[2 * macro + 1], lane_new[2 * macro]};
    end

    hsr_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (stage2_block),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_word <= lane_word;
    end

  end else begin : g_half
    // The low half of the write word is loaded a cycle before the high half. No
    // write is presented in between, because blocks come at least two cycles apart.
    logic                    low_clk;
    logic                    high_clk;
    logic [MACROS-1:0][31:0] write_low;
    logic [MACROS-1:0][31:0] write_high;

    for (genvar macro = 0; macro < MACROS; macro++) begin : g_word
      assign lane_old[macro] = stage3_block ? stored_word[macro][63:32] : stored_word[macro][31:0];
      assign lane_word[macro] = {lane_new[macro], write_low[macro]};
      assign write_word[macro] = {write_high[macro], write_low[macro]};
    end

    hsr_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (stage2_block),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    hsr_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (stage3_block),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      write_low <= lane_new;
    end

    always_ff @(posedge high_clk) begin
      write_high <= lane_new;
    end

  end

endmodule
