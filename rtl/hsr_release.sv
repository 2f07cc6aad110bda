// Release of primitives whose count reached zero. Each tag slot has a
// 1,024-bit pending map that any counter bank can set. The map is drained one
// tag per cycle: a group of 32 tags is copied into a word register, lowest
// group first and older slot first, and the word's lowest bit goes to a
// two-entry output buffer and is cleared in the map. The next group is
// picked a cycle ahead, so switching groups costs no cycle.
module hsr_release (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // zero counts, tag bits 9:2 of each bank
  input  logic [3:0]      set_valid,
  input  logic [3:0][7:0] set_tag,
  input  logic [3:0]      set_slot,

  input  logic            newer_slot,
  input  logic [1:0][5:0] slot_tile,

  output logic            rel_valid,
  input  logic            rel_ready,
  output logic [15:0]     rel_data,

  output logic            sent,
  output logic [1:0]      slot_pending,
  output logic            busy
);

  // Lowest set bit in log depth: a prefix OR marks every bit above it
  function automatic logic [63:0] lowest_one(input logic [63:0] bits);
    logic [63:0] below;
    below = bits << 1;
    for (int shift = 1; shift < 64; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return bits & ~below;
  endfunction

  function automatic logic several(input logic [31:0] word);
    logic [31:0] any;
    logic [31:0] two;
    any = word;
    two = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        two[index] = two[2 * index] || two[2 * index + 1] || (any[2 * index] && any[2 * index + 1]);
        any[index] = any[2 * index] || any[2 * index + 1];
      end
    end
    return two[0];
  endfunction

  logic [1:0][1023:0] pending;
  logic [1:0][1023:0] set_bits;
  logic [1:0][1023:0] clear_bits;
  logic [1:0][31:0]   group_pending;
  logic [1:0][31:0]   group_seen;
  logic [1:0][31:0]   group_left;

  // Current and next group
  logic [1:0][31:0] current_group;
  logic [1:0][31:0] next_group;
  logic             next_valid;
  logic             pick_slot;
  logic [4:0]       pick_group;

  // Drain stage
  logic [31:0] drain_word;
  logic [31:0] drain_one_hot;
  logic [4:0]  drain_bit;
  logic        drain;
  logic [15:0] drain_data;

  // Output buffer
  logic        head_valid;
  logic        head_slot;
  logic [15:0] head_data;
  logic        tail_valid;
  logic        tail_slot;
  logic [15:0] tail_data;
  logic        head_load;
  logic        tail_load;
  logic        head_clk;
  logic        tail_clk;
  logic        pop;

  // Set and clear decode, predecoded in halves. Bank b only holds tags with
  // tag[1:0] = b.
  logic [3:0][1:0][15:0] set_high;
  logic [3:0][15:0]      set_low;
  logic [1:0][31:0]      clear_group;
  logic [31:0]           clear_bit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < 2; slot++) begin
        for (int high = 0; high < 16; high++) begin
          set_high[bank][slot][high] = set_valid[bank] && (set_slot[bank] == slot[0]) && (set_tag[bank][7:4] == high[3:0]);
        end
      end
      for (int low = 0; low < 16; low++) begin
        set_low[bank][low] = (set_tag[bank][3:0] == low[3:0]);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < 32; group++) begin
        clear_group[slot][group] = drain && current_group[slot][group];
      end
    end
    clear_bit = drain_one_hot;
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int tag = 0; tag < 1024; tag++) begin
        set_bits[slot][tag] = set_high[tag % 4][slot][tag / 64] && set_low[tag % 4][(tag / 4) % 16];
        clear_bits[slot][tag] = clear_group[slot][tag / 32] && clear_bit[tag % 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~clear_bits) | set_bits;
    end
  end

  // Group being drained, with its word held in a register. The next group
  // is chosen a cycle ahead among the groups with a pending bit, leaving out
  // the current group while its word holds bits and the chosen one itself,
  // and is loaded when the current word runs empty. Both groups are kept
  // one-hot.
  logic [1:0][31:0] lowest_left;
  logic [1:0]       any_left;
  logic [31:0]      next_word;
  logic             refill;

  // The group summaries are registered to keep the 32-input ORs out of the
  // pick. A summary can then show the group just emptied for one more
  // cycle, and picking it costs one empty load but never repeats a tag,
  // because the word is loaded from the map itself.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < 32; group++) begin
        group_pending[slot][group] = |pending[slot][32 * group +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_seen <= '0;
    end else begin
      group_seen <= group_pending;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < 32; group++) begin
        group_left[slot][group] = group_seen[slot][group]
                               && !((|drain_word) && current_group[slot][group])
                               && !(next_valid && next_group[slot][group]);
      end
      lowest_left[slot] = 32'(lowest_one({32'd0, group_left[slot]}));
      any_left[slot] = |group_left[slot];
    end
  end

  assign refill = drain ? !several(drain_word) : !(|drain_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
      next_group <= '0;
    end else if (!next_valid || refill) begin
      next_valid <= |any_left;
      for (int slot = 0; slot < 2; slot++) begin
        if (slot[0] == newer_slot) begin
          next_group[slot] <= any_left[!slot[0]] ? 32'd0 : lowest_left[slot];
        end else begin
          next_group[slot] <= lowest_left[slot];
        end
      end
    end
  end

  always_comb begin
    next_word = 32'd0;
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < 32; group++) begin
        next_word = next_word | ({32{next_group[slot][group]}} & pending[slot][32 * group +: 32]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_word <= 32'd0;
      current_group <= '0;
    end else if (refill && next_valid) begin
      drain_word <= next_word;
      current_group <= next_group;
    end else if (drain) begin
      drain_word <= drain_word & ~drain_one_hot;
    end
  end

  assign pick_slot = |current_group[1];
  always_comb begin
    pick_group = 5'd0;
    for (int group = 0; group < 32; group++) begin
      pick_group = pick_group | ({5{current_group[0][group] || current_group[1][group]}} & group[4:0]);
    end
  end

  // Drain stage
  assign drain_one_hot = 32'(lowest_one({32'd0, drain_word}));

  always_comb begin
    drain_bit = 5'd0;
    for (int position = 0; position < 32; position++) begin
      drain_bit = drain_bit | ({5{drain_one_hot[position]}} & position[4:0]);
    end
  end

  assign drain = (|drain_word) && !tail_valid;
  assign drain_data = {slot_tile[pick_slot], pick_group, drain_bit};

  // Output buffer, the drain needs only the registered tail state. A drain
  // is never taken while the tail is full, so the head reloads from the tail
  // or from the drain, never from both.
  assign pop = head_valid && rel_ready;
  assign head_load = (!head_valid || pop) && (tail_valid || drain);
  assign tail_load = drain && head_valid && !pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      if (!head_valid || pop) begin
        head_valid <= tail_valid || drain;
        tail_valid <= 1'b0;
      end else if (drain) begin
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
    head_data <= tail_valid ? tail_data : drain_data;
    head_slot <= tail_valid ? tail_slot : pick_slot;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= drain_data;
    tail_slot <= pick_slot;
  end

  assign rel_valid = head_valid;
  assign rel_data = head_data;
  assign sent = pop;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_pending[slot] = (|group_pending[slot])
                        || (head_valid && (head_slot == slot[0]))
                        || (tail_valid && (tail_slot == slot[0]));
      for (int bank = 0; bank < 4; bank++) begin
        slot_pending[slot] = slot_pending[slot] || (set_valid[bank] && (set_slot[bank] == slot[0]));
      end
    end
  end

  assign busy = (|slot_pending);

endmodule
