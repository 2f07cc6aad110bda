// Flush of a closed tile slot to the shading port. A find-next-set over the
// slot's block valid vector reads only written blocks, one a cycle, and
// clears each bit as it goes, so the vector is empty when the flush ends.
// Read words pass a two-entry block buffer, whose head sends one record per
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
  output logic              read_valid,
  output logic              read_slot,
  output logic [5:0]        read_index,
  output logic              clear_valid,
  output logic              clear_slot,
  output logic [5:0]        clear_index,

  // shading port
  output logic              shd_valid,
  input  logic              shd_ready,
  output logic [39:0]       shd_data,

  // last record of a slot's tile taken by the port
  output logic              slot_done,
  output logic              slot_done_slot,
  output logic              busy
);

  function automatic logic [6:0] lowest_set(input logic [63:0] bits);
    logic [6:0] found;
    found = 7'd0;
    for (int index = 63; index >= 0; index--) begin
      if (bits[index]) begin
        found = {1'b1, index[5:0]};
      end
    end
    return found;
  endfunction

  // Flush state
  logic        active;
  logic        waiting;
  logic        starting;
  logic        slot;
  logic [63:0] vector;

  // Next block to read
  logic        next_valid;
  logic [5:0]  next_index;
  logic [6:0]  lowest_all;
  logic [6:0]  lowest_after;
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
  logic [5:0]       block_index;
  logic             spare_valid;
  logic [15:0]      spare_pixels;
  logic [15:0][9:0] spare_tag;
  logic [5:0]       spare_index;
  logic             block_free;
  logic             block_load;
  logic             spare_load;
  logic             block_clk;
  logic             spare_clk;
  logic             left_clk;

  // Record of the head block
  logic [3:0]  pixel;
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

  // Find-next-set. Both candidates are found from the vector before this
  // cycle's clear, and the late issue only picks one of them.
  assign vector = block_valid[slot];
  assign lowest_all = lowest_set(vector);
  assign lowest_after = lowest_set(vector & ~(64'd1 << next_index));

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_index <= 6'd0;
    end else if (issue) begin
      next_valid <= lowest_after[6];
      next_index <= lowest_after[5:0];
    end else begin
      next_valid <= lowest_all[6];
      next_index <= lowest_all[5:0];
    end
  end

  // A read is issued when its word will find room in the block buffer
  always_comb begin
    issue = active && !starting && next_valid;
    case ({block_valid_q, spare_valid, fetch_valid})
      3'b000, 3'b001, 3'b010, 3'b100: issue = issue;
      3'b011, 3'b101, 3'b110: issue = issue && block_done;
      default: issue = 1'b0;
    endcase
  end

  assign read_valid = issue;
  assign read_slot = slot;
  assign read_index = next_index;
  assign clear_valid = issue;
  assign clear_slot = slot;
  assign clear_index = next_index;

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
  always_comb begin
    pixel = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (block_left[index]) begin
        pixel = index[3:0];
      end
    end
  end

  assign record_tag = block_tag[pixel];

  always_comb begin
    for (int index = 0; index < 16; index++) begin
      record_mask[index] = block_left[index] && (block_tag[index] == record_tag);
    end
  end

  assign emit_ready = !tail_valid;
  assign emit = block_valid_q && emit_ready;
  assign block_done = emit && ((block_left & ~record_mask) == 16'd0);
  assign more = spare_valid || fetch_valid || next_valid;
  assign last = block_done && !more;
  assign empty_tile = active && !starting && !next_valid && !fetch_valid && !block_valid_q && !spare_valid && emit_ready;
  assign finish = last || empty_tile;
  assign push = emit || empty_tile;

  always_comb begin
    if (emit) begin
      push_entry = {slot, last, slot_tile[slot], record_mask, block_index, record_tag};
    end else begin
      push_entry = {slot, 1'b1, slot_tile[slot], 16'd0, 6'd0, 10'd0};
    end
  end

  // Block buffer
  assign block_free = !block_valid_q || block_done;
  assign block_load = block_free && (spare_valid || fetch_valid);
  assign spare_load = fetch_valid && (block_free ? spare_valid : 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid_q <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (block_free) begin
        block_valid_q <= spare_valid || fetch_valid;
        spare_valid <= spare_valid && fetch_valid;
      end else if (fetch_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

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

  hsr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int index = 0; index < 16; index++) begin
      block_tag[index] <= spare_valid ? spare_tag[index] : fetch_word[11 * index +: 10];
    end
    block_index <= spare_valid ? spare_index : fetch_index;
  end

  always_ff @(posedge left_clk) begin
    if (block_load) begin
      block_left <= spare_valid ? spare_pixels : fetch_pixels;
    end else begin
      block_left <= block_left & ~record_mask;
    end
  end

  always_ff @(posedge spare_clk) begin
    for (int index = 0; index < 16; index++) begin
      spare_tag[index] <= fetch_word[11 * index +: 10];
    end
    spare_pixels <= fetch_pixels;
    spare_index <= fetch_index;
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
