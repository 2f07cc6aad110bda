// Flush of a closed tile slot to the shading port. A find-next-set over the
// slot's block valid vector reads only written blocks, one a cycle, and
// clears each bit as it goes, so the vector is empty when the flush ends.
// Read words pass a three-entry block buffer, whose head sends one record per
// distinct tag and leaves when no pixel is left. A tile with no written
// block sends one empty record. Tiles are flushed in the order they close.
module hsr_flush (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              tile_close,
  input  logic              tile_close_slot,
  input  logic [1:0][6:0]   slot_tile,

  // tag store
  input  logic [1:0][63:0]  block_valid,
  input  logic [1:0][175:0] slot_word,
  output logic              owner_valid,
  output logic              owner_slot,
  output logic              read_valid,
  output logic [5:0]        read_index,
  output logic              clear_valid,
  output logic              clear_slot,
  output logic [63:0]       clear_mask,

  // shading port
  output logic              shd_valid,
  input  logic              shd_ready,
  output logic [39:0]       shd_data,

  // last record of a slot's tile taken by the port
  output logic              slot_done,
  output logic              slot_done_slot,
  output logic              busy
);

  // Priority logic in log depth, as in the release unit
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] one_hot);
    logic [5:0] index;
    index = 6'd0;
    for (int position = 0; position < 64; position++) begin
      index = index | ({6{one_hot[position]}} & position[5:0]);
    end
    return index;
  endfunction

  // Flush state
  logic        active;
  logic        waiting;
  logic        starting;
  logic        slot;
  logic [63:0] vector;

  // Next block to read
  logic        next_valid;
  logic [63:0] next_one_hot;
  logic [5:0]  next_index;
  logic [63:0] lowest_all;
  logic [63:0] lowest_after;
  logic        issue;

  // Read in flight, data on the macro outputs this cycle
  logic        fetch_valid;
  logic [5:0]  fetch_index;
  logic [175:0] fetch_word;
  logic [15:0] fetch_pixels;

  // Block buffer
  logic             block_valid_q;
  logic [15:0]      block_left;
  logic [15:0][9:0] block_tag;
  logic [15:0][9:0] load_tag;
  logic [15:0][15:0] block_same;
  logic [5:0]       block_index;
  logic [1:0]             spare_valid;
  logic [1:0][15:0]       spare_pixels;
  logic [1:0][15:0][9:0]  spare_tag;
  logic [1:0][5:0]        spare_index;
  logic                   spare_push;
  logic                   spare_pop;
  logic [2:0]             held;
  logic             block_free;
  logic             block_load;
  logic [1:0]       spare_load;
  logic             block_clk;
  logic [1:0]       spare_clk;
  logic             left_clk;

  // Record of the head block
  logic [15:0] pixel;
  logic [9:0]  record_tag;
  logic [15:0] record_mask;
  logic        emit_ready;
  logic        emit;
  logic        block_done;
  logic        more;
  logic        last;
  logic        empty_tile;
  logic        finish;
  logic        push;
  logic [40:0] push_entry;

  // Output buffer, entry = {slot, record}
  logic        head_valid;
  logic [40:0] head_entry;
  logic        tail_valid;
  logic [40:0] tail_entry;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic        pop;

  // Flush order
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      waiting <= 1'b0;
      starting <= 1'b0;
      slot <= 1'b0;
    end else begin
      starting <= 1'b0;
      if (finish) begin
        if (waiting) begin
          slot <= !slot;
          waiting <= tile_close;
          starting <= 1'b1;
        end else if (tile_close) begin
          slot <= tile_close_slot;
          starting <= 1'b1;
        end else begin
          active <= 1'b0;
        end
      end else if (tile_close) begin
        if (active) begin
          waiting <= 1'b1;
        end else begin
          active <= 1'b1;
          slot <= tile_close_slot;
          starting <= 1'b1;
        end
      end
    end
  end

  // Find-next-set, kept one-hot. Both candidates are found from the vector
  // before this cycle's clear, and the issue only picks one of them.
  assign vector = block_valid[slot];
  assign lowest_all = lowest_one(vector);
  assign lowest_after = lowest_one(vector & ~next_one_hot);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_one_hot <= 64'd0;
    end else if (issue) begin
      next_valid <= |lowest_after;
      next_one_hot <= lowest_after;
    end else begin
      next_valid <= |lowest_all;
      next_one_hot <= lowest_all;
    end
  end

  assign next_index = encode(next_one_hot);

  // A read is issued when its word will find room in the block buffer even
  // if the head block does not leave. The buffer holds three blocks, so one
  // read a cycle keeps up with blocks of a single tag.
  assign held = {2'd0, block_valid_q} + {2'd0, spare_valid[0]} + {2'd0, spare_valid[1]} + {2'd0, fetch_valid};
  assign issue = active && !starting && next_valid && (held <= 3'd2);

  assign owner_valid = active;
  assign owner_slot = slot;
  assign read_valid = issue;
  assign read_index = next_index;
  assign clear_valid = issue;
  assign clear_slot = slot;
  assign clear_mask = next_one_hot;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_index <= next_index;
    end
  end

  assign fetch_word = slot_word[slot];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      fetch_pixels[index] = fetch_word[11 * index + 10];
    end
  end

  // Head block record: the lowest pixel left and all pixels with its tag
  assign pixel = 16'(lowest_one({48'd0, block_left}));

  always_comb begin
    record_tag = 10'd0;
    for (int index = 0; index < 16; index++) begin
      record_tag = record_tag | ({10{pixel[index]}} & block_tag[index]);
    end
  end

  // Tag equality of the head block's pixels is compared when the block is
  // loaded, which keeps the compare out of the per-record loop.
  always_comb begin
    for (int index = 0; index < 16; index++) begin
      record_mask[index] = 1'b0;
      for (int first = 0; first < 16; first++) begin
        record_mask[index] = record_mask[index] || (pixel[first] && block_same[first][index]);
      end
      record_mask[index] = record_mask[index] && block_left[index];
    end
  end

  assign emit_ready = !tail_valid;
  assign emit = block_valid_q && emit_ready;
  assign block_done = emit && ((block_left & ~record_mask) == 16'd0);
  assign more = (|spare_valid) || fetch_valid || next_valid;
  assign last = block_done && !more;
  assign empty_tile = active && !starting && !next_valid && !fetch_valid && !block_valid_q && !(|spare_valid) && emit_ready;
  assign finish = last || empty_tile;
  assign push = emit || empty_tile;

  always_comb begin
    if (emit) begin
      push_entry = {slot, last, slot_tile[slot], record_mask, block_index, record_tag};
    end else begin
      push_entry = {slot, 1'b1, slot_tile[slot], 16'd0, 6'd0, 10'd0};
    end
  end

  // Block buffer: the head block and two spares. Every fetched word is
  // written to the spare at the write pointer, so the spares' enables do not
  // wait for the head's late done, and a word that goes straight to the head
  // just leaves the pointer where it is.
  logic       direct;
  logic       spare_write;
  logic       spare_read;
  logic [1:0] spare_count;

  assign block_free = !block_valid_q || block_done;
  assign direct = block_free && (spare_count == 2'd0);
  assign block_load = block_free && ((spare_count != 2'd0) || fetch_valid);
  assign spare_pop = block_free && (spare_count != 2'd0);
  assign spare_push = fetch_valid && !direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid_q <= 1'b0;
      spare_count <= 2'd0;
      spare_write <= 1'b0;
      spare_read <= 1'b0;
    end else begin
      if (block_free) begin
        block_valid_q <= (spare_count != 2'd0) || fetch_valid;
      end
      if (spare_push && !spare_pop) begin
        spare_count <= spare_count + 2'd1;
      end else if (spare_pop && !spare_push) begin
        spare_count <= spare_count - 2'd1;
      end
      if (spare_push) begin
        spare_write <= !spare_write;
      end
      if (spare_pop) begin
        spare_read <= !spare_read;
      end
    end
  end

  assign spare_valid[0] = (spare_count != 2'd0);
  assign spare_valid[1] = (spare_count == 2'd2);

  hsr_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  hsr_clock_gate u_left_gate (
    .clk         (clk),
    .enable      (block_load || emit),
    .test_enable (scan_en),
    .gated_clk   (left_clk)
  );

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      load_tag[index] = spare_valid[0] ? spare_tag[spare_read][index] : fetch_word[11 * index +: 10];
    end
  end

  always_ff @(posedge block_clk) begin
    block_tag <= load_tag;
    block_index <= spare_valid[0] ? spare_index[spare_read] : fetch_index;
    for (int row = 0; row < 16; row++) begin
      for (int column = 0; column < 16; column++) begin
        block_same[row][column] <= (load_tag[row] == load_tag[column]);
      end
    end
  end

  always_ff @(posedge left_clk) begin
    if (block_load) begin
      block_left <= spare_valid[0] ? spare_pixels[spare_read] : fetch_pixels;
    end else begin
      block_left <= block_left & ~record_mask;
    end
  end

  for (genvar spare = 0; spare < 2; spare++) begin : g_spare
    logic [15:0][9:0] tag_q;
    logic [15:0]      pixels_q;
    logic [5:0]       index_q;

    hsr_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load[spare]),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[spare])
    );

    assign spare_load[spare] = fetch_valid && (spare_write == spare[0]);

    always_ff @(posedge spare_clk[spare]) begin
      for (int index = 0; index < 16; index++) begin
        tag_q[index] <= fetch_word[11 * index +: 10];
      end
      pixels_q <= fetch_pixels;
      index_q <= fetch_index;
    end

    assign spare_tag[spare] = tag_q;
    assign spare_pixels[spare] = pixels_q;
    assign spare_index[spare] = index_q;
  end

  // Output buffer, as in the release port
  assign pop = head_valid && shd_ready;
  assign head_load = (!head_valid || pop) && (tail_valid || push);
  assign tail_load = push && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= tail_valid || push;
        tail_valid <= 1'b0;
      end else if (push) begin
        tail_valid <= 1'b1;
      end
    end
  end

  hsr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  hsr_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= tail_valid ? tail_entry : push_entry;
  end

  always_ff @(posedge tail_clk) begin
    tail_entry <= push_entry;
  end

  assign shd_valid = head_valid;
  assign shd_data = head_entry[39:0];
  assign slot_done = pop && head_entry[39];
  assign slot_done_slot = head_entry[40];
  assign busy = active || waiting || head_valid || tail_valid;

endmodule
