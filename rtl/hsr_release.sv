// Release of primitives whose count reached zero. Each tag slot has a
// 1,024-bit pending map that any counter bank can set. The map is drained one
// tag per cycle in two stages: the first picks the lowest group of 32 tags
// that holds a pending bit, older slot first, and the second takes the lowest
// bit of that group into a two-entry output buffer. The pick sees the group
// being drained as empty once its last bit goes, so switching groups costs
// no cycle.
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
  logic [1:0][31:0]   group_left;
  logic [63:0]        ordered;

  // Pick stage
  logic        pick_valid;
  logic        pick_slot;
  logic [4:0]  pick_group;
  logic        pick_next_valid;
  logic        pick_next_slot;
  logic [4:0]  pick_next_group;

  // Drain stage
  logic [31:0] drain_word;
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

  // Set bits, bank b only holds tags with tag[1:0] = b
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int tag = 0; tag < 1024; tag++) begin
        set_bits[slot][tag] = set_valid[tag % 4] && (set_slot[tag % 4] == slot[0]) && (set_tag[tag % 4] == tag[9:2]);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int tag = 0; tag < 1024; tag++) begin
        clear_bits[slot][tag] = drain && (pick_slot == slot[0]) && (pick_group == tag[9:5]) && (drain_bit == tag[4:0]);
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

  // Group summaries, the group being drained counts only if a second bit is left
  assign drain_word = pending[pick_slot][32 * pick_group +: 32];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < 32; group++) begin
        group_pending[slot][group] = |pending[slot][32 * group +: 32];
        group_left[slot][group] = group_pending[slot][group];
      end
    end
    if (drain) begin
      group_left[pick_slot][pick_group] = several(drain_word);
    end
  end

  assign ordered = newer_slot ? {group_left[1], group_left[0]} : {group_left[0], group_left[1]};

  always_comb begin
    pick_next_valid = |ordered;
    pick_next_slot = 1'b0;
    pick_next_group = 5'd0;
    for (int index = 63; index >= 0; index--) begin
      if (ordered[index]) begin
        pick_next_slot = (index >= 32) ? newer_slot : !newer_slot;
        pick_next_group = index[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_slot <= 1'b0;
      pick_group <= 5'd0;
    end else begin
      pick_valid <= pick_next_valid;
      pick_slot <= pick_next_slot;
      pick_group <= pick_next_group;
    end
  end

  // Drain stage
  always_comb begin
    drain_bit = 5'd0;
    for (int index = 31; index >= 0; index--) begin
      if (drain_word[index]) begin
        drain_bit = index[4:0];
      end
    end
  end

  assign drain = pick_valid && (|drain_word) && !tail_valid;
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
